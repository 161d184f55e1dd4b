Release waits at full rate
==========================

Port A lost read rate in two cases of release 1.1.
On one ID at a 60-cycle round trip, with port B reading on one ID as well, port A took half its edges.
On 32 random IDs at a fixed 500-cycle round trip it lost a few edges, since the recycling budget leaves port A's 256 read entries one cycle of slack and the release path added waits that the budget did not count.

Cause
-----

- The lookup arbitration served a follower of unknown state only when no other engine asked, so port A's follower lookups lost to port B's read engine.
- The follow flag was registered from the present tail. It was one cycle late and did not cover the entry being loaded, so a complete successor was often passed over, became a list head and went round the head selector.
- A hand-over lookup that another engine won made the successor a list head, which cost port B an edge once the arbitration above was removed.

Fix
---

- Lookup requests are arbitrated by request alone, with port A's read engine first.
- The follow flag is made a cycle ahead for the next cycle's tail (the looked-up entry's next, else the present tail's next), and the tracker gives the completion with the commit of that cycle, so a successor is followed from the cycle in which it completes.
- A hand-over lookup that is not made is asked for again in the next cycle.

One loss remains, and the specification's Recycling budget now states it.
After a follower, the engine takes another list's ready head, and the followed list's complete successor reaches the selector's output one cycle after the engine's next chance.
Two such lost cycles cost a port A AR edge at a fixed 500-cycle round trip.
Port A does not reach full rate there, and the documents say so.

Results
-------

The fixed 500-cycle run and the workload come from ``make read-rates`` on the present commit and on the commit before (``400cf36``).
The other rows come from a throwaway test, not committed, that streams single-beat reads on both ports at a fixed round trip with credits returned after 2 cycles, and counts edges with the read-rate probe over 4,000 core cycles after 1,400 of warm-up (seed 1 unless given).

=============================================  ================  ================
Case                                           Before            After
=============================================  ================  ================
fixed 500-cycle run, port A                    99.54% (23 lost)  99.90% (5 lost)
fixed 500-cycle run, port B                    100%              100%
500 cycles, 416 entries, seed 1, port A        99.65% (7 lost)   99.95% (1 lost)
500 cycles, 416 entries, seed 2, port A        99.50% (10 lost)  99.95% (1 lost)
one ID on both ports, 60 cycles, port A        50.00%            100%
one ID on both ports, 60 cycles, port B        100%              100%
96 entries, 50 cycles, port A                  98.75%            99.05%
96 entries, 60 cycles, port A                  99.20%            99.05%
96 entries, 80 cycles, port A                  98.95%            98.75%
96 entries, 100 cycles, port A                 98.90%            98.55%
96 entries, 105 cycles, port A                 98.20%            98.45%
96 entries, 111 cycles, port A                 97.05%            97.30%
96 entries, 111 cycles, port B                 95.10%            95.10%
=============================================  ================  ================

Workload seeds 1 to 12 (``make read-rates``): port A 99.68 to 99.92% before and 99.66 to 99.92% after, port B 99.28 to 99.96% before and 99.48 to 99.96% after.
Every workload rate meets the 99% goal.

All twelve bench runs of the sign-off's list pass at 416, 96 and 448 entries (``scripts/bench_sizes.py --sizes 416 96 448`` with the simulator line of the tools' make include).
The bench gives ``head_wait`` 12, ``write_head_wait`` 11, ``follow_wait`` 24 against 30 and ``read_rate_a_one_id_pct`` 100.

Synthesis
---------

``make synth`` (4 threads) before and after:

===============  =====================================  ================================================
Figure           Before                                 After
===============  =====================================  ================================================
layout estimate  met, 2 ps to spare                     met, 6 ps to spare
latest path      admission ``gr_write`` to a head flag  chunk allocator A, ``read_ptr`` to ``alloc_ptr``
cells            95,520                                 96,827
registers        31,543                                 31,543
area             31,371 um2                             31,486 um2
===============  =====================================  ================================================

The new follow flag path runs from ``info_entry`` through the next-index and the completion selects to ``follow_ready``.
In a synthesis of an earlier version of this fix it was the latest path, with 9 ps to spare by the estimate.

