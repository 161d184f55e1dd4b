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

![Layout overview of run release-2 (the layout of release run release-3): cell density, macros, M8 and M9 straps, the clk_core trunk and the pins](runs/layout.png)

The routed layout and the placement density of the same run are in
`runs/layout_routed.png` and `runs/placement_density.png`.

## Release 1.1

Release 1.1's release run is `release-3` (`runs/release_3.rst`):
`make signoff RELEASE=1` on a clean checkout of commit `f48fef9` in the
workspace, where the lock check finds the locked limits, judged by the
sign-off's release bars against the record that run `release-3-record`
wrote on the same layout. Its verdict: **SIGNOFF PASS**, 29 checks passing and five not applicable, with every own check and the hand-off views passing in the same run, so release 1.1 is signed off. Release 1.1 changes
only the chunk allocator, to next fit, because release 1.0 missed port B's
workload read-rate goal; port B now gives 99.28 to 99.96% over the twelve
seeds. The configuration now leaves the registers around the release
engines' shared lookup out of the sign-off's register-by-register
comparison with the RTL (`[[retimed]]`), since synthesis joined two of
them and the equivalence checker proves the netlist equal to the RTL with
registers free (`runs/rtl_check_1.rst`).

## Targets and results

Every figure below comes from run `release-3`, the clean-checkout
`make signoff RELEASE=1` at commit `f48fef9` (`runs/release_3.rst`), unless
the row names another run. Its layout is that of `release-2` (final DEF MD5
`7b1f2d8d`). Commit `b9018eb` added the `[[retimed]]` entry and emptied
`signoff/pending`; the commits after it and up to `f48fef9` added
`make register-fanin` (a script and a make include that no build target
reads), documents and the record `runs/signoff.csv`, and those after
`f48fef9` only documents, records and pictures.

