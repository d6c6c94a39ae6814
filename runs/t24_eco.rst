t24: the closing ECO of release 1.3's top, and its sign-off
===========================================================

t24 is the closing ECO of t23's routed top (``make -C flow top-eco`` and
its stages), run on the same 15-core AMD EPYC machine in the build folder
that t23 and p13 left, at the top's pinned 12 threads. t23's routed
database missed setup (-50.4 ps at SS), hold (-25.3 ps at FF on 970
``load_data`` endpoints), slew (535 ps against 320 ps) and the port
registers' skew (45.5 ps against 44.6 ps), see :doc:`t23_release`. The
ECO's first session (t23's record) had not finished routing.

Port-register skew
------------------

Eight ``s_axis_tdata`` registers at the die's west edge
(``in_data_q[25]``, ``[30]``, ``[35]``, ``[105]``, ``[183]``, ``[193]``,
``[211]``, ``[233]``) hang on ``u_distributor_u_in_gate_u_icg_leaf_16``,
which sits one repeater deeper in the input gate's tree than the gate's
other leaves, and came 45.4 ps after the mean at SS. The ECO now swaps the
leaf buffer of a port register more than 38 ps after the mean, and the
repeaters that feed only that leaf, to the SLVT cell of the same size,
before any repair, so that hold repair sees the earlier clock::

   [INFO FLW-0975] u_distributor/in_data_q[105]$_DFF_P_: 48.4 ps after the mean clk arrival of 551.4 ps at slow
   [INFO FLW-0976] u_distributor_u_in_gate_u_icg_leaf_16: BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
   [INFO FLW-0976] u_distributor_u_in_gate_u_icg_joint_2_repeater_5: BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
   [INFO FLW-0975] u_distributor/in_data_q[183]$_DFF_P_: 39.9 ps after the mean clk arrival of 551.4 ps at slow

(``leaf_24``, 38.2 ps, was swapped as well.) The session's mean counts
the ``clk`` registers with both corners loaded, so its figure is about
3 ps above sign-off's for the same register. A first version swapped the
cells after the extraction had been read, and ``repair_design`` stopped
with ``EST-0104`` (inconsistent parasitics state); the swaps now come
before the extraction is read again.

Repairs and routing
-------------------

The repairs gave the same counts as t23's session: ``repair_design`` 161
buffers and 26 resized cells on 154 slew misses, 7 port drivers two sizes
up, 1 setup buffer, 298 hold buffers; 3,129 cells legalised and 6,037 nets
routed again. Before the detailed route the session read setup +8.54 ps
and hold +15.00 ps at FF.

The detailed route stopped 30% into its first pass on ``DRT-1231``
(``u_apb_regs/gen_rate[1].rate_q[15]/SE`` without an access point), with
870 violations at that point. In t23's session the ECO had then routed
again in the same session, and that route ended after 64 passes at
exactly 870 violations (shorts on M2 to M6 between nets that each looked
whole), which is the state the first attempt had left in the router. The
ECO stage now ends after global routing with ``6_0_eco_grt.odb`` (the
guides are kept in the database), and ``eco_route.tcl`` routes it in a
session of its own. On ``DRT-1231`` it takes out the wires of that
instance's nets, writes the database again and marks it, and make starts
a new session. Here the second session routed clean::

   [INFO DRT-0199]   Number of violations = 3622.
   [INFO DRT-0199]   Number of violations = 416.
   [INFO DRT-0199]   Number of violations = 386.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.

in about an hour (global route written 01:58, routed and extracted
03:00).

The last hold misses
--------------------

On the extracted route the session read::

   [INFO FLW-0960] after: setup WNS 8.41 ps at slow; hold WNS 22.72 / -5.56 ps at slow / fast

with six of ``u_partition3``'s ``load_data`` pins under zero (-5.56 to
-1.74 ps). Each is driven straight from its load register in
``gen_load[3]``. A new stage, ``eco_hold.tcl``, reads the routed
database with that extraction and changes no wire: a cell on a path under
4 ps goes to the next slower flavour of the same size, nearest the pin
first, unless a pin of the cell is then under 1 ps of setup slack at SS.
Seven load registers went from LVT to RVT::

   [INFO FLW-0978] 7 cells swapped to a slower flavour, 0 refused for setup
   [INFO FLW-0960] after the Vt swaps: setup WNS 1.58 ps at slow; hold WNS 22.72 / 3.11 ps at slow / fast

The setup path is ``gen_load[3].part_data_q[221]/D``, whose RVT register
needs more setup time.

