t25: the top's closing ECO with the spine's clocks set on the routed tree
=========================================================================

t25 is the closing ECO of t23's routed top again (``make -C flow top-eco``),
run on the same 15-core AMD EPYC machine in the build folder that t23, t24
and p13 left, at the top's pinned 12 threads. t24 had passed the sign-off
command but failed two of the project's checks, see :doc:`t24_eco`: the
top's clock tree (spine skew 123.6 ps at SS against 100 ps, the partitions'
registers +50.4 to +59.2 ps from the spine's mean against 50 ps) and flat
timing across the levels (setup -25.7 ps, hold -15.3 ps, both on port
budgets). The ECO gained a clock stage (``flow/cws_top/eco_clock.tcl``)
that runs after its earlier clock trims and before any repair.

The partitions' clock
---------------------

The partitions are fed from the ``clk`` port through seven ``BUFx12f``
stages, and the spine is delayed by a chain of ``BUFx4f`` stages ahead of
its tree until its mean meets the partitions' registers. The tree step set
that chain on placement estimates, where the partitions came 12.8 ps before
the spine at SS. Read on t24's routed database, two of the feed's wires
carry most of the difference:

.. list-table::
   :header-rows: 1

   * - feed net (half-perimeter)
     - delay at SS
     - delay at FF
   * - ``clk`` port to ``clk_partition_trunk`` (114 um)
     - 23.2 ps
     - 9.2 ps
   * - ``clk_partition_trunk`` to its first repeater (57 um)
     - 30.8 ps
     - 29.8 ps
   * - last trunk repeater to ``clk_partition_branch`` (109 um)
     - 51.6 ps
     - 49.9 ps

Wire delay is the same at both corners, while the chain's cells are about
twice as slow at SS as at FF, so the routed top had the partitions +55.3 ps
from the spine at SS and +58.5 ps at FF (the stage's own reading, both
corners loaded). The stage adds stages like the chain's own at its end for
as long as the larger of the two offsets falls, measured in the session
each time. Four stages were added::

   [INFO FLW-0958] partitions' registers +55.3 / +58.5 ps from the spine's mean at slow / fast; 3 chain stages of 20.9 / 11.4 ps
   [INFO FLW-0958] 4 stages added to the chain: partitions' registers -9.3 / +22.0 ps from the spine's mean

Every spine register moves by the same amount, so the top's port budgets,
which count from the spine's mean, keep their slack, and the paths between
the spine and the partitions trade setup on one side for hold on the
other.

The spine's late registers
--------------------------

The latest spine registers sat behind balancing stages (``leaf_delay``)
that the tree step had added on the estimate, or on repeaters of a long
leaf wire. A register more than 45 ps after the mean at SS loses the
nearest balancing stage above it, unless a register below that stage
would then come more than 25 ps before the mean; an ungated register with
no such stage moves to the nearest leaf within 40 um whose registers lie
within 10 ps of the mean::

   [INFO FLW-0952] routed spine: 3378 registers, 470.6 to 595.7 ps, mean 513.3 ps at slow
   [INFO FLW-0955] u_sequencer/seq_q[4]$_DFFE_PP_/CLK: 82.4 ps after the mean; moved to clkbuf_leaf_12_clk_regs, 34.5 um away, whose registers are at 522.9 ps
   [INFO FLW-0953] u_sequencer/blocks_q[4]$_DFF_P_/CLK: 72.9 ps after the mean; clkbuf_leaf_12_clk_regs_repeater_11_out_leaf_delay_0 (24.9 ps, 4 registers below) taken out
   [INFO FLW-0953] u_sequencer/tile_q[0]$_SDFFE_PN0P_/CLK: 60.8 ps after the mean; clknet_leaf_0_clk_regs_leaf_delay_0 (23.2 ps, 16 registers below) taken out
   [INFO FLW-0953] u_sequencer/ahead_rate_q[14]$_DFF_P_/CLK: 55.4 ps after the mean; clknet_leaf_5_clk_regs_leaf_delay_0 (23.2 ps, 16 registers below) taken out
   [INFO FLW-0953] u_distributor/gen_load[2].part_data_q[218]$_DFF_P_/CLK: 52.8 ps after the mean; u_distributor_gen_load_2__u_gate_u_icg_leaf_33_out_leaf_delay_1 (18.8 ps, 15 registers below) taken out
   [INFO FLW-0953] u_distributor/gen_load[2].part_data_q[203]$_DFF_P_/CLK: 47.6 ps after the mean; u_distributor_gen_load_2__u_gate_u_icg_leaf_32_out_leaf_delay_1 (18.7 ps, 15 registers below) taken out

