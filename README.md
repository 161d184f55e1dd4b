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

The design is **signed off**: the whole sign-off run on run `final-416-freeze-13`, the layout that the committed flow builds (RTL `e305a07`, flow `123f2d1`), ends in SIGNOFF PASS with 29 checks passing, the record check among them, and 5 not applicable. That run used the testbench of commit `43684d1`, and nothing that the sign-off reads has changed since (`runs/signoff_full_3.rst`). `signoff/pending` is empty. The tables below give the state of every target.

RTL freeze is declared at commit `aae05e6`. A later RTL change needs a
reason from a report, a review or a failing test, named in its commit. One
has been made: commit `e305a07` bounds each port unit's B response take by
a held response, because the sign-off's gate-level runs of the final
netlist failed from some random power-up states (`runs/gatesim_1.rst`).
The outline is fixed: core 266.976 x 222.480 um (1.20:1, 59,397 um2), die
269.136 x 224.640 um (60,459 um2).

## Targets and results

Layout figures come from runs `final-416-freeze-12` and `-13`, which the
flow's own extraction and the project's scripts (`make own-checks`) read
alike, since they differ in one resized cell. Sign-off figures come from
the whole sign-off run on `-13` (`runs/signoff_full_3.rst`). Below, `-11`,
`-12` and `-13` stand for runs `final-416-freeze-11` to `-13`. The records
are in `runs/`.

