Trial clock tree on the first floorplan
=======================================

The core tree's insertion budget (380 ps from the corner pin, 450 ps for the
divided trees) was found tight by the design review. We built one tree with
the tree builder's own settings on the placement at 166 entries (commit
``0f4db04``, see the placement record), to measure how far a tree that
follows no plan lands from the budget. The run was a scratch script outside
the flow: placed database, ``clock_tree_synthesis -max_skew 60``, clocks
propagated and the constraints read again with the tree marked as built.

::

    [INFO CTS-0099]  Sinks 23135
    [INFO CTS-0100]  Leaf buffers 1193
    [INFO CTS-0102]  Path depth 9 - 12
    [INFO CTS-0901]  Latency 456.5 - 485.9 ps, skew 29.3 ps, largest slew at a register 38.7 ps, wire 53137 um
    [WARNING CTS-0927] clk_core reaches a clock gate or divider 288.9 ps before its last register.

========  =====================  ====================  ===========
Clock     Insertion, early (ps)  Insertion, late (ps)  Budget (ps)
========  =====================  ====================  ===========
clk_core  400.6                  510.2                 380
clk_a     403.7                  509.9                 450
clk_b     406.4                  507.8                 450
========  =====================  ====================  ===========

Early and late carry the 5% derates. The skew between registers read 110 ps
for ``clk_core`` and 101 to 106 ps for the divided clocks, against 60 ps.
With the tree, setup slack fell to -322 ps at the enables of port A's W
buffer clock gates. Hold missed by up to 192 ps at the ring node's registers
from the ring input pins, 97 ps at port A's and 89 ps at port B's input skid
registers, and 52 ps at the NoC response register.

The flow's stop of ``clk_core`` at the ring clock mux, as first written,
looked for a gate on both clock pins' nets and found none once the tree had
put buffers on the ``clk_core`` net. The ring registers then carried both
clocks again (a -10.2 ns ring crossing and -325 ps into the error counters).
Stopping ``clk_core`` at each gate on the ``clk_ring`` pin's net, which this
tree left alone, the error counters met with 128 ps; the flow now finds the
mux through any buffers on that net.

What follows for the clock tree
-------------------------------

- The builder's tree from the south-west pin is 9 to 12 buffers deep and
  misses the core budget by 76 to 106 ps before derates. The planned trunk
  (one wire on M7 from the pin to the middle of the register mass, with the
  divider gates and the core root there) is needed, not a tuning of the
  stock tree.
- The builder reaches the clock gates up to 289 ps ahead of their
  registers, which is where the misses at the gate enables come from.
- The ring clock mux must be built from fixed cells in the RTL before the
  tree is built (see the record on the ring clock).

Not checked
-----------

The tree was not routed and wires are estimated from placement. Where the
builder put the SRAM clock pins was not looked at. Only the slow corner was
timed.
