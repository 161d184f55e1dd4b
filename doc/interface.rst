Etsch-NIU interface
===================

The block has two AXI4 slave ports, a credited NoC request link, a NoC response link without back-pressure, a daisy-chained register ring and its clock, reset and test pins.
This document gives what each of them shows, fully enough to write a testbench from.
Cycle counts are core cycles (``clk_core``, 952 ps) unless another clock is named.
``TRACKER_ENTRIES`` is 416 and ``NOC_CREDITS`` is 16.

Ports
-----

Clock, reset and test
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 16 50

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.05 GHz, or ``clk_shift`` (100 MHz) in shift mode
   * - ``div_rst_n``
     - in
     - 1
     - ``clk_core``
     - divider reset from the SoC clock controller, active low, stops ``clk_a`` and ``clk_b`` while low
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``rst_a_n``
     - in
     - 1
     - asynchronous
     - port A reset, active low
   * - ``rst_b_n``
     - in
     - 1
     - asynchronous
     - port B reset, active low
   * - ``clk_ring``
     - in
     - 1
     -
     - ring clock, 50 MHz, asynchronous to ``clk_core``
   * - ``rst_ring_n``
     - in
     - 1
     - asynchronous
     - ring node reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - high in scan test, where the divider gates pass every edge, the ring domain runs on ``clk_core`` and the reset synchronizers are bypassed
   * - ``scan_en``
     - in
     - 1
     - ``clk_shift``
     - scan shift enable, also the test enable of every functional clock gate
   * - ``scan_in``
     - in
     - 16
     - ``clk_shift``
     - scan chain inputs, unread in the RTL
   * - ``scan_out``
     - out
     - 16
     - ``clk_shift``
     - scan chain outputs, tied low in the RTL

AXI ports
~~~~~~~~~

Port A signals carry the prefix ``pa_`` and run on ``clk_a`` (525 MHz).
Port B signals carry the prefix ``pb_`` and run on ``clk_b`` (262.5 MHz).
Both are AXI4 slaves without user and region signals.

.. list-table::
   :header-rows: 1
   :widths: 14 8 10 10 58

   * - Signal
     - Dir
     - Width A
     - Width B
     - Meaning
   * - ``awvalid``, ``awready``
     - in, out
     - 1, 1
     - 1, 1
     - write address handshake
   * - ``awid``
     - in
     - 5
     - 4
     - write ID
   * - ``awaddr``
     - in
     - 40
     - 40
     - start address of the write
   * - ``awlen``
     - in
     - 8
     - 8
     - beats minus one
   * - ``awsize``, ``awburst``
     - in
     - 3, 2
     - 3, 2
     - beat size and burst type
   * - ``awlock``, ``awcache``, ``awprot``, ``awqos``
     - in
     - 1, 4, 3, 4
     - 1, 4, 3, 4
     - attributes, carried to the NoC in the header flit
   * - ``wvalid``, ``wready``
     - in, out
     - 1, 1
     - 1, 1
     - write data handshake
   * - ``wdata``
     - in
     - 256
     - 128
     - write data
   * - ``wstrb``
     - in
     - 32
     - 16
     - byte strobes
   * - ``wlast``
     - in
     - 1
     - 1
     - last beat of the write
   * - ``bvalid``, ``bready``
     - out, in
     - 1, 1
     - 1, 1
     - write response handshake
   * - ``bid``
     - out
     - 5
     - 4
     - write response ID
   * - ``bresp``
     - out
     - 2
     - 2
     - write response status
   * - ``arvalid``, ``arready``
     - in, out
     - 1, 1
     - 1, 1
     - read address handshake
   * - ``arid``
     - in
     - 5
     - 4
     - read ID
   * - ``araddr``, ``arlen``, ``arsize``, ``arburst``
     - in
     - 40, 8, 3, 2
     - 40, 8, 3, 2
     - as for writes
   * - ``arlock``, ``arcache``, ``arprot``, ``arqos``
     - in
     - 1, 4, 3, 4
     - 1, 4, 3, 4
     - attributes, carried to the NoC in the header flit
   * - ``rvalid``, ``rready``
     - out, in
     - 1, 1
     - 1, 1
     - read data handshake
   * - ``rid``
     - out
     - 5
     - 4
     - read ID
   * - ``rdata``
     - out
     - 256
     - 128
     - read data
   * - ``rresp``
     - out
     - 2
     - 2
     - read status
   * - ``rlast``
     - out
     - 1
     - 1
     - last beat of the read

