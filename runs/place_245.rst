Placement at 245 entries
========================

We placed the RTL of commit ``bd90bac`` at the size that came nearest
78,000 cells for it (245 entries, 78,224 synthesized cells; see the size
record) through the whole flow as it stood then: synthesis, floorplan with macros, pins, taps, power grid and the scan
swap, then timing-driven placement, scan stitching, port buffers, repair and
legalization. Timing is at the slow corner with ideal clocks, 5% derates on
cells and nets (10% on the SRAMs), the specification's uncertainties, all
flops as scan flops and the RTL's clock gates in place. ``make place`` takes
about 50 s from synthesis on, with the placer on 8 threads.

Three changes came out of these runs: a false path to the scan outputs in
the functional mode, an outline sized from the measured growth of the cells,
and no fence for the port registers.

Scan outputs
------------

The first run with the chains stitched in placement showed a worst slack of
-107.4 ps, from a flop of port A's W skid buffer in the north strip to
``scan_out[0]`` at the south-west corner. The functional constraints timed
the scan outputs against the core clock with the 430 ps budget, although the
pins are sampled only in shift mode. We set a false path to ``scan_out`` in
the functional constraints, with that reason written above it; shift mode
times these paths at 10 ns.

Outline
-------

With the outline sized for 15% growth over the synthesized cells, the core
was 238.79 x 202.23 um, held up by the macro stack's height rather than by
the area. The placed cells and taps then took 15,039 um2 against 12,363 um2
synthesized, 21.6% more, before any clock tree or hold buffer. We raised the
allowance to 25%, which gives a core of 243.76 x 203.31 um (1.20:1), the
specification's outline, at 61.1% after placement.

Port registers in strips
------------------------

In these runs the NoC's boundary registers sat far from their pins: the
response valid register 219 um west of its pin, and a request flit register
at (45, 136) um for a pin at the south end of the east edge. We tried fencing
every register within two gates of a port into a strip along its edge
(``dbRegion``, as deep as the registers need at half density) and dropped it
again: the placer keeps all other cells out of such a region, and paths
behind the boundary registers grew instead.

===========================================  ========  ========  ============
Run (core 243.76 x 203.31 um)                WNS (ps)  TNS (ps)  Failing ends
===========================================  ========  ========  ============
port registers left to the placer            -45.0     -46.5     2
port registers fenced in edge strips         -72.5     -498.0    20
===========================================  ========  ========  ============

With the fences the worst paths moved to the tracker's selector into the
attribute macros (-72.5 ps) and to ``noc_req_credit`` into admission's credit
counter (-56.2 ps), which the fence had pulled to the east edge.

Results
-------

::

    STAGE place wns_ps=-45.0 tns_ps=-46.5 hold_ps=4.8 instances=95186
          utilization=0.611 core_um2=49558 slvt_share=0.076
    SCAN 23458 flops in 16 chains, 152 to 1615 long, 0 scan enables joined
    [INFO GPL-0047] Routing estimate: top 1% at 1.117 of the target,
          top 5% 1.011 horizontal, 0.872 vertical, wire 786410 um.

=========  =========  ==========  ============
Clock      WNS (ps)   TNS (ps)    Failing ends
=========  =========  ==========  ============
clk_core   -45.0      -46.5       2
clk_a      48.0       0           0
clk_b      68.0       0           0
clk_ring   417.1      0           0
=========  =========  ==========  ============

The placed slack is 4.7% of the period short, on two paths:

- ``u_packetizer.noc_req_flit[88]`` to its pin (-45.0 ps). The output
  register stands at (45, 136) um among the header and data sources of the
  ports, 340 um from its pin at the south end of the east edge, and the
  430 ps budget leaves 522 ps for that wire.
- Port B's AR queue read pointer into admission's grant lock bit (-1.5 ps).

Between these runs the NoC and ``div_rst_n`` input paths moved by some
30 ps either way with the outline: at 238.79 x 202.23 um the worst paths were
``noc_rsp_valid`` into ``u_ingress.valid_0`` (-15.1 ps, the register placed
219 um from its pin) and ``div_rst_n`` into the port units' B queue counts
(-13.1 ps). The worst paths between registers meet by 21.8 ps (port A's ECC
decode in ``u_release_a``), 23.8 ps (a head selector of the tracker into the
attribute macros) and 25.6 ps (admission's grant entry).

RTL changes needed
------------------

- The NoC request path needs one more register stage at the east edge (or
  the flit assembled a cycle earlier), so that the output register only
  drives its pin. As it is, the register is placed where its sources are.
- ``noc_rsp_valid`` should be registered as it comes in, with the gating
  behind the register, so that nothing pulls the register away from the
  east edge.
- ``div_rst_n`` should reach the port units through the copy that
  ``niu_clocks`` registers (``div_run``), not from the pin (``open_link`` in
  ``niu_port_unit``).

Not checked
-----------

There is no clock tree yet, so hold (4.8 ps here) and the crossing skews
mean little. A trial global route of the final placement (outside the flow,
M2 to M7, 0.25 layer adjustment) used 25% of the tracks and left 91 gcell
edges over their adjusted capacity, 74 of them on M6; the tightest, at
(174, 48) um in the south-east quarter, reached 107%. No detailed
route was run, and the scan chains were not simulated here.

The early sign-off run on this DEF passed ``exceptions`` and
``constrained`` in both modes, as at 166 entries. ``sdc`` failed on the same
missing limit entries and, with the chains now stitched, on the scan ports
in the functional mode too::

    fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more:
         no [[timing.port]] gives input_ns (the SDC has [0, 0.43] ns as written at SS)
    fail load/func: scan_out[0], scan_out[10], scan_out[11] and 13 more:
         no [[timing.port]] gives load_ff (the SDC has 10)
