Hold in shift mode and the ring clock
=====================================

In shift mode the tester clocks every register from the clk_core pin at
10 ns, and the ring clock mux passes clk_core to the 152 ring registers.
The layout stages had timed functional mode only. The first routed design
(final-1) was read in shift mode afterwards, with its own SPEF, and missed
hold at about 130 ends at SS and 160 at FF::

    SHIFTKIND SS register to D                   20 worst    -84.8  e.g. u_regs.access_ack$_DFF_P_/QN -> u_ring_node.u_ack_sync.stage1$_DFF_P_/D
    SHIFTKIND SS from port rst_ring_n             5 worst   -147.4  e.g. rst_ring_n -> u_clocks.u_sync_ring.stage1$_DFF_P_/D
    SHIFTKIND SS from port scan_in[15]            1 worst   -141.6  e.g. scan_in[15] -> u_ring_node.held_data[8]$_DFFE_PP_/SI

Every miss ended at a ring register, from a core register, a ring port or
the scan input of chain 15. The tree builder hangs the mux on a core leaf,
and the ring tree behind it adds about 130 ps, so in test mode the ring
registers were clocked about 100 ps after the core registers.

shift-1: the mux moved up the core tree
---------------------------------------

The mux's clk_core inputs were moved to the core tree net whose arrival
brought the ring registers to the core mean (clknet_3_0_0, 208.8 ps against
208.5). That net lies far from the mux on the west edge, and the branch
slowed its whole subtree: clk_core skew rose from 48.5 to 55.7 ps at SS,
hold at FF got worse, and the repair there then cost SS setup 83 ps on the
NoC response inputs. It was taken back.

shift-2: delay cells from the trunk
-----------------------------------

The mux's clk_core inputs are now fed from the trunk net next to the clock
pin, through delay cells beside the mux, chosen one at a time until the
arrival comes within 10 ps of its target. A branch of the trunk delays every
register alike::

    CTS ring mux _096216_: clk_core at 201.7 ps after 3 delay cells, target 208.5 ps

Hold is then also repaired in shift mode on the global routes, at SS and
at FF. With the usual 6 ps margin on every end, the FF session put 3,227
cells on functional paths that met hold, and routed SS setup fell to
-112.5 ps. Repairing only the ends that miss took 4 cells at SS and 66 at
FF.

+-----------------------------------+-----------+-----------+-----------+
| routed, extracted                 | final-1   | shift-1   | shift-2   |
+===================================+===========+===========+===========+
| shift hold misses, SS / FF        | 130 / 160 | not read  | 1 / 1     |
+-----------------------------------+-----------+-----------+-----------+
| clk_core skew SS, ps              | 48.5      | 55.7      | 47.8      |
+-----------------------------------+-----------+-----------+-----------+
| functional setup WNS SS, ps       | +24.7     | -83.0     | +10.7     |
+-----------------------------------+-----------+-----------+-----------+
| functional hold FF, ps            | +5.3      | +4.7      | +4.8      |
+-----------------------------------+-----------+-----------+-----------+

The one miss left at each corner is a clock gating check that STA infers at
the ring clock mux, with the clk_ring port as data (-4.93 ns). No cell can
mend it. It comes from the shift-mode constraints, which give clk_ring an
input delay on clk_shift. The constraints should either leave clk_ring out
of the input delays in that mode or disable the gating check on the mux,
with a written reason.

Not checked
-----------

The shift-mode timing rests on the flow's extraction. Capture mode (test
mode with scan_en low) has no constraints yet and was not timed.