NoC request link
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``noc_req_valid``
     - out
     - 1
     - ``clk_core``
     - a flit is on the link in this cycle
   * - ``noc_req_flit``
     - out
     - 256
     - ``clk_core``
     - header or data flit
   * - ``noc_req_strb``
     - out
     - 32
     - ``clk_core``
     - byte strobes of a data flit, zero in a header flit
   * - ``noc_req_head``
     - out
     - 1
     - ``clk_core``
     - the flit is a header
   * - ``noc_req_tail``
     - out
     - 1
     - ``clk_core``
     - the flit is the last of its packet
   * - ``noc_req_credit``
     - in
     - 1
     - ``clk_core``
     - each cycle high returns one flit credit

NoC response link
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``noc_rsp_valid``
     - in
     - 1
     - ``clk_core``
     - a response is on the link in this cycle (no ready)
   * - ``noc_rsp_tag``
     - in
     - 9
     - ``clk_core``
     - tag of the request, as sent in header bits [8:0]
   * - ``noc_rsp_beat``
     - in
     - 8
     - ``clk_core``
     - beat index of a read, packet index of a write
   * - ``noc_rsp_write``
     - in
     - 1
     - ``clk_core``
     - 1 for a write packet response, 0 for a read beat
   * - ``noc_rsp_status``
     - in
     - 2
     - ``clk_core``
     - 00 OKAY, 01 treated as OKAY, 10 SLVERR, 11 DECERR
   * - ``noc_rsp_data``
     - in
     - 256
     - ``clk_core``
     - read data (port B in [127:0]), ignored for writes

Register ring
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``ring_in_valid``
     - in
     - 1
     - ``clk_ring``
     - a ring word arrives in this cycle
   * - ``ring_in_data``
     - in
     - 32
     - ``clk_ring``
     - ring word from the previous node
   * - ``ring_out_valid``
     - out
     - 1
     - ``clk_ring``
     - a ring word leaves in this cycle
   * - ``ring_out_data``
     - out
     - 32
     - ``clk_ring``
     - ring word to the next node
   * - ``ring_node_id``
     - in
     - 6
     - static
     - this instance's node number on the ring and its source node on the NoC

Clock phase
-----------

``clk_a`` and ``clk_b`` are made inside the block from ``clk_core``.
A testbench or neighbour that drives port A or B makes its own copy from ``clk_core`` and ``div_rst_n`` by the same rule:

- Let E0 be the first rising edge of ``clk_core`` at which ``div_rst_n`` is sampled high.
  ``clk_a`` rises at E0 + 2, E0 + 4, E0 + 6 and so on, and ``clk_b`` at E0 + 4, E0 + 8 and so on.
- Each divided clock is high for the first half of the core cycle that starts at its rising edge.
- Let F0 be the first rising edge of ``clk_core`` at which ``div_rst_n`` is sampled low.
  Both divided clocks run on in their pattern up to and including the first ``clk_b`` edge at or after F0, which falls between F0 and F0 + 3 and is also a ``clk_a`` edge.
  They give no edge after it until the divider is started again.
  ``div_rst_n`` must stay low for at least four core cycles.
- With ``test_mode`` high, both divided clocks follow ``clk_core`` edge for edge.

AXI behaviour
-------------

- Burst types FIXED, INCR and WRAP (2, 4, 8 or 16 beats) and lengths of 1 to 256 beats are accepted.
  The block does not compute beat addresses, since the NoC target does so from the header.
- Narrow transfers and strobes are passed through as they are.
- The ports never interleave read data.
  The beats of one read leave in beat order, with ``rlast`` on beat ``arlen``, and no beat of another read comes between them.
- ``rvalid`` may be low between two beats of one read even while ``rready`` is high, as AXI allows.
  Response writes win the single-ported buffer banks, and a burst of responses can keep port B's one buffer macro busy for many cycles, so the next beat waits.
- Write data must follow the order of the write addresses, as AXI4 requires.
  The port takes up to 10 W beats ahead of their AW (8 in the W buffer and 2 in the boundary buffer) and then holds ``wready`` low.
- ``wlast`` must mark beat ``awlen``, since the port uses it to close a write's last packet.
- ``rid`` and ``bid`` return the request's ID.
- Read responses of one ID leave in the order of their requests, and so do write responses of one ID.
  Responses of different IDs leave in any order.
- LOCK is accepted and carried to the NoC.
  An exclusive access gets OKAY, which AXI allows as a failed exclusive, and EXOKAY is never returned.
