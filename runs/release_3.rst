Release run release-3
=====================

Release 1.1's release run on the layout of run ``release-2`` (final DEF
MD5 ``7b1f2d8d``, run ``nf-4`` of the run record "Layout of the next-fit
allocator"), after the ``[[retimed]]`` entry of the configuration (run
record "The rtl check on the next-fit netlist"). It is made in two steps, since
the sign-off refuses to write its record and to judge by the release bars
in one run, and release 1.1 moved the recorded figures:

1. ``release-3-record``: on a clean clone of commit ``ad6b85a``, with an
   empty build folder, ``make gds`` (492 s, every stage rebuilt), then
   ``signoff run signoff/etsch_niu.toml -D flow=build/flow -j 6 --record``
   with ``--only`` the checks whose figures the record holds (lock, size,
   design, placement, bench, parasitics, slack, corners, power, ir,
   exceptions, constrained, sdc, routing). It wrote the 32 figures that
   commit ``f48fef9`` holds in ``runs/signoff.csv``.
2. ``release-3``: on a clean clone of commit ``f48fef9``, ``make signoff
   RELEASE=1``: the whole sign-off in both modes at SS, TT and FF with
   ``--release`` (signoff 1.6d), then ``make own-checks`` and
   ``make handoff``. Its build folder was made by ``make gds`` on a clean
   clone of ``ad6b85a`` (471 s, every stage rebuilt); the commit after it
   changes only ``runs/signoff.csv``, so no stage was remade.

Both builds gave the final DEF MD5 ``7b1f2d8d``.

Record run release-3-record
---------------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 71 s
    PASS  design       14 of 14 items passed, 84 s
    PASS  placement    4 of 4 items passed, 136 s
    PASS  bench        16 of 16 items passed, 292 s
            note: the runs took 45 s in all; over 40 s makes gatesim and mutants slow
    PASS  parasitics   3 of 3 items passed, 2197 s
    PASS  slack        36 of 36 items passed, 2204 s
    PASS  corners      11 of 11 items passed, 2205 s
    PASS  power        4 of 4 items passed, 2225 s
    PASS  ir           2 of 2 items passed, 2874 s
    PASS  exceptions   3 of 3 items passed, 6316 s
    PASS  constrained  19 of 19 items passed, 6317 s
    PASS  sdc          21 of 21 items passed, 6323 s
    PASS  routing      6 of 6 items passed, 6489 s
    N/A   record       32 figures were written to runs/signoff.csv, not compared
    SIGNOFF PARTIAL etsch_niu (not signed off): 14 passed; ...

The bench's note: the twelve runs took 45 s of processor time while a CI
run shared the machine, against the 40 s that the sign-off advises.
Against release 1.0's record the figures moved as release 1.1 expects:
port B's workload read rate 98.8 to 99.6%, port A's 99.64 to 99.68%,
synthesized cells 93,257 to 95,495 (the size check's count), cell area
20,394.8 to 20,527.4 um2, wire length 1.117 to 1.155 m, setup slack 49.7
to 24.7 ps and hold slack 4.6 to 6.1 ps. Six bench figures are new
(``late_b`` at 1 and 4 cycles, ``skip_b``, the long reads on both ports
and ``write_head_wait``).

Timing per mode and corner
--------------------------

Worst slack of the sign-off's slack check in ``release-3-record``, in ps:

=====  ======  =======  =====  ===========================================
mode   corner  setup    hold   worst setup path
=====  ======  =======  =====  ===========================================
func   SS      +24.7    +21.0  ``info_entry[5]`` to a head selector's
                               ``cand_index[4][0]``
func   TT      +162.4   +12.0  ``div_rst_n`` to port B's AR skid
func   FF      +221.9   +6.1   ``div_rst_n`` to port B's AR skid
shift  SS      +6,749   +21.0  ``rst_b_n`` to port B's W buffer head
shift  TT      +7,024   +12.0  ``rst_b_n`` to port B's W buffer head
shift  FF      +7,178   +6.1   ``rst_b_n`` to port B's W buffer head
=====  ======  =======  =====  ===========================================

Hold is worst in both modes and at every corner on one scan hop inside the
ring node, ``u_ring_node.access_addr[4]`` QN to ``ring_out_data[7]`` SI on
``clk_ring``, where the hold repair stops at its margin. IR drop is 2.04%
on VDD and 2.77% on VSS (limit 3%); power 159.8 mW on the workload at TT;
routing 0 opens, 0 shorts and 0 rule violations over 120,910 signal nets.

Release run release-3
---------------------

``make signoff RELEASE=1`` on the clean clone of ``f48fef9`` ended with
exit 0 after 9,002 s: the sign-off, the own checks and the hand-off views
all passed. The sign-off judged by the release bars (``"release": true``
in its report) and ended in SIGNOFF PASS::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 70 s
    PASS  structure    6 of 6 items passed, 104 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 123 s
    PASS  bench        16 of 16 items passed, 365 s
    PASS  crossings    7 of 7 items passed, 375 s
    PASS  equiv        6 of 6 items passed, 693 s
    PASS  coverage     3 of 3 items passed, 699 s
    PASS  grid         7 of 7 items passed, 971 s
    PASS  lvs          7 of 7 items passed, 1777 s
    PASS  placement    4 of 4 items passed, 2254 s
    PASS  electrical   13 of 13 items passed, 2766 s
    PASS  parasitics   3 of 3 items passed, 2770 s
    PASS  slack        36 of 36 items passed, 2782 s
    PASS  corners      11 of 11 items passed, 2782 s
    PASS  rtl          7 of 7 items passed, 2835 s
            note: not a full proof: 4277 of 97442 compare points rest on 20000 random cycles
    PASS  power        4 of 4 items passed, 3484 s
    PASS  ir           2 of 2 items passed, 4514 s
    PASS  macros       19 of 19 items passed, 7025 s
    PASS  exceptions   3 of 3 items passed, 7917 s
    PASS  constrained  19 of 19 items passed, 7918 s
    PASS  clocks       19 of 19 items passed, 7919 s
    PASS  sdc          21 of 21 items passed, 7921 s
    PASS  gatesim      24 of 24 items passed, 8030 s
    PASS  drc          3 of 3 items passed, 8497 s
            note: the deck ran on 125 of the die's 621 windows; --seed draws others
            note: 129811 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  routing      6 of 6 items passed, 8584 s
    PASS  mutants      2 of 2 items passed, 8832 s
            note: survivor 94 (control): rtl/niu_head_select.sv:63: 'take_entry == {4'(group), cand_index[group]}' stuck at 1, in the logic of u_tracker.g_class[1].u_select.live
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       34 of 34 items passed, 0 s
    SIGNOFF PASS etsch_niu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every recorded figure equals that of ``release-3-record``, and so do the
