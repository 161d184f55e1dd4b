Sign-off timing group on the first routed layout
================================================

We ran the sign-off's timing group (``signoff run ... --only timing``) on
the routed database of run ``final-416-cg-3`` (RTL ``cace184``, flow and
constraints ``8717787``), with the sign-off's own extraction, in both modes
at SS, TT and FF. It is the first sign-off reading of the layout; the other
groups (function on netlists, logic, layout, decks, IR drop) were not run.

::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 76 pins over; worst rebuffer1178/A 0.374 ns (at most 0.32)
    PASS  parasitics   3 of 3 items passed
    FAIL  slack        29 of 36 items passed
            fail setup/func/SS: -9.9923 ns, ring_in_data[26] to u_ring_node.held_data[21]/D;
                 114 of 67778 endpoints miss
            fail output_setup/func/SS: -9.3495 ns, u_ring_node.ring_out_data[25] to ring_out_data[25]
            fail hold/shift/FF: -0.005564 ns, scan_in[4] to u_clocks.u_sync_b_core.stage1/SI
    PASS  corners      11 of 11 items passed

Two causes account for every functional miss:

- Ring clock mux. Synthesis builds ``niu_clock_mux`` as an OA222 cell with
  a consensus term, so the timer carries ``clk_core`` through it to the 152
  ring registers even with ``test_mode`` held low. The ring inputs and
  outputs, with their 10 ns budgets on ``clk_ring``, are then timed against
  the core period. The flow hides this with ``set_sense`` in
  ``flow/ring_clock_mux.tcl``, which the sign-off does not read. The fix is
  in the RTL: build the mux from named cells (an inverter on the select and
  an AO22), so that case analysis stops the unselected clock.
- scan_en tree. 76 scan enable pins and the repair buffers in front of them
  reach 374 ps of slew at SS against the 320 ps limit, in both modes. The
  scan_en net needs a buffer tree of its own before the tree is built.

Everything else met: functional hold +28.5 ps at SS and +7.0 ps at FF,
shift setup +6.7 ns, and the worst functional register-to-register path
+50.4 ps at SS (``u_tracker.g_class[1].u_select.cand_index`` to
``out_entry``). The single shift-mode hold miss of 5.6 ps at FF enters a
synchronizer's first stage from ``scan_in[4]``.

================================  =============  ===================
Figure                            flow's timer   sign-off
================================  =============  ===================
setup, func, SS, registers (ps)   31.3           50.4 (ring aside)
hold, func, SS (ps)               23.5           28.5
hold, func, FF (ps)               5.1            7.0
hold, shift, FF (ps)              -12.6          -5.6
================================  =============  ===================
