Release run release-2
=====================

Release 1.1 changes the chunk allocator to next fit (Specification,
Response buffers and B slots). Its release run is ``make signoff`` on a
clean clone of commit ``136bd9d`` in the workspace, where the lock check
finds the locked limits: the whole sign-off in both modes at SS, TT and FF
(``signoff run signoff/etsch_niu.toml -D flow=build/flow -j 6 --record``,
signoff 1.6d), then ``make own-checks`` and ``make handoff``.

The first try, on a clean clone of ``db473f1`` with an empty build
folder, built every stage to GDS in 12.5 minutes and then stopped in the
sign-off::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The target had asked for ``--release`` and ``--record`` together. Its own
checks and hand-off views ran on that layout and passed. Commit ``136bd9d``
changes only the sign-off line of the Makefile (``--record``, and
``--release`` with ``RELEASE=1``). The second try used the build folder of
the first, and every stage was current, so nothing was rebuilt. The final
DEF has MD5 ``7b1f2d8d``, the same as run ``nf-4`` of the run record
"Layout of the next-fit allocator".

Sign-off
--------

::

    PASS  lock, size, structure, design, placement, crossings, grid, equiv,
          coverage, bench, lvs, electrical, parasitics, slack, corners,
          power, macros, ir
    FAIL  rtl          4 of 6 items passed, 8018 s
            fail registers: 366 of 31584 registers' next states differ from the RTL:
              info_entry[0], info_entry[1], info_entry[2], info_entry[3], info_entry[4] and 361 more
            fail macros: 3 of 1992 macro inputs differ from the RTL:
              u_attributes.g_macro[2].u_regfile.u_macro/ren_in, ... g_macro[1] ..., ... g_macro[0] ...
    N/A   rebuilt, frozen, antenna

The run went on after these: exceptions 3 of 3, constrained 19 of 19,
clocks 19 of 19 and sdc 21 of 21 passed by 9,366 s. Gatesim (with
``write_head_wait`` in the bench's third run), drc, mutants, routing and
goals were still running at 06:17 UTC, when this record was written, so
the run's verdict is not in it.

The lock check found the locked limits and passed. The rtl check fails on
registers around the release engines' shared lookup (``info_entry``, the
head selectors' first-level candidates, port A's write release engine,
the attribute flops of entries 384 and up, ``write_turn``) and the read
enables of the attribute macros behind them. Its ``points.txt`` lists 369
points that differ and 4,316 undecided. Release 1.0 passed this check on
its netlist. The equivalence checker proves the final netlist built from
the same flow inputs equal to the RTL, with registers free and the golden
starting in whatever state serves (CI at ``bd1dd67``, 87 s), and the
sign-off's own equiv check passes, so we take it for registers that
synthesis joined or dropped from reset on, which a register-by-register
compare from matching starts can't follow. We did not trace them, and no
``[[retimed]]`` entry was written. Both items stand in ``signoff/pending``.

Timing per mode and corner
--------------------------

Worst slack of the sign-off's timing, in ps:

=====  ======  =======  =====
mode   corner  setup    hold
=====  ======  =======  =====
func   SS      +24.7    +21.0
func   TT      +162.4   +12.0
func   FF      +221.9   +6.1
shift  SS      +6,749   +21.0
shift  TT      +7,024   +12.0
shift  FF      +7,178   +6.1
=====  ======  =======  =====

The functional worst setup path at SS runs from the tracker's
``info_entry[5]`` to ``u_tracker.g_class[3].u_select.cand_index[4][0]``, the
first selection level of a head selector; it carries three hold buffers,
and its capture clock comes 47 ps before its launch clock (run record
"Layout of the next-fit allocator"). Release 1.0 gave +49.7 ps there. Hold
is worst in both modes and at every corner on a scan hop inside the ring
node (``u_ring_node.access_addr[4]`` QN to ``ring_out_data[7]`` SI, on
``clk_ring``), where hold repair stops at its margin. The flow's own
timing on the same layout gave +8.0 ps setup at SS and +6.2 ps hold at FF.

Other figures
-------------

IR drop is 2.04% on VDD and 2.77% on VSS (limit 3%). Electrical passed 13
of 13 items after the ``test_mode`` fix. The bench figures of the run are
those of the function checks: port A 99.68% and port B 99.60% in the
workload run, 100% on port B at a fixed 500-cycle round trip, 0 AR edges
held for a response 1 or 4 cycles late, and the long reads within their
bound.

Own checks and hand-off
-----------------------

From the first try, on the same layout (``make own-checks`` and
``make handoff`` at ``db473f1``):

================================  =================================================
check                             result
================================  =================================================
scan shift                        16 of 16 chains, lengths 1,433 (clk_a), 881
                                  (clk_b), 2,236 or 2,237 (clk_core) and 152
                                  (clk_ring)
four-state reset                  5 of 5 cases pass
clock trees at SS                 clk_core 330.6 ps latest, 37.5 ps skew; clk_a
                                  328.8 / 22.8; clk_b 327.0 / 18.9
clock trees at FF                 clk_core 226.2 / 32.3; clk_a 220.3 / 17.1;
                                  clk_b 225.9 / 19.3
crossing skew                     26,675 pairs, worst 35.2 ps (SS), 28.4 ps (FF)
SLVT share                        9.5% of 117,810 cells
utilization                       62.0% (20,792 um2 cells and taps, 15,239 um2
                                  macros, core 58,118 um2)
floorplan rules                   pass
layout result                     setup +8.0 ps, hold +21.2 ps (SS), 0 router
                                  violations
hand-off                          every view built, view check passes, Liberty
                                  against the flat layout within +1.9 ps
================================  =================================================

The second try runs ``make own-checks`` and ``make handoff`` again after
the sign-off; they had not started when this was written.
