Tests of queued responses at port resets and of full-rate reads
===============================================================

We wrote five tests from the interface specification (Resets, AXI
behaviour, Throughput and latency) and the specification's quotas table,
each aimed at one fault of release 1.1, and ran them on the present RTL of
commit ``400cf36``. Every test fails there. Four run in the sign-off's bench at the ports only. The fifth,
``ring_read_reset``, needs a check bound into ``niu_regs``, since an RTL
simulation has no capture window at the ring crossing, so it runs only in
``make bench-fourstate``.

The figures come from our own Verilator build of the bench (the
simulator command of ``tools/sim.mk``), run with ``+errors=100000`` so that
each run goes to its end, and from ``make bench-fourstate``, which gives the
same first failures in four-state simulation (9 of 14 runs pass, the five
new or changed ones fail). Sizes 96
and 448 come from builds with ``+define+TB_TRACKER_ENTRIES``, as
``make bench-sizes`` makes them.

Tests
-----

.. list-table::
   :header-rows: 1
   :widths: 14 10 38 38

   * - Test
     - Run
     - What it checks
     - First failure on the present RTL
   * - ``rt500`` (changed)
     - seed 2
     - Single-beat reads on random IDs (32 on A, 16 on B), a fixed 500-cycle
       round trip, credits back 2 cycles after their flit, rready high.
       Every port edge of 4,000 core cycles after 1,500 of warm-up carries a
       beat, on both ports. Below 416 entries the round trip is port A's
       tolerated figure (111 cycles at 96), and port B is judged only where
       its quota carries it.
     - ``cycle 3189: port A edge without an R beat in the steady state``;
       port A 99.45% (11 of 2,000 edges lost), port B 100%.
       At 96 entries, 111 cycles: port A 96.75% (65 of 2,000), first at
       cycle 2849. At 448 entries: 1 of 2,000, at cycle 3725.
   * - ``one_id_both``
     - seed 3
     - Single-beat reads on one ARID on each port at once, a fixed 60-cycle
       round trip, credits back in 2 cycles. Both ports take an AR at every
       edge of 4,000 core cycles.
     - ``cycle 26455: port A edge without an AR taken in the steady state``;
       port A takes an AR at 54.65% of its edges (908 of 2,000 lost), port
       B at 100%. It passes at 96 entries and fails at 448.
   * - ``reset_queues``
     - seed 6
     - R beats or B responses queued at a port reset (4 port cycles at every
       phase of the port clock, and longer) or a divider stop (4 core
       cycles at every phase of ``clk_b``, and longer), 37 cases over both
       ports and both queue kinds. Nothing leaves the port in the 120 core
       cycles after the reset pin rises, with no transfer offered.
     - ``cycle 15241: B responses queued on port A at a port reset of 4
       clk_a cycles, phase 0: port A B response id 24 after the reset, with
       no transfer accepted since``; 17 of the 37 cases fail.
   * - ``reset_b_slots``
     - seed 7
     - Port A resets of 4 to 8 clk_a cycles, divider stops of 4 to 7 core
       cycles with port A's and with port B's B slots full, and port B
       resets, five of each, a core reset between the series. Before the
       first reset and after each one, 32 writes on port A (16 on port B)
       are admitted with bready low.
     - ``cycle 9866: 28 port A writes admitted with bready low after 1 of
       5 port A resets, expected 32``. The reference model fails earlier,
       at cycle 9579, on a B response of a write that the reset discarded.
   * - ``ring_read_reset``
     - own run of ``make bench-fourstate``, seed 13
     - 24 ring reads of ``ECC_CORR_A`` (0x1234), each met by an 8-cycle core
       reset 40 to 155 core cycles after it is issued. The read returns
       0x1234 or 0. ``tb/ring_capture_check.sv`` checks that ``access_ack``
       and ``access_rdata`` hold while ``access_req`` is high once the
       acknowledge has risen, and that at least 4 reads met a core reset
       there.
     - ``ring capture, cycle 2667: the acknowledge fell while the ring
       node's request is high (data 00001234, core reset 1)``; 4 reads fail
       the check (resets 60 to 75 cycles after the read). The data at the
       port is 0x1234 or 0 in every read.

