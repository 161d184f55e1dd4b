B response latency of port A write heads
=========================================

The specification bounds the uncontended read path at 12 core cycles, from
the NoC response register to port A's R output register (Specification,
Response latency), and gave writes no latency. Mutant 94 of the sign-off's
control draw (``tests/cases/survivor_select_live.patch``) moves only the
cycle at which a port A B response leaves, so we measured that latency and
checked whether a bound on it catches the mutant.

Test
----

``write_head_wait`` is the write counterpart of ``head_wait``. It issues 52
port A writes one at a time, each alone on its ID, so that each starts its
list and must pass the port A write selector. Every eighth write has 8
beats (one packet) and every eighth another 16 beats (two packets), and
the response of an earlier packet is sent well before the last one. The
NoC model holds the last response and sends it at each of the four
``clk_b`` phases in turn. The latency is taken at the ports only, from the
core edge that samples ``noc_rsp_valid`` to the core edge from which
``pa_bvalid`` is high, with ``pa_bready`` held high, so the test also runs
on a netlist. The writes land on entries of all 13 selection groups.

On the RTL every write takes 10 or 11 core cycles:

=====================  ======  ========================
``clk_b`` phase        Writes  Core cycles
=====================  ======  ========================
0                      13      10
1                      13      11
2                      13      10
3                      13      11
=====================  ======  ========================

::

    write head wait: 26 writes at 10 core cycles
    write head wait: 26 writes at 11 core cycles
    write head wait: 52 writes on entries of 13 selection groups, worst 11 core cycles, limit 12
    FIGURE write_head_wait_cycles 11

The worst case is one cycle inside the read bound, so the test fails any
write above 12 cycles, and the specification now states the same bound
for port A's B responses without contention. The test is chained onto the
``one_id,follow_wait,head_wait`` run of design.json, which stays at 12
runs.

=================================  ========  ========
Figure                             Before    After
=================================  ========  ========
``write_head_wait_cycles``         -         11
``head_wait_cycles``               12        12
cycles of the seed 3 run           24,279    27,178
``bench_max_cycles``               58,733    58,733
=================================  ========  ========

Mutant 94
---------

The test does not catch mutant 94. With the patch applied to a copy of the
RTL, ``write_head_wait`` gives the same latencies and the same cycle count
as without it, and ``make mutant-kills`` ends with ``survivor_select_live``
passing all 12 runs (``mutant kills: 7 of 7 mutants as expected``). The
mutant hides group 8's first-level winner in a cycle in which the port A
write engine looks up another entry. With one write at a time the only
entry in the selector is the one being looked up, which the unmutated
selector hides as well, so no single write can show the difference.

We then tried pairs in a scratch copy of the testbench, not committed:
104 pairs of single-beat writes on two IDs, the second write's response
sent two cycles after the first's, which is the one spacing at which the
first write's lookup falls in the cycle where the second write is its
group's winner. Without the patch the second write kept the latency that
it has alone (10 or 11 cycles, 52 pairs each). With the patch, 4 of the
104 pairs rose from 10 to 12 cycles, all with the second write in group 8,
the first in group 7 or 9 and an even ``clk_b`` phase. At odd phases the
extra core cycle is absorbed by the wait for the ``clk_a`` edge. Since the
mutant's worst case is 12 cycles, no check at the 12-cycle bound can catch
it. Only an exact latency per phase would, and the specification gives
none, so the patch keeps its ``survivor_`` name.

Sign-off function check
-----------------------

``signoff run signoff/etsch_niu.toml --only lock,design,bench,coverage,mutants -j 4``
on the commit that adds the bound::

    PASS  bench        16 of 16 items passed, 265 s
    PASS  coverage     3 of 3 items passed, 270 s
    PASS  mutants      2 of 2 items passed, 1011 s
      survivor 31 (all): rtl/niu_tracker.sv:175: u_tracker.head_set_entry_q[34] stuck at 1 in 'head_set_entry_q[3] == 9'(e)'
      survivor 94 (control): rtl/niu_head_select.sv:63: 'take_entry == {4'(group), cand_index[group]}' stuck at 1
    SIGNOFF PARTIAL etsch_niu (not signed off): 5 passed

Coverage is 99.01% of lines and 98.69% of branches, and the mutants check
caught 29 of 30 of the whole draw and 19 of 20 of the control draw, all as
before. The 12 runs also pass in the testbench simulator of
``tools/sim.mk``, in ``make bench-fourstate`` (13 of 13 runs) and in
``make bench-sizes`` at 96 and 448 entries (24 of 24 runs).

Not checked
-----------

- Port B writes. We measured and bound port A only.
- Writes that meet a read or another write at the shared lookup.
- The new chain on a synthesized or final netlist, since no netlist was
  built here.