The two repeaters that had fed ``seq_q[4]`` alone were taken out. Eight
``s_axis_tdata`` input registers behind the input gate, 45.3 to 45.5 ps
after the mean, have no balancing stage and were left; the port-register
trim after this stage gives their leaf SLVT as in t24. With the changed
nets on the placement estimate the session then read::

   [INFO FLW-0959] after the clock trims: spine at slow 535.1 to 622.5 ps, mean 577.2 ps, skew 87.4 ps
   [INFO FLW-0959] after the clock trims: spine at fast 321.1 to 388.9 ps, mean 351.4 ps, skew 67.8 ps
   [INFO FLW-0959] after the clock trims: u_partition0/clk registers -3.3 / +27.0 ps from the spine's mean at slow / fast
   [INFO FLW-0959] after the clock trims: u_partition1/clk registers -16.6 / +16.1 ps from the spine's mean at slow / fast

Repairs and routing
-------------------

The first session stopped in setup repair with ``GRT-0703`` (no routing
segment at a pin position) as the resizer began to take out a buffer on the
path from ``m_axis_tready`` to the output gate's enable, which the session
times 60 ps tighter. Setup repair now runs with ``-skip_buffer_removal``.
The repairs then came out much smaller than t24's: ``repair_design`` 161
buffers and 26 resized cells as before, 3 Vt swaps for setup, 77 hold
buffers (t24: 298); 499 cells legalised and 939 nets routed again (t24:
3,129 and 6,037)::

   [INFO FLW-0960] before the detailed route: setup WNS 8.54 ps at slow; hold WNS 27.29 / 15.00 ps at slow / fast

The first detailed route stopped on ``DRT-1231`` at the same pin as in t24
(``u_apb_regs/gen_rate[1].rate_q[15]/SE``), and the second session routed
clean. On the extraction the hold stage found nothing to do::

   [INFO FLW-0960] routed: setup WNS 13.19 ps at slow; hold WNS 22.73 / 9.28 ps at slow / fast
   [INFO FLW-0978] 0 cells swapped to a slower flavour, 0 refused for setup

Hold at the input ports
-----------------------

A first sign-off run of the timing group on this database read hold at FF
of -2.9 ps from ``m_axis_tready`` to ``u_collector/m_axis_tvalid_o``, where
the session had read +13.99 ps. The input port's budget counts from a
reference register that the SDC picks nearest the mean clock arrival, one
corner at a time in sign-off and with both corners loaded in the session,
and the two picks differ by about 17 ps at FF (16.6 ps in t24). The hold
stage now also collects every path from an input port under 20 ps and
keeps a swap on such a path only with 20 ps of setup left. Rerun on the
routed database, it swapped five cells (``_4202_`` from SLVT to LVT and
then RVT, ``_4204_``, ``_4398_``, ``scan_in_38_port_buffer`` and
``input4253`` from LVT to RVT), and the final database and GDS were
written again.

Checks
------

The project's layout checks, run on the database before those five swaps
(``make checks-layout``):

.. list-table::
   :header-rows: 1

   * - check
     - t24
     - t25
   * - flat timing across the levels
     - FAIL: setup -25.7 ps, hold -15.3 ps
     - PASS: func setup +13.2 ps at SS, hold +6.8 ps at FF; shift met
   * - top clock tree, spine skew at SS (target 100 ps)
     - 123.6 ps
     - 93.7 ps (538.5 to 632.2 ps, mean 579.4 ps); FF 67.7 ps
   * - partitions' registers from the spine's mean (target 50 ps)
     - +50.4 to +59.2 ps
     - -10.1 to -18.9 ps at SS, +15.2 to +22.3 ps at FF
   * - port registers' skew at SS
     -
     - 38.1 ps
   * - scan shift, four-state reset, result latency, view timing
     - PASS
     - PASS

The clock-tree check's TT session was lost to a race with the flow's
final step, which was writing the database it read.

What was not run
----------------

The machine was shut down while the top's sign-off run (``--record``), the
layout checks on the swapped database and the top's release bars were
running, and its build folder was lost with it. None of them finished, so
t25 has no sign-off result, and its figures above are the flow's and the
project's checks' only. Release 1.3's top is laid out again from the
sources in t26, with one more repair in ``cws_apb_regs``, and closed by
the same ECO stages.

The routed top after this ECO, and its clock nets:

.. image:: pictures/cws_top_route_t25.png

.. image:: pictures/cws_top_clocks_t25.png
