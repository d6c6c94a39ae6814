Design review
=============

The plan was reviewed against the requirements before any design work, by
reviewers who had no part in it and worked concrete cases through it. A second
reading of the plan later added R-14 and R-15, and the four-state reset
simulation of the implementation added R-16. The input register that the
top's first routed timing called for (R-17) changed the architecture, so the
changed plan was reviewed the same way, which added R-18 and R-19. The
functional ECO after release 1.2, which refuses unmapped APB offsets, was
reviewed the same way before it was written, which added R-20 to R-24. That
ECO was made once, at commit ``53c6a14`` (run t22). Release 1.3 carries the
change in the sources instead and is laid out by a new run of the flow, so
R-20 to R-22 and R-24 record the ECO's method as it was checked in that run,
and R-23 is checked on the delivered design. Each row below is a fault that
was shown with a failing case, the fix taken into the plan and the
specification, and the bench run or implementation run that shows it fixed.
Bench runs are named by their plusarg (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R-1
     - high
     - A full 16x16 batch loading behind a full 8x8 batch (576 search cycles)
       waits for all 768 beats, so all four partitions idle for 192 cycles;
       after a one-slot 8x8 batch the wait is 624 cycles.
     - The loading batch also closes at a slot boundary once the running search
       would end before another slot could be loaded. The idle cycles that
       remain are stated (48 after a one-slot 8x8 batch).
     - ``mixed``: one-slot 8x8 then 16x16, and alternating full 8x8 and 16x16
       batches with ``s_axis_tvalid`` high, idle cycles checked at ``m_axis``
   * - R-2
     - medium
     - The rate set switched at batch start while candidates 34 and 35 of the
       previous 8x8 batch were still in the pipeline, so they took the new
       costs and an equal-SATD block returned 0 instead of 35.
     - Each search command carries the rate of the set active when its batch
       started.
     - ``commit``: a set that changes only the last candidates' rates,
       committed during an 8x8 batch
   * - R-3
     - high
     - A commit was taken up to 2,304 cycles after it was written, so staging
       writes in that window gave a mixed set, and ``presetn`` alone could turn
       a pending toggle into a commit of reset values.
     - Four-phase commit request. The staged set is frozen while a commit is
       pending and a staging write is refused with ``apb_pslverr``. A reset
       drops a request and never creates one.
     - ``commit`` (staging writes while pending), ``reset_apb`` (``presetn``
       with a commit pending)
   * - R-4
     - medium
     - The codebook window checked an idle flag synchronised before ``ENABLE``
       fell, so a batch starting meanwhile lost a broadcast row to a window
       write on the single-port SRAM.
     - The core raises a stopped flag after it sees ``ENABLE`` low and has
       drained. A window write needs ``ENABLE`` low and the synchronised
       stopped flag high.
     - ``codebook``: ``ENABLE`` cleared one cycle before a batch starts and the
       window written in the next transfer
   * - R-5
     - medium
     - With synchronous-reset handshake registers, ``s_axis`` and ``m_axis``
       still completed a transfer at the first edge (or three edges) after
       ``rst_n`` fell.
     - Reset synchronisers assert asynchronously. ``s_axis_tready`` and
       ``m_axis_tvalid`` are gated at the port by the core reset, and
       ``apb_pready`` by the APB reset, with a written timing exception.
     - ``reset_core`` and ``reset_apb``: port assertions that no handshake
       completes while its reset is low, resets at several phases in full
       traffic, and an access in the first cycle after each reset
   * - R-6
     - medium
     - Registering every partition port put two scan flip-flops in the
       ``scan_en`` path, so chain data reached every scan enable in shift.
     - ``scan_en``, ``scan_mode``, ``scan_in`` and ``scan_out`` are buffered
       nets with no register. ``func`` holds ``scan_en`` and ``scan_mode`` by
       case analysis.
     - ``scripts/scan_shift.py`` through every chain of both final netlists
       (runs p04 and t03: 40 chains, 19,732 scan flip-flops)
   * - R-7
     - medium
     - The 32-cycle idle flush closed a partial batch while the search bank was
       still busy, so sixteen 8x8 blocks were searched in 720 cycles instead of
       576.
     - Idle cycles are counted only while no batch is being searched.
     - ``mixed``: sixteen 8x8 blocks with a pause during the search
   * - R-8
     - medium
     - The throughput figure counted from the first beat to the last result
       included the first load and the drain, so a correct design reached
       1,777 only after about 820 batches.
     - The figure is counted over whole batches in steady state, from the first
       result beat of the second batch to that of the last.
     - ``workload`` prints ``FIGURE pixels_per_kilocycle``; a planted fault
       with one idle cycle per batch must bring it below 1,777
   * - R-9
     - low
     - With 32 lanes the pairs (5, 21) and (4, 20) are compared in one cycle,
       and a strict less-than kept candidate 20 over an equal-cost 5.
     - Every compare is on (cost, candidate index).
     - ``ties`` on the 16-lane build, and on builds with 8 and 32 lanes
   * - R-10
     - high
     - Bumps in a checkerboard cannot sit on one M9 strap per column, because
       the strap would carry VDD and VSS bumps.
     - Bump columns alternate between VDD and VSS, and further straps of both
       nets run between them.
     - sign-off grid and ir at the top with one source set per bump on its own
       net, and LVS of the top GDS (run t03: grid and LVS pass)
   * - R-11
     - high
     - One source point per bump at this bump and power density gives an
       estimated 2.8% drop in the top alone, over its 1.6% share.
     - Each bump is given as its pad footprint on its strap, and the M8 and M9
       straps are sized for the drop. The split between the levels moves only
       with both measured drops in hand, keeping the sum at 2.4%.
     - sign-off ir at both levels with footprint sources at the workload's
       power (runs p04 and t03: partition 0.34%; top 1.52% VDD and 1.79% VSS
       against 1.6%, the VSS miss still open)
   * - R-12
     - medium
     - Adding the full 4 mW and 5 mW to each SRAM double-counts the 3.15 mW
       that its Liberty view already charges.
     - Sign-off adds 0.86 mW and 1.86 mW; the SRAM clocks are never gated.
     - sign-off power at both levels, with the instance power table showing
       4.0 and 5.0 mW per SRAM (runs p04 and t03, ``scripts/sram_power.py``:
       4.005 and 5.005 mW)
   * - R-13
     - medium
     - Rotated codebook SRAMs leave their 24 nm M4 pins without a legal M4
       wire or via enclosure inside the M4 obstruction.
     - The codebook SRAMs stand upright and the spine grows to about 90 um.
     - detailed routing of the top clean of pin-access errors (run t03: no
       marker left, and sign-off's routing check passes); the floorplan check
       holds their orientation
   * - R-14
     - high
     - While only the core was in reset, the stopped flag seen on the APB side
       was still high for two or three ``pclk`` cycles (or always, had it reset
       to 1), so a window write was acknowledged and the row was never written.
     - The APB side sees the core reset through a reset synchroniser that
       asserts with ``rst_n``. A window write completes only after the core
       acknowledges the SRAM write, and with ``apb_pslverr`` if the core is or
       goes into reset first.
     - ``reset_core``: window write and commit during a core-only reset
   * - R-15
     - high
     - ``presetn`` cleared the commit request and the staged set at the same
       edge, while the core's synchroniser still showed the request for two or
       three ``clk`` edges, so a batch starting then copied a set that was
       being cleared. Window data in flight had the same hazard.
     - On ``presetn`` the request is withdrawn at the first ``pclk`` edge and
       the staged set and window data are cleared one ``pclk`` cycle later.
     - ``reset_apb``: ``presetn`` with a commit pending while batches start,
       results checked against the old and the committed set
   * - R-16
     - medium
     - ``rst_n`` asserted and released while ``clk`` is stopped: the spine's
       units left reset at the second edge, but the partitions take their
       reset through two registers and were reset only from the third, so the
       result collector sampled unknown ``result_valid`` and slot bits and
       ``m_axis_tvalid`` went unknown (a false result beat in silicon).
     - The spine takes its reset from a second synchroniser behind the first,
       two edges later, so the spine and the partitions leave reset at the
       same edge.
     - ``scripts/reset_xsim.py``, cold sequence (resets applied and released
       with no clock), on the RTL and the synthesised netlists

   * - R-17
     - high
     - The load registers' clock-gate enables were computed from
       ``s_axis_tvalid``, which arrives 400 ps into the cycle, and the gates
       sit near the partitions at the far end of the spine and are clocked
       about 250 ps ahead of their registers: setup -312 ps at global routing
       on 163 endpoints (run t02).
     - Every beat first lands in an input register at the west edge of the
       spine, loaded whenever it is empty or its beat is taken, so
       ``s_axis_tready`` comes from a register and the distributor works from
       registers. A slot that starts from idle now returns its first result
       ``36T + 16`` edges after the port accepts its last beat.
     - every bench run on the changed RTL (``mixed`` checks the ``36T + 16``);
       top timing after routing (run t03)
   * - R-18
     - medium
     - Once the core has stopped, the port has already accepted the first
       beat of the next block into the input register. A core-only reset then
       drops it, and a stream master that is not reset goes on with the
       block's second beat, which the core takes as a first beat (a malformed
       block and ``SIZE_ERROR``).
     - The interface states that ``rst_n`` drops the waiting beat, also when
       stopped, and that the stream master is reset with ``rst_n`` and
       restarts with a block's first beat. The alternative, keeping the port
       at a block boundary, would bring ``s_axis_tlast`` back into the ready
       logic.
     - ``reset_core`` and ``reset_apb``: the source restarts with
       ``rst_n``, and a beat waiting in the input register forms no block
   * - R-19
     - low
     - The interface still said that ``ENABLE`` accepts blocks and that
       ``STOPPED`` means every accepted block is finished, while a beat of the
       next block can wait in the input register with ``STOPPED`` high.
     - ``ENABLE`` and ``STOPPED`` are defined on blocks taken from the input
       register, and the waiting beat is stated.
     - ``reset_apb`` and ``codebook``: a beat waits while the core is stopped
       and is taken once ``ENABLE`` is high again
   * - R-20
     - high
     - With the functional ECO in a flow variant of its own, ``make release``
       still built the views and ran the layout checks (scan shift, flat
       timing, view timing, clock tree, broadcast, SLVT, floorplan) on the
       closing ECO's variant, and the four-state reset on the base
       synthesis, so release 1.3 would have handed off and checked release
       1.2's top.
     - The views, the project's layout checks and the four-state reset read
       the functional ECO's variant and the synthesis and RTL of the patched
       sources (``TOP_RELEASE``, ``CHECKED_TOP``, ``ECO_SYNTH`` and
       ``ECO_RTL`` in the Makefile). The base's flow scripts are unchanged.
     - the views and the project's checks of run t22, whose command lines
       in their logs name the database or netlist each one read
   * - R-21
     - high
     - The shared detailed-route retry destroys every net of an instance
       whose pin has no access point (DRT-1231, seen on an APB register's
       ``SI`` pin in run t07), so clock, scan-enable and data nets that the
       ECO never touched would be routed again, and ``frozen``'s clock-tree
       item compares cells, not wires. The top has 9.3 ps of setup and
       6.8 ps of hold slack to lose.
     - The ECO routes its own nets in a session of its own, with every
       other signal net held as a special net, in one detailed route with no
       retry (``eco/route_held.tcl``). The stage compares every other net's
       wiring in DEF before and after and fails on any difference.
       ``[frozen]`` keeps the wires of every signal layer, with ``except``
       naming only the ECO's nets and the gates it removes, and
       ``nets_rerouted`` has a target from the measured run.
     - the ECO stage's wire comparison (0 other nets changed) and the
       ECO's sign-off run, ``frozen`` passing on layers M1 to M7 and V1 to V6
       (run t22); that run's ``routing`` check found 43 spacing violations
       between the ECO's wires and held nets, which stand open
   * - R-22
     - medium
     - ``frozen`` counts neither a removed filler nor an in-place swap as a
       change and fails an ``except`` that matches nothing, so listing them
       there fails the check.
     - ``except`` lists only the ECO's own nets and the 8 gates of the old
       cones that it removes, with their nets, by the names that the stage
       prints. It moves no cell of the base.
     - the ECO's sign-off run, ``frozen`` passing (run t22)
   * - R-23
     - medium
     - An unmapped access in the first transfer after ``presetn`` completes
       two cycles later than "in its first access cycle", because the reset
       synchroniser holds the slave and it decodes in the access phase. A
       bench written from that sentence fails on RTL and netlist.
     - The interface gives the wait states of any transfer set up while the
       synchroniser holds the slave, and a refused access completes like a
       plain one. The bench checks ``apb_pslverr`` and ``apb_prdata`` in the
       cycle in which ``apb_pready`` is high.
     - ``reset_apb`` on the RTL and both netlists: unlisted
       reads and writes as the first transfer set up 0, 1 and 2 cycles after
       ``presetn`` rises, each completing in the cycles that a ``CTRL`` read
       takes there
   * - R-24
     - low
     - The refusal term feeds both ``pslverr_o`` and ``write_q``, so an ECO
       that patches only ``pslverr_o`` fails ``equiv``'s registers item. A
       synthesis of the patched RTL written where the base's is would make
       make rebuild the base from the patched RTL.
     - The ECO copies the patched synthesis's next-state cone of every
       register whose next state differs, found by simulation: both
       registers. The patched RTL is synthesised in a work tree of its own
       (``build/flow_apb_eco``). The range edges are tested with nonzero bits
       1:0 (0x00F, 0x027, 0x18F, 0x190).
     - ``equiv`` on the ECO (run t22, after a first patch at the registers'
       inputs had failed it); the base top's sign-off run beside it in
       ``make signoff``, whose record check holds the rebuilt base to t21's
       figures, has not run yet

The latency table was also checked in the review: counted from the bank read
the last result beat leaves at edge 15, and from the codebook read one edge
earlier at edge 16. The specification states both, and the latency check will
measure both.
