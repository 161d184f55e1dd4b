Full sign-off after the RTL change and the grid change
=====================================================

``signoff run signoff/etsch_niu.toml -D flow=build/flowN --record``
(signoff 1.6d) with every group, in functional and shift mode, at SS, TT
and FF, on the layouts that follow the RTL change of record "Gate-level
failure from random power-up states" (RTL ``e305a07``) and the grid of
record "Static IR drop on the bump-fed grid". ``patience = 2`` doubles the
sign-off's time-outs from here on. The pending list was empty at the start
of each run.

Run on final-416-freeze-11 (stopped)
------------------------------------

At ``-j 4``. Size, structure, design, crossings, coverage, equiv, bench,
electrical, parasitics, corners and grid passed; slack failed one item,
and the run was stopped so that the layout could be mended first::

    FAIL  slack        35 of 36 items passed
            fail hold/shift/FF: -0.002664 ns (at least 0), pb_wdata[121] to
                 u_port_b.u_unit.u_w_skid.g_slot[1].value[121]$_DFF_P_/D;
                 12 of 67779 endpoints miss, by 0.01329 ns in all

The flow read +5.1 ps of shift hold at FF on this layout. The ECO's shift
rounds now repair hold with the tester's inputs 12 ps earlier than the
shift constraints say (``flow/eco_timing.tcl``), which gave run
``final-416-freeze-12``.

Whole run on final-416-freeze-12
--------------------------------

At ``-j 6``::

    PASS  lock, size, design, structure, placement, bench, coverage,
          crossings, equiv, grid, lvs, parasitics, corners, power, rtl,
          macros, mutants, exceptions, constrained, clocks, sdc, goals
    PASS  slack        36 of 36 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed    (VDD 2.01%, VSS 2.75%)
    PASS  drc          3 of 3 items passed    (125 of 621 windows; 133676
                                               markers in 14 rules not judged)
    PASS  routing      6 of 6 items passed
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 2 pins over; worst u_tracker.next[1910]$_DFFE_PP_/SI
                 0.4048 ns (at most 0.32), load_slew15446/Y 0.4019 ns (at most 0.32)
            fail slew/shift/SS: the same 2 pins
    N/A   frozen, rebuilt, antenna, levels, faults
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=93060 die_area_um2=60459 core_area_um2=59397
             cell_area_um2=20538 power_mw=160.3 period_ns=0.952
             setup_slack_ns=0.031064 hold_slack_ns=0.004718
             timed_endpoints=1.3707e+05 exceptions=17
    SIGNOFF FAIL etsch_niu (not signed off): 27 passed; failed: electrical

The run took 9,586 s. The mutants check caught 29 of 30 judged mutants of
the whole draw and 14 of 20 of the control draw, with the same seven
survivors as before the RTL change. The constraint audit of the routed
layout, which had not ended within the 60-minute time-out in the first
whole run, ended in about 100 minutes here, within the doubled time-out.
The gate-level runs pass on both netlists from every start, so the RTL
change answers the failure of record "Gate-level failure from random
power-up states".

Run final-416-freeze-13: slew mended
------------------------------------

The one electrical miss of the whole run was a scan input's repeater
(``load_slew15446``, BUFx16f in run ``final-416-freeze-11``) that the
shift hold round at FF had made an HB1xp67 delay cell. A last ECO round
now repairs slew at SS after the hold rounds (``flow/eco_slew.tcl``); it
made that one cell a BUFx2 and routed its two nets again. ``signoff run ... --only slack,electrical -D
flow=build/flow13 -j 2``::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    figures: period_ns=0.952 setup_slack_ns=0.031064 hold_slack_ns=0.004718

Run ``final-416-freeze-13`` is the layout that the committed flow
builds. The whole sign-off ran on run ``final-416-freeze-12``, which
differs from it in that one cell and its two nets; no whole run has been
made on run ``final-416-freeze-13``.
