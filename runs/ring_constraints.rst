Ring clock at the core registers
================================

The first placement of the whole design (416 entries, an earlier RTL of
137,809 cells) showed a worst setup slack of -9.4 ns on ``clk_core`` and
-9.2 ns on ``clk_ring``. Every failing path started or ended in the ring
domain and met the 952 ps bound of the ring crossings with a 10 ns port
delay in it.

Cause
-----

Two separate faults gave the same picture.

- The ring clock mux (``niu_clock_mux``, ``assign clk = select ? clk1 :
  clk0``) is built by synthesis as one OA222 gate with a consensus term,
  ``(~test_mode | clk_core) & (test_mode | clk_ring) & (clk_core |
  clk_ring)``. With ``test_mode`` held at 0, STA still sees ``clk_core``
  through the third term, so every ring register was clocked by both clocks
  (check_setup: 67 register pins with multiple clocks on the stub, the same
  in the design). A ring input with its 10 ns delay then ran into a ring
  register captured by ``clk_core`` under the 952 ps crossing bound.
- ``ring_node_id`` is a ring port with the ring's 10 ns input delay, but the
  core reads it straight: the node field of every request header in the
  packetizer and the ID register. Those paths fell under the same 952 ps
  bound.

::

    Startpoint: ring_node_id[4] (input port clocked by clk_ring)
    Endpoint: u_packetizer.noc_req_flit[15]$_DFFE_PP_
                            -9205.9   slack (VIOLATED)

Fix
---

- The layout flow stops ``clk_core`` at the output of the ring clock mux,
  found from the ``clk_ring`` pin through any buffers on its net
  (``set_sense -stop_propagation``, in ``flow/ring_clock_mux.tcl``, which
  every stage reads after the constraints).
  The constraints stay as they are: sign-off sees the same fault until the
  mux is built from fixed cells in the RTL, for example an AO22 and an
  inverter instantiated in ``niu_clock_mux``, so that the case analysis on
  ``test_mode`` closes the ``clk_core`` input.
- The functional constraints bound ``ring_node_id`` into the core domain to
  the ring budget plus one core period (10,952 ps) without clock latency,
  with no hold check, as a strap that never changes while the block runs.

Results
-------

====================  ============  ============  ===========
Run                   WNS (ps)      TNS (ps)      Failing ends
====================  ============  ============  ===========
first placement       -9,423.5      -2,712,281    3,071
mux stop in the flow  -9,205.9      -298,545      1,305
strap bound           -119.1        -733.3        32
====================  ============  ============  ===========

After both changes the worst paths at 416 entries were real ones: the port A
chunk allocator's reclaim pointer (-119 ps), a NoC output (-60 ps) and
``div_rst_n`` into the port units (-44 ps). The run at the chosen tracker size
is recorded in the placement record.

We tried the RTL fix on a copy of commit ``bd90bac`` outside the
repository, with ``niu_clock_mux`` as an INVx2 (``u_select_inv``) on the
select and an AO22x2 (``u_mux``) with ``clk1`` and ``select`` on one pair of
inputs and ``clk0`` and the inverted select on the other. Synthesis kept
both cells, and with the functional constraints alone, without the flow's
stop, check_setup was clean and the 152 ring registers were clocked by
``clk_ring`` only.

Not checked
-----------

The mux stop holds only in the flow; it does not change what sign-off
reads. The stub that first showed the fault is not kept. The fixed mux was
not simulated.
