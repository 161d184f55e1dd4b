Read rates with next-fit chunk allocation
=========================================

Release 1.0 reclaimed each port's response chunks in allocation order, and
port B's workload read rate was 98.40 to 99.52% over seeds 1 to 12 (run
record "Port B read rate in the workload"). The allocator now takes chunks
by next fit (Specification, Response buffers and B slots), so a read that
returns late holds only its own chunks. We measured both ports over the 12
seeds and the fixed 500-cycle run, before and after the change.

Method
------

``make read-rates`` builds the testbench with ``tb/read_rate_probe.sv``
bound into the RTL and runs ``+test=workload`` on seeds 1 to 12 and
``+test=rt500 +seed=2``, four at a time with one thread each. The probe
counts in the testbench's rate window (10,000 core cycles, 5,000
``clk_a`` and 2,500 ``clk_b`` edges):

- missed R edges, port edges with ``rready`` high and no beat
- AR edges stalled, ``arvalid`` high and ``arready`` low at a port edge
- AR edges held for chunks, stalled edges at which admission has a read at
  the head of that port's queue and its chunk check (``a_chunks_ok`` or
  ``b_chunks_ok``) is low
- cycles without chunks, core cycles with a head read and the check low

The script fails unless the probe's beats and edges give the same rate as
the FIGURE lines, and unless every rate meets its goal. ``READ_RATE_RTL``
pointed the before run at a copy of the RTL of commit ``aee8595`` outside
the repository. The after run is the RTL of commit ``7ca3f62`` merged into
this branch. Both used the same testbench. The first next-fit commit
(``d37d197``) gave the same rates and misses on every seed, and only seed
2's port B AR edges held for chunks differed (3 instead of 4).

Results
-------

Workload read rates (%), missed R edges and AR edges held for chunks:

====  ============  ============  ==========  ==========  ==========
Seed  Port A        Port B        Missed A    Missed B    AR held B
      before/after  before/after  b/a         b/a         b/a
====  ============  ============  ==========  ==========  ==========
1     99.64 99.68   98.80 99.60   18 16       30 10       23 3
2     99.86 99.82   99.28 99.28   7 9         18 18       15 4
3     99.82 99.92   99.36 99.48   9 4         16 13       6 1
4     99.88 99.82   99.44 99.64   6 9         14 9        11 0
5     99.76 99.80   99.24 99.68   12 10       19 8        12 2
6     99.72 99.72   99.52 99.68   14 14       12 8        6 2
7     99.82 99.88   99.08 99.80   9 6         23 5        16 1
8     99.72 99.76   99.36 99.72   14 12       16 7        18 1
9     99.80 99.68   98.80 99.68   10 16       30 8        18 1
10    99.74 99.82   99.48 99.72   13 9        13 7        7 1
11    99.74 99.78   99.04 99.96   13 11       24 1        23 1
12    99.74 99.70   98.40 99.64   13 15       40 9        29 0
====  ============  ============  ==========  ==========  ==========

Port A had no AR edge held for chunks in any run, before or after. Port
B's stalled AR edges fell from 11 to 39 per seed to 2 to 11, and those held
for chunks from 6 to 29 to 0 to 4. Every seed now meets the 99% goal on
both ports: port A 99.68 to 99.92% and port B 99.28 to 99.96%.

The cycles without chunks on port B rose from 90 to 230 per seed to 682 to
1,315. We did not trace these cycles. Next fit lets the run at the
allocation pointer be empty while the look-ahead searches, and the pointer
jumps only once the head read needs more than the run holds, so the check
can be low for some cycles before a jump. Few of these cycles fall on a
port B edge with ``arready`` low, as the held AR edges show.

The fixed 500-cycle run gave the same figures before and after:

=========================  ======  ======
Figure                     Before  After
=========================  ======  ======
``read_rate_b_rt500_pct``  100.00  100.00
``read_rate_a_rt500_pct``  99.54   99.54
port A missed R edges      23      23
port A AR edges stalled    23      23
AR edges held for chunks   0       0
=========================  ======  ======

