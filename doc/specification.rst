Etsch-NIU specification
=======================

The Etsch-NIU connects the ordered AXI4 initiators of one accelerator cluster to the SoC's unordered, credited NoC.
Port A is a 256-bit AXI4 slave with 32 IDs, fed by the cluster.
Port B is a 128-bit AXI4 slave with 16 IDs, fed by the safety-island DMA.
Before a request leaves for the NoC, we reserve everything that its response will need, which is a tracker entry, the response buffer space of a read, the B slot of a write and the request credits of its flits.
The NoC response channel therefore has no ready, and no response can be held up by the block.
Responses return in any order, are written by tag into SEC-DED protected buffers and leave each port in AXI order per ID.

The block is one flat level on ASAP7 at 1.05 GHz, planned at about 78,000 cells, with 25 SRAM macros (`Cells and area`_ gives what synthesis and layout make of it).
The chip has four instances, one per accelerator cluster, which differ only in the strap ``ring_node_id``.
What the ports and registers show is specified in the interface specification, and what the chip must provide in the integration notes.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Unit
     - Domain
     - Job
   * - ``niu_clocks``
     - core
     - divider counter and gates, test clock mux, reset synchronizers, port run flags
   * - ``niu_port_a``, ``niu_port_b``
     - A or B, core
     - AXI boundary registers and skid buffers in the port domain, ratio adapters into the core domain, W buffer (8 beats), R output queue (8 beats on port A, 16 on port B), B queue
   * - ``niu_admission``
     - core
     - one-cycle admission loop, class quotas, credit counter and credit hold, free-entry finder
   * - ``niu_chunk_alloc`` (two)
     - core
     - response space of one port
   * - ``niu_tracker``
     - core
     - entries in flops, per-ID lists, tag lookup, head-ready selection
   * - ``niu_tracker_ram``
     - core
     - the three 128x64 two-port attribute macros
   * - ``niu_packetizer``
     - core
     - header and data flits, NoC request output register
   * - ``niu_rsp_ingress``
     - core
     - NoC response register, tag lookup, response checks, ECC encode, buffer write
   * - ``niu_rsp_buffer_a``, ``niu_rsp_buffer_b``
     - core
     - response buffer macros behind the SRAM wrappers
   * - ``niu_release_a``, ``niu_release_b``
     - core
     - a read and a write release engine per port, with list following, beat read-out, ECC decode, status, error counting and B responses
   * - ``niu_secded_enc``, ``niu_secded_dec``
     - core
     - (72,64) Hsiao code
   * - ``niu_ring_node``, ``niu_regs``
     - ring, core
     - ring protocol, request and acknowledge handshake into the core domain, configuration, counters, error log, error injection

Clock gates, synchronizers, clock muxes and memories sit behind wrapper modules (``niu_clock_gate``, ``niu_sync``, ``niu_reset_sync``, ``niu_clock_mux``, ``niu_sram_*``, ``niu_regfile_128x64``).

Reads
-----

An AR beat is registered at the port boundary, crosses into the core domain and waits at the head of its port's read queue.
Admission grants it when it can take a tracker entry within the port's read quota, ``ceil((len+1)/2)`` consecutive response chunks of its port and one request credit.
The grant appends the entry to the list of its port, direction and ID and writes the read's ID, length and first chunk into the attribute macro.
The packetizer sends one header flit tagged with the entry index.

Response beats come back by tag and beat number, in any order.
Each beat is SEC-DED encoded and written into its chunk's bank.
When the last beat is in, the entry is complete.
When a complete entry is at the head of its list, the release engine reads its beats out in order, decodes them and pushes them into the port's R queue.
It then follows the list.
A next entry that is already complete is released straight away, without passing the selector again, so one ID can keep its port at full rate.
The engine knows the completion of that entry in the cycle in which it completes, because the flag is made a cycle ahead with the completion that the tracker writes in that cycle.
A next entry of unknown state is looked up only when no head is ready, and only once.
One that the flag shows incomplete is not looked up.
After a follower, the engine takes the selector's head if another list has one ready, so a list that is being followed holds another ID back by one entry at most.
Port A's read engine keeps the complete successor that it passes over there in a deferred register, marks its predecessor as followed and looks it up at its next chance, ahead of the new head's own successor.
The order stays head, successor, head, and the successor does not go round the selector, which would bring it to the selector's output a cycle after that chance.
The flag also records whether it was made for a written next field, so a successor that is linked after the flag was made counts as of unknown state.
Chunks are freed as their beats are read out, and the entry when its last beat has been read.

Each port has a read and a write release engine, four in all, so a B response never waits behind a read whose R data the initiator holds back.
The four engines share one tracker lookup and one attribute read a cycle.
An engine's request and the arbitration are registered, and the lookup and the attribute read are made in the next cycle.
Port A's read engine goes first, for its latency, whether it asks for a selector head or a follower.
Where a write engine and port B's read engine ask in the same cycle without port A's read engine, the two take turns from one such cycle to the next, and so do the two write engines where they meet.
A turn changes only in a cycle in which its requests meet.
An engine asks at most every second cycle.
A read engine asks for the next entry of its list while the current one is still being read out.
An entry that ends while its engine asks for its successor leaves the successor to that lookup.
If another engine wins that cycle, the engine asks for the successor again in the next cycle.

