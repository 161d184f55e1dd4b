Design review
=============

The architecture plan was reviewed against the requirements before design work, by reviewers who had no part in it.
They worked concrete cases through the plan and reported only faults they could show.
Findings R1 to R10 come from the first review, and each was fixed in the plan.
A second review, made by reading the plan and the requirements with nothing run, found S1 to S3, which are fixed by the design decisions in the specification (entry quotas, credit hold and quiet window).
S4 to S6 are cases of resets and list release worked through the plan in the same way.
S4 needed a change of the RTL, S5 needed none, and S6 is met by the follower rule of the release engine.
No fix relaxed a requirement.

M1 to M5 are the counterexamples of the protocol models that needed a decision of their own (the credit hold and the closed admission in the quiet window are S2 and S3).
M6 to M8 are the faults that the pipeline model shows in the next-fit chunk allocator when one of its rules is taken out.
C1 is a change of the architecture made after the review, and it is reviewed in the same way.

The last column names the testbench run (``+test=`` name) or the check that covers each case.
The size regression runs the testbench at 96 and 448 entries, and the four-state reset check is the short four-state simulation of the reset sequence.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Single-beat reads on one port A ID.
       Each released head needs a head-flag update and two selector levels before its successor goes, so the ID releases once every 3 core cycles, 67% of full rate.
     - high
     - The release engine follows the list and releases a complete successor without passing the selector.
     - ``one_id``: single-beat reads on one ID at a fixed 100-cycle round trip must give a beat at every port cycle, first on port A, then on port B.
   * - R2
     - A 256-beat port B write admitted with 8 beats buffered holds the link for about 1,000 cycles.
       Queued read headers take the credits the open packet needs, and a DMA whose later W beats wait on a read queued behind the packet never finishes.
     - high
     - Writes leave as packets of at most 8 beats, each granted only with all its beats buffered and its credits taken at the grant.
       The entry counts the packets' responses.
     - ``credit_write``: a port B 16-beat write whose beats 9 to 16 wait on a read issued after beat 8, under a watchdog, and port A reads during a 256-beat port B write at a 21-cycle credit loop.
   * - R3
     - A core reset alone in mid-traffic.
       A new read reuses a tag while the old response to that tag is still in the NoC, and the old data is returned as the new read's data with OKAY.
     - high
     - A core reset also resets both ports' core side.
       Afterwards admission stays closed and responses are dropped and counted (see S3 for the window's length).
     - ``reset_core``: a 10-cycle core reset with about 700 responses owed at a 500-cycle round trip, then reads that reuse the tags, every beat checked.
       Message model: no tag outstanding twice across a core reset.
   * - R4
     - A port A reset while a granted port A write waits behind another packet.
       The packetizer either takes the next write's beats, corrupting it, or drops the entry, which then never completes.
     - high
     - On a port reset every granted write of that port is finished on the link, missing beats with zero strobes, and the W buffer takes no new write until then.
     - ``reset_ports``: a port A reset with a granted 3-packet write in flight, then a new write in the first port cycle after the reset.
       The memory model checks both addresses, and every entry ends free.
   * - R5
     - With 448 entries, entries 384 to 447 map to a fourth attribute macro that does not exist.
     - high
     - Entries from 384 up keep their attributes in flops, so the full range 96 to 448 builds with three macros.
       The mapping of the lower entries was changed later (C1).
     - Size regression at 96 and 448 entries, whose ``exhaust`` run fills every class to its quota or to the resource behind it.
   * - R6
     - ``rst_core_n`` released while ``div_rst_n`` still stops the divided clocks.
       The port side has had no clock edge, so admission's request flag is unknown and a random request can be sent.
     - high
     - Port resets are also synchronized into ``clk_core``, and the core treats a port as in reset while its reset or ``div_rst_n`` is low there.
     - Four-state reset check, releasing ``rst_core_n`` 80 cycles before ``div_rst_n``: ``noc_req_valid`` is never unknown and no request leaves before the ports are out of reset.
       Every testbench run starts with the same order.
   * - R7
     - Recycling at a 500-cycle round trip.
       The budget left out the free-entry search and the free-run register, so reuse came at the round trip plus 12 cycles, and port B needed 128.1 of 128 chunks.
     - medium
     - Every resource is reusable 11 cycles plus the round trip after its grant, with the free counted in the next cycle's check.
       The budget now counts every cycle.
     - ``rt500``: single-beat reads on random IDs on both ports at a fixed 500-cycle round trip, a beat on every port edge of the steady state and 0.74 grants a cycle or more.
       ``workload`` gives the read rates at round trips of 100 to 500 cycles.
   * - R8
     - The free-entry finder held one index, found a cycle ahead.
       Grants in consecutive cycles (two of three at full rate) both take it, and two requests share a tag.
     - medium
     - The finder keeps two indices and masks both from its search.
     - Every run: the NoC model fails a header whose tag is outstanding or still has responses in the NoC.
       ``rt500`` reaches 0.75 grants a cycle.
       Pipeline model: the finder's indices are free, and every granted entry was free.
   * - R9
     - Core clock insertion.
       416 um from the corner pin to the far sinks, a functional gate and two fanout levels give 347 to 416 ps with derates, against 380 ps, and a matched root buffer adds 41 to 56 ps.
     - medium
     - No matched buffer on the core path.
       The divided trees carry the gate delay within 450 ps and are balanced to the core tree at the crossing registers, with the trunk on M7.
     - Trial clock tree on the first floorplan: ``clk_core`` insertion from the pin at the slow corner with derates, and crossing-pair skew at both corners.
       The first trial, with the stock tree and no trunk, gave 401 to 510 ps, so the planned trunk is still needed.
       On the routed layout at the frozen outline (run ``final-416-freeze-7``, the flow's SPEF, no derates): ``clk_core`` 297.5 to 343.3 ps at SS and 200.5 to 231.5 ps at FF, and 26,675 crossing pairs at most 34.5 ps (SS) and 20.7 ps (FF) apart (run record "Clock insertion of clk_core at the fixed outline").
       After the RTL change of ``e305a07`` (run ``final-416-freeze-12``, the same scripts): ``clk_core`` 302.9 to 359.1 ps at SS and 204.1 to 242.9 ps at FF, and the 26,675 crossing pairs at most 37.1 ps (SS) and 24.7 ps (FF) apart.
   * - R10
     - A synchronous reset on every flop adds a gate to each of about 23,000 flops, giving about 96,000 cells and 65% utilization in the planned outline.
     - medium
     - Only control state has a reset, and payload and datapath flops have none.
     - First synthesis, with cell counts per module and the number of reset gates against the plan.
       Synthesis folds the reset term of a register with an enable into its multiplexer, so the reset gates are not yet counted apart.
       The total is high for other reasons (the specification, Cells and area).
   * - S1
     - One stalled port takes every tracker entry.
       Port A issues single-beat reads and then holds ``pa_rready`` low, and admission keeps granting its reads until the shared entries are gone.
       Port B finds no free entry, and an accelerator that must drain write data first can't get an entry for its write.
     - high
     - Entry quotas by class (writes of each port, port B reads, port A reads), with ``TRACKER_ENTRIES`` raised to 416 so that the read quotas keep the 500-cycle round trip.
     - ``exhaust``: port A issues its read quota and more with ``pa_rready`` held low, and port B's reads and writes and a port A write must complete meanwhile.
       The same run fills each class to its quota with the responses held.
   * - S2
     - Writes starve because reads take each request credit as it returns.
       Both ports reading single beats at 0.75 flits a cycle over a 21-cycle loop keep 15.75 of 16 credits in use, and an 8-beat write packet needing 9 never gets them.
     - high
     - Credit hold: admission picks among the sources that are ready apart from credits, and a pick that lacks only credits holds until they have returned.
     - ``credit_write``: 8-beat packets on both ports and an 8-packet write while both ports stream single-beat reads at a 21-cycle credit loop, each packet granted within 64 cycles of its last W beat.
       Message model: a write packet short of credits is passed by at most three grants.
   * - S3
     - Old read data lands on reused tags after a core reset, because 1,024 cycles is too short.
       Four 256-beat port A reads and one 256-beat port B read owe 1,280 beats at one a cycle, and with a 500-cycle latency about 750 of them arrive after a fixed window.
     - high
     - The quiet window restarts at every dropped response and ends after 1,024 cycles without any.
     - ``reset_core``: two of the old responses are held back 700 and 900 cycles after the rest, and no request may leave until 1,024 cycles after the last one.
       ``RSP_DROPPED`` must equal the responses sent in the window.
   * - S4
     - A core reset while a write packet is on the NoC request link.
       The packetizer cut the packet after the flits already sent.
       The NoC runs on through the reset, so it was left with a header and no tail and took the next header as part of that packet.
     - high
     - The packetizer finishes the packet with its missing flits, which carry zero strobes, on the credits taken at its grant.
       It takes no beat from the cleared W buffers and sends none of the write's later packets (Interface specification, NoC request link).
     - ``reset_packet``: ``rst_core_n`` falls while each flit of an 8-beat and a 1-beat write packet is on the link, and two and one cycles before the header, on each port (30 resets).
       Every packet whose header left must end with its tail, and the flits sent once the reset has acted must carry no strobes.
       After the quiet window the block must send exactly 16 flits with no credit returned, and a read and a write on each port must complete.
       It passes with seed 5 after ``reset_core`` (58,733 cycles) and alone with seed 13 (49,258 cycles), in the compiled and the four-state simulation.
   * - S5
     - ``div_rst_n`` and one port's reset low together and released in the same cycle, at power-up and in mid-traffic.
       The port's clock and the port's reset then restart at once, and a port that opens before its side has been reset would pass an unknown request or a response from before the reset.
     - high
     - None needed.
       The core treats a port as in reset while its reset, the core reset or ``div_rst_n`` is low, and the port's run flag rises only at an edge of the port's clock, so the port opens at an edge of its restarted clock as when the two pins are released apart.
     - Four-state reset check, with the simulator's seed 1.
       At power-up the port's reset stays low after ``rst_core_n`` and rises in the same cycle as ``div_rst_n``, 80 cycles later.
       In mid-traffic both fall at cycle 1,400 and rise together 16 cycles later, while every port offers reads and writes.
       A case fails on an unknown ``noc_req_valid`` or port control output, a request before a port is up, a request from before the reset more than 8 cycles after it, and an R beat or B response from before the reset once the ports have reopened.
       All four cases pass for ports A and B.
       The ports are up at cycles 128 (A) and 134 (B) after power-up, and at 1,424 and 1,426 (port A case) and 1,422 and 1,430 (port B case) after the mid-traffic reset, which is followed by 1,048 and 1,049 requests.
   * - S6
     - One ID's list is followed while another ID's head is ready.
       Port A follows ID 0's list of complete entries, and if the engine kept following, ID 1 would wait for the whole list.
     - medium
     - After a follower the release engine takes the selector's head if another list has one ready, so a followed list holds another ID back by one entry at most (Specification, Reads).
     - ``follow_wait``: ID 0 streams single-beat port A reads at a fixed 300-cycle round trip, and ``pa_rready`` is low for 100 port cycles, so that complete entries pile up on its list.
       A read on ID 1 must then reach the R output register within 30 core cycles of the response register, which are the 12 without contention and one ``clk_a`` cycle for each of the 8 beats of the R queue and the one follower ahead of it.
       A monitor fails every ``clk_a`` edge with ``pa_rready`` high and a beat owed but none sent.
       It passes with seed 3 after ``one_id``, with 24 core cycles (``follow_wait_cycles``) and none of 631 owed edges missed.
   * - M1
     - Message model: a port A read completes, the port is reset and leaves reset, and the read's beat then goes to the new master.
     - high
     - At a port reset every entry of the port is marked as an orphan, and release checks the mark on every beat.
     - ``reset_ports``: each port reset alone in mid-traffic with reads outstanding, then reads and writes on the same IDs, whose beats the scoreboard checks.
       Directed case ``model_orphan_after_port_reset``.
   * - M2
     - Message model with one release engine per port: port A's master never takes R, a read holds the engine with its first beat in the R queue, and a complete write behind it never gets its B response.
     - high
     - Each port releases writes apart from reads.
     - ``exhaust``: a port A write completes while port A's reads are stalled.
       Directed case ``model_write_response_behind_read``.
   * - M3
     - Pipeline model with the free run taken from the pointers: a 2-chunk and a 1-chunk read fill a 3-chunk ring, the pointers meet, and a third read takes an owned chunk.
     - high
     - Each chunk allocator keeps its free run in a counter.
     - ``exhaust``: four 256-beat reads fill port A's 512 chunks and one fills port B's 128 with the responses held, and the next read must wait.
       Directed case ``model_full_response_ring``.
   * - M4
     - Pipeline model: a same-ID read is granted in the cycle the list's only entry is released, and it is never made head.
     - high
     - An entry appended to a tail that is released in the same cycle becomes the list's head.
     - ``one_id``: a single-ID stream appends to the list in every grant cycle while its tail is released.
       Directed case ``model_append_to_released_tail``.
   * - M5
     - Pipeline model: the selector picks a 2-chunk read again while the engine is reading it out, and later releases the freed entry.
     - high
     - An entry leaves the head-ready set when release takes it and stays out until it is freed.
     - ``bursts`` and ``mixed``: multi-beat reads of every burst type on few IDs, with every beat checked.
       Directed case ``model_reselect_during_release``.
   * - M6
     - Pipeline model, next-fit allocator with the grant register's first chunk read as free by the look-ahead.
       From an idle port, 1-chunk reads are granted at chunks 0 and 1 in consecutive cycles.
       The first grant ends the whole-ring stop, the look-ahead starts behind the scan at chunk 1, and in the next cycle it reads chunk 1 before its bit is cleared and holds it as free.
       A 2-chunk read would then jump onto it while it is owned.
     - high
     - The scan and the look-ahead both read the grant register's first chunk as busy until its bit is cleared.
     - Pipeline model.
       Directed case ``model_look_ahead_at_grant``.
   * - M7
     - Pipeline model, next-fit allocator whose scan takes only the bitmap for the chunk it moves to.
       A chunk is freed in the cycle the scan reads it, the scan stops on it, and no later free event restarts it, so the run never covers the ring again.
     - high
     - A chunk freed in the cycle the scan reads it counts as free (the specification's bypass for a chunk freed at the scan pointer).
     - Pipeline model.
       Directed case ``model_free_as_scan_reads``.
   * - M8
     - Pipeline model, next-fit allocator that starts the look-ahead when the run reaches the allocation pointer.
       The look-ahead then runs inside the run and holds a chunk that the next grant takes.
     - high
     - The look-ahead starts when the scan reads a busy chunk, or after the whole-ring stop once a grant has taken from the run, never while the run covers the whole ring.
     - Pipeline model.
       Directed case ``model_look_ahead_at_grant``.
   * - C1
     - Change after review.
       The plan kept entry e in attribute macro e mod 3 at word e div 3.
       That needs a division by three on the macro address, and the spread bought nothing, because grants write one macro a cycle and the release engines share one attribute read a cycle.
     - change
     - Entry e below 384 is kept in macro e[8:7] at word e[6:0], and the write is made one cycle after the grant.
       The R5 fix holds, since every size from 96 to 448 still builds with the same three macros.
     - Size regression at 96 and 448 entries, and every run, whose reads and writes return the ID and length kept in the macros.
   * - C2
     - Change after review.
       The release engines' shared tracker lookup ran from an engine's stage through the arbitration and the 416-way lookup in one cycle, about 240 ps over the period in synthesis.
     - change
     - The request and the arbitration are registered, and the lookup follows a cycle later.
       Every resource comes back one cycle later (11 cycles plus the round trip), so port A's reads tolerate 501 cycles instead of 502, and port B's 500, since its engine can lose the lookup to port A's and is then served a cycle later (Specification, Recycling budget), still the 500 that the requirements ask.
       The decoded beat goes straight into the R queue, which keeps 12 cycles to port A's R register.
       The pipeline model was not updated for the extra stage.
     - ``rt500``: both ports at full rate at a fixed 500-cycle round trip; ``workload``: both ports at 99% or more with round trips up to 500 cycles; ``one_id``: 12 cycles and full rate.

Also taken into the plan from the first review's budget checks:

- The port A macro rows need about 30 um of pin channels, so port B's macros moved below them.
- The static drop is fed from the SoC's bumps over the block rather than from every strap.
- SRAM inputs need hold delay (about 1,964 pins), so SRAM clocks run about 50 ps early.
- The SLVT limit has no sign-off figure and is measured by a script of the project.

Review of next-fit chunk allocation
-----------------------------------

Release 1.0 missed port B's workload read-rate goal, and the chunk allocator changed to next fit after it (Specification, Response buffers and B slots).
The change was reviewed twice against the requirements by reviewers who had no part in it.
The first review, of the change's first plan, found N1 to N3, which the plan took in before the specification was written.
The second, of the specification's text, found N4 to N8, and the specification was changed for each.
Neither relaxed a requirement.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - N1
     - Port B at full rate with a fixed 500-cycle round trip, where each chunk is freed about a cycle before it is needed.
       One response a cycle late makes a pointer that jumps blindly over the busy chunk skip it, the scan then meets 127 busy chunks and laps the ring, and admission closes for about 128 cycles, so port B falls to about 98.7%.
     - high
     - A look-ahead goes on past the busy chunk, and the pointer jumps only to a free chunk that it has found, taking the busy one if it is freed first.
     - ``late_b`` in run ``rt500``: one port B response 1 cycle late and later one 4 cycles late in that steady state, at most ``ceil(d/4) + 1`` AR edges held for each.
       Mutant ``mutant_chunk_blind_jump`` (``make mutant-kills``).
       The RTL frees each chunk 2 to 3 cycles before its reuse, not about one, so only the 4-cycle case catches the blind jump (run record "Tests of the next-fit chunk allocator").
   * - N2
     - With about a fifth of the chunks met still busy, each costs a scan cycle once the run is empty, and four in a row delay a grant past its ``clk_b`` edge.
     - medium
     - The look-ahead starts as soon as the scan stops, while the run still feeds grants.
     - ``skip_b`` in run ``rt500`` and the workload on seeds 1 to 12 (``make read-rates``), with the AR edges held for want of chunks counted per seed.
   * - N3
     - Clearing up to 128 granted bits from the grant itself puts them on the end of the one-cycle admission loop.
       Clearing them a cycle later instead lets the scan count a granted chunk free when the run covered the whole ring, and grant it again while its read is outstanding.
     - medium
     - The bits are cleared a cycle after the grant from the grant register, and the scan and the look-ahead read that register's first chunk as busy until then.
     - ``idle_ring_b`` in run ``rt500``: an idle port B into full-rate single-beat reads at a 500-cycle round trip for 2.25 laps, every beat checked.
       Placed timing of the admission loop at SS (run record "Layout of the next-fit allocator").
       Mutant ``mutant_chunk_clear_late``, and the self-test of ``make chunk-alloc``.
   * - N4
     - If the grant register's first chunk read as busy until the next grant, a chunk freed after its port's last grant would stay busy.
       A 256-beat port B read behind it would then never find 128 free chunks, and port B's reads would stop.
     - high
     - The register has a valid flag that is set only in the cycle after a grant, and the first chunk reads busy only then.
     - ``long_read`` in run ``exhaust`` and ``make chunk-alloc``, whose reads of up to 128 chunks must be granted within 3,000 cycles.
       This case has no mutant of its own in ``make mutant-kills``.
   * - N5
     - The recycling budget left out the wait behind earlier reads of the same ID, which is not an R-queue wait, and judged the chunks by the mean number in use.
     - medium
     - A chunk is held from its grant until its read is read out, both waits included, and a class is judged by its peak use.
     - ``make read-rates``: mean and peak chunks in use per seed (Specification, Recycling budget).
   * - N6
     - The text defined neither when the chunk that the scan passes counts, nor whether a jump may fall in a grant cycle.
       A jump and a grant in one cycle would set the run to minus one, which wraps, and grant busy chunks.
     - medium
     - The counted chunk is a flag registered a cycle ahead, and a jump needs more chunks than the run and that chunk hold, so it never falls in a grant cycle.
     - ``make chunk-alloc``: no jump in a grant cycle, no chunk granted while owned and no counted run over an owned chunk.
   * - N7
     - After a port reset the reads admitted before the long read give no R beat, so the long-read bound had no reference point.
     - low
     - The bound counts from the later of the last R beat and 8 cycles after the last beat of a discarded read reached the NoC response register.
     - ``reset_b_fragmented`` in run ``reset_ports``: a 256-beat port B read needs all 128 chunks after a port B reset with a late read out.
   * - N8
     - The core reset named only the pointers, and an unreset look-ahead flag could make a jump after the reset.
     - low
     - The core reset sets the bitmap, both pointers and the run, and clears the scan's flag, the look-ahead and the grant register's valid flag.
     - ``reset_core_fragmented`` in run ``reset_core``, and every bench run in four-state simulation (``make bench-fourstate``).

Directed cases of the next-fit allocation
-----------------------------------------

These tests of the next-fit rules (Specification, Response buffers and B slots) run chained in the sign-off bench's runs, and every R beat in them is checked against the reference model at the port.
The figures are from the RTL of commit ``d37d197`` and are the same on that of ``7ca3f62``.

.. list-table::
   :header-rows: 1
   :widths: 16 12 44 28

   * - Test
     - Run
     - Case
     - Result
   * - ``late_b``
     - ``rt500``
     - Port B alone at full rate on 16 IDs with a fixed 500-cycle round trip.
       In the steady state one response is sent 1 cycle late, and once no AR edge has been held for a lap, another one 4 cycles late.
       The AR edges held (``pb_arvalid`` high, ``pb_arready`` low) over a lap and a half from each must be at most ``ceil(d/4) + 1``, which is 2 for both.
     - 0 held edges for 1 cycle and for 4 cycles.
   * - ``idle_ring_b``
     - ``rt500``
     - An idle port B (free run of 128) into full-rate single-beat reads at a fixed 500-cycle round trip for 288 grants (2.25 laps).
       A second pass makes a chunk counted free a lap early visible in the data: the first read takes 1,500 cycles, the second 700, and ``pb_rready`` is low from 400 to 1,100 cycles after the first grant, so the second read's beat waits in the buffer past the time a wrong reuse would write it.
     - Passes, 288 and 128 grants.
       This is the bench case of M6 and M8: the allocator without either rule returns another read's data to the second read.
   * - ``skip_b``
     - ``rt500``
     - Port B at a fixed 100-cycle round trip, with 24 consecutive reads that take 1,500 cycles.
       The pointer passes that busy block twice, and since the look-ahead runs while the run still feeds grants, no AR edge may be held.
     - 0 held edges over 280 grants.
   * - ``long_read``
     - ``exhaust``
     - Single-beat reads with round trips of 100 to 500 cycles and late reads of 900 cycles (eight on port A, one on port B), then a 256-beat read on the same port.
       Its header must leave within 2 x chunks + 3 core cycles (1,027 on port A, 259 on port B) of the last R beat of the reads admitted before it.
     - Port A 143 cycles before that beat, port B 41 cycles after it.
   * - ``reset_b_fragmented``
     - ``reset_ports``
     - Reads of 1 to 8 beats with round trips of 50 to 500 cycles and a late read fragment port B's buffer, and ``rst_b_n`` falls in mid-traffic with the late read out.
       A read and a write are offered in the first port cycle after the reset, and afterwards a 256-beat port B read needs all 128 chunks back, the late read's included.
     - Passes, with 52 port B transactions out at the reset and the 256-beat read sent 13 cycles after its push.
   * - ``reset_core_fragmented``
     - ``reset_core``
     - Both ports' buffers fragmented as above, then a 10-cycle core reset, an access on each port in the first cycle it accepts, and after the quiet window four 256-beat port A reads and one port B read with their responses held, which all 640 chunks must take.
     - Passes, with 241 responses in the NoC at the reset and the five reads sent within 14 cycles.
   * - ``wrap_fill``
     - ``exhaust``
     - Port A reads of one or two chunks with round trips of 20 to 200 cycles take the pointer about four times around the ring, so that two-chunk grants cross its end while chunks freed out of order lie beyond the scan.
       Then four 256-beat port A reads with their responses held must take all 512 chunks.
       It answers the sign-off's survivor in the allocator, the wrapped grant's clear stuck at every chunk.
     - Passes on commit ``db473f1``; the mutant (``mutant_chunk_clear_wrapped``) fails at cycle 10,200.
