Placement at 166 entries
========================

We placed the RTL of commit ``0f4db04`` at the tracker size that came
nearest 78,000 cells for it (166 entries, 77,893 synthesized cells; see the
size record) through the flow as it stood then, before scan stitching:
synthesis, floorplan with macros, pins, taps, power grid and the scan swap,
then timing-driven placement, port buffers, repair and legalization. Timing
is at the slow corner with ideal clocks, 5% derates on cells and nets (10% on
the SRAMs), the specification's uncertainties, all flops as scan flops and
the RTL's clock gates in place. ``make place`` took 38 s from synthesis on,
with the placer on 8 threads.

Floorplan
---------

The core came out at 238.09 x 202.23 um (48,148 um2). The width follows from
the area at 62% (macros 15,239 um2 and synthesized cells 12,205 um2 with 15%
for scan flops, repair and the tree). The height is the floor that the macro
stack needs (north strip 30 um, two rows of 42 um, two 2 um halos and port
B's 84 um macro), so the outline is 1.18:1. The scan swap turned all 23,257
flops into SDFH cells.

Results
-------

::

    STAGE place wns_ps=-39.4 tns_ps=-134.6 hold_ps=5.0 instances=94046
          utilization=0.624 core_um2=48148 slvt_share=0.058
    [INFO GPL-0047] Routing estimate: top 1% at 1.026 of the target,
          top 5% 0.816 horizontal, 0.789 vertical, wire 701887 um.

=========  =========  ==========  ============
Clock      WNS (ps)   TNS (ps)    Failing ends
=========  =========  ==========  ============
clk_core   -39.4      -134.6      7
clk_a      66.9       0           0
clk_b      80.0       0           0
clk_ring   701.6      0           0
=========  =========  ==========  ============

The placed slack is 4.1% of the period short. All seven failing ends are the
write address and enable pins of the three attribute macros, from the grant
register of admission. The word and macro of an entry (entry div 3 and
entry mod 3) are computed in front of the macro pins, as a carry chain of
eight full adders::

    Startpoint: u_admission.gr_entry[1]$_DFFE_PP_
    Endpoint: u_attributes.g_macro[0].u_regfile.u_macro
       49.4   49.4 ^ u_admission.gr_entry[1]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_SL)
      ... 8 x FAx1, MAJx2
      10.1  912.8 ^ u_attributes.g_macro[0].u_regfile.u_macro/waddr_in[6]
     -50.0  873.4   library setup time
              -39.4   slack (VIOLATED)

The next paths meet with little to spare:

================================================  ===========================================  ==========
From                                              To                                           Slack (ps)
================================================  ===========================================  ==========
``u_port_b.u_unit.claimed[0]``                    ``u_port_b.u_unit.u_w_buffer.count[3]``      26.3
``u_release_a.data_check[29]``                    ``u_release_a.r_resp[0]``                    40.7
``u_tracker.g_class[1].u_select.taken_entry[3]``  ``u_tracker.g_class[1].u_select.out_valid``  49.2
``div_rst_n`` (pin, 430 ps outside)               ``u_port_a.u_unit.u_b_skid.out_valid``       66.9
================================================  ===========================================  ==========

RTL changes needed
------------------

- The attribute write (``niu_tracker_ram``) must get its word and macro
  from registers: either split the entry into macro and word one cycle
  earlier (admission holds its free entries a cycle ahead), or register the
  split in front of the macros and write one cycle later.
- ``div_rst_n`` reaches the port units from the pin (``open_link`` in
  ``niu_port_unit``). It met here with 67 ps, but an earlier placement of a
  working copy missed by 62 ps on port B, and the clock tree will take part
  of the margin. The port units should take the copy that ``niu_clocks``
  registers (``div_run``).
- Port A's ECC decode to the R response (``u_release_a``) and the release
  selector's output valid are within 50 ps before the tree. They should be
  watched after clock tree synthesis; an earlier working copy missed by
  43 ps on ``u_release_a.ecc_uncorr``.

Constraints at sign-off
-----------------------

The early sign-off run (``signoff run --early``) on this placement's DEF,
with a configuration that includes the specification's limits and both
modes, passed ``exceptions`` (3 of 3) and ``constrained`` (19 of 19: check_setup
is clean in both modes, and the resets and ring crossings keep their bounds)
and the tap rule. ``sdc`` passed derates, periods, uncertainties and the
functional port delays and loads, and failed on what the limits don't give:

::

    fail driver/func: clk_core, clk_ring, rst_a_n and 3 more: driven by BUFx4_ASAP7_75t_R,
         and no [[timing.port]] gives its driver
    fail input_delay/shift: clk_ring, div_rst_n, noc_req_credit and 1042 more:
         no [[timing.port]] gives input_ns (the SDC has [0, 2] ns as written at SS)

The limits need ``[[timing.port]]`` entries for the clock and reset pins in
the functional mode, and for every port in shift mode.

Not checked
-----------

There is no clock tree yet, so hold (5 ps here) and the crossing skews mean
little. A trial global route of the same placement (outside the flow, M2 to
M7, 0.25 layer adjustment) used 22% of the tracks and left 28 gcell edges
over their adjusted capacity, 27 of them on M6, the tightest in the middle
pin channel of the port A rows at (117, 127) um. No detailed route was run.
Scan chains are not stitched (each scan input takes its own data net), so
shift timing was not looked at.
