Tracker size against the cell budget
====================================

Every synthesis of the complete RTL at the default ``TRACKER_ENTRIES`` of 416
has come out far above the 78,000 cells that the outline and the
specification's cell budget assume. At commit ``cace184`` it gives 115,100
cells, 48% over the budget and more than the 110,000 cells that the sign-off
command handles in one level on this machine. We counted the cells per unit,
then synthesized the sizes around 78,000 with the flow's own script at the
slow corner.

The count moved with every commit that touched the tracker or the ports:

===========  ============  =========================
Commit       Cells at 416  Nearest 78,000
===========  ============  =========================
``0f4db04``  126,824       166 entries, 77,893 cells
``bd90bac``  108,410       245 entries, 78,224 cells
``2776487``  115,239       208 entries, 78,145 cells
``cace184``  115,100       210 entries, 77,988 cells
===========  ============  =========================

Cells per unit at 416 entries
-----------------------------

The count comes from ``make unit-counts``, a second synthesis that keeps the
large units as modules (115,661 cells in all at ``cace184``, against 115,100
flat). The budget is the specification's estimate at 416 entries (Cells and
area).

===========================================================  ======  ======  ======  ======
Group (units)                                                Flops   Gates   Cells   Budget
===========================================================  ======  ======  ======  ======
ports and queues (port A, port B)                            11,490  8,774   20,264  14,000
tracker and admission (tracker, attributes, admission)       17,527  66,475  84,002  56,600
buffer path, ECC, packetizer (with the write release units)  2,238   7,374   9,612   11,000
ring, registers and the rest                                 339     1,444   1,783   2,000
===========================================================  ======  ======  ======  ======

The tracker alone has 74,338 cells (15,957 flops), about 179 cells an entry
against the budget's 135. Two things account for most of the gap:

- Every flop is a DFFHQNx* (the only flops with a scan twin), so a register
  that is read in its true polarity needs an inverter after it. The netlist
  has 23,547 INVx1 for 31,583 flops.
- ASAP7 has no flop with an enable, so every register that holds its value
  gets a multiplexer gate in front. 18,456 of the 31,595 registers hold
  under an enable (15,961 AO32x1 and 8,344 OA332x1 in the netlist) and
  13,046 load every cycle. Synthesis tags only 93 registers as plain
  synchronous-reset registers; a reset term of a register with an enable is
  folded into its multiplexer and not counted apart.

Size sweep
----------

At ``cace184``:

=======  ==========  ======  ==========  ============  ============
Entries  Cells       Flops   Area (um2)  Round trip A  Round trip B
=======  ==========  ======  ==========  ============  ============
96       57,775      19,657  24,598      112           106
160      68,927      21,957  26,137      188           186
204      77,137      23,557  27,193
206      77,762      23,627  27,274
208      78,364      23,697  27,331
**210**  **77,988**  23,767  27,338      250           246
256      85,684      25,407  28,408      310           302
320      97,650      27,707  30,009      386           382
384      107,730     30,007  31,446      466           462
416      115,100     31,595  32,470      502           502
448      121,981     33,161  33,451      544           538
=======  ==========  ======  ==========  ============  ============

Area includes the 15,239 um2 of macros. The round trip is the longest NoC
round trip, in core cycles, that the read quotas carry at full rate
(``A / 0.5 - 10`` for port A's read quota and ``B / 0.25 - 10`` for port B's).
The count grows by about 180 cells an entry, with some hundred cells of
noise from one size to the next (210 entries came out smaller than 208).

Decision
--------

``TRACKER_ENTRIES`` stays at 416, the RTL's default, and the layout runs at
that size. 416 is the smallest size whose class quotas (256 port A reads,
128 port B reads, 16 writes per port) carry both ports' full-rate
single-beat reads at the 500-cycle round trip that the requirements name.
The size nearest 78,000 cells (210 at ``cace184``) carries only about 250
cycles, so we did not take it: the cell figure is the plan's estimate, and
the round trip is a target.

What closed most of the gap was clock gating, not the size. Every register
that holds its value needed a hold multiplexer, since ASAP7 has no flop with
an enable. With inferred ICGx1 gates for registers that share an enable over
four bits or more (the synthesis settings in ``tools/``), synthesis at
``cace184`` and 416 entries gave 93,205 cells in place of 115,100, 19% fewer.
That is 19% over the plan's 78,000 and within the 1.5 times the planned
size that the sign-off's size check allows. The per-unit table above is
without gating.

=============================  ==========  ======  ==========
Synthesis at 416, ``cace184``  Cells       Flops   Area (um2)
=============================  ==========  ======  ==========
hold multiplexers              115,100     31,595  32,470
inferred clock gates           **93,205**  31,515  31,097
=============================  ==========  ======  ==========

The placement and routing of that netlist are recorded in
``clock_gating_416.rst``.

Not checked
-----------

The synthesis estimate missed the clock by 96 ps at 160 entries and met it
at the other sizes; at ``bd90bac`` such misses were on the ring access path
into the error counters, which layout met. The sweep is one synthesis per
size and one RTL state.
