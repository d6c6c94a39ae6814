p10, t19, p11 and t20: ``make signoff`` on the build of p09 and t18
===================================================================

The build folder of p09 and t18 (``make release`` of ``c0fa83a`` in a clean
clone, begun with an empty build folder) was still on the machine when the
next session began. Its flow had run to the end, both closing ECOs
included, and only the top's sign-off run had been cut off by the session's
stop. We ran ``make signoff`` twice more in that clone. Neither run built
anything in the flow: make found every ORFS target up to date, and no flow
log or result was written after p09's. Each run started both levels'
sign-off runs afresh and ran every project check. Same machine as p09 and
t18, thread counts as pinned (8 jobs for each sign-off run).

p10 and t19: ``levels`` fails on an unfinished partition run
------------------------------------------------------------

With the flow already built, ``make signoff`` started the partition's and
the top's sign-off runs in the same second. The partition passed again
(``SIGNOFF PASS cws_partition: 27 passed``, figures unchanged). The top
failed one check::

   FAIL  levels       0 of 1 items passed, 0 s
           fail cws_partition: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL cws_top (not signed off): 28 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, record

The top's run takes the partition's run as it stands when the top's run
starts, and at that moment the partition's folder had just been emptied by
its own run. The same cause left out the partitions' power: t19's power
figure was 21.20 mW, the top's own, against 232.1 mW with the four
partitions, so its ``ir`` and IR maps drew the top's own current only (as
t03 and t06 did, see the integration notes, power grid). A ``levels`` run
of its own after the partition had finished passed (``PASS  levels  1 of 1
items passed``).

In a run from an empty build folder the partition's sign-off run ends about
two hours before the top's closing ECO does (p08, p09), so the order had
held by timing alone. Commit ``cb38694`` makes the top's sign-off run wait
for the partition's, whatever its verdict, with a marker in
``build/steps`` that keeps the partition run's exit status. ``make
signoff`` took 4,192 s here; ``make views`` ran beside it on the same
databases and built every view, its checks passing (1,263 s).

p11 and t20: ``make signoff`` of ``cb38694``
--------------------------------------------

The clone was brought to ``cb38694`` and ``make signoff`` ran again. It
ended with exit status 0 after 5,182 s (partition run 16:21 to 16:39, top
run 16:39 to 17:47)::

   SIGNOFF PASS cws_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cws_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record
   == 0 of 11 project checks failed
   == 0 of 2 project checks failed

The top's figures, as ``--record`` wrote them::

   figures: bench_pixels_per_kilocycle=1777.8 bench_steady_from_ns=9973 bench_steady_to_ns=21662 synth_cells=14857 die_area_um2=1.5379e+05 core_area_um2=1.5373e+05 cell_area_um2=3295.9 wire_length_um=3.5633e+05 power_mw=232.11 period_ns=0.892 setup_slack_ns=0.009335 hold_slack_ns=0.007925 timed_endpoints=21060 exceptions=22 excepted_endpoints=11667 max_delays_ns=10.892

Lines of the top's checks::

   PASS  slack        45 of 45 items passed, 144 s
   PASS  clocks       16 of 16 items passed, 750 s
   PASS  ir           2 of 2 items passed, 1663 s
   PASS  drc          3 of 3 items passed, 3953 s
   PASS  levels       1 of 1 items passed, 0 s

The partition's figures repeat p05, p06, p08 and p09 to the last digit.
The release runs (``signoff run --release``, the commands of ``make
release``) ran on the same databases, the partition's beside the top's
sign-off run and the top's after it, so that its record check compared
with t20's figures::

   SIGNOFF PASS cws_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cws_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt

.. list-table:: Top, release 1.0 (t16) against this run (t20), sign-off's figures
   :header-rows: 1

   * - figure
     - t16
     - t20
   * - verdict
     - FAIL on ``clocks``
     - PASS, 29 checks
   * - port registers from the mean, SS (44.6 ps allowed)
     - 67.9 ps (``u_core_reset_sync/stage_q[1]``)
     - 37.4 ps (``u_distributor/in_data_q[128]``)
   * - setup, SS / TT / FF
     - +0.87 / not kept / not kept
     - +9.34 / +201.2 / +273.4 ps
   * - hold, SS / TT / FF (both modes)
     - +25.2 / not kept / +7.8 ps
     - +25.1 / +18.9 / +7.9 ps
   * - clock-pin slew, TT (60 ps allowed)
     - not kept
     - 52.7 ps
   * - static drop at peak load (1.6% share)
     - 1.38% (VSS)
     - 1.38% (VSS, 9.68 mV at ``u_partition2``), 0.86% (VDD)
   * - power (TT, workload run)
     - 232.14 mW
     - 232.11 mW
   * - hold buffers in the closing ECO
     - 93
     - 93

The project's checks on the same databases:

.. list-table::
   :header-rows: 1

   * - check
     - p11 and t20
   * - flat timing (both netlists with SPEF)
     - functional: setup +9.3 ps at SS, +235.3 ps at FF; hold +11.8 ps at SS, +6.8 ps at FF; shift: hold +11.8 and +6.8 ps; 0 unconstrained endpoints in either mode
   * - clock tree, top
     - spine skew 82.9 ps at SS (489.5 to 572.4 ps, insertion 515.2 ps); partitions +25.0 to +34.1 ps from the spine's mean (50 allowed); port registers +37.4 ps
   * - clock tree, partition
     - skew 67.0 ps at SS, 48.9 ps at FF, 56.0 ps at TT
   * - broadcast
     - 112 bits to each partition through 2 to 6 buffers or inverters with even inversion, at most 474.0 ps to ``u_partition1/wedge_mask[89]`` (540 allowed)
   * - SLVT share
     - partition 23.2%, top 5.1% of its own cells, 20.7% over the whole
   * - IR maps at 1.25 times peak load (estimates)
     - partition 2.68 mV VDD, 2.96 mV VSS; top alone 7.49 mV VDD, 12.10 mV VSS; with the partition's own, at most 9.43 mV (1.35%) VDD and 15.06 mV (2.15%) VSS at ``u_partition2``
   * - SRAM power
     - 4.005 mW each 64x256, 5.005 mW each 256x128
   * - result latency
     - at most 15 edges from the bank read and 16 from the codebook read (partition 3)
   * - scan shift, four-state reset, view timing, floorplan at route (both levels)
     - pass

What this run does not show
---------------------------

The flow's databases were built from an empty build folder in the previous
session (p09, t18), and this ``make signoff`` found them up to date, so the
sign-off runs and checks here ran in a later invocation than the flow. No
single uninterrupted ``make signoff`` from an empty build folder has ended
with ``SIGNOFF PASS`` at both levels on this machine, where one would take about
6 h 15 min (p09's flow took 5 hours, and t20's sign-off run 68 minutes). Such a run at ``2131313`` on a faster machine (p08,
t16) took 2 h 52 min and failed only the top's ``clocks``, which the ECO
change of ``71e940b`` fixes. The flow repeats exactly at the pinned thread
counts: t18's closing ECO printed t17's lines, and p09's figures equal p08's.

.. image:: pictures/ir_cws_top_VSS_t20.png
   :alt: VSS drop of cws_top at 1.25 times peak load, run t20
