Integration notes
=================

``cws_top`` is delivered as a hardened block with its GDS, netlist, SPEF and
an SDC for each mode. It contains four copies of the hardened partition
``cws_partition``, whose timing views and abstract are delivered too so that
the chip can be timed flat. Ports, registers and the stream formats are in
:doc:`interface`; the behaviour behind them is in :doc:`specification`.

Clocks and resets
-----------------

``clk`` runs at 0.892 ns (1.121 GHz) and ``pclk`` at 10 ns. They are
asynchronous to each other, and the block synchronises every crossing itself,
so the chip needs no relation between them, apart from the limit on
``presetn`` against a pending ``COMMIT`` or ``CB_WRITE`` (interface, requests
that meet). In scan shift both run at 10 ns.

``rst_n`` and ``presetn`` may be asserted and released at any time, each alone
or together, with no clock running (that limit apart). Each is synchronised
inside the block. The block raises ``s_axis_tready`` after the fifth ``clk``
edge that follows the release of ``rst_n``, and ``apb_pready`` can complete
an access from the third ``pclk`` edge after the release of ``presetn``.
Until then both are low. What each reset alone does is in the specification
under clocks, resets and test.

Placement of the partitions
---------------------------

The die is 432 x 356 um and is placed upright. The four partitions stand in
two rows around the spine, which holds all of the top's own logic, and every
partition turns its pin edge toward the spine. The north row is placed as
drawn (R0). The south row is mirrored about the horizontal axis (MX), so its
pin edge and the monitor keep-out at the west end of that edge face north. No
copy is mirrored about the vertical axis, so along every pin edge the pins run
in the same order from west to east. The scan pins come first, next to the
keep-out, then load, the search, clock, reset and broadcast group in the
middle, load again and the results at the east end.

The floorplan script places each partition by the lower-left corner of its
outline, rounded down to a multiple of 0.432 um across and of the 0.27 um row
height up. All figures are in um, in the top's coordinates.

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - outline
     - pin edge
     - monitor keep-out
   * - ``u_partition0``
     - R0
     - (3.456, 222.750) to (210.816, 354.510)
     - south, y = 222.750
     - (3.456, 222.750) to (11.456, 230.750)
   * - ``u_partition1``
     - R0
     - (220.752, 222.750) to (428.112, 354.510)
     - south, y = 222.750
     - (220.752, 222.750) to (228.752, 230.750)
   * - ``u_partition2``
     - MX
     - (3.456, 1.080) to (210.816, 132.840)
     - north, y = 132.840
     - (3.456, 124.840) to (11.456, 132.840)
   * - ``u_partition3``
     - MX
     - (220.752, 1.080) to (428.112, 132.840)
     - north, y = 132.840
     - (220.752, 124.840) to (228.752, 132.840)

The keep-out holds no cells, no pins and no wiring on M1 to M4 inside the
partition. It is left for the chip's droop and process monitor. The channels
that remain hold no cells.

.. list-table::
   :header-rows: 1

   * - channel
     - width
   * - west edge
     - 3.456
   * - between the columns
     - 9.936
   * - east edge
     - 3.888
   * - south edge
     - 1.080
   * - north edge
     - 1.490
   * - spine, from y = 132.840 to 222.750
     - 89.910

The three codebook SRAMs stand upright in the middle of the spine, with their
pin edges toward the broadcast register between SRAMs 0 and 1. They are never
turned by 90 degrees (the specification explains why).

.. list-table::
   :header-rows: 1

   * - codebook SRAM
     - orientation
     - lower-left corner
     - pin edge
   * - 0 (rows 0 to 255)
     - MY
     - (187.248, 136.080)
     - east
   * - 1 (rows 256 to 511)
     - R0
     - (228.000, 136.080)
     - west
   * - 2 (rows 512 to 575)
     - MY
     - (158.544, 136.080)
     - east, facing the back of SRAM 0 across a channel of about 12 um

The block's own signal pins are on the spine's two side edges, at least 2 um
clear of the partitions. The west edge holds ``s_axis_*``, ``apb_*``,
``pclk``, ``presetn``, ``clk``, ``rst_n``, ``scan_en``, ``scan_mode`` and the
scan ports of chains 0 to 7, 16 to 23, 38 and 39. The east edge holds
``m_axis_*`` and the scan ports of chains 8 to 15 and 24 to 37. A partition's
chains have their ports on its side of the die, and chains 32 to 37 of the
spine go east to leave the west edge to the stream and APB ports. Signals
route on M2 to M7, and M8 and M9 carry the supply only.

