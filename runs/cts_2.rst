Clock insertion of clk_core at the fixed outline
================================================

Run final-416-cg-3 had clk_core's latest register 385.5 ps from the clock
pin at SS after routing, 5.5 ps over the 380 ps limit. With the ring clock
mux built from named cells (an inverter and an AO22) the first run at the
frozen outline, final-416-freeze-1, was further off: 399.5 to 439.9 ps at
SS after routing. The experiments below were each a clock tree stage
(``flow/cts.tcl`` with one change) on one placement, and read at the tree
stage, on placement estimates at SS. The figures are the register arrivals
of clk_core as the stage prints them (its register mean, or the earliest
and latest from the skew report), not the routed figures of
``flow/report_clocks.tcl``.

Ring clock mux and leaf slew
----------------------------

Placement of run final-416-freeze-1 (flow at ec27a27 less the tree
changes):

+----+------------------------------------------------------+----------------+
| id | change                                               | clk_core, ps   |
+====+======================================================+================+
| -  | mux traced by the tree builder (its clk_core input   | 416 to 445     |
|    | balanced as a path to the 152 ring registers)        |                |
+----+------------------------------------------------------+----------------+
| A  | case analysis at the mux (set_sense)                 | 372 to 401     |
+----+------------------------------------------------------+----------------+
| B  | the mux's clk_core input taken off for the tree      | 377 to 405     |
+----+------------------------------------------------------+----------------+
| C  | B, and leaves aimed at 55 ps of slew (-max_slew 55)  | 342 to 369     |
+----+------------------------------------------------------+----------------+
| D  | C, and clusters of 32 registers                      | 374 to 405     |
+----+------------------------------------------------------+----------------+
| E  | C, and the non-default rule on half the tree         | as C           |
+----+------------------------------------------------------+----------------+
| F  | B, and -max_slew 65                                  | 393 to 426     |
+----+------------------------------------------------------+----------------+

C was kept (commit 08b059e). Routed, it gave 356.8 to 403.9 ps at SS
(run final-416-freeze-1): routing added about 30 ps at the latest
registers, which sat behind a clock gate (ICGx1_ASAP7_75t_R, 43.6 ps) and a
buffer that the builder added below it (30.3 ps for six registers).

Clock gates
-----------

The placement was made again from the same commits after a restart of the
machine. The tree stage of run final-416-freeze-2, with C and the mux
copies joined by their master (below), put the register mean at
396.7 ps. Two experiments on that placement swapped every clock gate
before the tree:

+----+------------------------------------------------------+----------------+
| id | change                                               | register mean  |
+====+======================================================+================+
| -  | ICGx1_ASAP7_75t_R, as synthesized                    | 396.7 ps       |
+----+------------------------------------------------------+----------------+
| G  | ICGx3_ASAP7_75t_SL                                   | 339.3 ps       |
+----+------------------------------------------------------+----------------+
| H  | ICGx2_ASAP7_75t_SL                                   | 339.8 ps       |
+----+------------------------------------------------------+----------------+

H was kept (run final-416-freeze-3 on), as the smaller cell for the same
gain. After the stage's repair the layout held 116,260 instances with the
swap against 120,913 without it. The equivalence proof accepts the swapped
gates (first build of run final-416-freeze-4, 73 s; run final-416-freeze-7,
79 s).

Run final-416-freeze-4 was built twice from the same flow: first with the
constraints before scan_out[15] was timed on clk_ring, then again from
synthesis with them. Its figures here are from the second build unless
said.

Mux copies
----------

The tree builder copies the ring clock mux to share out the 152 ring
registers, and the copies take the mux's open clk_core input with them.
In run final-416-freeze-1 eight copies were left with that input open: the
sign-off's structure check failed on the undriven pins and the ring scan
chain did not shift. Run final-416-freeze-2 joined every copy with the
mux's master to the trunk. In run final-416-freeze-3 the builder had also
sized five of ten copies (AO22x2_ASAP7_75t_SL), which that match missed:
the structure check failed on five open pins, the ring chain did not
shift, and the equivalence proof rejected the netlist (an open pin with no
source). From run final-416-freeze-4 on, the stage joins every AO22 whose
B1 is open, and all three pass.