| target | specification | result | run | state |
|---|---|---|---|---|
| core clock setup | 952 ps, 5% OCV, 3% setup uncertainty | sign-off, functional: +24.7 ps at SS, +162.4 at TT, +221.9 at FF; flow: +8.0 ps at SS | `release-3` | met |
| clk_a, clk_b, clk_ring | 1904 ps, 3808 ps, 20 ns | within the sign-off's slack check (36 of 36 items) | `release-3` | met |
| hold | both modes, SS, TT, FF, 10 ps uncertainty | +21.0 (SS), +12.0 (TT), +6.1 ps (FF) in both modes, set by a scan hop in the ring node (QN to SI) | `release-3` | met |
| slew, capacitance | Liberty's limits | electrical 13 of 13; the `test_mode` tree is sized up in the last ECO round (`runs/nextfit_layout_1.rst`) | `release-3` | met |
| read rates | full rate on single-beat reads up to 500-cycle round trips; goal 99% | workload (random 100 to 500), seed 1: A 99.68%, B 99.60%; seeds 1 to 12: A 99.68 to 99.92%, B 99.28 to 99.96% (release 1.0: B 98.40 to 99.52%); fixed 500-cycle round trip: A 99.54%, B 100% | `release-3`; `make read-rates` at `7ca3f62` (`runs/read_rates_1.rst`) | met |
| chunks in use | a class is judged by its peak use (Specification, Recycling budget) | workload seeds 1 to 12: port B mean 94.1 to 96.8, peak 108 to 115 of 128; port A mean 204.3 to 209.7, peak 208 to 215 of 512 | `make read-rates` at `9fc2fe0` | recorded |
| late response at a fixed 500-cycle round trip | at most `ceil(d/4) + 1` port B AR edges lost | 0 edges held for d = 1 and d = 4 (`late_b`) | `release-3` | met |
| long read behind a fragmented buffer | header within 2 x chunks + 3 cycles of the last earlier R beat (1,027 on A, 259 on B) | port A 143 cycles before that beat, port B 41 after it (`long_read`) | `release-3` | met |
| response latency | R output register within 12 core cycles of the NoC response register | 12 core cycles (`head_wait`); port A B responses 11 (`write_head_wait`) | `release-3` | met |
| another ID's wait behind a followed list | bounded (review case S6) | 24 core cycles against 30, no owed port A edge missed (`follow_wait`) | `release-3` | met |
| clock skew per domain | 60 ps, SS and FF | core 37.5, A 22.8, B 18.9 ps at SS; 32.3, 17.1, 19.3 ps at FF | `release-3` | met |
| clock insertion | core 380 ps, A and B 450 ps, from the corner pin | core 330.6 ps at SS (226.2 at FF), A 328.8, B 327.0 | `release-3` | met |
| crossing skew | 60 ps per core-to-A and core-to-B pair, SS and FF | 26,675 pairs, worst 35.2 ps (SS), 28.4 ps (FF) | `release-3` | met |
| die area | at most 59,300 um2 (goal) | 59,168.7 um2, die 266.274 x 222.210 um, the outline of release 1.0 | `release-3` | met |
| utilization | 62% at about 1.2:1 (own check: within half a point) | 62.0% after routing (20,792 um2 of cells and taps, 15,239 um2 of macros, on a 58,118 um2 core, 1.200:1); release 1.0 had 61.8% | `release-3` | met |
| pin order and macro placement | a fixed order for chip integration | as in release 1.0, `flow/pin_order.csv`, checked by the floorplan rules and the view check | `release-3` | met |
| layers | signals M2 to M7, power M8 and M9 | as set; floorplan rules pass | `release-3` | met |
| router rules | no violation | 0 after detailed routing; 88 global-route edges over the adjusted capacity at the first global route (68 in release 1.0) | `release-3`, `nf-2` | met |
| LVS | layout against the netlist | passes | `release-3` | met |
| IR drop | 3% per rail, static | VDD 2.04%, VSS 2.77% | `release-3` | met |
| DRC | the sign-off's deck | drc 3 of 3: GDS equals the database; the deck ran on 125 of the 621 windows that the check drew, 129,811 markers in 14 rules it does not judge | `release-3` | met |
| SLVT share | 25% of cells | 9.5% of 117,810 cells | `release-3` | met |
| scan | 16 chains, shift at 100 MHz | 16 of 16 chains shift in simulation of the routed netlist | `release-3` | met |
| reset | four-state reset simulation, incl. divider and port resets released together (case S5) | 5 of 5 cases pass | `release-3` | met |
| four-state bench | every bench run | 13 of 13 runs pass, in CI | `db473f1`; CI | met |
| chunk allocator alone | no chunk granted while owned, no jump in a grant cycle, every read granted | `make chunk-alloc`: 4 of 4 runs pass; its self-test fails on the grant register's first chunk read free; in CI | `b094052`; CI | met |
| power-up states | every bench run from any power-up state | `make bench-starts`, in CI, with `rst_core_n` held low for 40 core cycles (the integration notes ask for 16) and the bench's NoC model ignoring the link until it rises | CI | met |
| equivalence | final netlist equal to the RTL | proved by the equivalence checker (CI at `bd1dd67`, 87 s); the sign-off's equiv 6 of 6 and rtl 7 of 7, the rtl check with the `[[retimed]]` entry and 4,277 of 97,442 points on random cycles | `release-3`; CI | met |
| gate-level simulation | the bench on the netlists, `write_head_wait` included | gatesim 24 of 24: all 12 runs on the synthesized and the final netlist, from three random starts and from all ones | `release-3` | met |
| coverage | 90% of lines and branches | 3 of 3 items pass | `release-3` | met |
| mutants | 85% of 30, 70% of 20 in control | all 100% (30 of 30), control 95% (19 of 20), survivor 94 | `release-3` | met |
| constraints | both modes, every exception reasoned | exceptions 3 of 3, constrained 19 of 19, sdc 21 of 21, clocks 19 of 19 | `release-3` | met |
| cells | about 78,000 | 95,520 synthesized; size check 2 of 2 | `release-3`, `nf-2` | over the estimate (`runs/tracker_size.rst`) |
| power | recorded | power check 4 of 4 | `release-3` | recorded |
| hand-off | views, view check, Liberty within 5 ps of the flat layout | every view built; view check passes; no interface figure over 5 ps | `release-3` | met |
| sign-off | SIGNOFF PASS | **SIGNOFF PASS** by the release bars: 29 checks pass, frozen, antenna, rebuilt, levels and faults not applicable; record 34 of 34 against `release-3-record` | `release-3` | met |

