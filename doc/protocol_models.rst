Protocol models
---------------

We model-check the ordering and reservation protocol in two Murphi models, ``model/niu_messages.m`` and ``model/niu_pipeline.m``, with the Rumur checker.
``make model`` generates each checker's C, compiles it with ``-O2 -mcx16``, runs it with four threads and fails on an error, a crash, a run past five minutes or a missing ``rumur`` (Debian package ``rumur``).
It runs outside CI.
Both models are sized at the smallest point where requests collide on an entry, a chunk, a list or a credit.
Everything found while writing them has been taken into the rules below, and each counterexample has a directed test in ``tests/cases/model_*.txt``.

Message model
~~~~~~~~~~~~~

The message model follows transactions from the AXI master through admission, the NoC and release, one message at a time.
A message that a state doesn't expect is an error: a response whose tag is not outstanding, a response that lands on another request, an R beat or B response that the master did not ask for, or one out of order on its ID.

- Admission picks round-robin among port A reads, port A writes and port B reads, with the credit hold.
  A grant takes an entry within its class's quota, the read's chunks at the allocation pointer, the first write packet's B slot, and the request's credits.
- The NoC returns each read beat and each write packet's response as a message of its own, in any order, and returns credits in any order.
- Chunks are freed out of order at release, and the reclaim pointer passes freed chunks.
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
- Each port's allocator keeps the allocation and reclaim pointers, a bitmap of freed chunks and a free-run counter.
  A chunk freed at the reclaim pointer counts in the next cycle's check (the stated bypass), and the pointer passes one freed chunk a cycle.
- Each port has a two-level head-ready selector (groups of two entries) with entries held in either level masked, and a release engine that reads one chunk a cycle and follows its list.
- Class counts fall in the cycle after the last chunk is read, so a freed entry counts in the next cycle's check.

A drain rule runs from every state: with no new request, every response in and port A ready, the tracker must be empty within 24 cycles, with every entry free, both finder indices held and both rings whole.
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
     - 6 requests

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
   * - Every response lands on its own request
     - ghost compare at every response
     - not modelled (responses only complete entries)
   * - Order per ID
     - checked at the port for R and B
     - release order equals admission order per list
   * - Counts
     - class counts match the entries, credits are conserved outside the quiet window and never exceed the link's buffers
     - class counts match the entries, the free run matches the unowned chunks, every entry is a list head or follows exactly one entry
   * - Deadlock
     - no stuck state with work left, including with one master stalled
     - the drain rule from every state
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
     - 4,012,133
     - 20,065,453
     - 110 s
     - no error
   * - ``niu_pipeline``
     - 937,649
     - 13,549,697
     - 113 s
     - no error

We also checked that each model still finds its faults.
With one fix taken out at a time, the models report:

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
   * - free-run counter (free run from the pointers)
     - pipeline
     - chunk allocated twice
     - 5,191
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

- A run issues at most four requests (message model) or six (pipeline model), and the message model has at most one port reset and one core reset a run.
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
