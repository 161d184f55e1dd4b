Layout and sign-off of the reset and release mends
==================================================

The RTL of commit ``41acff9`` mends the port reset faults, the ring handshake across a core reset and two read release faults of release 1.1 (run records "Queued responses and B slots at port resets" and "Release waits at full rate").
It was laid out once, with the committed flow of release 1.1 unchanged, and signed off in run ``signoff-6``.

Layouts on the way
------------------

Each layout below is the flow to GDS from the stage that changed, at 8 threads, in about six minutes.
The figures are the flow's own: setup at SS and hold at FF in the functional mode after the final stage, and the routed cells, taps and macros over the 58,118 um2 core (``scripts/utilization.py``; the flow's rounded figure where the DEF was not kept).

=====  ===========  ===============================================  ========  =======  ===========
Run    Commit       RTL                                              Setup SS  Hold FF  Utilization
=====  ===========  ===============================================  ========  =======  ===========
r1     ``b3fe5b6``  lookup by request alone, follow flag ahead       +2.4      +6.5     62.5
r2     ``fdc2383``  r1 and the port reset mend                       +47.9     +6.2     62.4
r3     ``c75c169``  r2 and the expected-head mask on all selectors   +23.7     +6.7     62.8
r4     ``41acff9``  the mask on port A's read selector only          +2.0      +6.0     62.5
r5     ``b920c86``  r4 and the deferred successor                    +42.6     +5.6     62.7
r6     r5           r5 and a power recovery pass at global route     +28.0     +6.7     62.7
=====  ===========  ===============================================  ========  =======  ===========

Every layout routed with 0 router violations.
Setup moves by tens of picoseconds between layouts that differ little, since synthesis maps the changed netlist anew and placement follows.

- r3 missed the utilization band: 21,275 um2 of cells and taps, 62.8% against 62% within half a point.
  The mask on all four selectors costs a 416-entry decode each, and only port A's read engine needs it, so r4 keeps it on port A's read selector alone: 21,082 um2, 62.5%.
- r5 routed at 62.7% (21,218 um2), and the equivalence checker could not prove its final netlist (inconclusive after 900 s, in CI and in a run of its own), so the deferred successor was taken out (run record "Release waits at full rate").
- r6 tried to bring r5's area back with ``repair_timing -recover_power 100 -setup_margin 20`` after the setup repair at global route.
  It swapped threshold voltages (SLVT share 8.4 to 6.3%) and left the area as it was, so it was dropped.

The sign-off runs of r4's RTL before ``signoff-6`` (``signoff-4`` at ``41acff9``) and of r5 (``signoff-5`` at ``2af11f0``) were stopped when the RTL was changed; ``signoff-5`` had passed the 17 checks that it had finished, rtl and slack among them, when it was stopped.
Its first start had ended at once in SIGNOFF ERROR, since the sign-off takes a pending key on the design's name (``etsch_niu:utilization``) for one of its own checks; the project's own utilization row then took the key ``floorplan:utilization``.

Run signoff-6
-------------

``make signoff`` on a clean clone of ``939c574`` with an empty build folder: the flow to GDS (every stage rebuilt; final DEF MD5 ``00f0e6ec``, the same as r4), the whole sign-off in both modes at SS, TT and FF with ``--record`` (signoff 1.6d, ``-j 6``), ``make own-checks`` and ``make handoff``.
It ended with exit 0 after 5,352 s in all (89 minutes, the flow included): the sign-off, the own checks and the hand-off views all passed.
The sign-off wrote the 34 figures of ``runs/signoff.csv`` and ended in SIGNOFF PASS::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 50 s
    PASS  design       14 of 14 items passed, 56 s
    PASS  structure    6 of 6 items passed, 59 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    7 of 7 items passed, 254 s
    PASS  placement    4 of 4 items passed, 292 s
    PASS  equiv        6 of 6 items passed, 306 s
    PASS  bench        16 of 16 items passed, 332 s
    PASS  coverage     3 of 3 items passed, 771 s
    PASS  lvs          7 of 7 items passed, 786 s
    PASS  grid         7 of 7 items passed, 1139 s
    PASS  electrical   13 of 13 items passed, 1723 s
    PASS  parasitics   3 of 3 items passed, 1726 s
    PASS  slack        36 of 36 items passed, 1733 s
    PASS  corners      11 of 11 items passed, 1733 s
    PASS  rtl          7 of 7 items passed, 2862 s
            note: not a full proof: 4268 of 97475 compare points rest on 20000 random cycles
    PASS  power        4 of 4 items passed, 3235 s
    PASS  macros       19 of 19 items passed, 3717 s
    PASS  gatesim      24 of 24 items passed, 3853 s
    PASS  ir           2 of 2 items passed, 3964 s
    PASS  drc          3 of 3 items passed, 4328 s
            note: the deck ran on 125 of the die's 621 windows; --seed draws others
            note: 133139 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  exceptions   3 of 3 items passed, 4533 s
    PASS  constrained  19 of 19 items passed, 4534 s
    PASS  clocks       19 of 19 items passed, 4534 s
    PASS  sdc          21 of 21 items passed, 4536 s
    PASS  mutants      2 of 2 items passed, 4588 s
            note: survivor 93 (control): rtl/niu_head_select.sv:63: 'take_entry == {4'(group), cand_index[group]}' stuck at 1, in the logic of u_tracker.g_class[1].u_select.live
    PASS  routing      6 of 6 items passed, 4963 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       34 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS etsch_niu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run wrote the record with ``--record``, so the record check was not judged against an earlier record, and no run with the release bars was made on this layout.

