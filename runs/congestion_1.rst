Global route overflow at the port A macro rows
==============================================

Run R3 (``make gds`` at ce0ccec, 8 threads) routed the 62% outline with
317 gcell edges over the adjusted capacity at the first global route and
279 after the repair on the global routes. The detailed router still ended
with 0 violations.
We mapped the overflow with ``scripts/congestion_map.py`` (``make
congestion-map``) and found its cause in the order of the port A macros.
The overflow per layer below comes from the router's own table of the
first route; the split by region comes from the script on the report of
the repaired route, which holds 272 entries where the log counts 279.

Where the overflow was
----------------------

Of the 272 edges, 266 were horizontal. The map (``congestion_R3.png``, one
panel a layer) shows two groups:

- A band over the port A macros, 98 edges, 68 of them along the pin edge of
  bank 3 lane 0 (x 141 to 144 um). Over the macros M1 to M4 are obstructed,
  so M6 is the only horizontal signal layer there, and the global router
  gave it about 6 tracks a gcell. Its guides used 4 to 6 M6 tracks across
  the whole width of both rows and 7 at that pin edge.
- A cloud below the rows in the tracker's logic (x 120 to 200 um, y 20 to
  120 um), 154 edges on M2, M4 and M6. Most of its nets are local to the
  tracker's busy, head, class and complete logic, but a share crosses it
  from east to west.

The nets through the hot gcells showed why the rows were full. A lane's
write data goes to the same lane of all four banks, and its read data is
selected among them. With each bank on its own half of its row, lane l of
banks 0 and 2 stood about 100 um from lane l of banks 1 and 3. In R3, 617
of the nets at the port A macros (374 read, 243 write) spanned more
than 60 um, over the rows on M6 or around them through the tracker's logic.

We checked the two other suspects:

- Pins. A diagnostic run D1 placed the pins with the pin placer, as before
  ``flow/pin_order.csv`` existed (an uncommitted copy of the old
  ``flow/pins.tcl``). It had 261 and 219 edges, with the same two groups,
  so the pin table adds about 60 edges but does not cause the pattern.
- Placement density. The bins of the cloud held 36% to 65% cell area in
  R3 (10 um bins, 3_place.def), against 61% to 68% in the logic west of
  it, so the placer had already spread this logic.

Fix
---

``flow/macros.tcl`` now fills each facing pair with one lane of the row's
two banks, and keeps the check macros as the middle pair. The slots,
orientations and M4 track offsets of the macros are the same as before.
The four macros of a lane now share one channel across both rows, and in
run F2 (R3 copied, then ``make route`` from the floorplan) only 179 nets at
the port A macros span more than 60 um, most of them write data from the
response ingress and the banks' address and enables, which now run along
the row. The floorplan section of the specification says the same.

A first attempt, F1, kept the floorplan and gave M6 a layer adjustment of
0.10 instead of 0.25. Its global route had only 4 and 2 edges over
capacity, but the router reported 3.5% of the die above what the detailed
router can fill (R3: 0.1%), and setup after the detailed route fell from
-12.8 to -56.4 ps. The change only hid the demand, so it was dropped.

Results
-------

+-------------------------------+--------+--------+--------+--------+
|                               | R3     | F1     | D1     | F2     |
+===============================+========+========+========+========+
| edges over capacity, first    | 317    | 4      | 261    | 68     |
+-------------------------------+--------+--------+--------+--------+
| edges over capacity, repaired | 279    | 2      | 219    | 45     |
+-------------------------------+--------+--------+--------+--------+
| die above detailed fill       | 0.1%   | 3.5%   | 0.4%   | 0.2%   |
+-------------------------------+--------+--------+--------+--------+
| routed wire, um               | 1221016| 1213791| 1165874| 1116405|
+-------------------------------+--------+--------+--------+--------+
| router violations             | 0      | 0      | 0      | 0      |
+-------------------------------+--------+--------+--------+--------+
| setup WNS, grt / route, ps    | +30.0 /| +29.7 /| +18.6 /| +44.1 /|
|                               | -12.8  | -56.4  | +26.9  | +37.7  |
+-------------------------------+--------+--------+--------+--------+
| hold WNS, grt / route, ps     | +17.8 /| +18.1 /| +16.0 /| +20.3 /|
|                               | +20.6  | +20.6  | +23.5  | +22.6  |
+-------------------------------+--------+--------+--------+--------+
| utilization at route          | 0.620  | 0.619  | 0.617  | 0.618  |
+-------------------------------+--------+--------+--------+--------+

