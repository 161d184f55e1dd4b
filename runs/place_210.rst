Placement at 210 entries
========================

We placed the RTL of commit ``cace184`` at the size chosen in the size
record (210 entries, 77,988 synthesized cells) through the whole flow:
synthesis, floorplan with macros, pins, taps, power grid and the scan swap,
then timing-driven placement, scan stitching, port buffers, repair and
legalization. Timing is at the slow corner with ideal clocks, 5% derates on
cells and nets (10% on the SRAMs), the specification's uncertainties, all
flops as scan flops and the RTL's clock gates in place. ``make place`` took
44 s from synthesis on, with the placer on 8 threads (global placement
17 s).

This commit pipelined the paths that the placement of ``2776487`` showed
late (see that record): the port units no longer read the ``div_rst_n`` pin,
the attribute macros take their address from the entry's bits, and admission
takes its frees from registers.

Results
-------

::

    FLOORPLAN core 243.97 x 203.31 um, cells 12409 um2, macros 15239 um2
    SCAN swapped 23767 flops
    SCAN 23767 flops in 16 chains, 152 to 1639 long, 0 scan enables joined
    STAGE place wns_ps=-15.3 tns_ps=-208.9 hold_ps=4.6 instances=95155
          utilization=0.614 core_um2=49602 slvt_share=0.061
    [INFO GPL-0047] Routing estimate: top 1% at 1.058 of the target,
          top 5% 0.927 horizontal, 0.832 vertical, wire 766248 um.

=========  =========  ==========  ============
Clock      WNS (ps)   TNS (ps)    Failing ends
=========  =========  ==========  ============
clk_core   -15.3      -208.8      16
clk_a      106.6      0           0
clk_b      140.6      0           0
clk_ring   407.0      0           0
=========  =========  ==========  ============

=============  =========  =========  ===========
Commit         Entries    WNS (ps)   TNS (ps)
=============  =========  =========  ===========
``2776487``    208        -110.8     -234.9
``cace184``    210        -15.3      -208.9
=============  =========  =========  ===========

The core is 1.20:1 and the placed cells, taps and macros fill 61.4% of it;
6.1% of the cells are SLVT. The placed slack is 1.6% of the period short,
within the 5% that placement must reach. All 16 failing ends are one path
into the eight slots of port A's R queue: port A's ECC syndrome, the error
classification and the queue write in one cycle.

::

    Startpoint: u_release_a.data_word[3]$_DFFE_PP_
    Endpoint: u_port_a.u_unit.u_r_queue.g_slot[6].value[257]$_DFF_P_
      102.5  266.4 v _091040_/SN (FAx1_ASAP7_75t_R)
      137.3  790.7 ^ _114763_/Y (AO32x1_ASAP7_75t_R)
             890.5   data arrival time
             875.1   data required time
             -15.3   slack (VIOLATED)

Every other path meets by 63 ps or more: ``noc_req_credit`` into
admission's credit counter (+63.3 ps), port A's bank select into the check
bytes (+69.7 ps), admission's grant ID into the tracker's head flags
(+81.5 ps) and port B's release into its R queue (+95.6 ps).

RTL changes needed
------------------

- Port A's ECC path from ``u_release_a.data_word`` into the R queue
  (-15.3 ps) is within reach of repair, but the clock tree's skew comes on
  top. A register between the syndrome and the error classification, or the
  error flag written one cycle after the data, would give it room without
  moving the 12-cycle response latency if another stage gives a cycle back.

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

There is no clock tree yet, so hold (4.6 ps here) and the crossing skews
mean little. A trial global route of this placement (outside the flow, M2 to
M7, 0.25 layer adjustment) used 25% of the tracks and left 93 gcell edges
over their adjusted capacity, 92 of them on M6; the tightest, at
(149, 132) um in a pin channel where the two macro rows meet, reached 100%.
No detailed route was run, and the scan chains were not simulated here.
