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
- The other engineer's bench tests for these cases were not run here.
