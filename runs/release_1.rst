Release run release-1
=====================

``make signoff`` on a clean clone of commit ``f1c5f7e``, with ``build/`` a
link to an empty folder, rebuilt every stage from the committed files:
synthesis, the flow to GDS at 8 threads, the whole sign-off in both modes
at SS, TT and FF (``signoff run signoff/etsch_niu.toml -D flow=build/flow
-j 6 --record``, signoff 1.6d), ``make own-checks`` and ``make handoff``.
It started at 17:53 and ended at 20:48 (UTC). The layout took 9 minutes
and the sign-off 9,567 s. The target ended with exit 2, because the
sign-off failed on one goal. The own checks and the hand-off views passed.

The final DEF has the same MD5 sum as run F2 of ``runs/congestion_1.rst``
(``3530469d...``), built in another folder from the same flow. The
hand-off manifest names the repository as ``f1c5f7e-dirty``, because
``--record`` had rewritten ``runs/signoff.csv`` in the clone before the
views were built. That file is committed as written.

Sign-off
--------

::

    PASS  size, design, structure, bench, placement, coverage, grid, crossings,
          equiv, lvs, rtl, electrical, parasitics, slack, corners, power, ir,
          macros, gatesim, drc, mutants, exceptions, clocks, constrained, sdc,
          routing
    FAIL  goals        2 of 3 items passed
            fail bench_read_rate_b_pct: 98.8 (at least 99)
    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   frozen, antenna, rebuilt, levels, faults
    N/A   record       26 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL etsch_niu (not signed off): 26 passed; failed: goals

The lock check found no locked copy beside the clone, which stood outside
the usual checkout, and so judged nothing. In the project's working
checkout the same check passes on the same limits file
(``--only lock,design``, run after the pending row was added).

The only failure is port B's read rate in the workload run, 98.80% against
the 99% goal. ``runs/read_rate_b_1.rst`` traces it to port B's response
space, which admission waits on when a read with a long round trip holds
the oldest chunk. It is listed in ``signoff/pending``. The die-area goal
passes at 59,168.7 um2 (at most 59,300).

Timing per mode and corner
--------------------------

Worst slack of the sign-off's timing, in ps:

=====  ======  =======  =====  =================================================================
mode   corner  setup    hold   worst hold path
=====  ======  =======  =====  =================================================================
func   SS      +49.7    +23.6  ``u_tracker.head_set_entry_q[17]`` to ``u_release_b_write.follow_ready`` (SI)
func   TT      +198.8   +13.4  ``u_packetizer.packet_cut`` to ``u_packetizer.data_port`` (SI)
func   FF      +236.9   +4.6   ``u_admission.gr_addr[18]`` to ``u_port_a.u_unit.u_aw_queue.g_slot[1].value[30]`` (SI)
shift  SS      +6,742   +12.4  ``u_regs.access_ack`` to ``u_ring_node.u_ack_sync.stage1``
shift  TT      +7,013   +13.4  as func TT
shift  FF      +7,156   +4.6   as func FF
=====  ======  =======  =====  =================================================================

The functional worst setup path at SS runs from ``u_tracker.head_set_q[2]``
to a selector candidate register. The flow's own timing on the same layout
gave +37.7 ps setup at SS and +5.5 ps hold at FF.

Hold at FF is set by scan-chain hops: a flop's QN wired straight to the
next flop's SI, with no logic between them and the capture clock later
than the launch clock. Those paths are timed in both modes, since the scan
input's arc doesn't depend on ``scan_en``. Hold repair stops at its margin
(4 ps on placement parasitics and 6 ps on global routes in
``flow/hold.tcl``, 3 ps in the ECO rounds), which leaves 4.6 ps once the
final parasitics are extracted, on top of the 10 ps hold uncertainty of
the constraints. The worst paths at SS and TT are scan hops too, and in
shift mode at SS it is the ring's acknowledge synchronizer.

Other figures
-------------

================  ===================================  ==================================
item              result                               limit
================  ===================================  ==================================
slew              267.7 ps at SS (``rebuffer16384/A``)  320 ps
capacitance       14.06 fF at FF                       23.04 fF
IR drop           VDD 2.03%, VSS 2.78%                 3% per rail
power             159.6 mW, workload run at TT         recorded
cells             93,077 synthesized (93,257 with      234,000
                  buffers and ties)
coverage          lines 99.01%, branches 98.69%        90%
mutants           all 29 of 30, control 19 of 20       85%, 70%
DRC               125 of 621 windows, pass             the deck's sample
wire length       1,116,510 um                         recorded
================  ===================================  ==================================

The mutants check left survivor 31 (``u_tracker.head_set_entry_q[34]``
stuck at 1, port B write engine) and survivor 94 (the group 8 mask of the
port A write selector), see ``runs/write_head_wait_1.rst``. The rtl check
rests 148 of 97,521 compare points on 20,000 random cycles.

Own checks
----------

