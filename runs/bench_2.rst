Bench figures with a random generator per agent
===============================================

Since commit ``0aa3a8d`` each testbench agent draws from a random
generator of its own, so the order in which a simulator runs the blocks of
one clock edge no longer changes the stimulus. The RTL did not change with
it, but every random run now draws other requests, latencies and ready
patterns, and the figures that rest on them moved. Commit ``4d95dfc`` then
chained ``follow_wait`` and ``head_wait`` onto the ``one_id`` run and
``reset_packet`` onto the ``reset_core`` run, which adds two figures.

The figures below come from these runs:

- Before: the bench of commit ``0d0fb20`` (the last one with one shared
  generator, on the same RTL as now), built with Verilator and the
  sign-off's options and run with ``+verilator+seed+1``. Its figures equal
  those of the whole sign-off on run ``final-416-freeze-13`` in
  ``runs/signoff.csv``.
- After: the 12 runs of design.json at commit ``26a78ca``, built with the
  testbench simulator of ``tools/sim.mk``, and the sign-off's function
  check (``--only lock,design,bench,coverage,mutants``) at commit
  ``4d95dfc``. The two give the same figures, and so does the four-state
  run of ``make bench-fourstate`` for the cycle counts.

Figures
-------

=====================================  ===========================  ========  ========
Figure                                 Run                          Before    After
=====================================  ===========================  ========  ========
``read_rate_a_pct``                    workload, seed 1             99.96     99.64
``read_rate_b_pct``                    workload, seed 1             99.24     98.80
``round_trip_max_cycles``              workload, seed 1             500       500
``grant_rate_rt500``                   rt500, seed 2                0.748     0.748
``read_rate_a_rt500_pct``              rt500, seed 2                99.50     99.54
``read_rate_b_rt500_pct``              rt500, seed 2                100.00    100.00
``round_trip_rt500_max_cycles``        rt500, seed 2                500       500
``read_rate_a_one_id_pct``             one_id, seed 3               100.00    100.00
``follow_wait_cycles``                 follow_wait, seed 3          -         24
``head_wait_cycles``                   head_wait, seed 3            -         12
``read_rate_a_during_b_write_pct``     credit_write, seed 4         77.59     76.47
``entries_filled``                     exhaust, seed 10             416       416
``bench_cycles``                       workload, seed 1             15,319    15,330
``bench_min_cycles``                   credit_write, seed 4         8,407     8,292
``bench_max_cycles``                   ecc_ring (before),           51,642    58,733
                                       reset_core and reset_packet
=====================================  ===========================  ========  ========

The figures that changed with the generators are the two read rates of
the workload, port A's rate at a 500-cycle round trip, port A's rate
during the 256-beat port B write and every run's cycle count. The grant
rate, port B's rate at a 500-cycle round trip, the round trips, the one-ID
rate and the filled entries are unchanged. The cycle counts of the runs
without new tests are 15,330, 16,632, 8,292, 12,767, 10,519, 51,506,
18,796, 23,733, 30,204 and 29,993, against 15,319, 16,642, 8,407, 12,524,
10,823, 51,642, 20,928, 23,743, 29,688 and 30,634 before.

Port B's read rate
------------------

``read_rate_b_pct`` is now 98.80, below the 99.0 that the goal in
``signoff/etsch_niu.limits.toml`` asks for. The function check does not
judge goals, so its verdict (PARTIAL, the five checks run all passing) does
not show the miss, but the goals check of a whole sign-off will fail on
it. The workload test only notes a rate below 99%. We ran the workload
alone with seeds 1 to 12 in the compiled build:

=====  ====================  ====================
Seed   ``read_rate_a_pct``   ``read_rate_b_pct``
=====  ====================  ====================
1      99.64                 98.80
2      99.86                 99.28
3      99.82                 99.36
4      99.88                 99.44
5      99.76                 99.24
6      99.72                 99.52
7      99.82                 99.08
8      99.72                 99.36
9      99.80                 98.80
10     99.74                 99.48
11     99.74                 99.04
12     99.74                 98.40
=====  ====================  ====================

Port A stays between 99.64 and 99.88, and port B spreads from 98.40 to
99.52, with 3 of the 12 seeds below 99. The run ``rt500``, at a fixed
500-cycle round trip in order, keeps port B at 100%, so the loss comes
with the workload's random, out-of-order round trips of 100 to 500 cycles.
The old generator's draw happened to give 99.24. The RTL, the workload and
the goal were left as they are. Whether the goal holds for this workload
needs a look at where port B's admission waits in it, which was not made.

Sign-off function check
-----------------------

At commit ``4d95dfc``::

    PASS  bench        16 of 16 items passed, 312 s
    PASS  coverage     3 of 3 items passed, 334 s
    PASS  mutants      2 of 2 items passed, 1128 s
    SIGNOFF PARTIAL etsch_niu (not signed off): 5 passed

Coverage is 99.01% of lines and 98.69% of branches. The mutants check
caught 29 of 30 of the whole draw (96.7%) and 19 of 20 of the control draw
(95%). Two survived:

- 31 (whole draw): ``u_tracker.head_set_entry_q[34]`` stuck at 1 in
  ``head_set_entry_q[3] == 9'(e)``, bit 7 of the entry compared for one
  entry's head flag when the port B write engine makes a successor a list
  head. No run caught it, and which entry it acts on was not looked into.
- 94 (control draw): the group 8 mask of the port A write selector, the
  survivor of ``runs/mutants_1.rst``. ``head_wait`` does not catch it,
  because it changes only when a port A B response leaves, and
  ``make mutant-kills`` still ends with ``survivor_select_live`` passing
  every run.

Not run
-------

- The gate-level runs of the new chains, since no netlist was built here.
- The goals check.
- The size regression at 96 and 448 entries with the new chains.
