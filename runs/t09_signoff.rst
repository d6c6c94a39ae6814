t09 to t11: the first ``make signoff`` from an empty build folder, the top's clock trims and its slew ECO
=======================================================================================================

t09 is ``make signoff`` from a clean checkout of commit ``e641a42`` with the
build folder empty, both levels at the pinned 8 threads and 8 sign-off jobs,
on a 15-core machine. It rebuilt the partition (run p06) and the top from the
sources to GDS, ran both closing ECOs and both sign-off runs with
``--record``, and then the project's checks. It took 2 h 57 min. The top's
grid and clock-tree scripts were those of t08, so this is also the first
routed and signed-off top with the new grid.

t10 is the top's closing ECO run again on t09's routed top with the clock
trims below, and its sign-off run. t11 is a second ECO stage on t10's routed
and extracted top that sizes up the drivers of the pins still over the slew
limit, with its sign-off run and the project's checks.

The partition (p06)
-------------------

The partition repeated p05. Its closing ECO printed the same lines to the
hundredth of a picosecond::

   [INFO FLW-0960] before: setup WNS 19.29 ps at slow; hold WNS 5.00 / 6.37 / -3.06 ps at slow / typ / fast
   [INFO FLW-0960] after hold repair: setup WNS 19.96 ps at slow; hold WNS 11.79 / 8.21 / 6.82 ps at slow / typ / fast

and its sign-off run passed, writing its figures to ``runs/signoff.csv``
unchanged::

   SIGNOFF PASS cws_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top through routing (t09)
-----------------------------

The tree and global route repeated t08 exactly (the same 8 clock-wire
repeaters, 110 slew buffers in 65 nets and 523 hold buffers). At global route
setup was short on the collector's clock gates, whose clock pins are reached
earlier than their registers'. Repair brought it from -50.3 to -34.4 ps and
stopped there::

   0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -50.271 |   -21469.7 |    -5075.4 |    395 | u_collector/gen_queue\[2\].entry_q\[6\]$_DFF_P_/D
   97* |       1 |      34 |        6 |      1 |     4 |    +0.0% |  -34.405 |   -21422.9 |    -2341.2 |    395 | u_collector/gen_queue\[4\].u_gate/u_icg/ENA

Detailed routing ended with no violation after 41 minutes. With the extracted
parasitics the closing ECO's session read setup -19.6 ps and hold -13.6 ps at
FF, the hold misses on ``u_partition1/load_data`` and the scan inputs of the
partitions. It put 39 buffers in 32 nets for slew, repaired two setup
endpoints and inserted 2,440 hold buffers at its 15 ps margin. Its detailed
route (2,489 cells legalised, 4,411 nets) ended clean without DRT-1231, so the
retry that the stage now has was not needed::

   [INFO FLW-0960] before: setup WNS -19.61 ps at slow; hold WNS 14.00 / -13.55 ps at slow / fast
   [INFO FLW-0961] 6_eco: 2489 cells legalised, 4411 nets to route again
   [INFO FLW-0960] after: setup WNS 4.86 ps at slow; hold WNS 26.26 / 9.10 ps at slow / fast

The top's sign-off (t09)
------------------------

The new grid closed the drop. Sign-off read 1.38% (9.68 mV) against the top's
1.6% share, where t07 had read 3.95% with the old grid. Setup and hold passed
in both modes at every corner. What remained open was a clock leaf, a clock
pin and one broadcast net::

   fail port_skew/func/SS/clk | 0.0756 ns (at most 0.0446), u_core_reset_sync/stage_q[1]$_DFF_PN0_/CLK at 0.5912, mean 0.5156; 1 of 346 port registers over
   fail slew/func/TT | 79.088 ps (at most 60), u_sequencer/cand[1]$_SDFFE_PN0P_/CLK; 1 of 4140 pins over
   fail slew/func/SS | 5 pins over; worst place12613/A 0.3323 ns (at most 0.32), place12614/A 0.3323 ns (at most 0.32)
   SIGNOFF FAIL cws_top (not signed off): 26 passed; failed: ir, slack, record; open: clocks, electrical; not applicable: frozen, antenna, rebuilt

