Gate-level failure from random power-up states
==============================================

The whole sign-off run on run ``final-416-freeze-8`` (record "Full sign-off
on the routed layout") failed its gate-level check on the final netlist:
two bench runs failed from some of the random start states, and every run
passed on the synthesized netlist.

::

    final netlist, exhaust seed 10, random starts 1 to 3:
      BENCH FAIL cycle 7376: 20 port B writes admitted with bready low, expected 16
      (start 2: 36 port A writes admitted with bready low, expected 32)
    final netlist, reset_ports seed 6, random starts 1 and 3:
      BENCH FAIL cycle 9982: 20 port B writes admitted with bready low after a port B reset, expected 16

Probe
-----

The sign-off's own flattened netlists and build command were compiled
again in a scratch folder with one added module, bound into the testbench,
that printed each core cycle the registers of both ports' B slot count in
admission and of the port units' ``b_held``, ``b_slot_free`` and
``b_taken``. Both netlists then ran exhaust seed 10 from random start 1.

::

    final netlist                          synthesized netlist
    cycle   1  b_slots 16, b_taken 1       cycle 1  b_slots 16, b_taken 0
    cycle 125  b_held 0 -> 3, slot free    (no change until traffic)
    cycle 129  b_slots 20

In the synthesized netlist's start the divider, which has no reset of its
own, ran on for a few cycles and gave a port B edge while the port was in
reset, which cleared ``b_taken``. In the final netlist's start it gave
none, so ``b_taken`` kept its power-up 1 until the divider started at
cycle 120. At the first port edge the core side counted that as a taken
response: ``b_held`` wrapped from 0 to 3, the flush then returned three
more slots, and admission held 20 B slots for 16.

The fault is in the RTL (``rtl/niu_port_unit.sv``, the same for both
ports), not in the layout: which netlist shows it depends only on the
start state drawn for each register. The equivalence proof could not show
it, since the RTL that it compares against holds the same fault.

Change
------

``b_accept`` now also needs ``b_held != 0``: a response can only have been
taken from the port's boundary buffer if the core counted one into it, so
the bound changes nothing else. This is an RTL change after freeze; the
failing gate-level test is its reason.

Test
----

``make bench-starts`` (``scripts/bench_starts.py``) builds the RTL bench
with every unreset register at a random value and runs all 12 bench runs
from eight seeded starts. The self-test (``make bench-starts-selftest``)
runs it on the old port unit (``tests/cases/bench_starts_untaken``):

::

    old port unit:  3 of 96 runs failed
      start 1, exhaust seed 10:     36 port A writes admitted with bready low, expected 32
      start 7, reset_ports seed 6:  20 port B writes admitted with bready low after a port B reset, expected 16
      start 7, exhaust seed 10:     20 port B writes admitted with bready low, expected 16
    new port unit:  0 of 96 runs failed

Only three of 96 runs catch the old fault, since only the exhaust and
reset_ports runs fill the B slots with bready low and only some starts
leave the take flag set without a port edge; the test is weak for that
reason, and stays in CI with its self-test.