| target | specification | result | state |
|---|---|---|---|
| core clock | 952 ps at SS, 5% OCV, 3% uncertainty | every setup path passes in both modes at SS, TT and FF (sign-off on `-13`: +31.1 ps); flow: +14.3 ps at SS after routing | met |
| clk_a, clk_b | 1904 ps, 3808 ps | within the sign-off's slack check (`-13`) | met |
| hold | SS and FF, 10 ps uncertainty, both modes | every hold path passes in both modes at SS, TT and FF (sign-off on `-13`: +4.7 ps, functional at FF); flow: +21.5 ps SS, +5.7 ps FF functional, +11.9 / +5.7 ps shift | met |
| slew | Liberty's limits | sign-off electrical passes on `-13` (13 of 13 items, worst 271.5 ps at SS); on `-12` one scan input repeater made a delay cell read 405 ps at SS, mended by the last ECO round | met |
| read rates | 99% or more on both ports | 99.96% (A), 99.24% (B) over 500-cycle round trips | met |
| response latency | port A R register within 12 core cycles | 12 cycles | met |
| clock skew per domain | 60 ps or less, SS and FF | core 56.3, A 20.5, B 18.0 ps at SS; 38.8, 12.2, 14.8 at FF | met |
| clock insertion | core 380 ps, A and B 450 ps, from the corner pin | core 359.1 ps at SS (242.9 at FF), A 332.1, B 330.8 | met |
| crossing skew | 60 ps per core-to-A and core-to-B pair, SS and FF | 26,675 pairs, worst 37.1 ps (SS), 24.7 ps (FF) | met |
| outline | about 1.2:1, 62% utilization | 266.976 x 222.480 um core, 60.7% after routing (36,044 um2) | met (within 2 points) |
| layers | signals M2 to M7, power M8 and M9 | as set; floorplan rules pass | met |
| router rules | no violation | 0; global route overflow 299 tracks | met |
| DRC | the sign-off's deck | sign-off drc passes on 125 of the die's 621 windows, the sign-off's sample (`-13`); 133,676 markers in 14 rules that stock blocks break too are not judged | met on the sample |
| LVS | layout against the netlist | sign-off lvs passes on `-13` (metal and vias traced to every pin; the kit has no LVS deck) | met |
| SLVT share | 25% of cells or less | 8.0% of 118,189 cells | met |
| scan | 16 chains, shift at 100 MHz | 16 of 16 chains shift in simulation of the routed netlist | met |
| reset | four-state reset simulation | passes (ports up at core cycles 128 and 134) | met |
| power-up states | every bench run passes from any power-up state (the project's own test, from `e305a07`) | the bench from random power-up states on the RTL (every run from 8 starts, exhaust and reset_ports from 64): 208 of 208 runs pass (`make bench-starts` at `e14be94`, in CI) | met |
| cells | about 78,000 (416 entries) | 93,085 synthesized | over the estimate (`runs/tracker_size.rst`) |
| equivalence | final netlist equal to the RTL | proved by the equivalence checker (67 s; reset inputs free, so reset behaviour too) and by the sign-off's equiv and rtl checks (`-13`) | met |
| gate-level simulation | the bench on the netlists | sign-off gatesim passes 24 of 24 items on `-13`, also with the two new tests: every bench run on the synthesized and the final netlist from three random starts and all ones | met |
| coverage | 90% of lines and branches | lines 99.0%, branches 98.5% (sign-off coverage check on `-13`), in CI | met |
| constraints | both modes, every exception reasoned | the sign-off's exceptions, constrained, sdc and clocks checks pass on the routed layout in both modes (`-13`, within the doubled time-outs of `patience = 2`), and on the placed DEF in CI's early check | met |
| IR drop | 3% per rail, static | sign-off: VDD 2.01%, VSS 2.75% on `-13` (the same on `-11` and `-12`, `runs/ir_1.rst`) | met |
| power | the sign-off's power check | 160.3 mW for the workload run at TT (`-13`) | met |
| mutants | 85% of 30, 70% of 20 in control | 96.7% of all (29 of 30), 95.0% of control (19 of 20) in the whole sign-off run on `-13` at `43684d1`, with the tests `list_heads` and `reset_w_edge` (70.0% of control before them, whole run on `-12`); 2 survivors listed below (`runs/mutants_1.rst`) | met, with survivors |
| sign-off | SIGNOFF PASS in both modes at both corners | whole run on `-13` at `43684d1`: SIGNOFF PASS, 29 checks pass and 5 are not applicable (`runs/signoff_full_3.rst`); on `-12` electrical failed (`runs/signoff_full_2.rst`) | met |

### Known weaknesses

- Surviving mutants: the whole sign-off run on `-12` left seven. The tests
  `list_heads` and `reset_w_edge` now catch five of them (`complete[184]`
  and `busy[48]` in the port A write selector, the status of entry 127,
  the length of entry 408 and port B's `open_core`), in the sign-off's
  mutants check at `0fa3390` and in `make mutant-kills`. Two stay:
  `write_turn` stuck and the group 8 mask of the port A write selector
  change only the cycle at which responses leave, which the specification
  leaves free (`runs/mutants_1.rst`).
- The lookup arbiter flips `write_turn` at every pick of any release
  engine, not only when a port B read meets a write. When the engines ask
  in a steady pattern, the same side can then win every such meeting, so
  the alternation of writes with port B reads that the Specification
  (Reads) states holds only on average. No rate target is missed by it
  in the bench, and the RTL is left as frozen (`runs/mutants_1.rst`).
- The testbench's agents (the AXI masters, the NoC responder and the read
  streams) draw from one random generator in blocks that run on the same
  falling clock edge, and the order of such blocks is not defined. Two
  simulators can therefore give one seed different stimulus:
  `reset_ports,reset_w_edge` seed 6 ends at core cycle 12,777 in the
  sign-off's simulator and at 13,092 in the project's verilate build.
  Every run stays legal and checked, but failure cycles can't be compared
  across simulators. A generator for each agent, seeded from the run seed,
  would remove it; the bench is not changed yet, since that changes every
  bench figure (`tools/README.rst`, Mutant kills).
- In four-state simulation the run `reset_ports,reset_w_edge` fails on the
  unchanged RTL (cycle 4406, port B reads never released). The release
  controller captures `follow_ready_entry` from the tail entry's `next`
  field every cycle, also while the tail has no successor and that field
  was never written. The compare with it is X, which reaches `look_sure`
  and the lookup arbiter's select, and the X grant loses the list heads.
  In two states the stale compare is 0 or 1. Either value leaves the
  arbiter a request from a valid engine, and a follower's lookup reads
  completeness again (`found = !pend_follow || info_complete`), so only
  the order of lookups changes. This is reasoning, not a proof; every
  two-state run passes, on the RTL from random starts and on both
  netlists in the sign-off. Capturing only while `tail_has_next` is set
  would keep the X off the arbiter. The RTL stays frozen for now, and the
  change is open.
- The power-up fault of `runs/gatesim_1.rst` lay in the RTL, so the
  equivalence proof could not see it, and the RTL bench missed it because
  it starts from one state. `make bench-starts` now runs the bench
  from random starts, and its self-test fails 16 of 208 runs on the old
  port unit (exhaust 11 of 64, reset_ports 5 of 64). A like fault that
  shows only in a run with eight starts could still pass it.
- The sign-off's rtl check is not a full proof: 160 of 97,515 compare
  points rest on 20,000 random cycles (`u_ingress.check_2[*]` and others).
  The equivalence checker proves the final netlist equal to the RTL in
  full (with scan_en held at 0).
- The SRAM and register file macros have typical timing views only, so
  paths through them are estimates at SS and FF, and their power is what
  the configuration states.
- The ring clock mux's test input reaches the ring registers 34.9 ps after
  its target at the tree stage (runs `final-416-freeze-11` and `-12`); shift-mode hold
  repair absorbs it.
- clk_core's skew at SS is 56.3 ps against 60 ps (run
  `final-416-freeze-12`), where run `final-416-freeze-8` had 46.3 ps: the
  tree moves with each synthesis, and the late-gate step of the tree
  stage found no gate to move this time.

