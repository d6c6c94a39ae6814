t22: functional ECO of release 1.2's top, unmapped APB words refused
=====================================================================

An APB access to a word that the register map does not list completed
without an error in release 1.2. The change makes it a refused access
(interface, APB registers). It was made as a functional ECO on the final
database of release 1.2's top, not as a new pass of the flow. The base is
the release build of p12 and t21 (``make release`` of ``4af1bd1``, whose
flow files are unchanged since): ``build/flow_top/results/asap7/cws_top/eco/6_final.odb``.
The ECO stage, its GDS and its sign-off ran in this working build, so the
partition, the base top and their views are p12's and t21's. One ``make
release`` of the commit that holds the ECO, from an empty build folder, has
not been run yet.

The patch
---------

``eco/apb_unmapped.patch`` changes ``cws_apb_regs`` (the refusal term takes
``!mapped``), adds the register map to the model with two tests, adds the
unmapped-access checks to the bench's ``reset_apb`` run and makes the
four-state reset bench expect a read of 0x030 to be refused. ``make``
applies it to a copy of the sources in ``build/apb_eco/src`` and synthesises
that copy in ``build/flow_apb_eco``, where nothing of the base reads it. The
patched bench fails on release 1.2's RTL (294 checks, every one a missing
``apb_pslverr``), and the patched four-state reset bench fails on it too::

   FAIL  rtl warm: reads              1 reads wrong, first: read of unlisted 0x030: apb_pslverr 0

The stage
---------

``eco/eco.tcl`` runs in the top's work tree as the flow variant
``apb_eco``, on 8 threads, and took about 5 minutes. Its lines (final
form)::

   [INFO FLW-0980] base: setup WNS 9.34 ps at slow; hold WNS 25.14 / 7.92 ps at slow / fast
   cone_patch: registers pslverr_o$_SDFFE_PN0P_ write_q$_SDFFE_PN0P_; 33 gates, 39 routed nets reused
   [INFO FLW-0998] u_apb_regs/_4427_ (OA21x2_ASAP7_75t_SL) drives nothing and is removed with u_apb_regs/_0845_
   ...                                                     (12 gates of the old cones)
   [INFO FLW-0982] 33 cells added, 12 removed, 79 nets to route
   [INFO FLW-0987] 24201 nets held, 386428 shapes copied
   [INFO DRT-0199]   Number of violations = 175.    (then 17, 13, 3, 3, 0)
   def_wires: wiring of 79 nets written to .../apb_eco_wires.tcl
   [INFO FLW-0996] wires of 79 nets replayed
   compare_wires: 79 of 79 nets the same in both
   compare_wires: 24259 nets before, 24280 after; 91 of the 91 ECO nets changed; 0 other nets changed or lost, 0 unnamed nets added

``eco/cone_patch.py`` simulates both netlists on 16,384 random values of the
registers and ports and compares each register's next state in the patched
synthesis with the one in the routed netlist. Exactly ``pslverr_o`` and
``write_q`` differ, since both take the refusal term. For each, the patched
synthesis's fan-in cone is copied, cut at every net for which a routed net
computes the same function of the same registers and ports (39 of them),
which leaves 33 gates. The old cones' 12 gates that then drive nothing are
removed with their nets. The new cells take the nearest free sites that no
other net's M1 or M2 crosses, 0.16 to 9.18 um from the two flops. The ECO's
79 nets (1,534 um of wire, on M2 to M6) are routed in a session of their own
read from the placed DEF, with every other signal net held as a special net,
and their entries in that session's DEF are replayed into the base's
database, where they are written out again identical. The 91 nets that
``compare_wires`` allows to differ are those 79 and the 12 removed ones.

Before the stage reached this form:

- One incremental detailed route with every net ordinary flagged
  violations all over the die in its first pass (as the top's closing ECO
  had, 3,465), and would have ripped up neighbours. It was stopped.
- With the other nets held in the session read from the database, the
  router stopped on the flow's guides of the held nets (DRT-0218). With the
  guides cleared, the detailed placer's sites under other nets' M2 left 11
  shorts at the new pins that no pass removed, and the session ended with a
  double free after the route.
- In a session read from the DEF the router does not keep the held nets'
  own wires (all 24,178 were lost). Splicing the routed nets into the placed
  DEF kept them, but a database read from a DEF has no module hierarchy, and
  the flow's final report then could not place the parasitics of 1,001 pins
  (STA-1648). The wires are therefore replayed into the base's database.
- A first patch built the decode of unmapped words by hand at the two
  registers' inputs (16 gates). It passed the bench on both netlists
  (``gatesim`` 24 of 24), but ``equiv`` failed::

     fail registers: 2 of 4140 registers' next states differ from the synthesised netlist: u_apb_regs.pslverr_o, u_apb_regs.write_q

  A simulation of both cones put every difference in a state of the one-hot
  APB state register with two or three bits set, which no run reaches but
  which equivalence compares. The cone copy replaced it.
