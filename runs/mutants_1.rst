Surviving mutants of the sign-off's mutants check
=================================================

The whole sign-off run on run ``final-416-freeze-12`` (record "Full
sign-off after the RTL change and the grid change") passed its mutants
check with 29 of 30 mutants of the whole draw and 14 of 20 of the control
draw caught. Seven survived, from ``mutants/mutants.csv`` of that run::

    5,all,survived      rtl/etsch_niu.sv:663: 'look_pick != '0' stuck at 0, in the logic of write_turn
    94,control,survived rtl/niu_head_select.sv:63: 'take_entry == {4'(group), cand_index[group]}' stuck at 1,
                        in the logic of u_tracker.g_class[1].u_select.live
    97,control,survived rtl/niu_tracker.sv:299: u_tracker.complete[184] stuck at 0 in 'busy[e] && complete[e]',
                        in the logic of u_tracker.g_class[1].u_select.ready
    99,control,survived rtl/niu_tracker.sv:299: u_tracker.busy[48] stuck at 0 in 'busy[e] && complete[e]',
                        in the logic of u_tracker.g_class[1].u_select.ready
    101,control,survived rtl/niu_tracker.sv:213: 'commit_valid && commit_tag == 9'(e)' inverted as the condition
                        of 'end else if (...)', in the logic of u_tracker.status
    102,control,survived rtl/niu_port_unit.sv:130: u_port_b.u_unit.open_core stuck at 1
    108,control,survived rtl/niu_tracker_ram.sv:92: 'write_valid && write_entry == 9'(384 + e)' inverted as the
                        condition of 'if (...)', in the logic of u_attributes.g_upper.upper_len

The sign-off's flattened netlist of that run (``mutated.v``) shows where
each mutant acts: 94 only in group 8 of the port A write selector, 101
only on the status of entry 127 (``commit_tag == 127``) and 108 only on
the length of entry 408 (``write_entry == 0x198``). The RTL was not
changed for any of them.

Diagnosis
---------

- 97 and 99: the port A write selector never sees entry 184 (99: 48) as
  ready. A port A write there that starts its list is never released and
  gets no B response. No run had put such a write on either entry, since
  port A writes were few whenever the tracker was that full.
- 101: in every cycle without a response to entry 127, its status takes
  the ingress's last status. A port A read or a write there returns the
  status of a later response to another entry, if one with another status
  arrives before its release.
- 108: entry 408's length takes the length of every later grant. A read
  there returns as many beats as the last grant before its release asked
  for. Every read that had used the entry had the length of the grants
  around it.
- 102: the core side of port B still moves data at the ``clk_b`` edge at
  which the port's boundary buffers are cleared. A W beat of a write that
  the reset discards then enters the W buffer while a started write
  finishes there, and is taken as the first beat of the next write. This
  needs the core's run state to fall exactly one core cycle before a
  ``clk_b`` edge, with a beat of a later write in the boundary buffer and
  a started write whose last packet waits for credits.
- 5: ``write_turn`` stays 0, so the shared lookup serves the release
  engines in a fixed order (port A reads, port B reads, port A writes,
  port B writes). Each engine asks at most every second cycle and takes
  whatever the lookup gives, so nothing is lost or held off for good, and
  the order within an ID does not change. Only the cycle at which a
  response leaves changes.
- 94: while the port A write engine looks an entry up, group 8's
  first-level winner is hidden as well as the entry itself. The selector
  then shows another group's entry or none, and group 8's entry waits for
  a cycle without a lookup. Only the cycle at which a B response leaves
  changes.

