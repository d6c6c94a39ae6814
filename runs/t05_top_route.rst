t05 and t06: the top routed on p05, the builder's level delays and the partition views' slew limit
===============================================================================================

Both runs start from t04's placed top (the same database, 8 threads) and
build the tree on p05's routed partition views. t05 added the leaf-by-leaf
scan order to t04's tree and was routed; t06 then changed the tree and the
partition views after what t05 showed at global route.

t05: the command gate behind six level delays
---------------------------------------------

The tree step came out as on the scratch copy of t04 (1,795 hold buffers,
setup +11.7 ps, hold +6.8 ps at FF). Global route had no overflow (M6 19.2%
used) and setup repair closed, but hold repair stopped with one endpoint far
off::

   [INFO RSZ-0046] Found 416 endpoints with hold violations.
   final |       0 |       4 |            0 |    +0.2% | -61.188 | -72.994 | u_sequencer/search_addr_o[3]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The path runs from ``u_sequencer/tile_q[3]`` on the free registers' tree to
``search_addr_o[3]`` behind the sequencer's command gate. At FF the launch
clock arrived at 340.6 ps and the capture clock at 484.8 ps. Ahead of the
command gate stood six of the builder's delay buffers (``delaybuf_30`` and
``delaybuf_25`` to ``29``), put there to match the levels of the builder's
own branch below the gate, which the flow rebuilds. The script took such
chains out only where they fed the gate alone, and this one also fed the
distributor's ``gen_load[0]`` gate and two codebook SRAM clock buffers, so it
stayed. The gate balancing then only delayed early gates, and the late one
went unreported.

Detailed routing of t05 went from 6,143 markers after the first pass to 8
after the sixth, where it stayed for the next passes; it was stopped to give
its cores to t06, so t05 has no GDS.

t06: gates moved up past every level delay, views held to their slew
--------------------------------------------------------------------

Each gate's clock pin is now moved up past every builder delay buffer ahead
of it, shared or not, and a buffer left without loads is removed; the gate
balancing reports a gate that stays late. On a scratch tree of the same
placement, the command registers came from 144 ps to 41 ps behind their
launching registers at FF (placement parasitics), and 11 instead of 102 leaves
needed a delay stage::

   [INFO FLW-0997] clk: 19 clock gates moved up past 29 of the builder's delay buffers
   [INFO FLW-0993] 19 clock gates, 39 delay stages added, ungated registers at 471.7 ps
   [INFO FLW-0995] clk: 11 of 384 leaves delayed with 14 stages toward 463.3 ps, 0 still early by more than 10 ps

The partition's views were written with derated check arcs and a 100 ps slew
limit on every data pin (integration notes, timing models). At t05's global
route the top gave the partition pins edges far beyond that: the median on
``search_*`` and ``wedge_mask`` was above 300 ps at SS on the global-route
estimate, and 758 partition pins were above 90 ps. The global-route repair
of t06 now holds them to the limit::

   [INFO RSZ-0034] Found 450 slew violations.
   [INFO RSZ-0038] Inserted 1153 buffers in 450 nets.

Setup repair closed again (+10.5 ps), and hold repair stopped on one
endpoint::

   [INFO RSZ-0046] Found 756 endpoints with hold violations.
   final |       4 |       2 |            0 |    +0.1% | -26.927 | -56.370 | u_distributor/gen_load[2].part_data_q[122]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Here the capture clock reaches ``u_distributor/gen_load[2].u_gate/u_icg``
over a 117 um net of the builder's gate tree (``clknet_leaf_4_clk``), which
the global-route estimate gives 101 ps of delay and a 303 ps edge at FF, so
the capture registers were clocked 123 ps after the launching
``gen_set[0].rates_q[451]``. The placement estimate with M5 clock wire, on
which the tree is balanced, did not show that wire's delay. 33 clock nets
had a load more than 50 um from its driver.

Long clock wires
----------------

