t01: top level through global placement
=======================================

``make -C flow top-place`` synthesised the top's own logic with the partitions
as hardened blocks, wrote the partition's abstract and its slow, typical and
fast timing views from the placed partition (p01), each in a session with one
corner loaded, built the floorplan and the first grid from the bump plan, and
placed the spine.

Synthesis gave 14,438 cells including the four partitions and three codebook
SRAMs (6,143 um2), against the plan's 14,000; 3,865 flip-flops were swapped
for scan flip-flops.

Floorplan and grid
------------------

The die is 432 x 356 um. The channels are 3.6 um at the west and east edges,
9.94 um between the partitions and 1.2 um at the north and south edges, and the
spine runs from 132.84 to 222.75 um. The south row is mirrored (MX). The three
codebook SRAMs stand upright (MY, MY, R0) in the middle of the spine with the
broadcast register in the 24 um gap between them.

63 bumps at 50 um pitch form nine columns that alternate VDD and VSS; each is
given as five feed points on the M9 strap under its 16 um pad. M9 and M8 are
2.0 um straps every 10 um, M7 0.544 um pairs every 10.8 um landing on the
partitions' M6 pins. ``check_power_grid`` finds both nets connected, and every
feed point lies on a strap of its own net. A run of the kit deck's V6 to V9
rules on the grid alone was clean of width and spacing markers once the cut
pitch was set (52 ``V6.S`` markers with the default pitch); 342 via-enclosure
markers (``V7.M8.AUX.2``, ``V6.M7.AUX.2``) remain and are open.

.. image:: pictures/cws_top_floorplan_grid_t01.png

Placement
---------

.. list-table::
   :header-rows: 1

   * - attempt
     - WNS (ps)
     - TNS (ps)
     - worst broadcast arrival (ps)
   * - earlier RTL, no repair
     - -13.3
     - -108.3
     - 317
   * - current RTL, no repair
     - -69.1
     - -1,671.4
     - 366
   * - current RTL, Vt recovery and repair after detailed placement
     - -0.1
     - -0.2
     - 422

::

   setup WNS at slow      -0.1
   setup TNS at slow      -0.2
   hold WNS at slow       53.9
   hold WNS at fast       21.3

The worst path runs from ``s_axis_tdata[230]`` (400 ps of input delay) across
the spine into ``u_partition1``'s load register in the distributor, which sits
next to its partition. The codebook broadcast arrives at the four
``wedge_mask`` pins in 371 to 422 ps against the partition's 540 ps budget,
through one inverter and two buffers and no logic. SLVT is 10.2% of 15,995
cells.

.. image:: pictures/cws_top_place_t01.png

Open
----

- 212 pins break the 320 ps slew limit after placement, the worst at 772 ps,
  on the buffers of the ``s_axis`` data toward the east partitions' load
  registers. The fix is an input register at the west edge of the spine ahead
  of the per-partition load registers, so that the stream crosses the spine in
  a cycle of its own; that is an RTL change for the next pass, together with
  repair of the remaining slews.
- Placement regions by module made the global placer diverge (GPL-0304), so
  the units are not held in the planned west-to-east order; the placer put the
  sequencer west of the distributor's control logic.
- The top's constraint check (``top-check``) fails until the top's scan chains
  are stitched (32 unconstrained ``scan_out`` ports), and it counts ``rst_n``
  and ``presetn`` as unconstrained although they are bounded by
  ``set_max_delay``.

Not run: clock tree, routing, IR analysis, full DRC.