- Each port's reads are admitted in arrival order, and so are its writes.
  A read that waits for response space (a 256-beat port B read waits for an empty port B buffer) holds back that port's later reads, whatever their IDs.
- A write holds one of its port's B slots (32 on port A, 16 on port B) from its admission until its B response is taken (``bvalid`` and ``bready`` high) or discarded at a reset.
  At most 32 writes of port A and 16 of port B are therefore admitted and not yet acknowledged, and while ``bready`` stays low, further writes wait at the port.

Status
~~~~~~

The NoC status 01 is treated as OKAY everywhere.
Of two statuses, DECERR is worse than SLVERR, which is worse than OKAY.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Response
     - Status
   * - port A read beat
     - the worst NoC status of all beats of its read, on every beat
   * - port B read beat
     - that beat's own NoC status
   * - uncorrectable read beat, either port
     - SLVERR, whatever the NoC status
   * - corrected read beat
     - as an error-free beat, with the corrected data
   * - write response
     - the worst NoC status of the write's packets

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

- Both ports sustain full rate on single-beat reads (one beat a port cycle, every AR edge taken), each alone or both at once and on any number of IDs, one ID included, at every fixed NoC round trip up to 500 core cycles at 416 tracker entries, and at other sizes up to each port's figure in the specification's quotas table (Recycling budget).
  At 416 tracker entries the budget's round trip is 501 cycles for port A's reads and 500 for port B's.
  Where round trips vary, a read also waits for the earlier reads of its ID, so the rate depends on the pattern, and the README (Targets and results) gives the workload's figure.
- Without contention, a beat of a read at the head of its ID's list is on ``pa_rvalid`` from the 12th ``clk_core`` edge after the edge that samples its response on ``noc_rsp_valid``, or earlier.
- Admission grants at most one read or write packet per core cycle.

NoC request link
----------------

A read is one header flit (``noc_req_head`` = ``noc_req_tail`` = 1).
A write of ``len + 1`` beats is split into ``ceil((len + 1) / 8)`` packets of 8 beats, the last one shorter, and each packet is a header flit and 1 to 8 data flits, the last with ``noc_req_tail`` = 1.

Header flit (``noc_req_strb`` = 0):

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [8:0]
     - tag, the tracker entry index
   * - [9]
     - 1 write, 0 read
   * - [10]
     - port, 0 A, 1 B
   * - [16:11]
     - source node, ``ring_node_id``
   * - [21:17]
     - AXI ID (port B in [20:17], with [21] = 0)
   * - [61:22]
     - AXI address of the whole transaction
   * - [69:62]
     - AXI length of the whole transaction
   * - [72:70]
     - AXI size
   * - [74:73]
     - AXI burst
   * - [75]
     - lock
   * - [79:76]
     - cache
   * - [82:80]
     - prot
   * - [86:83]
     - qos
   * - [91:87]
     - packet index, 0 to 31 for a write, 0 for a read
   * - [94:92]
     - beats in this packet minus one, 0 to 7 for a write, 0 for a read
   * - [255:95]
     - zero

A data flit carries one beat.
Port A's beat is in [255:0] with strobes in ``noc_req_strb[31:0]``, and port B's in [127:0] with strobes in [15:0] and zeros above.
After a port reset, a granted write is finished with its missing beats as data flits with zero strobes.
After a core reset, a packet whose header has been sent is finished in the same way, one flit a cycle from the reset on, and its later packets are not sent.
From the end of the power-up reset the link therefore always sees a tail after a header.

At power-up the packetizer's beat counter holds any value, and a value of 1 to 15 is a busy count that the core reset does not clear.
Up to 15 data flits then leave without a header and without credits, one a cycle from the first ``clk_core`` edge.
``rst_core_n`` must therefore stay low for at least 16 cycles of a running ``clk_core``, and longer where the power-up order asks, and the NoC's ingress must be held in reset until it rises (integration notes, Reset order at power-up).

Credits
~~~~~~~

- After a core reset the block holds ``NOC_CREDITS`` (16) credits.
- Every flit takes one credit, and every cycle with ``noc_req_credit`` high returns one.
  The count saturates at 16, so credits returned for flits sent before a core reset, or for the flits that finish a packet after it, are absorbed.
  They return within the credit loop, long before the quiet window ends and the first flit after the reset is granted.
- A read takes its credit at its grant, and a write packet takes all its credits (beats plus one) at its grant.
  From the end of the power-up reset a flit is therefore never sent without a credit in hand.