The tree step now puts a repeater halfway to any group of loads that lies
more than 60 um from its driver to one side, before the gates are balanced.
On a scratch tree of the same placement this added 23 repeaters and cut the
tree step's hold buffers from 1,902 to 1,267 (setup +10.3 ps, hold +8.1 ps at
FF). Its global route (scratch, 4 threads, the same views as t06) had no
overflow, and both repairs closed with no endpoint left::

   [INFO RSZ-0038] Inserted 1166 buffers in 455 nets.
   final |       3 |      82 |        4 |      0 |     5 |    +0.0% |   11.129 |   -21138.6 |        0.0 |      0 | u_distributor/gen_load\[3\].part_data_q\[219\]$_DFF_P_/D
   [INFO RSZ-0046] Found 430 endpoints with hold violations.
   final |       0 |     329 |            0 |    +0.0% |  10.002 |   0.000 | u_partition0/load_addr[4]
   [INFO RSZ-0032] Inserted 329 hold buffers.

.. list-table:: The tree and global route on t04's placement (8 threads, scratch at 4)
   :header-rows: 1

   * - run
     - tree step: hold buffers, setup, hold at FF
     - global route: slew repair
     - setup after repair
     - hold after repair
   * - t05 (level delays kept where shared)
     - 1,795, +11.7 ps, +6.8 ps
     - 83 buffers in 110 nets
     - +11.1 ps
     - -61.2 ps at one endpoint, repair stopped
   * - t06 (all level delays out, views at 100 ps)
     - 1,902, +11.4 ps, +6.8 ps
     - 1,153 buffers in 450 nets
     - +10.5 ps
     - -26.9 ps at one endpoint, repair stopped
   * - scratch (and long clock wires split)
     - 1,267, +10.3 ps, +8.1 ps
     - 1,166 buffers in 455 nets
     - +11.1 ps
     - +10.0 ps, 329 buffers

t06 routed and judged
---------------------

Detailed routing of t06 ended clean after 1 h 41 min at 8 threads (6,826
markers after the first pass, 856, 514, then 0). Its finish stopped in the
final report, whose SPEF reader met a net name with an escape left behind a
bracket (``u_collector_gen_queue\_4\_\.u_gate_u_icg_leaf_2_out``), made by
the branch script from the gate's escaped name. The 398 nets and 398 cells so
named were renamed in the routed database, without touching a wire, and the
finish was run again; the script now makes such names plain.

The GDS, with the four p05 partitions merged, went through a full
``signoff run`` with the partition's new views. The verdict, the levels,
drc and the remaining checks are at the end of this record. The checks that
fail against the pending list:

::

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 113 pins over; worst u_codebook/_947_/D 0.4048 ns (at most 0.32)
   OPEN  slack        38 of 45 items passed
           fail setup/func/SS: -0.006011 ns (at least 0), m_axis_tready to u_collector/u_gate_out/u_icg/ENA; 1 of 10393 endpoints miss
           fail hold/func/FF: -0.009628 ns (at least 0), s_axis_tdata[158] to u_distributor/in_data_q[158]$_DFF_P_/D; 15 of 10053 endpoints miss, by 0.04067 ns in all
   OPEN  clocks       11 of 16 items passed
           fail port_skew/func/SS/clk: 0.057849 ns (at most 0.0446), u_distributor/gen_load[2].part_data_q[127]$_DFF_P_/CLK at 0.6083, mean 0.5504
           fail slew/func/TT: 100.4 ps (at most 60), u_distributor/seq_q[1]$_SDFF_PN0_/CLK; 11 of 4140 pins over
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 1.6201 % (at most 1.6), 11.3 mV at clk_partition_branch (206.604, 177.93)
           fail drop/VSS: 1.8109 % (at most 1.6), 12.7 mV at clk_partition_branch (206.604, 178.2)