Which ``reset_queues`` cases fail on the present RTL:

.. list-table::
   :header-rows: 1

   * - Case
     - Fail
     - Pass
   * - B responses, port A reset
     - 4 of 4 (4 cycles at both phases, 5, 8)
     - none
   * - R beats, port A reset
     - none
     - 3
   * - R beats and B responses, port B reset
     - none
     - 11
   * - R beats, divider stop, port A
     - 4 of 5 (4 cycles at every phase)
     - 6 cycles
   * - B responses, divider stop, port A
     - 2 of 5
     - 3
   * - R beats, divider stop, port B
     - 5 of 5
     - none
   * - B responses, divider stop, port B
     - 2 of 5
     - 3

``reset_b_slots`` on the present RTL, writes admitted with bready low before
the first reset and after each one (seed 7):

.. list-table::
   :header-rows: 1

   * - Series
     - 416 entries
     - 96 entries
   * - port A resets
     - 32 28 24 20 16 14
     - 32 28 27 24 20 16
   * - divider stops, port A
     - 32 24 28 27 24 20
     - 32 24 27 24 20 16
   * - divider stops, port B
     - 16 15 12 11 8 8
     - 16 12 11 12 8 8
   * - port B resets
     - 16 16 16 16 16 16
     - 16 16 16 16 16 16

A copy of ``niu_regs`` whose acknowledge holds through a core reset while
the request is high (built outside ``rtl/``, not committed) passes
``ring_read_reset``: ``ring capture: 34 reads captured, 12 of them across a
core reset, 0 changed in the capture window``.

Run times
---------

Processor seconds of each changed run in our build, with the bench run to
its end, four runs at a time on a shared machine (so within about 20%):

.. list-table::
   :header-rows: 1

   * - Run
     - Before (cycles, s)
     - After (cycles, s)
   * - ``rt500,late_b,idle_ring_b,skip_b`` seed 2
     - 26,086, 2.18
     - 20,141, 1.65
   * - ``one_id,...,one_id_both`` seed 3
     - 27,178, 2.37
     - 32,451, 2.55
   * - ``reset_ports,...,reset_queues`` seed 6
     - 16,632, 1.17
     - 29,804, 1.43
   * - ``reset_ring_div,reset_b_slots`` seed 7
     - 11,002, 0.80
     - 22,010, 1.60
   * - ``ring_read_reset`` seed 13 (four-state, own run)
     -
     - 12,809, 0.8 s wall

The twelve runs grow from 375,530 to 399,038 core cycles (6.3%). The
whole bench took 17.8 processor seconds in our build before the change,
against the 39.3 s that the sign-off's build took, so the sign-off's bench
may now take about 41 s, over the 40 s it advises.

Weaknesses
----------

- Port resets on port B and R beats at port A resets pass on the present
  RTL. At 4 clk_b cycles (16 core cycles) the run state stays low long
  enough to drop a full R queue of 16 beats one a cycle, so the shortest
  allowed reset does not reach the case of a 13-cycle run state.
- ``rt500`` now measures 4,000 core cycles, not 10,000, so its FIGURE lines
  rest on 2,000 port A edges. Its credits return after 2 cycles instead of
  19, which moves the figures from those of earlier runs.
- ``ring_read_reset`` finds the window by a sweep of reset times from the
  start of the read, since the ports don't show the acknowledge. It hit 4
  of 24 reads on seed 13, and the check fails if fewer than 4 reads meet a
  reset in the window.
- ``reset_b_slots`` fails through the reference model's B response check
  as well, because item 1's fault lets discarded responses out.