The failures under ir, slack and record were pending rows from t07 with
nothing left to fail under them.

The project's checks ran on the same databases. Eight of eleven layout checks
passed, as did the IR maps and the SRAM power. Three failed:

- clock tree: the spine's registers spread 101.8 ps at SS against 100, from
  489.4 ps to the reset synchronisers at 591.2 ps;
- broadcast: ``wedge_mask[80]`` reached ``u_partition1`` 546.0 ps after the
  register's clock pin against 540. Its first inverter (``u_codebook/_450_``,
  INVx1) drives 21 fF with 329 ps of slew. The slew buffers of the ECO were
  placed before its hold buffers, which loaded this net again;
- flat timing: setup -40.7 ps at SS in the functional mode, from
  ``m_axis_tready`` to the clock gate of the collector's output stage.

The flat miss comes from the reference of the port budgets. Each budget
counts from the clock pin that lies nearest the mean clock arrival of the
level's registers. In flat timing that mean counts the partitions' registers
too, and the chosen pin's late arrival at SS is 597.7 ps, while the gate's
clock pin is reached at 392.1 ps (early). The top's own sign-off, with the
partitions as timing views, counts from the mean of the top's registers
(515.6 ps before derating) and meets the same path. So the partitions'
registers arrive later on average than the spine's, which the clock check
does not show, since it judges each partition by the middle of its register
range (+25 to +34 ps at SS).

.. list-table:: IR maps at 1.25 times peak load (t09, ``scripts/ir_maps.py``, estimates: typical-only SRAM views)
   :header-rows: 1

   * - net
     - top alone
     - top with the partition's own drop
     - t07, with the partition's own drop
   * - VDD
     - 1.07% (7.50 mV)
     - 1.35% at ``u_partition3``
     - 3.93%
   * - VSS
     - 1.73% (12.10 mV) at ``u_partition2``
     - 2.15% at ``u_partition2``
     - 5.35%

Clock trims and a second slew repair (t10)
------------------------------------------

The closing ECO now does three more things on the routed top, in the same
session:

- the three reset synchroniser flops at x = 89 um, 60 um west of the buffer of
  the spine's latest leaf, get a BUFx12f of their own, fed from the output of
  that branch's first leaf delay buffer (x = 185 um);
- ``u_sequencer/cand[1]``, 56 um from its leaf buffer, moves to the leaf whose
  buffer is 9 um away;
- slew is repaired again after hold repair. It found 7 nets.

Each moved flop's nets and the clock nets it left are routed again. The
session put 2,461 hold buffers and routed clean::

   [INFO FLW-0965] u_core_reset_sync/stage_q[1]$_DFF_PN0_/CLK: arrival 547.0 ps at slow after the clock trims
   [INFO FLW-0961] 6_eco: 2515 cells legalised, 4468 nets to route again
   [INFO FLW-0960] after: setup WNS 0.61 ps at slow; hold WNS 26.38 / 5.80 ps at slow / fast

Sign-off passed clocks, slack and levels. The port registers now lie within
41.3 ps of the mean (44.6 allowed) and the worst clock pin sees 52.7 ps at TT.
Only five slew pins were left, four on the broadcast net ``wedge_mask[80]``
(from ``u_codebook/_450_``, up to 332.3 ps) and the output port
``apb_prdata[12]`` (320.6 ps)::

   fail slew/func/SS: 5 pins over; worst place12613/A 0.3323 ns (at most 0.32), place12614/A 0.3323 ns (at most 0.32)
   SIGNOFF FAIL cws_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, record

The second slew repair did not reach them, because the resizer times the nets
it changes by estimate, and this net only goes over the limit on its routed
wires. The trims also cost the spine's skew. The reset leaf's 90 um wire
loads the shared output of the leaf delay buffer, so every leaf behind it
(``clknet_leaf_4_clk_regs``, ``clknet_leaf_15_clk_regs``) arrives about 25 ps
later. The project's clock check read 127.2 ps (489.3 to 616.4 ps) against
100, where t09 had 101.8 ps. A buffer at the tap, so that the shared net sees
one input pin, is the next fix. It was not run in this pass.

Project checks on t10
~~~~~~~~~~~~~~~~~~~~~