The slew misses sit on two high-fanout nets of the placement buffers
(``net8455``, 104 loads, 61 pins over; ``u_sequencer/net9916``, 81 loads, 36
over) and on the partition clock feed. The flow's repair saw none of them:
the library's 320 ps binds only the cells' outputs, while sign-off holds every
pin to it, so the top's constraints now set that limit on the design. The
port-register skew and the clock-pin slew are the long gate-tree wire to
``gen_load[2]`` and registers more than 100 um from their leaf buffer, which
the tree step now repeats. The drop did not move with the wider grid (t03
had VSS 1.79% at the same buffer): the partition clock feed's branch buffer
drives four wires of 144 to 158 um, and its own current makes the spot. The
same feed reaches the west partitions' pins 85 ps after the east ones at SS,
so the project's clock tree check puts the partitions -55.4 ps (east, SS) and
+68.7 ps (west, FF) from the spine's mean against 50 ps. The spine's own
registers spread 90.9 ps at SS (t03: 118.3 ps).

The project's checks on t06:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing (both netlists, SPEF)
     - fail: setup -11.9 ps at SS at one endpoint; hold -5.2 ps at SS and -6.2 ps at FF (TNS -33.4 ps), with -6.2 and -4.4 ps on load paths into ``u_partition0`` and ``u_partition2``; every register timed in both modes
   * - views against flat timing
     - fail: inputs from 30.5 ps pessimistic to 2.7 ps optimistic; outputs up to 27.2 ps (setup) and 16.5 ps (hold) optimistic at SS, 73.1 ps on setup at FF on ``u_partition1`` with 270 ps of slack
   * - clock tree
     - fail: spine skew 90.9 ps at SS (pass); partitions up to 68.7 ps from the spine (limit 50)
   * - broadcast
     - pass: 2 to 5 buffers or inverters a bit, at most 405.7 ps of 540
   * - SLVT share
     - pass: top 6.5% of its own cells, 20.9% over the whole
   * - floorplan at route
     - pass: 40 chains whole, 4,132 top scan flops on a chain

The scan flush, four-state reset, result latency, SRAM power and IR map
scripts were not run on t06.

The closing ECO stage was started on t06 as a test, at 4 threads beside the
sign-off run. Its session, with both corners loaded, read setup -14.8 ps and
hold -5.2 / -7.4 ps (SS / FF); slew repair found 25 violations, hold repair
inserted 64 buffers and left no endpoint for the buffer rounds. Its detailed
route of the 380 changed nets stood at 326 markers at 80% of the first pass
after 38 minutes and was stopped to free the machine, so its result is not
known. The stage has since been given a setup repair ahead of hold.

.. image:: pictures/cws_top_route_t06.png
   :alt: cws_top after routing in t06, the four partitions as their abstracts

Sign-off verdict and what followed
----------------------------------

::

   FAIL  drc          3 of 4 items passed, 3737 s
           fail pending/*: nothing fails under the pending row cws_top:drc: remove the row
           note: 269759 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   OPEN  levels       0 of 1 items passed
           fail cws_partition: no run of its own has judged this GDS
   FAIL  record       14 of 18 items passed
   SIGNOFF FAIL cws_top (not signed off): 23 passed; failed: drc, record; open: ir, slack, clocks, electrical, levels

The top's drc, lvs and routing pass on p05's partition, so the drc row
leaves the pending list. The levels check found no run of the partition for
this GDS because t06 was judged in a copy of the build folder that held p05's
GDS but not p05's sign-off run. The record check compares with t03's
recorded figures. The top's IR maps at 1.25 times peak load from this run
(``scripts/ir_maps.py --run cws_top=t06``) give 2.03% (VDD) and 2.26% (VSS)
at ``clk_partition_branch``, within the 3% limit and over the top's 2.0%
share at that load.

.. image:: pictures/ir_cws_top_VSS_t06.png
   :alt: VSS drop of cws_top at 1.25 times peak load, run t06

The partition clock feed now has a buffer halfway from the branch buffer to
each partition pin buffer, so that no feed wire is longer than about 80 um
and the branch buffer drives four short wires. On a scratch tree of t04's
placement the tree step ran through with it (partition pins at 292.0 ps at
SS against 303.7 before, five delay stages ahead of the spine instead of six,
1,200 hold buffers in the tree step against 1,267,
setup +10.3 ps and hold +8.1 ps at FF); its effect on the feed's skew, the
partition pins' edges and the drop has not been seen at global route or
sign-off.
