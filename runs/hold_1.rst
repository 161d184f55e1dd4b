Hold repair and its cell count
==============================

The runs here used the placement at 166 tracker entries with the macros on
the M4 tracks (see the routing record). Hold is repaired at SS in the clock
tree stage, at FF in a session of its own after the tree, and again at SS
and at FF on the global routes. Every repair sees the placement or
global-route estimate, so each keeps a margin for the wires still to come.
The routes moved FF hold down by 2 to 3 ps from the global route to the
extracted layout, and SS hold up by about 4 ps.

Where the cells go
------------------

After the first clean route (route-3) the layout held about 12,200 hold
cells, 11% of its instances. Each hold cell was followed down its chain to
the pin that the chain ends at. On the run below (hold-4) scan paths take
most::

    hold cells 11012 by final end: D 3153 SI 6853 macro 2 logic 1004

So 6,853 of 11,012 end at a scan input. The scan chains are stitched by
location, so most links are a QN wire of a few microns into the next flop's
SI pin. At FF, with the 10 ps hold uncertainty and the 5% derates on the
part of the clock path that two flops don't share, about 4,000 ends missed
by up to 21 ps after the tree, most of them such links. The SRAM inputs took
only a few cells, because their clock pins lead the registers.

What was tried
--------------

- hold-4. The delay cells (HB1xp67 to HB4xp67) were freed for hold repair.
  They are barred with the other narrow cells in ``flow/setup.tcl``. Most
  repairs then took HB1xp67 (0.216 um wide, against 0.27 for BUFx2). The
  margins were lowered at the same time.
- hold-5. No margin at FF after the tree, so that the repair on the global
  routes, which sees the wires, does more of the work.

+------------------------------+----------+----------+----------+
|                              | route-3  | hold-4   | hold-5   |
+==============================+==========+==========+==========+
| margin SS / FF after tree, ps| 5 / 6    | 3 / 4    | 3 / 0    |
+------------------------------+----------+----------+----------+
| margin SS / FF on routes, ps | 3 / 6    | 2 / 5    | 2 / 6    |
+------------------------------+----------+----------+----------+
| hold cells                   | 12,200   | 11,000   | 11,300   |
+------------------------------+----------+----------+----------+
| instances after routing      | 107,870  | 107,127  | 107,602  |
+------------------------------+----------+----------+----------+
| utilization after routing    | 64.9%    | 64.3%    | 64.4%    |
+------------------------------+----------+----------+----------+
| routed hold SS / FF, ps      | 22.4/4.4 | 20.2/2.3 | 22.1/5.9 |
+------------------------------+----------+----------+----------+
| routed setup WNS SS, ps      | +25.9    | +30.4    | +51.7    |
+------------------------------+----------+----------+----------+

The margin hardly changes the count. About 4,000 ends miss at FF whatever
is kept in hand, and each needs a cell or two. The flow keeps the delay
cells, margins of 3 and 4 ps after the tree and 2 and 6 ps on the global
routes, since 5 ps there left only 2.3 ps at FF after routing.

Change that would save most
---------------------------

The scan stitch could order each chain by the clock leaf that drives its
flops, so that consecutive flops share their clock path to the last buffer.
The derates and the common-path credit would then leave most links with
positive hold. That is a change to ``flow/scan_stitch.tcl``, which was not
tried here.

Not checked
-----------

These runs timed functional mode only. Shift mode has a record of its own.
Routed FF hold of 2 to 6 ps rests on the flow's own extraction. Sign-off
extracts again and may read a few picoseconds apart.
