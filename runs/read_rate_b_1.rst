Port B read rate in the workload
================================

The workload streams single-beat reads on both ports at full rate, with
round trips drawn from 100 to 500 cycles and returned out of order. Port B's
rate, ``read_rate_b_pct``, is the number of R handshakes in a window of
10,000 core cycles divided by the ``clk_b`` edges in it (2,500).
``pb_rready`` is always high, so every edge without a beat counts as
missed, whether or not any read was owed. With seed 1 the window has 2,470
beats and 30 missed edges, 98.80% against the 99% goal. Nothing was changed
to raise it. We looked for what the block was doing at each missed edge.

Method
------

We used a scratch copy of the testbench, not committed, that gives the
same figures as the bench. At every ``clk_b`` edge of the window without a
beat it takes, for each port B ID, the first read of that ID that has not
left the port and the cycle from which its data and that of every earlier
read of its ID had returned. The miss is put in one of three classes:

- no ID head had returned, so no beat was in the block that AXI order
  allowed to leave
- the newest such return was 17 core cycles or less before the edge,
  within the release latency (14 cycles, Specification, Response latency)
  plus one ``clk_b`` cycle for a follower behind its predecessor
- an ID head had returned longer ago, so a complete beat could have left

Probes into the design (in the scratch copy only) also recorded, in every
cycle in which admission held a port B read back, the reason, and when the
reason was chunk space, the read that holds the chunk at the reclaim
pointer.

Missed edges
------------

=====  ========  ======  ===========  ============  ========  ==========  ============
Seed   Rate (%)  Missed  No ID head   0 to 13       14 to 17  AR edges    Cycles
                         returned     cycles        cycles    stalled     without chunks
=====  ========  ======  ===========  ============  ========  ==========  ============
1      98.80     30      5            24            1         31          170
2      99.28     18      2            16            0         21          126
3      99.36     16      3            13            0         11          93
4      99.44     14      1            13            0         16          113
5      99.24     19      1            18            0         15          97
6      99.52     12      0            11            1         14          137
7      99.08     23      4            19            0         23          145
8      99.36     16      6            10            0         20          125
9      98.80     30      9            21            0         28          169
10     99.48     13      0            13            0         12          90
11     99.04     24      3            21            0         35          204
12     98.40     40      9            30            1         39          230
=====  ========  ======  ===========  ============  ========  ==========  ============

No missed edge of any seed had a complete beat waiting longer than the
release path needs. In 252 of the 255 missed edges the newest return that
freed an ID head was 0 to 13 cycles old, or there was none. We traced the
other three:

- seed 1, 14 cycles: port B's read engine lost the shared lookup to port
  A's read engine once, which the specification allows
- seed 6, 16 cycles: seven ID heads had returned, the engine took a
  lookup every second cycle, and its buffer reads met response writes on
  the single port B macro in eight of the 17 cycles since that return
- seed 12, 15 cycles: the ID head followed a read that had returned 15
  cycles before and was taken at the port at that edge

At the R port the misses are therefore the traffic's: the NoC had not yet
returned the head of any ID, or had just done so.

Cause
-----

The number of missed edges follows the reads that port B could not issue.
Over a window the beats equal the reads admitted, give or take the change
in reads outstanding, and the missed edges track the edges at which
``pb_arvalid`` was high and ``pb_arready`` low (seed 1: 30 and 31, seed 12:
40 and 39). With seed 1, admission held port B reads back in 182 cycles of
the window: 170 without chunk space, 8 while another source was picked and
4 without a credit.

Port B's 128 chunks are allocated around a ring, and the reclaim pointer
passes freed chunks in order only (Specification, Response buffers and B
slots). In the cycles without chunk space, only 76 to 107 port B read
entries were in use, so the space was free but not yet reclaimed. Over the
12 seeds, in 1,699 such cycles:

=============================================================  =======
Read holding the chunk at the reclaim pointer                  Cycles
=============================================================  =======
returned, head of its ID, R queue at 15 beats                  1,214
returned, head of its ID, R queue below 15 beats               159
returned, behind an earlier read of its ID                     326
still in the NoC                                               0
=============================================================  =======

In 1,332 of them that read had a round trip of 450 to 500 cycles. At 0.25
grants a cycle the ring holds 512 cycles of grants. The 501-cycle
tolerance of the specification (Recycling budget) counts the read-out 11
cycles after the last response, but in this workload port B's R queue is at
15 beats, its highest count, in 22% to 38% of the cycles (30% with seed
1). The port drains
one beat per ``clk_b`` cycle, exactly the grant rate, so a backlog that
forms when out-of-order returns bunch up drains only at edges with nothing
to send. A read with a round trip near 500 cycles then waits up to about
60 more cycles for its read-out, its chunk stays at the reclaim pointer,
the free run reaches zero, and port B's AR channel is held. A read not
issued then is missing from the stream a round trip later, where it
shows up as an edge without a beat.

So no beat was lost in the release path, and the loss is set by
admission. It comes from the ring allocation of port B's response space at
the top of the specified round trip, with out-of-order returns. The run
``rt500`` (500 cycles, in order) keeps port B at 100% because its returns
never bunch. As a check in the scratch copy, the workload with round trips
of 100 to 450 cycles had no cycle without chunk space and no stalled AR
edge, and port B reached 99.92% (seed 1) and 99.68% (seed 12).

The spread over the seeds comes from how often a read with a round trip
near 500 cycles is at the reclaim pointer while the R queue is full. The
cycles without chunk space range from 90 to 230 and the stalled AR edges
from 11 to 39, and the missed edges follow them.

Not checked
-----------

- No waveform was dumped. The counts come from probes printed by the
  scratch testbench.
- Port A's misses (99.64% with seed 1) were not classified.
- Whether the 99% goal should hold for this workload was not decided.
  The RTL, the workload and the goal are unchanged.
