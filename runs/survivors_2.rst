Survivors 31 and 94 after release 1.0
=====================================

The sign-off's mutants check of run ``release-1`` left two survivors,
31 of the whole draw and 94 of the control draw. We reproduced 31 from
the sign-off's flattened netlist and answered it with a test. Survivor 94
changes only an order that the specification leaves free and stays.

Survivor 31
-----------

The sign-off reports it as::

    survivor 31 (all): rtl/niu_tracker.sv:175: u_tracker.head_set_entry_q[34] stuck at 1 in 'head_set_entry_q[3] == 9'(e)'

Bit 34 of the packed ``head_set_entry_q`` is bit 7 of the port B write
engine's registered head set. ``signoff run signoff/etsch_niu.toml --only
mutants`` on a copy of the release RTL (commit ``aee8595``) wrote the
mutated netlist, where the mutant sits in one compare of the unrolled loop
only::

    assign _055043_ = _036709_[7] | _055175_[31];
    assign _014102_ = { _036709_[8], _055043_, _036709_[6:0] } == 8'hc5;

That is the head-set compare of entry 197 (``0x0C5``). With the mutant,
when the port B write engine makes entry 69 (197 less 128) a list head,
entry 197 is made a head as well. Entry 69 itself is unaffected. If entry
197 then holds a follower of any list, it is released ahead of the list's
head, so R beats or B responses of one ID leave out of order. The port B
write engine sets a head only when a write leaves while its successor on
the same ID is still incomplete, and none of the 12 runs had done that
with the successor on entry 69 and a follower on entry 197.

``tests/cases/mutant_head_set_b_write.patch`` makes the same change in
the RTL. On the release RTL it passes all 12 runs, as in the sign-off. On
the next-fit RTL ``mixed`` with seed 12 catches it by chance of entry
placement, which no test should rely on.

The new test ``b_write_heads`` fills the tracker with one list per class,
each a held head and complete followers (255 port A reads, 15 port A
writes, 127 port B reads), and a chain of 16 port B writes on one ID. The
chain's responses are released one at a time, so each of its writes after
the first is made a list head by the port B write engine while every other
entry holds a complete follower. A head set that reached another entry
releases a follower ahead of its head, and the scoreboard rejects it. The
chain is granted alone after 13 more followers in each of 32 rounds, so its
writes take entries of consecutive selection groups a row further on in
each round. Port B write successors were made list heads on 374 of 416
entries. The test is chained onto the ``credit_write`` run of design.json,
which stays at 12 runs.

With the patch applied, the test fails in its fourth round in the
testbench simulator (cycle 8,829, a port A read of ID 3 released ahead of
its list head), and in the build of ``make mutant-kills``::

    mutant_head_set_b_write    +test=credit_write,b_write_heads +seed=4     2.94  fail: BENCH FAIL cycle 16325:
                               R beat 0 of  read port B id 5 addr 050d797580 len 0 size 4 burst 1 #3713 before the NoC returned it

Survivor 94
-----------

``tests/cases/survivor_select_live.patch`` hides group 8's first-level
winner of the port A write selector in every cycle in which the port A
write engine looks an entry up. The hidden entry waits for a cycle without
a lookup, so a B response of another ID can leave before it. It is never
held off for good, because the engine looks up at most every second cycle.

The specification states no order among ready heads. The selectors pick
one head-ready entry per class in two levels, and nothing fixes which
group winner the second level takes (Specification, Tracker). The
interface specification lets responses of different IDs leave in any order
and bounds only the latency without contention (Interface specification,
AXI behaviour and Throughput and latency). The mutant only acts while the
engine is looking up another write, which is contention, and the write
head latency it gives stays within the 12-cycle bound ("B response latency
of port A write heads"). No test taken from the specification can fail on
it, so the patch keeps its ``survivor_`` name.

Kills
-----

``make mutant-kills`` on the next-fit RTL with the new test ended with
``mutant kills: 8 of 8 mutants as expected``:

==============================  =================================================
Patch                           Caught by
==============================  =================================================
``mutant_commit_status``        exhaust,list_heads
``mutant_head_set_b_write``     credit_write,b_write_heads; mixed (seed 12)
``mutant_open_core``            reset_ports,reset_w_edge
``mutant_ready_busy``           exhaust,list_heads; mixed (seed 12)
``mutant_ready_complete``       exhaust,list_heads
``mutant_upper_len``            reset_ports,reset_w_edge; exhaust,list_heads
``survivor_select_live``        none, as expected
``survivor_write_turn``         none, as expected
==============================  =================================================

The unmutated RTL passed all 12 runs, in 44.4 s of run time together in
that unoptimized build on a loaded machine. The run
``credit_write,b_write_heads`` took 11.4 s of it, and ``b_write_heads``
alone runs 74,510 core cycles.

Bench time
----------

``signoff run signoff/etsch_niu.toml --only design,bench`` on this branch
passed (``bench 16 of 16 items passed, 267 s``) with the workload figures
of the next-fit RTL (``bench_read_rate_a_pct=99.68 bench_read_rate_b_pct=99.6``).
The 12 runs of that check's build, run again one at a time on the same
loaded machine:

======================================  ============  ==============
Run                                     Core cycles   Processor time
======================================  ============  ==============
``credit_write,b_write_heads`` seed 4   79,951        6.7 s
the other 11 runs                       296,735       21.5 s
all 12                                  376,686       28.2 s
======================================  ============  ==============

The bench stays within its 12 runs and 40 seconds, and ``bench_max_cycles``
rises from 58,733 to 79,951. The processor times are higher than those of
the earlier record "Surviving mutants of the sign-off's mutants check"
(12.5 s for all runs), which were taken with less load on the machine.

Not run
-------

- The sign-off's mutants check with the new test. Its draw on the next-fit
  RTL may differ from that of ``release-1``.
- ``b_write_heads`` on a synthesized or final netlist, and in ``make
  bench-sizes`` and ``make bench-starts``.
