Runs
====

One row per run that decided something. Timing is at the slow corner (SS,
0.63 V, 100 C) with 5% OCV, 10% on the SRAMs and 27 ps setup uncertainty;
hold is the worst of both corners. Runs through placement have ideal clocks;
routed runs give sign-off's figures with extracted parasitics. Figures that
rest on the typical-only SRAM views are estimates. Overflow and DRC count are
blank until a run reaches global and detailed routing.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area
     - record
   * - s01
     - ``cws_partition``
     - synthesis
     -
     -
     -
     -
     -
     - 30,316 cells, 3,966 um2 of cells, 6 SRAMs
     - :doc:`s01_partition_synthesis`
   * - p00
     - ``cws_partition``
     - global placement, stopped
     - 
     -
     -
     -
     -
     - SLVT 38% of cells
     - :doc:`p01_partition_place`
   * - p01
     - ``cws_partition``
     - global placement
     - +100.9
     - 0
     - +2.2
     -
     -
     - 54.1% of the core, SLVT 21.5%
     - :doc:`p01_partition_place`
   * - t01
     - ``cws_top``
     - synthesis
     -
     -
     -
     -
     -
     - 14,438 cells including 4 partitions and 3 SRAMs, 6,143 um2
     - :doc:`t01_top_place`
   * - t01
     - ``cws_top``
     - global placement
     - -0.1
     - -0.2
     - +21.3
     -
     -
     - 15,995 cells, SLVT 10.2%, 212 slew misses
     - :doc:`t01_top_place`
   * - f01
     - both
     - bench, coverage, mutants
     -
     -
     -
     -
     -
     - 12 runs pass, 1,777.8 pixels per 1,000 cycles
     - :doc:`f01_function`
   * - p02
     - ``cws_partition``
     - GDS, full sign-off
     - +12.4
     - 0
     - -0.65
     - 0
     - 2 router markers
     - 36,636 cells, 55% of the core
     - :doc:`p02_partition_route`
   * - p03
     - ``cws_partition``
     - GDS, full sign-off
     - +19.3
     - 0
     - -3.06
     - 0
     - 0
     - 36,465 cells, 55.1% of the core, SLVT 23.2%
     - :doc:`p03_partition_route`
   * - f02
     - both
     - bench, coverage, mutants, reset, latency
     -
     -
     -
     -
     -
     - reset change R-16, latency 16 edges at most
     - :doc:`f02_function`
   * - t02
     - ``cws_top``
     - global route (detailed route not finished)
     - -312.1
     - -22,332
     - met
     - 0
     -
     - chains stitched, tree aligned to the partitions at SS
     - :doc:`t02_top_route`
   * - f03
     - both
     - bench, coverage, mutants; RTL freeze
     -
     -
     -
     -
     -
     - input register (R-17 to R-19), frozen at ``befe5fc``
     - :doc:`f03_function`
   * - p04
     - ``cws_partition``
     - ECO on p03, GDS, full sign-off
     - +20.0
     - 0
     - +6.8
     - 0
     - 20,452 routing markers (patches lost)
     - 36,520 cells, 55.1% of the core
     - :doc:`p04_partition_eco`
   * - t03
     - ``cws_top``
     - GDS, full sign-off
     - +12.1
     - 0
     - -6.7
     - 0
     - 0 in the top's routing
     - 22,312 cells of its own, SLVT 4.5%
     - :doc:`t03_top_route`
   * - p05
     - ``cws_partition``
     - from the sources with the corrected ECO, GDS, full sign-off: ``SIGNOFF PASS``
     - +19.96
     - 0
     - +6.8
     - 0
     - 0
     - 36,520 cells, die 27,322 um2
     - :doc:`p05_partition_eco`
   * - t04
     - ``cws_top``
     - clock tree; global route stopped (not converging), then the tree again
     - +10.8 (placement estimate)
     - 0
     - +7.9 (placement estimate)
     - 0
     -
     - 4,556 hold buffers in the tree step
     - :doc:`t04_top_clock_grid`
   * - t05
     - ``cws_top``
     - tree on p05's views, global route, detailed route stopped at 8 markers
     - +11.1 (global-route estimate)
     - 0
     - -61.2 (global-route estimate, repair stopped)
     - 0
     - 8 (router's markers, stopped)
     -
     - :doc:`t05_top_route`
   * - t06
     - ``cws_top``
     - tree without level delays, views at 100 ps, routed clean, GDS, full sign-off: ``SIGNOFF FAIL`` (drc row stale, record), open ir, slack, clocks, electrical, levels
     - -6.0
     - -6.0
     - -9.6
     - 0
     - 0
     - 22,629 cells, cell area 3,259 um2
     - :doc:`t05_top_route`
   * - p05 again
     - ``cws_partition``
     - closing ECO run again on p05's route with the shared ECO helpers, full sign-off: ``SIGNOFF PASS``
     - +19.96
     - 0
     - +6.82
     - 0
     - 0
     - same figures as p05 to the picosecond
     - :doc:`t07_top_eco`
   * - t07
     - ``cws_top``
     - repeated clock wires, split partition feed, 320 ps on every pin, routed clean; closing ECO stopped in its route (DRT-1231); full sign-off of the base layout: ``SIGNOFF FAIL`` (stale levels row), open ir, slack, clocks, electrical, record
     - -32.1
     - -61.5
     - -3.1
     - 0
     - 0
     - 23,414 cells, cell area 3,287 um2, 232 mW with the partitions
     - :doc:`t07_top_eco`
   * - p06
     - ``cws_partition``
     - ``make signoff`` from an empty build folder; closing ECO and full sign-off: ``SIGNOFF PASS``, figures equal to p05's
     - +20.0
     - 0
     - +6.8
     - 0
     - 0
     - 36,520 cells, 55.1% of the core, 52.7 mW
     - :doc:`t09_signoff`
   * - t09
     - ``cws_top``
     - same run: new grid and clock feed, routed clean, closing ECO routed clean; full sign-off: ``SIGNOFF FAIL`` (stale rows), open clocks and electrical; drop 1.38%
     - +1.6
     - 0
     - +9.1
     - 0
     - 0
     - 24,022 cells, cell area 3,326 um2, 232 mW with the partitions
     - :doc:`t09_signoff`
   * - t10
     - ``cws_top``
     - closing ECO again with clock trims and a second slew repair; full sign-off: ``SIGNOFF FAIL`` on electrical only (5 pins up to 332 ps); spine skew 127.2 ps
     - +0.6
     - 0
     - +5.8
     - 0
     - 0
     - 24,044 cells, cell area 3,327 um2, 232 mW with the partitions
     - :doc:`t09_signoff`
   * - t11
     - ``cws_top``
     - slew ECO on t10 (2 drivers sized up); detailed route stuck at 100 spacing markers, stopped
     -
     -
     -
     -
     - 100 (router)
     -
     - :doc:`t09_signoff`
   * - t12
     - ``cws_top``
     - closing ECO reworked, on t09's route (run by hand); sign-off run stopped
     - +2.32 (ECO session)
     -
     - +7.83 (ECO session)
     -
     - 0 (router)
     -
     - :doc:`t12_top_eco`
   * - t13
     - ``cws_top``
     - closing ECO with the tap moved and 20% slew margin, on t09's route; stopped out of memory in detailed routing
     -
     -
     -
     -
     -
     -
     - :doc:`t12_top_eco`
   * - p07
     - ``cws_partition``
     - ``make release`` from an empty build folder (``1c34d3f``): sign-off PASS, identical to p06
     - +19.96
     - 0
     - +6.82
     -
     - 0
     -
     - :doc:`t14_release`
   * - t14
     - ``cws_top``
     - same release run, closing ECO of ``2118f0e``: sign-off FAIL on slack (and a stale pending row); views and release bars lost with the machine
     - -5.0
     - -136
     - +7.83
     -
     - 0 (router)
     - 3,296.61 um2 of cells
     - :doc:`t14_release`
   * - t15
     - ``cws_top``
     - closing ECO of ``882bdde`` on t14's route (run by hand); sign-off run lost with the machine
     - +0.87 (ECO session)
     -
     - +7.83 (ECO session)
     -
     -
     -
     - :doc:`t14_release`
   * - p08
     - ``cws_partition``
     - release 1.0: ``make release`` from an empty build folder (``2131313``); sign-off and release run PASS, identical to p06
     - +19.96
     - 0
     - +6.82
     -
     - 0
     - 55.1% routed, SLVT 23.2%
     - :doc:`t16_release`
   * - t16
     - ``cws_top``
     - release 1.0, same run: sign-off FAIL on clocks only (reset synchroniser 67.9 ps from the port registers' mean at SS); all 13 project checks pass
     - +0.87
     - 0
     - +7.83
     -
     - 0
     - 3,296.71 um2 of cells, 23,460 placed
     - :doc:`t16_release`
   * - t17
     - ``cws_top``
     - closing ECO of ``71e940b`` on t16's route (run by hand): synchronisers on the spine's nearest leaf; sign-off PASS, 30 checks
     - +9.3
     - 0
     - +7.9
     -
     - 0 (router)
     - 3,295.9 um2 of cells
     - :doc:`t16_release`
   * - p09
     - ``cws_partition``
     - ``make release`` of ``c0fa83a`` from an empty build folder; sign-off PASS, identical to p08
     - +19.96
     - 0
     - +6.82
     -
     - 0
     - 55.1% routed, SLVT 23.2%
     - :doc:`t18_signoff`
   * - t18
     - ``cws_top``
     - same run: closing ECO identical to t17's; sign-off stopped before drc, levels and record ended (clocks, slack, lvs, ir, routing passed); 11 project checks of the layouts pass
     - +9.3
     - 0
     - +7.9
     -
     - 0 (router)
     - 23,454 placed
     - :doc:`t18_signoff`
   * - p10
     - ``cws_partition``
     - ``make signoff`` on p09's databases (nothing rebuilt); sign-off PASS, identical to p08
     - +19.96
     - 0
     - +6.82
     -
     - 0
     - 55.1% routed, SLVT 23.2%
     - :doc:`t20_signoff`
   * - t19
     - ``cws_top``
     - same run on t18's databases: sign-off FAIL on levels only, since the top's run started before the partition's had ended (and counted no partition power)
     - +9.34
     - 0
     - +7.93
     -
     - 0
     - 3,295.9 um2 of cells
     - :doc:`t20_signoff`
   * - p11
     - ``cws_partition``
     - ``make signoff`` of ``cb38694`` on p09's databases; sign-off PASS, identical to p08; release run PASS
     - +19.96
     - 0
     - +6.82
     -
     - 0
     - 55.1% routed, SLVT 23.2%
     - :doc:`t20_signoff`
   * - t20
     - ``cws_top``
     - same run on t18's databases: sign-off PASS, 29 checks; all 13 project checks pass; release run PASS, 30 checks
     - +9.34
     - 0
     - +7.93
     -
     - 0
     - 3,295.9 um2 of cells, 23,454 placed
     - :doc:`t20_signoff`
   * - p12
     - ``cws_partition``
     - ``make release`` of ``4af1bd1`` from an empty build folder: built from the sources, sign-off PASS, identical to p11; release run PASS
     - +19.96
     - 0
     - +6.82
     -
     - 0
     - 55.1% routed, SLVT 23.2%
     - :doc:`t21_release`
   * - t21
     - ``cws_top``
     - same run: built from the sources, sign-off PASS, 29 checks; all 13 project checks pass; views built; release run PASS, 30 checks; identical to t20
     - +9.34
     - 0
     - +7.93
     -
     - 0
     - 3,295.9 um2 of cells, 23,454 placed
     - :doc:`t21_release`
   * - t22
     - ``cws_top`` (functional ECO)
     - ECO on t21's final database: 33 gates added, 12 removed, 79 nets routed alone; sign-off run: frozen, equiv, rtl, gatesim, timing, lvs, ir pass; routing FAIL (43 spacing violations against held nets)
     - +9.9 (flat)
     - 0
     - +6.8 (flat, FF)
     -
     - 43 (routing check)
     - 23,475 placed
     - :doc:`t22_apb_eco`
   * - p13
     - ``cws_partition``
     - release 1.3's partition, built from the sources (unchanged since release 1.2): sign-off PASS, 28 checks, identical to p12; release run PASS, 29 checks
     - +19.96
     - 0
     - +6.82
     -
     - 0
     - 55.1% routed, SLVT 23.2%
     - :doc:`t23_release`
   * - t23
     - ``cws_top``
     - release 1.3's sources (refusal of unlisted APB words and four repairs), built from synthesis to route; sign-off of the routed database before its closing ECO: setup, hold, slew and port skew miss; closing ECO not finished
     - -50.4 (before the closing ECO)
     - not read
     - -25.3 (FF, before the closing ECO)
     -
     - 0 (detailed route)
     - 14,863 cells after synthesis
     - :doc:`t23_release`
   * - t24
     - ``cws_top``
     - closing ECO of t23 (port-register clock trim, detailed route in sessions of its own, Vt swaps for the last hold misses): sign-off PASS; flat timing and the top's clock-tree check fail
     - +1.58
     - 0
     - +0.98 (FF)
     -
     - 0
     - 14,856 cells after synthesis (sign-off's count)
     - :doc:`t24_eco`
   * - t25
     - ``cws_top``
     - closing ECO of t23 again, with the spine's delay chain and late leaves set on the routed tree: flat timing and the top's clock-tree check pass; sign-off run cut off by a machine shutdown, not finished
     - +13.19 (flow, routed)
     - 0
     - +9.28 (flow, FF)
     -
     - 0 (detailed route)
     - 14,856 cells after synthesis
     - :doc:`t25_eco`
   * - p14
     - ``cws_partition``
     - release 1.3's partition from an empty build folder: sign-off PASS, 28 checks, identical to p12 and p13; release run PASS, 29 checks
     - +19.96
     - 0
     - +6.82
     -
     - 0
     - 55.1% routed, SLVT 23.2%
     - :doc:`t26_release`
   * - t26
     - ``cws_top``
     - release 1.3's sources with the fifth repair, synthesis to route, then closing ECOs: the first that routed missed setup, hold, slew and the spine skew (``--only slack,electrical`` and the clock-tree check); the next stopped in global route on congestion; the first figures below are from that first routed ECO
     - -26.4 (first routed ECO)
     - -271
     - -33.2 (first routed ECO, SS)
     -
     - 0 (detailed route)
     - 14,900 cells after synthesis
     - :doc:`t26_release`
   * - t26
     - ``cws_top``
     - closing ECO by Vt balance of the routed clock, a slew round on the extraction and Vt swaps for the last misses: sign-off PASS, 30 checks, release run PASS, 31 checks; flat timing and the top's clock-tree check pass
     - +5.18
     - 0
     - +4.69 (FF)
     -
     - 0
     - 14,893 cells after synthesis (sign-off's count)
     - :doc:`t26_release`
