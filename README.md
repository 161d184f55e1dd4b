# Etsch-NIU

Etsch-NIU is the response-buffering bridge between one accelerator cluster's
ordered AXI4 initiators and the SoC's unordered, credited NoC. Port A
(256-bit, 32 IDs, 525 MHz) serves the cluster and port B (128-bit, 16 IDs,
262.5 MHz) the safety-island DMA. Before a request leaves, admission reserves
a tracker entry, the read's response space in 2-beat chunks, a B slot for a
write and the request credits, so the NoC response channel needs no ready.
Responses return in any order, are written by tag into SEC-DED buffers (25
SRAM macros) and leave each port in AXI order per ID. The block is one flat
level on ASAP7 at 1.05 GHz with 416 tracker entries, in a die of
266.274 x 222.210 um (59,169 um2).

![Layout overview of run release-1: cell density, macros, M8 and M9 straps, the clk_core trunk and the pins](runs/layout.png)

The routed layout and the placement density of the same run are in
`runs/layout_routed.png` and `runs/placement_density.png`.

## Release 1.0

Release 1.0 is **not signed off**. Its release run, `release-1`, is
`make signoff` on a clean checkout of commit `f1c5f7e`: it rebuilt every
stage to GDS, ran the whole sign-off in both modes at SS, TT and FF, the
project's own checks and the hand-off views (`runs/release_1.rst`). The
sign-off ended in **SIGNOFF FAIL** on one goal, port B's read rate in the
workload run, 98.80% against 99%. The other 26 checks passed, among them
timing, electrical rules, IR drop, DRC, LVS, gate-level simulation and
mutants, and the goals check passed its die-area item (59,168.7 um2, at
most 59,300) and port A's rate. Every own
check passed, and the hand-off views, the view check and the Liberty
comparison passed. The miss stands in `signoff/pending` with its cause,
and a bench-and-goals run at the present commit shows it as open
(`runs/release_1.rst`). It stays open until port B's rate meets the goal.

## Targets and results

Every figure below comes from run `release-1`, the clean-checkout
`make signoff` at commit `f1c5f7e` (`runs/release_1.rst`), unless the row
names another run. `release-1` rebuilt every stage from the committed
files; its layout equals run F2 of the congestion record, whose figures
match it. Commits after `f1c5f7e` changed the testbench, the records and
this file, not the RTL, the constraints or the flow. Their bench figures
come from CI's function check at the last commit, named where used.

