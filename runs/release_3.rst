Release run release-3
=====================

Release 1.1's release run on the layout of run ``release-2`` (final DEF
MD5 ``7b1f2d8d``, run ``nf-4`` of the run record "Layout of the next-fit
allocator"), after the ``[[retimed]]`` entry of the configuration (run
record "The rtl check on release 1.1"). It is made in two steps, since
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
