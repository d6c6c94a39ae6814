t02: top level with its chains, its clock structure and routing
================================================================

``make -C flow top-final`` synthesised the top again after the reset change
(R-16), wrote the partition's abstract and its slow, fast and typical views
from p02's routed layout (each in a session with one corner loaded, from the
functional SDC without its driver and design-wide derates), and took the top
through floorplan, placement with its chains stitched, the clock tree,
routing and the finishing steps at 4 threads.

Scan chains
-----------

3,107 ``clk`` scan flip-flops went into chains 32 to 37 (517 or 518 each) and
758 ``pclk`` flip-flops into chains 38 and 39 (379 each); no chain ends on a
synchroniser's first stage. The partitions' chains pass through the top as
wires from ``scan_in[0:31]`` to ``scan_out[0:31]``.

Clock structure
---------------

The tree builder here has no option that reads a block's insertion delay, so
the top builds its tree for the spine alone and the hook then feeds the
partitions and delays the spine::

   [INFO FLW-0990] partition pins 268.0 ps, their registers 504.7 ps (view 182.6 to 290.8), spine registers 382.4 ps
   [INFO FLW-0991] 9 delay stages ahead of the spine's tree: spine registers 503.0 ps against 504.7 ps

A first version fed the partitions from one trunk buffer at the port; the
east partitions' buffers then saw 765 ps edges. The trunk now runs through a
second buffer in the middle of the four clock pins. The spine's insertion of
about 500 ps at SS is large, because the partitions' pins are reached only
268 ps after the port: a buffer that drives the clock port's long net from
the port itself is the next step.

The first clock-tree step also stopped at the resizer's buffer limit
(``RSZ-0060`` after 4,224 hold buffers, worst -21.6 ps left), with most hold
misses on scan hops between branches of the spine's tree. Levels balanced
across the clock gates, smaller leaf clusters and a 40% share for hold
buffers let both the tree and the global-route step finish.

Timing before detailed routing
------------------------------

::

   4_cts: setup WNS -202.6 ps, TNS -1433.2 ps at slow; hold WNS -20.5 ps at fast
   global route, after repair: setup WNS -312.1 ps, 163 endpoints; hold met
   (1,609 hold buffers, mostly on the partitions' load_data and scan_in pins)

The setup misses are the clock-gate enables of the four load-register groups
in the distributor, fed from ``s_axis_tvalid``::

   657.4  clock network delay (propagated)      (the port budget counts from here)
   400.0 1057.4 ^ input external delay
   ...
   1390.7 ^ u_distributor/gen_load[0].u_gate/u_icg/ENA
   409.5 1301.5   clock network delay (propagated)   (the gate's own clock)
   -86.4 1188.1   library setup time
   -202.6 slack (VIOLATED)

The gate is clocked about 250 ps ahead of the registers behind it, and the
enable arrives 400 ps into the cycle from the port, so about 130 ps is left
for the accept logic and the wire across the spine. No placement or sizing
recovers that. The fix is an input register at the west edge of the spine,
so that the load enables and the stream come from registers; that is an RTL
change for the next pass, before RTL freeze.

Global routing had no overflow (9.7% of the resources used, M6 the fullest at
16.4%, M7 0.2%).

Project checks after the tree
-----------------------------

On the database after the clock tree, with placement parasitics and the
platform's wire estimate (so the absolute figures run high):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``broadcast.tcl``
     - PASS: each of the 112 bits reaches all four partitions from its own
       register bit through one or two buffers or inverters, 308 to 327 ps
       from the register's clock pin against the partition's 540 ps budget
   * - ``clock_tree.tcl``
     - FAIL: the spine's registers spread 132 ps at SS (141 ps at FF) against
       the 100 ps target; the partitions' registers sit within 11 ps of the
       spine's mean at SS, but 40 to 57 ps at FF, where the view's own
       insertion is shorter than the spine's delay chain scales

The FF misalignment follows from balancing at SS alone: the delay chain
and the partitions' trees do not scale alike across corners. Balancing at
the midpoint of both corners, and the spine's skew, are for the next pass.

Not finished
------------

Detailed routing of the top ran at 4 threads and had not finished by the end
of this session, so the top has no GDS, no final netlist and no
sign-off run yet, and the scan flush, flat timing, IR maps and SRAM power
check have not run on it. The next pass rebuilds the top after the input
register change, on the views of p03's partition.
