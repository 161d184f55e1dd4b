Clock gating and the full flow at 416 entries
=============================================

Synthesis at 416 entries gave 115,100 cells at ``cace184``, because every
register that holds its value had a hold multiplexer (ASAP7 has no flop with
an enable) and an inverter after its QN output. We let synthesis infer ICGx1
clock gates for registers that share an enable over four bits or more, and
had the scan swap join their test enables, which synthesis ties low, to
``scan_en``. Synthesis then gave 93,205 cells and 31,515 flops, and the
scan swap joined 2,993 gates.

The first run to GDS (``final-416-cg-1``) met setup on the core, A and B
clocks after routing, but failed by 122.6 ps on one path from ``scan_in[15]``
into the first flop of the ring domain's chain. The functional constraints
gave ``scan_in`` a 430 ps input delay on the core clock, although the pins
reach only scan inputs, which take their functional data while ``scan_en`` is
low. We bounded ``scan_in`` at one shift period in the functional mode (a
maximum delay, since the ring chain makes it a crossing) and held the ring
clock pin low by case analysis in shift mode, where it had met the shift
clock at the ring clock mux and given a clock gating check of -4,963 ps.

::

    STAGE final wns_ps=31.3 tns_ps=0.0 hold_ps=23.5 instances=132057
          utilization=0.643 core_um2=57219 slvt_share=0.076
    FINAL router violations 0, antenna violations 0
    STAGE final_func_ff wns_ps=202.2 tns_ps=0.0 hold_ps=5.1
    STAGE final_shift_ff wns_ps=7171.8 tns_ps=0.0 hold_ps=-12.6

===========================  ================  ================  ================
Figure                       final-416-cg-1    final-416-cg-2    final-416-cg-3
===========================  ================  ================  ================
setup at SS, clk_core (ps)   28.5              11.9              31.3
setup at SS, clk_a (ps)      72.0              87.4              57.6
setup at SS, clk_b (ps)      51.6              83.7              63.9
setup at SS, clk_ring (ps)   -122.6            703.1             702.3
hold, functional, FF (ps)    4.0               5.6               5.1
hold, shift, SS (ps)         -4,975.2          -5.1              1.9
hold, shift, FF (ps)         -4,927.0          3.8               -12.6
router violations            0                 0                 0
clk_core insertion, SS (ps)  385.6 to 459.2    328.0 to 386.1    327.6 to 385.5
clk_core skew, SS (ps)       73.6              58.0              57.9
utilization                  65.0%             64.2%             64.3%
===========================  ================  ================  ================

Run ``final-416-cg-2`` had the scan_in bound as a false path, which the
early constraint check rejects for a crossing; ``final-416-cg-3`` is the
same flow with the maximum delay that the constraints now hold, at commit
``8717787``, and the figures in the README come from it.

The clock figures come from ``flow/report_clocks.tcl`` on the routed
database with its SPEF. In ``final-416-cg-3`` the core tree reads 212.6 to
245.5 ps at FF with 32.9 ps of skew, and every core-to-A and core-to-B
register pair (26,675) lies within 34.4 ps at SS and 21.1 ps at FF
(``flow/report_crossing_skew.tcl``). The scan shift simulation passed 16 of
16 chains on its final netlist, and the equivalence proof passed on the
placed netlist of this flow (44 s) and on the final netlist of a copy of
the flow with the same RTL (51 s). The flow takes 6 minutes from synthesis
to GDS on 8 threads.

Still open after ``final-416-cg-3``:

- clk_core insertion at SS is 5.5 ps over the 380 ps limit.
- Shift-mode hold at FF misses by 12.6 ps; the hold session repaired it at
  global route, and routing moved it back.
- Utilization is 64.3% against 62%. The outline comes from the synthesized
  area with 25% allowance; the routed cells took 21,541 um2, so at RTL
  freeze the core becomes about 59,300 um2 (267 x 222 um).
- Sign-off itself has not been run on this layout.