- ``noc_req_valid`` is high for exactly one core cycle per flit.
  The flits of one packet are sent in order, and no flit of another packet comes between a header and its tail.

NoC response link
-----------------

The NoC returns one response per read beat (``noc_rsp_write`` = 0, ``noc_rsp_beat`` = beat index 0 to ``len``) and one per write packet (``noc_rsp_write`` = 1, ``noc_rsp_beat`` = packet index 0 to ``ceil((len + 1) / 8) - 1``).
Responses come in any order, at most one per core cycle, and are never held back, since the block has reserved space for each.

A response is dropped and counted in ``RSP_UNEXPECTED`` when one of these holds, and in no other case:

- its tag is not the index of an outstanding entry (a free entry, or an index of ``TRACKER_ENTRIES`` or more)
- its entry has already received all its responses
- ``noc_rsp_write`` differs from the entry's kind

Beat and packet indices are not checked.
A read beat index above ``len``, a second response for one read beat and a second response for one write packet are outside the protocol, and the outcome of each is undefined, unless the entry had already received all its responses, when the second rule drops it.

Every response that arrives during the quiet window after a core reset is dropped and counted in ``RSP_DROPPED`` instead, without these checks.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - same-ID reads, one port
     - Returned in request order, whatever the addresses.
   * - same-ID writes to one address, one port
     - Take effect in request order.
       Requests of one port and ID leave in AXI order, and the NoC keeps the order of one source's requests to one address.
       B responses return in request order.
   * - different-ID requests to one address
     - Free order, as AXI allows.
       Two writes with different IDs leave either value.
   * - a read and a write to one address
     - Free order, even with the same ID, because AXI's read and write channels are independent.
       A read issued after the write's B response has been received sees the write.
   * - port A and port B to one address
     - Free order.
   * - a response write and a release read on one buffer bank
     - The write wins and the read waits a cycle, or longer while further responses write the same bank.
       Nothing is visible at the ports beyond latency.
   * - two grants in consecutive cycles
     - Never share an entry, since the free-entry finder masks the indices it holds.
   * - tag reuse
     - A tag is sent again only after its entry has been freed.
       After a core reset, tags are sent only after the quiet window, so no old response can meet a new request.
   * - a ring write racing a counter event in the same core cycle
     - The write sets the value and the event adds to it, so the counter reads the written value plus one (at most 0xFFFF).
   * - a ring write to ``ERR_LOG`` racing an error event
     - The write clears the log and the event is then recorded, so the log holds the new error.
   * - a ring write to ``ECC_INJECT`` in the cycle an injection completes
     - The register takes the written value, and every bit that it sets requests a new injection.
   * - erroneous beats on port A and port B within a few cycles
     - Both counters count, and if ``ERR_LOG`` was clear, which of the two it records is free.
   * - two responses for one read beat or one write packet
     - Not allowed on the NoC, and the outcome is undefined.
       A response that arrives after its entry is complete is dropped and counted in ``RSP_UNEXPECTED``.
   * - a ring access during a core reset
     - An access already acknowledged keeps its acknowledge and read data until the node's request falls, so its response carries the value from before the reset.
       Any other is answered after the core reset has ended, with the registers' reset values, and a write is applied then.

Register ring
-------------

Each ring word is one ``clk_ring`` cycle with ``ring_in_valid`` high.
A frame is two words in consecutive cycles, a header and then a data word.

.. list-table:: Header word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [31:30]
     - kind: 01 read request, 10 write request, 11 response, 00 not used
   * - [29:24]
     - node id
   * - [23]
     - write flag, in a response
   * - [11:2]
     - register word address (byte address = word address x 4), echoed in a response
   * - other
     - zero

The data word is the write data of a write request, the read data of a read response and the request's data word as received in a write response.
In a read request its value is ignored.

- A node pairs the words it receives into frames, a header and then a data word.
  It forwards every frame that is not a request to its own id, one ring cycle later (registered output), and frames of kind 00 are forwarded too.
  A word that arrives while the node sends its own response data word is held one more cycle.
- A request to its own id is taken off the ring and handed to the core domain through a request and acknowledge handshake.
  When the acknowledge returns, the node sends a response frame with its own id, starting in a cycle with no word to forward.
- The ring controller keeps at most one access outstanding on the whole ring.
  It sends the next request only after the response frame to the previous one has come back.
  A request to a node that is still serving one is taken off the ring and ignored, without a response.
- The access takes a few ring cycles, set by the synchronizers, and no fixed latency is promised.
- An unused register address reads zero and ignores writes, and still gets a response frame.