.. figure:: ../runs/pictures/cws_top_gds_t21.png
   :width: 100%

   The merged GDS of run t21 with every level of hierarchy expanded, drawn by
   ``$PYTHON_EXE scripts/gds_picture.py build/flow_top/results/asap7/cws_top/eco/6_final.gds cws_top runs/pictures/cws_top_gds_t21.png``.

   Signal wires are drawn solid, in a colour for each layer: M1 pale blue
   (mostly the cells' own), M2 red, M3 green, M4 orange, M5 cyan, M6 magenta
   and M7 brown. Supply wires on every layer and all vias are drawn as thin
   grey outlines, because the grid would otherwise cover the die. M8 and M9
   carry no signal, so they appear as outlines only. The SRAMs have no GDS of
   their own and are drawn as the black outlines of their LEF macros, as are
   the die and the partitions.

.. figure:: ../runs/pictures/cws_top_gds_corner_t21.png
   :width: 100%

   The south-west corner of ``u_partition0`` in the same GDS (x = 0 to 42 um,
   y = 206 to 234 um), drawn by the same command with ``--box 0 206 42 234``
   and ``runs/pictures/cws_top_gds_corner_t21.png`` as the output.

   The monitor keep-out is the empty square in the partition's corner. The
   partition's pins cross its pin edge on M5 into the west end of the spine,
   whose cells and wiring fill the lower half.

Bump and grid plan
------------------

Bumps
~~~~~

The supply enters through 63 bumps on a 50 um grid, each a 16 um pad over
five M9 straps of its net. The array holds as many bumps as fit with the
whole pad inside the die and is centred on it. That gives nine columns and
seven rows, with the column centres 16 um inside the west and east edges and
the row centres 28 um inside the south and north edges. Columns alternate
between the two nets, starting with VDD at the west edge, so every bump of a
column is on one net.

.. list-table::
   :header-rows: 1

   * - net
     - columns
     - column centres x
     - bumps
   * - VDD
     - 0, 2, 4, 6, 8
     - 16, 116, 216, 316, 416
     - 35
   * - VSS
     - 1, 3, 5, 7
     - 66, 166, 266, 366
     - 28

The rows lie at y = 28, 78, 128, 178, 228, 278 and 328 um. The full table,
``flow/cws_top/bumps.csv``, is generated by ``flow/cws_top/bump_plan.py`` from
the die size in the top's configuration and is never edited. It gives every
bump's name, net, column and row, centre, pad and layer, and the 25 points at
which sign-off feeds it (1,575 in all), which stand for the pad's footprint in
the drop analysis. For a bump at (x, y), ``source_x_um`` lists the centres of
the five straps under the pad, from x - 6.25 to x + 6.25 in steps of
3.125 um, and ``source_y_um`` five points along each of them, from y - 7 to
y + 7 in steps of 3.5 um. Bump ``B0_0`` at (16, 28), for example, is fed at
x = 9.75, 12.875, 16, 19.125 and 22.25 and at y = 21, 24.5, 28, 31.5 and 35.
``bump_plan.py --toml`` prints the points as the sources of the sign-off
configuration. The top's floorplan step runs the script with ``--check`` and
stops when the table does not match the die. After the grid is built, the
top's grid check stops the flow if a feed point lies less than 0.25 um inside
an M9 strap of its own net, or on a strap of the other net. The die size is
fixed by the bump plan, so a partition that grows must still fit in
432 x 356 um.

The block draws nothing above M9: the pad opening and the V9 cuts under each
bump are the chip's. A pad covers exactly five straps, and the next straps of
its group stand 0.375 um clear of its edges. The nearest strap of the other
net is at least 16 um from the pad.

.. figure:: ../runs/pictures/bumps_over_floorplan_t21.png
   :width: 100%

   Bumps over the floorplan of run t21, drawn from the bump table and the
   floorplan database by
   ``$PYTHON_EXE flow/cws_top/bump_picture.py --out runs/pictures/bumps_over_floorplan_t21.png``.

Straps
~~~~~~

Every layer of the grid carries both nets. The grid script gives each layer
an offset from the core's lower-left corner to the centre of its first strap,
and the tables give the centres that result. The pitch is the step at which
one net's straps repeat. On M9 it is the step within a group, and on M8 the
length of the four-strap pattern. The top's core starts at the die's corner.
The top's centres, counts and via arrays in this section were read back from
the floorplan database of run t08, the first built on this grid, and the
partition's from the partition's floorplan database.

.. list-table:: The top's grid
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch
     - VSS centres
     - VDD centres
     - extent
   * - M9
     - vertical
     - 2.0
     - 3.125
     - x = c - 25 + 3.125k (k = 0 to 15) for each VSS column c (64 straps)
     - the same for each VDD column, inside the die (73 straps)
     - whole die
   * - M8
     - horizontal
     - 2.0
     - 12.0
     - y = 2, 5 and 8 + 12k (89 straps)
     - y = 11 + 12k (29 straps)
     - whole die
   * - M7
     - vertical
     - 0.544
     - 1.62
     - x = 2.0 + 1.62k (266 straps)
     - x = 2.81 + 1.62k (265 straps)
     - spine, and the whole die height in the middle and east channels
   * - M7, partition grid
     - vertical
     - 0.544
     - 1.28
     - x = x0 + 0.5 + 1.28k (162 straps over each partition)
     - x = x0 + 1.14 + 1.28k (162 straps over each partition)
     - over each partition
   * - M6
     - horizontal
     - 0.544
     - 5.4
     - y = 0.513 + 5.4k
     - y = 1.153 + 5.4k
     - spine, and pieces in the channels
   * - M5
     - vertical
     - 0.216
     - 5.4
     - x = 0.3 + 5.4k
     - x = 0.588 + 5.4k
     - spine, and one strap of each net in the west and middle channels
   * - M2, M1
     - horizontal
     - 0.018
     - 0.54
     - on alternate row boundaries
     - on the others
     - spine rows

On M9, c is the column's centre, and x0 on the partition grid's M7 is the
west edge of the partition's outline in the placement table (3.456 or
220.752).

