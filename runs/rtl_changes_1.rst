RTL changes of the closure pass
===============================

Three changes were made to the frozen RTL, each for a failing test or a
statement of the specification that the RTL did not meet. To show what
each one fixed, we took the present RTL and testbench (commit ``f1c5f7e``),
reversed that change's diff of ``rtl/`` alone, and ran the test that covers
it in the simulator's four-state mode with the simulator's seed 1. The
present RTL passes every one of these runs (``runs/fourstate_1.rst``).

Packet finish across a core reset (``b97ae27``)
-----------------------------------------------

A core reset cut a write packet after the flits already sent. The NoC runs
on, so it was left with a header and no tail, and the next header after the
quiet window landed inside that packet. The packetizer now sends the
missing flits with zero strobes on the credits taken at the grant and takes
the reset once the packet has ended (Interface specification, NoC request
link). Design review case S4.

Test ``reset_packet`` with seed 13, on the RTL without the change::

    BENCH FAIL cycle 2339: header inside packet 0 of write port A id 7 addr 00019000e0 len 7 size 5 burst 1 #5
    BENCH FAIL cycle 3843: header inside packet 0 of write port A id 7 addr 00019000e0 len 7 size 5 burst 1 #30
    BENCH FAIL 8 errors, run stopped

Lookup turns where reads and writes meet (``402acbd``)
------------------------------------------------------

The lookup arbiter flipped its turn at every pick, so writes alternated with
port B reads only on average (Specification, Reads). The turn now changes
only in a cycle in which a write and a port B read ask together, and a
second turn does the same for the two ports' writes.

Test ``lookup_turns`` with seed 4 and the bound check of
``tb/lookup_turn_check.sv``, on the RTL without the change::

    ERROR: .../tb/lookup_turn_check.sv:32: lookup: the port B read won two meetings of a port B read and a write in a row (meeting 6, request 0110)
    lookup turns: 172 meetings of a port B read and a write, 84 out of turn

With the change the same run sees 181 meetings and none out of turn.

Follower capture only with a successor (``0d0fb20``)
----------------------------------------------------

The release controller registered the completion of the entry named by the
tail's ``next`` field every cycle, also while the tail had no successor and
the field had never been written. In four states the compare was unknown
and the unknown reached the lookup request, and the list heads were lost.
The completion is now taken only for a tail with a successor.

Run ``reset_ports,reset_w_edge`` with seed 6 in four states, on the RTL
without the change::

    BENCH FAIL cycle 4402: writes around a port A reset not finished after 3000 cycles (A 0, B 5 outstanding, 0 waiting, 0 responses)
    BENCH FAIL cycle 18355: register STATUS (004) reads 00060009, expected 00060000 under mask ffffffff
    BENCH FAIL 8 errors, run stopped

With the change it passes in 12,767 cycles.

Summary
-------

.. list-table::
   :header-rows: 1

   * - change
     - test
     - without the change
     - with it
   * - packet finish
     - ``reset_packet``, seed 13
     - 8 errors, first at cycle 2,339
     - pass, 49,258 cycles
   * - lookup turns
     - ``lookup_turns``, seed 4
     - 84 of 172 meetings out of turn
     - pass, 0 of 181
   * - follower capture
     - ``reset_ports,reset_w_edge``, seed 6, four states
     - 8 errors, first at cycle 4,402
     - pass, 12,767 cycles

Every change was also taken through the flow to GDS (run ``R3``) and the
release run of the whole sign-off.

Not checked
-----------

- Each reversal ran with one bench seed and one simulator seed.
- The reversed designs were not taken through synthesis.
