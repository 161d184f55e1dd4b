Protocol models with next-fit chunk allocation
==============================================

Both Murphi models held the in-order reclaim pointer. We replaced it with the
next-fit allocator of the specification (Response buffers and B slots): the
free bitmap, the run counter, the scan with its ready flag, the look-ahead,
the jump to a found free chunk and the clear from the grant register a cycle
after the grant. The pipeline model follows ``niu_chunk_alloc`` cycle by
cycle, including a jump to a free chunk that the look-ahead reads in that
cycle and the start of the look-ahead after the whole-ring stop.

At six requests the pipeline model reached 2,755,274 states in 285 s on eight
threads, which would pass five minutes on four, so a run now brings five.

``make model``::

    model niu_messages: PASS, 3830737 states, 19313037 rules fired in 166s. (wall 166 s)
    model niu_pipeline: PASS, 1475057 states, 16526041 rules fired in 260s. (wall 260 s)

===============  ===========================  ===========================
Model            In-order reclaim             Next fit
===============  ===========================  ===========================
niu_messages     4,012,133 states, 110 s      3,830,737 states, 166 s
niu_pipeline     937,649 states, 113 s (6)    1,475,057 states, 260 s (5)
===============  ===========================  ===========================

No counterexample was found against the specification's rule. With one rule
taken out, the pipeline model fails as follows (states before the error):
the grant register's first chunk read as free by the look-ahead, an owned
chunk held by the look-ahead (931); the scan without the free bypass at the
chunk it reads, a tracker that does not drain (61); the look-ahead started at
the whole-ring stop, a chunk of the run held by the look-ahead (27,621).

Not checked: the lost AR edges of a late response (no port clocks or round
trip in either model), the allocator under a core reset (the pipeline model
has none), and the rule taken out in each of the older fault rows, which were
not run again.