Not checked
-----------

- Port A at 96 entries is not better, and loses 1 to 3% at every round trip from 50 to 111 cycles, also where admission does not stall. We did not trace these losses.
- The layout and sign-off timing of the new follow flag path were not run. It may not close with the +24.7 ps of the release layout.
- The bench tests of these cases (run record "Tests of queued responses at port resets and of full-rate reads") were not run with this change; they ran on the merged RTL (section "Mask on port A's selector only").

Selector gaps at 96 entries
---------------------------

At 96 entries port A lost 1 to 3% of its edges at every fixed round trip from 50 to 111 cycles, also where its quota of 61 read entries was far from full.
We traced a short run with the read-rate probe and two throwaway probes, one on admission's checks and one on port A's release engine, in a copy of the testbench whose fixed-round-trip test takes the round trip from a plusarg (neither is committed).
At a 60-cycle round trip (seed 2) admission held port A's AR for its quota in only 45 of 4,000 cycles, and never for entries, chunks or credits.
The R edges were lost at release, with ready heads waiting:

.. code-block:: text

   RATE PROBE port A edges 2000 beats 1982 missed 18 ar_stalled 5 ar_held_chunks 0 cycles_without_chunks 0
   RATE PROBE cycle 2745 port A missed edge: ID 20 head entry 56 waiting 321 cycles, 5 late heads

Cause
~~~~~

- At 96 entries the head selector has three groups of 32.
  When the engine asks for the head at the output, that head is still its group's first-level candidate, and in the cycle of its lookup the second level hides it.
  The output of the next cycle then comes from the other two groups alone.
  Where every ready head of port A sits in the group just taken, the output is empty for a cycle (at 111 cycles, entries 93 and 95 of group 2 waited while the output was empty).
- Port A's engine asks at most every second cycle, which is exactly port A's rate, so each such gap is a beat lost for good, and the heads left behind raise the number of entries in use until the quota stalls admission.
- In such a gap the engine also tried a next entry of unknown state, which its own flag already showed incomplete, and so lost a second cycle.

Fix
~~~

- The engine flags, from its registers alone, each cycle in which it will ask for the selector's head (it can ask, and has no complete next entry to follow).
  The tracker then hides that head from the first level, so its group offers its next entry in the cycle in which the head is looked up.
- A next entry that the completion flag shows incomplete is not looked up.

Results
~~~~~~~

The 96-entry rows and the 416-entry rows on seeds 1 and 3 come from the probe build above, which runs the bench's fixed-round-trip test unchanged apart from the round trip.
The other rows come from ``make read-rates``, with ``READ_RATE_RTL`` set to a copy of the RTL of ``b3fe5b6`` for the column before.

=====================================================  =====================  =====================
Case, port A                                           Before (seeds 1 2 3)   After (seeds 1 2 3)
=====================================================  =====================  =====================
96 entries, 50 cycles                                  99.15 99.05 99.15      100 99.95 100
96 entries, 60 cycles                                  99.05 99.10 98.80      100 99.95 100
96 entries, 80 cycles                                  98.75 98.40 98.85      100 99.95 100
96 entries, 100 cycles                                 98.55 99.40 99.25      100 99.95 100
96 entries, 105 cycles                                 98.55 98.85 98.40      100 99.95 100
96 entries, 111 cycles                                 97.25 97.35 97.30      99.75 99.75 99.70
416 entries, 500 cycles                                99.95 99.95 99.85      99.95 100 99.90
fixed 500-cycle run (``make read-rates``)              99.95% (1 lost)        100% (0 lost)
=====================================================  =====================  =====================

Workload seeds 1 to 12 (``make read-rates``): port A 99.66 to 99.92% before and 99.70 to 99.92% after, port B 99.48 to 99.96% before and 99.36 to 99.96% after.
Every workload rate meets the 99% goal.
At 96 entries and 111 cycles port B is not judged (its quota carries 105 cycles) and stays at 95.1 to 95.3%.

