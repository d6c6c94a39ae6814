Integration notes
=================

``cws_top`` is delivered as a hardened block with its own GDS, LEF, Liberty
views, netlist, SPEF and SDC for each mode. It contains four copies of the
hardened partition ``cws_partition``, whose views are delivered too so that the
chip can be timed flat. Ports, registers and the stream formats are in
:doc:`interface`; the behaviour behind them is in :doc:`specification`.

Clocks and resets
-----------------

``clk`` runs at 0.892 ns (1.121 GHz) and ``pclk`` at 10 ns. They are
asynchronous to each other, and the block synchronises every crossing itself,
so the chip needs no relation between them. In scan shift both run at 10 ns.

``rst_n`` and ``presetn`` may be asserted and released at any time, each alone
or together, with no clock running. Each is synchronised inside the block. The
block raises ``s_axis_tready`` after the fifth ``clk`` edge that follows the
release of ``rst_n``, and ``apb_pready`` can complete an access from the third
``pclk`` edge after the release of ``presetn``; until then both are low. What each reset alone does is in the specification
under clocks, resets and test.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block
   * - ``s_axis_*``
     - ``clk``
     - 400 ps input and output delay
   * - ``m_axis_*``
     - ``clk``
     - 360 ps input and output delay
   * - ``apb_*``
     - ``pclk``
     - 5 ns input and output delay
   * - ``scan_*``
     - shift clock
     - as the shift-mode SDC states

Budgets count from the mean clock arrival at the block's port registers. Every
port is timed with a ``BUFx4_ASAP7_75t_R`` driver and a 10 fF load.

Test
----

``scan_mode`` must be high and ``scan_en`` high in shift; both are low in
functional mode. There are 40 chains (``scan_in[39:0]`` to ``scan_out[39:0]``):
chains 0 to 31 run through the partitions, 32 to 37 through the top's ``clk``
registers and 38 to 39 through its ``pclk`` registers. Each chain stays in one
clock domain. ``scan_en`` is also the clock gates' test enable.

Floorplan and power
-------------------

The block is placed upright. Its signal pins lie on the west edge of the spine
(``s_axis_*``, ``apb_*``, ``pclk``) and on its east edge (``m_axis_*``). Each
partition keeps an 8 x 8 um area at the west corner of its pin edge free of
cells and of routing on M1 to M4, for the chip's droop and process monitor.

Signals use M2 to M7. M8 and M9 carry power only. The supply enters through
the package bump array at 50 um pitch, in columns that alternate VDD and VSS;
the bump plan committed with the top's flow gives every bump's net and centre.
The static drop budget is 3% at 1.25 times the peak-load power, shared as 1.6%
in the top and 0.8% in each partition at peak-load power.