================================  =================================================
check                             result
================================  =================================================
scan shift                        16 of 16 chains, lengths 1,433 (clk_a), 881
                                  (clk_b), 2,234 or 2,235 (clk_core) and 152
                                  (clk_ring)
four-state reset                  5 of 5 cases pass
clock trees at SS                 clk_core 361.8 ps latest, 45.4 ps skew; clk_a
                                  343.6 / 19.6; clk_b 343.6 / 14.8
clock trees at FF                 clk_core 246.6 / 31.2; clk_a 232.9 / 15.4;
                                  clk_b 232.8 / 10.6
crossing skew                     26,675 pairs, worst 20.7 ps (SS), 25.3 ps (FF)
SLVT share                        8.7% of 116,841 cells
utilization                       61.8% (20,660 um2 cells and taps, 15,239 um2
                                  macros, core 58,118 um2)
floorplan rules                   pass
layout result                     setup +37.7 ps, hold +23.7 ps (SS), 0 router
                                  violations
================================  =================================================

Hand-off views
--------------

``build/flow/handoff/`` holds the GDS, DEF, database, LEF, Liberty at SS
and FF, both netlists, SPEF at SS and FF, both SDC files, the pin order,
the crossing-skew reports and the two check reports. From the log::

    hand-off LEF: VDD on 10 bumps, 30 strap pieces on M9
    hand-off LEF: VSS on 10 bumps, 40 strap pieces on M9
    hand-off model etsch_niu: 1826 ports (1064 inputs), 2854 arcs of the flat design, area 59168.746 um2 (outline), leakage 4.9849 mW
    hand-off model etsch_niu: every port, clock pin and arc is in the model
    view check passes: ports, directions and bus widths agree in every view
    0 ports in one view only or timed in one only, 0 interface figures over 5 ps: model comparison passes

The SS model's leakage is 4.98 mW and the FF model's 3.39 mW. Each model
has 22 hold arcs on ``ring_node_id`` that the flat design doesn't time.

Model against the flat layout (``model_comparison.txt``), worst port
slack of the model less that of the flat layout, ps:

======  ==========  ===========  ==========  ============  =============
corner  interface   input setup  input hold  output, late  output, early
======  ==========  ===========  ==========  ============  =============
SS      NoC         +2.0         +0.0        -0.6          -0.8
SS      port A      +0.8         +0.0        -0.7          -0.7
SS      port B      +1.7         +0.0        -0.6          -0.7
SS      ring        +0.2         +0.0        -0.2          -0.3
FF      NoC         +2.0         +0.0        -0.5          -0.3
FF      port A      +0.8         +0.0        -0.5          -0.3
FF      port B      +1.7         +0.0        -0.4          -0.3
FF      ring        +0.2         +0.0        -0.2          -0.0
======  ==========  ===========  ==========  ============  =============

Crossing skew, worst pairs at SS (``crossing_skew_SS.txt``)::

    launch   capture  at launch at capture     skew  result launch register -> capture register
    clk_a    clk_core     343.2     322.5    -20.7  pass   u_port_a.u_unit.b_taken$_SDFF_PP0_ -> u_port_a.u_unit.u_b_queue.read_ptr\[4\]$_DFF_P_
    clk_a    clk_core     343.2     322.6    -20.6  pass   u_port_a.u_unit.b_taken$_SDFF_PP0_ -> u_port_a.u_unit.u_b_queue.read_ptr\[3\]$_DFF_P_
    clk_a    clk_core     342.9     322.3    -20.6  pass   u_port_a.u_unit.u_w_skid.read_select$_SDFF_PP0_ -> u_port_a.u_unit.u_w_buffer.g_slot\[0\].value\[93\]$_DFF_P_

The first lines of the pin order::

    port,bus,bit,direction,edge,layer,position_um,group
    pa_arvalid,pa_arvalid,,input,north,M5,1.980,A AR
    pa_arready,pa_arready,,output,north,M5,2.172,A AR

Later commits
-------------

The commits after ``f1c5f7e`` add the test ``write_head_wait`` to the
bench run of seed 3 and a sentence to the specification, and records,
pictures and documents. The RTL, the constraints and the flow are those of
``f1c5f7e``. The bench and the goals were run again at the later commit on
the same layout (``--only bench,goals -D flow=...``, with the pending row)::

    PASS  bench        16 of 16 items passed, 237 s
    ERROR goals        1 of 3 items passed, 0 s
            error die_area_um2: this run measured no figure die_area_um2; ...
            fail bench_read_rate_b_pct: 98.8 (at least 99) [open: 98.80% in the workload run ...]
    SIGNOFF FAIL etsch_niu (not signed off): 1 passed; failed: goals

The bench passes with ``write_head_wait`` (11 core cycles), and the sign-off
takes the read-rate miss as open from the pending row. The die-area figure
comes from a layout check that this partial run left out, so its goal
errs here, while the whole run measured and passed it.

Not checked
-----------

- The new bench run of ``write_head_wait`` was not run on the netlists
  (gatesim) on this layout.
- The whole sign-off ran once, with one seed for its sampled DRC windows
  and mutants.
