Etsch-NIU integration notes
===========================

The Etsch-NIU is delivered as one flat hard block on ASAP7.
The chip places four instances, one per accelerator cluster, which differ only in the strap ``ring_node_id``.
Signals use M2 to M7 inside the block (M1 carries the rails), and M8 and M9 carry its power only.
The outline is wider east-west, at about 1.2:1.
It was fixed from the routed area at RTL freeze: the die is 269.136 x 224.640 um (60,459 um2) around a 266.976 x 222.480 um core, as the specification (Floorplan) gives.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
   * - north
     - port A (``pa_*``)
     - 710
   * - west
     - port B (``pb_*``)
     - 434
   * - west
     - register ring (``ring_*``), ``clk_ring``, ``rst_ring_n``
     - 74
   * - east
     - NoC request and response (``noc_*``)
     - 569
   * - south-west corner
     - ``clk_core``, ``div_rst_n``, ``rst_core_n``, ``rst_a_n``, ``rst_b_n``, ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 39

The pin order is delivered with the block.
Every port has a register at the boundary on its own clock, so the outside paths see a flop and a buffer.

Clocking
--------

- ``clk_core`` (1.05 GHz) enters at the south-west corner from the SoC clock spine.
  The block's insertion delay is measured from that pin (at most 380 ps for ``clk_core`` and 450 ps for the divided clocks).
  The spine's delay up to the pin is the chip's.
- ``clk_a`` (525 MHz) and ``clk_b`` (262.5 MHz) are generated inside the block by clock gates on ``clk_core``.
  They are started by ``div_rst_n`` from the SoC clock controller.
  The initiators on ports A and B (the accelerator cluster and the safety-island DMA) must clock their AXI interfaces from their own copies, made by the same divider rule from the same ``clk_core`` and ``div_rst_n``, so that all copies stay in phase.
  With E0 the first ``clk_core`` edge that samples ``div_rst_n`` high, ``clk_a`` rises at E0 + 2, E0 + 4 and so on, and ``clk_b`` at E0 + 4, E0 + 8 and so on.
  When ``div_rst_n`` falls, both run on up to and including the next ``clk_b`` edge, and the copies must stop at the same edge (the interface specification, Clock phase).
- ``div_rst_n`` must be synchronous to ``clk_core``.
  It is registered once inside the block, with no synchronizer, and is timed with a 430 ps outside budget.
- ``clk_ring`` (50 MHz) comes from the register ring and is asynchronous to the other clocks.
- Port budgets count from the mean clock arrival at the block's port registers.
  The chip must keep the clock insertion of the neighbours' registers on each interface close to the block's.

.. list-table:: Outside budgets, in and out
   :header-rows: 1

   * - Interface
     - Clock
     - Budget
   * - NoC, ``div_rst_n``
     - ``clk_core``
     - 430 ps
   * - port A
     - ``clk_a``
     - 760 ps
   * - port B
     - ``clk_b``
     - 1.9 ns
   * - register ring
     - ``clk_ring``
     - 10 ns

Inputs are timed with a ``BUFx4_ASAP7_75t_R`` driver and outputs with a 10 fF load.
Hold is checked with an outside delay of 0 ps.

Reset sequencing
----------------

- Every reset pin is synchronized on its domain's clock, for both edges.
  A reset must stay low for at least four cycles of its domain's clock with that clock running.
  While ``div_rst_n`` is low, the divided clocks are stopped, so a port reset must be held until four port cycles after ``div_rst_n`` has risen.
- At power-up, hold every reset low with ``clk_core`` running, then release ``div_rst_n`` and ``rst_core_n`` in either order.
  Release the port resets last, with their initiators, once the rule above allows.
  The ports then open as after a port reset alone (the interface specification, Resets).
- Transactions outstanding at a core reset get no response.
  The initiators of both ports must therefore be reset with the core.
- Transactions outstanding at a port reset get no response, so that port's initiator must be reset with it.
  The other port goes on.
- ``div_rst_n`` acts on both ports as a port reset.
  It should be asserted only at start-up or together with both port resets and their initiators.
