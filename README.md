# Etsch-NIU

Etsch-NIU is the response-buffering bridge between one accelerator cluster's
ordered AXI4 initiators and the SoC's unordered, credited NoC. Port A
(256-bit, 32 IDs, 525 MHz) serves the cluster and port B (128-bit, 16 IDs,
262.5 MHz) the safety-island DMA. Before a request leaves, admission reserves
a tracker entry, the read's response space in 2-beat chunks, a B slot for a
write and the request credits, so the NoC response channel needs no ready.
Responses return in any order, are written by tag into SEC-DED buffers (25
SRAM macros) and leave each port in AXI order per ID. The block is one flat
level on ASAP7 at 1.05 GHz with 416 tracker entries.

![Routed layout](runs/layout.png)

The design is **not signed off**. The whole sign-off run on the final
layout (run `final-416-freeze-8`) ends in SIGNOFF FAIL: 20 checks pass;
the final netlist fails two gate-level bench runs from some random start
states (20 port B writes admitted against a quota of 16); static IR drop on
VSS is 4.56% against 3%; four pins miss the slew limit; the constraint
audit of the routed layout timed out; no --record run exists yet; and the
slack check failed only on three pending rows that nothing failed under
any more (taken off since). The tables below give the state of every target;
`signoff/pending` lists each open item with its figure.

RTL freeze is declared at commit `aae05e6`. A later RTL change needs a
reason from a report, a review or a failing test, named in its commit.
The outline is fixed: core 266.976 x 222.480 um (1.20:1, 59,397 um2), die
269.136 x 224.640 um (60,459 um2).

## Targets and results

Layout figures come from run `final-416-freeze-8` (RTL `aae05e6`, flow
`a233197`), read by the flow's own extraction and the project's scripts;
sign-off figures from the full sign-off run on that layout
(`runs/signoff_full_1.rst`). The records are in `runs/`.

| target | specification | result | state |
|---|---|---|---|
| core clock | 952 ps at SS, 5% OCV, 3% uncertainty | every setup path passes in both modes at SS, TT and FF (sign-off); flow: +64.1 ps at SS after routing | met |
| clk_a, clk_b | 1904 ps, 3808 ps | within the sign-off's slack check | met |
| hold | SS and FF, 10 ps uncertainty, both modes | every hold path passes in both modes at SS, TT and FF (sign-off); flow: +22.4 ps SS, +5.4 ps FF functional, +11.0 / +5.4 ps shift | met |
| slew | Liberty's limits | sign-off: 4 pins at up to 357 ps against 320 ps at SS (the scan_in[0] and scan_in[7] port buffers, made delay cells by shift hold repair, and the delay cells they drive) | open |
| read rates | 99% or more on both ports | 99.96% (A), 99.24% (B) over 500-cycle round trips | met |
| response latency | port A R register within 12 core cycles | 12 cycles | met |
| clock skew per domain | 60 ps or less, SS and FF | core 46.3, A 16.5, B 23.0 ps at SS; 31.2, 13.7, 13.5 at FF | met |
| clock insertion | core 380 ps, A and B 450 ps, from the corner pin | core 341.7 ps at SS (231.2 at FF), A 326.7, B 328.0 | met |
| crossing skew | 60 ps per core-to-A and core-to-B pair, SS and FF | 26,675 pairs, worst 33.4 ps (SS), 20.9 ps (FF) | met |
| outline | about 1.2:1, 62% utilization | 266.976 x 222.480 um core, 60.5% after routing (35,951 um2) | met (within 2 points) |
| layers | signals M2 to M7, power M8 and M9 | as set; floorplan rules pass | met |
| router rules | no violation | 0; global route overflow 115 tracks | met |
| DRC | the sign-off's deck | sign-off drc passes on 125 of the die's 621 windows, the sign-off's sample (in the whole run and alone); 103,648 markers in 14 rules that stock blocks break too are not judged | met on the sample |
| LVS | layout against the netlist | sign-off lvs passes (metal and vias traced to every pin; the kit has no LVS deck) | met |
| SLVT share | 25% of cells or less | 8.4% of 117,431 cells | met |
| scan | 16 chains, shift at 100 MHz | 16 of 16 chains shift in simulation of the routed netlist | met |
| reset | four-state reset simulation | passes (ports up at core cycles 128 and 134) | met |
| cells | about 78,000 (416 entries) | 93,326 synthesized | over the estimate (`runs/tracker_size.rst`) |
| equivalence | final netlist equal to the RTL | proved by the equivalence checker (67 s) and by the sign-off's equiv and rtl checks | met |
| gate-level simulation | the bench on the netlists | synthesized netlist: all runs pass; final netlist: reset_ports and exhaust fail from some random start states (20 port B writes admitted with bready low, quota 16) | open |
| coverage | 90% of lines and branches | sign-off coverage check passes (3 of 3 items), in CI | met |
| constraints | both modes, every exception reasoned | the sign-off's exceptions, constrained and sdc checks pass on the placed DEF (early check, in CI); on the routed layout their audit, and the clocks check's, timed out after 60 minutes | open |
| IR drop | 3% per rail, static | sign-off: VDD 2.92%, VSS 4.56% (31.9 mV) at the attribute register file; one M9 VSS strap under each VSS bump pad against two VDD straps under each VDD pad | open |
| power | the sign-off's power check | passes | met |
| mutants | 85% of 30, 70% of 20 in control | 96.7% of all, 70.0% of control (whole run on `final-416-freeze-8`, and CI at `02a6c51`); 7 survivors listed below | met, with survivors |
| sign-off | SIGNOFF PASS in both modes at both corners | full run on `final-416-freeze-8`: SIGNOFF FAIL on gatesim (final netlist), ir, slew, the constraint audit's time-out, record and stale pending rows; 20 checks pass, drc and routing among them (`runs/signoff_full_1.rst`) | open |