``scripts/bench_sizes.py --sizes 416 96 448`` with the simulator line of the tools' make include gives the same results before and after, except the fixed-round-trip run.
It now passes at 416 entries (it lost 1 of 2,000 port A edges before) and at 448, and at 96 it still fails with 5 of 2,000 port A edges lost at 111 cycles (53 before), where port A's read entries have no slack.
The bench gives ``head_wait`` 12, ``write_head_wait`` 11, ``follow_wait`` 24 against 30 (12 at 96 entries) and ``read_rate_a_one_id_pct`` 100, as before.

``make synth`` (4 threads) before and after:

===============  ===================================================  ================================================
Figure           Before                                               After
===============  ===================================================  ================================================
layout estimate  met, 6 ps to spare                                   met, 7 ps to spare
latest path      chunk allocator A, ``read_ptr`` to ``alloc_ptr``     ``info_entry`` to port A's ``follow_ready``
cells            96,827                                               99,422
registers        31,543                                               31,543
area             31,486 um2                                           31,725 um2
===============  ===================================================  ================================================

The 2,595 added cells are the compare of each class's output entry in the ready vectors.

Not checked
~~~~~~~~~~~

- The runs ``reset_ports,reset_w_edge,reset_b_fragmented,reset_queues`` (seed 6) and ``reset_ring_div,reset_b_slots`` (seed 7) fail at 416, 96 and 448 entries, before and after this fix, with port A B responses after a port reset (``B responses queued on port A at a port reset``, ``port A B response with id 27 and no write outstanding on it``).
  We did not trace them.
- The estimate names only the latest path, so the slack of the new input to the selectors' first level was not read on its own.
  Layout and sign-off timing were not run.
- The engine's flag does not cover a cycle in which its completion flag shows a next entry that it then does not follow, nor an engine that loses the lookup (port B's and the write engines), so the selector can still leave its output empty then.
- The loss after a follower (Recycling budget, first case) is not mended, and port A at 416 entries still loses up to 2 of 2,000 edges on seeds 1 to 3.

Mask on port A's selector only
------------------------------

With the mask on all four selectors, the first layout of the merged RTL (run ``r3``, the port reset mend included) routed with 21,275 um2 of cells and taps, 62.8% of the core against the 62% target within half a point.
Only port A's read engine asks at every chance, so commit ``41acff9`` keeps the mask on port A's read selector alone, and the next layout (run ``r4``) has 21,082 um2, 62.5%.
Synthesis gives 97,839 cells, and the flow's own worst setup slack at SS is +2.0 ps after the routed ECO (``r3``: +23.7 ps).

The two reset runs named under "Not checked" above failed because that RTL did not yet hold the port reset mend (run record "Queued responses and B slots at port resets").
On the merged RTL at ``41acff9`` every run of ``design.json`` passes at 416, 96 and 448 entries except the fixed-round-trip run at 96 entries (port A 99.75% at 111 cycles, seed 2).
``make mutant-kills`` passes 13 of 13 with the two ready-vector mutants re-made against the changed lines, and ``make reset-check`` 5 of 5.

``make read-rates`` at ``86d1aee`` (same RTL as ``41acff9``) runs the fixed 500-cycle round trip on seeds 1 to 8:

======  ===============  ===============
Seed    Port A           Port B
======  ===============  ===============
1       99.95% (1 lost)  100%
2       100%             100%
3       99.90% (2 lost)  100%
4 to 6  99.95% (1 lost)  100%
7       99.90% (2 lost)  100%
8       99.95% (1 lost)  100%
======  ===============  ===============

In the probe's table every lost port A edge is counted under ``14+`` and ``AR stalled``, and none under ``AR held`` (held for chunks).
The workload on seeds 1 to 12 gives port A 99.72 to 99.96% and port B 99.52 to 99.88%.
Port A's loss at a fixed 500-cycle round trip stays open, and ``make read-rates`` fails on seven of the eight fixed runs.

Deferred successor on port A
----------------------------

The loss after a follower was the last one that cost port A edges at a fixed 500-cycle round trip.
We traced the fixed run (seed 1) with a throwaway print of port A's read engine (not committed).
In the steady state the engine missed a request cycle five times, and four times it had just taken a follower, passed over the followed list's complete successor for another list's head, and that successor's predecessor had ended in the same cycle, so the successor was set as a list head.
It reached the selector's output one cycle after the engine's next chance, and the selector had nothing else to offer then.