The M9 pattern follows from the bump plan. The straps stand 3.125 um apart,
a sixteenth of the bump pitch. A group of 16 straps on one net stands under
every column of that net, from 25 um west of the column to 21.875 um east of
it, which centres the group on the column to within half a step. The strap
under the column and the two on either side of it lie wholly under the pad,
which is why a bump is fed on five straps. The grid script stops if a column
falls off the 50 um column grid or its group would be on the other net. The
rule deck allows M8 and M9 shapes 2 um wide at most and wants 1 um between
them where they run long. M8 uses both limits, and M9 keeps 1.125 um between its
straps to fit 16 of them to the bump pitch. M9 then gives 64% of its area to
the supply and M8 67%.

M8 gives three straps in four to VSS (50% of the layer, against 17% for
VDD). The partitions' middles lie 8 to 9 um from a VDD column, but 41 to
59 um from the VSS columns on either side, so a partition's VSS current must
cross east and west on M8 to reach its bumps.

Over the spine, the M7 pairs stand every 1.62 um and take 67% of a layer
that the top's signals share. Over the partitions, which no top signal
crosses, the partition grid lays M7 pairs every 1.28 um, 85% of the
layer (t07 routed 791 um of signal wire on M7, none of it over a partition).
Both are 0.544 um wide, the largest M7 width in the kit's width table. The spine's
M5 and M6 straps are about twice the partition's width, because the codebook
SRAMs and the broadcast register in the middle of the spine draw the top's
densest current, and they give 9% of the spine's M5 and 22% of its M6 to the
supply. The grid generator also leaves an M7 piece of each net beside each
row of partitions in the west channel (x = 0.272 for VDD and 1.104 for VSS),
which joins the channel's ends of the M6 pattern.

.. list-table:: The partition's grid, in its own coordinates
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch
     - VSS centres
     - VDD centres
     - extent
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - y = 2.673 + 5.4k (24 straps)
     - y = 3.057 + 5.4k (24 straps)
     - core, x = 2.16 to 205.2, as supply pins
   * - M5
     - vertical
     - 0.12
     - 2.7
     - x = 2.46 + 2.7k (76 straps)
     - x = 2.652 + 2.7k (76 straps)
     - core
   * - M2, M1
     - horizontal
     - 0.018
     - 0.54
     - on alternate row boundaries
     - on the others
     - core rows

The partition's core starts 2.16 um inside its outline. In the mirrored copies
a strap at y in the partition lies at y0 + 131.76 - y in the top, where y0 is
the bottom of the outline in the placement table. The M5 pitch is half the
kit's, because the lane region draws the highest current density, as the
specification explains.

Where the levels meet
~~~~~~~~~~~~~~~~~~~~~

The partition's M6 straps are its supply pins, and nothing of the top reaches
below M6 inside a partition. Over each partition the top lays the M7 straps
of the partition grid, which the top's grid script builds for every
``cws_partition`` instance. Of its 162 straps of each net, 159 cross the 24
M6 pins of that net and drop a V6 array onto each, which gives 3,816
connections for each net and partition. All of them have six cuts except the
24 VSS arrays at the east end of the pins, where the last strap overlaps the
pins by 0.172 um and has three. Upward, the partition grid's straps meet the
33 VSS and 11 VDD M8 straps that cross the partition. The top's own M7
straps stop at the partitions and land on the top's M6 straps in the spine.
The spine's M5 and M6 straps stop 2 um short of every partition, so that the
partitions' M5 signal pins can be reached from the spine, and the spine's M5
straps drop onto the M4 supply stripes of the codebook SRAMs.

