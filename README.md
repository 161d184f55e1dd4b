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

The design is **not signed off**. The tables below give the state of every
target; `signoff/pending` lists each open item with its figure.

## Targets and results

Layout figures come from run `final-416-cg-3` (RTL `cace184`, flow and
constraints `8717787`), read by the flow's own extraction and the project's
scripts, and by the sign-off's timing group where it says so; the bench and
mutant figures from the sign-off at `0443ac7`. The
records are in `runs/`.

| target | specification | result | state |
|---|---|---|---|
| core clock | 952 ps at SS, 5% OCV, 3% uncertainty | setup +31.3 ps after routing (flow); sign-off: +50.4 ps between registers, but the ring registers are timed on clk_core through the synthesized ring clock mux (-9.99 ns) | open: ring clock mux |
| clk_a, clk_b | 1904 ps, 3808 ps | +57.6 ps, +63.9 ps | met (flow's timer) |
| hold | SS and FF, 10 ps uncertainty | sign-off: functional +28.5 ps SS, +7.0 ps FF; shift -5.6 ps at FF on one path | open: one shift path |
| slew | Liberty's limits | sign-off: 76 scan enable pins at 374 ps against 320 ps at SS | open: scan_en tree |
| read rates | 99% or more on both ports | 99.96% (A), 99.24% (B) over 500-cycle round trips | met |
| response latency | port A R register within 12 core cycles | 12 cycles | met |
| clock skew per domain | 60 ps or less | core 57.9, A 28.2, B 17.1 ps at SS | met |
| clock insertion | core 380 ps, A and B 450 ps, from the corner pin | core 385.5 ps at SS (245.5 at FF), A 363.3, B 361.6 | open: core 5.5 ps over |
| crossing skew | 60 ps per core-to-A and core-to-B pair, SS and FF | 26,675 pairs, worst 34.4 ps (SS), 21.1 ps (FF) | met |
| outline | about 1.2:1, 62% utilization | 261.95 x 218.43 um (1.20:1), 64.3% after routing | open until RTL freeze |
| layers | signals M2 to M7, power M8 and M9 | as set; floorplan rules pass | met |
| router rules | no violation | 0 | met |
| SLVT share | 25% of cells or less | 8.1% | met |
| scan | 16 chains, shift at 100 MHz | 16 of 16 chains shift in simulation; shift setup +6.7 ns | met but for shift hold |
| cells | about 78,000 (416 entries) | 93,205 synthesized | over the estimate (`runs/tracker_size.rst`) |
| equivalence | final netlist equal to the RTL | proved (placed netlist of this flow) | met |
| constraints | both modes, every exception reasoned | early sign-off check passes | met |
| IR drop | 3% per rail, static | not run | open |
| mutants | 85% of 30, 70% of 20 in control | 96.7%, 70.0% | met |
| sign-off | SIGNOFF PASS in both modes at both corners | timing group only (`runs/signoff_timing_1.rst`) | open |

RTL freeze is not declared.

## Building

| command | what it does |
|---|---|
| `make -j 3 ci` | the test command (what `.ci/run` runs): sign-off's lock, design, bench and mutant checks, the four-state reset check, the self-tests of the project's own checks, the flow to the routed final stage, the floorplan rules, the early constraint check, the layout result against `signoff/pending` and the equivalence proof |
| `make place`, `make final`, `make gds` | the flow to placement, to the routed database, to the GDS, in `build/flow/` |
| `make signoff` | the whole sign-off on the GDS (outside CI), then `make own-checks` for what it doesn't measure |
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
