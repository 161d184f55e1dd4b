Designed pin order at placement and global route
=================================================

The pins now come from the committed table ``flow/pin_order.csv``, which
chip integration receives as the hand-off pin order. Before, the pin placer
chose the order along each edge, so it changed with every run. We judged the
table against the placer's order on the same netlist, outline and settings:
run ``R3`` (the committed flow at ``ce0ccec``)
and run ``D1``, which differs only in
``flow/pins.tcl`` taken back to its version before the table
(``e55eb09^``). Both ran at 8 threads from the same synthesized netlist.

Port paths were timed at placement on each ``3_place.odb`` with placement
parasitics at SS, worst slack per interface (a timing session over the
placed database with ``find_timing_paths`` from the inputs and to the
outputs of each interface; the script was not committed).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - placer order (``D1``)
     - table order (``R3``)
   * - placement setup WNS, ps
     - -7.6 (a NoC input path)
     - +29.7
   * - NoC inputs / outputs, ps
     - -7.6 / +78.2
     - +59.2 / +29.7
   * - port A inputs / outputs, ps
     - +619.7 / +531.0
     - +638.9 / +668.5
   * - port B inputs / outputs, ps
     - +1,469.0 / +1,356.5
     - +1,320.7 / +1,311.2
   * - ring inputs, ps
     - +619.9
     - +504.1
   * - global route wire length, um
     - 1,430,072
     - 1,480,081
   * - first-route overflow, gcell edges
     - 27,314
     - 29,934
   * - final global-route overflow, gcell edges (after repair)
     - 261 (219)
     - 317 (279)
   * - area above 100% of what detailed routing can fill
     - 0.4% of the die
     - 0.1% of the die
   * - detailed-route violations
     - 0
     - 0
   * - setup WNS after detailed routing, before the ECO, ps
     - +26.9
     - -12.8 (one end)
   * - instances after routing, utilization
     - 125,489, 61.7%
     - 127,995, 62.0%

Every overflowing edge of both runs exceeds only the adjusted capacity
(the router keeps a quarter of the M2 to M7 tracks back), and the router's
own report says all of them still have free tracks.

What the table order does
-------------------------

- The NoC input paths, which set the placement WNS with the placer's
  order, gain 67 ps, because each response field now enters next to the
  response port registers in register order.
- The NoC outputs lose 48 ps but keep +29.7 ps, and port A's outputs gain
  137 ps. Port B and the ring have over 500 ps of slack either way.
- The wires grow by 3.5% and the repair adds about 2,500 cells, mostly
  buffers on the long bus runs, which brings the routed utilization from
  61.7% to 62.0%. The overflow count rises by 56 edges, while the area
  above what detailed routing can fill shrinks from 0.4% to 0.1% of the
  die. Neither run has a detailed-route violation.
- One clk_core end misses by 12.8 ps after detailed routing of
  ``R3`` and is mended by the first ECO round (+6.2 ps). The
  placer's order ends at +26.9 ps. A single end is within the spread
  between runs, so we don't count it against the table.

We keep the table, since chip integration needs a fixed order and its cost
in wire and cells is small.

Not checked
-----------

- The placer's order was not taken past detailed routing (no ECO, no
  sign-off timing).
- Both runs used one netlist and one seed, so the spread between seeds is
  not known.
