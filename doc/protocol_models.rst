Protocol models
---------------

We model-check the ordering and reservation protocol in two Murphi models, ``model/niu_messages.m`` and ``model/niu_pipeline.m``, with the Rumur checker.
``make model`` generates each checker's C, compiles it with ``-O2 -mcx16``, runs it with four threads and fails on an error, a crash, a run past five minutes or a missing ``rumur`` (Debian package ``rumur``).
It runs outside CI.
Both models are sized at the smallest point where requests collide on an entry, a chunk, a list or a credit.
Everything found while writing them, or with a rule taken out, has been taken into the rules below, and each counterexample has a directed test in ``tests/cases/model_*.txt``.

Message model
~~~~~~~~~~~~~

The message model follows transactions from the AXI master through admission, the NoC and release, one message at a time.
A message that a state doesn't expect is an error: a response whose tag is not outstanding, a response that lands on another request, an R beat or B response that the master did not ask for, or one out of order on its ID.

- Admission picks round-robin among port A reads, port A writes and port B reads, with the credit hold.
  A grant takes an entry within its class's quota, the read's chunks at the allocation pointer, the first write packet's B slot, and the request's credits.
- The NoC returns each read beat and each write packet's response as a message of its own, in any order, and returns credits in any order.
- Chunks are freed out of order at release and set their bits in the bitmap.
  The scan is taken as done at once, so the free run is every free chunk from the allocation pointer up to the first busy one.
- When the read waiting at a port needs more chunks than the run holds, the allocation pointer may jump to any free chunk past the first busy one.
  The look-ahead can have found any of them, since chunks are freed while it searches, so the model allows them all.
- The tracker keeps lists per port, direction and ID.
  Release reads a beat at a time into a one-beat R queue, and follows the list to a complete next entry.
- A port reset alone may come at any point, and the port may leave reset at any later point.
  A granted write is finished with its remaining packets.
- A core reset leaves the requests already sent, and their credits, in the NoC as old messages.
  The quiet window then drops their responses.
- Three start states: no stall, with one port reset and one core reset allowed; port A's master never takes R again; port B's master never takes R again.

