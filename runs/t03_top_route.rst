t03: the top with the input register, routed to GDS
====================================================

``make -C flow top-place`` synthesised the frozen RTL (commit ``befe5fc``)
and placed it on the views of p03's partition; the clock tree, global and
detailed routing and the finishing steps then ran at 8 threads, from ORFS's
own ``route`` and ``finish`` targets in the same work tree. The partition's
GDS merged into the top's is the one after its closing ECO (p04), and the
views were written again from that database before sign-off.

Placement and scan
------------------

The input register added 267 ``clk`` flip-flops. The top's chains are now
six ``clk`` chains of 562 or 563 and two ``pclk`` chains of 379::

   [INFO FLW-0942] 3374 scan flops on clk
   [INFO FLW-0934] chain scan_in[34] -> scan_out[34]: 563 flops
   [INFO FLW-0970] 3_place: setup WNS 1.9 ps, TNS 0.0 ps at slow; hold WNS -5.5 ps at fast

The load-register clock-gate enables, which missed by 312 ps in t02, now
start from registers and no longer show among the worst paths.

Clock tree
----------

Two changes went into the tree step. The tree builder had left the gated
branches about 100 ps ahead of the free registers; each clock gate whose
registers are early now gets delay stages ahead of its clock pin
(``balance_clock_gates``). Arrivals are read at both corners from the path
iterator, and the spine's delay chain is sized for the smaller of the slow
and fast misalignments against the partitions' registers::

   [INFO FLW-0993] 19 clock gates, 12 delay stages added, ungated registers at 472.2 ps
   [INFO FLW-0990] partition pins 303.9/211.6 ps, their registers 537.1/364.2 ps plus 20.0 ps, spine registers 478.4/300.2 ps (slow/fast)
   [INFO FLW-0991] 6 delay stages ahead of the spine's tree: spine registers 581.3/356.7 ps against 557.1/384.2 ps
   [INFO FLW-0970] 4_cts: setup WNS 9.5 ps, TNS 0.0 ps at slow; hold WNS 8.5 ps at fast

A first try without the 20 ps lag left the spine 26 ps ahead of the
partitions at FF, and its global-route step spent 1,800 hold buffers on the
partitions' input pins and was still at -102 ps when it was stopped. With
the lag, global routing needed 33.

A gate whose enable had been timed from ``rst_n`` showed the reset
assertion path to ``m_axis_tvalid`` 40 ps over its bound after the first
tree; the gate now takes the first reset synchroniser (f03).

Global and detailed routing
---------------------------

.. list-table::
   :header-rows: 1

   * - step
     - t02
     - t03
   * - global route: overflow, fullest layer
     - 0, M6 16.4%
     - 0, M6 18.4%
   * - setup at global route, before and after repair (ps)
     - -312.1 after repair, 163 endpoints
     - -50.0 before, +1.2 after (worst was ``u_sequencer/search_rate_o[3]``)
   * - hold buffers at global route
     - 1,609
     - 33
   * - detailed route: markers after passes 0, 1, 2, 3, last
     - not finished at 4 threads
     - 5,629, 664, 373, 10, 0 (36 minutes for pass 1 at 8 threads)

Detailed routing ended clean of markers. The finishing step then wrote a
netlist that Yosys could not read: the clock feed's buffers and their output
nets shared names (``clk_partition_branch`` and others), which one Verilog
module cannot hold, and the SPEF left those nets without parasitics, so the
first clock check saw all four partition pins at 89 ps. The 24 nets were
renamed ``NAME_out`` in ``6_1_fill.odb``, the final report and GDS were
written again, and ``clock_feed.tcl`` now names them so.

.. image:: pictures/cws_top_route_t03.png

Sign-off
--------