R3 and F2 went on to the GDS. At the final stage (``6_final*.log``, same
SPEF at both corners) and in the project's clock reports on
``6_final.odb``:

+------------------------------------------+------------+------------+
|                                          | R3         | F2         |
+==========================================+============+============+
| setup WNS, SS functional, ps             | +6.2       | +37.7      |
+------------------------------------------+------------+------------+
| hold WNS, SS / FF functional, ps         | +20.6 / 5.8| +23.7 / 5.5|
+------------------------------------------+------------+------------+
| hold WNS, SS / FF shift, ps              | +8.3 / 5.8 | +7.5 / 5.5 |
+------------------------------------------+------------+------------+
| router and antenna violations            | 0 / 0      | 0 / 0      |
+------------------------------------------+------------+------------+
| clk_core skew / latest arrival at SS, ps | 57.4 /     | 45.4 /     |
|                                          | 335.8      | 361.8      |
+------------------------------------------+------------+------------+
| worst crossing skew, SS / FF, ps         | 38.3 / 28.3| 20.7 / 25.3|
+------------------------------------------+------------+------------+
| design area, um2                         | 36,036     | 35,898     |
+------------------------------------------+------------+------------+

The core tree of F2 arrives 26 ps later at SS than R3's, 18 ps inside the
380 ps limit.

Overflow of the first global route by layer, in tracks, from the router's
table:

+-------+------+------+------+------+------+------+-------+
| run   | M2   | M3   | M4   | M5   | M6   | M7   | total |
+=======+======+======+======+======+======+======+=======+
| R3    | 42   | 1    | 78   | 0    | 202  | 0    | 323   |
+-------+------+------+------+------+------+------+-------+
| F2    | 13   | 0    | 39   | 0    | 16   | 0    | 68    |
+-------+------+------+------+------+------+------+-------+

Edges of the repaired global route by region, from the script:

+-----------------------------------------------+------+------+
| region                                        | R3   | F2   |
+===============================================+======+======+
| over the port A macros, at their pin edges    | 98   | 0    |
+-----------------------------------------------+------+------+
| in the port A pin channels                    | 13   | 0    |
+-----------------------------------------------+------+------+
| tracker logic, x 120 to 200, y 20 to 120 um   | 154  | 43   |
+-----------------------------------------------+------+------+
| between the rows at the check macros          | 3    | 0    |
+-----------------------------------------------+------+------+
| east strip                                    | 4    | 1    |
+-----------------------------------------------+------+------+
| total                                         | 272  | 44   |
+-----------------------------------------------+------+------+

From the logs of R3 and F2 (``5_1_grt.log``)::

    R3  [INFO GRT-9010] 317 gcell edges exceed the adjusted capacity by 323 tracks; all have free tracks.
    R3  [INFO GRT-9011] Tightest area (143.6, 87.8) (145.9, 90.1) um: 106% of what detailed routing can fill; 0.1% of the die is above 100%.
    F2  [INFO GRT-9010] 68 gcell edges exceed the adjusted capacity by 68 tracks; all have free tracks.
    F2  [INFO GRT-9011] Tightest area (166.4, 94.6) (168.7, 96.9) um: 105% of what detailed routing can fill; 0.2% of the die is above 100%.
    F2  STAGE route wns_ps=37.7 tns_ps=0.0 hold_ps=22.6 instances=125785 utilization=0.618 core_um2=58118 slvt_share=0.080

What is left
------------

The 45 edges of F2 lie in the tracker's head-ready selection logic, which
spans all entries and is dense in short nets. Each exceeds its capacity by
one track (one edge by two), on edges of 11 to 24 tracks. The detailed router finished F2 with 0 violations,
so we take them as harmless at this size. Removing them would need a
change to that logic or more horizontal tracks there, and neither was
tried.

Not checked
-----------

- The split by layer in the script is an estimate. The report sums the
  layers of one direction, so the script gives each edge to the layers that
  its route guides use beyond their share. Its own capacity estimate is on
  average 5 tracks over the router's, and an edge can count on more than
  one layer.
- F1 and D1 stopped after the detailed route. F2 reached the GDS, but the
  sign-off command ran on it only with ``--early`` on its placed DEF (lock,
  placement, sdc, constrained and exceptions passed, SIGNOFF PARTIAL), so sign-off timing, static IR drop, DRC and LVS with the new
  macro order are unchecked. The floorplan rules passed on F2's placement.
- D1 ran on an uncommitted copy of the old pin script and is a diagnosis
  only.