Ghost state follows each request (its place in its ID's order, and whether it was issued before a reset of its port) and is compared at every response and at the port.
Runs are finite (four requests a run), so a state in which no rule is enabled and work is left is reported as a deadlock.
A stalled master excuses only its own port's reads.

.. list-table:: Message model sizes
   :header-rows: 1

   * - Item
     - Size
   * - Entries
     - 4: port A reads 2, port A writes 1, port B reads 1
   * - IDs
     - port A reads 2 (ID 1 single-beat only), port A writes 1, port B 1
   * - Reads
     - 1 beat (1 chunk) or 3 beats (2 chunks) on port A, 1 beat on port B
   * - Writes
     - 1 or 2 packets of one beat, 2 flits each
   * - Response space
     - port A 3 chunks, port B 1 chunk
   * - B slots, R queue
     - 1 slot, 1 beat
   * - Credits
     - 2, so a write packet needs all of them
   * - Run
     - 4 requests, 1 port reset, 1 core reset

Pipeline model
~~~~~~~~~~~~~~

The pipeline model steps the admission loop, the tracker and the release engines one core cycle at a time.
Every register is written from the state at the start of the cycle, so a value written in a cycle is seen in the next one, unless the plan states a bypass.
The inputs of a cycle are chosen freely: a request at either port, one response completing any pending entry, and whether port A can take a beat.

- Admission checks registered state only: the request registers, the class counts against their quotas, the free runs, and the finder's first held index.
  It grants one port a cycle, round-robin.
- The free-entry finder holds two indices and masks both from its search.
  It loads at most one index a cycle, so a freed entry reaches a grant two cycles later.
- Each port's allocator keeps the free bitmap, the allocation pointer, the run counter, the scan pointer with its registered ready flag, the look-ahead pointer and the grant register.
  The check compares the needed chunks with the run plus the chunk at a ready scan pointer.
- The scan reads the chunk after it each cycle, and a chunk freed in that cycle also counts as free (the stated bypass).
  It stops at a busy chunk, and restarts only on a free event at the chunk where it stopped.
  When the run reaches the allocation pointer it stops there, and the look-ahead waits until a grant has taken from the run.
- The look-ahead starts past the chunk where the scan stopped and reads one chunk a cycle, in the bitmap read the scan leaves unused.
  At the allocation pointer it starts again behind the scan, and it holds the first free chunk it reads.
  A restart of the scan drops it.
- The pointers jump to the held chunk, or to a free chunk that the look-ahead reads in that cycle, only when the request at the port needs more than the run holds.
  A free event at the stopped scan in the same cycle is left behind, and the scan reaches that chunk on its next lap.
- A grant loads the grant register with its first and last chunk, and their bits are cleared in the next cycle.
  Until then the scan and the look-ahead read the first chunk as busy.
- Each port has a two-level head-ready selector (groups of two entries) with entries held in either level masked, and a release engine that reads one chunk a cycle and follows its list.
- Class counts fall in the cycle after the last chunk is read, so a freed entry counts in the next cycle's check.

A drain rule runs from every state: with no new request, every response in and port A ready, the tracker must be empty within 24 cycles, with every entry free, both finder indices held and both runs covering their whole ring.
A whole run shows that the scan has reached every freed chunk again.
While it drains, a request that waits at a port with no entry left must be granted within two laps of the scan, six cycles on port A and four on port B.
The state is restored afterwards, so the rule adds no states.

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - Item
     - Size
   * - Entries
     - 3: port A reads 2 (two IDs), port B reads 1
   * - Selector
     - groups of 2 entries, two levels, one selector per port
   * - Response space
     - port A 3 chunks (reads of 1 or 2 chunks), port B 2 chunks (every read takes both)
   * - Run
     - 5 requests

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - Message model
     - Pipeline model
   * - No tag outstanding twice
     - checked at every send, old messages included
     - the finder's indices are free, and a granted entry was free
   * - No chunk owned twice
     - checked at every allocation, and each beat is read from its own read's chunk
     - checked at every allocation and every chunk read
   * - Run and bitmap
     - the bitmap matches the owned chunks
     - every chunk in the run (with the chunk at a ready scan) is free and not owned, the scan pointer is at the end of the run, the bitmap matches the owned chunks apart from the grant register's chunks, and a chunk held by the look-ahead is free and outside the run
   * - No free chunk lost
     - a finished run must end with the whole ring free
     - the drain rule ends with the run covering the whole ring
   * - Every response lands on its own request
     - ghost compare at every response
     - not modelled (responses only complete entries)
   * - Order per ID
     - checked at the port for R and B
     - release order equals admission order per list
   * - Counts
     - class counts match the entries, credits are conserved outside the quiet window and never exceed the link's buffers
     - class counts match the entries, every entry is a list head or follows exactly one entry
   * - Deadlock
     - no stuck state with work left, including with one master stalled, and a read that needs more than the run holds is not stuck
     - the drain rule from every state, and a waiting read is granted within two laps of the scan once its port's reads are out
   * - Writes not starved
     - at most two grants pass a write packet that lacks only credits
     - not modelled

Runs
~~~~

Both runs are from ``make model`` on this machine with four threads.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``niu_messages``
     - 3,830,737
     - 19,313,037
     - 166 s
     - no error
   * - ``niu_pipeline``
     - 1,475,057
     - 16,526,041
     - 260 s
     - no error

The pipeline model is within 40 s of the five-minute limit, so any state it gains must be paid for by a cut.

We also checked that each model still finds its faults.
With one fix taken out at a time, the models report what is listed below.
The next-fit rows were run on the present models, the others on the models with the in-order allocator.

.. list-table::
   :header-rows: 1

   * - Fix taken out
     - Model
     - Reported
     - States
   * - orphan flag (release checks only that the port is active)
     - messages
     - R beat not expected
     - 15,536
   * - credit hold
     - messages
     - write packet passed by three grants
     - 116,701
   * - admission closed in the quiet window
     - messages
     - tag outstanding twice
     - 1,430
   * - grant register's first chunk read as busy (look-ahead reads it as free)
     - pipeline
     - look-ahead holds an owned chunk
     - 931
   * - a chunk freed as the scan reads it counts as free
     - pipeline
     - tracker does not drain (the run never covers the ring again)
     - 61
   * - look-ahead held back while the run covers the whole ring
     - pipeline
     - look-ahead holds a chunk inside the run
     - 27,621
   * - head for an entry appended to a tail released in the same cycle
     - pipeline
     - tracker does not drain
     - 251
   * - releasing state
     - pipeline
     - selected entry is not complete
     - 41

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The first versions of both models had no bound on requests and ran past five minutes (more than 29 million states for the message model).
We cut them down as follows.

- A run issues at most four requests (message model) or five (pipeline model), and the message model has at most one port reset and one core reset a run.
  With next fit the pipeline model at six requests reached 2,755,274 states in 285 s on eight threads, too long for four, so it was cut to five.
  Collisions of more requests than that are not explored.
- Port B writes are left out of the message model, and port B reads there are single-beat.
  Port A's write path stands for both ports' writes, and the pipeline model covers port B's full ring.
- Write packets carry one beat, and W beats are taken as buffered when the write arrives.
  The W buffer and the finishing of a write's missing beats are represented only by the order of its packets.
- A second core reset inside the quiet window is not modelled.
  The window is taken to end once nothing sent before the reset is left in the NoC, so the 1,024-cycle count and its restart are not checked, only what they protect.
- A core reset in the middle of a write packet is not modelled, since a grant sends a whole packet at once.
- The pipeline model has no NoC, credits, writes, port resets or response beats.
  A response completes its entry in one cycle, and the release engine reads a chunk a cycle without bank conflicts.
- The response latency, the 12-cycle target and the recycling budget are timing and are not checked.
  Nor is the cost of a late response to next fit (lost AR edges, design review N1 and N2), since neither model has port clocks or a round trip.
- The message model takes the scan as done at once and lets the pointer jump to any free chunk past the first busy one.
  The scan, the look-ahead and the late clear are checked only in the pipeline model, which has no core reset, so the allocator's reset is not checked.
- The bound on a long read's wait is checked in the drain rule alone, with no new requests at the other port, and counted in core cycles from the cycle its port's last read is out, not from the last R beat at the AXI port.
- Neither model checks data values, ECC or status.
  Data is followed by tag, chunk and order only.

Rules the specification must state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Writing the models needed these decisions.
Each is a rule that the RTL and the testbench rely on.

- At a port reset every entry of that port is marked as an orphan.
  An orphan completes as usual, so its responses are not counted as unexpected.
  It passes release in its list's order and pushes no R beat or B response.
  It needs no R queue credit and returns its chunks, its entry and its B slot at release.
  Release checks the flag on every beat.
  Whether the port is active at release time is not enough, because its reset may have ended.
- Orphans are freed through release in list order, not at completion.
  An orphan freed out of order would leave its predecessor's next index pointing to a reused entry.
- Each port releases writes apart from reads, so a B response never waits for an R queue credit or behind a read release.
  AXI allows a master to take R only after it has B.
- A write packet that lacks only credits is passed by at most one grant of each other source (three with four sources), as the credit hold implies.
- Each chunk allocator keeps its free run in a counter (0 to 512 for port A, 0 to 128 for port B).
  Equal pointers mean a full or an empty ring, and a port B read of 256 beats takes the whole ring.
- The scan counts a chunk freed in the cycle it reads that chunk.
  Otherwise it stops on a free chunk that no later free event restarts, and the run never covers the ring again.
- The look-ahead starts when the scan reads a busy chunk, or after the whole-ring stop once a grant has taken from the run.
  Started while the run still covers the whole ring, it would search inside the run and hold a chunk that a grant takes.
- The look-ahead, like the scan, reads the grant register's first chunk as busy.
  It reaches that chunk when it starts behind the scan in the cycle after a grant that ended the whole-ring stop, or when it steps onto the allocation pointer of the cycle before.
- A jump and a free event at the stopped scan in the same cycle are both safe.
  The model takes the jump and leaves the freed chunk to the next lap of the scan.
- A read's chunks are consecutive modulo the ring size and may wrap past the last chunk.
- When a grant appends to a list whose tail is released in the same cycle, the new entry becomes the list's head.
- An entry leaves the head-ready set when the release engine takes it, from the selector or by following the list, and stays out until it is freed.
- A grant needs a held finder index as well as room in its class's quota.
  The quotas sum to the entries, so room in a quota means a free entry exists, but the finder may not hold it yet.
- Credits of flits sent before a core reset must all be back before the quiet window ends.
  The saturating counter absorbs them only while nothing new has been sent.

Counterexamples
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Found by
     - Case
     - Settled by
     - Test
   * - messages, first version
     - A port A read completes, the port is reset and leaves reset, and its beat then goes to the new master.
     - orphan flag checked on every beat
     - ``model_orphan_after_port_reset.txt``
   * - messages, one release engine per port
     - Port A's master never takes R. A read holds the engine with its first beat in the R queue, and a complete write behind it never gets its B response.
     - separate read and write release per port
     - ``model_write_response_behind_read.txt``
   * - messages, without the credit hold
     - Reads of both ports take each returning credit, and a write's second packet waits for ever.
     - credit hold, as specified
     - ``model_write_packet_credit_hold.txt``
   * - messages, admission open in the quiet window
     - A port B read on tag 0 is in the NoC at a core reset, and a port A read is granted tag 0 at once.
     - quiet window, as specified
     - ``model_response_in_quiet_window.txt``
   * - pipeline, free run from the pointers
     - A 2-chunk and a 1-chunk read fill a 3-chunk ring, the pointers meet, and a third read takes an owned chunk.
     - free-run counter
     - ``model_full_response_ring.txt``
   * - pipeline, plain append
     - A same-ID read is granted in the cycle the list's only entry is released, and it is never made head.
     - append bypass
     - ``model_append_to_released_tail.txt``
   * - pipeline, no releasing state
     - The selector picks a 2-chunk read again while the engine is reading it out, and later releases the freed entry.
     - releasing state
     - ``model_reselect_during_release.txt``
   * - pipeline, look-ahead reads the grant register's first chunk as free
     - From an idle port, 1-chunk reads are granted at chunks 0 and 1 in consecutive cycles, and the look-ahead, started behind the scan by the first grant, holds chunk 1 before its bit is cleared.
     - grant register's first chunk read as busy by both pointers
     - ``model_look_ahead_at_grant.txt``
   * - pipeline, look-ahead started at the whole-ring stop
     - The run reaches the allocation pointer, and the look-ahead holds a chunk of the run.
     - look-ahead held back until a grant has taken from the run
     - ``model_look_ahead_at_grant.txt``
   * - pipeline, no bypass at the chunk the scan reads
     - A 2-chunk port B read is read out, the scan reads its second chunk in the cycle it is freed, and stops there for good.
     - free event bypassed into the scan's read
     - ``model_free_as_scan_reads.txt``