A port's reads are admitted in arrival order.
A read that waits for response space therefore holds back that port's later reads, whatever their IDs.

Writes
------

A write leaves as NoC packets of at most 8 beats, each a header flit followed by its data flits.
A packet is offered to admission only when all its beats are in the port's 8-beat W buffer, and it takes its header and data credits at its grant.
No flit of another packet goes between the header and the tail of a packet, and since its beats are already buffered, no packet waits on a port while it holds the link.
The first packet of a write takes the tracker entry (within the port's write quota) and a B slot.
Every packet carries the entry's tag.
The entry counts the packets' responses and keeps the worst status.
At release the B response moves into the port's B queue, where the slot reserved at the grant holds space for it.

Admission
---------

Admission grants at most one transaction or write packet per core cycle.
It picks round-robin among four sources: port A reads, port A writes, port B reads and port B writes.
The whole loop (free-list check, arbitration, counter update) is one core cycle.
Its inputs are registered flags (a request is waiting, with its chunk and flit counts) and registered resource state (two free entry indices found earlier, the free runs, credits, quota counts and B slots).

- The free-entry finder keeps two indices and masks both from its search, so grants in consecutive cycles never share an entry.
- A freed entry, chunk or slot counts in the next cycle's check.
- The grant goes to a grant register in front of the packetizer.
  While a write packet's data flits are on the link and a grant is already waiting there, admission grants nothing, since the link carries one flit a cycle anyway.
- While the quiet window after a core reset lasts, admission grants nothing.

Entry quotas
~~~~~~~~~~~~

We count tracker entries in four classes with fixed quotas that sum to ``TRACKER_ENTRIES`` (N):

- writes of each port: ``W = max(2, N / 26)``
- port B reads: ``N * 4 / 13``
- port A reads: the rest, ``N - 2W - N * 4 / 13``

Division is integer.
A grant needs a free entry within its class's quota.
At N = 416 the quotas are 16 and 16 for the writes, 128 for port B reads and 256 for port A reads.

The reason (the design review, S1) is that with one shared pool, a stalled port takes every entry.
If port A issues single-beat reads and then holds ``pa_rready`` low, admission keeps granting its reads until the pool is empty, so port B and all writes stop.
An accelerator that must drain write data before it takes read data then deadlocks.
With quotas, a port that stalls fills only its own class.

Credit hold
~~~~~~~~~~~

Admission picks round-robin among the sources whose requests are ready apart from credits.
If the picked source lacks only credits, nothing is granted, and the pick holds until enough credits have returned for it.
A read needs one credit, and a write packet needs its beats plus one.

The reason (the design review, S2) is that without the hold, reads take each credit as it returns.
Both ports reading single beats at 0.75 flits a cycle over a 21-cycle credit loop keep 15.75 of the 16 credits in use, so an 8-beat write packet, which needs 9, would never be sent.
The hold costs the reads at most one credit loop (21 cycles) per held packet.

Tracker
-------

The tracker keeps per entry its state, port, kind, head flag, next index, beats (or packets) left, first chunk and status, in flops.
The tag sent on the NoC is the entry index (9 bits).
Lists are kept per port, direction and ID (32 + 32 + 16 + 16 = 96 lists).

- The attributes that release needs (ID, length and first chunk, 22 of 64 bits) are held in three 128x64 two-port macros.
  Entry e below 384 is stored in macro e[8:7] (0, 1 or 2) at word e[6:0], and entries from 384 up keep their attributes in flops.
  Every size from 96 to 448 therefore builds with the same three macros.
  The attribute write is made one cycle after the grant, from registered word and macro numbers.
  Address, size, burst and the other attributes are needed only in the header flit and are not stored.
- Four selectors (port A reads, port A writes, port B reads, port B writes) each pick one head-ready entry over all entries in two registered levels.
  The first level works in groups of 32 (13 groups at 416 entries) and the second picks among the group winners.
  The entry being looked up is masked from both levels, and the entry taken in the cycle before from the first level, until its head flag has cleared.
  Port A's read selector also masks the head at its output from the first level in each cycle in which its engine can ask for a lookup and has no complete next entry to follow.
  The group then offers another entry in the cycle in which the head is looked up, so the output is not left empty while that group still holds ready heads.
  While its output is empty, port A's read selector offers its engine the lowest group's first-level result, a cycle before the second level would show it.
  The other engines have lookups to spare and don't need the mask or the early offer.
- A selector only starts a list, and the release engine follows it as described under `Reads`_.

``TRACKER_ENTRIES`` is 416 and may be set from 96 to 448.
The sign-off bench can't override parameters, so a regression of its own runs the testbench at 96 and 448 entries.

Response path
-------------

The ingress registers each NoC response, looks its tag up and checks it against the entry.
A response is dropped and counted when its tag is ``TRACKER_ENTRIES`` or more or names a free entry, when its entry is already complete, or when its kind differs from the entry's.
Beat and packet indices are not checked, to save the per-beat map of received beats (about 12,000 cells), so the NoC must return exactly one response per read beat and per write packet.
Read beats are encoded with the (72,64) Hsiao code, 64 data bits per code word, and written into the buffer of the entry's port.

- Port A has no room for status, so its beats return the worst NoC status of their read, kept in the entry.
- Port B keeps each beat's status beside its check bits.
- A corrected beat returns the corrected data with the read's status, and an uncorrectable beat returns SLVERR.

The buffer macros are single-ported.
Response writes can't be held, so they win, and a release read waits for a free cycle of its bank.
Port A's four banks are interleaved by chunk (bank = chunk mod 4), so the beats of consecutive reads land in different banks.
Port B's beats all sit in one macro, and a long run of response writes there holds its release reads for as long as it lasts, which is why the beats of one read can pause at the port.

Sizes and margins
-----------------

The figures below are derived from the budgets of the architecture plan, except the synthesis and layout results under `Cells and area`_.
Latencies are in core cycles (952 ps).

Recycling budget
~~~~~~~~~~~~~~~~

Every reserved resource (entry, port A chunk, port B chunk) is held from its grant until its read has been read out of the buffer, and can be used again one cycle later:

- grant to NoC request register: at most 2 cycles, and up to 8 more while another packet's data flits hold the link
- the NoC round trip
- the wait for release: a read is read out only after every earlier read of its ID (AXI order), only while the port's R queue has room, and only when its release engine takes it
- NoC response register to the last buffer read: at most 8 cycles when nothing waits
- free to the next grant's check: 1 cycle

Without these waits, this is 11 cycles plus the round trip.

A release engine asks for a lookup at most every second cycle, which is port A's full rate on single-beat reads, so port A's read engine has no spare cycle.
Reads that wait for the engine while it takes an entry at each chance don't raise the number in use, whatever order the selector gives them.
What raises it is a chance that the engine misses, which adds one cycle to the hold of every read behind it until admission stalls.
Two such cases remain:

- A next entry of unknown state that the lookup finds incomplete costs the engine a lookup.
  Its state is unknown only in the cycle after the engine's last entry changes without a lookup.
- The selector's output is empty for a cycle when every ready head of the class sits in the group of the head being looked up and that head was not masked from the first level (`Tracker`_).
  This happens when the engine's flag showed a complete next entry that it did not follow, or when the engine lost the lookup.

Port A's runs at fixed round trips within its figures below lost no AR edge to them (run record "Release waits at full rate").

Port B's read engine has spare cycles at 0.25 grants a cycle, but port A's read engine goes first in the shared lookup, so port B's engine can lose a lookup to it and is then served a cycle later.
Port B's single macro can also hold a release read one cycle behind a response write.
Port B's figures count one such cycle: 12 cycles plus the round trip.

The round trip is counted from the request register to the response register at the NoC ports.
At full rate on single-beat reads, port A takes 0.5 grants a cycle and port B 0.25, 0.75 in all.

The R queue drains at the port's full rate, one beat a port clock edge, which is also its grant rate on single-beat reads.
When responses return in order, as with a fixed round trip, it never fills and the wait is zero.
When they return out of order, a late ID head holds its followers back, and when it returns the queue fills at once and then drains only at the grant rate.
A read that returns while the queue is full then waits up to the queue's depth over the drain rate.

.. list-table:: R queue wait
   :header-rows: 1

   * - Port
     - R queue (beats)
     - Drain (beats a core cycle)
     - Longest wait (cycles)
   * - A
     - 8
     - 0.5
     - 16
   * - B
     - 16
     - 0.25
     - 64

Entries are taken anywhere in their class, and since release 1.1 chunks are taken by next fit (`Response buffers and B slots`_), so both are bound by the number in use and not by the age of the oldest.
At a grant rate g, a class of Q entries or chunks holds on average g times the mean hold, so the mean of round trip plus waits must stay below ``Q / g - 11`` cycles (``Q / g - 12`` on port B).
That is necessary but not enough, because admission stalls at the peaks, so a class is judged by the peak number in use.

- Port A reads: 256 entries / 0.5 - 11 = 501 cycles; 512 chunks / 0.5 - 11 = 1,013 cycles.
- Port B reads: 128 entries / 0.25 - 12 = 500 cycles; 128 chunks / 0.25 - 12 = 500 cycles.
- Both together: the 384 read entries hold 0.5 x 511 + 0.25 x 512 = 383.5 at a 500-cycle round trip, which checks the plan's ``N x 4/3`` rule with N replaced by the read quotas.

A fixed round trip of 500 cycles has no R-queue wait.
It leaves port A's read entries one cycle of slack (256 / 0.5 = 512 against 511) and port B's none (128 / 0.25 = 512 against 512).
The same round trip needs up to 0.25 x 512 = 128 of port B's 128 chunks; in the bench, whose paths are shorter than the budget's bounds, each chunk is taken again 2 to 3 cycles after it is freed (run record "Tests of the next-fit chunk allocator").
The workload's round trips are drawn from 100 to 500 cycles (mean 300) over 16 IDs, so a read also waits behind earlier reads of its ID, which can add most of a round trip.
Over the twelve workload seeds port B holds 94 to 97 chunks on average and 108 to 115 at the peak, and port A 204 to 210 and 208 to 215 of 512 (run record "Read rates with next-fit chunk allocation").
Every figure is at least the 500 cycles that the requirements ask for.

Release 1.0 reclaimed chunks in allocation order, so the oldest chunk bound the port: its round trip plus its waits had to stay within the budget, and a 500-cycle round trip followed by a wait in a full R queue broke that.
Port B's admission then stalled with 76 to 107 of 128 chunks in use and its workload read rate was 98.40 to 99.52% over twelve seeds (run record "Port B read rate in the workload").

The quotas set the figure at other sizes as follows: port A's reads tolerate their quota over 0.5 minus 11 cycles, port B's their quota over 0.25 minus 12.

.. list-table:: Quotas and tolerated round trip on single-beat reads (cycles)
   :header-rows: 1

   * - ``TRACKER_ENTRIES``
     - writes per port
     - B reads
     - A reads
     - A reads tolerate
     - B reads tolerate
   * - 96
     - 3
     - 29
     - 61
     - 111
     - 104
   * - 245
     - 9
     - 75
     - 152
     - 293
     - 288
   * - 384
     - 14
     - 118
     - 238
     - 465
     - 460
   * - 416
     - 16
     - 128
     - 256
     - 501
     - 500
   * - 448
     - 17
     - 137
     - 277
     - 543
     - 500 (chunks)

With the quotas, the planned 384 entries no longer carry 500 cycles.
We set 416, the smallest size whose quotas carry both ports' full-rate single-beat reads at a 500-cycle round trip, since port B's read quota ``N * 4 / 13`` first reaches 128 there.

Above 416 some quota exceeds the resource behind it.
At 448, port B's read quota (137) is more than its 128 chunks and the write quota (17) more than port B's 16 B slots, so only 277 + 128 + 17 + 16 = 438 entries can be in use at once.

Writes have no rate target.
For reference, 16 write entries at a 500-cycle round trip carry 16 writes per 511 cycles.
With 8-beat writes that is 0.25 beats a cycle, half of port A's W rate and all of port B's.

Response latency
~~~~~~~~~~~~~~~~

Without contention, a response beat for the head of its list must reach port A's R output register within 12 core cycles of the NoC response register.
The table counts core clock edges from the edge that loads the response register.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Register loaded
   * - 0
     - NoC response register
   * - 1
     - tag lookup
   * - 2
     - response checked and ECC encoded
   * - 3
     - beat written into its bank, entry complete
   * - 4
     - first selection level
   * - 5
     - second selection level (skipped where port A's selector output was empty)
   * - 6
     - lookup request and winner
   * - 7
     - entry state and attributes in the release engine, buffer read
   * - 8
     - buffer output
   * - 9
     - data register, then ECC decode
   * - 10
     - R queue (the decoded beat is written straight in)
   * - 11 or 12
     - R output register, at the first ``clk_a`` edge after edge 10

Port A reaches its R output register by edge 12, so the margin is zero at the worst ``clk_a`` phase and no stage may be added to this path.
Where port A's selector output was empty, the engine takes the head from the first level and the beat is a cycle earlier.
A complete successor in the same list is taken without the selection.
Port B's output register is loaded at the first ``clk_b`` edge after edge 10, by edge 14, unless port A's read engine takes the shared attribute read in the same cycle.
Without contention, a port A write's B response meets the same 12-cycle bound, counted from the NoC response register that holds the write's last packet response to ``pa_bvalid``.

Request credits
~~~~~~~~~~~~~~~

``NOC_CREDITS`` is 16.
Full-rate single-beat reads send 0.75 header flits a cycle, and a credit loop of 21 cycles then keeps 0.75 x 21 = 15.75 credits in flight.
Sixteen credits thus tolerate a loop of 16 / 0.75 = 21.3 cycles.
An 8-beat write packet takes 9 credits, which 16 always cover.
Full-rate writes on both ports would need 9/8 x 0.75 = 0.84 flits a cycle, more than the 16 / 21 = 0.76 that the credits carry at a 21-cycle loop, so such a load is limited by credits.

Response buffers and B slots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Beats
     - Chunks (2 beats)
     - Banks
     - Accesses needed a cycle at full rate
     - B slots
   * - A
     - 1,024
     - 512
     - 4 (bank = chunk mod 4)
     - 0.5 writes and 0.5 reads over 4 banks
     - 32
   * - B
     - 256
     - 128
     - 1
     - 0.25 writes and 0.25 reads on one macro
     - 16

- A read of n beats takes ``ceil(n/2)`` consecutive chunks at the allocation pointer.
  Each port keeps a bitmap of its chunks, 1 for free.
  Chunks are freed out of order as their beats are read out, and their bits are set again.
  A discarded response (after a port reset) frees its chunks like a read-out.
- The free run is the number of free chunks from the allocation pointer up to the first busy one.
  A scan pointer extends it over free chunks, one chunk a cycle, twice the rate at which port A can free them.
  The chunk that the scan passes in a cycle already counts in that cycle's check, and so does a chunk freed in the cycle before at the scan pointer.
  Both come from a flag registered a cycle ahead, so no bitmap read enters the admission loop.
  The free-list check compares the needed count with the free run.
  When the run covers the whole ring, the scan stops at the allocation pointer.
- Next fit.
  When the scan meets a busy chunk, it stops there and a look-ahead pointer goes on past it, one chunk a cycle, to the next free chunk.
  If the look-ahead reaches the allocation pointer without finding one, it starts again behind the scan.
  If the busy chunk is freed first, the scan takes it and goes on, and the look-ahead is dropped until the scan meets the next busy chunk.
  The look-ahead thus starts as soon as the scan stops, while the run may still feed grants.
  After the whole-ring stop it starts only once a grant has taken from the run, and never while the run covers the whole ring.
  Only when the read at the head of the port's read queue needs more chunks than the run holds, counting the chunk that the scan passes in the cycle, and the look-ahead has found a free chunk, does the allocation pointer jump there, with the scan.
  The jump is taken in the cycle in which the look-ahead finds the chunk, or later once the run is too short.
  A jump and a grant of its port therefore never fall in the same cycle.
  The run then starts again at that chunk, and the free chunks left behind are taken when the pointer next reaches them.
  A read that comes back late therefore holds only its own chunks, never the space allocated after it.
  The pointer never jumps past a busy chunk blindly: in the steady state of a fixed 500-cycle round trip on port B, the chunk at the pointer is freed a few cycles before it is needed, and a jump over it when it is late would send the scan over 127 busy chunks, about 128 cycles without a port B grant.
- Granted chunks' bits are cleared one cycle after the grant, from a register that the grant writes with its first and last chunk and a valid flag that is set for that one cycle, not inside the admission loop.
  Until that clear, the scan or the look-ahead can meet a granted chunk only at the first chunk of that grant, and only when the run before the grant covered the whole ring or nearly so, or when the look-ahead reaches the allocation pointer.
  Both therefore read the first chunk held in that register as busy while its valid flag is set, which is the wait for the clear.
  Otherwise a granted chunk would be counted free and granted again while its read is outstanding.
- The scan and the look-ahead share one read of the bitmap, since the look-ahead runs only while the scan is stopped.
- A long read at the head of its port's read queue holds back that port's later reads, so the port's reads drain and a run long enough for it forms.
  It waits at most for the reads admitted before it to be read out, plus two laps of the scan (1,024 cycles on port A, 256 on port B).
  At the NoC request port, its header leaves within 2 x chunks + 3 core cycles (1,027 on port A, 259 on port B) of the last R beat of those reads at the AXI port.
  After a port reset, reads admitted before it give no R beat, and the bound counts from the later of that last R beat and 8 cycles after the NoC response register held the last response of any read that the reset discarded.
- The cost of a late response in the steady state of a fixed 500-cycle round trip on port B: a response d cycles late holds up only the grant that needs its chunk, by d cycles at most, so at most ``ceil(d/4) + 1`` port B AR edges are lost (2 for d = 1 or 4).
- Port A's 512 chunks carry 1,013 cycles, so on port A the look-ahead seldom finds a use; port A's bank interleave (bank = chunk mod 4) holds across a jump, since a read's chunks stay consecutive.
- A core reset sets every bit free, the allocation and scan pointers to chunk 0, the run to the whole ring, and clears the scan's flag, the look-ahead and the grant register's valid flag.
- A 256-beat read takes 128 chunks, a quarter of port A's space and all of port B's.
  A 256-beat port B read is therefore admitted only once port B's buffer is empty.
- A write takes its B slot at the grant of its first packet and its entry is freed when its response moves into the B queue, but the slot is held until the response has left the port (the interface specification, AXI behaviour).
  The slots and not the entries therefore bound the writes that wait on ``bready``.

Cells and area
~~~~~~~~~~~~~~

The plan's estimate, carried to 416 entries, is below.
Only control state has a reset, because a synchronous reset on every flop would add a gate to each of about 23,000 flops.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
   * - ports and queues (8,000 flops, 6,000 gates)
     - 14,000
   * - tracker at 384 entries (15,000 flops, 37,000 gates, about 135 cells an entry)
     - 52,000
   * - buffer path, ECC and packetizer
     - 11,000
   * - ring, registers and the rest
     - 2,000
   * - sum at 384 entries (the plan quotes 78,000)
     - 79,000
   * - 32 more entries at 135 cells
     - 4,300
   * - IDs of entries 384 to 415 in flops (32 x 5 bits) and their read multiplexer
     - 300
   * - total at 416 entries
     - about 84,000

Hold buffers on the 1,964 SRAM input pins and on scan paths come on top in layout.
Cells may use LVT freely and SLVT for at most 25% of their number.

- Macros: 16 x 16.72 x 42 + 5 x 8.36 x 42 + 16.72 x 84 + 3 x 8.36 x 33.6 = 15,239 um2.
- Cells after tree and repair: about 15,000 um2 at 79,000 cells.
- At 62% utilization (cells and macros over the core) the plan's core is (15,239 + 15,000) / 0.62 = 48,800 um2, which the first estimate sets as 243 x 203 um (1.2:1, wider east-west).

Synthesis gives more than the estimate, mostly because of the kit.
Its only scan flops have just a QN output, so a register read in its true polarity needs an inverter.
No flop has an enable, so a register that holds its value needs a hold multiplexer in front.
To avoid most of these multiplexers, synthesis infers an ICGx1 clock gate for every register that shares an enable over four bits or more.

.. list-table:: Cells at 416 entries
   :header-rows: 1

   * - Figure
     - Plan's estimate
     - Synthesis
   * - cells
     - about 84,000 (78,000 at 384 entries)
     - 98,176
   * - flops
     - about 23,000 (at 384 entries)
     - 31,569
   * - area of cells and macros (um2)
     - 30,239 (cells after tree and repair)
     - 31,617 (before layout)

The synthesis column is layout run ``signoff-7`` (run record "Layout and sign-off of full-rate reads and the scan order").
Its 98,176 cells are 26% over the plan's 78,000.
The next-fit allocator of release 1.1 added 2,238 cells to release 1.0's 93,282, and the reset and release mends after it 2,656 more.
After routing, the netlist takes 36,126 um2 of cells, taps and macros, 62.2% of the core, since the scan chains are ordered by leaf clock net after the clock tree and need few hold cells (run record "Scan order after the clock tree").

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Relation
   * - ``clk_core``
     - port ``clk_core``, south-west corner, from the SoC PLL
     - 952 ps (1.05 GHz)
     - master
   * - ``clk_a``
     - clock gate on ``clk_core``, enabled every 2nd cycle
     - 1,904 ps
     - synchronous, rising edges on core edges
   * - ``clk_b``
     - clock gate on ``clk_core``, enabled every 4th cycle
     - 3,808 ps
     - synchronous, rising edges on core edges
   * - ``clk_ring``
     - port ``clk_ring``, west edge
     - 20 ns
     - asynchronous

Divider
~~~~~~~

``div_rst_n`` comes from the SoC clock controller and is synchronous to ``clk_core``.
It is registered once in the core domain, and the registered copy clears a 2-bit phase counter.
The counter's decodes enable two integrated clock gates on ``clk_core``.
``clk_a`` is high in the first half of every second core cycle and ``clk_b`` in every fourth.

If E0 is the first core edge at which ``div_rst_n`` is sampled high, ``clk_a`` rises at E0 + 2, E0 + 4 and so on, and ``clk_b`` at E0 + 4, E0 + 8 and so on.
Every ``clk_b`` edge is thus also a ``clk_a`` edge.
The neighbours' dividers are started by the same ``div_rst_n``, so their copies of the divided clocks are in phase with ours.
When ``div_rst_n`` is first sampled low, the counter runs on until its phase is back at zero and then stops, so both clocks end on a common edge, the next ``clk_b`` edge, at most three core cycles later.
The ports are closed by then, so no port side keeps its ready high through the stop.
If ``div_rst_n`` rises again before the counter has stopped, the counter is cleared at once.

The core domain carries two phase flags, each high in the core cycle that ends on a rising edge of the divided clock.
The port units use them to move data between their domain and the core domain exactly once per port cycle.

Clock definition
~~~~~~~~~~~~~~~~

The constraints follow the reference article on SDC clock definition (waveform, uncertainty and clock groups).

- ``clk_core`` and ``clk_ring`` are created on their ports.
- ``clk_a`` and ``clk_b`` are generated clocks on the output pins of the two divider gates, with ``clk_core``'s port as source and ``-edges {1 2 5}`` and ``-edges {1 2 9}``.
  The edge lists give the gated waveforms exactly, with a rise at the master's first edge, a fall at its second and the next rise at its fifth (two core periods) or ninth (four core periods).
  As the article notes, a generated clock's path starts at its master, so the gate delay counts in the insertion of ``clk_a`` and ``clk_b``.
- Every path among ``clk_core``, ``clk_a`` and ``clk_b`` is timed at the edges that STA finds.
  At every ratio crossing that is one core period.
  We use no multicycle path.
- ``clk_ring`` is put in an asynchronous clock group of its own, because it is the only unrelated clock.
  The group keeps the paths between the groups (``-allow_paths``), so that the crossings still have a bound.
- The ring node hands each access to the core domain by a request and acknowledge handshake through two-stage synchronizers, and holds the access's address and data still while it is in flight.
  Every path between ``clk_ring`` and ``clk_core`` is bounded to one core period (952 ps) without clock latency, so the held data has settled before the synchronized request or acknowledge can see it.
  Hold is not checked across that boundary.
- The four reset pins are bounded in the same way from the pin to the first synchronizer stage, and have no hold check.
- ``ring_node_id`` is a strap that never changes while the block runs, but the core reads it (ID register, NoC header).
  Its paths are bounded to the ring budget plus one core period (10,952 ps) without clock latency, with no hold check.
- In shift mode one clock, ``clk_shift`` (10 ns), is created on port ``clk_core``.
  With ``test_mode`` high it reaches every register through the divider gates and the ring clock mux, so that mode needs no generated clock.

Uncertainty and latency
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup uncertainty (3% of the period)
     - Hold uncertainty
   * - ``clk_core``
     - 28.6 ps
     - 10 ps
   * - ``clk_a``
     - 57.1 ps
     - 10 ps
   * - ``clk_b``
     - 114.2 ps
     - 10 ps
   * - ``clk_ring``
     - 600 ps
     - 10 ps
   * - ``clk_shift``
     - 300 ps
     - 10 ps

- We keep the full 3% after the clock tree is built.
  The article would cut the setup uncertainty to jitter alone once the tree is propagated, but the requirements fix it for sign-off.
- We set no inter-clock uncertainty.
  A crossing path therefore carries the uncertainty of its capturing clock, so a core-to-``clk_b`` path has 114 ps taken from its one core period.
  The port units keep little logic on these paths.
- We set no clock latency.
  The port budgets count from the mean clock arrival at the port registers, so the insertion delay is not charged to them.
  The three related trees are balanced at their crossing registers, and an ideal latency before the tree would only add a skew that the built tree does not have.
  Source latency (the SoC spine up to the corner pin) belongs to the chip.
- After clock tree synthesis the clocks are propagated.

Port budgets
~~~~~~~~~~~~

Each port has a register at the boundary on its own clock.
Input and output delays are set against that clock, with a minimum of 0 ps for hold, a ``BUFx4_ASAP7_75t_R`` driver and a 10 fF load.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Period
     - Outside budget (in and out)
     - Left inside after setup uncertainty
   * - NoC request and response, ``div_rst_n``
     - ``clk_core``
     - 952 ps
     - 430 ps
     - 493 ps
   * - port A
     - ``clk_a``
     - 1,904 ps
     - 760 ps
     - 1,087 ps
   * - port B
     - ``clk_b``
     - 3,808 ps
     - 1.9 ns
     - 1,794 ps
   * - register ring
     - ``clk_ring``
     - 20 ns
     - 10 ns
     - 9,400 ps

Clock trees
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
   * - skew within each domain
     - 60 ps or less
   * - ``clk_core`` insertion, from the corner pin
     - 380 ps or less
   * - ``clk_a`` and ``clk_b`` insertion, from the corner pin
     - 450 ps or less
   * - skew at every core-to-A and core-to-B crossing register pair, at both corners
     - 60 ps or less, reported per pair

- The two divider gates sit at the end of one trunk from the clock pin, where the core tree also starts.
  The trunk runs on M7 to the centre of the register mass.
- The core path has no matched buffer for the gates' delay.
  From the corner pin to the far sinks is about 416 um, and with a functional gate and two fanout levels the core tree already needs 347 to 416 ps with derates, so a matched buffer (41 to 56 ps) does not fit the 380 ps budget.
  The divided trees carry the gate delay within their 450 ps and are balanced to the core tree at the crossing registers.
- SRAM clock pins are clocked about 50 ps ahead of the registers that feed them.
  That meets the macros' 50 ps hold time (an estimate from their typical view) with few delay cells and gives the read paths the same time back.
- The ratio crossings are timed at one core period, so any insertion mismatch between a divided tree and the core tree lands directly on them.

Resets
------

``rst_core_n``, ``rst_a_n``, ``rst_b_n`` and ``rst_ring_n`` are active low and asynchronous at the pins.
Each passes a two-stage synchronizer in its own domain, for both edges, because no flop has an asynchronous reset (ASAP7 has no scan flop with one).
The synchronized reset clears that domain's control state synchronously (valid and state bits, pointers, counters, bitmaps).
Payload and datapath flops have no reset.

``rst_a_n`` and ``rst_b_n`` are also synchronized into ``clk_core``.
The core treats a port as in reset while its reset, the core reset or ``div_rst_n`` (at the pin or registered) is low there.
The port's run flag rises only at an edge of the port's clock, so the port side sees the flag low at least once after its clock restarts.
While a port is in reset, the core admits nothing from it and releases nothing to it, even while the divided clocks are stopped.

What each reset alone does at the ports and registers is given in the interface specification.
In short:

- A port reset stops its port, discards its queued requests and responses, and lets its outstanding entries be freed without output as release passes them in their list's order, once their responses have arrived.
  A granted write of that port is finished on the link (missing beats with zero strobes), so its entry completes.
- A core reset resets the core side of both ports and every register, and stops both ports until it ends.
  Transactions outstanding at that moment get no response.
- A ring reset resets the ring node only, and leaves configuration and counters in the core domain as they are.
- A divider reset stops both divided clocks, and the core treats both ports as in reset until it ends.

Quiet window
~~~~~~~~~~~~

After a core reset, admission stays closed and NoC responses are dropped and counted until 1,024 consecutive core cycles have passed without any NoC response.
The count restarts at every dropped response.
No old response can then land on a reused tag, and the credits of flits sent before the reset have long returned (the credit counter saturates at 16, so they are absorbed).

The reason for the restart (the design review, S3) is that a fixed window of 1,024 cycles is too short.
Four 256-beat port A reads and one 256-beat port B read owe 1,280 beats, which the NoC returns at one a cycle at most.
With a 500-cycle round trip the first of them arrives about 500 cycles after the reset, so about 750 are still on their way when a fixed window closes, and each could land on a reused tag.
The window relies on the NoC never pausing the responses still owed to the block for 1,024 cycles.

Modes and test
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Settings
   * - ``func``
     - ``clk_core``, ``clk_a``, ``clk_b``, ``clk_ring`` as above
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - ``shift``
     - ``clk_shift``, 10 ns (100 MHz) on port ``clk_core``
     - ``test_mode`` = 1, ``scan_en`` = 1

- In test mode the divider gates' test enable passes every edge, so ``clk_a`` and ``clk_b`` follow ``clk_core``.
  A test clock mux puts the ring domain on ``clk_core``, and the reset synchronizers are bypassed so that scan controls the resets directly.
- Full scan in 16 chains.
  All flops are scan flops, QN-only in ASAP7, so the chains invert.
- Each chain stays within one clock tree and is stitched by placement.
  After the clock tree, the inner flops of each chain are grouped by leaf clock net, with both ends kept, so that shift hops rarely cross leaves.
- Clock gates take ``scan_en`` on their test enable.
  The divider gates and the reset bypass take ``test_mode``.
- ECC faults are reached through the error injection register, since the testbench can't reach inside the design.
- In shift mode every port is timed to the shift clock with 2 ns outside on each side, a fifth of the period.
- Capture runs at the shift clock with ``scan_en`` low.
  Only the two modes above are signed off.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Organisation
   * - port A data
     - ``fakeram_256x64``
     - 16
     - 4 banks of 4 macros, 256 bits a beat
   * - port A check bits
     - ``fakeram7_256x32``
     - 4
     - one per bank, four check bytes a beat
   * - port B data
     - ``fakeram_256x128``
     - 1
     - 128 bits a beat
   * - port B check bits and status
     - ``fakeram7_256x32``
     - 1
     - two check bytes and the beat's 2-bit NoC status
   * - tracker attributes
     - ``fakeregfile_128x64``
     - 3
     - entry e below 384 in macro e[8:7], word e[6:0], with its ID, length and first chunk

- A port A bank holds 128 chunks of 2 beats in its 256 words.
- The buffer macros are single-ported, with read data one cycle after the access.
  The attribute macros have one read and one write port.
- Every macro is reached through a wrapper with one instance named ``u_macro``.

Floorplan
---------

The floorplan follows the data flow, with the NoC on the east, port A on the north, port B and the ring on the west, and clock, resets and test at the south-west corner.

- North: port A boundary and R path in a strip about 30 um deep, its pins spread along the edge.
- Middle and north: the 20 port A macros in two rows of ten below that strip, in R0 or MY only (pins on M4 at the left edge), facing pairs sharing one pin channel.
  Each data pair holds one lane of the row's two banks, and the check macros form the middle pair, so the four macros of a lane, which share its write data and read select, stand in one channel of the two rows.
  A row is 8 x 16.72 + 2 x 8.36 = 150.5 um of macros and about 30 um of channels.
- Port B's two macros below the rows at the west end, beside port B's logic.
- West: port B boundary, W buffer and ring node in a strip about 25 um wide.
- East: response ingress and packetizer beside the NoC pins.
- South middle: tracker, its three macros, admission and chunk allocators, with the admission loop kept together.

The macro stack sets the core height.
The north strip, two macro rows with a 2 um halo each and port B's 84 um data macro need 30 + 2 x 42 + 2 x 2 + 84 = 202 um, so the plan's 203 um leaves about 1 um.
The width follows from the area at 62% utilization.
In width, the 25 um west strip and a 180.5 um row leave about 37 um of the plan's 243 um core for the east logic.

The outline is derived from the routed area of run ``final-416-freeze-12``, whose cells, taps and macros take 36,044 um2 by the project's utilization script.
At 62% that area needs a core of 58,135 um2, which at 1.2:1 is about 264.1 x 220.1 um.
On the site grid (0.054 x 0.270 um) this is 4,891 sites by 815 rows, a core of 264.114 x 220.050 um (58,118 um2, 1.20:1, 62.0%).
With 1.08 um from core to die on every side, the die is 266.274 x 222.210 um, 59,169 um2, under the 59,300 um2 limit.
The utilization script allows half a point around 62%, so the earlier outline (core 266.976 x 222.480 um, 60.7% on run ``final-416-freeze-12``) no longer passes.
The macro arrangement needs 235.5 x 202.0 um of core (the stack above, and the strips and rows in width), so the new core leaves 28.6 um in width and 18.1 um in height.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Pins
   * - north
     - port A
     - 710
   * - west
     - port B
     - 434
   * - west
     - register ring, ``clk_ring``, ``rst_ring_n``, ``ring_node_id``
     - 74
   * - east
     - NoC request and response
     - 569
   * - south-west corner
     - ``clk_core``, ``div_rst_n``, ``rst_core_n``, ``rst_a_n``, ``rst_b_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 39

Power
~~~~~

- M1 rails, straps on M5 and M6 over the macros' M4 pins, and M8 and M9 for power only.
  Signals route on M2 to M7.
- The grid is fed from the SoC bump array over the block, VDD and VSS bumps alternating at a 50 um pitch and each landing on the M9 straps.
  Over a 262 x 218 um core that is about 20 bumps, half of them VDD.
- Static drop is at most 3% per rail, computed with 2.0 mW per 256x64, 1.2 mW per 256x32, 3.0 mW per 256x128 and 1.5 mW per 128x64 macro (45.5 mW of macros in all) and the cells' power on the sustained workload.

Status
------

Release 1.1 is signed off (release run ``release-3``).
The RTL of commit ``22b4701``, which mends reset and rate faults of release 1.1, is signed off on layout run ``signoff-7``.
The outline is fixed (`Floorplan`_).
The plan's figures are estimates, and the synthesis and layout figures are those of the runs named beside them.
The macro sizes come from the kit's abstract SRAM views, and the macros have typical timing views only, so any timing through them is an estimate.

.. include:: protocol_models.rst