Fix
~~~

- Port A's read engine keeps the passed-over successor in a deferred register (valid flag and entry), marks its predecessor as followed, also where the predecessor ends in that cycle, and looks the successor up at its next chance, ahead of the new head's own successor.
  A lookup without room is asked for again, and the deferred lookup marks no other entry as followed or tried.
- The other three engines build without it (parameter ``DEFER``).
- The follow flag records whether it was made for a written next field.
  A first version without this failed the four-state bench in ``mixed`` (seed 11): port A's write engine loaded an entry whose successor was linked in the cycle of its lookup, and its flag compared that successor with a next field that had never been written.
  The unknown reached the engine's request and stopped port A's writes (``mixed traffic not finished after 10000 cycles (A 13, B 0 outstanding ...)``).
  The same RTL before the deferred successor passes that run, because its traffic never met the case.

Results
~~~~~~~

The column before is the RTL of ``2242669``, run from a copy of that commit with the same commands.

==================================================  =====================  =====================
Case                                                Before                 After
==================================================  =====================  =====================
fixed 500-cycle run, port A, seeds 1 to 8           99.90 to 100%          100% on every seed
fixed 500-cycle run, port A edges lost per seed     1 0 2 1 1 1 2 1        0 0 0 0 0 0 0 0
fixed 500-cycle run, port B                         100%                   100%
workload seeds 1 to 12, port A                      99.72 to 99.96%        99.66 to 99.96%
workload seeds 1 to 12, port B                      99.52 to 99.88%        99.56 to 99.80%
96 entries, fixed 111-cycle run (seed 2), port A    99.75% (5 lost)        99.75% (5 lost)
``follow_wait`` at 416, 96, 448 entries             24, 12, 24 (bound 30)  24, 12, 24 (bound 30)
layout estimate of ``make synth``                   5 ps to spare          7 ps to spare
cells                                               97,839                 97,889
registers                                           31,554                 31,575
==================================================  =====================  =====================

The first two rows and the workload rows come from ``make read-rates``, the 96-entry row and ``follow_wait`` from ``scripts/bench_sizes.py --sizes 416 96 448`` with the simulator line of the tools' make include.
``make read-rates`` now passes, and the size regression passes every run except the fixed run at 96 entries, before and after.
The bench gives ``head_wait`` 12, ``write_head_wait`` 11 and 100% in both one-ID rates at all three sizes.
``make bench-fourstate`` passes 14 of 14, ``make mutant-kills`` 13 of 13 (no patch needed re-making), ``make reset-check`` 5 of 5, ``make bench-starts`` 208 of 208 and ``make chunk-alloc`` 4 of 4, as before.

``make synth`` names a different latest path after the change:

.. code-block:: text

   before: the latest path runs from info_entry[3] to u_release_a.u_ctrl.follow_ready
   after:  the latest path runs from info_entry[2] to u_tracker.head_set_q[0]

The second path runs through port A's read engine's head set, which now also drops the head set of a deferred successor.

Not checked
~~~~~~~~~~~

- The estimate moves by several picoseconds with small changes that leave the logic the same.
  Forms of the follow flag's new bit that behave the same gave from 33 ps short to 12 ps to spare, and the form kept here gives 7 ps, so the margin lies within that spread.
  Layout and sign-off timing were not run.
- At 96 entries port A still loses 5 of 2,000 edges at 111 cycles, where its read entries have no slack.
  A trace of that run showed no loss after a follower; the engine missed cycles in which the selector's output was empty.
- No test of its own covers the deferred register. The fixed 500-cycle runs fail without it, and no mutant of it was added.

Deferred successor taken out
----------------------------

The layout of the RTL with the deferred successor (run ``r5``, the flow to GDS at ``b920c86``) routed with +42.6 ps of setup slack at SS by the flow's own timing, 0 router violations, and 21,218 um2 of cells and taps, 62.7% of the core.
The equivalence checker then found no relation between the final netlist's registers and the RTL's within its 900 s budget, in CI on a clean clone of ``2af11f0`` and in a run of its own:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The RTL without the deferred successor (``41acff9``) is proved in 41 s (CI on a clean clone of ``86d1aee``).
An undecided proof fails CI, so the deferred successor is taken out again and the RTL is that of ``41acff9``.
Port A's loss at a fixed 500-cycle round trip (1 or 2 of 2,000 edges on seeds 1 and 3 to 8, section "Mask on port A's selector only") stays open, and ``make read-rates`` fails on it.

