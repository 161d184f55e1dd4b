Layout and sign-off of full-rate reads and the scan order
=========================================================

The RTL of commit ``22b4701`` adds to that of run ``signoff-6`` the deferred successor in port A's read engine, with its registers in that engine alone, and the early head on port A's read selector (run record "Release waits at full rate").
The flow orders each scan chain by leaf clock net after the clock tree (run record "Scan order after the clock tree").
The outline, pins, macros and every other flow setting are those of ``signoff-6``.

Run signoff-7
-------------

``make signoff`` on a clean clone of ``22b4701`` with an empty build folder: the flow to GDS (every stage rebuilt; final DEF MD5 ``6aa40156``, the same figures as run ``r9``), the whole sign-off in both modes at SS, TT and FF with ``--record`` (signoff 1.6d, ``-j 6``), ``make own-checks`` and ``make handoff``.
It ended after 6,068 s in all (101 minutes, the flow included), and the sign-off, the own checks and the hand-off views all passed.
The sign-off wrote the 34 figures of ``runs/signoff.csv`` and ended in SIGNOFF PASS::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 50 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    6 of 6 items passed, 86 s
    PASS  design       14 of 14 items passed, 98 s
    PASS  crossings    7 of 7 items passed, 384 s
    PASS  equiv        6 of 6 items passed, 610 s
    PASS  lvs          7 of 7 items passed, 921 s
    PASS  bench        16 of 16 items passed, 972 s
    PASS  placement    4 of 4 items passed, 1315 s
    PASS  grid         7 of 7 items passed, 1513 s
    PASS  coverage     3 of 3 items passed, 1556 s
    PASS  electrical   13 of 13 items passed, 1806 s
    PASS  parasitics   3 of 3 items passed, 1809 s
    PASS  slack        36 of 36 items passed, 1816 s
    PASS  corners      11 of 11 items passed, 1816 s
    PASS  power        4 of 4 items passed, 2156 s
    PASS  rtl          7 of 7 items passed, 2594 s
            note: not a full proof: 4269 of 97519 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed, 2904 s
    PASS  macros       19 of 19 items passed, 3830 s
    PASS  gatesim      24 of 24 items passed, 3932 s
    PASS  drc          3 of 3 items passed, 4629 s
            note: the deck ran on 125 of the die's 621 windows; --seed draws others
            note: 130964 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 4807 s
            note: survivor 93 (control): rtl/niu_head_select.sv:66: 'take_entry == {4'(group), cand_index[group]}' stuck at 1, in the logic of u_tracker.g_class[1].u_select.live
    PASS  exceptions   3 of 3 items passed, 4870 s
    PASS  constrained  19 of 19 items passed, 4871 s
    PASS  clocks       19 of 19 items passed, 4872 s
    PASS  sdc          21 of 21 items passed, 4879 s
    PASS  routing      6 of 6 items passed, 5560 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       34 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS etsch_niu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run wrote the record with ``--record``, so the record check was not judged against an earlier record, and no run with the release bars was made on this layout.

Timing per mode and corner
~~~~~~~~~~~~~~~~~~~~~~~~~~

Worst slack of the sign-off's slack check, in ps, against ``signoff-6``:

=====  ======  =======  ==========  =====  ==========  ==============================================
Mode   Corner  Setup    signoff-6   Hold   signoff-6   Worst setup path
=====  ======  =======  ==========  =====  ==========  ==============================================
func   SS      +31.6    +20.1       +21.5  +23.3       ``head_set_entry_q[10]`` to port B's read
                                                       selector's ``cand_index[7][0]``
func   TT      +186.4   +179.4      +11.9  +13.1       ``noc_req_credit`` to admission's credits
func   FF      +248.0   +232.4      +6.1   +5.7        ``noc_req_credit`` to admission's credits
shift  SS      +6,730   +6,733      +20.4  +16.7       ``rst_core_n`` to a tracker busy flag
shift  TT      +7,044   +7,018      +11.9  +13.1       ``rst_core_n`` to a chunk free bit
shift  FF      +7,193   +7,175      +6.1   +5.7        ``rst_b_n`` to port B's W buffer head
=====  ======  =======  ==========  =====  ==========  ==============================================

Hold at FF is set in both modes by a scan hop in port B's release data register (``data_word[46]`` QN to ``data_word[42]`` SI), at the hold repair's margin.
The flow's own timing gives +17.1 ps setup at SS, +6.3 ps functional hold and +4.6 ps shift hold at FF.
IR drop is 2.04% on VDD and 2.76% on VSS (limit 3%), power 159.1 mW on the workload at TT, and routing has 0 opens, 0 shorts and 0 rule violations over 120,693 signal nets.
The wire grew from 1.166 m to 1.225 m, most of it scan wire (run record "Scan order after the clock tree").
The rtl check passes with the ``[[retimed]]`` entry unchanged, and the mutants' control survivor is the same as in ``signoff-6`` (run record "Survivors 31 and 94 after release 1.0").

Bench figures
~~~~~~~~~~~~~

========================================  ================  ================
Figure                                    signoff-7         signoff-6
========================================  ================  ================
workload read rate, port A / B (seed 1)   99.66 / 99.88%    99.72 / 99.68%
fixed 500-cycle run, port A / B (seed 2)  100 / 100%        100 / 100%
``head_wait`` (bound 12)                  11                12
``write_head_wait``                       11                11
``follow_wait`` (bound 30)                24                24
one ID: port A alone, both ports          100%, 100 / 100%  100%, 100 / 100%
``long_read``, port A / B (cycles)        -125 / 39         -127 / 39
coverage, lines / branches                99.27 / 98.99%    99.07 / 98.76%
========================================  ================  ================

Own checks and hand-off
~~~~~~~~~~~~~~~~~~~~~~~

=============================  ==========================================================
Check                          Result on signoff-7
=============================  ==========================================================
scan shift                     16 of 16 chains (881 to 2,239 flops, ring chain 152)
four-state reset               5 of 5 cases
clock trees at SS              core 334.8 ps insertion, 52.2 ps skew; A 316.5 / 24.2; B 319.0 / 29.3
clock trees at FF              core 230.3 / 41.2; A 214.5 / 15.9; B 219.6 / 19.5
crossing skew                  26,657 pairs, worst 37.5 ps at SS, 28.9 ps at FF (limit 60)
SLVT share                     9.4% of 117,534 cells
utilization                    62.2% (20,887 um2 of cells and taps, 15,239 um2 of macros)
floorplan rules                pass
layout result                  pass (both modes at SS and FF)
view check                     pass
Liberty against the layout     worst +2.0 ps (NoC and port B input setup, SS and FF)
=============================  ==========================================================

CI (``.ci/run`` on a clean clone of ``22b4701`` with an empty home folder) passed in 989 s, with the read rates and the size regression now in it, and proved the final netlist equal to the RTL in 41 s.

Not run or not judged
~~~~~~~~~~~~~~~~~~~~~

- The drc check ran the deck on 125 of the 621 windows it drew.
- The rtl check rests 4,269 of 97,519 compare points on random cycles.
- Macro timing and power are typical views and configured powers, so paths through the macros, power and IR drop are estimates.
- The sign-off's bench runs the fixed 500-cycle round trip on seed 2 alone, which passes without the deferred successor too; ``make read-rates`` (seeds 1 to 8, in CI) is what fails without it.