slack, ir, power and routing items above: the timing table holds for this
run too. Items of note:

- rtl: passes with the ``[[retimed]]`` entry; 4,277 of 97,442 compare
  points rest on 20,000 random cycles, not on proof (run record "The rtl
  check on the next-fit netlist").
- gatesim: all 12 bench runs on the synthesized and on the final netlist,
  each from three random starts and from all ones, ``write_head_wait`` in
  the third run.
- mutants: 30 of 30 of the whole draw caught (100%, bar 85%), 19 of 20 of
  the control draw (95%, bar 70%); the survivor is mutant 94, as in
  release 1.0 (run record "Survivors 31 and 94 after release 1.0").
- drc: the deck ran on 125 of the die's 621 windows that the check drew,
  not on the whole die; 129,811 markers in 14 rules that the check does not
  judge.
- goals: port A 99.68% and port B 99.6% in the workload run (goal 99%),
  die area 59,169 um2 (goal at most 59,300).
- clocks: port-register skew at most 15.4 ps (clk_core), 20.4 ps (clk_a)
  and 11.1 ps (clk_b) at SS against 47.6, 95.2 and 190.4 ps.

Own checks and hand-off
-----------------------

``make own-checks`` and ``make handoff`` in the same run:

================================  =================================================
check                             result
================================  =================================================
scan shift                        16 of 16 chains, lengths 1,433 (clk_a), 881
                                  (clk_b), 2,236 or 2,237 (clk_core) and 152
                                  (clk_ring)
four-state reset                  5 of 5 cases pass
clock trees at SS                 clk_core 330.6 ps latest, 37.5 ps skew; clk_a
                                  328.8 / 22.8; clk_b 327.0 / 18.9
clock trees at FF                 clk_core 226.2 / 32.3; clk_a 220.3 / 17.1;
                                  clk_b 225.9 / 19.3
crossing skew                     26,675 pairs, worst 35.2 ps (SS), 28.4 ps (FF)
SLVT share                        9.5% of 117,810 cells
utilization                       62.0% (20,792 um2 cells and taps, 15,239 um2
                                  macros, core 58,118 um2, aspect 1.200)
floorplan rules                   pass
layout result                     setup +8.0 ps, hold +21.2 ps (SS), 0 router
                                  and 0 antenna violations
hand-off                          every view built, view check passes, Liberty
                                  against the flat layout within +1.9 ps (NoC
                                  and port B input setup, model optimistic)
================================  =================================================

Each timing model was written in a session with its own corner alone.
Every figure equals that of ``release-2``'s own checks on the same layout.
