Full sign-off on the layout of the committed flow
=================================================

``signoff run signoff/etsch_niu.toml -D flow=build/flow13 -j 6 --record``
(signoff 1.6d) with every group, in functional and shift mode, at SS, TT
and FF, on run ``final-416-freeze-13``. That layout is what the committed
flow builds (RTL ``e305a07``, flow ``123f2d1``), and differs from run
``final-416-freeze-12`` of record "Full sign-off after the RTL change and
the grid change" in one resized scan input repeater. The pending list was
empty. The run took 8,711 s and ended in SIGNOFF PASS::

    PASS  lock, size, design, structure, bench, coverage, crossings, equiv,
          lvs, grid, placement, parasitics, corners, power, rtl, macros,
          exceptions, constrained, clocks, sdc, routing, goals
    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 125 of the die's 621 windows
            note: 133676 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed
    N/A   frozen, rebuilt, antenna, levels, faults
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS etsch_niu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures that it wrote equal those of the run on ``-12``, so
``runs/signoff.csv`` did not change. The test command (``.ci/run``) on a
clean checkout of commit ``43684d1`` built a ``6_final.def`` with the
same MD5 sum as run ``final-416-freeze-13`` (``7fb50d02...``), and passed
in 1,081 s.

================  ==============================  ===================================
Item              Worst                           Where
================  ==============================  ===================================
setup, func, SS   +31.1 ps                        div_rst_n to a port A skid register
hold, func, FF    +4.7 ps                         u_ingress.data_1[97] to data_2[97]
hold, shift, SS   +20.0 ps                        ring_in_data[18] to the ring node
output setup, SS  +110.2 ps                       noc_req_flit[63]
slew, SS          271.5 ps (at most 320)          hold19990/A
capacitance       16.05 fF (at most 23.04)        input13548/Y
IR drop, VDD      2.01% (at most 3%)              attribute register file 2
IR drop, VSS      2.75% (at most 3%)              attribute register file 0
cell count        92,894 (at most 234,000)        buffers and ties aside
taps              12.42 um (at most 30)           -
coverage          lines 99.0%, branches 98.5%     -
mutants           all 29 of 30, control 14 of 20  -
power             160.3 mW                        workload run at TT
================  ==============================  ===================================

Bench checks with the new tests
-------------------------------

The testbench gained the tests ``list_heads`` and ``reset_w_edge`` after
that run was started (record "Surviving mutants of the sign-off's mutants
check"). The checks that run the bench were made again with them on the
same layout, at commit ``43684d1``: ``signoff run signoff/etsch_niu.toml
-D flow=.../flow13 --only bench,coverage,mutants,gatesim,power -j 6``::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed
    PASS  mutants      2 of 2 items passed
            all:     29 of 30 caught
            control: 19 of 20 caught
    SIGNOFF PARTIAL etsch_niu (not signed off): 5 passed

Coverage, power and the bench figures are unchanged (lines 99.0%,
branches 98.5%, 160.3 mW, ``bench_cycles`` 15,319). The gate-level runs of
both changed bench runs pass on the synthesized and the final netlist
from three random starts and all ones.

Whole run with the new tests
----------------------------

The whole sign-off ran once more on the same layout, with the testbench
of commit ``43684d1`` and without ``--record``, so that the record check
compared its figures with ``runs/signoff.csv``. No file that the sign-off
reads changed after that commit. It took 9,430 s::

    PASS  mutants      2 of 2 items passed
            all:     29 of 30 caught
            control: 19 of 20 caught
    PASS  record       26 of 26 items passed
    SIGNOFF PASS etsch_niu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every other figure equals the first run's (setup +31.1 ps, hold +4.7 ps,
IR drop 2.01% and 2.75%).

Not checked
-----------

- The deck's sample of 125 windows, and the 14 rule classes that the
  sign-off does not judge, are as in the earlier whole runs.
- The macros have typical timing views only, so paths through them are
  estimates at SS and FF.
