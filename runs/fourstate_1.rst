Testbench in four-state simulation
==================================

The sign-off runs the testbench in two-state builds only, where an
unknown that the RTL leaves in a control path reads as 0 or 1 and can
pass unseen. We ran every bench run once in the simulator's four-state
mode on commit ``26a78ca``: the 12 runs of design.json, the run
``lookup_turns`` with the check of ``tb/lookup_turn_check.sv`` bound into
the RTL, and ``head_wait`` alone. The RTL and the testbench are those of
commit ``e656778``, and the last commits change only the make target and
the records.

``make bench-fourstate`` runs them four at a time, one simulator thread
each, with the simulator's seed 1. A run fails on ``BENCH FAIL``, on a
non-zero exit (every ``$error``, the bound check's included) or on a log
without ``BENCH PASS``.

::

    +test=lookup_turns +seed=4                        6233       2.8  pass
    four-state bench: 13 of 13 runs passed in 13 s at 4 jobs

Results
-------

Every run passes, with exactly the core cycle counts and figures of the
compiled two-state build. The run ``reset_ports,reset_w_edge``, which
failed in four states before the release controller stopped reading the
``next`` field of a tail without a successor, now passes as well.

=============================================  ======  ======  ========  =========
Run                                            Seed    Result  Cycles    Wall (s)
=============================================  ======  ======  ========  =========
workload                                       1       pass    15,330    3.5
rt500                                          2       pass    16,632    3.2
one_id, follow_wait, head_wait                 3       pass    24,279    4.0
credit_write                                   4       pass    8,292     2.6
reset_core, reset_packet                       5       pass    58,733    3.7
reset_ports, reset_w_edge                      6       pass    12,767    3.5
reset_ring_div                                 7       pass    10,519    2.6
ecc_ring                                       8       pass    51,506    4.2
bursts                                         9       pass    18,796    3.7
exhaust, list_heads                            10      pass    23,733    3.6
mixed                                          11      pass    30,204    3.9
mixed                                          12      pass    29,993    3.5
lookup_turns, with the bound check             4       pass    6,233     2.8
head_wait alone                                13      pass    5,414     1.4
=============================================  ======  ======  ========  =========

``lookup_turns`` saw 181 meetings of a port B read and a write, none out
of turn. ``head_wait`` gives 12 core cycles in both of its runs. The wall
times include each run's compile.

CI
--

All 13 runs take 13 s of wall time at four jobs, a small share of CI's
time, so ``make ci`` now runs ``make bench-fourstate``. A first run of the same target without a limit
on the simulator's build threads took 18 s.

The mutant of ``tests/cases/survivor_write_turn.patch`` was run in the same
mode with ``lookup_turns``. The bound check failed at the second meeting
(1,188 ns, about core cycle 1,247), and the simulator exited with 1.

Not run
-------

- Only the simulator's seed 1 was run, and one bench seed per run.
- The netlists were not simulated in four states. The testbench needs no
  signal inside the design, apart from the bound check of
  ``lookup_turns``, which can't run on a netlist.