Chunks in use
-------------

The probe also counts each port's chunks from grant to free and gives
their mean and peak over the window (``make read-rates`` at commit
``7ca3f62`` with the count added). These are the figures that the
recycling budget judges (Specification, Recycling budget).

====  ==============  ==============
Seed  Port A of 512   Port B of 128
      mean / peak     mean / peak
====  ==============  ==============
1     206.1 / 211     94.9 / 109
2     208.7 / 214     96.2 / 115
3     209.2 / 212     96.0 / 111
4     205.4 / 211     95.6 / 111
5     206.3 / 211     94.8 / 108
6     209.7 / 214     94.1 / 109
7     207.4 / 211     94.4 / 109
8     204.3 / 209     95.0 / 109
9     205.1 / 215     94.8 / 108
10    204.6 / 208     94.9 / 109
11    205.4 / 209     96.1 / 108
12    206.6 / 214     96.8 / 111
====  ==============  ==============

The fixed 500-cycle run holds 254.4 of port A's chunks on average (peak
256) and 127.0 of port B's (peak 127). Port B's workload peak of 115 leaves
13 chunks, so its remaining stalls come from where the free chunks lie, not
from their number.

Port A's missed edges
---------------------

We classified each missed port A edge as the release 1.0 record did for
port B, by the ID head that had waited longest: the first read of each ID
that had not left the port, counted from the cycle by which its data and
that of every earlier read of its ID had returned. Port A's R output
register is loaded by edge 12 after the NoC response register, and the
beat is taken at the next ``clk_a`` edge, so a head 14 cycles old or more
could have left. Sums over the 12 seeds:

===================================  ======  =====
Class                                Before  After
===================================  ======  =====
no ID head returned                  0       0
longest wait 0 to 11 cycles          14      22
longest wait 12 or 13 cycles         20      16
longest wait 14 cycles or more       104     93
of these, two or more heads waiting  79      74
all missed edges                     138     131
===================================  ======  =====

All 23 misses of the fixed 500-cycle run are in the last class, with heads
16 to 32 cycles old. Port A's misses are therefore not the traffic's, as
port B's mostly were, but the release path's. We traced one on the release
RTL (seed 1, core cycle 5,123). A port A read, complete for 133 cycles,
had become its list's head 66 cycles before the miss. Over those cycles the
selector showed a ready head at every output, and port A's read engine
looked one up every second cycle, which is its highest rate and that of
the port. ``pa_rvalid`` was high at every edge but the one missed. An
engine that asks at most every second cycle can't make up a lost cycle
while heads queue behind it, so each lookup that brings no beat becomes a
missed edge. We did not trace which lookup lost the beat in that case, nor
in the others.

The next-fit change doesn't touch the release path, and port A's count of
these misses is about the same before and after. It stays well inside the
goal (at most 16 missed edges of 5,000 in the window, 99.68%).

Port B's misses after the change are mostly the traffic's: over the 12
seeds, 2 had no ID head returned, 66 had a head at most 13 cycles old, 32
one 14 to 17 cycles old, and 3 one 18 cycles or more.

::

    $ make read-rates READ_RATE_RTL=<copy of aee8595>/rtl READ_RATE_BUILD=build/tb/rates_before
    +test=workload +seed=1: port B at 98.80%, goal 99%
    +test=workload +seed=9: port B at 98.80%, goal 99%
    +test=workload +seed=12: port B at 98.40%, goal 99%
    $ make read-rates
    every rate meets its goal

Not checked
-----------

- The runs were made in the project's simulator, not the sign-off's, and
  on RTL only. The before figures equal the release record's rates on every
  seed. The seed 1 counts of stalled AR edges and cycles without chunks on
  port B differ by one from that record (30 and 169, against 31 and 170),
  which we put down to the edge of the window.
- The specification's bound on the port B AR edges lost to one late
  response at a fixed 500-cycle round trip (Specification, Response buffers
  and B slots) has no directed case here, and neither has a start from an
  idle port B into a full-rate stream.
- The layout, timing and sign-off of the next-fit RTL were not run here.
