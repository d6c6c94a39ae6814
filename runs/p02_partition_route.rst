p02: partition to GDS, and its first full sign-off run
=====================================================

``make -C flow partition-final`` took ``cws_partition`` from synthesis to GDS
with the chains stitched after global placement, the designed clock tree,
global and detailed routing at 8 threads, and the stock finishing steps. Then
``signoff run signoff/cws_partition.toml`` judged the result whole (output
``build/signoff/partition_a``). This run decided four changes, listed at the
end, which run p03 carries.

Scan chains
-----------

The 3,900 scan flip-flops were cut into eight stripes and stitched by location
after global placement::

   [INFO FLW-0934] chain scan_in[0] -> scan_out[0]: 487 flops
   ...
   [INFO FLW-0934] chain scan_in[7] -> scan_out[7]: 488 flops

``scripts/scan_shift.py`` flushed every chain of the netlists written from the
placed and the clock-tree databases: eight chains of 487 or 488, odd chains
inverted, 3,900 flops in all against 3,900 scan flip-flops. It fails on a copy
with one flop bypassed (3,899 against 3,900).

Clock tree
----------

The first attempt put each bank SRAM's clock on a twin of the leaf buffer of
its nearest ungated register. Only 55 registers are ungated (the rest sit
behind 14 clock gates), and all of them lie along the pin edge, so the twins
stood 80 to 150 um from their feed and the estimate gave the SRAMs 803 ps of
insertion against the registers' 153 to 330 ps. Each SRAM now has a buffer at
its pin fed from the net that feeds the nearest clock gate.

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ps)
     - hold WNS at FF (ps)
   * - placement (ideal clocks)
     - +80.2
     - -6.3
   * - clock tree, after repair
     - +14.6
     - +9.7
   * - global route, after repair
     - +0.1 (with the 10 ps margin)
     - 375 hold buffers

The tree builder treats the clock gates as macro sinks, so they are clocked
about 220 ps ahead of their registers. The registers spread from 153 to
330 ps.

Global routing
--------------

The first global-route step stopped::

   [INFO DPL-0034] Detailed placement failed on the following 18 instances:
   [INFO DPL-0035]  u_bank_store/wire12566
   [ERROR DPL-0036] Detailed placement failed.

Repair had put repeaters on the write-data nets of the two source SRAMs.
Those nets reach both SRAMs, which stand back to back with their pins facing
out, so the nets cross the SRAMs on M5 and M6, and the repeaters landed over
an SRAM at y = 129.6 um, up to 48 um from the nearest row. The legaliser is
now allowed 60 um during global routing (``flow/cws_partition/grt_pre.tcl``).
Global routing then had no overflow (22.7% of the resources used, M2 31.2%,
M6 17.5%).

Detailed routing
----------------

The router went from 9,505 markers after the first pass to 1,168, 699 and
then 2, where it stayed until its 64th iteration. Both remaining markers are
M4 spacing between the lowest read-data pin of an upper bank SRAM and the
obstruction of the SRAM below it, which abuts it::

   fail rules/Metal_Spacing/M4: 2 ... inst:u_bank_store/gen_bank[0].gen_plane[0].u_sram/u_macro
   and u_bank_store/sram_rdata[1024] at 35.392 82.824 um, ... at 171.968 82.824 um

No routing can clear them, so the stacked SRAMs now stand 2.16 um apart.

Sign-off
--------

Every check passed or had only the stale rows of ``signoff/pending`` against
it, except these:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause and what follows
   * - slack
     - hold at FF -0.65 ps, one endpoint (``wedge_mask_q[89]`` to
       ``stage_valid_q[6]`` SI), both modes; setup met
     - repaired at global route against global-route parasitics; an ECO on
       the routed database
   * - clocks
     - clock-pin slew 63.2 ps at TT against 60, three registers
       (``u_cost/result_valid_o`` and two beside it)
     - one leaf of the ungated registers spans 80 um of the pin edge;
       p03's tighter leaf clusters did not change it (72 ps estimated at
       the clock tree step), so it stays open for an ECO
   * - sdc
     - the chain ends had no functional budget in the configuration
     - added (the SDC already had 0.36 and 0.40 ns)
   * - routing
     - 2 markers
     - the SRAM gap above

IR drop, from a run of the ir check alone on this layout: 1.89 mV on VDD
(0.27%) and 2.05 mV on VSS (0.29%) at the sustained run's steady state,
against the partition's share of 0.8%. Each bank SRAM draws 4.005 mW. Both
rest on the typical-only SRAM views and are estimates.

Changes for p03
---------------

- stacked bank SRAMs 2.16 um apart (``flow/cws_partition/floorplan.tcl``);
- leaf clusters of at most 16 registers within 30 um, levels balanced across
  the clock gates;
- the chain ends' functional budgets in ``signoff/cws_partition.toml``.