Timing per mode and corner
~~~~~~~~~~~~~~~~~~~~~~~~~~

Worst slack of the sign-off's slack check, in ps, against release 1.1 (``release-3``):

=====  ======  =======  ===========  =====  ===========  =========================================
Mode   Corner  Setup    Release 1.1  Hold   Release 1.1  Worst setup path
=====  ======  =======  ===========  =====  ===========  =========================================
func   SS      +20.1    +24.7        +23.3  +21.0        ``info_entry[0]`` to port B's read
                                                         selector's ``cand_index[5][0]``
func   TT      +179.4   +162.4       +13.1  +12.0        ``noc_req_credit`` to admission's credits
func   FF      +232.4   +221.9       +5.7   +6.1         ``div_rst_n`` to port B's AR skid
shift  SS      +6,733   +6,749       +16.7  +21.0        ``rst_core_n`` to a register counter
shift  TT      +7,018   +7,024       +13.1  +12.0        ``rst_a_n`` to port A's W buffer head
shift  FF      +7,175   +7,178       +5.7   +6.1         ``rst_core_n`` to a register counter
=====  ======  =======  ===========  =====  ===========  =========================================

Hold at FF is set in both modes by a scan hop in port B's W buffer (``g_slot[0].value[90]`` QN to ``g_slot[5].value[90]`` SI), at the hold repair's margin.
The flow's own timing gives +2.0 ps setup at SS and +6.0 ps hold at FF; the sign-off reads 18 ps more setup at SS.
IR drop is 2.05% on VDD and 2.79% on VSS (limit 3%), power 159.15 mW on the workload at TT, routing 0 opens, 0 shorts and 0 rule violations over 124,982 signal nets, 1.166 m of wire.
The rtl check passes with the ``[[retimed]]`` entry of release 1.1 unchanged.
The mutants' control survivor is release 1.1's survivor 94 under a new number (run record "Survivors 31 and 94 after release 1.0").

Own checks and hand-off
~~~~~~~~~~~~~~~~~~~~~~~

=============================  ==========================================================
Check                          Result on signoff-6
=============================  ==========================================================
scan shift                     16 of 16 chains (881 to 2,238 flops, ring chain 152)
four-state reset               5 of 5 cases
clock trees at SS              core 351.8 ps insertion, 54.9 ps skew; A 328.5 / 26.0; B 332.3 / 33.7
clock trees at FF              core 241.3 / 45.0; A 221.1 / 19.8; B 224.6 / 24.9
crossing skew                  26,657 pairs, worst 38.7 ps at SS, 34.6 ps at FF (limit 60)
SLVT share                     8.4% of 121,896 cells
utilization                    62.5% (21,082 um2 of cells and taps, 15,239 um2 of macros)
floorplan rules                pass
layout result                  pass (both modes at SS and FF)
view check                     pass
Liberty against the layout     worst +2.0 ps (NoC and port B input setup, SS and FF)
=============================  ==========================================================

Not run or not judged
~~~~~~~~~~~~~~~~~~~~~

- The drc check ran the deck on 125 of the 621 windows it drew.
- The rtl check rests 4,268 of 97,475 compare points on random cycles.
- Macro timing and power are typical views and configured powers, so paths through the macros, power and IR drop are estimates.
- Port A's loss at a fixed 500-cycle round trip on seeds other than the bench's (run record "Release waits at full rate") is outside the sign-off's bench, which runs seed 2 alone.