.. list-table:: Via stacks, from the bumps down
   :header-rows: 1

   * - cut
     - joins
     - array at each crossing
     - crossings on each net
   * - V8
     - M9 to M8
     - 17 x 18 cuts of 40 nm at 0.114 um pitch
     - 2,117 (VDD) and 5,696 (VSS), every crossing of an M9 and an M8 strap of one net
   * - V7
     - M8 to M7
     - 26 x 7 cuts of 32 nm at the kit's 0.078 um pitch
     - 1,782 (VDD) and 5,346 (VSS) over each partition, and 1,987 (VDD) and 6,452 (VSS) in the spine and channels, of which 525 are cut short at the ends of the spine's VSS straps
   * - V6
     - M7 to M6
     - 3 x 2 cuts of 32 nm on a partition's pin and 7 x 2 on the spine's M6, 0.08 um along the M7 strap and 0.34 um across it
     - 3,816 on the pins of each partition, and 4,542 (VDD) and 4,508 (VSS) in the spine
   * - V5
     - M6 to M5
     - 8 x 3 cuts of 24 x 32 nm in the spine, two bars of 24 x 288 nm inside the partition
     - 1,380 in the spine and 1,824 inside each partition
   * - V4, V3, V2 in the spine
     - M5 to M2, stacked through M4 and M3
     - one bar of 216 x 24 nm, four cuts of 18 x 24 nm and six cuts of 18 nm
     - every crossing of an M5 strap and an M2 rail of one net, 10,812
   * - V4, V3, V2 in the partition
     - M5 to M2, stacked through M4 and M3
     - two, two and three cuts of 18 to 24 nm
     - every crossing of an M5 strap and an M2 rail of one net
   * - V1
     - M2 to M1
     - 18 nm cuts every 36 nm
     - along every rail
   * - V4
     - M5 to M4
     - two bars of 216 x 24 nm
     - the SRAMs' M4 supply stripes under the M5 straps, 981 (VDD) and 990 (VSS)

The V8 and V6 arrays use pitches of their own because the default V8 array
broke the cut rules in the layout and the default V6 pitch left cuts 34 nm
apart, under the rule deck's 45 nm.

Current
~~~~~~~

The straps are sized for static drop, and their current follows from the
power. Run t07's layout draws 232 mW at TT (0.7 V) over the sustained run's
steady state, in which every partition searches 8x8 blocks while the next
ones load. That is the peak load. The figure comes from t07's sign-off power
run, which counts each partition copy with the power of the partition's own
sign-off run (52.7 mW, p05), and it is an estimate because it rests on the
typical-only SRAM views and on the partitions' views. Run t03's layout gave
231.2 mW the same way. The drop budget applies at 1.25 times this load, so
the table gives both.

The figures assume that the bumps of a net share its current evenly. They
are worked out as follows:

- Each bump takes the net's current over its 35 (VDD) or 28 (VSS) bumps.
- The bump's current enters the five M9 straps under its pad in equal parts
  and leaves each of them north and south, so no section of those straps
  carries more than a tenth of the bump's current. The other 11 straps of
  the group, which take some of it over M8, are left out.
- It passes down to the M8 straps of its net within 25 um north and south,
  about four of VDD and twelve of VSS. The five straps under the pad meet
  them in about 21 (VDD) or 62 (VSS) V8 arrays of 306 cuts, which share the
  bump's current evenly.
- The M8 straps carry it east and west, half each way from the column, over
  the 4.2 (VDD) or 12.5 (VSS) straps of the net in the row's 50 um.
- A partition's current enters over the 159 M7 straps of each net in its
  partition grid that cross its pins. M8 feeds each VDD strap every 12 um
  and each VSS strap at least every 6 um, so a section of M7 carries at most
  half of what its strap delivers along that length.
- Each partition's current passes its 3,816 V6 arrays on each net, which
  hold 22,896 cuts on VDD and 22,824 on VSS.

.. list-table::
   :header-rows: 1

   * - figure (estimate)
     - peak load
     - 1.25 times peak load
   * - power
     - 232.0 mW
     - 290.0 mW
   * - current on each net
     - 331.4 mA
     - 414.3 mA
   * - each VDD bump
     - 9.47 mA
     - 11.84 mA
   * - each VSS bump
     - 11.84 mA
     - 14.80 mA
   * - M9 strap section, VDD
     - 0.95 mA, 0.47 mA/um
     - 1.18 mA, 0.59 mA/um
   * - M9 strap section, VSS
     - 1.18 mA, 0.59 mA/um
     - 1.48 mA, 0.74 mA/um
   * - M8 strap, VDD and VSS
     - 1.14 and 0.47 mA, 0.57 and 0.24 mA/um
     - 1.42 and 0.59 mA, 0.71 and 0.30 mA/um
   * - V8 cut under a pad, VDD and VSS
     - 1.49 and 0.62 uA
     - 1.86 and 0.77 uA
   * - each partition, on each net
     - 75.3 mA
     - 94.1 mA
   * - M7 strap over a partition
     - 0.47 mA in all, 0.022 mA in a VDD section, 0.040 mA/um
     - 0.59 mA in all, 0.027 mA in a VDD section, 0.050 mA/um
   * - V6 cut on a partition's pin
     - 3.3 uA
     - 4.1 uA