Registers
---------

All registers are 32 bits wide and live in the core domain.
They are reset by the core reset only.
A ring reset leaves them as they are.
Bits not listed read zero and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 10 58

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - RO
     - see content
     - [31:24] 0x45, [21:16] ``ring_node_id``, [8:0] ``TRACKER_ENTRIES`` (0x1A0)
   * - 0x04
     - ``STATUS``
     - RO
     - see content
     - [8:0] entries in use, [16] quiet window active, [17] port A run state, [18] port B run state
   * - 0x08
     - ``ECC_INJECT``
     - RW
     - 0
     - [0] port A single, [1] port A double, [2] port B single, [3] port B double, each set until its injection is made
   * - 0x10
     - ``ECC_CORR_A``
     - RW
     - 0
     - [15:0] corrected beats, port A
   * - 0x14
     - ``ECC_UNCORR_A``
     - RW
     - 0
     - [15:0] uncorrectable beats, port A
   * - 0x18
     - ``ECC_CORR_B``
     - RW
     - 0
     - [15:0] corrected beats, port B
   * - 0x1C
     - ``ECC_UNCORR_B``
     - RW
     - 0
     - [15:0] uncorrectable beats, port B
   * - 0x20
     - ``ERR_LOG``
     - RW
     - 0
     - [31] valid, [30] uncorrectable, [29] port (0 A, 1 B), [28:20] tag, [19:12] beat, of the first error since the log was cleared
   * - 0x24
     - ``RSP_DROPPED``
     - RW
     - 0
     - [15:0] responses dropped in the quiet window after a core reset
   * - 0x28
     - ``RSP_UNEXPECTED``
     - RW
     - 0
     - [15:0] responses dropped because they fit no outstanding entry

- Counters are 16 bits and saturate at 0xFFFF.
  A write sets the value, and an event in the same core cycle adds to the written value.
- Any write to ``ERR_LOG`` clears its valid bit, whatever the data, and the other fields keep their values until the next error is logged.
- ``STATUS`` [17] and [18] are the core's run state of port A and of port B (`Resets`_).

ECC and error injection
~~~~~~~~~~~~~~~~~~~~~~~

Each 64-bit word of a beat has its own 8 check bits ((72,64) Hsiao code), four words a beat on port A and two on port B.
A beat counts once, as uncorrectable if any of its words is and otherwise as corrected if any word was corrected.
Only read beats are stored, so only reads are checked.

Setting a bit of ``ECC_INJECT`` corrupts the next read beat written into that port's buffer after the write, and the bit then clears itself.
A single injection flips data bit 0 of the beat after encoding, and a double one flips bits 0 and 1 (one code word).
If both bits of a port are set, the double injection is made and both clear.
To hit a known beat, inject with one read outstanding on that port.
The beat then returns corrected data with the read's status (single) or SLVERR (double), the port's counter counts it, and ``ERR_LOG`` records its tag and beat if the log was clear.

Resets
------

Each of the four reset pins passes a two-stage synchronizer on its domain's clock, for both edges.
A reset therefore takes effect two cycles of that clock after the pin falls and ends two cycles after it rises, one cycle later if the synchronizer resolves late.
The synchronizer needs its clock running, so a reset must stay low for at least four cycles of its domain's clock.

A port is in reset while its own reset, the core reset or the divider reset is active.
The core keeps a run state for each port.
It falls three core edges after ``rst_a_n`` (``rst_b_n``) or ``rst_core_n`` falls, or at the core edge that first samples ``div_rst_n`` low.
It rises only at a rising edge of the port's clock, once the core copy of the port reset (two core cycles), the core reset and the divider reset have all ended.
The port side is open while its own synchronized reset, the run state and ``div_rst_n`` are all high, and its ready and valid outputs are registered behind that.

While a port is in reset, ``awready``, ``wready``, ``arready``, ``rvalid`` and ``bvalid`` are low.
They fall together:

- after ``rst_a_n`` or ``rst_core_n`` falls, by the third rising edge of ``clk_a`` at the latest
- after ``rst_b_n`` or ``rst_core_n`` falls, by the second rising edge of ``clk_b`` at the latest
- after ``div_rst_n`` falls, at the first edge of each divided clock at or after F0 (see `Clock phase`_)

After a reset the three ready outputs rise together at one rising edge of the port's clock, given in the table below, and are low at every edge before it.
``rvalid`` and ``bvalid`` stay low until there is a response to a transfer accepted after the reset.
A transfer offered in the port cycle that follows the edge is taken at the end of that cycle.
When several resets end close together, the ready outputs rise at the latest of the edges that apply.

