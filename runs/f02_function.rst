f02: function after the reset change, and the project's simulation checks
========================================================================

The four-state reset simulation (``scripts/reset_xsim.py``) failed on the
RTL and on both synthesised netlists with its cold sequence, in which
``rst_n`` and ``presetn`` are asserted and released with no clock running::

   FAIL  netlist cold: reads          1 reads wrong, first: read of 0x004 gave 0000000X
   FAIL  netlist cold: ports          1635 of 1781 samples X, first: m_axis_tvalid X at 42.370 ns

The spine's units left reset at the second ``clk`` edge, but the partitions
take their reset through two registers and were reset only from the third,
so the result collector sampled unknown ``result_valid`` and slot bits. The
spine now takes its reset from a second synchroniser behind the first, and
both sides leave reset at the same edge (R-16 in the review table). After the
change the check passes on the RTL and the synthesised netlists, warm and
cold (74 s); with one register's reset taken out of a copy of the RTL it
fails on ``m_axis_tvalid`` and names the register.

Bench, coverage and mutants
---------------------------

``signoff run signoff/cws_top.toml --only lock,design,bench,coverage,mutants``
on the changed RTL: all pass, bench 16 of 16 items, coverage 100% of lines and
277 of 280 branches, mutants 29 of 30 and 20 of 20 in control. One new
survivor, ``ends_soon[1]`` held at 0 in the distributor, showed that no run
made the close-early rule decide for 8x16 blocks. The mixed run now has a
plan for a one-slot 8x8 search followed by 8x16 blocks; a copy of the RTL
with that fault fails it with 240 idle cycles before the second slot, and a
later mutation run lists the mutant as caught by ``test=mixed``.

The partition's full run (p03) passed bench, coverage (100% of lines, 48 of
49 branches) and mutants. Its survivors are the ones already listed in the
README as unobservable at the top's ports (``result_slot``, the cost's top
bits, the forward-weight write condition).

Result latency
--------------

``scripts/result_latency.py`` over the sizes, mixed and workload runs, 780
result beats, edges from the last candidate's read to its beat on ``m_axis``:

.. list-table::
   :header-rows: 1

   * - partition
     - from the bank read
     - from the codebook read
   * - 0
     - 12
     - 13
   * - 1
     - 13
     - 14
   * - 2
     - 14
     - 15
   * - 3
     - 15
     - 16 (limit 16)

With one more register in the collector (a copy of the RTL) it fails at 17.
The bench's own sizes run does not see that extra stage; its mixed run does.

Not run here: the scan flush and the four-state check on the top's final
netlist, which does not exist yet.
