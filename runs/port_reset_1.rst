Queued responses and B slots at port resets
===========================================

Release 1.1 let R beats and B responses of transactions accepted before a
port reset or a divider reset leave the port after it reopened, and lost
B slots at each such reset. Both ports show it, since both use
``niu_port_unit``.

Cause
-----

The port unit emptied its R and B queues one entry a core cycle, and only
while the core's run state for the port was low. The run state is low for
as few as 8 core cycles after a port A reset of four ``clk_a`` cycles and
6 after a divider reset of four core cycles, against queues of 8 or 16
beats and 32 or 16 responses. What was left moved to the port once the
run state rose.

The slots of the responses that the closing boundary buffer lost were
returned through ``b_flush``, which waited while the B queue was being
emptied. When the queue was still not empty at the reopening, ``b_held``
kept its count. The 2-bit count later wrapped on a move and blocked
``b_accept`` for real takes, so slots were lost and the losses added up
until a core reset.

Fix
---

- While the run state is low, the R and B queues are emptied in one cycle
  through their tail drop, and every beat and response that still arrives
  from the release pipeline is dropped.
- The read release engine holds its full credit count while its port is
  inactive, because the queue behind it is then empty.
- The slots of the dropped B responses, and the boundary buffer's count
  once no take is in progress, go to an owed counter (``b_owed``). It
  returns one slot a cycle, a take first, and goes on after the port has
  reopened. Admission still counts at most one slot from the port unit a
  cycle.

The release engine issues no beat while the run state is low. A read beat
issued in the last cycle before it falls reaches the R queue two cycles
later (read stage and data register), and a write response one cycle
later (``b_push`` register). The shortest run state low seen for an
allowed reset is 6 core cycles, so every such beat or response arrives
while the run state is still low and is dropped. The mend holds for any
run state low of two cycles or more.

.. list-table:: Run state low at the shortest allowed resets (throwaway testbench, seeds 1, 2, 3 and 6)
   :header-rows: 1

   * - Reset
     - Pin low
     - Port A run state low
     - Port B run state low
   * - ``rst_a_n``
     - 8 core cycles (4 ``clk_a``)
     - 8 to 9
     - not affected
   * - ``rst_b_n``
     - 16 core cycles (4 ``clk_b``)
     - not affected
     - 16 to 19
   * - ``div_rst_n``
     - 4 core cycles
     - 6
     - 8

The run state logic and the ready outputs are unchanged, so every ready
edge and first access after a reset stays as the interface specification
(Resets) gives it.

Runs
----

A throwaway testbench, built on the project's testbench and not committed,
ran the cases found in release 1.1: 28 rounds of writes with ``bready``
low, partly drained, then a port A reset (8 to 16 core cycles), a divider
reset (4 to 7 core cycles, port A and port B) or a port B reset (16 core
cycles), each followed by 300 cycles with ``bready`` high and no new
request. Then reads held in full R queues across a port A reset, a port B
reset and a divider reset, at four phases of the port clock. Seeds 1, 2,
3 and 6.

::

    before, seed 6:
      SCRATCH round port A port reset length 8: admitted 32, stale B after reopening 16
      SCRATCH round port A port reset length 10: admitted 28, stale B after reopening 16
      SCRATCH round port B    divider length 4: admitted 16, stale B after reopening 6
      SCRATCH R round kind 2 phase 0: stale R beats on port A after reopening 2
      BENCH FAIL 64 errors
    after, seed 6:
      SCRATCH round port A port reset length 8: admitted 32, stale B after reopening 0
      BENCH PASS

.. list-table:: Throwaway testbench, before and after
   :header-rows: 1

   * - Figure
     - Before (seeds 1, 2, 3, 6)
     - After (seeds 1, 2, 3, 6)
   * - rounds with stale B responses or R beats after the reopening, of 45
     - 11 to 13
     - 0
   * - stale B responses in one round, at most
     - 21
     - 0
   * - writes admitted with ``bready`` low, port A, 16 rounds (seed 6)
     - 32 28 24 20 18 16 12 12, then 12 and 8 after divider resets
     - 32 in every round
   * - writes admitted with ``bready`` low, port B, 12 rounds (seed 6)
     - 16 12 11 10, then 8
     - 16 in every round
   * - bench errors
     - 61 to 69
     - 0

The project's checks on the mended RTL:

::

    12 bench runs of design.json:  12 pass
    make reset-check:              5 cases, RESET CHECK PASS, ports up at 128 (A) and 134 (B),
                                   1424 and 1426, 1422 and 1430 after the mid-traffic resets
    make bench-starts:             bench starts: 0 of 208 runs failed
    make bench-fourstate:          four-state bench: 13 of 13 runs passed
    make bench-starts-selftest:    bench starts: 16 of 208 runs failed
                                   bench starts rejected the faulty design as it must

The reset check gives the same port opening cycles as before the change.
The self-test's copy of the port unit now follows the mended unit, with
only the bound on the take removed.

Ring handshake at a core reset
------------------------------

The core reset also cleared ``access_ack`` while the ring node's request
was high, and the access condition ignored the reset, so ``access_rdata``
changed to the reset value three to four core cycles into the reset,
possibly at the ring node's capture edge. A core reset now keeps a raised
acknowledge until the request falls and makes no access, and an access
that arrives during the reset is made after it. The throwaway testbench
read ``ECC_CORR_A`` (0x1234) with a core reset 0 to 60 ns after the
acknowledge rose, seed 8:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - reads returning 0x1234, of 13
     - 2
     - 13
   * - acknowledge falls or read data changes while the request is high
     - 11
     - 0

A simulation resolves no capture flop, so the metastable case itself was
only read from the RTL.

Not checked
-----------

- Only synthesis was run (``make synth``, on the release 1.1 RTL and on
  the mended RTL), no layout and no sign-off timing. Its layout estimate
  meets the core clock with 2 ps to spare before and 3 ps after, and the
  latest path (release engine data register through the decoder into the
  R queue) holds no new logic. The netlist has 31,543 registers before and
  31,554 after, the 11 bits of the two owed counters (6 on port A, 5 on
  port B), and 95,520 and 95,494 cells.
- No equivalence proof or sign-off check ran on the change.
- The throwaway testbench is not part of the repository; the bench tests
  of these faults are in the run record "Tests of queued responses at port resets and of full-rate reads".