- A core reset can cut a write packet on the NoC request link after its header.
  The NoC's ingress for this block must discard a packet that is cut off, or be reset with the block.
- After a core reset the block sends nothing until the NoC has been quiet towards it for 1,024 core cycles (the quiet window).
  The NoC must go on delivering the responses still owed to the block, and never pause them for 1,024 cycles or more.
- The ring reset ``rst_ring_n`` should reset the whole ring and its controller at once.
  A ring reset of one node alone loses any access in progress there.

NoC
---

The block relies on the NoC for the following.

- Requests of one source to one address are delivered in the order sent.
  Same-ID writes to one address take effect in order only because of this.
- A write is answered only once it has taken effect, so that a read issued after its B response sees it.
- The NoC returns exactly one response per read beat and one per write packet, with the tag, beat or packet index and kind of the request, at most one response per core cycle.
  The block does not check beat and packet indices, and the outcome of a repeated or out-of-range response is undefined.
  The response link has no ready, and the block never holds a response back.
- Responses reach this instance by the source node in header bits [16:11], which is ``ring_node_id``.
- The NoC computes beat addresses from the header (address, length, size, burst and packet index).
- One credit pulse on ``noc_req_credit`` is returned per flit, at most one per core cycle.
  The block holds 16 credits after a core reset, so the credits of flits sent before the reset must all be back before its quiet window ends.
- Full rate on both ports needs a credit loop of at most 21 core cycles and, at 416 tracker entries, a round trip of at most 500 core cycles.
  Longer loops or round trips lower the rate and never break function.

Register ring
-------------

- The ring controller keeps at most one access outstanding on the whole ring.
  A node answers in a cycle with no word to forward, and the rule keeps its response frame from meeting another frame.
- A node forwards a word one ring cycle after it arrives.
- ``ring_node_id`` is a static strap, unique on the ring, and also names the instance as NoC source node.
  The four instances differ only in it.

Scan
----

- Full scan in 16 chains, from ``scan_in[15:0]`` to ``scan_out[15:0]`` at the south-west corner.
  The chains are inserted in layout, so in the RTL ``scan_in`` is unread and ``scan_out`` is tied low.
- Shift runs at 100 MHz on the ``clk_core`` pin with ``test_mode`` and ``scan_en`` high.
  The divider gates pass every edge, the ring domain runs on ``clk_core``, and the reset synchronizers are bypassed, so the test controller drives the resets directly.
- The flops are QN-only, so each chain inverts.
- ``test_mode`` is static, and ``scan_en`` is timed to the shift clock.
- In shift mode the tester drives and samples every port on the shift clock with 2 ns of the 10 ns period outside the block, on each side.

Power
-----

- One supply pair, VDD and VSS, with no power domains.
- The block is fed from the SoC bump array over it.
  VDD and VSS bumps alternate at a 50 um pitch, and each lands on the block's M9 straps.
  The straps run north-south, 1.5 um wide, each net's at a 5 um pitch with VDD and VSS 2.5 um apart; with bump centres at 25 um plus multiples of 50 um from the die's south-west corner, each 16 um pad lies over three (VDD) or four (VSS) straps of its own net.
  Over the current core that is about 20 bumps, half of them VDD (estimate).
- The block's static IR drop is at most 3% per rail, from the M9 landing to the cells, with the macro powers of the specification and the sustained workload.
  Drops add across levels, so the chip's own drop above the landing (bumps, package and any chip metal in between) comes on top and must fit the chip's own share of its budget.

Hand-off
--------

``make`` builds the hand-off views from the repository.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - full layout, macros merged
   * - LEF
     - abstract with outline, pins and blockages on M1 to M9
   * - Liberty
     - boundary timing at the slow, typical and fast corners
   * - netlist
     - final Verilog netlist, scan chains included
   * - SPEF
     - parasitics extracted from the final layout
   * - SDC
     - one per mode, ``func`` and ``shift``
   * - database
     - the signed-off layout database
   * - pin order
     - edge and order of every pin
   * - crossing skew
     - core-to-A and core-to-B skew at every crossing register pair, at both corners

Until sign-off passes, the views come from the best routed database and are marked as not signed off.