.. list-table:: Edge at which the ready outputs rise
   :header-rows: 1
   :widths: 22 40 38

   * - Reset that ended
     - Reference edge
     - Ready outputs rise at
   * - ``rst_a_n`` or ``rst_b_n``
     - P1, the first rising edge of the port's clock after the pin rises
     - the third edge of the port's clock, P1 + 2 port cycles (two edges for the synchronizer and one for the registered ready)
   * - ``rst_core_n``
     - C1, the first core edge that samples the pin high
     - the second edge of the port's clock at or after C1 + 2 (the run state rises at the first)
   * - ``div_rst_n``
     - E0, the first core edge that samples the pin high
     - the second edge of the restarted clock, E0 + 4 on port A and E0 + 8 on port B (the run state rises at the first)
   * - power-on, in the order of the integration notes
     - P1 of the port reset, which is released last
     - the third edge of the port's clock, as after a port reset

The table holds for pins that change away from a clock edge.
A synchronizer that resolves late makes its row one edge later.

- A transaction accepted before the ready outputs fall counts as outstanding at the reset.
  Its responses may stop at any beat, and nothing more comes for it once ``rvalid`` and ``bvalid`` have fallen.
- A write outstanding at a port or core reset may take effect in part.
  Its packets already sent carry its beats, and a write whose first packet was granted before a port reset is finished with zero strobes where beats are missing.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset alone
     - What it does
     - First access after it ends
   * - ``rst_a_n`` (``rst_b_n`` alike)
     - Port A stops, and its ``rvalid`` and ``bvalid`` fall.
       Its queued requests and writes not yet granted are discarded, and a request granted before the port's run state fell is still sent.
       A write whose first packet was granted is finished on the NoC, so its entry completes, and the W buffer takes no beat of a new write until then.
       Beats in the W buffer go out as they are, and beats still in the boundary buffer and beats never taken go out with zero strobes.
       Queued R beats and B responses are discarded.
       Port A's outstanding entries are freed without output as release passes them in their list's order, once their responses have arrived, also after the reset has ended.
       Port B, the NoC link and the registers go on.
     - Transfers are accepted from the edge in the table above.
       A new request on an ID whose old entries are still outstanding is returned after their responses have been discarded, so its latency can include the rest of their round trip.
   * - ``rst_core_n``
     - Resets the core side of both ports, the tracker, the allocators, the credit counter (to 16) and every register.
       Both ports stop, with their ready and valid outputs low, until it ends.
       Transactions outstanding at that moment get no response.
       A write packet whose header is on the link is finished, its missing flits sent as data flits with zero strobes on the credits taken at its grant, so that from the end of the power-up reset the link always sees a tail after a header.
     - Transfers are accepted from the edge in the table above, but nothing is granted until the quiet window has ended (at least 1,024 core cycles), after which they proceed normally.
       Register accesses work during the window.
   * - ``rst_ring_n``
     - Resets the ring node.
       ``ring_out_valid`` is low, words arriving are neither forwarded nor taken, and an access the node holds is lost.
       A write that has already reached the core domain may take effect without a response frame.
       Registers and the rest of the block go on.
     - A frame whose header arrives after the synchronizer has released (two ``clk_ring`` cycles after ``rst_ring_n`` rises) is handled as usual.
   * - ``div_rst_n``
     - Stops ``clk_a`` and ``clk_b`` after the next ``clk_b`` edge (see `Clock phase`_).
       The core treats both ports as in reset, with the outcome of a port reset for each.
       Transactions outstanding on either port may be partly answered or not at all, so their initiators must be reset with it.
       The core, the NoC link and the registers go on.
     - The divided clocks restart at E0 + 2 (``clk_a``) and E0 + 4 (``clk_b``).
       Transfers are accepted from the edge in the table above.

Quiet window
~~~~~~~~~~~~

After a core reset ends, admission stays closed and every NoC response is dropped and counted in ``RSP_DROPPED``.
The window ends once 1,024 consecutive core cycles have passed without a NoC response, so it lasts at least 1,024 cycles and restarts at every dropped response.
A response sampled at most 1,024 core edges after the last dropped one is dropped too, and one sampled 1,025 edges after it is not.
The first header after the window leaves 1,029 edges after the last dropped response, or at C1 + 1,028 if none came (C1 as in `Resets`_).
``STATUS`` [16] is 1 while it lasts.