The kit gives no limit to compare these with. ASAP7's technology LEF has no
``DCCURRENTDENSITY`` (or AC current density) on any layer, and its design rule
manual gives geometric rules only, so no current-density limit is checked
here. The figures are for the chip's own process limits. Even sharing
understates the bumps nearest the middle of the spine, where the partitions'
clock branch buffers and the codebook SRAMs draw most. It also spreads a
partition's current over its pins, as its cells draw it. The sign-off drop
analysis instead draws each partition's current at one column in its middle
(x = 107.136 and 324.432 um) on its M6 pins, so there the M7 straps and V6
arrays next to that column carry far more than the table gives. That
analysis writes the current of every grid segment with its run but does not
judge it. The final run's tables give the real peak for each strap and
should replace the figures above.

VSS has four columns against five for VDD, so each VSS bump carries 1.25
times the current of a VDD bump. The middle of the spine also lies under a
VDD column (x = 216 um), with the nearest VSS bumps 50 um away on either side.
Run t03, whose drop analysis drew the top's own cells only, found its worst
drop there on both nets, and VSS worse.

Drop budget
~~~~~~~~~~~

The static drop budget is 3% at 1.25 times the peak-load power. Drop is
linear in the current, so that is 2.4% at peak load, shared as 1.6% in the top
(11.2 mV of 0.7 V) and 0.8% in each partition (5.6 mV).

.. list-table::
   :header-rows: 1

   * - level
     - share at peak load
     - at peak load (estimate)
     - at 1.25 times peak load (estimate)
     - run
   * - top on t07's grid
     - 1.6%
     - VDD 2.83%, VSS 3.95%
     - VDD 3.54%, VSS 4.93%
     - t07, sign-off
   * - top on t08's grid, at the partitions
     - 1.6%
     - VDD 0.77% (5.4 mV), VSS 1.38% (9.7 mV)
     - VDD 0.96%, VSS 1.73%
     - grid analysis on t07's placement, not a sign-off figure
   * - top on t08's grid, worst spot
     - 1.6%
     - VDD 1.24% (8.7 mV), VSS 1.71% (12.0 mV)
     - VDD 1.55%, VSS 2.14%
     - grid analysis on t07's placement, not a sign-off figure
   * - top on t08's grid, routed
     - 1.6%
     - 1.38% (9.68 mV) on the worse net
     - VDD 1.07%, VSS 1.73% (top alone)
     - t10, t16 and t20, sign-off and ``scripts/ir_maps.py``
   * - partition
     - 0.8%
     - 0.34% (2.36 mV) on the worse net
     - VDD 0.38%, VSS 0.42%
     - p03

The top's figures of t03 and t06 (about 1.8% on VSS, at the partition clock
feed in the middle of the spine) drew the top's own 20 to 21 mW alone,
because the partition's sign-off run was not in the build folder that they
were judged in, and sign-off counts a partition's power only from such a run.
Run t07 is the first with the partitions' 52 mW each. Sign-off draws each
partition's current at one column in its middle, and there t07's grid (M7
pairs every 10.8 um, M8 pairs every 8 um, one M9 strap every 10 um and one
feed strap under each pad) dropped 27.6 mV on VSS and 19.8 mV on VDD, more
than twice the top's share on VSS.

The grid described above was sized with a grid analysis on t07's placement.
For it, t07's routed database had its grid taken out and built again by
``flow/cws_top/pdn.tcl``, and OpenROAD's ``analyze_power_grid`` solved it
with the instance powers, layer resistances and feed points of sign-off. The
table below gives the steps on the way from t07's grid, each judged this way
and each added to the ones above it.

