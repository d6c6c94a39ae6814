p01: partition through global placement
=======================================

``make -C flow partition-place`` took ``cws_partition`` from synthesis through
scan-flop swap, floorplan, grid and timing-driven global placement, with the
placement repair at the slow corner.

Floorplan
---------

The core is 203.04 x 127.44 um (die 207.36 x 131.76 um), 1.57:1, at 52.5%
starting utilisation (the floorplan check counts 53.4% with taps and tie
cells). Bank 0's prediction SRAMs stand in the west column and bank 1's in the
east column, pin edges toward the centre, and the two source SRAMs stand back
to back in the north middle. All 467 signal pins are on the south edge on M5,
clear of the 8 x 8 um monitor keep-out in the south-west corner.

.. image:: pictures/cws_partition_floorplan_grid_p01.png

Grid
----

With the kit's 5.4 um M5 strap pitch, OpenROAD's own IR analysis at placement
(every net toggling half the cycles) gave about 5.2 mV of drop in the lane
region, against the partition's share of 5.6 mV (0.8% of 0.7 V). The pitch was
halved to 2.7 um, which gave 1.9 mV worst and 1.4 mV for 99.9% of the cells.
These are estimates before the clock tree and routing; sign-off ir has not run.

First attempt (p00)
-------------------

The first placement stopped at the flow's own SLVT check, with 38% of the
cells in SLVT against the limit of 35%. Repair had swapped cells to SLVT wherever it helped, also where slack was
spare. Placement now returns cells with spare slack to LVT and RVT first.

Result
------

::

   setup WNS at slow     100.9
   setup TNS at slow       0.0
   hold WNS at slow       18.9
   hold WNS at fast        2.2
   [INFO FLW-0911] 6813 of 31635 cells are SLVT (21.5%)

The worst paths (+100.9 ps) run through the SATD adder stages and the mask
select; none needs an RTL change. ``scan_en`` had been left unbuffered under
case analysis (a 39 ns slew on 3,900 loads); the resize step now gives it a
buffer tree. The flow stops with an error on an unmatched constraint, an
unconstrained endpoint, an overlapping macro and an unconnected supply pin;
each was seen once on a planted fault.

.. image:: pictures/cws_partition_place_p01.png

Not run: clock tree, hold repair, routing, and sign-off timing with
parasitics. Hold is before the clock tree.