With the copies on the delay cells' net, the first HB1xp67 overshot the
ring registers' target by 37.2 ps. A delay cell that overshoots by more
than it leaves short is now taken out again, and the next smaller one is
tried. In run final-416-freeze-7 the mux's clk_core input still comes
35 ps after its target (310.9 against 275.7 ps at the tree stage), which
hold repair in shift mode absorbs.

Late clock gates
----------------

Run final-416-freeze-4 met the insertion limit but not the skew limit:
clk_core 293.5 to 370.5 ps at SS after routing, 76.9 ps of skew. The
latest 13 registers sat behind two clock gates of the release unit, each
hung on a leaf with a tree of two levels for five or six registers within
25 um. The tree stage now mends every gate whose latest register is more
than 40 ps after the register mean:

+---------------+---------------------------------------------+--------------------+
| run           | step after the tree                         | clk_core at SS, ps |
+===============+=============================================+====================+
| freeze-4      | none                                        | 293.5 to 370.5     |
+---------------+---------------------------------------------+--------------------+
| freeze-5      | gates more than 20 ps late moved up to two  | 286.6 to 350.9     |
|               | nets, judged by their latest register       |                    |
+---------------+---------------------------------------------+--------------------+
| freeze-6      | as freeze-5, 40 ps threshold                | 278.1 to 338.8     |
+---------------+---------------------------------------------+--------------------+
| freeze-7      | two-level trees of 16 registers or fewer    | 297.5 to 343.3     |
|               | lose their leaves first; nets judged by the |                    |
|               | earliest and latest register                |                    |
+---------------+---------------------------------------------+--------------------+

In freeze-5 six port gates of 69 to 144 registers, 21 to 33 ps late at the
tree stage but not after routing, moved onto one upper net, and the
registers below that net became the latest. In freeze-6 the two release
gates moved two nets up and their registers came earliest. In freeze-7 two
trees were collapsed and four gates moved up one net.

Routed results
--------------

``flow/report_clocks.tcl`` and ``flow/report_crossing_skew.tcl`` on the
final database of run final-416-freeze-7 with the flow's SPEF, registers
only, no derates::

    clock trees at SS, ps from the clock pin, registers only
    clock     registers  earliest    latest    skew insertion limit skew limit  result
    clk_core      29049     297.5     343.3    45.7             380         60  pass
    clk_a          1433     310.9     326.5    15.6             450         60  pass
    clk_b           881     306.1     329.2    23.1             450         60  pass
    clk_ring        152      91.0      94.4     3.4               -         60  pass
    macros           25     269.0     332.5  (SRAM clock pins, not judged)

    clock trees at FF, ps from the clock pin, registers only
    clk_core      29049     200.5     231.5    31.0             380         60  pass
    clk_a          1433     213.0     226.2    13.1             450         60  pass
    clk_b           881     210.6     224.0    13.5             450         60  pass
    clk_ring        152      53.6      58.2     4.6               -         60  pass

    26675 pairs, 0 over 60 ps, worst 34.5 ps: crossing skew passes   (SS)
    26675 pairs, 0 over 60 ps, worst 20.7 ps: crossing skew passes   (FF)

The same run's flow timer after routing: setup +47.2 ps at SS, hold
+22.2 ps (SS), +5.4 ps (FF) in functional mode and +12.3 ps (SS), +3.7 ps
(FF) in shift mode; 0 router violations.

Run final-416-freeze-8 adds only the scan enable repair at the tree and
global route stages. Same scripts and SPEF: clk_core 295.4 to 341.7 ps at
SS (46.3 ps of skew) and 199.9 to 231.2 ps at FF; clk_a 310.3 to 326.7 ps,
clk_b 305.0 to 328.0 ps at SS; crossing pairs at most 33.4 ps (SS) and
20.9 ps (FF) apart. Setup +64.1 ps at SS after routing.

