Design review
=============

The architecture plan was reviewed against the requirements before design work, by reviewers who had no part in it.
They worked concrete cases through the plan and reported only faults they could show.
Findings R1 to R10 come from the first review, and each was fixed in the plan.
A second review, made by reading the plan and the requirements with nothing run, found S1 to S3, which are fixed by the design decisions in the specification (entry quotas, credit hold and quiet window).
No fix relaxed a requirement.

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
     - Port A single-beat reads on one ARID at a fixed 100-cycle round trip, read rate 100%.
   * - R2
     - A 256-beat port B write admitted with 8 beats buffered holds the link for about 1,000 cycles.
       Queued read headers take the credits the open packet needs, and a DMA whose later W beats wait on a read queued behind the packet never finishes.
     - high
     - Writes leave as packets of at most 8 beats, each granted only with all its beats buffered and its credits taken at the grant.
       The entry counts the packets' responses.
     - Port B 16-beat write whose beats 9 to 16 wait on a read issued after beat 8, with a progress watchdog.
       Port A reads during a 256-beat port B write at a 21-cycle credit loop.
   * - R3
     - A core reset alone in mid-traffic.
       A new read reuses a tag while the old response to that tag is still in the NoC, and the old data is returned as the new read's data with OKAY.
     - high
     - A core reset also resets both ports' core side.
       Afterwards admission stays closed and responses are dropped and counted (see S3 for the window's length).
     - Core reset alone for 10 cycles with 500-cycle responses in flight, the scoreboard checking every beat's tag, port and ID.
       Message model: no tag outstanding twice across a core reset.
   * - R4
     - A port A reset while a granted port A write waits behind another packet.
       The packetizer either takes the next write's beats, corrupting it, or drops the entry, which then never completes.
     - high
     - On a port reset every granted write of that port is finished on the link, missing beats with zero strobes, and the W buffer takes no new write until then.
     - Port A reset with a granted write queued, then a new write in the first cycle after the reset.
       The memory model checks both addresses and that every entry ends free.
   * - R5
     - With 448 entries, entries 384 to 447 map to a fourth attribute macro that does not exist.
     - high
     - Entry e is kept in macro e mod 3 at word e div 3, and entries from 384 up keep their attributes in flops.
       The full range 96 to 448 builds.
     - Testbench regression at 96 and 448 entries with every entry filled.
   * - R6
     - ``rst_core_n`` released while ``div_rst_n`` still stops the divided clocks.
       The port side has had no clock edge, so admission's request flag is unknown and a random request can be sent.
     - high
     - Port resets are also synchronized into ``clk_core``, and the core treats a port as in reset while its reset or ``div_rst_n`` is low there.
     - Four-state simulation releasing ``rst_core_n`` 80 cycles before ``div_rst_n``.
       ``noc_req_valid`` is never unknown and no request leaves before the ports are out of reset.
   * - R7
     - Recycling at a 500-cycle round trip.
       The budget left out the free-entry search and the free-run register, so reuse came at the round trip plus 12 cycles, and port B needed 128.1 of 128 chunks.
     - medium
     - Every resource is reusable 10 cycles plus the round trip after its grant, with the free counted in the next cycle's check.
       The budget now counts every cycle.
     - Workload run: both ports single-beat reads on many IDs at a fixed 500-cycle round trip, both read rates at least 99%, no admission stall for chunks or entries.
   * - R8
     - The free-entry finder held one index, found a cycle ahead.
       Grants in consecutive cycles (two of three at full rate) both take it, and two requests share a tag.
     - medium
     - The finder keeps two indices and masks both from its search.
     - Assertion that no tag is sent while outstanding, under full-rate reads on both ports, with the grant rate reaching 0.75 a cycle.
       Pipeline model: the finder's indices are free, and every granted entry was free.
   * - R9
     - Core clock insertion.
       416 um from the corner pin to the far sinks, a functional gate and two fanout levels give 347 to 416 ps with derates, against 380 ps, and a matched root buffer adds 41 to 56 ps.
     - medium
     - No matched buffer on the core path.
       The divided trees carry the gate delay within 450 ps and are balanced to the core tree at the crossing registers, with the trunk on M7.
     - Trial clock tree on the first floorplan: ``clk_core`` insertion from the pin at the slow corner with derates, and crossing-pair skew at both corners.
       The first trial, with the stock tree and no trunk, gave 401 to 510 ps, so the planned trunk is still needed.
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
     - Stall run: port A single-beat reads with ``pa_rready`` held low, while port B reads and writes on both ports must complete.
   * - S2
     - Writes starve because reads take each request credit as it returns.
       Both ports reading single beats at 0.75 flits a cycle over a 21-cycle loop keep 15.75 of 16 credits in use, and an 8-beat write packet needing 9 never gets them.
     - high
     - Credit hold: when the round-robin pointer reaches a source that lacks only credits, no other source is granted until they have returned.
     - Workload run: both ports single-beat reads at a 21-cycle credit loop with 8-beat writes mixed in, every write completing.
       Message model: a write packet short of credits is passed by at most three grants.
   * - S3
     - Old read data lands on reused tags after a core reset, because 1,024 cycles is too short.
       Four 256-beat port A reads and one 256-beat port B read owe 1,280 beats at one a cycle, and with a 500-cycle latency about 750 of them arrive after a fixed window.
     - high
     - The quiet window restarts at every dropped response and ends after 1,024 cycles without any.
     - Core reset alone during four 256-beat port A reads and a 256-beat port B read at a 500-cycle round trip, then new reads on the same tags, the scoreboard checking every beat.

Also taken into the plan from the first review's budget checks:

- The port A macro rows need about 30 um of pin channels, so port B's macros moved below them.
- The static drop is fed from the SoC's bumps over the block rather than from every strap.
- SRAM inputs need hold delay (about 1,964 pins), so SRAM clocks run about 50 ps early.
- The SLVT limit has no sign-off figure and is measured by a script of the project.