Deferred successor with a provable netlist
------------------------------------------

The deferred successor of commit ``130156f`` declared its three registers in every release engine, and only port A's read engine set them.
In the other three, ``defer_valid`` took its reset and was never set again, while ``pend_defer`` and ``defer_entry`` had no reset and so kept any power-up value.
Synthesis kept all of them (the registers stay as written), and the equivalence checker found no relation between the registers of netlist and RTL (section "Deferred successor taken out").
The same RTL gave no answer on the synthesized netlist either: the check was still searching after 420 s of its 900 s budget when it was stopped.

The registers are now built only in the engine that uses them (``DEFER``), and all three take the core reset.
The other engines see constants.
The function is unchanged, and the synthesized netlist is proved equal to the RTL in 38 s and the final netlist of run ``r8`` (the same RTL with the scan order after the tree) in 33 s.

Results
~~~~~~~

From ``make read-rates``, the size regression (``make bench-sizes`` and ``scripts/bench_sizes.py --sizes 416 96 448``) and ``make synth``, on the RTL of ``3ece362``:

- fixed 500-cycle run, seeds 1 to 8: 100% on both ports
- workload seeds 1 to 12: port A 99.66 to 99.96%, port B 99.56 to 99.80%
- every run of the size regression passes except the fixed run at 96 entries (port A 99.75%, 5 of 2,000 edges lost), which the next section takes up
- ``make bench-fourstate``, ``make mutant-kills`` (13 of 13), ``make reset-check``, ``make bench-starts`` (208 of 208) and ``make chunk-alloc`` pass
- synthesis: 98,279 cells, 31,619.2 um2, met with 5 ps to spare by the layout estimate (97,889 cells and 31,623.8 um2 in the form of ``130156f``)

Its layout with the flow unchanged (run ``r7``) routed at 62.6% (21,134 um2 of cells and taps), over the utilization band, which the scan order after the tree brought back (run record "Scan order after the clock tree").

Early head on port A's selector
-------------------------------

With the deferred successor, the size regression still failed its fixed-round-trip run at 96 entries, where port A's 61 read entries carry exactly 111 cycles.
It lost 5 of 2,000 port A edges (seed 2).
We traced it in a copy of the testbench whose fixed-round-trip test takes the round trip from a plusarg, with the read-rate probe and a throwaway print of port A's read engine, the class 0 selector and the tracker flags (neither is committed).

Cause
~~~~~