The specification gives writes no rate or latency ("Writes have no rate
target", Specification, Recycling budget) and leaves the order among IDs
and between the ports free (Interface specification, AXI behaviour).
Mutants 5 and 94 are not equivalent, since they move B responses and
port B read beats by some cycles, but no check taken from the
specification can see that. They stay survivors. Note also that the RTL's
``write_turn`` toggles at every pick of any engine, so when the engines ask
in a steady pattern the same side can win every meeting of a port B read
and a write. The specification's "alternate" therefore holds only on
average.

Tests
-----

Two directed tests were added, and a run may now chain tests
(``+test=exhaust,list_heads``), since the sign-off takes at most twelve
runs:

- ``list_heads``, in the exhaust run: held reads and writes fill the
  tracker one row (entry index mod 32) at a time, and before each row is
  filled, single-beat port A writes, each alone on its ID, take its
  entries, so each starts its list and needs the selector. Each write's
  response is followed by one that fits no entry and has another status.
  The held reads are two beats long, and the last grants are single-beat
  writes. The scoreboard then checks every B response, every R beat with
  its length and status, and the drain. The writes reach 403 of 416
  entries, 184, 48 and 127 among them, and entry 408 holds a two-beat
  read. In the size regression they reach 96 of 96 and 439 of 448.
- ``reset_w_edge``, in the reset_ports run: credits are held so that a
  12-beat port B write has its first packet sent and its second waiting,
  the next write streams its beats, and ``rst_b_n`` falls so that the run
  state falls one core cycle before a ``clk_b`` edge. A write issued in the
  first port cycle after the reset must then go out with its own beats.

With the new tests the size regression passes at 96 and 448 entries, and
every run passes from the eight random starts of ``make bench-starts``
(96 runs), both in the project's simulator.

Kills
-----

``make mutant-kills`` applies the patches of ``tests/cases`` to a copy of
the RTL and runs the 12 runs on each with the sign-off's simulator and run
arguments. The patches mimic the sign-off's mutants in the same places.
It took 11 min 38 s and ended with ``mutant kills: 7 of 7 mutants as
expected``. The unmutated RTL passes every run. Built with the
simulator's verilate mode instead, from commit ``38ef63a`` on, the same
patches end as expected in 50 s, with failure cycles a little apart from
these (``tools/README.rst``, Mutant kills). The runs that fail in the
plain build:

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Mutant
     - Caught by
     - First failure
   * - 97, ``complete[184]``
     - exhaust,list_heads
     - list head: write port A id 10 ... without its B response after 2000 cycles
   * - 99, ``busy[48]``
     - exhaust,list_heads
     - list head: write port A id 9 ... without its B response after 2000 cycles
   * - 101, status of entry 127
     - exhaust,list_heads
     - B response of write port A id 7 ...: resp 11, expected 00
   * - 102, port B ``open_core``
     - reset_ports,reset_w_edge
     - write after a port B reset on a W transfer: ... without its B response after 3000 cycles (8 beats accepted, 0 packets sent)
   * - 108, length of entry 408
     - exhaust,list_heads
     - R beat 0 of read port B id 13 ... len 1: last 1
   * - 5, ``write_turn``
     - none
     - every run passes
   * - 94, group 8
     - none
     - every run passes

The same seven were also run on the sign-off's own flattened netlist of
run ``final-416-freeze-12``, built again with the new testbench and its
mutant selection (``+signoff_mutant=N``): 97, 99, 101, 102 and 108 fail
at the same cycles as the patched RTL, and 5, 94 and the unmutated netlist
pass. In the reset_ports run, 5 ends at cycle 13,008 and 94 at 12,861,
against 12,777 unmutated.

Bench time
----------

The sign-off's build (``-O1``), each run three times on a machine shared
with a whole sign-off run, the least processor time of the three:

=============================  ==============  ==============
Figure                         Before          After
=============================  ==============  ==============
core cycles, 12 runs           242,037         252,080
exhaust run                    14,058 cycles   23,743 cycles
                               0.69 s          1.11 s
reset_ports run                12,419 cycles   12,777 cycles
                               0.59 s          0.64 s
processor time, 12 runs        12.1 s          12.5 s
=============================  ==============  ==============

The bench grows by about 4%. Its figures are unchanged, since
``list_heads`` and ``reset_w_edge`` print none and the other runs keep
their cycle counts.

Sign-off check with the new tests
---------------------------------

``signoff run signoff/etsch_niu.toml --only lock,design,bench,coverage,mutants -j 4``
at commit ``0fa3390``::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed, 790 s
      all:     96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
      control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
      survivor 5 (all): rtl/etsch_niu.sv:663: 'look_pick != '0' stuck at 0, in the logic of write_turn
      survivor 94 (control): rtl/niu_head_select.sv:63: ... stuck at 1, in the logic of u_tracker.g_class[1].u_select.live

=========================  =============  =============
Draw                       Before         After
=========================  =============  =============
all                        29 of 30       29 of 30
control                    14 of 20       19 of 20
=========================  =============  =============

The bench figures of that run equal those of the whole run on
``final-416-freeze-12`` (``bench_cycles`` 15,319 and the rest).

Gate level and not run
----------------------

The two changed runs also pass on the sign-off's synthesized netlist of
run ``final-416-freeze-12``, built again with the new testbench, from one
random start (``+verilator+rand+reset+2``) and from all ones. The final
netlist was not simulated with them here. The sign-off's gatesim check on
them comes with the next whole run.
