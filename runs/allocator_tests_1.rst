Tests of the next-fit chunk allocator
=====================================

The allocator of commit ``d37d197`` takes chunks next fit: a scan extends
the free run, a look-ahead goes past the first busy chunk, and the pointer
jumps only to a free chunk that the look-ahead has found. We wrote six
directed cases from the rules of the specification (Response buffers and
B slots), chained them into four of the bench's twelve runs, and wrote four
mutants of ``rtl/niu_chunk_alloc.sv``, one for each rule that the cases
aim at. Every case passes on the RTL, and every mutant fails one run.
Main's later allocator of commit ``7ca3f62``, whose jump takes the
same-cycle look-ahead read from the bitmap alone, gives the same cycles
and figures in every run, merged at ``c122c95``.

Cases
-----

The figures come from the sign-off's bench check,
``signoff run signoff/etsch_niu.toml --only design,bench -j 4 --out build/signoff/bench_allocator``
on commit ``e911d48`` (``PASS  bench  16 of 16 items passed``), and it
passed again after the merge (``--out build/signoff/bench_allocator_2``).
Commit ``54d91a6`` then shortened two cases, and the long read's figures
are from our own build of that commit. The size
regression (``make bench-sizes``) passes at 96 and 448 entries on commit
``3a9e7b7``, ``make bench-fourstate`` passes all 13 runs with the same
cycle counts as the compiled build, and ``make bench-starts`` ends with
``bench starts: 0 of 208 runs failed`` (1 min 46 s at 4 jobs).

.. list-table::
   :header-rows: 1
   :widths: 20 18 36 26

   * - Test
     - Run
     - Figure
     - Limit
   * - ``late_b``
     - ``rt500`` (seed 2)
     - 0 AR edges held for a response 1 cycle late, 0 for 4 cycles late
     - ``ceil(d/4) + 1``, 2 for both
   * - ``idle_ring_b``
     - ``rt500``
     - 288 grants from an idle port B in 1,160 cycles (2.25 laps), then 128 after the held R channel, no data error
     - every beat checked
   * - ``skip_b``
     - ``rt500``
     - 0 AR edges held over 280 grants (2.19 laps) past a block of 24 busy chunks
     - 0
   * - ``long_read``
     - ``exhaust`` (seed 10)
     - header 143 cycles before the last earlier R beat on port A, 41 cycles after it on port B
     - 1,027 and 259 cycles
   * - ``reset_b_fragmented``
     - ``reset_ports`` (seed 6)
     - reset with 52 port B transactions out, first-cycle read and write taken, 256-beat read sent 13 cycles after its push
     - every beat checked
   * - ``reset_core_fragmented``
     - ``reset_core`` (seed 5)
     - reset with 241 responses in the NoC, first-cycle accesses taken, five 256-beat reads (640 chunks) sent within 14 cycles
     - every beat checked

Notes on the cases:

- In ``idle_ring_b`` every round trip of the first pass is 500 cycles, so a
  chunk reused a lap early never has two reads' beats in the buffer at once
  and the data can't show it. The second pass therefore makes the first
  read take 1,500 cycles (so the scan stays behind it) and the second 700,
  and holds ``pb_rready`` low from 400 to 1,100 cycles after the first
  grant, so the second read's beat waits in the buffer past the time the
  wrong reuse writes it.
- ``skip_b`` asserts no held edge because the look-ahead starts as soon as
  the scan stops. At a 100-cycle round trip the run ahead of the block is
  long, so the look-ahead has crossed the 24 busy chunks well before the
  pointer arrives.
- ``late_b`` and ``skip_b`` are left out, with a note, where port B's read
  quota is below its 128 chunks (96 entries), since entries then bind first.

Mutants
-------

``make mutant-kills`` on commit ``54d91a6`` ended with
``mutant kills: 12 of 12 mutants as expected`` (11 of 11 on ``49e4dea``,
before the merge brought main's ``mutant_head_set_b_write``, at cycles
about 550 later than these). All four allocator mutants
fail the run ``+test=rt500,late_b,idle_ring_b,skip_b +seed=2`` and pass the
other eleven.

.. list-table::
   :header-rows: 1
   :widths: 24 24 10 42

   * - Mutant
     - Rule removed
     - Cycle
     - First failure
   * - ``mutant_chunk_blind_jump``
     - the pointer jumps only to a free chunk the look-ahead has found (design review, N1)
     - 17,495
     - a port B response 4 cycles late in the 500-cycle steady state held 60 AR edges, limit 2
   * - ``mutant_chunk_clear_late``
     - the grant register's first chunk reads as busy until its clear (N3)
     - 21,105
     - R beat 0 of read port B id 15 ... #9549: data 63eaae67..., expected f8325dbe...
   * - ``mutant_chunk_late_look_ahead``
     - the look-ahead starts as soon as the scan stops, not once the run is short (N2)
     - 23,975
     - port B held 10 AR edges at a block of 24 busy chunks with free chunks behind it
   * - ``mutant_chunk_lap_restart``
     - a look-ahead that reaches the allocation pointer starts again behind the scan
     - 21,105
     - R beat 0 of read port B id 15 ... #9549: data 63eaae67..., expected f8325dbe...

Before ``skip_b`` was written, ``mutant_chunk_late_look_ahead`` passed all
twelve runs. Its only trace was in the workload's figures, which the bench
doesn't judge: ``read_rate_b_pct`` 98.28 against 99.60 unmutated (workload
run, seed 1, in our own build of the bench). The clear and the lap restart
are seen only in the second pass of ``idle_ring_b``, where both make the
look-ahead latch the chunk of the second read as found, around its grant.