## Building

| command | what it does |
|---|---|
| `make -j 3 ci` | the test command (what `.ci/run` runs): sign-off's lock, design, bench, coverage and mutant checks, the four-state reset check, the bench from random power-up states, every bench run in four-state simulation, the self-tests of the project's own checks, the flow to the routed final stage, the floorplan rules, the early constraint check, the layout result against `signoff/pending` and the equivalence proof |
| `make place`, `make final`, `make gds` | the flow to placement, to the routed database, to the GDS, in `build/flow/` |
| `make signoff` | the whole sign-off on the GDS (outside CI; 2 h 25 min (8,711 s) at `-j 6` on run `final-416-freeze-13`) |
| `make own-checks` | the project's own checks on the final layout, for what the sign-off doesn't measure: scan shift through every chain, the four-state reset simulation, clock skew and insertion, crossing skew per register pair, SLVT share, utilization, the floorplan rules and the layout result. The scan rules (one clock tree per chain, balanced lengths, no chain ending on a synchronizer's first stage) are held by the stitch step of the flow, which stops on a break |
| `make model` | the Murphi protocol models (outside CI, needs Debian's `rumur`) |
| `make bench-sizes` | the testbench at 96 and 448 entries |
| `make bench-starts` | every bench run on the RTL from eight random power-up states, the quota-filling runs from 64 (in CI, with its self-test) |
| `make bench-fourstate` | every bench run of `design.json` and `lookup_turns` with its check bound into the RTL, in the simulator's four-state mode (in CI, about 15 s) |
| `make mutant-kills` | every bench run on copies of the RTL with one mutant each from `tests/cases/` (in CI, about a minute): each `mutant_*.patch` must fail a run and each `survivor_*.patch` pass them all |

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
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv`, the figures that `signoff run --record` wrote in the whole runs on `-12` and `-13`, alike (generated; the sign-off's record check compares later runs with it) |
| `tests/cases/` | directed cases, the bad inputs of the own checks and the mutant patches of `make mutant-kills` |
