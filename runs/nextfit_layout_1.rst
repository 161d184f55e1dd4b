Layout of the next-fit allocator
================================

The next-fit chunk allocator (Specification, Response buffers and B slots)
adds a free bitmap with a range clear from the grant register, a
look-ahead that shares the bitmap read with the scan, and a jump of the
allocation pointer. We took it through the whole flow at the release
outline, pin order and macro placement, and compared it with the release
1.0 layout. Run ``base-1`` is the flow on commit ``aee8595`` on this
machine. Its final DEF has the MD5 of run ``release-1`` (3530469d), so it
stands for that run. Run ``nf-1`` is the first next-fit RTL (``d37d197``)
and ``nf-2`` the one after the fix below (``7ca3f62``).

Cells and area
--------------

=======================================  ==========  ==========  ==========
Figure                                   base-1      nf-1        nf-2
=======================================  ==========  ==========  ==========
synthesized cells                        93,282      96,178      95,520
synthesized area, um2                    31,111.8    31,449.2    31,371.1
cells and macros after routing, um2      35,898      36,087      36,030
utilization of the 58,118 um2 core       61.8%       62.1%       62.0%
=======================================  ==========  ==========  ==========

A synthesis of the port A allocator alone gave 3,945 cells (440 um2)
against 2,382 (313 um2) for the in-order one. Most of the difference is the
range clear, one decode of each bound per chunk, and the second use of the
bitmap read. The layout holds the 62% utilization of the outline within
half a point, so the outline stays as it is.

The admission loop and the allocator at placement
-------------------------------------------------

Worst setup slack at SS after global placement (ps), from the placed
database of each run with the functional constraints and estimated wires:

=====================================  ======  ======  ======
Endpoints                              base-1  nf-1    nf-2
=====================================  ======  ======  ======
``u_chunks_a.free_run``                +81.1   -19.3   +121.1
``u_chunks_b.free_run``                +207.4  +40.8   +140.3
``u_chunks_a.alloc_ptr``               +155.6  -31.0   +84.4
``u_chunks_b.alloc_ptr``               +240.6  +34.9   +93.0
``in_use`` (class counts)              +104.1  +13.9   +74.7
``credits``                            +36.6   +26.2   +82.3
``gr_entry`` (grant register)          +157.3  +38.9   +147.7
any other register of ``u_chunks_a``   +58.7   -70.9   +28.3
any other register of ``u_chunks_b``   +73.4   +12.6   +46.8
whole block, ``clk_core``              -37.7   -70.9   +1.2
=====================================  ======  ======  ======

In ``nf-1`` the worst path of the block ran from the attribute macro's
read data, through the release engine's freed chunk and its compare with
the allocator's read pointer, into the jump and from there into the scan
flag (-70.9 ps) and the allocation pointer. The jump took a chunk that the
look-ahead found free in the same cycle, counting one freed in that cycle
too. That bypass buys nothing, since the bitmap shows the chunk free a
cycle later, so ``nf-2`` takes the jump from the bitmap alone. The twelve
workload seeds gave the same rates with both (run record "Read rates with
next-fit chunk allocation"). In ``nf-2`` the admission loop's worst end is
``in_use`` at +74.7 ps, against ``credits`` at +36.6 ps in ``base-1``, and
the allocator's new paths (the bitmap read into the scan flag and the
look-ahead) end at +28.3 ps on port A and +46.8 ps on port B.

Routed results
--------------

======================================  ===========  ===========  ===========
Figure (flow's timer, SS unless noted)  base-1       nf-1         nf-2
======================================  ===========  ===========  ===========
setup after detailed route, ps          +37.7        +39.2        -46.6
setup after the ECO stage, ps           +37.7        +39.2        +8.0
hold, functional, SS / FF, ps           23.7 / 5.5   20.3 / 5.4   21.2 / 6.2
hold, shift, FF, ps                     5.5          5.4          6.1
global-route overflow, first, edges     68           73           88
router violations                       0            0            0
======================================  ===========  ===========  ===========

The worst setup path of all three routed layouts is the same class: the
tracker's take register to the first selection level of a head selector
(``take_entry_q`` or ``info_entry`` to ``u_select.cand_index``). In
``nf-2`` it carries three hold buffers (82 ps) and its capture clock comes
47 ps before its launch clock, so it ended the detailed route at -46.6 ps,
and the ECO stage's setup repair brought it to +8.0 ps. Neither the
allocator nor the admission loop is on it.

Sign-off timing of nf-2
-----------------------

``signoff run --only slack,electrical,clocks`` on the ``nf-2`` layout
(worst slack, ps):

==========  ========  ========  ========
Check       SS        TT        FF
==========  ========  ========  ========
setup func  +24.7     +161.8    +221.3
setup shift +6,748.0  +7,024.1  +7,178.2
hold func   +21.0     +12.0     +6.1
hold shift  +21.0     +12.0     +6.1
==========  ========  ========  ========

Slack passed 36 of 36 items. Electrical failed two items, the slew in both
modes at SS::

    fail slew/func/SS: 13 pins over; worst u_clocks.u_gate_a.u_icg/SE 0.3564 ns (at most 0.32),
      _100866_/A2 0.3341 ns (at most 0.32)

The 13 pins are the loads of one net of the ``test_mode`` tree, driven by
a BUFx3 that also drives a BUFx24. ``test_mode`` is held by case analysis
in both modes, so none of the flow's repairs saw a slew on its tree, while
the sign-off measures it. Lifting the case analysis for the last ECO round's
repair (run ``nf-3``) only turned that driver into a BUFx2, judged by the
flow's wire estimate, so the round now sizes every buffer and inverter of
the tree to at least x8 and x6 before that repair (run ``nf-4``, commit
``a0db7a1``, 9 cells). ``nf-4`` has the timing of ``nf-2`` in the flow's
timer (+8.0 ps setup at SS, hold +21.2 ps at SS and +6.2 ps at FF).