A sign-off run on that database (stopped after its first groups, once the
miss below was known) read hold -0.25 ps at FF from ``scan_in[0]`` to
``u_partition0/scan_in[0]`` in both modes, where the session read
+16.3 ps. The SDC's port budgets count from a reference register nearest
the mean clock arrival, picked by sign-off one corner at a time and by the
session with both corners loaded, and the session's
(``u_distributor/in_data_q[131]``) came 16.6 ps later at FF than
sign-off's (``u_distributor/bank_malformed_q[20]``). The stage therefore
holds paths from input ports into a hardened block to 20 ps. Their six
buffers are RVT already, so the block's own clock buffers (those that
drive only the next stage on its clock pin) go one flavour faster, undone
if setup at SS falls under 1 ps or hold at FF under where it stood::

   [INFO FLW-0979] scan_in[0] to u_partition0/scan_in[0]: hold 16.29 ps at FF
   [INFO FLW-0979] scan_in[21] to u_partition2/scan_in[5]: hold 18.87 ps at FF
   [INFO FLW-0980] u_partition0_clock: BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
   [INFO FLW-0980] u_partition0_clock_half: BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
   [INFO FLW-0980] u_partition2_clock: BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
   [INFO FLW-0980] u_partition2_clock_half: BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
   [INFO FLW-0960] after the block clock swaps: setup WNS 1.58 ps at slow; hold WNS 22.72 / 3.11 ps at slow / fast

Partition 0's clock pin came 2.9 ps earlier at FF (``scan_in[0]``
+19.27 ps in the session). ORFS's final report and GDS merge then ran on
the stage's ``6_1_fill``. In this build the route and hold stages were run
by their make recipes' commands by hand, from the saved routed database,
while the hold stage was written; ``make -C flow top-eco`` runs them in
the same order.

Sign-off
--------

The top's sign-off run with ``--record`` (``signoff run
signoff/cws_top.toml -j 8 --record``, beside the project's checks,
``make views`` and the top's release-bar run) passed::

   PASS  electrical   13 of 13 items passed, 106 s
   PASS  slack        45 of 45 items passed, 107 s
   PASS  crossings    9 of 9 items passed
   PASS  clocks       16 of 16 items passed, 672 s
   PASS  lvs          7 of 7 items passed, 1013 s
   PASS  ir           2 of 2 items passed, 1401 s
   PASS  routing      6 of 6 items passed, 1866 s
   PASS  mutants      2 of 2 items passed, 2447 s
   PASS  drc          3 of 3 items passed, 3924 s
   SIGNOFF PASS cws_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   figures: ... synth_cells=14856 die_area_um2=1.5379e+05 cell_area_um2=3479.7 wire_length_um=3.5751e+05 power_mw=232.15 period_ns=0.892 setup_slack_ns=0.001584 hold_slack_ns=0.00098 timed_endpoints=21060 ...

Worst slacks by mode and corner (sign-off's ``sta.tsv``): setup +1.58 ps
at SS, hold +0.98 ps at FF, +23.2 ps at SS and +14.3 ps at TT, the same
in shift mode. The pending rows of t23 were taken out before the run. The
partition's sign-off and release runs were run again on p13's database
after the bench's lane expectations changed, and passed (28 and 29
checks, ``runs/signoff.csv`` unchanged).

What was not run
----------------

- Flat timing across the levels (``scripts/flat_timing.sh``) fails:
  setup -25.7 ps at SS from ``s_axis_tvalid`` through ``input4521`` and
  ``u_distributor/place13419`` (an RVT ``BUFx2`` that drives 23.8 fF with
  101 ps) to ``u_distributor/s_axis_tready_o``, and hold -15.3 ps at FF on
  11 ``m_axis_tdata`` outputs. Both are port budgets counted from the flat
  design's mean clock arrival (613.3 ps at SS), which the partitions'
  registers put later than the top's own (about 551 ps). The top's
  sign-off meets the same setup path at +8.9 ps. Not mended in this run.
- The top's clock-tree check (``scripts/clock_tree.tcl``) fails: spine
  skew 123.6 ps at SS (472.2 to 595.8 ps, target 100 ps) and the
  partitions' registers +50.4 to +59.2 ps from the spine's mean (target
  50 ps). This is t23's tree as the tree step built it on the new
  placement; t21's met both. Not mended in this run.
- The other nine project checks on the final databases pass (scan shift,
  four-state reset, result latency, view timing, the partition's clock
  tree, broadcast, SLVT share, the floorplan check at route of both
  levels), and so do the two on the sign-off runs (IR maps, SRAM power).
  ``make views`` built every view and passed its checks.
- The top's release bars (``signoff run --release``) were started beside
  the sign-off run and had not ended when this record was written.
- One ``make release`` from an empty build folder was not run; the ECO's
  stages were run in the build folder that t23 left.

Picture: ``pictures/cws_top_route_t24.png`` is the flow's final image of
the top after this ECO.
