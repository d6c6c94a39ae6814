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

The closing ECO
---------------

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

What was not run
----------------

No closing ECO of t26 reached a full sign-off run, so drc, lvs, ir,
routing, clocks and the rest were not judged on t26; only the timing and
electrical groups and the project's clock-tree and flat timing checks were
run, on the first routed ECO. The views, the top's release bars and the
other layout checks were not run on t26.

What comes next: judge clock changes on routed wires before the repairs
(a global route and its parasitics, or the flow's clock-tree step itself
with the lifts and stages built in), so that the repairs see the delays
that the router gives; and find where the incremental global route
overflows with the 159 hold buffers that the correct reference calls for.