- The first cone copy matched routed nets by function alone. A routed net
  that compares ``word_q`` with a register's word is true on almost none of
  the random values, as was a patched net of another function, so the two
  matched. ``equiv`` failed on the same two registers, and ``gatesim`` failed
  12 of 24 runs on the final netlist::

     BENCH FAIL CB_ADDR after the window writes: register 010 reads 00000200, expected 00000240 (mask 000003ff)

  A match now also needs the same support (registers and ports), which
  gave 33 gates instead of 28, and ``equiv`` passes.
- The wires were first replayed from the router's database by a wire
  decoder, which cannot read the router's patches in Tcl. Sign-off's
  ``routing`` check then found 141 Min_Area violations besides corner
  spacing and end-of-line ones. Replaying the DEF entries brought the patches
  back and removed every Min_Area violation.

Sign-off
--------

``signoff run signoff/cws_top_apb_eco.toml -j 8 --record`` on the final
variant took 2,116 s::

   PASS  frozen       19 of 19 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   FAIL  routing      5 of 9 items passed
           fail rules/Corner_Spacing/M2: 10 ... net4210 and u_apb_regs/net13460 at 134.197 196.191 um ...
           fail rules/Corner_Spacing/M3: 26 ...
           fail rules/Lef58EolKeepOut/M4: 6 ... net4221 and u_sequencer_gen_set_0__u_gate_u_icg_joint_3_2_out ...
   FAIL  drc          3 of 6 items passed
           fail rule/M2.S.6: 8, rule/M3.S.6: 26, rule/M4.S.2: 2; stock blocks have none
   PASS  goals        6 of 6 items passed
   SIGNOFF FAIL cws_top-apb_eco (not signed off): 28 passed; failed: routing, drc

Every failure lies between a new wire of the ECO and a wire of a held net,
or between two new wires, in the APB area. The router had ended with 0
violations: in its session the other nets are special wires, and it does
not hold a new wire to corner spacing and end-of-line rules against them.
Both misses stand in ``signoff/pending``. The next step is to hold the
neighbours so that the router sees those rules (for example held as
ordinary wires with the routing restricted to the ECO's nets, or their
copies grown by the rule's distance), and the stage must then show 0
routing violations against the held nets before it writes the variant.

All 11 project checks of the layouts passed on this variant (flat timing:
setup +9.9 ps at SS and +235.9 ps at FF, hold +11.8 ps at SS and +6.8 ps
at FF, shift mode met; SLVT top 5.2%, broadcast and clock tree pass), and
``make views`` built and checked every view from it.

Before and after
----------------

Sign-off's figures of t21 (release 1.2's top) and of t22:

.. list-table::
   :header-rows: 1

   * - figure
     - t21
     - t22
   * - setup slack, SS / FF (ps)
     - +9.34 / +255.5
     - +9.90 / +255.6
   * - hold slack, SS / FF (ps)
     - +25.1 / +7.9
     - +25.1 / +8.2
   * - placed cells, cell area
     - 23,454, 3,295.9 um2
     - 23,475, 3,297.8 um2
   * - wire length, vias
     - 356,329 um, 217,780
     - 356,958 um, 218,680
   * - power (estimate)
     - 232.110 mW
     - 232.111 mW
   * - static drop at peak load (estimate)
     - 1.38% (9.68 mV)
     - 1.38% (9.68 mV)
   * - spine skew, port registers (ps)
     - 82.9, 37.4
     - 82.9, 37.4
   * - routing and DRC violations
     - 0, 0
     - 43, 36
   * - frozen: added, removed, moved, nets routed
     -
     - 33, 12, 0, 91

What was not run
----------------

``make release`` of the commit that holds the ECO has not been run from an
empty build folder. The ECO's sign-off run recorded its figures into
``runs/signoff.csv`` under ``cws_top-apb_eco``, from this working build.
The release bars (``signoff run --release``) of the ECO's configuration were
not run, and release 1.2's top was not signed off again beside the ECO.
``runs/signoff.csv`` now holds this failing run's figures for
``cws_top-apb_eco``; they are to be recorded again from the release run. Power, IR drop and the SRAM paths rest on
typical-only SRAM views and are estimates.

.. image:: pictures/cws_top_route_t22.png
   :alt: cws_top after the functional ECO, run t22 (flow image)

.. image:: pictures/cws_top_apb_eco_t22.png
   :alt: the ECO's 73 nets in colour over release 1.2's top, drawn from the merged GDS of run t22
