Outline at 62% utilization
==========================

The specification asks for 62% utilization at about 1.2:1, wider
east-west, and the locked limits now bound the die at 59,300 um2. The old
outline (core 266.976 x 222.480 um, die 60,459 um2) came from the routed
area at RTL freeze and gave 60.7% on run ``final-416-freeze-12``. We sized
the core from that run's routed area (36,044 um2 of cells, taps and
macros), then took the three RTL changes of the closure pass (the packet
finish across a core reset, the lookup turns and the follower capture)
through the flow at the new outline and checked that the area still gives
62%.

Derivation
----------

Run ``R3`` (the committed flow at ``ce0ccec``)
is the first layout of the changed RTL. After routing and the ECO its
cells and taps take 20,797 um2 and the macros 15,239 um2, together
36,036 um2 (``make utilization``). At 62% that needs 58,123 um2 of core,
264.1 x 220.1 um at 1.2:1. On the site grid (0.054 um sites, 0.270 um
rows) this is 4,891 sites by 815 rows, a core of 264.114 x 220.050 um
(58,118 um2), the outline already set. With the 1.08 um margin the die is
266.274 x 222.210 um, 59,169 um2, under the 59,300 um2 limit.

The macro rows, the strips and the pin edges fit: ``flow/macros.tcl``
needs a core of at least the strips plus the macro rows and channels, and
the floorplan keeps 28.6 um of width and 18.1 um of height to spare. The
floorplan rules (``make floorplan-rules``) pass on ``R3``: macros in
R0 or MY inside the core, no overlap, no cell in a keep-out, every pin on
its edge and layer at the position of the pin table, aspect 1.200.

Utilization check
-----------------

The project's own check now holds the routed layout to 62% within half a
point (it allowed two before).

.. list-table::
   :header-rows: 1

   * - run
     - core, um
     - cells and taps, um2
     - macros, um2
     - utilization
     - check
   * - ``O1``
     - 266.976 x 222.480
     - 20,688
     - 15,239
     - 60.5%
     - FAIL
   * - ``R3``
     - 264.114 x 220.050
     - 20,797
     - 15,239
     - 62.0%
     - pass

``O1`` is the same commit with only the two core sizes in
``flow/settings.tcl`` set back to the old outline, taken through the flow
to the final database. ``make utilization`` printed::

    core 266.98 x 222.48 um = 59397 um2
    standard cells 20688 um2, macros 15239 um2
    utilization 60.5%, target 62% within 0.5 points: FAIL

and on ``R3``::

    core 264.11 x 220.05 um = 58118 um2
    standard cells 20797 um2, macros 15239 um2
    utilization 62.0%, target 62% within 0.5 points: pass

The check's self-test case, a layout at 61.3%, also fails as it must
(``make layout-targets-selftest``, in CI).

Release layout
--------------

The congestion fix (``runs/congestion_1.rst``) reordered the port A macros
after this derivation. Its layout, run ``release-1``, routes in 35,899 um2
(20,660 um2 of cells and taps), 61.8% of the same core, and passes the
check. We kept the outline, since 61.8% lies within the check's half
point of 62%.

Not checked
-----------

- ``O1`` kept the pin table, whose positions were set for the
  new outline, so its timing (placement WNS -27.4 ps, +8.3 ps after the
  ECO) is not a fair comparison of the two outlines and is not used.
