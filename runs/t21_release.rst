p12 and t21: ``make release`` of ``4af1bd1`` from an empty build folder
=======================================================================

``make release`` ran at commit ``4af1bd1`` in a fresh clone whose build
folder was empty, on a 15-core AMD EPYC machine (a new one: no earlier
build was on it), with the thread counts as pinned (8 for the partition's
flow, 12 for the top's, 8 jobs for each sign-off run). ``make release``
runs ``make signoff`` first, then ``make views``, then the release bars at
both levels (``signoff run --release``). Its ``make signoff`` built both
levels from the sources to GDS, closing ECOs included, ran both sign-off
runs with ``--record`` and all 13 project checks, in one invocation and
without a stop.

Times (the build's step markers and report files): start 19:17, partition
placed 19:25, routed 20:01, closing ECO 20:36, sign-off run ended 20:54;
top placed 19:44, routed 21:12, closing ECO 21:56, sign-off run ended
22:32; the project's checks ended 22:32. ``make signoff`` thus took
3 h 15 min, ``make views`` 13 min after it.

The verdicts::

   SIGNOFF PASS cws_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   == 0 of 11 project checks failed
   SIGNOFF PASS cws_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record
   == 0 of 2 project checks failed

``lock`` is not applicable in a clone that has no copy of the locked limits
beside it; in the working checkout ``signoff lock`` printed ``LOCK PASS``
(0 of 2 locked files missing or changed) on the same day.

The top's figures, as ``--record`` wrote them::

   figures: bench_pixels_per_kilocycle=1777.8 bench_steady_from_ns=9973 bench_steady_to_ns=21662 synth_cells=14857 die_area_um2=1.5379e+05 core_area_um2=1.5373e+05 cell_area_um2=3295.9 wire_length_um=3.5633e+05 power_mw=232.11 period_ns=0.892 setup_slack_ns=0.009335 hold_slack_ns=0.007925 timed_endpoints=21060 exceptions=22 excepted_endpoints=11667 max_delays_ns=10.892

and the partition's::

   figures: bench_pixels_per_kilocycle=1777.8 bench_steady_from_ns=9973 bench_steady_to_ns=21662 synth_cells=30316 die_area_um2=27322 core_area_um2=25875 cell_area_um2=4863.3 wire_length_um=3.2463e+05 power_mw=52.727 period_ns=0.892 setup_slack_ns=0.019956 hold_slack_ns=0.006824 timed_endpoints=18878 exceptions=2 excepted_endpoints=0

The ``runs/signoff.csv`` that this run wrote is identical, byte for byte,
to the one recorded from p11 and t20, so the committed file is this run's
record as it stands. Every figure of the flow and of the checks repeats
p11 and t20 on this other machine: the hold buffers (partition 4,365 after
the tree, 526 at global route, 52 in the closing ECO; top 2,121, 523 and
93), the top's final layout picture (byte for byte t18's) and its IR maps
(byte for byte t20's).

Lines of the top's checks::

   PASS  slack        45 of 45 items passed, 54 s
   PASS  clocks       16 of 16 items passed, 247 s
   PASS  ir           2 of 2 items passed, 777 s
   PASS  drc          3 of 3 items passed, 2027 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       1 of 1 items passed, 116 s

The project's checks, from this run's log:

.. list-table::
   :header-rows: 1

   * - check
     - p12 and t21
   * - scan shift
     - 40 chains flushed on both final netlists: partition 8 chains of 487 or 488 (3,900 flops), top 32 partition chains, 6 ``clk`` chains of 562 or 563, 2 ``pclk`` chains of 379, 19,732 scan flops
   * - four-state reset
     - RTL and netlist, warm and cold: pass
   * - result latency
     - at most 15 edges from the bank read and 16 from the codebook read (partition 3; limit 16)
   * - flat timing (both netlists with SPEF, 169,565 instances)
     - functional: setup +9.3 ps at SS, +235.3 ps at FF; hold +11.8 ps at SS, +6.8 ps at FF; shift: hold +11.8 and +6.8 ps; 0 unconstrained endpoints in either mode, no register without a clock
   * - clock tree, top
     - spine skew 82.9 ps at SS (489.5 to 572.4 ps, insertion 515.2 ps), 62.4 ps at FF, 69.7 ps at TT; partitions +25.0 to +34.1 ps at SS from the spine's mean (50 allowed); port registers +37.4 ps
   * - clock tree, partition
     - skew 67.0 ps at SS, 48.9 ps at FF
   * - broadcast
     - 112 bits to each partition through 2 to 6 buffers or inverters with even inversion, at most 474.0 ps to ``u_partition1/wedge_mask[89]`` (540 allowed)
   * - SLVT share
     - partition 23.2%, top 5.1% of its own cells, 20.7% over the whole
   * - IR maps at 1.25 times peak load (estimates)
     - top alone 7.49 mV VDD, 12.10 mV VSS; with the partition's own, at most 9.43 mV (1.35%) VDD and 15.06 mV (2.15%) VSS at ``u_partition2``
   * - SRAM power
     - 4.005 mW each 64x256, 5.005 mW each 256x128
   * - view timing, floorplan at route (both levels)
     - pass

``make views`` then built every view on the same databases, one corner a
session for the partition's timing models, with its checks passing::

   PASS check_views abstract
   PASS check_views merged

The release bars (``signoff run --release``) then passed at both levels,
the record check comparing each figure with ``runs/signoff.csv`` (the
partition's run ended 22:56, the top's 23:31)::

   SIGNOFF PASS cws_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cws_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt

``make release`` exited with status 0 after 15,255 s (4 h 14 min).

.. list-table:: What this run adds to p11 and t20
   :header-rows: 1

   * - question
     - p11 and t20
     - p12 and t21
   * - flow built in the same invocation as the sign-off runs
     - no: p09 and t18 built it a session earlier
     - yes, from an empty build folder
   * - ``make signoff`` uninterrupted, ``SIGNOFF PASS`` at both levels
     - yes, on databases already built
     - yes, 3 h 15 min
   * - 13 project checks
     - pass
     - pass
   * - views and release runs in the same ``make release``
     - no: separate invocations
     - yes: views 13 min, release runs PASS (28 and 30 checks)
   * - ``runs/signoff.csv`` from ``--record``
     - written
     - written, identical

Layout pictures of this run: ``pictures/cws_partition_route_p12.png`` and
``pictures/cws_top_route_t21.png`` (the flow's final images of the closing
ECOs' databases). The top's database holds the partitions as abstracts, so
its image shows them empty. ``pictures/cws_top_gds_t21.png`` and
``pictures/cws_top_gds_corner_t21.png`` are drawn from the merged GDS by
``scripts/gds_picture.py`` and show the partitions' cells and wires and the
SRAMs' outlines in place (integration notes, placement of the partitions).
The partition's IR maps of this run are
``pictures/ir_cws_partition_VDD_p12.png`` and
``pictures/ir_cws_partition_VSS_p12.png``.

.. image:: pictures/cws_top_route_t21.png
   :alt: cws_top after routing and its closing ECO, run t21