| target | specification | result | run | state |
|---|---|---|---|---|
| core clock setup | 952 ps, 5% OCV, 3% setup uncertainty | sign-off, functional: +49.7 ps at SS, +198.8 at TT, +236.9 at FF; flow: +37.7 ps at SS | `release-1` | met |
| clk_a, clk_b, clk_ring | 1904 ps, 3808 ps, 20 ns | within the sign-off's slack check (36 of 36 items) | `release-1` | met |
| hold | both modes, SS, TT, FF, 10 ps uncertainty | functional +23.6 (SS), +13.4 (TT), +4.6 ps (FF); shift +12.4, +13.4, +4.6 ps. FF is set by scan-chain hops (QN to SI), where hold repair stops at its margin (`runs/release_1.rst`) | `release-1` | met |
| slew, capacitance | Liberty's limits | worst slew 267.7 ps (at most 320), capacitance 14.06 fF (at most 23.04); electrical 13 of 13 | `release-1` | met |
| read rates | full rate on single-beat reads up to 500-cycle round trips; goal 99% | fixed 500-cycle round trip: A 99.54%, B 100%; workload (random 100 to 500): A 99.64%, **B 98.80%** | `release-1`, `f1c5f7e` | **B missed** (pending) |
| response latency | R output register within 12 core cycles of the NoC response register | 12 core cycles (`head_wait`); port A B responses 11 (`write_head_wait`, from `26c640b`) | `release-1`; CI | met |
| another ID's wait behind a followed list | bounded (review case S6) | 24 core cycles against 30, no owed port A edge missed (`follow_wait`) | `release-1` | met |
| clock skew per domain | 60 ps, SS and FF | core 45.4, A 19.6, B 14.8 ps at SS; 31.2, 15.4, 10.6 ps at FF | `release-1` | met |
| clock insertion | core 380 ps, A and B 450 ps, from the corner pin | core 361.8 ps at SS (246.6 at FF), A 343.6, B 343.6 | `release-1` | met |
| crossing skew | 60 ps per core-to-A and core-to-B pair, SS and FF | 26,675 pairs, worst 20.7 ps (SS), 25.3 ps (FF) | `release-1` | met |
| die area | at most 59,300 um2 (goal) | 59,168.7 um2, die 266.274 x 222.210 um | `release-1` | met |
| utilization | 62% at about 1.2:1 (own check: within half a point) | 61.8% after routing (35,899 um2 on a 58,118 um2 core, 1.200:1); the old outline gives 60.5% and fails (`runs/outline_1.rst`) | `release-1`, `O1` | met |
| pin order | a fixed order for chip integration | `flow/pin_order.csv`, placed exactly, checked by the floorplan rules and the view check (`runs/pin_order_1.rst`) | `release-1` | met |
| layers | signals M2 to M7, power M8 and M9 | as set; floorplan rules pass | `release-1` | met |
| router rules | no violation | 0 after detailed routing; 45 global-route edges over the adjusted capacity, all with free tracks, in the tracker's head logic (317 before the macro fix, `runs/congestion_1.rst`) | `release-1`, `R3` | met |
| DRC | the sign-off's deck | passes on 125 of the die's 621 windows, the sign-off's sample; 129,504 markers in 14 rules that stock blocks break too are not judged | `release-1` | met on the sample |
| LVS | layout against the netlist | passes (metal and vias traced to every pin; the kit has no LVS deck) | `release-1` | met |
| IR drop | 3% per rail, static | VDD 2.03%, VSS 2.78% | `release-1` | met |
| SLVT share | 25% of cells | 8.7% of 116,841 cells | `release-1` | met |
| scan | 16 chains, shift at 100 MHz | 16 of 16 chains shift in simulation of the routed netlist | `release-1` | met |
| reset | four-state reset simulation, incl. divider and port resets released together (case S5) | 5 of 5 cases pass | `release-1` | met |
| four-state bench | every bench run | 13 of 13 runs pass (`runs/fourstate_1.rst`), in CI | `26a78ca`; CI | met |
| packet finish across a core reset | every packet that has its header on the link ends with its tail (case S4) | `reset_packet`: 30 resets at every flit position, pass; fails on the RTL without the change (`runs/rtl_changes_1.rst`) | `release-1` | met |
| lookup turns | writes alternate with port B reads where they meet | `lookup_turns` with its bound check: 181 meetings, none out of turn (RTL only, in CI) | `26a78ca`; CI | met |
| power-up states | every bench run from any power-up state | `make bench-starts`: 208 of 208 runs pass | CI | met |
| cells | about 78,000 | 93,077 synthesized, buffers and ties aside | `release-1` | over the estimate (`runs/tracker_size.rst`) |
| equivalence | final netlist equal to the RTL | proved by the equivalence checker (CI, 60 s at `f8e4b09`), and the sign-off's equiv and rtl checks pass | `release-1`; CI | met |
| gate-level simulation | the bench on the netlists | 24 of 24 items | `release-1` | met |
| coverage | 90% of lines and branches | lines 99.01%, branches 98.69% | `release-1` | met |
| constraints | both modes, every exception reasoned | exceptions, constrained, sdc and clocks checks pass | `release-1` | met |
| power | recorded | 159.6 mW for the workload run at TT | `release-1` | recorded |
| mutants | 85% of 30, 70% of 20 in control | all 29 of 30, control 19 of 20; survivors 31 and 94 | `release-1` | met, with survivors |
| hand-off | views, view check, Liberty within 5 ps of the flat layout | every view built; view check passes; worst difference +2.0 ps (NoC input setup, SS and FF) | `release-1` | met |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL on the port B read-rate goal, 26 checks pass | `release-1` | **open** |

## Open items and known weaknesses

