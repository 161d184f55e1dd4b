Etsch-NIU integration notes
===========================

The Etsch-NIU bridges the AXI4 ports of one accelerator cluster (port A) and of the safety-island DMA (port B) to the SoC's credited NoC.
It is one flat hard block on ASAP7 with 25 SRAM and register file macros, clocked at 1.05 GHz from the SoC clock spine.
The chip places four instances, one per cluster, and they differ only in the strap ``ring_node_id``.
What the ports and registers do is given in the interface specification, and the design itself in the specification.

Block and outline
-----------------

The outline is fixed by ``flow/settings.tcl``:

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - die
     - 266.274 x 222.210 um (59,169 um2)
   * - core
     - 264.114 x 220.050 um (4,891 sites by 815 rows, 1.20:1)
   * - core to die
     - 1.08 um on every side

The block is wider east-west.
Port A's 20 buffer macros stand in two rows across the middle and north, port B's two macros below them at the west end, and the three tracker macros in the south middle.
Signals are routed on M2 to M7, and M8 and M9 carry power only.
Signal pins are on M5 on the north and south edges and on M4 on the east and west edges.

Layout run ``signoff-7`` is the layout of the committed flow and the RTL of commit ``22b4701``, built from a clean checkout with an empty build folder (final DEF MD5 ``6aa40156``), and its sign-off run ends in SIGNOFF PASS (run record "Layout and sign-off of full-rate reads and the scan order").
The flow's own timing, the project's own checks and the whole sign-off on it give the following.

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout run ``signoff-7``
   * - utilization (cells, taps and macros over the core)
     - 62.2%
   * - worst setup slack, functional mode, SS (flow's own timing)
     - +17.1 ps
   * - worst hold slack, functional mode, FF (flow's own timing)
     - +6.3 ps
   * - worst setup slack, functional mode, SS, TT and FF (sign-off timing)
     - +31.6, +186.4, +248.0 ps
   * - worst hold slack, functional mode, SS, TT and FF (sign-off timing)
     - +21.5, +11.9, +6.1 ps
   * - worst hold slack, shift mode, SS, TT and FF (sign-off timing)
     - +20.4, +11.9, +6.1 ps

Hand-off views
--------------

The views are built from a flow's final database by ``make handoff``, after ``make gds`` has built the layout.
All of them go into one folder, ``build/flow/handoff``.
The release run (``make signoff``) builds them as its last step, after the sign-off and the own checks.
``manifest.txt`` in the folder names the layout folder and the repository version and lists a SHA-256 sum for every file.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Content and how it is made
   * - ``etsch_niu.gds``
     - The final GDS of the flow, with the standard cell layouts merged in.
       The kit has no layout for the SRAM and register file macros, so they stay empty cells.
   * - ``etsch_niu.def``, ``etsch_niu.odb``
     - The final DEF and database of the router.
   * - ``etsch_niu.lef``
     - Abstract written from the final database.
       Signal pins stand at the edges as in the pin order table.
       The ``VDD`` and ``VSS`` pins are the M9 strap pieces under the bump pads (see `Power`_).
       Obstructions cover the whole outline on M1 to M8 and the rest of the M9 straps, so the chip routes nothing across the block.
   * - ``etsch_niu_SS.lib``, ``etsch_niu_FF.lib``
     - Timing models in functional mode, one per corner (see below).
   * - ``etsch_niu.v``
     - The final netlist, scan chains included.
   * - ``etsch_niu.pg.v``
     - The same netlist with ``VDD`` and ``VSS`` ports and supply connections, without fillers.
   * - ``etsch_niu_SS.spef``, ``etsch_niu_FF.spef``
     - Parasitics of the final layout.
       The kit has one set of extraction rules, so both files hold the same extraction.
   * - ``etsch_niu_func.sdc``, ``etsch_niu_shift.sdc``
     - The block's constraints of both modes, as committed.
   * - ``pin_order.csv``
     - The committed pin order table (see `Pin order`_).
   * - ``crossing_skew_SS.txt``, ``crossing_skew_FF.txt``
     - Clock skew at every core-to-A and core-to-B crossing register pair, per pair.
   * - ``crossing_skew_summary.txt``
     - The totals of both reports, per direction and corner.
   * - ``view_check.txt``
     - The check of the views against each other.
   * - ``model_comparison.txt``
     - The timing models against the flat layout.

Each Liberty model is written in a session of its own, because with both corners loaded a generated clock's latency mixes them and the fast model can take slow clock-to-output times.
The session reads the final database, the cell and macro libraries of its corner and the flow's SPEF.
The functional constraints are read with the clocks propagated and without ``set_driving_cell``, since the driver at the clock port would otherwise go into every arc.
The model's area is the outline's, and its leakage is the total of the same session's power report.
A check then holds the model to the flat design and fails if any port, clock pin or arc that the flat design times is missing.

The models have clock pins for ``clk_core`` and ``clk_ring`` only.
Because ``clk_a`` and ``clk_b`` are made inside the block, the checks and arcs of port A and port B stand against ``clk_core``, and they include the divider gate and tree delay from that pin.
The chip's constraints must time those ports at the ``clk_a`` and ``clk_b`` edges of the neighbours' copies (see `Divider reset`_).

The view check compares the netlist, the netlist with supplies, the LEF and both models.
It fails unless ports, directions and bus widths agree in every view, every LEF signal pin touches one edge only, the supply pins are on M9 alone, and every pin is on the edge and layer that the pin order table gives.
On layout run ``signoff-7`` it passes.

The model comparison times every port twice at each corner, once with the model in a wrapper and once with the flat layout and its SPEF.
Both sessions use the same clocks, derates, 20 ps input transition and 10 fF load, and every port but the ring's is timed on ``clk_core`` so that both take the same edges.
The worst difference of port slack is reported per interface for input setup, input hold, late output and early output.
A difference above 5 ps, half the hold uncertainty, fails.
On layout run ``signoff-7`` the worst difference is +2.0 ps at SS and at FF (NoC and port B input setup, the model optimistic), and every interface passes.

Figures on typical macro models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM and register file macros have one timing view, at the typical corner, which is reused at SS and FF with a derate of 10% either way in the constraints.
The following figures therefore rest on it and are estimates:

- setup and hold slack of every path into or out of a macro, in the flow's timing and in the sign-off's
- the 50 ps by which the SRAM clock pins lead the registers that feed them, set from the macros' typical hold time
- the leakage in both Liberty models, which includes the macros' typical leakage

The port arcs of the models start or end at the boundary registers and pass through no macro.
The clock tree and crossing-skew figures are arrivals of the built tree, and the IR drop uses the macro powers of the specification, so these do not rest on the macro timing views.

Pin order
---------

The pin order is the committed table ``flow/pin_order.csv``, generated by ``scripts/pin_order.py`` from the port list of the top level.
The flow places every pin from it, and the floorplan rules fail a layout whose pins leave their edge or position.
It has one row per pin bit (1,826 rows) and these columns:

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``port``
     - pin name, with the bit index for a bus
   * - ``bus``, ``bit``
     - bus name and bit, the bit empty for a single pin
   * - ``direction``
     - ``input`` or ``output``
   * - ``edge``
     - ``north``, ``east``, ``south`` or ``west``
   * - ``layer``
     - M5 on the north and south edges, M4 on the east and west edges
   * - ``position_um``
     - position along the edge from the die's west end (north and south) or south end (east and west), on the layer's tracks (0.012 um offset, 0.048 um pitch)
   * - ``group``
     - the channel or group of the pin

Within a group the pins follow the order of the top level's port list, each bus from bit 0 up.
The groups stand as follows, listed by rising position on each edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Group
     - Pins
     - Position (um)
     - Pitch (um)
   * - north
     - port A AR
     - 72
     - 1.980 to 15.612
     - 0.192
   * - north
     - port A AW
     - 72
     - 17.004 to 30.636
     - 0.192
   * - north
     - port A B
     - 9
     - 31.980 to 33.516
     - 0.192
   * - north
     - port A R
     - 266
     - 36.012 to 137.772
     - 0.384
   * - north
     - port A W
     - 291
     - 144.012 to 255.372
     - 0.384
   * - east
     - NoC response (``noc_rsp_*``)
     - 277
     - 18.012 to 97.500
     - 0.288
   * - east
     - NoC request (``noc_req_*``)
     - 292
     - 99.996 to 184.668
     - 0.288
   * - west
     - port B R
     - 137
     - 9.996 to 62.220
     - 0.384
   * - west
     - port B B
     - 8
     - 66.012 to 67.356
     - 0.192
   * - west
     - register ring (``ring_*``, ``clk_ring``, ``rst_ring_n``)
     - 74
     - 84.012 to 98.028
     - 0.192
   * - west
     - port B AR
     - 71
     - 109.980 to 123.420
     - 0.192
   * - west
     - port B AW
     - 71
     - 126.012 to 139.452
     - 0.192
   * - west
     - port B W
     - 147
     - 159.996 to 216.060
     - 0.384
   * - south
     - ``clk_core``
     - 1
     - 0.060
     -
   * - south
     - ``div_rst_n``, ``rst_core_n``, ``rst_a_n``, ``rst_b_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 38
     - 1.980 to 23.292
     - 0.576

The edges carry 710 pins on the north, 569 on the east, 508 on the west (434 of port B and 74 of the ring) and 39 on the south.
The register ring group contains ``ring_node_id``.
In the NoC request group, ``noc_req_valid``, ``noc_req_head``, ``noc_req_tail`` and ``noc_req_credit`` come first, at the south end of the group.
Their registers sit with the admission loop in the west half of the block, and the credit enters that loop in the same cycle.

The neighbours must bring their signals to these edges, layers and positions, with the block placed as built.
Port A's cluster faces the north edge, the NoC's interface the east edge, and the DMA and the register ring the west edge.
The four instances share one table.

Clock entry
-----------

``clk_core`` enters on the south edge 0.060 um from the south-west corner, where the SoC clock spine must end.
From the pin a trunk on M7 runs to the centre of the register mass, where the core tree and the two divider gates start.
``clk_a`` and ``clk_b`` are generated clocks on the outputs of those gates, so their insertion contains the gate delay.
``clk_ring`` enters on the west edge with the ring pins and is asynchronous to the other clocks.

The block's constraints set no clock latency, neither source nor network.
Clocks are ideal until the tree is built and are propagated from the pins afterwards.
Insertion is therefore measured from the corner pin, and the spine's delay up to that pin belongs to the chip.

The port budgets count from the mean arrival of the port's clock at the block's registers on that clock.
The constraints set each outside delay against the register whose arrival is nearest that mean.
The chip must therefore clock the neighbours' registers on each interface at the block's mean arrival of the same clock, counted from the same spine edge, and any difference comes out of the outside budget.

.. list-table:: Clock trees on layout run ``signoff-7``, registers only, from the ``clk_core`` pin
   :header-rows: 1

   * - Clock
     - Corner
     - Latest arrival
     - Skew
     - Limits (insertion, skew)
   * - ``clk_core``
     - SS
     - 334.8 ps
     - 52.2 ps
     - 380 ps, 60 ps
   * - ``clk_a``
     - SS
     - 316.5 ps
     - 24.2 ps
     - 450 ps, 60 ps
   * - ``clk_b``
     - SS
     - 319.0 ps
     - 29.3 ps
     - 450 ps, 60 ps
   * - ``clk_core``
     - FF
     - 230.3 ps
     - 41.2 ps
     - 380 ps, 60 ps

All paths among ``clk_core``, ``clk_a`` and ``clk_b`` are timed, and each ratio crossing has one core period.
Layout run ``signoff-7`` has 26,657 core-to-A and core-to-B crossing register pairs, with a worst skew of 37.5 ps at SS and 28.9 ps at FF against the 60 ps limit.
The hand-off's crossing-skew reports list every pair.

Divider reset
-------------

``div_rst_n`` comes from the SoC clock controller and must be synchronous to ``clk_core``.
It is registered once in the block, with no synchronizer, and is timed with a 430 ps outside budget.
The registered copy clears the divider's phase counter, whose decodes enable the two divider gates.

With E0 the first ``clk_core`` edge that samples ``div_rst_n`` high, ``clk_a`` rises at E0 + 2, E0 + 4 and so on, and ``clk_b`` at E0 + 4, E0 + 8 and so on.
When ``div_rst_n`` is sampled low, both clocks run on up to and including the next ``clk_b`` edge and then stop.
The full rule is given in the interface specification, Clock phase.

The cluster on port A and the DMA on port B clock their AXI interfaces from their own copies of ``clk_a`` and ``clk_b``, made from the same ``clk_core`` and ``div_rst_n`` by the same rule.
The chip must bring one ``div_rst_n`` to all four instances and to every neighbour's divider within the same core cycle.
All copies then start at the same E0 and stop at the same edge, so the four instances and their neighbours stay in phase.

- ``div_rst_n`` must stay low for at least four core cycles.
- ``div_rst_n`` acts on both ports as a port reset, and transactions outstanding on either port may be partly answered or not at all.
  It should be asserted only at start-up, or together with both port resets and their initiators' resets.

Reset order at power-up
-----------------------

``rst_core_n``, ``rst_a_n``, ``rst_b_n`` and ``rst_ring_n`` are active low, and each passes a two-stage synchronizer on its domain's clock, for both edges.
A reset must stay low for at least four cycles of its domain's clock with that clock running.
While ``div_rst_n`` is low the divided clocks are stopped, so a port reset must be held until four port cycles after ``div_rst_n`` has risen.

At power-up ``rst_core_n`` must stay low for at least 16 cycles of a running ``clk_core``, and longer where step 2 below asks, and the NoC's ingress from the block must be held in reset, taking no flit and returning no credit, until ``rst_core_n`` rises.
The packetizer's beat counter powers up at any value, and the core reset does not clear a busy count, because a packet whose header is on the link must be finished across a reset.
The block can therefore send up to 15 data flits without a header or credits, one a cycle from the first ``clk_core`` edge, and no logic in the block can tell them from a packet that is really open.

At power-up the chip must:

#. Run ``clk_core`` and ``clk_ring``, and hold ``rst_core_n``, ``rst_a_n``, ``rst_b_n``, ``rst_ring_n`` and ``div_rst_n`` low, with ``test_mode`` and ``scan_en`` low.
#. Release ``div_rst_n`` and ``rst_core_n``, in either order, ``rst_core_n`` only once ``rst_ring_n`` has been low for four cycles of a running ``clk_ring``.
   The ring node's request to the registers powers up at any value and only the ring reset clears it, so a core reset that ends earlier can take it as a register access.
#. Release ``rst_a_n`` and ``rst_b_n`` last, together with the resets of their initiators, once the rule above allows.
#. Release ``rst_ring_n`` together with the rest of the ring and its controller.

The ports then open as after a port reset alone (the interface specification, Resets).
Once ``rst_core_n`` has risen, nothing is sent on the NoC until the quiet window has ended, at least 1,024 core cycles without a NoC response.
Requests are accepted at the ports meanwhile and wait, and register accesses work.

In operation the following hold.

- Transactions outstanding at a core reset get no response, so the initiators of both ports must be reset with the core.
- Transactions outstanding at a port reset get no response, so that port's initiator must be reset with it.
  The other port goes on.
- A ring reset of one node alone loses any access in progress there, so ``rst_ring_n`` should reset the whole ring and its controller at once.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, and no power domains.
It is fed from the SoC bump array over it, and each bump lands on the block's M9 straps.

The grid has rails on M1 and M2, straps on M5 and M6 that also cross the macros' M4 supply pins, and straps on M7, M8 and M9.
The M8 and M9 straps are 1.5 um wide and stand every 5 um for each net, with ``VDD`` and ``VSS`` straps 2.5 um apart.
The M9 straps run north-south.

The bumps stand at a 50 um pitch with 16 um pads, ``VDD`` and ``VSS`` alternating in both directions.
Their centres lie at 25 um plus multiples of 50 um from the die's south-west corner, which over this die gives 20 bumps, 10 of each net.
Each ``VDD`` pad lies over three ``VDD`` straps and each ``VSS`` pad over four ``VSS`` straps.
The sign-off configuration feeds each rail at three points along every strap under a pad of its net, 90 points for ``VDD`` and 120 for ``VSS``.
The LEF's supply pins are the same strap pieces under the pads.
The block must be placed so that the SoC's bump centres fall on these points, since otherwise neither the LEF pins nor the IR-drop figure hold.
The grid was sized for this bump pattern (run record "Static IR drop on the bump-fed grid").

The static IR drop of the block is limited to 3% of the 0.7 V supply per rail, from the M9 landing to the cells.
The figure assumes ideal sources at the feed points above, the macro powers of the specification (2.0 mW per 256x64, 1.2 mW per 256x32, 3.0 mW per 256x128 and 1.5 mW per 128x64 macro) and the cells' power on the sustained workload.
On layout run ``signoff-7`` the sign-off's static analysis gives 2.04% on ``VDD`` and 2.76% on ``VSS``.
Drops add across levels, so the chip's own drop above the landing (bumps, package and any chip metal in between) comes on top and must fit the chip's share of its budget.

Scan
----

The block has full scan in 16 chains, and chain i runs from ``scan_in[i]`` to ``scan_out[i]`` at the south-west corner.
The chains are stitched after placement, so in the RTL ``scan_in`` is unread and ``scan_out`` is tied low.
Each chain stays within one clock tree.
Once the tree is built, each chain's inner flops are ordered again by leaf clock net, so that most shift hops stay within one leaf and need no hold cells.
The flops are QN-only, so every chain inverts.

Shift runs at 100 MHz on the ``clk_core`` pin with ``test_mode`` and ``scan_en`` high.
In test mode the divider gates pass every edge, the ring domain runs on ``clk_core`` through the ring clock mux, and the reset synchronizers are bypassed, so the test controller drives the resets directly.
The tester must hold ``clk_ring`` low in test mode, since the shift constraints assume it.
``test_mode`` is static, and ``scan_en`` is timed to the shift clock.

The chain lengths below are those that the own scan shift check simulated on the netlist of layout run ``signoff-7``.
They change with every netlist.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock tree
     - Flops per chain
   * - 0
     - ``clk_a``
     - 1,433
   * - 1
     - ``clk_b``
     - 881
   * - 2, 5, 8, 11
     - ``clk_core``
     - 2,238
   * - 3, 4, 6, 7, 9, 10, 12, 13, 14
     - ``clk_core``
     - 2,239
   * - 15
     - ``clk_ring``
     - 152

Port budgets
------------

Every AXI, NoC and ring port has a register at the boundary on its own clock.
The block's constraints assume the outside budgets below of the SoC, in and out alike, counted from the mean register arrival described under `Clock entry`_.
The minimum outside delay is 0 ps everywhere, so the block meets hold at its ports without any delay outside.
Every input is timed with a ``BUFx4_ASAP7_75t_R`` driver and every output with a 10 fF load, and a weaker driver or a larger load at the pin comes out of the chip's share.

.. list-table:: Functional mode
   :header-rows: 1
   :widths: 30 14 14 42

   * - Interface
     - Clock
     - Period
     - Outside budget
   * - NoC request and response (``noc_*``, east)
     - ``clk_core``
     - 952 ps
     - 430 ps
   * - ``div_rst_n``
     - ``clk_core``
     - 952 ps
     - 430 ps
   * - port A (``pa_*``, north)
     - ``clk_a``
     - 1,904 ps
     - 760 ps
   * - port B (``pb_*``, west)
     - ``clk_b``
     - 3,808 ps
     - 1.9 ns
   * - register ring (``ring_*``, west)
     - ``clk_ring``
     - 20 ns
     - 10 ns
   * - ``rst_core_n``, ``rst_a_n``, ``rst_b_n``, ``rst_ring_n``
     - asynchronous
     -
     - pin to the first synchronizer stage within 952 ps, no hold check
   * - ``ring_node_id``
     - static
     -
     - 10,952 ps to the core registers, no hold check
   * - ``scan_in``
     - ``clk_core``
     -
     - 430 ps, bounded at 10 ns, no hold check
   * - ``scan_out``
     -
     -
     - not timed in functional mode
   * - ``test_mode``, ``scan_en``
     -
     -
     - held at 0

In shift mode one clock, ``clk_shift`` (10 ns), runs on the ``clk_core`` pin.
The tester drives and samples every port on it with 2 ns of the period outside the block on each side.

NoC
---

The block relies on the NoC for the following.

- Requests of one source to one address are delivered in the order sent.
  Same-ID writes to one address take effect in order only because of this.
- A write is answered only once it has taken effect, so that a read issued after its B response sees it.
- The NoC returns exactly one response per read beat and one per write packet, with the tag, the beat or packet index and the kind of the request, at most one response per core cycle.
  The block does not check beat and packet indices, and the outcome of a repeated or out-of-range response is undefined.
- The response link has no ready, and the block never holds a response back.
- Responses reach this instance by the source node in header bits [16:11], which is ``ring_node_id``.
- The NoC computes beat addresses from the header (address, length, size, burst and packet index).
- One credit pulse on ``noc_req_credit`` is returned per flit, at most one per core cycle.
- Full rate on both ports needs a credit loop of at most 21 core cycles and, at 416 tracker entries, a round trip of at most 500 core cycles.
  Longer loops or round trips lower the rate and never break function.

A core reset in operation never leaves a packet open on the request link.
A write packet whose header is on the link is finished, its missing flits sent as data flits with zero strobes, one a cycle from the reset on, on the credits taken at its grant.
The write's later packets are not sent.
From the end of the power-up reset the link therefore always sees a tail after a header, and after that reset the NoC's ingress needs neither to discard packets nor to be reset with the block (`Reset order at power-up`_).
The write may take effect in part.
After a port reset, every granted write of that port is finished on the link in the same way, missing beats with zero strobes, so that its entry completes.

The block holds 16 credits after a core reset and absorbs any credit above that.
The credits of flits sent before the reset, and of the flits that finish a packet after it, must all be back before the quiet window ends.
During the window the block drops every response and counts it in ``RSP_DROPPED``.
The NoC must go on delivering the responses still owed to the block and must never pause them for 1,024 core cycles or more.

Register ring
-------------

- The ring controller keeps at most one access outstanding on the whole ring.
  A node sends its response in a cycle with no word to forward.
  Under this rule only frames of kind 00 can meet a response frame, and the node holds such a word one cycle.
- A node forwards a word one ring cycle after it arrives.
- ``ring_node_id`` is a static strap, unique on the ring, and also names the instance as NoC source node.
  The four instances differ only in it.

Open items
----------

- The sign-off's rtl check, a register-by-register comparison of the final netlist with the RTL, passes on layout run ``signoff-7`` only with the registers around the release engines' shared lookup left out of its pairing, since synthesis joined two of them; 4,269 of its 97,519 compare points rest on random cycles.
  The equivalence checker proves the same netlist equal to the RTL with registers free (run record "The rtl check on the next-fit netlist").
- The SRAM and register file macros are the kit's abstract views, with typical timing only and no layout.
  Timing through them is an estimate, and the GDS holds them as empty cells.
- The constraints of both modes source the sign-off tool's procedure for the mean clock arrival, so the chip must provide it wherever it reads them.
- The hand-off folder holds the crossing-skew reports but no clock tree report, and no report gives the mean register arrival of each clock that the port budgets count from.
