Clock tree and the SRAM clock pins
==================================

The clock tree stage (``flow/cts.tcl``) builds one tree from the clk_core
pin at the south-west corner with SLVT buffers (BUFx4 to BUFx24), the clock
wires estimated on M5 and a skew bound of 30 ps. The two divider gates sit
three buffers below the root, on the trunk that also feeds the core tree, so
the clk_a and clk_b trees carry the gate delay and are balanced against the
core registers by the tree builder. Three runs decided how the 25 SRAM clock
pins join the tree, cts-1 and cts-2 on the placement at 170 tracker entries
and cts-3 on the one at 166. All figures are from ``flow/report_clocks.tcl``
and ``flow/report_crossing_skew.tcl`` on placement estimates, one corner a
session, without derates.

cts-1, SRAM pins hung on the nearest tree net
---------------------------------------------

The SRAM clock pins were taken off clk_core before the tree, so that the
builder could not give them a macro tree of their own, and each was hung
after the tree on the net whose arrival came nearest 50 ps ahead of the
register mean, through a buffer beside the macro. The nearest nets were
leaf nets, and eight taps landed on one of them (``clknet_leaf_28``). The
extra load held those leaves back::

    clk_core      20961     315.8     368.8    53.0             380         60  pass
    macros           25     290.3     346.0  (SRAM clock pins, not judged)

The tree itself had been 28.5 ps of skew before the taps. SRAM leads came
out between -21 and +37 ps, so half the macros were clocked after their
registers.

cts-2, taps on nets above the leaves
------------------------------------

The taps were limited to two a net and to nets above the leaves, and six
candidates were tried on each macro with the arrival measured. The branches
from those nets to the macros are long, and their load slowed whole
subtrees::

    clk_core      20961     316.7     385.6    68.9             380         60  FAIL

This run also added the hold repair at the fast corner in a session of its
own (``flow/hold.tcl``). With both corners loaded in one session the
timer had shown setup misses of 16 to 30 ps at SS and hold misses at FF that
the one-corner sessions did not show, so every corner is repaired and
reported alone.

cts-3, taps placed before the tree
----------------------------------

Each SRAM now gets its tap buffer beside its clock pin before the tree is
built. The builder balances the buffer with the registers, so the taps sit
in the register tree and near a leaf buffer. After the tree each tap is
tried on its leaf net and the two nets above it, and stays where the pin
comes nearest 50 ps ahead of the register mean. The branches are short and
the register arrivals hardly move.

+-----------------------------------+----------+----------+----------+
| SS, placement estimate            | cts-1    | cts-2    | cts-3    |
+===================================+==========+==========+==========+
| clk_core insertion, ps            | 368.8    | 385.6    | 345.3    |
+-----------------------------------+----------+----------+----------+
| clk_core skew, ps                 | 53.0     | 68.9     | 39.7     |
+-----------------------------------+----------+----------+----------+
| clk_a / clk_b skew, ps            | 17 / 27  | 17 / 26  | 21 / 25  |
+-----------------------------------+----------+----------+----------+
| worst crossing pair, SS / FF, ps  | 28 / 28  | 46 / 36  | 36 / 34  |
+-----------------------------------+----------+----------+----------+
| SRAM lead on the register mean, ps| -21..37  | 8..87    | 26..48   |
+-----------------------------------+----------+----------+----------+

cts-3 passes every clock limit at both corners, and after routing too (see
the final record). It ran on a copy of the placement with the macros moved
onto the M4 tracks, as the routing record explains. The same stage on the
flow's own later placement gave 308.3 to 360.4 ps for clk_core at SS (52.0
ps of skew) and 203.4 to 232.4 ps at FF, also within every limit.

Not checked
-----------

- The SRAM lead is a target, not a limit. On later placements it spread
  from 2 to 50 ps, because the builder gathers the taps of several macros
  under one leaf and the nets above it are either too late or 70 ps too
  early. Hold repair added 2 to 64 cells at SRAM inputs, so the spread was
  accepted. Trying the nearest upper nets as well changed nothing.
- The ring clock mux output had no tree in cts-1 to cts-3 (152 registers on
  an OA222x2, 770 ps of slew). The stage now builds a tree on every clock net
  that a plain gate drives (see the final record).