``signoff run signoff/cws_top.toml -j 10 --record``, with the partition's
views written again from p04's database, ran every check (about an hour, of which
drc took most). ``SIGNOFF FAIL``. Fourteen checks failed only on rows of
``signoff/pending`` that had nothing left under them; the rest:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup met at every corner and mode: +12.1 ps at SS, +92.2 ps at TT,
       +130.2 ps at FF; hold -6.7 ps at SS at one endpoint (``scan_in[38]`` to
       a rate register's SI) and -3.8 ps at FF at three scan hops in the
       distributor
   * - clocks
     - port-register skew 54.2 ps at SS against 44.6 (3 of 344 registers, the
       input register's early leaves); clock-pin slew 95.2 ps at TT against 60
       on the input register's leaf (5 pins)
   * - electrical
     - 10 pins over the 320 ps slew limit at SS, worst 467.9 ps at
       ``u_distributor/in_data_q[137]`` SI; ``scan_in[38:39]`` and
       ``scan_out[36:37]`` meet logic with no port buffer
   * - ir
     - VDD 1.52%, VSS 1.79% against the top's 1.6% share, both at the
       partitions' clock branch buffer (BUFx12f) in the middle of the spine
   * - drc
     - 15,668 ``V1.M2.EN.2``, 859 ``M3.S.6``, 100 ``M2.S.6``, 4 ``V1.S.3`` in
       the sampled windows: the rules and counts that p04 finds inside the
       partition, whose wires lost their patches; the top's own routing check
       finds no violation
   * - levels
     - fails: the partition's run p04 does not pass
   * - structure, crossings
     - failed for want of entries in the configuration (reserved result
       bits, APB bits that no register holds, the clock-domain crossings);
       with the entries added, ``--only structure,crossings`` passes

Sign-off's figures: 22,312 placed cells of the top's own and 14,857 after
synthesis, 76% utilisation with the partitions and SRAMs, 337,665 um of wire,
0 router markers, clock insertion 522 ps and skew 118 ps at SS. The full run's
power, 20.3 mW at TT over the sustained run's steady state, counted the
partitions by their views alone, because p04 had not finished when it ran;
the ``--only power`` run made afterwards counts each copy with p04's own
power and gives 231.2 mW for the whole design. The drop and power rest on the typical-only SRAM views
and on the partition's views, and are estimates.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan_shift.py``
     - PASS on both final netlists: 40 chains, 19,732 scan flops, top chains
       of 562 or 563 (``clk``) and 379 (``pclk``)
   * - ``clock_tree.tcl``
     - FAIL: the spine's registers spread 118.3 ps at SS (64.9 at FF, 79.9 at
       TT) against 100; the partitions' registers sit 18 to 38 ps ahead of
       the spine's mean at SS and 6 to 23 ps behind it at FF, within 50
   * - ``broadcast.tcl``
     - PASS: each of the 112 bits from its own register bit through 1 or 2
       buffers or inverters, at most 321.6 ps from the register's clock pin
       against 540 ps
   * - ``flat_timing.sh``
     - FAIL: setup -69.9 ps at SS on functional-mode chain ends through the
       east partitions, where the partition's and the top's scan port budgets
       both count; hold as sign-off's plus -2.8 ps at FF into
       ``u_partition2/load_data_q[91]``; in shift mode 40,592 endpoints behind
       clock gates are not timed, since OpenSTA passes no edge through a gate
       whose SE is held at 1
   * - ``slvt_share.tcl``
     - PASS: top 4.5% of its own cells, 20.7% over the whole design
   * - ``ir_maps.py``
     - PASS at 1.25 times peak load: 1.90% (VDD) and 2.23% (VSS) against 3%;
       the VSS share of the top is over its 2.0% at 1.25 times
   * - ``sram_power.py``
     - PASS: each codebook SRAM 5.005 mW and each bank SRAM 4.005 mW. The
       full run's power check had failed only on a stale pending row, which
       the script does not accept, so it read a ``--only power`` run of the
       same layout made after the partition's run p04 had finished
   * - ``check_floorplan.tcl`` at route
     - PASS: channels, keep-outs, macro orientation, pin sides, routing
       layers and all 40 chains
   * - ``reset_xsim.py``
     - PASS on the RTL and both synthesised netlists, warm and cold

.. image:: pictures/ir_cws_top_VSS_t03.png

Not finished
------------

A clock ECO for the top was written and started: each leaf whose registers
are early at SS on the routed parasitics gets delay stages ahead of its
driver (246 stages for a target of 538 ps), the partition feed one more, then
a slew and hold round. It was stopped in its first detailed route to leave
the cores to the sign-off runs, and is not in the repository yet.