- **Port B read rate** (`signoff/pending`): 98.80% in the workload run
  against the 99% goal. No missed port B edge had a beat that AXI order let
  leave. Admission held port B reads back for response space, because
  port B's 128 chunks are reclaimed in order and the oldest is held by a
  read with a 450 to 500 cycle round trip that then waits on a full R
  queue, past the 501-cycle round trip that the sizing assumes. Seeds 1 to
  12 give 98.40% to 99.52%, round trips capped at 450 cycles give 99.92%,
  and the fixed 500-cycle run gives 100% (`runs/read_rate_b_1.rst`).
  Closing it needs more port B response space or a changed requirement on
  the workload, and the RTL is frozen.
- **Surviving mutants.** Survivor 94 (the group 8 mask of the port A write
  selector) moves a write response by at most two core cycles and stays
  within the 12-cycle bound, so neither `head_wait` nor `write_head_wait`
  can catch it, and the specification leaves the order among ready heads
  free (`runs/write_head_wait_1.rst`, `runs/survivors_2.rst`). Survivor 31
  (`u_tracker.head_set_entry_q[34]` stuck at 1, the head set of entry 197
  from the port B write engine) is caught by `b_write_heads`. The `write_turn` mutant is caught by `lookup_turns`, whose
  bound check reaches into the RTL, so only `make mutant-kills` and
  `make bench-fourstate` see it, not the sign-off.
- **`write_head_wait` on netlists.** The test joined the sign-off bench
  after `release-1` (commit `26c640b`). It passes in the simulator's two-
  and four-state builds and in CI's bench check, but has not run on the
  netlists.
- The SRAM and register file macros have typical timing views only, so
  paths through them are estimates at SS and FF, and their power and the IR
  drop rest on the configured macro powers. The GDS holds them as empty
  cells.
- The sign-off's rtl check rests 148 of 97,521 compare points on 20,000
  random cycles; the equivalence checker proves the final netlist in full
  with `scan_en` at 0.
- Hold at FF is +4.6 ps at sign-off, on scan-chain hops. It passes with the
  10 ps uncertainty, but the margin is thin.
- Global route leaves 45 edges over the adjusted capacity in the tracker's
  head logic. The detailed router resolves them (0 violations).
- The constraints source the sign-off tool's procedure for the mean clock
  arrival, so the chip must have it wherever it reads them
  (`doc/integration.rst`).
- The ring clock mux's `clk_core` input arrives 13.2 ps after its target
  at the tree stage of `release-1` (308.7 against 295.5 ps). Shift-mode
  hold repair absorbs it, and the sign-off's shift timing passes.
- The bench from random power-up states runs eight starts per run; a fault
  that shows only in a run with more starts could still pass it.

## Hand-off views

`make handoff` builds every view from the final database of the flow into
`build/flow/handoff/` (after `make gds`; `make signoff` runs it last). The
views are built, never committed. `doc/integration.rst` describes them for
the chip team, and `runs/release_1.rst` keeps short excerpts.

| view | file |
|---|---|
| merged GDS, final DEF and database | `etsch_niu.gds`, `etsch_niu.def`, `etsch_niu.odb` |
| LEF abstract: outline, pins, obstructions, VDD and VSS on the M9 straps | `etsch_niu.lef` |
| Liberty models at SS and FF, functional mode, propagated clocks, extracted parasitics | `etsch_niu_SS.lib`, `etsch_niu_FF.lib` |
| final netlist, and one with power pins | `etsch_niu.v`, `etsch_niu.pg.v` |
| SPEF at SS and FF | `etsch_niu_SS.spef`, `etsch_niu_FF.spef` |
| SDC of both modes as the sign-off reads them | `etsch_niu_func.sdc`, `etsch_niu_shift.sdc` |
| pin order | `pin_order.csv` (the committed `flow/pin_order.csv`) |
| crossing skew, every core-to-A and core-to-B register pair at SS and FF | `crossing_skew_SS.txt`, `crossing_skew_FF.txt`, `crossing_skew_summary.txt` |
| view check (same ports, edges and layers in LEF, Liberty, netlist and pin order) | `view_check.txt` |
| Liberty against the flat layout, per interface at SS and FF | `model_comparison.txt` |
| checksums of every view | `manifest.txt` |

## Building

