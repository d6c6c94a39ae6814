p13 and t23: release 1.3, the top laid out again from its sources
=================================================================

Release 1.3 carries two kinds of change in ``cws_top``'s sources, and none
in the partition's:

- the refusal of unlisted APB words, which run t22 had made as a
  functional ECO on release 1.2's routed top and which is now in ``rtl/``,
  ``model/`` and ``tb/`` themselves;
- four repairs in ``cws_stream_distributor`` and ``cws_apb_regs``, each
  with bench cases that fail on the sources before the repair.

The repairs change the distributor's ready and bank logic, so the top was
laid out by a new run of the flow from its synthesis on, with the same
scripts as t21. The ECO of t22 is not used.

Faults and repairs
------------------

The bench cases were written from the specification and the interface,
run on the sources before the repairs and after them, at 8, 16 and 32
lanes:

.. list-table::
   :header-rows: 1

   * - case (bench run)
     - before, 16 / 8 / 32 lanes
     - after
   * - whole block A, a one-beat block B of another size, then blocks of a
       size other than B's, from idle; all 36 size combinations
       (``malformed``)
     - fail at each: A's result wrong (B's header closes A's batch, and the
       next header is written over tile 0 of A's bank as the sequencer takes
       it)
     - pass
   * - one-beat blocks x, y, x on consecutive cycles, then a whole block
       with the end-of-batch flag (``malformed``)
     - fail at each: a result missing, the next block taking its sequence
       number and malformed bit (the take's clear of the bank's block count
       won over the one-beat block's count)
     - pass
   * - a one-beat block with the end-of-batch flag whose header waited,
       followed at once by a whole block D of its size (``malformed``)
     - fail at each: D's result one edge after the one-beat block's, in
       one slot (the deferred close acted only in a cycle without a beat)
     - pass
   * - seeded random sequence of 300 whole and one-beat blocks of random
       sizes, flags and pauses (``backpressure``, seeds 1 and 2)
     - fail at each: wrong costs, lost blocks, flags ignored
     - pass
   * - ``SIZE_ERROR`` read 10 ``pclk`` cycles after a 20 ns ``presetn``,
       after 0 to 3 earlier clears (``reset_apb``)
     - fail at each after 1, 2 and 3 clears (``presetn`` reset the clear's
       toggle, whose core copy only ``rst_n`` resets)
     - pass
   * - ``COMMIT``, then ``rst_n`` low for 3 ns at 14 points from 0.01 to
       11.71 ns after the completing ``pclk`` edge (``commit``)
     - fail at each, at 5 of the 14 points: candidate 17 of the committed
       set where zero sets give candidate 0 (the core left reset before the
       first ``pclk`` edge under it withdrew the request)
     - pass

The first distributor repair treated a deferred end of batch as a size
change for the next header. The bench's port-level batch checker then
found that header taken from the input register 71 to 1,151 edges before
the closed batch ahead of it started, against the interface's rule that no
beat is taken while a closed batch waits (every case-2 variant, and 1 to 7
times in each random seed). The ready logic now keeps that header in the
input register while the deferred close waits for a bank, and a one-beat
block of another size with the flag holds the next beat as well, since it
leaves two closed batches.

The commit and window requests now pass an AND gate with the ``pclk``
side's core reset before the core's synchroniser, so the top's crossing
list gives them that reset as ``gated_by``.

With the repairs, the function sign-off of the top (``signoff run
signoff/cws_top.toml --only lock,design,bench,coverage,mutants -j 4``)
gave::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 26 s
   PASS  bench        16 of 16 items passed, 202 s
   PASS  coverage     3 of 3 items passed, 206 s
   PASS  mutants      2 of 2 items passed, 636 s
           note: survivor 22 (all): rtl/cws_bank_store.sv:76: u_partition1.load_weight_q[1] stuck at 0 in 'load_weight_i > WEIGHT_MAX', ...

The twelve bench runs took 19.7 s together at 16 lanes (13.7 s before the
new cases, on the same loaded machine). At 8 and 32 lanes ``mixed`` and
``commit`` fail, and at 8 lanes ``workload``, with the same error counts
on the sources before the repairs with the bench before the new cases
(README, known weaknesses).

The flow
--------

The partition's sources are release 1.2's, so its build (p13) ran from an
empty build folder at its pinned 8 threads and repeated p12: its sign-off
run with ``--record`` left ``runs/signoff.csv`` unchanged::

   SIGNOFF PASS cws_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=30316 die_area_um2=27322 core_area_um2=25875 cell_area_um2=4863.3 wire_length_um=3.2463e+05 power_mw=52.727 period_ns=0.892 setup_slack_ns=0.019956 hold_slack_ns=0.006824 ...

and its release bars (``signoff run signoff/cws_partition.toml --release``)
passed::

   SIGNOFF PASS cws_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top (t23) was built by the flow's own targets from the repaired
sources, at its pinned 12 threads, beside the partition's closing ECO and
sign-off run (times from the build's result files): synthesis 19:21
(14,863 cells, t21 14,857), floorplan 19:24, placement 19:53, clock tree
20:10, global route 20:41, detailed route 21:55, final 22:13. A first top
run on the sources with the first distributor repair was stopped in its
clock-tree step when the bench found the early take described above.

.. list-table::
   :header-rows: 1

   * - step
     - t21 (release 1.2)
     - t23
   * - hold buffers after the tree
     - 2,121
     - 1,996
   * - clock-tree step's timing (flow)
     - not in the record
     - setup +6.6 ps at SS, hold +8.0 ps at FF
   * - global route: setup before and after repair
     - not in the record
     - -95.1 ps before, -31.1 ps left (377 endpoints)
   * - hold buffers at global route
     - 523
     - 2,055 (958 endpoints, -34.7 ps at ``u_partition3/load_data[112]``)
   * - detailed route
     - not in the record
     - 6,148 violations after the first pass, 0 at the end, 1 h 13 min

Sign-off of the routed top before its closing ECO
-------------------------------------------------

The top's sign-off configuration was run on the flow's own routed database
(``signoff run signoff/cws_top.toml -D variant=base -j 6``), while the
closing ECO ran. Its lines, as far as the run had come when this record was
written::

   PASS  equiv        6 of 6 items passed, 187 s
   FAIL  crossings    7 of 8 items passed, 207 s
           fail unlisted/func: 2 crossings with no [[crossing]] entry: u_apb_regs.u_core_reset_sync.stage_q[1] (pclk) to u_apb_regs.u_sync_to_clk.stage_q[0][2] (clk)
   FAIL  electrical   7 of 13 items passed, 216 s
           fail slew/func/SS: 94 pins over; worst u_distributor/gen_load[1].part_data_q[193]$_DFF_P_/D 0.5353 ns (at most 0.32)
   FAIL  slack        40 of 45 items passed, 222 s
           fail setup/func/SS: -0.050354 ns (at least 0), u_distributor/in_data_q[172]$_DFF_P_/QN to u_distributor/gen_load[3].part_data_q[172]$_DFF_P_/D; 3 of 10393 endpoints miss
           fail hold/func/FF: -0.025336 ns (at least 0), u_distributor/gen_load[3].part_data_q[213]$_DFF_P_/QN to u_partition3/load_data[213]; 970 of 10053 endpoints miss
   PASS  grid         7 of 7 items passed, 563 s
   PASS  power        4 of 4 items passed, 780 s
   FAIL  clocks       15 of 16 items passed, 1039 s
           fail port_skew/func/SS/clk: 0.045475 ns (at most 0.0446), u_distributor/in_data_q[211]$_DFF_P_/CLK at 0.5587, mean 0.5133; 8 of 346 port registers over
   PASS  lvs          7 of 7 items passed, 1224 s
   PASS  bench        16 of 16 items passed, 1303 s
   PASS  rtl          6 of 6 items passed, 1525 s
   PASS  ir           2 of 2 items passed, 1667 s
   PASS  routing      6 of 6 items passed, 2022 s
   PASS  gatesim      24 of 24 items passed, 2260 s

The crossing is the new AND of the ``pclk`` side's core reset with the
requests. It now has a reset entry with its reason, and ``--only
crossings`` on the same database passed (9 of 9). The slew, hold and setup
misses are on the load bus, from the input register to the four load
registers and on to the partitions' ``load_data`` pins, and the closing
ECO is where the flow mends such misses. Whether the new tree puts the
load registers' clocks earlier against the partitions than t21's did has
not been looked at.

The closing ECO
---------------

The closing ECO (``flow/cws_top/eco.tcl``) first stopped on this tree,
because its clock trims named instances of t16's tree (``STA-0349``, no
``clkbuf_1_0_0_clk_regs_repeater_1_out_leaf_delay_0``). Each trim now
looks for its case first. In t23 the delay stage is not there, the reset
synchronisers already hang on ``clkbuf_leaf_6_clk_regs`` 18.3 um away, and
three of ``u_collector``'s registers, 50.5 to 53.6 um from
``clkbuf_leaf_12_clk_regs``, move to ``clkbuf_leaf_11_clk_regs``. Its
session lines::

   [INFO FLW-0960] after the clock trims: setup WNS -50.35 ps at slow; hold WNS 5.43 / -25.34 ps at slow / fast
   [INFO RSZ-0032] Inserted 299 hold buffers.
   [INFO FLW-0961] 6_eco: 3130 cells legalised, 6039 nets to route again

Setup repair ended at +8.1 ps and hold repair at +15.0 ps in the session,
before routing (t21's ECO added 93 hold buffers). Its detailed route met
``DRT-1231`` on ``u_apb_regs/gen_rate[1].rate_q[15]``'s ``SE`` pin and
routed that instance's nets again, and it was in its second
optimisation pass (4,532 violations after the first) when the session had
to end, so the closing ECO has no
routed database and the top of release 1.3 no sign-off verdict from this
run.

What was not run
----------------

- The top's closing ECO to its end, its sign-off run with ``--record``
  (``runs/signoff.csv`` still holds t21's top figures), the project's 13
  checks on release 1.3's top, ``make views`` and the top's release bars.
- One ``make release`` from an empty build folder: the partition and the
  top were built by their flow targets in one working build folder, and
  the partition's sign-off and release runs were run by hand.

Picture: ``pictures/cws_top_route_base_t23.png`` is the flow's final image
of t23's routed top before its closing ECO.