To pick the fourth rule we also ran, in our own build and not kept, five
other changes of the allocator over the twelve runs:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Runs that fail
   * - no scan restart when the chunk at the scan pointer is freed
     - ``rt500`` (0.706 grants a cycle), ``exhaust``, ``bursts``, ``reset_core``
   * - no bypass of a chunk freed in the cycle of its bitmap read
     - ``rt500`` (``late_b``, 4 edges held for 1 cycle late), ``exhaust``
   * - a grant that wraps round the ring clears only its first part
     - seven runs, data errors
   * - the scan does not stop when the run covers the whole ring
     - four runs, data errors
   * - the found flag is not kept (the jump takes the look-ahead's free read of the same cycle)
     - none

The first four were caught by runs that existed before these tests. The
last changes no output: the found chunk lies past the scan's stop, where no
grant and no clear reach it, so it stays free until the jump and the same
cycle's read gives the same answer. We kept no patch for it.

Margin of the 500-cycle steady state
------------------------------------

With a scratch copy of ``late_b`` (delays 1 to 16, not committed), the
unmutated RTL holds no AR edge for responses up to 6 cycles late, 1 for 7
and 8, 2 for 12 and 3 for 16, all within ``ceil(d/4) + 1``. With the
blind-jump mutant it holds 0 edges for 1 and 2 cycles late and 60 for 3.
The chunk at the pointer is therefore freed 2 to 3 cycles before the head
read asks for it, not about one cycle as the specification's budget gives,
and port B's AR queue hides 3 to 4 cycles more. A response 1 cycle late
does not reach the jump at all on this RTL, and only the 4-cycle case
tells a blind jump from a found one.

Bench time
----------

=====================================  =============  =============
Figure                                 Before         After
=====================================  =============  =============
core cycles, 12 runs                   303,683        401,958
rt500 run                              16,632         26,086
reset_core run                         58,733         64,699
reset_ports run                        12,767         16,632
exhaust run                            23,733         30,225
credit_write run                       8,292          79,951
=====================================  =============  =============

Before is the bench of commit ``733e612`` on its own RTL, after is commit
``54d91a6`` with main merged. These tests add about 27,000 cycles to the
rt500, reset_core, reset_ports and exhaust runs. Main's ``b_write_heads``,
chained into the credit_write run, adds 71,659, and the workload, bursts,
mixed and reset_ring_div runs change by a few hundred cycles with the RTL.

The sign-off's own build of the bench took 25.7 s of processor time for
the 12 runs of commit ``e911d48``, one after the other, with the machine
loaded by others (load average 6 to 12). Its build after the merge
(``bench_allocator_2``, 403,701 cycles) took 39.3 s at a load average of
about 3, against the 40 s that the bench may take. We then cut 1,743
cycles from ``late_b`` and ``long_read``, but the margin stays below 1 s,
and the same run varies by up to a quarter from one timing to the next
here.

The size regression after the merge failed one run at 448 entries:
``+test=credit_write,b_write_heads +seed=4`` reached the bench's
80,000-cycle watchdog (``BENCH FAIL cycle 80001``). That run has none of
these tests, and every other run passed at both sizes. With 16 rounds of
``b_write_heads`` (commit ``db473f1``) ``make bench-sizes`` passes every
run at 96 and 448 entries.

The sign-off's mutants on the new allocator
-------------------------------------------

``signoff run --only design,bench,coverage,mutants`` on commit
``7ca3f62`` (before these tests were merged) passed: design 14 of 14,
bench 16 of 16, coverage 3 of 3, mutants 2 of 2. It left two survivors:

::

    note: survivor 5 (all): rtl/niu_chunk_alloc.sv:164: 'block_before_last[chunk >> LOW_W] ||
      (block_at_last[chunk >> LOW_W] && word_to_last[chunk % 32])' stuck at 1 in 'from_first || to_last',
      in the logic of u_admission.u_chunks_a.in_clear
    note: survivor 94 (control): rtl/niu_head_select.sv:63: 'take_entry == {4'(group), cand_index[group]}'
      stuck at 1, in the logic of u_tracker.g_class[1].u_select.live

Survivor 5 clears every bit of port A's bitmap at a grant that wraps the
ring's end. That loses only the free chunks beyond the scan, since the run
is a counter and the chunks in it are granted anyway, and no run then
needed all 512 chunks without a core reset between. ``wrap_fill``, chained
into the exhaust run, takes the pointer about four times around the ring
with one- and two-chunk reads and round trips of 20 to 200 cycles, then
holds the responses of four 256-beat reads, which must all be sent. On the
mutant it fails at cycle 10,200 (``256-beat port A reads after wrapped
grants: ... not sent after 1500 cycles``), and the patch joined
``make mutant-kills`` as ``mutant_chunk_clear_wrapped`` (13 of 13 as
expected at commit ``db473f1``). Survivor 94 is the one that the
specification leaves free (run record "Survivors 31 and 94 after release 1.0").

To keep the bench clear of its 40-second budget, ``b_write_heads`` takes 16
rounds instead of 32. Its run falls from 79,951 to 43,628 cycles, and it
still catches survivor 31's patch, at cycle 16,325. The exhaust run grows to
40,120 cycles with ``wrap_fill``.

Not run
-------

- The sign-off's coverage, mutants and gatesim checks. Their mutant draw is
  by expression text, so the new allocator changes it.
- Gate-level runs of the new cases.