All checks ran on t10's databases and sign-off runs (``make checks``). Ten of
thirteen passed: scan shift through all 40 chains, the four-state reset,
result latency, timing through the partition's views, the partition's clock
tree, SLVT share, both floorplan checks, the IR maps and the SRAM power. The
top's clock tree (127.2 ps), the broadcast (546.0 ps on ``wedge_mask[80]``)
and flat timing (-40.2 ps on the one gate enable) failed. The ten worst
endpoints of the functional mode in flat timing show that one miss alone
below +0.6 ps at SS, and hold at FF led by the sequencer's rate registers::

   u_collector/u_gate_out/u_icg/ENA (ICGx1_ASAP7_75t_R) 1181.9 1222.1  -40.2 (VIOLATED)
   u_sequencer/gen_set[0].rates_q[203]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1338.2 1337.6    0.6 (MET)
   u_sequencer/gen_set[0].rates_q[543]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1338.1 1337.2    0.9 (MET)
   ...
   u_sequencer/ahead_rate_q[13]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  397.6  403.4    5.8 (MET)
   u_sequencer/ahead_rate_q[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  400.6  406.4    5.8 (MET)
   u_partition1/u_mask_derive/source_o[46]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  365.5  372.4    6.8 (MET)

The full lists of each mode and corner are in the flat timing reports
(``build/timing_scripts/flat/final``). In shift mode setup has over 4 ns to
spare and hold +5.8 ps at FF.

.. image:: pictures/cws_top_route_t10.png
   :alt: cws_top after its closing ECO, run t10

Slew ECO (t11), stopped
-----------------------

A second ECO stage read t10's routed top with its extracted parasitics, sized
up the driver of each pin over the limit to INVx4 or BUFx4f and routed those
nets again. It found the right net this time::

   [INFO FLW-0966] place12613/A: u_codebook/_450_ INVx1_ASAP7_75t_R -> INVx4_ASAP7_75t_R
   [INFO FLW-0966] apb_prdata[12]: output4557 BUFx2_ASAP7_75t_R -> BUFx4f_ASAP7_75t_R
   [INFO FLW-0961] 6_slew: 2 cells legalised, 4 nets to route again

Its detailed route did not converge. Each pass took about ten minutes on the
whole die and left the same spacing markers, which the four rerouted nets do
not explain::

   [INFO DRT-0199]   Number of violations = 101.
   Viol/Layer          M1     M2     M3     M6
   Metal Spacing       13     86      1      0
   [INFO DRT-0199]   Number of violations = 100.
   [INFO DRT-0199]   Number of violations = 100.

The run was stopped after its third pass, and the stage was not committed.
The markers are probably in the wires that the closing ECO itself left behind
(its segment-end patches, or router patches that the database kept), which
a second incremental route reads as fixed shapes. The next attempt puts the
upsizing into the closing ECO's own session, after its route, before the
database is written, or reads the marker report first.

What is open after this pass
----------------------------

.. list-table:: The top, t07 against t09 and t10 (sign-off at SS unless noted)
   :header-rows: 1

   * - figure
     - t07
     - t09
     - t10
   * - setup WNS
     - -32.1 ps
     - +1.6 ps
     - +0.6 ps
   * - hold WNS (FF)
     - -3.1 ps
     - +9.1 ps
     - +5.8 ps
   * - VSS drop at peak load
     - 3.95%
     - 1.38%
     - 1.38%
   * - pins over 320 ps
     - 62
     - 5
     - 5
   * - port-register skew
     - 66.5 ps
     - 75.6 ps
     - 41.3 ps
   * - clock-pin slew at TT
     - 103.7 ps
     - 79.1 ps
     - 52.7 ps
   * - spine skew (project's check)
     - 136.7 ps
     - 101.8 ps
     - 127.2 ps
   * - verdict
     - FAIL
     - FAIL (stale rows; clocks, electrical open)
     - FAIL (electrical)

Hold buffers inserted at each level: the partition 4,365 in its tree step,
526 at global route and 52 in its closing ECO (4,943); the top 2,121 in its
tree step, 523 at global route and 2,461 in its closing ECO of t10 (5,105).