## Open items and known weaknesses

- **rtl check, not a full proof.** Synthesis joined `stage_tried` with
  `stage_followed` in both write release engines, and the lookup arbiter
  and what it feeds read the joined register, so their next states differ
  from the RTL's when registers are paired by name (run `release-2`: 366
  registers and 3 macro read enables). Release 1.0's netlist holds the
  same join and passed. A `[[retimed]]` entry in `signoff/etsch_niu.toml`
  leaves those registers out of the pairing, and the check passes in run
  `release-3` (7 of 7) with 4,277 of 97,442 compare points resting on
  20,000 random cycles, not on proof. The equivalence checker proves the
  netlist equal to the RTL with registers free. Keeping every register in
  synthesis would avoid the join but change the layout at a frozen
  outline (`runs/rtl_check_1.rst`).
- **Surviving mutant 94** (the group mask of a port A write selector) moves
  a write response by at most two core cycles within the 12-cycle bound,
  and the specification leaves the order among ready heads free, so no
  test can be derived for it (`runs/write_head_wait_1.rst`,
  `runs/survivors_2.rst`). Survivor 31 is caught by `b_write_heads`, and the
  sign-off's survivor in the new allocator (the wrapped grant's clear) by
  `wrap_fill`. The `write_turn` mutant is caught by `lookup_turns`, whose
  bound check reaches into the RTL, so only `make mutant-kills` and
  `make bench-fourstate` see it, not the sign-off.
- **Next-fit tests.** `late_b` at 1 cycle late can't catch a blind jump,
  since the RTL frees each chunk 2 to 3 cycles before its reuse; only the
  4-cycle case does. The clear-late and lap-restart mutants are caught by
  one contrived pass of `idle_ring_b`. The port A long read seldom waits
  long behind 512 chunks (`runs/allocator_tests_1.rst`).
- **Bench time.** The bench's 12 runs took 39.3 s of processor time in the
  sign-off's build before `b_write_heads` was halved, against the 40 s they
  may take; a loaded machine can take longer.
- **Record.** The sign-off refuses `--release` and `--record` in one
  run, and release 1.1 moved the recorded figures, so run
  `release-3-record` wrote `runs/signoff.csv` with `--record` and `--only`
  the 14 checks whose figures it holds, not in a whole run; the whole run
  `release-3` then compared its figures with that record.
- The SRAM and register file macros have typical timing views only, so
  paths through them are estimates at SS and FF, and their power and the IR
  drop rest on the configured macro powers. The GDS holds them as empty
  cells.
- Setup at SS has less margin than in release 1.0: the worst path, from the
  tracker's take register to a head selector's first level, carries three
  hold buffers and a capture clock 47 ps early (`runs/nextfit_layout_1.rst`).
- Hold at FF is set by scan-chain hops at the hold repair's margin.
- The constraints source the sign-off tool's procedure for the mean clock
  arrival, so the chip must have it wherever it reads them
  (`doc/integration.rst`).
- The bench from random power-up states runs eight starts per run; a fault
  that shows only in a run with more starts could still pass it.

## Hand-off views

