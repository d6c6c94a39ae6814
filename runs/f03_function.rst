f03: the input register, the reset gate and RTL freeze
======================================================

Run t02's global routing missed setup by 312 ps at the four load-register
clock-gate enables, which were computed from ``s_axis_tvalid`` 400 ps into
the cycle and sat at the far end of the spine. Every beat now lands first in
an input register at the west edge of the spine, loaded whenever it is empty
or its beat is taken, and the distributor works from that register (R-17).
``s_axis_tready`` comes from a register and is high exactly when the input
register is empty or its beat is taken in the same cycle. A slot that starts
from idle returns its first result ``36T + 16`` edges after the port accepts
its last beat, one edge later than before; the idle-cycle figures, the
throughput and the latency table are unchanged.

The changed plan was reviewed like the first one. The review showed one
fault: once the core has stopped, the first beat of the next block already
waits in the input register, and a core-only reset drops it, so a stream
master that is not reset goes on with a block's second beat (R-18, fixed in
the interface: the master restarts with ``rst_n``). ``ENABLE`` and
``STOPPED`` are now defined on blocks taken (R-19).

The first routed timing of the change (t03 after the clock tree) also showed
the reset-assertion path from ``rst_n`` to ``m_axis_tvalid`` 40 ps over its
bound, because the gate at the east end of the spine was driven from the
second reset synchroniser. Both stream ports are now gated by the first
synchroniser, as the specification already said; the registers behind them
are still held in reset for two more edges.

Bench, coverage and mutants
---------------------------

The bench was brought up to the changed specification by its own author:
take times worked out at the port, the beat held in the input register, and
``s_axis_tready`` low through the fifth ``clk`` edge after the ``rst_n``
release and high after it, whatever ``ENABLE`` says. Each new check was seen
to fail on a faulty copy of the RTL (the old RTL, ``tready`` reset to 1,
``in_valid_q`` without reset, beats taken while ``ENABLE`` is low, a bubble
before a block's last beat, a beat taken one edge early).

``signoff run signoff/cws_top.toml --only bench,coverage,mutants -j 3`` and
the same for ``cws_partition``, on the frozen RTL:

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - coverage (lines, branches)
     - mutants (all, control)
   * - ``cws_top``
     - 16 of 16 items, 1,777.8 pixels per 1,000 cycles
     - 100%, 282 of 285
     - 29 of 30, 20 of 20
   * - ``cws_partition``
     - all items
     - 100%, 48 of 49
     - 28 of 30, 19 of 20

The survivors are those already listed in the README as unobservable at the
top's ports. ``scripts/reset_xsim.py`` passes on the RTL and on both
synthesised netlists, warm and cold, and ``scripts/result_latency.py`` over
the sizes, mixed and workload runs gives 12 to 15 edges from the bank read and
13 to 16 from the codebook read for partitions 0 to 3, as before.

RTL freeze
----------

The RTL is frozen at commit ``befe5fc`` (input register, reset gate, bench
and review rows R-17 to R-19). Later changes to ``rtl/`` go through an ECO
patch, as the README says.