.. list-table:: Steps to t08's grid, VSS drop at the partitions at peak load
   :header-rows: 1

   * - change to the grid
     - VSS drop
   * - M7 every 2.16 um
     - 2.75%
   * - M8 straps of 2 um every 3 um, nets alternating
     - 2.30%
   * - M7 every 1.62 um
     - 2.06%
   * - M8 in the pattern VSS, VSS, VDD
     - 1.67%
   * - M9 in groups of 16 under the bump columns
     - 1.60%
   * - feed points on the five straps under each pad
     - 1.47%
   * - M8 in the pattern VSS, VSS, VSS, VDD (t08's grid)
     - 1.38%

On t08's grid both nets are within the top's share at the partitions.
The worst spot on both nets is elsewhere, at a row end beside codebook
SRAM 0 (x = 206.6, y = 178.2 um), where the partition feed's branch buffer
and a sequencer clock leaf buffer stood. The rails of such a row end are fed
from one side only, and there VSS is 0.11% over the share. The clock step
now moves every clock buffer at least 3 um off the row ends beside the SRAMs
(``clear_row_ends`` in ``flow/cws_top/clock_feed.tcl``), which t07's
placement does not have. All of these figures are estimates on t07's
placement. The sign-off runs on this grid (t09, t10, t16, t20 and t21) read 1.38%
(9.68 mV) at peak load, within the top's 1.6% share, in line with the
estimate.

IR maps
~~~~~~~

The maps show each level's static drop at 1.25 times peak load, from the
sign-off runs of the signed-off ``make signoff``, p11 (partition) and t20
(top, on the grid described above); the release run p12 and t21, built
from an empty build folder, drew the same maps byte for byte, and t10 and
t16 gave the same figures to within 0.01 mV.
At the top, each partition's own worst drop is added to the top's drop at the
partition's terminal. That is an estimate: a flat analysis would solve both
grids together, so that the partition's current spreads over its M6 pins as
its cells draw it, and would give a lower peak at the partitions' middles and
a higher one wherever the partition's own hot spot lies under a weak part of
the top's grid. The SRAM views are typical-only, so all figures are
estimates. At peak load, sign-off reads 1.38% (9.68 mV) on the top's grid
against its 1.6% share (t16, t20).

.. list-table::
   :header-rows: 1

   * - level and net
     - worst instance
     - drop at 1.25 times peak load
     - run
   * - partition VDD
     - ``clkbuf_2_3_0_stage_clk[2]``
     - 2.68 mV (0.38%)
     - p11
   * - partition VSS
     - ``clkbuf_2_3_0_stage_clk[2]``
     - 2.96 mV (0.42%)
     - p11
   * - top VDD
     - ``clkbuf_1_0_0_clk_repeater_7_repeater_18``; ``u_partition3`` with the partition's own
     - 7.49 mV (1.07%), 9.43 mV (1.35%) with the partition's own
     - t20
   * - top VSS
     - ``u_partition2``
     - 12.10 mV (1.73%), 15.06 mV (2.15%) with the partition's own
     - t20

The maps below are the top's of t20 and the partition's of p12, which
``scripts/ir_maps.py`` wrote to ``build/ir_maps`` in the release build of p12
and t21. Both are at 1.25 times peak-load power, and because that power
rests on the typical-only SRAM views, the maps are estimates. Every instance
that draws current is painted with its own drop, the die and the macros
(SRAMs, and at the top the partitions) are outlined in white, and a white
cross marks the worst instance. Full scale is the level's share at 1.25 times peak load,
1.0% of 0.7 V (7.0 mV) for the partition and 2.0% (14.0 mV) for the top, and
a drop above it is drawn magenta. The partition's maps show its own grid
alone, without the top's drop at its terminal. The run is not written on
these maps, because ``make signoff`` runs the script without ``--run``.

.. list-table::
   :header-rows: 1

   * - top, run t20
     - partition, run p12
   * - .. image:: ../runs/pictures/ir_cws_top_VDD_t20.png
          :alt: VDD drop of cws_top at 1.25 times peak load, run t20
     - .. image:: ../runs/pictures/ir_cws_partition_VDD_p12.png
          :alt: VDD drop of cws_partition at 1.25 times peak load, run p12
   * - .. image:: ../runs/pictures/ir_cws_top_VSS_t20.png
          :alt: VSS drop of cws_top at 1.25 times peak load, run t20
     - .. image:: ../runs/pictures/ir_cws_partition_VSS_p12.png
          :alt: VSS drop of cws_partition at 1.25 times peak load, run p12

Port budgets
------------

Every budget counts from the mean clock arrival at the registers of the
level that states it, with a ``BUFx4_ASAP7_75t_R`` driver and a 10 fF load on
every port. Each level times its side of a boundary against the cycle less
the 27 ps setup uncertainty, so the shares across a boundary add up to 865 ps
of the 892 ps ``clk`` cycle (9,973 ps of the ``pclk`` cycle). The launching
register's clock-to-output and the capturing register's setup fall within
the shares of their own sides. Minimum delays are 0 at both levels, the
earliest a register on the other side can launch or capture.

The table gives each share in ps. The outside budget and the spine's share
make up the partition's input or output delay, and the partition keeps the
rest. For the partition's own pins the spine's share is the partition's
delay, and it holds the spine register's clock-to-output (about 95 ps at SS)
or setup (about 40 ps).

.. list-table::
   :header-rows: 1

   * - ports
     - outside the block
     - spine
     - partition's input or output delay
     - inside the partition
   * - ``s_axis_tdata``, ``tuser``, ``tlast``, ``tvalid`` (in)
     - 400
     - 465
     -
     -
   * - ``s_axis_tready`` (out)
     - 400
     - 465
     -
     -
   * - ``m_axis_tready`` (in)
     - 360
     - 505
     -
     -
   * - ``m_axis_tdata``, ``tvalid`` (out)
     - 360
     - 505
     -
     -
   * - partition ``load_*`` and ``rst_n`` (in)
     -
     - 360
     - 360
     - 505
   * - partition ``search_*`` (in)
     -
     - 360
     - 360
     - 505
   * - partition ``wedge_mask`` (in)
     -
     - 540
     - 540
     - 325
   * - partition ``result_*`` (out)
     -
     - 400
     - 400
     - 465
   * - ``scan_in[31:0]`` to the partitions' ``scan_in``
     - 200
     - 160
     - 360
     - 505
   * - ``scan_out[31:0]`` from the partitions' ``scan_out``
     - 200
     - 200
     - 400
     - 465
   * - ``scan_in[37:32]``, ``scan_out[37:32]``
     - 200
     - 665
     -
     -
   * - ``apb_*``, ``scan_in[39:38]``, ``scan_out[39:38]`` (``pclk``)
     - 5,000
     - 4,973
     -
     -

In functional mode the scan ports carry no data, but the scan flip-flops' SI
checks stay active, so the chain ends keep real budgets. Chains 0 to 31 pass
from the block's ports straight to the partitions' pins with buffers only,
which is why their outside budget is 200 ps and not the stream's 400. Run t03
was timed with 400 ps on those ports, and flat timing then found the chain
ends through the east partitions 69.9 ps short at SS. The budgets above have
been in the top's functional constraints since then, and every routed run
after t03 has timed them, the signed-off runs included, such as t21 (the
release 1.2 sign-off).

The resets are asynchronous. The assertion of ``rst_n`` is bounded by one
``clk`` period to every register it reaches, and by one period to
``s_axis_tready`` and ``m_axis_tvalid`` through the core reset synchroniser,
so the partner sees both low at its next edge. ``presetn`` is bounded the
same way by one ``pclk`` period, including ``apb_pready``.

In shift mode both clocks run at 10 ns. The block gives its scan ports
2,000 ps outside, and the partition's shift constraints allow 3,000 ps before
its ``scan_in`` pins and after its ``scan_out`` pins, which leaves the spine
1,000 ps of wire each way and the partition 6,973 ps. The stream and APB ports
keep their functional budgets.

Timing models
-------------

The partition's timing views are written from its database by OpenROAD's
``write_timing_model``, one corner a session: slow (SS, 0.63 V) and fast (FF,
0.77 V) for the top's flow, and typical (TT, 0.7 V) for sign-off's power and
constraint checks. With two corners in one session the writer gives every
corner's view the slow clock-to-output, which would hide hold at the top. The
abstract (``cws_partition.lef``) is written in the slow session, with every
layer that the partition uses blocked over its outline.

The views are written from the partition's functional SDC with its port
driving cell taken out. The writer counts a port's driving cell into every
arc from that port (about 25 ps at the clock), and the top times its own
driver into the pin anyway. A routed partition is read with its extracted
parasitics and its built tree, so the arcs count from the tree's mean
arrival, and the source latency is set to 0. The top is floorplanned and
placed on views of the placed partition, builds its clock tree and routes on
views of the routed partition, and is judged by sign-off on the views of the
partition after its closing ECO, which adds only buffers inside. All three
carry the same abstract, which blocks every layer that the partition uses
over its whole outline, and the flow stops if they differ.

The writer makes every setup and hold arc a single value with no slew index,
so the slew at which it is measured must be chosen. At SS a setup value grows
by about 0.3 ps for each ps of input slew (31 ps at 100 ps), and a hold value
falls by about as much. The data ports are therefore given an input
transition of 100 ps for setup and 5 ps for hold, and every data pin of the
views carries ``max_transition : 100``. The top's repair and sign-off then
hold every partition pin to the slew that its setup arcs assume, and the hold
slew lies below the smallest that the top gives (14 ps at SS and 7 ps at FF
on t04 after global route). Both ends make the arcs pessimistic wherever the
top's edge is faster (setup) or slower (hold) than these.

The writer also times every arc from an ideal edge at the clock pin, while
the top's feed gives the partition pins 22 to 28 ps at SS and 13 to 18 ps at
FF on t06, which delays the partition's tree by about 3.5 ps at SS. The
script measures the check and clock-to-output arcs again at clock edges of
0, 30 and 60 ps and indexes them by the clock pin's transition, so that the
top looks its own edge up.

The partition's design-wide 5% derates and the 10% on its bank SRAMs stay in
the session, but ``write_timing_model`` sets every derate aside while it
measures, and the top's derate on cell delays never reaches a check arc. The
script therefore measures each setup and hold arc again as the writer does,
from an input delay of 0 with the derates on, and writes that value over the
writer's. Measured without the derates, the same method gives the writer's
values to 0.001 ps. The derates add 9 to 24 ps to a check at SS and 5 to
13 ps at FF. The clock-to-output arcs (below) are measured without derate and
the clock tree path arcs are left as the writer makes them. The top's own 5%
on cell delays derates them like any cell arc, late on the late arc and
early on the early one, so the top sets no derate of its own on the
partition instances. A derate of 1.0 there would remove the only derate that
these arcs get.

``write_timing_model`` writes one clock-to-output arc for each output, from
the latest arrival at the pin, which hold at the top then uses as well. It
puts the top's load on the output net's driver inside the partition as a
lumped capacitance, gives the pin the driver's own slew, and declares the
partition's net as the pin's capacitance. Timed through those views, t06's
top read the outputs up to 27.2 ps optimistic on setup and 16.5 ps on hold
at SS and 73.1 ps on setup at FF against flat timing
(``scripts/view_timing.sh``). Besides the ideal clock edge, two effects
account for it:

- Early arrivals are earlier than late ones even without derates, since the
  library's pin capacitances carry a range. At SS, from an ideal edge, the
  tree reaches ``result_cost_o[3]`` 238 ps after the clock pin early and
  254 ps late, and the early arc of ``result_cost[3]`` is 21 ps below the
  late one.
- The scan_out nets run through up to 2.5 kohm of wire between their driver
  and the pin. At SS, 40 fF on ``scan_out[7]`` delays the pin by 99 ps over
  no load and gives it a 499 ps edge, where the writer's arc gives 18 ps and
  81 ps. At FF the writer's view gave ``u_partition1/scan_out[7]`` a 23 ps
  edge where the flat net delivers 360 ps at the top's first buffer, and
  74 ps more slack.

The script therefore measures every output again at the pin, for each clock
edge and for loads of 1 to 80 fF hung on the pin, late and early, without
derates, and writes two arcs for it: the late one for setup and the early one
for hold. Liberty has no early and late tables within one timing group, and
OpenSTA keeps only the first of two groups alike, so the two arcs sit in the
modes ``late`` and ``early`` of the mode definition ``arrival``. With no
``set_mode`` the reader times both and takes the later arc for setup and the
earlier for hold. OpenSTA, which sign-off uses, is the only reader that these
views have been tried with. A reader that enables one mode at a time must
time both. The tables hold the partition's own net, so the output
pins carry no capacitance, and the load index is what the top hangs on the
pin. The top's own wire from the pin is timed by the top on its parasitics,
driven by the arc. OpenSTA reduces a net's parasitics once, with the port
load of that time, and a later ``set_load`` does not reach them, so the
session reads the partition's parasitics again after each load. Measuring
at three clock edges and seven loads takes the views from about 4 to about
15 minutes a corner.

On p05's partition alone, each view's setup arcs equal the partition's own
derated timing at 100 ps. Against that timing at the slews that the t04 top
gives after global route, held to 100 ps, no view is optimistic. The setup
arcs are pessimistic by up to 23 ps at SS and 18 ps at FF, on ``load_*``
pins with fast edges, and the hold arcs by 3 to 27 ps at SS and 1 to 19 ps at
FF for edges between the top's smallest and 100 ps. Before these changes the
views were up to 54 ps optimistic on setup and 14 ps on hold at SS against the
same held slews, and up to 117 ps on setup against the slews as t04 gives
them.

With views written this way from t06's partition after its closing ECO,
t06's routed top reads its partitions' outputs between 1.9 ps optimistic and
1.5 ps pessimistic against flat timing (``scripts/view_timing.sh``, SS and
FF). The inputs read 15.9 to 24.8 ps pessimistic on setup and 1.0 to 7.4 ps
pessimistic on hold, from the held data slews above. t06 itself was judged
on the writer's views.

The partition's clock insertion delay at each corner, which the top balances
the spine against, is the minimum and maximum clock tree path of that
corner's view (rising edge at the clock pin). From the views of p05's
database:

.. list-table::
   :header-rows: 1

   * - corner
     - minimum clock tree path
     - maximum clock tree path
     - middle, which the top balances against
   * - SS
     - 176.6 ps
     - 301.0 ps
     - 238.8 ps
   * - TT
     - 139.9 ps
     - 228.0 ps
     - 184.0 ps
   * - FF
     - 118.8 ps
     - 186.8 ps
     - 152.8 ps

The flow writes these views for the partition only. It does not write a
timing model or an abstract of ``cws_top`` itself yet.

Estimates
---------

Both SRAM Liberty files of the kit (``fakeram7_64x256`` in the partitions and
``fakeram_256x128`` in the codebook) are typical only and serve every corner.
Every figure that rests on them is an estimate:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - whole-design power at peak load
     - 231.2 mW
     - t03 (power on p04's partitions)
   * - partition power at peak load
     - 52.7 mW (24.9 mW of it in the SRAMs in p03)
     - p04, p03
   * - SRAM power at full rate
     - 4.005 mW each 64x256, 5.005 mW each 256x128
     - p04, t03
   * - bump, strap and via currents
     - the current table above
     - derived from t07
   * - static drop at both levels
     - the drop table above
     - t07, grid analysis on t07's placement, p03
   * - paths through an SRAM at SS and FF
     - timed on the typical arcs with 10% derate either way
     - every routed run

The port budgets and the partition's port arcs pass through no SRAM,
because every functional pin of the partition is registered at the pin.

Test
----

``scan_mode`` and ``scan_en`` must be high in shift, and both are low in
functional mode. There are 40 chains (``scan_in[39:0]`` to ``scan_out[39:0]``):
chains 0 to 31 run through the partitions, 32 to 37 through the top's ``clk``
registers and 38 to 39 through its ``pclk`` registers. Each chain stays in one
clock domain. ``scan_en`` is also the clock gates' test enable.
