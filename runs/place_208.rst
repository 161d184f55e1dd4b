Placement at 208 entries
========================

We placed the RTL of commit ``2776487`` at the size that came nearest
78,000 cells for it (208 entries, 78,145 synthesized cells; see the size
record) through the whole flow:
synthesis, floorplan with macros, pins, taps, power grid and the scan swap,
then timing-driven placement, scan stitching, port buffers, repair and
legalization. Timing is at the slow corner with ideal clocks, 5% derates on
cells and nets (10% on the SRAMs), the specification's uncertainties, all
flops as scan flops and the RTL's clock gates in place. ``make place`` took
34 s, with the placer on 8 threads (global placement 11 s).

Results
-------

::

    FLOORPLAN core 244.03 x 203.58 um, cells 12421 um2, macros 15239 um2
    SCAN swapped 23664 flops
    SCAN 23664 flops in 16 chains, 152 to 1631 long, 0 scan enables joined
    STAGE place wns_ps=-110.8 tns_ps=-234.9 hold_ps=5.2 instances=94838
          utilization=0.611 core_um2=49679 slvt_share=0.083
    [INFO GPL-0047] Routing estimate: top 1% at 1.057 of the target,
          top 5% 0.955 horizontal, 0.832 vertical, wire 751523 um.

=========  =========  ==========  ============
Clock      WNS (ps)   TNS (ps)    Failing ends
=========  =========  ==========  ============
clk_core   -110.8     -234.9      7
clk_a      57.6       0           0
clk_b      15.1       0           0
clk_ring   405.2      0           0
=========  =========  ==========  ============

The core is 1.20:1 and the placed cells, taps and macros fill 61.1% of it;
8.3% of the cells are SLVT. The placed slack is 11.6% of the period short,
on two causes:

- ``div_rst_n`` runs from its pin into the port units' synchronous logic
  (``open_link`` in ``niu_port_unit``), with 522 ps left after its 430 ps
  budget. The new B response bookkeeping made this the worst path: a
  two-bit count through two full adders.

  ::

      Startpoint: div_rst_n (input port clocked by clk_core)
      Endpoint: u_port_a.u_unit.b_held[1]$_DFF_P_
         430.0  430.0 v input external delay
         144.0  800.8 v _114329_/SN (FAx1_ASAP7_75t_SL)
                1003.3   data arrival time
                 892.4   data required time
                -110.8   slack (VIOLATED)

  The same pin misses by 55.8 ps at ``b_held[0]``, 22.8 ps at port A's R
  queue count and 7.2 ps at its B queue count.
- Port B's run flag (``u_clocks.b_run_core``) feeds admission's grant and
  credit update in the same cycle and misses by 20.0 ps at
  ``u_admission.credits[3]``.

The worst paths between registers besides meet by 19.5 ps (port A's ECC
decode into ``u_release_a.ecc_corr``), 30.0 ps (port A's release control)
and 31.1 ps (attribute macro read data into admission's entries in use).

RTL changes needed
------------------

- ``div_rst_n`` must reach the port units through the copy that
  ``niu_clocks`` registers (``div_run``), not from the pin. This is the
  only path that keeps the placed slack from the 5% mark (-20.0 ps without
  it).
- Admission should take the ports' run flags from registers of its own,
  a cycle ahead, like its other inputs, so that the one-cycle loop starts
  from local registers.
- Port A's ECC decode keeps under 20 ps before the clock tree. A register
  between syndrome and correction would give it room.

Constraints at sign-off
-----------------------

The early sign-off run on this DEF, with a configuration that includes the
specification's limits and both modes, passed ``exceptions``,
``constrained`` and the tap rule. ``sdc`` failed only on ports that the
limits give no ``[[timing.port]]`` entry: the drivers of the clock and reset
pins and the scan ports in the functional mode, and every port in shift
mode.

Not checked
-----------

There is no clock tree yet, so hold (5.2 ps here) and the crossing skews
mean little. A trial global route of this placement (outside the flow, M2 to
M7, 0.25 layer adjustment) used 24% of the tracks and left 46 gcell edges
over their adjusted capacity, 42 of them on M6; the tightest, at
(181, 53) um, reached 102%. No detailed route was run, and the scan chains
were not simulated here.