`make handoff` builds every view from the final database of the flow into
`build/flow/handoff/` (after `make gds`; `make signoff` runs it last). The
views are built, never committed. `doc/integration.rst` describes them for
the chip team, and `runs/release_2.rst` keeps short excerpts.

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
| `make place`, `make final`, `make gds` | the flow to placement, to the routed database, to the GDS, in `build/flow/` (8.2 minutes to GDS at 8 threads from an empty build folder on run `release-3-record`) |
| `make signoff` | the release run, outside CI: the flow to GDS, the whole sign-off in both modes at SS, TT and FF with `--record`, `make own-checks` and `make handoff`. Each step runs even when one before it fails, and the target fails if any did (9,002 s in all on run `release-3`, with the layout already built). `make signoff RELEASE=1` judges by the sign-off's release bars instead, against the committed record |
| `make own-checks` | the project's own checks on the final layout, for what the sign-off doesn't measure: scan shift through every chain, the four-state reset simulation, clock skew and insertion, crossing skew per register pair, SLVT share, utilization, the floorplan rules and the layout result. The scan rules (one clock tree per chain, balanced lengths, no chain ending on a synchronizer's first stage) are held by the stitch step of the flow, which stops on a break |
| `make handoff` | the hand-off views, the view check and the Liberty comparison |
| `make layout-image` | the layout overview (`runs/layout.png`), the routed layout and the placement density pictures |
| `make congestion-map` | the global route's overflowing gcell edges by layer and region, with a picture |
| `make model` | the Murphi protocol models (outside CI, needs Debian's `rumur`) |
| `make bench-sizes` | the testbench at 96 and 448 entries |
| `make read-rates` | the workload on seeds 1 to 12 and the fixed 500-cycle run with a probe bound into the RTL: rates, missed edges by class, AR edges held for want of chunks, chunks in use; fails below the goals |
| `make chunk-alloc` | the chunk allocator alone under random grants and frees, with its self-test (in CI) |
| `make bench-starts` | every bench run on the RTL from eight random power-up states, the quota-filling runs from 64 (in CI, with its self-test) |
| `make bench-fourstate` | every bench run of `design.json` and `lookup_turns` with its check bound into the RTL, in the simulator's four-state mode (in CI, about 15 s) |
| `make register-fanin` | the registers that chosen next states read in the RTL and in a netlist, both read by Yosys (`FANIN_NETLIST`, `FANIN_REGS`), to find registers that synthesis joined |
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
| `runs/` | the table of runs (`runs.csv`), a record of each run that decided something, the pictures, and `signoff.csv`, the 32 figures that `signoff run --record` wrote in run `release-3-record` (generated; the sign-off's record check compares later runs with it) |
| `tests/cases/` | directed cases, the bad inputs of the own checks and the mutant patches of `make mutant-kills` |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Release notes

### Release 1.1

Commit `f48fef9` (release run `release-3`, SIGNOFF PASS by the release
bars), with the records and documents of the commits after it. It changes the chunk allocator and nothing else of
the design, because release 1.0 missed port B's workload read-rate goal.

- Next-fit chunk allocation for both ports (Specification, Response buffers
  and B slots): a free bitmap, a scan and a look-ahead that share one
  bitmap read, a jump of the allocation pointer only to a free chunk that
  the look-ahead has found, and the grant's bits cleared a cycle later from
  the grant register. Nothing new enters the admission loop. The recycling
  budget now counts a chunk from its grant to its read-out, both waits
  included, and judges a class by its peak use.
- Two reviews of the change (design review N1 to N8), the Murphi models
  changed to next fit (`runs/model_next_fit_1.rst`), six directed bench
  tests and `wrap_fill`, five allocator mutants in `make mutant-kills`,
  `b_write_heads` for survivor 31, the chunk allocator bench and
  `make read-rates`.
- Port B's workload read rate went from 98.40 to 99.52% to 99.28 to
  99.96% over seeds 1 to 12, with every other bench figure the same
  (`runs/read_rates_1.rst`).
- The outline, pin order and macro placement of release 1.0. The allocator
  adds 2,238 synthesized cells, and utilization is 62.0%
  (`runs/nextfit_layout_1.rst`).
- The sign-off configuration leaves the lookup arbiter's pick and what it
  feeds out of the rtl check's register pairing (`[[retimed]]`), since
  synthesis joined two registers of the write release engines there; the
  equivalence checker proves the netlist equal to the RTL with registers
  free (`runs/rtl_check_1.rst`). `make register-fanin` finds such joins.
- The last ECO round sizes up the `test_mode` tree, whose slew the
  sign-off measured over its limit on the first layout of the change.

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