We counted as a missed chance every cycle in which port A's engine could ask for a lookup and did not, while a complete port A read was a list head or the engine's complete successor.
At 111 cycles there were 6, 14 and 12 of them on seeds 1, 2 and 3, and every one had the same form.
The selector's output was empty, and a head of port A's class sat in the first level, where it had arrived in the cycle before (a completion two cycles earlier, and once on seed 3 also a head set by its predecessor's end).
The engine asked for it one cycle later, and the read that completed next waited a cycle as well, since the engine asks at most every second cycle.
No chance was lost to a successor that was not followed, a lost lookup, a full stage, credits or the R queue.
The run never ran short of R credits, never used the stage and never asked for a hand-over lookup again.

.. code-block:: text

   cycle 1811  complete: entry 45                 engine asks for 79 (output 79)
   cycle 1812  complete: entry 77   first level: empty      lookup of 79
   cycle 1813  first level: 45 (group 1)          output empty, no request
   cycle 1814  first level: 45, 77                engine asks for 45 (output 45)
   cycle 1816                                     engine asks for 15, 77 waits

Each missed chance keeps one more read in its entry until admission stalls port A's AR for an edge.
The stall leaves a gap in the responses, after which the selector runs empty again, so 115 cycles after each of the seven AR stalls of seed 2 came another missed chance (cycles 1869 and 1984, 2375 and 2490, and so on).
In the rate window the probe counts as many AR stalls as R edges without a beat (5), and no edge held for chunks.
At 100 and 105 cycles the same form appeared once on seed 3 at each round trip, both times with a head set by its predecessor's end, and cost one edge at 105 cycles.
Seeds 1 and 2 had none there.

Fix
~~~

Port A's read selector offers its lowest group's first-level result while its output is empty, a cycle before the second level would show it.
Its engine reads the offer only in cycles without a lookup of its own, so no look mask is needed.
The other three selectors build without it (parameter ``EARLY``).
The tracker's expected-head mask still compares the registered output, so no new logic comes after ``info_entry`` or into the first level.
No register is added.

The mutant-kill control patch ``survivor_select_live`` was re-made with the same change against the new lines of the head selector and the tracker.

Results
~~~~~~~

The probe rows and the 96-entry ``head_wait`` and ``follow_wait`` before come from the probe build above, before on a copy of the RTL of ``c67da7d`` and after on the fix.
The other rows come from ``scripts/bench_sizes.py --sizes 416 96 448`` with the simulator line of the tools' make include and from ``make read-rates``, with ``READ_RATE_RTL`` set to the copy for the column before.

=================================================  ========================  ========================
Case, port A unless given                          Before                    After
=================================================  ========================  ========================
96 entries, fixed 111-cycle run (bench, seed 2)    99.75% (5 lost)           100% (0 lost)
96 entries, 111 cycles, seeds 1 2 3 (probe)        99.95 99.75 99.80         100 100 100
96 entries, 105 cycles, seeds 1 2 3 (probe)        100 100 99.95             100 100 100
96 entries, 100 cycles, seeds 1 2 3 (probe)        100 100 100               100 100 100
missed chances at 111 cycles, seeds 1 2 3          6 14 12                   0 0 0
fixed 500-cycle run, seeds 1 to 8, ports A and B   100%                      100%
workload seeds 1 to 12, port A                     99.66 to 99.96%           99.66 to 99.96%
workload seeds 1 to 12, port B                     99.56 to 99.80%           99.36 to 100%
``head_wait`` at 96 entries (bound 12)             12                        11
``follow_wait`` at 96 entries (bound 30)           12                        10
=================================================  ========================  ========================

Port B at 96 entries and 111 cycles is not judged (its quota carries 105 cycles) and gives 95.20%.
Every run of the size regression passes at 416, 96 and 448 entries.
It gives ``head_wait`` 11, ``write_head_wait`` 11, ``follow_wait`` 24, 10 and 24 (bound 30) and 100% in both one-ID rates at the three sizes.
``make bench-fourstate`` passes 14 of 14, ``make mutant-kills`` 13 of 13, ``make reset-check`` 5 of 5, ``make bench-starts`` 208 of 208 and ``make chunk-alloc`` 4 of 4.

``make synth`` (4 threads) before and after:

===============  ==================================================  ===================================================
Figure           Before                                              After
===============  ==================================================  ===================================================
layout estimate  met, 7 ps to spare                                  met, 10 ps to spare
latest path      ``info_entry`` to ``u_tracker.head_set_q[0]``       ``info_entry`` to ``u_release_a_write.follow_ready``
cells            97,889                                              98,130
registers        31,575                                              31,575
area             31,623.8 um2                                        31,631.4 um2
===============  ==================================================  ===================================================

The count by unit (``make unit-counts``) gives the tracker 71 more gates and no more flops.
The offer is a priority select over the 13 first-level results at 416 entries and a 9-bit multiplexer.

Not checked
~~~~~~~~~~~

- The estimate moves by several picoseconds with the form of the same logic.
  Two other forms of the offer gave 2 ps (98,199 cells) and 3 ps (97,244 cells) to spare, so the 10 ps lie within that spread.
  The estimate names only the latest path, so the slack of the new path from the first-level results to the engine's request was not read on its own.
  The layout, sign-off timing and the equivalence proof were not run.
- A head taken from the first level is not hidden from the first level in that cycle, so its group offers no other head in the cycle after its lookup.
  None of the traced runs lost a chance to this.
- Port A's response latency for a head now ends at edge 11 where the selector's output was empty, and ``head_wait`` is 11.
- No test of its own covers the offer. The fixed run at 96 entries fails without it.
