Scan order after the clock tree
===============================

The RTL with port A's deferred successor (commit ``3ece362``) routed at 62.6% of the core with the flow unchanged (run ``r7``), over the utilization band of 62% within half a point.
The band had been met by 0.005 point only (run ``r4``), so the cells that the mend and its timing repair add had no room.

Cause
-----

We counted the cells of the final DEF of ``r4`` by kind.
The hold cells were the largest group that the netlist does not need: 11,304 HB1 cells (659 um2) and 1,247 larger ones.
Following each hold cell to the pin that it feeds, 6,050 chains of them end on a scan input, and most of the rest on a D pin.

The chains were stitched by location after global placement, before a clock tree exists, so a shift hop knows nothing of the leaf clock nets.
On the final netlist of ``r4``:

==========================  ======  =====================  =================
Shift hop                   Hops    Hops with delay cells  Cells on the hops
==========================  ======  =====================  =================
within one leaf clock net   8,707   50                     81
across two leaf clock nets  22,831  6,254                  7,819
==========================  ======  =====================  =================

A hop across two leaf nets sees their skew, and the hold repair at FF pays for it with delay cells, about 450 um2 or 0.8 point of utilization.

Fix
---

``flow/scan_reorder.tcl`` runs in the clock tree stage, after the tree and before the repairs.
It walks each chain from its ports and keeps its flops and both ends, so chain lengths, clock domains and the rule on the last flop are unchanged.
The inner flops are grouped by leaf clock net, the groups follow one another in the order in which the placed chain first reaches them, and each group keeps its placed order.
The last flop's group comes last.
Each scan input then moves to its new predecessor's output net, buffers left without a load are removed, and the chains are walked again.
The step stops on a break, a changed set of flops or an order other than the planned one, and writes ``build/flow/scan_chains_tree.order``.
``make scan-reorder-selftest`` opens one chain in a copy of the placed database, and the step stops at the break (``rejected as it must``).

Results
-------

The runs go to the final database with 8 threads.
``r7`` is the deferred successor with the flow unchanged, ``r8`` adds the scan order, and ``r9`` adds the early head on port A's selector (run record "Release waits at full rate"), which is the RTL and flow that run ``signoff-7`` signed off (run record "Layout and sign-off of full-rate reads and the scan order").
Slack and hold are the flow's own, from the final stage's summaries.
The hops of ``r7`` are those that the step of ``r8`` found before it ran, on the same placement.

===========================================  ===========  ===========  ===========
Figure                                       r7           r8           r9
===========================================  ===========  ===========  ===========
shift hops across leaf nets                  22,962       5,292        4,787
instances at the final stage                 131,053      125,976      126,642
cells and taps (um2)                         21,134       20,845       20,887
utilization                                  62.6%        62.1%        62.2%
setup, functional, SS (ps)                   +3.0         +6.4         +17.1
hold, functional, FF (ps)                    +4.0         +6.4         +6.3
hold, shift, FF (ps)                         +4.0         +6.4         +4.6
===========================================  ===========  ===========  ===========

In ``r9`` the HB1 cells fell to 7,025 (410 um2) from 11,304 in ``r4``, utilization is 62.159%, and the router left no violation.
Following every hold cell of the final netlists to the pins that it feeds (``r9`` counted on the netlist of ``signoff-7``, whose figures are those of ``r9``):

=================================  ======  ======
Hold cells that feed               r4      r9
=================================  ======  ======
scan inputs only                   7,710   1,115
D pins only                        3,800   5,718
both, or other logic               1,041   1,344
all                                12,551  8,177
=================================  ======  ======

The hold cells on D pins grew by 1,918.
We did not trace why.
One possible cause is that on ``r4`` some hold cells on a scan hop also delayed functional loads behind them, but the RTL and the clock tree changed between the two runs as well.
Scan shift passes all 16 chains on the final netlist of ``r8`` and ``r9`` (``make scan-shift`` with ``SCAN_NETLIST`` on ``6_final.v``), and the equivalence proof of the final netlist passes (33 s on ``r8``, 36 s on ``r9``).

The order costs scan wire.
Summed over the chains as Manhattan steps between flops, it grew from 45.9 mm in the placed order to 100.7 mm in ``r9``.
The global route's last round left 243 gcell edges over the adjusted capacity (112 in ``r4``), and the detailed route was clean.

A nearest-neighbour order (run ``r10``: from the current flop to the leaf group with the nearest flop, and through each group from flop to nearest flop) cut the scan wire to 73.7 mm with the same 4,788 hops across leaf nets.
It did not lower the global route's overflow (251 edges), its setup at SS was +9.4 ps, and its final shift hold at FF was -0.3 ps on an input path (``pb_wdata[101]`` into port B's W skid, not a chain hop), after the last ECO round had left it at +3.1 ps.
We kept the first order, whose layout met every mode and corner.

Not checked
-----------

- The scan wire of ``r9`` is twice that of the placed order, and the extra load sits on functional output nets of the flops.
  Its effect on power was not measured apart from the sign-off's figure.
- ``r7`` and ``r8`` were not taken to the sign-off, and their global route overflow was not kept.