| command | what it does |
|---|---|
| `make -j 3 ci` | the test command (what `.ci/run` runs): sign-off's lock, design, bench, coverage and mutant checks, the four-state reset check, the bench from random power-up states, every bench run in four-state simulation, the mutant kills, the self-tests of the project's own checks, the flow to the routed final stage, the floorplan rules, the early constraint check, the layout result against `signoff/pending` and the equivalence proof |
| `make place`, `make final`, `make gds` | the flow to placement, to the routed database, to the GDS, in `build/flow/` (about 9 minutes to GDS at 8 threads on run `release-1`) |
| `make signoff` | the release run, outside CI: the flow to GDS, the whole sign-off in both modes at SS, TT and FF with `--record`, `make own-checks` and `make handoff`. Each step runs even when one before it fails, and the target fails if any did (2 h 55 min in all, 9,567 s of it the sign-off at `-j 6`, on run `release-1`) |
| `make own-checks` | the project's own checks on the final layout, for what the sign-off doesn't measure: scan shift through every chain, the four-state reset simulation, clock skew and insertion, crossing skew per register pair, SLVT share, utilization, the floorplan rules and the layout result. The scan rules (one clock tree per chain, balanced lengths, no chain ending on a synchronizer's first stage) are held by the stitch step of the flow, which stops on a break |
| `make handoff` | the hand-off views, the view check and the Liberty comparison |
| `make layout-image` | the layout overview (`runs/layout.png`), the routed layout and the placement density pictures |
| `make congestion-map` | the global route's overflowing gcell edges by layer and region, with a picture |
| `make model` | the Murphi protocol models (outside CI, needs Debian's `rumur`) |
| `make bench-sizes` | the testbench at 96 and 448 entries |
| `make bench-starts` | every bench run on the RTL from eight random power-up states, the quota-filling runs from 64 (in CI, with its self-test) |
| `make bench-fourstate` | every bench run of `design.json` and `lookup_turns` with its check bound into the RTL, in the simulator's four-state mode (in CI, about 15 s) |
| `make mutant-kills` | every bench run on copies of the RTL with one mutant each from `tests/cases/` (in CI): each `mutant_*.patch` must fail a run and each `survivor_*.patch` pass them all |

`build/` should be a link to a folder outside the checkout (`.ci/run` makes
one). Stages rebuild when the content of their inputs changes.

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. Synthesis, layout, simulation and
equivalence checking run through the tools named in [`tools/`](tools/),
whose `README.rst` gives their versions and which tool runs each step.
OpenROAD draws the routed-layout picture, ImageMagick renders the overview
and KLayout merges the GDS.

## Repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, top `etsch_niu` |
| `models/` | simulation models of the four SRAM macros and the clock gate cell |
| `tb/` | the self-checking testbench and its reference model |
| `model/` | the Murphi models of the ordering and reservation protocol |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | settings, floorplan, pin table, power grid, scan, placement, clock tree, routing, ECO, final and hand-off scripts |
| `mk/`, `Makefile` | the make flow |
| `scripts/` | the project's own checks, the hand-off scripts, the pictures and the GDS merge |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, design review, protocol models and integration notes |
| `runs/` | the table of runs (`runs.csv`), a record of each run that decided something, the pictures, and `signoff.csv`, the figures that `signoff run --record` wrote in run `release-1` (generated; the sign-off's record check compares later runs with it) |
| `tests/cases/` | directed cases, the bad inputs of the own checks and the mutant patches of `make mutant-kills` |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Release notes

### Release 1.0

Commit `f1c5f7e` (release run `release-1`), with the records and documents
of the commits after it. It is not signed off: the port B read-rate goal
is open. It contains:

- the RTL at 416 tracker entries with three changes since the freeze: the
  packetizer finishes every packet across a core reset, writes and port B
  reads take turns only where they meet, and the release controller
  captures a follower only when the tail has a successor
  (`runs/rtl_changes_1.rst`);
- the outline at 62% (die 266.274 x 222.210 um), the designed pin order and
  the port A macros grouped by lane;
- the flow from RTL to GDS, the whole sign-off configuration, and the own
  checks;
- the testbench with the new tests `reset_packet`, `follow_wait`,
  `head_wait`, `write_head_wait` and `lookup_turns`, a random generator for
  each agent, and the four-state runs in CI;
- `make handoff` and `doc/integration.rst` for chip integration.
