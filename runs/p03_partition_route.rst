p03: partition to GDS with the changes of p02
============================================

The same flow as p02 from the floorplan on, with the stacked bank SRAMs
2.16 um apart, leaf clusters of at most 16 registers within 30 um and levels
balanced across the clock gates (``make -C flow partition-final``, run in a
second work tree, ``build/flow_b``, beside p02's). The synthesised netlist is
p02's. ``signoff run signoff/cws_partition.toml -D work=build/flow_b
--record`` judged it.

Flow
----

.. list-table::
   :header-rows: 1

   * - step
     - p02
     - p03
   * - placement, setup WNS / hold WNS at FF (ps)
     - +80.2 / -6.3
     - +83.3 / -6.2
   * - clock tree, after repair (ps)
     - +14.6 / +9.7
     - +12.4 / +9.6
   * - global route: overflow, hold buffers
     - 0, 375
     - 0, 526
   * - detailed route: markers after passes 1, 2, 3, last
     - 9,505, 1,168, 699, 2 (64 passes)
     - 9,815, 1,130, 731, 0 (8 passes)
   * - instances (fill 64,191, taps 2,381 in p03)
     - 104,264
     - 103,043

The gap between the stacked SRAMs cleared both M4 markers, and the router
finished in eight passes instead of running all 64.

The clustering options did not move the slowest clock pins: the clock tree
check on the database after the tree (placement parasitics, the platform's
wire estimate) still gives 72 ps at TT for ``u_cost/result_valid_o``,
against 70 ps in p02, and the pin registers still spread 47 ps either side of
the mean. The 55 ungated registers sit along the 200 um pin edge and share a
few leaves; that is left for an ECO on the routed database.

.. image:: pictures/cws_partition_route_p03.png

Sign-off
--------

``SIGNOFF FAIL``: 23 checks passed; routing and record failed only on their
stale rows in ``signoff/pending``, and three items are left:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup met at every corner (+19.3 ps at SS); hold -0.64 ps at SS
       (``scan_in[7]`` to ``load_data_q[133]`` SI) and -3.06 ps at FF
       (``load_data_q[255]`` to a bank SRAM's ``wd_in[255]``), one endpoint
       each
   * - clocks
     - clock-pin slew at TT 73.0 ps against 60 at three registers on the
       leaf above (p02: 63.2 ps); port-register skew 22.6 ps, passing
   * - electrical
     - one pin at 323.3 ps against the 320 ps slew limit at SS, and
       ``scan_in[7]`` reaches a flop with no port buffer (the hold repair
       took it out)

Sign-off's figures: 36,465 placed cells (4,859 um2) and six SRAMs, 55.1%
utilisation, 324,583 um of wire, 52.7 mW at TT over the sustained run's
steady state (24.9 mW of it in the SRAMs), static drop 2.36 mV (0.34%) against
the partition's 0.8% share, clock insertion 281.7 ps and skew 49.6 ps at SS.
The run's figures are recorded in ``runs/signoff.csv``, which ``signoff run --record`` writes. The
drop and power rest on the typical-only SRAM views and are estimates.

The project's own checks on this layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan_shift.py --level partition``
     - PASS, eight chains of 487 and 488 (odd ones inverted), 3,900 of 3,900
       scan flops, 105 s
   * - ``clock_tree.tcl``
     - PASS, skew 49.6 / 45.2 / 45.7 ps at SS / FF / TT against 100
   * - ``check_floorplan.tcl`` at route
     - PASS, keep-out free of cells and of M1 to M4 shapes, no signal on M1,
       chains whole
   * - ``ir_maps.py``
     - PASS, 2.68 mV (VDD) and 2.95 mV (VSS) at 1.25 times peak load, 0.38%
       and 0.42% of 0.7 V against 3%
   * - ``sram_power.py``
     - PASS, each bank SRAM 4.005 mW against 4.0
   * - ``slvt_share.tcl``
     - PASS, 23.2% of the partition's cells

.. image:: pictures/ir_cws_partition_VDD_p03.png

Open for the next pass: an ECO on this routed database for the two hold
endpoints, the slow clock leaf and the missing port buffer.