### Known weaknesses

- Surviving mutants (the sign-off's mutants check in a CI run at `02a6c51`; the
  check passes its bars, but no test yet kills these):
  `rtl/etsch_niu.sv:663` `look_pick != '0` stuck at 0 (write_turn);
  `rtl/niu_head_select.sv:63` `take_entry == {4'(group), cand_index[group]}` stuck at 1;
  `rtl/niu_tracker.sv:299` `complete[184]` and `busy[48]` stuck at 0 in
  `busy[e] && complete[e]`; `rtl/niu_tracker.sv:213` the commit condition
  inverted; `rtl/niu_port_unit.sv:130` port B's `open_core` stuck at 1;
  `rtl/niu_tracker_ram.sv:92` the upper attribute write condition inverted.
  Each needs a directed test; none is written yet.
- The sign-off's rtl check is not a full proof: 160 of 97,515 compare
  points rest on 20,000 random cycles (`u_ingress.check_2[*]` and others).
  The equivalence checker proves the final netlist equal to the RTL in
  full (with scan_en held at 0).
- The SRAM and register file macros have typical timing views only, so
  paths through them are estimates at SS and FF, and their power is what
  the configuration states.
- The ring clock mux's test input reaches the ring registers 35 ps after
  its target at the tree stage (run `final-416-freeze-8`); shift-mode hold
  repair absorbs it.

## Building

| command | what it does |
|---|---|
| `make -j 3 ci` | the test command (what `.ci/run` runs): sign-off's lock, design, bench, coverage and mutant checks, the four-state reset check, the self-tests of the project's own checks, the flow to the routed final stage, the floorplan rules, the early constraint check, the layout result against `signoff/pending` and the equivalence proof |
| `make place`, `make final`, `make gds` | the flow to placement, to the routed database, to the GDS, in `build/flow/` |
| `make signoff` | the whole sign-off on the GDS (outside CI; over two hours at `-j 4` at this size, run `final-416-freeze-8`) |
| `make own-checks` | the project's own checks on the final layout, for what the sign-off doesn't measure: scan shift through every chain, the four-state reset simulation, clock skew and insertion, crossing skew per register pair, SLVT share, utilization, the floorplan rules and the layout result. The scan rules (one clock tree per chain, balanced lengths, no chain ending on a synchronizer's first stage) are held by the stitch step of the flow, which stops on a break |
| `make model` | the Murphi protocol models (outside CI, needs Debian's `rumur`) |
| `make bench-sizes` | the testbench at 96 and 448 entries |

`build/` should be a link to a folder outside the checkout (`.ci/run` makes
one). Stages rebuild when the content of their inputs changes.

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. Synthesis, layout, simulation and
equivalence checking run through the tools named in `tools/`, whose
`README.rst` gives their versions and which tool runs each step. OpenROAD
draws the layout picture and KLayout merges the GDS.

The design is flat, so there is no flat-timing script across a hierarchy.

## Repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, top `etsch_niu` |
| `models/` | simulation models of the four SRAM macros and the clock gate cell |
| `tb/` | the self-checking testbench and its reference model |
| `model/` | the Murphi models of the ordering and reservation protocol |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, final and ECO scripts |
| `mk/`, `Makefile` | the make flow |
| `scripts/` | the project's own checks and the GDS merge |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, design review, protocol models and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | directed cases and the bad inputs of the own checks |
