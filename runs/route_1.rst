Macro pin access in detailed routing
====================================

The routing stage (``flow/route.tcl``) routes globally on M2 to M7 with a
0.25 capacity adjustment, repairs setup and hold at SS on the global routes,
repairs hold at FF in a session of its own (``flow/hold.tcl``) and then
routes in detail. Three runs were needed before the router finished clean.
Each whole chain from the placed design to the routed one takes 3 to 4
minutes on 8 threads.

route-1, no access to any macro pin
-----------------------------------

On the placement of the flow at 170 tracker entries the global route passed
(101 gcell edges over their adjusted capacity, 99 of them on M6 in the pin
channel at (145, 131) um), but the detailed route stopped at once::

    [ERROR DRT-0073] No access point for u_buffer_a.g_bank\[0\].g_lane\[0\].u_data.u_macro/rd_out[0]
    (fakeram_256x64). 3356 pins have none ... 3356 pins of blocks lie on no track
    of their layer (place_macro puts them on tracks), or fixed metal shuts them in.

Every signal pin of the SRAMs is an M4 square of 24 nm at the macro edge,
centred 12 nm above a multiple of 48 nm from the macro origin. The M4 tracks
run at 12 nm plus multiples of 48 nm from the die origin, so a macro is on
track only when its y is a multiple of 0.048 um. The floorplan snaps macro y
to the 0.27 um row pitch. The rows stood at 131.22 and 89.10 um and the
bottom macros at 1.08 um, all off track by 12 to 36 nm.

route-2, macros on the M4 tracks
--------------------------------

A copy of the floorplan script, at 166 entries, snapped macro y to 0.048 um
(the bottom macros up to 1.104 um). The router then reached every pin and
ended with 267 violations, in two places:

- 256 on M4 along the east edge of the first tracker attribute macro
  (fakeregfile_128x64, MY, x = 104.598 um). There an M5 track crosses each
  pin, the router drops its via inside the pin, and the via's M4 end comes
  within the corner and end-of-line spacing of the VDD and VSS stripes that
  lie next to every pin of this macro. The other two attribute macros have
  no M5 track over their pins and were clean.
- 11, with 2 shorts, where the two port A macro rows touched. The 0.048 um
  snap put the lower row's top edge at the upper row's bottom edge
  (131.28 um), and the wires to the lower row's top pins ran into the upper
  macros.

route-3, a gap between the rows
-------------------------------

The lower row was put 0.48 um further down and the first attribute macro
0.054 um west, so that no M5 track crosses its pins. The router finished
with none::

    [INFO DRT-0199]   Number of violations = 0.
    FINAL router violations 0, antenna violations 0

+------------------------------+-----------+-----------+-----------+
|                              | route-1   | route-2   | route-3   |
+==============================+===========+===========+===========+
| gcell edges over capacity    | 101       | 57        | 90        |
+------------------------------+-----------+-----------+-----------+
| router violations            | stopped   | 267       | 0         |
+------------------------------+-----------+-----------+-----------+
| SS setup WNS after route, ps | -         | +24.8     | +25.9     |
+------------------------------+-----------+-----------+-----------+
| SS hold after route, ps      | -         | +24.1     | +22.4     |
+------------------------------+-----------+-----------+-----------+

Change needed in the floorplan
------------------------------

``flow/macros.tcl`` places the macros, so the fix belongs there:

- Snap every macro's y to a multiple of 0.048 um (or of 2.16 um to stay on
  the rows too), with the bottom macros at 1.104 um rather than 1.08 um.
- Keep a gap between the two port A rows. 0.48 um routed clean.
- For a fakeregfile_128x64 in MY, choose x so that (x + 8.324) mod 0.048
  lies strictly between 0 and 0.024 um, so that no M5 track crosses its pins.
  In R0 the same holds for (x - 0.012) mod 0.048.

Not checked
-----------

route-2 and route-3 ran on that patched copy of the floorplan, not on the
flow's own. The router's checker was the only DRC. KLayout's deck and the
sign-off command were not run. ASAP7's technology LEF has no antenna rules,
so the zero antenna count means nothing more. The global route still shows
its tightest gcells at the mouths of the SRAM pin channels (98 to 101% of
what the router can fill).
