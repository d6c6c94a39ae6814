p14 and t26: release 1.3 laid out again from the sources
========================================================

The machine came up with an empty build folder, and one more fault had been
found in ``cws_apb_regs``: after an ``rst_n`` pulse that no ``pclk`` edge
saw, a ``SIZE_ERROR`` clear written before the pulse wiped a ``SIZE_ERROR``
set after it. Its repair masks the clear toggle into the core's synchroniser
with the core reset as ``pclk`` sees it, so the top was laid out again from
the sources with every release 1.3 repair in it. Both levels were built by
the steps of ``make signoff`` (``make build/steps/partition-eco``, then the
top's steps), on the same 15-core AMD EPYC machine at the pinned 8 and 12
threads, with the sign-off runs started by hand as each level was ready.

The partition (p14)
-------------------

The partition's sources are unchanged, and p14 repeats p13 exactly:
synthesis 08:58, placement 09:05, clock tree 09:09, detailed route 09:37,
closing ECO 10:14 (52 hold buffers, as in p13). Its sign-off run with
``--record`` left ``runs/signoff.csv`` unchanged::

   SIGNOFF PASS cws_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=30316 die_area_um2=27322 ... setup_slack_ns=0.019956 hold_slack_ns=0.006824 ...

and its release bars passed::

   SIGNOFF PASS cws_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's flow (t26)
--------------------

Synthesis 08:58, floorplan 09:11, placement 09:25, clock tree 09:54, global
route 10:10, detailed route 10:47 (36 minutes, 6,133 violations after the
first pass, 0 at the end), final 10:55.

.. list-table::
   :header-rows: 1

   * - step
     - t23
     - t26
   * - hold buffers after the tree
     - 1,996
     - 1,765
   * - clock-tree step's timing (flow)
     - setup +6.6 ps at SS, hold +8.0 ps at FF
     - setup +9.9 ps at SS, hold +9.9 ps at FF
   * - global route: setup before and after repair
     - -95.1 ps before, -31.1 ps left (377 endpoints)
     - -101.8 ps before (797 endpoints), +10.2 ps after
   * - hold buffers at global route
     - 2,055
     - 1,389 (stuck at ``u_spine_reset_sync/stage_q[1]/RESETN``, -13.7 ps against a 10 ps margin)
   * - detailed route
     - 1 h 13 min
     - 36 min

The first closing ECO
---------------------

The closing ECO as t25 left it read the routed spine at 471.5 to 601.0 ps
at SS and left it at 129.5 ps of spread after its clock trims (target
100 ps). Its late-register step had little to take out: the latest
registers were the sequencer's command gate's 37, 75 ps after the mean
behind two repeaters that repair had put on the gate's clock wire, and two
ungated leaves 54 to 71 ps after it, 68 ps below their repeater over a long
wire; the earliest were the distributor's gated load leaves, 53 ps before
the mean::

   PROBE 76.1 u_sequencer/search_bank_o$_DFF_P_/CLK <- u_sequencer_u_gate_command_u_icg_leaf_3 @570.4 <- ..._trunk @507.6
         <- u_sequencer/u_gate_command/u_icg @471.9 <- max_length14318_repeater_6_repeater_5 @443.0 <- max_length14318_repeater_6 @408.1
   PROBE 60.9 u_sequencer/cand[3]$_SDFFE_PN0P_/CLK <- clkbuf_leaf_4_clk_regs @543.8 <- clkbuf_1_0_0_clk_regs_repeater_5 @476.2
   PROBE -53.4 u_distributor/gen_load[3].part_data_q[193]$_DFF_P_/CLK <- ..._u_icg_leaf_19 @441.1 <- ..._joint_2 @395.3 <- ..._trunk @356.2
         <- u_distributor/gen_load\[3\].u_gate/u_icg @320.4

That run was stopped in its detailed route, and the clock stage gained a
step that lifts the highest clock cell above a register more than 40 ps
late to the input of the buffer that drives it, and delays the highest
cell above a register more than 40 ps early by one balancing stage, each
while the subtree stays within 25 ps of the mean. The second run lifted the
command gate twice and the load gate of partition 0 once, delayed the load
gates of partitions 1 and 3, and estimated 85.9 ps of skew. It routed clean
(4 segment ends kept as patches), but sign-off's timing and electrical
groups on its final database (``--only slack,electrical``) and the
project's clock-tree check read::

   FAIL  slack        38 of 45 items passed, 60 s
           fail setup/func/SS: -0.026399 ns (at least 0), u_sequencer/tile_q[2]$_SDFFE_PN0P_/QN to u_sequencer/u_gate_slot/u_icg/ENA; 49 of 10393 endpoints miss, by 0.2713 ns in all
           fail hold/func/SS: -0.033197 ns (at least 0), s_axis_tdata[128] to u_distributor/in_data_q[128]$_DFF_P_/D; 1 of 10053 endpoints miss, by 0.0332 ns in all
           fail hold/func/FF: -0.028414 ns (at least 0), s_axis_tdata[128] to u_distributor/in_data_q[128]$_DFF_P_/D; 2 of 10053 endpoints miss, by 0.02984 ns in all
   FAIL  electrical   7 of 13 items passed, 60 s
           fail slew/func/SS: 4 pins over; worst wire18165/A 0.4954 ns (at most 0.32), wire18210/A 0.4583 ns (at most 0.32)
   FAIL  slow/clk/registers               3378 registers, arrival 587.2 to 689.3 ps, insertion (mean) 628.6 ps, skew 102.1 ps (limit 100)
   pass  slow/clk/slew                    worst clock-pin slew 149.1 ps at u_sequencer/cand[1]$_SDFFE_PN0P_/CLK (for the record)

Three causes were found:

- The late-register step had moved ``cand[1]``, ``size_q[0]`` and
  ``size_q[1]`` 30 to 33 um onto ``clkbuf_leaf_2_clk_regs``, whose routed
  net then gave ``tile_q[2]`` 49 ps of wire delay and 149 ps of slew. Its
  moves also left stale entries in the subtrees that the lift step read, so
  the two late leaves looked as if they held a register near the mean and
  were not lifted, and the reset synchronisers on one of them stayed 61 ps
  late after routing.
- The SDC picks the input budgets' reference pin from the clock arrivals
  when it is read, and every ECO session read it before its extraction. The
  route session read the ``in_data_q[128]`` path at -24.7 ps at FF; read
  again after the extraction it gives -33.98 / -28.17 ps at SS / FF, within
  0.8 ps of sign-off. This is also the allowance of 16.6 ps that t24 had
  measured at the input ports.
- The hold stage's Vt swaps changed the reference pin's own cell, after
  which the input delays pointed at a pin that was gone: the session read
  setup at -5401 ps and input-port hold as met.

The four slew misses are on signal nets that the ECO routed again
(``net11446`` from ``place11447``, a BUFx2 with two loads, among them) and
were not analysed further.

The second closing ECO
----------------------

Every session of the top's ECO now reads the constraints again after its
extraction and after each round of swaps, and the lift step runs ahead of
the register moves on subtrees built afresh. On t26's base the session
then lifted six cells (the command gate twice, both late leaves, partition
0's load gate and one leaf over its balancing stage), delayed two load
gates, moved no register and estimated 79.4 ps of spine skew at SS::

   [INFO FLW-0939] subtrees: 6 lifted, 2 delayed by a stage of about 22.2 ps; spine 486.8 to 564.4 ps by the stage delays
   [INFO FLW-0956] late registers: 0 balancing stages taken out, 0 registers moved; spine 486.8 to 564.4 ps by the stage delays
   [INFO FLW-0958] 6 stages added to the chain: partitions' registers -23.8 / +16.6 ps from the spine's mean
   [INFO FLW-0959] after the clock trims: spine at slow 564.3 to 643.7 ps, mean 605.7 ps, skew 79.4 ps
   [INFO FLW-0959] after the clock trims: spine at fast 338.7 to 404.2 ps, mean 368.6 ps, skew 65.6 ps

Its repairs then found hold misses that the earlier sessions had not seen
(576 endpoints, -22.5 ps at FF) and added 159 hold buffers, and the
incremental global route stopped::

   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 0%
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

To see past the congestion stop, the same stages were run once from a
scratch copy of the flow whose incremental global route had
``-allow_congestion`` (flow variant ``probe``, not in the repository). The
global route finished with congestion (``GRT-0115``), the session read
setup +17.1 ps and hold +18.1 / +15.0 ps before the detailed route, and
the detailed route ended with no violation. On the routed extraction,
with the constraints read again, the session read::

   [INFO FLW-0960] after: setup WNS -84.28 ps at slow; hold WNS -13.79 / -48.40 ps at slow / fast
   u_distributor/malformed_index_q[2]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  458.40  410.00  -48.40 (VIOLATED)
   u_sequencer/ahead_rate_q[1]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  471.50  426.94  -44.56 (VIOLATED)
   u_sequencer/ahead_rate_q[6]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  493.35  453.32  -40.03 (VIOLATED)
   u_distributor/idle_count_q[2]$_SDFF_PN0_/SI (SDFHx1_ASAP7_75t_L)  472.49  440.23  -32.26 (VIOLATED)

The hold misses sit on registers below cells that the step lifted (the
leaf over its balancing stage, the two long leaves) and on their scan
neighbours. The clock nets that the ECO makes anew are timed on the
placement estimate until they are routed, and the lifts moved long wires
from a repeater onto a buffer higher up, which the estimate gave much less
delay than the router did. That run was stopped after its Vt-swap stage
(78 cells swapped, hold still -44.6 ps at FF). On its final database the
lifted ``clkbuf_leaf_3_clk_regs``, now driven by the ``BUFx8`` above the
repeater it had passed, over that repeater's long wire, took 129.4 ps from
its input to its output at SS, where the estimate had put the whole
subtree 14 ps before the mean::

   76.2   49.7  600.7 ^ clkbuf_1_0_0_clk_regs/Y (BUFx8_ASAP7_75t_L)
   46.8  129.4  730.0 ^ clkbuf_leaf_3_clk_regs/Y (BUFx12f_ASAP7_75t_L)
   64.8   16.1  746.1 ^ u_core_reset_sync/stage_q[1]$_DFF_PN0_/CLK (DFFASRHQNx1_ASAP7_75t_L)

A lift over a repeater of a long wire (``*_repeater_*``, ``max_length*``)
therefore gives the wire to a weaker buffer. With such lifts barred (tried
once in a scratch session up to the register moves, not kept), the two
late leaves stay late and the register moves put 13 of their registers
onto ``clkbuf_leaf_0_clk_regs`` from 28 to 39 um away, the pattern that had
given ``clkbuf_leaf_2_clk_regs`` its 149 ps of slew. Neither the lifts nor
the moves can fix a leaf that is late because of its own long wire; that
leaf needs its buffer placed nearer its registers, or the tree step has to
build it so.

The first routed closing ECO, and its clock nets:

.. image:: pictures/cws_top_route_t26.png

.. image:: pictures/cws_top_clocks_t26.png

The closing ECO by Vt balance
-----------------------------

Three estimators were set against the extraction of t26's routed base
(3,378 spine registers, clock arrival at SS, one session)::

   PROBE spef n=3378 mean 563.6 min 506.5 max 645.4 spread 138.9
   PROBE placement diff (est - spef): mean 87.3 sd 34.2 min -8.5 max 225.0
   PROBE global_route diff (est - spef): mean 63.6 sd 11.6 min 47.3 max 104.1

(the estimates with the platform's wire values, as the ECO's sessions set
them). The placement estimate scatters by 34 ps about the routed arrival and
the global-route estimate by 12 ps, with a 57 ps range; neither is close
enough to place clock cells by. So the ECO no longer balances the tree by
moving clock pins on an estimate. Its clock stage swaps clock cells between RVT, LVT and SLVT,
which keeps every footprint and wire, so that each swap is judged on the
extraction itself: the latest register's nearest clock cell whose
registers all lie on the late side goes one flavour faster, the earliest
register's nearest cell whose registers all lie on the early side one
flavour slower, one swap a round, until the spine fits 45 ps either side
of its mean. On t26's base it swapped 25 cells: 17 one flavour faster (the
command gate, its branch and the repeater ahead of it, the two long leaves
and the tree above them, the reset synchroniser's leaf, and three cells of
partition 0's load gate) and eight of partition 3's load-gate leaves to
RVT::

   [INFO FLW-0952] routed spine: 3378 registers, 471.5 to 603.8 ps, mean 524.9 ps at slow
   [INFO FLW-0949] clock Vt balance: 25 swaps; spine 478.9 to 571.8 ps, mean 523.5 ps at slow

The other clock trims of the stage (lifts, added stages, register moves,
the reset synchronisers hung on the nearest leaf, far registers moved) are
gone. The spine's delay chain is still set against the partitions (five
stages added; -22.4 / +15.3 ps at SS / FF).

Two misses followed, each found in the first session's log and mended in
the scripts before the route:

- The spine reset synchroniser's last stage sat on a leaf of its own, 80 ps
  after the core synchroniser's leaf at FF, and the removal check on its
  clear missed by 9.1 ps at FF. The ECO's last hold round put three
  buffers on the clear, because it judged setup only to the pin (the
  recovery check, +689 ps) and not through the flop's clear arc into the
  spine's reset tree, whose setup then missed by 60.2 ps. The hold rounds
  now need setup slack on every path through the pin, and the stage moves
  that flop onto the core synchroniser's leaf, 9 um away, taking out the
  leaf and balancing stage that it leaves without loads.
- The incremental global route stopped on congestion (``GRT-0232``) again
  with only 200 cells changed. It now runs with ``-allow_congestion``,
  since only the changed nets are routed in detail; the detailed route's
  violation count is the judge.

The session then read setup +8.13 ps and hold +18.10 / +15.00 ps at SS /
FF before the detailed route (1,030 cells legalised, 1,999 nets routed
again), which ended with no violation. On the route's extraction::

   [INFO FLW-0960] after: setup WNS -49.32 ps at slow; hold WNS -2.11 / -11.40 ps at slow / fast

and sign-off's timing and electrical groups and the project's clock-tree
check on that database (before the stages below) read setup -49.3 ps on
four load-register paths of ``in_data_q[181]`` and ``[219]``, five buffer
inputs over the slew limit (up to 429 ps at SS), and::

   pass  slow/clk/registers               3378 registers, arrival 566.9 to 656.8 ps, insertion (mean) 611.4 ps, skew 89.8 ps (limit 100)
   pass  fast/clk/registers               3378 registers, arrival 346.8 to 421.7 ps, insertion (mean) 374.6 ps, skew 74.9 ps (limit 100)
   pass  slow/clk/u_partition3            pin 340.7 ps, registers inside 517.3 to 641.7 ps by the view, top mean 611.4 ps, middle -31.9 ps from it (limit 50)
   PASS clock_tree: cws_top

The slow paths and the slew misses are on nets that the ECO's repair had
buffered on its estimate and that the router took round the spine's
congestion: ``net11449`` runs 54 um in a straight line from ``place11450``
to ``wire18164`` and was extracted at 32.5 fF. Two stages were added after
the route, each writing its own database:

- a slew round on the route's extraction (``eco_slew.tcl``): the driver of
  a pin over 90% of the limit goes two sizes up, and a pin more than 15%
  over gets a buffer halfway along the line, since sizing and SLVT took
  ``wire18164/A`` only from 429 to 335 ps. The resizer's own
  ``repair_design`` found the nine pins on the extraction and changed
  nothing, as it judges each net on its own estimate;
- Vt swaps for the last slew and setup misses, ahead of the hold swaps:
  the slowest cell on a missing path goes one flavour faster while no pin
  of it falls under the hold target. On the first route three swaps took
  setup from -49.3 to +5.4 ps.

The slew round on t26's route sized up three drivers, split the three
longest wires halfway and split one clock leaf::

   [INFO FLW-0938] wire18164/A: 429.1 ps; eco_slew_0 inserted halfway from place11450
   [INFO FLW-0938] wire18216/A: 367.1 ps; place11492 BUFx3_ASAP7_75t_R -> BUFx6f_ASAP7_75t_R
   [INFO FLW-0939] clkbuf_leaf_15_clk_regs: 8 clock pins over 64 ps at SS moved to clkbuf_leaf_15_clk_regs_split at (216.2, 168.4) um

The leaf split answers sign-off's ``clocks`` check, which a full sign-off
run of the database before it had failed alone (29 checks passed)::

   FAIL  clocks       14 of 16 items passed, 395 s
           fail slew/func/TT: 65.618 ps (at most 60), u_distributor/gen_load[3].part_valid_q$_SDFF_PN0_/CLK; 8 of 4140 pins over

``clkbuf_leaf_15_clk_regs`` drove registers from x = 124 to 222 um; its far
eight pins had read 62.2 ps at TT on the base already. An SLVT or a larger
leaf buffer gave 64.1 and 63.2 ps (probe sessions, not kept), since the wire
dominates. The round routed clean (7 cells legalised, 14 nets), and the
last stage read::

   [INFO FLW-0960] routed: setup WNS -12.88 ps at slow; hold WNS -2.44 / -11.69 ps at slow / fast
   [INFO FLW-0966] round 1, u_distributor/gen_load[1].part_data_q[219]$_DFF_P_/D: place11865 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL
   [INFO FLW-0960] after the setup swaps: setup WNS 5.21 ps at slow; hold WNS -2.44 / -11.69 ps at slow / fast
   [INFO FLW-0960] after the Vt swaps: setup WNS 5.21 ps at slow; hold WNS 13.22 / 4.70 ps at slow / fast

with the worst data slew at 305.6 ps at SS and no register clock pin over
52 ps at TT.

How the stages were run: each stage of ``make -C flow top-eco`` was run on
t26's base with the stages before it marked as built (``make -o``). The
first pass ran as the scratch flow variant ``eco2`` and its database was
copied into ``eco``; the route ran once, before the route and the swap
stage were given databases of their own.
Until commit ``37ee43e`` the route and the last swap stage wrote one
database, so the route's own database for the later stages was recovered by
undoing the first swap session's ten logged Vt swaps (a scratch script, not
kept). Each stage took: first pass 2 minutes, detailed route 26 minutes,
slew round 38 minutes (most of it the detailed route of 14 nets through
the spine's congestion), last swaps 2 minutes, final report and GDS 5
minutes.

Sign-off
--------

The top's sign-off run with ``--record`` on the final database::

   SIGNOFF PASS cws_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   figures: ... synth_cells=14893 ... power_mw=232.33 period_ns=0.892 setup_slack_ns=0.005208 hold_slack_ns=0.004705 ...

with spine skew 89.7 ps and port registers within 38.5 ps of the mean (its
``clocks`` figures), the drop at 1.38% of the supply at peak load, drc 0
judged markers and the router's violations 0. The top's release bars
(``--release``) passed: ``SIGNOFF PASS cws_top: 31 passed; not applicable: frozen, antenna, rebuilt``. The partition's run (p14) is unchanged.

The project's 13 checks pass on the final databases of p14 and t26
(``make checks-layout``, then ``make checks-signoff`` after the sign-off
run). Among their figures:

- flat timing across the levels: setup +20.0 ps at SS, hold +11.4 ps at SS
  and +4.7 ps at FF in func, the same hold in shift, every register timed;
- the top's clock tree: spine registers 567.0 to 656.7 ps at SS (skew
  89.7 ps, 74.9 ps at FF), the partitions' registers -23.5 to -32.2 ps
  from the spine's mean at SS and +8.2 to +14.2 ps at FF (limit 50 ps);
- drop at 1.25 times peak load: top alone 0.97% (VDD) and 1.73% (VSS), with
  each partition's own drop added at most 1.35% (VDD) and 2.15% (VSS);
- SLVT 21.1% over the whole; result latency at most 15 edges from the bank
  read and 16 from the codebook read; the broadcast check passes.

``make views`` built every view on these databases with its checks passing.


What was not run
----------------

One ``make release`` of release 1.3 from an empty build folder was not run;
the databases above were built stage by stage as described.

The routed top after its closing ECO, and its clock nets:

.. image:: pictures/cws_top_route_t26_vt.png

.. image:: pictures/cws_top_clocks_t26_vt.png
