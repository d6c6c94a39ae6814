p09 and t18: ``make release`` of ``c0fa83a`` from an empty build folder
=======================================================================

``make release`` ran at commit ``c0fa83a`` (the ECO of ``71e940b`` and an
empty ``signoff/pending``) in a clean clone whose build folder was empty:
``make signoff`` (both levels from the sources to GDS, each with its closing
ECO, ``signoff run --record`` on each, and every project check), then
``make views``, then ``signoff run --release`` at both levels. Thread counts
as pinned in the flow: 8 for the partition, 12 for the top, 8 jobs for each
sign-off run. Nothing else ran on the machine.

This machine was about 1.7 to 2 times slower than the one of p08 and t16
with the same thread counts (the partition's detailed routing took 60
minutes against about 30; the top's closing ECO's first routing iteration 20
minutes against about 8).

Times: started 08:31, partition routed at 09:51, its closing ECO done at
11:11 and ``SIGNOFF PASS`` printed at about 11:39; top placed at 09:17,
tree at 10:24, routed at 12:13, closing ECO started at 12:21.

Partition (p09)
---------------

``SIGNOFF PASS cws_partition: 27 passed``. The figures that ``--record``
wrote to ``runs/signoff.csv`` equal the committed ones to the last digit (no
line of the file changed), so p09 repeats p05, p06 and p08 exactly::

   figures: bench_pixels_per_kilocycle=1777.8 bench_steady_from_ns=9973 bench_steady_to_ns=21662 synth_cells=30316 die_area_um2=27322 core_area_um2=25875 cell_area_um2=4863.3 wire_length_um=3.2463e+05 power_mw=52.727 period_ns=0.892 setup_slack_ns=0.019956 hold_slack_ns=0.006824 timed_endpoints=18878 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS cws_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its closing ECO's session::

   [INFO FLW-0960] before: setup WNS 19.29 ps at slow; hold WNS 5.00 / 6.37 / -3.06 ps at slow / typ / fast
   [INFO RSZ-0032] Inserted 52 hold buffers.
   [INFO FLW-0962] 6 segment ends kept as patches
   [INFO FLW-0960] after hold repair: setup WNS 19.96 ps at slow; hold WNS 11.79 / 8.21 / 6.82 ps at slow / typ / fast

Top (t18)
---------

The closing ECO's session (``flow/cws_top/eco.tcl`` at ``c0fa83a``) gave
the same lines as t17's, which ran the same script by hand on t16's route::

   [INFO FLW-0965] u_core_reset_sync/stage_q[1]$_DFF_PN0_/CLK: arrival 570.6 ps at slow after the clock trims
   [INFO RSZ-0038] Inserted 155 buffers in 124 nets.
   [INFO RSZ-0032] Inserted 93 hold buffers.
   [INFO FLW-0961] 6_eco: 1966 cells legalised, 3839 nets to route again

Then::

   [INFO FLW-0962] 8 segment ends kept as patches
   [INFO FLW-0960] after: setup WNS 9.34 ps at slow; hold WNS 25.14 / 7.92 ps at slow / fast

Detailed routing ended with no violation. The top's sign-off run (started at
about 13:35) printed, among others::

   PASS  slack        45 of 45 items passed, 654 s
   PASS  clocks       16 of 16 items passed, 781 s
   PASS  lvs          7 of 7 items passed, 1192 s
   PASS  ir           2 of 2 items passed, 1369 s
   PASS  routing      6 of 6 items passed, 1860 s
   PASS  mutants      2 of 2 items passed, 1996 s

At 14:18 the top's drc, levels and record checks were still running, and
the run was stopped there, at the session's landing time: the top has no
sign-off verdict from t18. ``make views`` and the release runs were not
reached, and the checks that read the sign-off runs (IR maps, SRAM power)
did not run. The partition's figures were recorded; the top's were not.

The project's checks of the layouts, beside it: ``0 of 11 project checks
failed``.

.. list-table::
   :header-rows: 1

   * - check
     - t18
   * - flat timing (both netlists with SPEF)
     - functional: setup +9.3 ps at SS, hold +11.8 ps at SS and +6.8 ps at FF; 0 unconstrained endpoints; shift passes
   * - clock tree, spine
     - skew 82.9 ps at SS (489.5 to 572.4 ps, 100 allowed); port registers +37.4 ps from the mean at worst (for the record); partitions +25.0 to +34.1 ps at SS and +33.2 to +40.6 ps at FF from the spine's mean (50 allowed)
   * - clock tree, partition
     - skew 67.0 ps at SS, 48.9 at FF, 56.0 at TT
   * - broadcast
     - pass; the broadcast register's clock at 553.3 ps at SS
   * - SLVT share
     - 20.7% over the whole (35,046 of 169,534 cells)
   * - scan shift, four-state reset, result latency, view timing, floorplan at route (both levels)
     - pass

The checks that read the sign-off runs (IR maps, SRAM power) follow the
top's sign-off run in ``make signoff``.

.. image:: pictures/cws_top_route_t18.png
   :alt: cws_top after the closing ECO of run t18 (flow/lib/images.tcl)
