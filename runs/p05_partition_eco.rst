p05: the partition rebuilt from the sources, with the corrected closing ECO
=========================================================================

``make -C flow partition-eco`` took ``cws_partition`` from the frozen RTL
(commit ``befe5fc``) through synthesis, floorplan, placement, clock tree,
routing and the finishing steps, and then ran the corrected
``flow/cws_partition/eco.tcl`` on the routed database as the flow variant
``eco``, on an empty build folder and at the pinned 8 threads.
``signoff run signoff/cws_partition.toml -j 8 --record`` judged the result.

The base flow repeats p03 exactly
---------------------------------

Every stage gave p03's figures, so the runs repeat at a fixed thread count
and the ECO's edits, which name nets and cells of p03's database, found them
again:

.. list-table::
   :header-rows: 1

   * - step
     - p03
     - p05
   * - placement, setup WNS / hold WNS at FF (ps)
     - +83.3 / -6.2
     - +83.3 / -6.2
   * - clock tree, after repair (ps)
     - +12.4 / +9.6
     - +12.4 / +9.6
   * - detailed route: markers after passes 1, 2, 3, last
     - 9,815, 1,130, 731, 0
     - 9,815, 1,130, 731, 0 (54.5 minutes at 8 threads)
   * - before the ECO: setup / hold at SS, TT, FF (ps)
     - +19.29 / +5.00, +6.37, -3.06
     - +19.29 / +5.00, +6.37, -3.06

The closing ECO
---------------

The edits are p04's (the ``scan_in[7]`` port buffer, the SRAM write-data
hold buffer, a second buffer on the pin-edge clock leaf and three ``AND2x4``
drivers), followed by a hold repair on the extracted parasitics. What is new
is the order: the database is written before the last extraction, and a
detailed route follows every round, so the router's patches stay in the
wires; segments that end in a short stub are copied into the wire as patches
before the database is written. The tool's own lines::

   [INFO FLW-0960] before: setup WNS 19.29 ps at slow; hold WNS 5.00 / 6.37 / -3.06 ps at slow / typ / fast
   [INFO FLW-0961] 6_eco_edits: 6 cells legalised, 15 nets to route again
   [INFO FLW-0960] after the edits: setup WNS 19.99 ps at slow; hold WNS 11.74 / 7.78 / 1.67 ps at slow / typ / fast
   [INFO FLW-0961] 6_eco_hold: 52 cells legalised, 104 nets to route again
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0962] 6 segment ends kept as patches
   [INFO FLW-0960] after hold repair: setup WNS 19.96 ps at slow; hold WNS 11.79 / 8.21 / 6.82 ps at slow / typ / fast

Sign-off
--------

``SIGNOFF PASS cws_partition: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``. The three rows that p04 had left in
``signoff/pending`` (routing, drc, lvs) were taken out before the run, since
nothing fails under them any more.

.. list-table::
   :header-rows: 1

   * - check
     - p04
     - p05
   * - routing
     - 16,367 ``Min_Area`` on M2, 2,086 ``Corner_Spacing`` on M3 and others
     - 0 violations, 0 opens, 0 shorts
   * - drc
     - 14,034 ``V1.M2.EN.2``, 950 ``M3.S.6`` and others; 5 wires missing
       from the GDS
     - 258 rules run, no marker; 0 wires, vias or pins missing from the GDS
   * - lvs
     - 5 wire segments missing from the GDS
     - passes
   * - slack
     - met (setup +20.0 ps at SS, hold from +6.8 ps at FF)
     - met: setup +19.96 ps at SS, hold +11.8 ps at SS, +8.2 ps at TT and
       +6.8 ps at FF
   * - clocks
     - passes
     - port registers within 42.0 ps at SS (44.6 allowed), clock-pin slew at
       most 53.1 ps at TT (60 allowed)
   * - ir
     - VDD 0.31%, VSS 0.34%
     - VDD 0.31% (2.14 mV), VSS 0.34% (2.36 mV) against the 0.8% share, at
       ``clkbuf_2_3_0_stage_clk[2]``
   * - power
     - 52.7 mW
     - 52.7 mW at TT over the sustained run (estimate: typical-only SRAM views)

Sign-off's own lines::

   PASS  routing      6 of 6 items passed, 818 s
   PASS  drc          3 of 3 items passed, 1241 s
   PASS  lvs          7 of 7 items passed, 330 s
   PASS  slack        36 of 36 items passed, 186 s
   SIGNOFF PASS cws_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` was recorded from this run; its figures equal p04's,
since the ECO's edits and timing are the same and only the wires' patches
and segment ends changed. The run took 21 minutes at 8 threads beside the
top's routing.

Project checks on this layout: ``clock_tree.tcl`` passes (registers spread
67.0 ps at SS, 48.9 at FF and 56.0 at TT against 100; insertion 281.9 ps at
SS), ``check_floorplan.tcl`` at route passes (8 chains of 487 or 488, all
3,900 scan flops, keep-out, pin side, layers), and ``ir_maps.py`` gives 0.38%
(VDD) and 0.42% (VSS) at 1.25 times peak load. The checks that need the top
(flat timing, scan flush, SLVT over the whole, SRAM power, view timing) were
not run on it, since no top was built on this partition in this pass.

.. image:: pictures/cws_partition_route_p05.png
