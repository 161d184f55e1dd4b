Full sign-off on the routed layout
==================================

``signoff run signoff/etsch_niu.toml -j 4`` (signoff 1.6d) with every
group, in functional and shift mode, at SS, TT and FF, on the final DEF,
GDS and netlists of the flow. Four runs were started on successive layouts
at the frozen RTL ``aae05e6``; the first three were stopped once a layout
fault was known, since the layout had to be made again.

Run on final-416-freeze-3 (stopped)
-----------------------------------

::

    PASS  lock, size, design, placement
    FAIL  structure    5 of 6 items passed
            fail undriven: 5 undriven nets and pins not listed under [[allow]]
                 what = "undriven": clone_10_u_clocks_u_ring_mux_u_mux.B1, clone_3_..., clone_4_...,
                 clone_7_..., clone_8_...
    FAIL  crossings    6 of 7 items passed
            fail unlisted/func: 1 crossings with no [[crossing]] entry:
                 u_ring_node.held_data[6] (clk_ring) to scan_out[15] (clk_core)

The tree builder's copies of the ring clock mux had their clk_core input
open (record "Clock insertion of clk_core at the fixed outline"), and the
functional constraints timed scan_out[15], which the ring chain's last flop
drives, on clk_core. Both were mended in the flow and the constraints.

Run on final-416-freeze-4 (stopped)
-----------------------------------

Lock, size, structure, design, placement, crossings, equiv, lvs and bench
passed. The project's clock report then found clk_core's skew at 76.9 ps
at SS (limit 60), and the layout was made again.

Run on final-416-freeze-7 (stopped)
-----------------------------------

::

    PASS  lock, design, size, structure, bench, placement, coverage, crossings,
          equiv, grid, lvs, parasitics, corners, macros, rtl, power
    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 21 pins over; worst
                 u_port_a.u_unit.u_w_buffer.g_slot[2].u_gate.u_icg/SE 0.3603 ns (at most 0.32)
            fail slew/shift/SS: the same 21 pins
    FAIL  slack        36 of 39 items passed
            fail pending/setup/func/*: nothing fails under the pending row
                 etsch_niu:slack:setup/func/*: remove the row
            fail pending/output_setup/func/*: (the same)
            fail pending/hold/shift/FF: (the same)

Every timing path passed; the slack check failed only on three rows of the
pending list that nothing failed under any more (the ring clock mux and the
shift hold path of the sign-off's timing group on run final-416-cg-3). The
scan enable tree was repaired at placement only, and the tree stage had
since swapped and moved the clock gates; the flow now repairs it at the
tree and global route stages too (run final-416-freeze-8). The run was
stopped before ir, drc and mutants.

Run on final-416-freeze-8
-------------------------

The run started with the pending list of run final-416-freeze-7 (the
three stale slack rows and the scan enable slew row still in it), so its
slack check fails on those rows again; the list was brought up to date
while it ran. Checks in the order they ended::

    PASS  lock, size, structure, design, placement, bench, coverage, grid,
          crossings, equiv, lvs
    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 4 pins over; worst hold29907/A 0.3574 ns (at most 0.32),
                 input14715/Y 0.3558 ns (at most 0.32)
            fail slew/shift/SS: the same 4 pins
    PASS  parasitics   3 of 3 items passed
    FAIL  slack        36 of 39 items passed
            fail pending/setup/func/*, pending/output_setup/func/*, pending/hold/shift/FF:
                 nothing fails under the pending row: remove the row
    PASS  corners, power, rtl
    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 4.5614 % (at most 3), 31.9 mV at
                 u_attributes.g_macro[0].u_regfile.u_macro (120.712, 17.664)
    PASS  macros

Every setup and hold path of both modes at SS, TT and FF passes. Notes of
the run: the rtl check is not a full proof (160 of 97,515 compare points
rest on 20,000 random cycles); paths through the macros are estimates,
since their timing views are typical only; lvs traces metal and vias to the
cells' pins, as the kit has no LVS deck.

Slew. The four pins are the port buffers of scan_in[0] and scan_in[7],
which shift-mode hold repair made HB1xp67 delay cells, and the HB2xp67
delay cells at the far end of their wires. The flow's repair_design runs
before those hold rounds.

IR drop. VDD drops 2.92% (20.5 mV) and VSS 4.56% (31.9 mV), worst at the
attribute register file near the south edge. With the M9 straps at a 10 um
pitch and the 50 um bump grid in the same phase, each 16 um VDD bump pad
covers two VDD straps and each VSS pad one VSS strap, so VSS is fed at 30
points and VDD at 60.

DRC. The whole run's drc check shares its jobs with the others and ran
about a window a minute, so the deck was also run alone on the same GDS
(``signoff run ... --only drc -j 12``, 1,340 s)::

    PASS  drc          3 of 3 items passed, 1340 s
            note: the deck ran on 125 of the die's 621 windows; --seed draws others
            note: 103648 markers lie in 14 rules that stock blocks break too, and are not judged

The other 496 windows were not checked.

Constraint audit. The whole run's clocks, sdc, exceptions and constrained
checks read one audit session per mode, and the functional one had not
finished after the sign-off's 60-minute time-out::

    ERROR sdc, exceptions, clocks, constrained   0 of 1 items passed, 7325 s
            error run: openroad had not finished after 60 minutes (patience = 3
                  triples every time-out); see .../timing/func/SS/audit.log

It had shared the machine with the separate drc run above (60 KLayout
processes on 15 cores). The same four checks passed on the placed layout
(the early check in CI); on the routed layout they are open.
A run of the four checks alone (``--only clocks,sdc,exceptions,constrained``)
was started on the same layout and stopped: it first redoes the timing
sessions, which took about 45 minutes in the whole run, and could not end
within this session.

Later in the whole run::

    PASS  routing      6 of 6 items passed, 8323 s
    PASS  drc          3 of 3 items passed, 9148 s
    PASS  mutants      2 of 2 items passed, 9575 s
    PASS  goals        2 of 2 items passed
    FAIL  gatesim      22 of 24 items passed, 6566 s
            fail final/test=reset_ports,seed=6: fails from seed1, seed3: BENCH FAIL cycle 9982:
                 20 port B writes admitted with bready low after a port B reset, expected 16
            fail final/test=exhaust,seed=10: fails from seed1, seed2, seed3: BENCH FAIL cycle 7376:
                 20 port B writes admitted with bready low, expected 16
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for etsch_niu: run once with --record, and commit it
    SIGNOFF FAIL etsch_niu (not signed off): 20 passed; failed: gatesim, ir, slack, clocks,
          sdc, constrained, exceptions, record; open: electrical

The gate-level runs of the synthesized netlist all pass, and the
equivalence proof of the final netlist holds with its registers free, so
the final netlist's fault lies in its start-up or reset behaviour from some
random start states; its cause has not been found. One lead, not yet
checked: the tree stage's late clock gate step (from run final-416-freeze-5
on) moved clockgate$_2079, which gates the admission unit's gr_beats and
gr_lock registers, up the clock tree; the gate-level runs were not made on
a layout from before that step. The run's figures
include die_area_um2 = 60459 and core_area_um2 = 59397.
