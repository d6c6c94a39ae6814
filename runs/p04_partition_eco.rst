p04: the partition's closing ECO on p03's routed database
=========================================================

``make -C flow partition-eco`` ran ``flow/cws_partition/eco.tcl`` on p03's
``6_final.odb`` as the flow variant ``eco``, and ORFS's final report and GDS
merge on its result. ``signoff run signoff/cws_partition.toml -D variant=eco
--record`` judged it. The database judged here came from the script's first
version; the script in the repository has two corrections found on it (see
the end), and has not yet been run through to a database.

Edits
-----

One round of edits, routed incrementally and extracted, then a hold repair
on the extracted parasitics, routed again:

- a ``BUFx2`` at the ``scan_in[7]`` pin, which the hold repair had left
  without a port buffer and which missed hold by 0.64 ps at SS;
- a ``BUFx2`` ahead of ``wd_in[255]`` of one bank SRAM (hold -3.06 ps at FF);
- a second buffer on the 83 um clock leaf along the pin edge, which takes
  the three far registers whose clock pins saw 73 ps at TT;
- ``AND2x4`` for the three ``AND2x2`` cells that drove 75 to 100 um across
  the SRAM channel (323 ps against the 320 ps slew limit).

The tool's own lines, from the same script's later run::

   [INFO FLW-0960] before: setup WNS 19.29 ps at slow; hold WNS 5.00 / 6.37 / -3.06 ps at slow / typ / fast
   [INFO FLW-0961] 6_eco_edits: 6 cells legalised, 15 nets to route again
   [INFO FLW-0960] after the edits: setup WNS 19.99 ps at slow; hold WNS 11.74 / 7.78 / 1.67 ps at slow / typ / fast
   [INFO FLW-0961] 6_eco_hold: 52 cells legalised, 104 nets to route again

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - p03
     - p04
   * - slack
     - hold -0.64 ps at SS, -3.06 ps at FF
     - met at every corner and mode (hold from +6.8 ps at FF)
   * - clocks
     - clock-pin slew 73.0 ps at TT against 60
     - passes
   * - electrical
     - 323.3 ps slew, ``scan_in[7]`` without a port buffer
     - passes
   * - routing
     - passes
     - fails: 16,367 ``Min_Area`` markers on M2 and 2,086 ``Corner_Spacing``
       on M3, among others
   * - lvs
     - passes
     - fails: 5 wire segments on M2 missing from the GDS

The ECO closed the timing and electrical misses and broke the routing. The
script wrote its database after the last extraction, and ``extract_parasitics``
drops the detailed router's patches (the min-area and corner fills) from
every wire, so the written wires lack them; sign-off's routing check notes
that no wire has a patch. Separately, the DEF writer draws each wire path as
one polygon and loses the end extension of a segment that is followed by a
stub shorter than the wire width, so five segments are missing from the GDS.

The script now writes its database before extracting, runs the detailed
router once more after the hold round so that the patches come back, and
copies such segments into the wire as patches, which DEF keeps as
rectangles. That run was started and stopped before it finished, for lack of
time in this pass, so the top (t03) is built on p04's database and GDS as
judged above, and these two items stand in ``signoff/pending``.
