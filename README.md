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

![Layout overview of run signoff-7: cell density, macros, M8 and M9 straps, the clk_core trunk and the pins](runs/layout.png)

The routed layout and the placement density of the same run are in
`runs/layout_routed.png` and `runs/placement_density.png`.

## Status

The RTL of commit `22b4701` mends faults found in release 1.1: queued R
beats and B responses that left a port after a port reset or a divider
stop, B slots lost at those resets, the register read data that could
change while the ring node captured it across a core reset, and the read
release faults that kept port A below full rate (on one ID while port B
reads, at a fixed 500-cycle round trip, and at 96 entries). Its flow orders
the scan chains by leaf clock net after the clock tree. The layout was
signed off in run `signoff-7` (`runs/signoff_7.rst`): `make signoff` on a
clean checkout of commit `22b4701` with an empty build folder, the whole
sign-off in both modes at SS, TT and FF with `--record`, the own checks and
the hand-off views. Its verdict: **SIGNOFF PASS**, 28 checks passing and
six not applicable (the record check among them, since the run wrote the
record), with every own check and the hand-off views passing, in 6,068 s.
No run with the sign-off's release bars was made on it. Release 1.1
(`runs/release_3.rst`) remains the last release.

## Targets and results

Every figure below comes from run `signoff-7` (`runs/signoff_7.rst`),
unless the row names another run. Its layout has the figures of run `r9`
(final DEF MD5 `6aa40156`). The commits after `22b4701` change only
pictures, documents and records.

| target | specification | result | run | state |
|---|---|---|---|---|
| core clock setup | 952 ps, 5% OCV, 3% setup uncertainty | sign-off, functional: +31.6 ps at SS, +186.4 at TT, +248.0 at FF; flow: +17.1 ps at SS | `signoff-7` | met |
| clk_a, clk_b, clk_ring | 1904 ps, 3808 ps, 20 ns | within the sign-off's slack check (36 of 36 items) | `signoff-7` | met |
| hold | both modes, SS, TT, FF, 10 ps uncertainty | functional +21.5 (SS), +11.9 (TT), +6.1 ps (FF); shift +20.4, +11.9, +6.1 ps; FF set by a scan hop in port B's release data register (QN to SI) | `signoff-7` | met |
| slew, capacitance | Liberty's limits | electrical 13 of 13 | `signoff-7` | met |
| read rates, workload | goal 99% on both ports | seed 1: A 99.66%, B 99.88%; seeds 1 to 12: A 99.66 to 99.96%, B 99.36 to 100% | `signoff-7`; `make read-rates` in CI at `22b4701` | met |
| read rates, fixed round trip | full rate on single-beat reads up to 500-cycle round trips at 416 entries, and up to the quotas table's figure at other sizes; goals 100% on both ports | sign-off bench (seed 2): A 100%, B 100%; `make read-rates`, seeds 1 to 8: A and B 100% on every seed; size regression: every steady-state port A edge carries a beat at 96 entries (111 cycles) and 448 entries | `signoff-7`; CI at `22b4701` | met |
| read rates, one ID | full rate on one ID | port A alone 100%; both ports on one ID each at a 60-cycle round trip 100% and 100% (`one_id_both`; release 1.1: A 54.65%) | `signoff-7` | met |
| responses after a port reset | no R beat or B response of a transfer accepted before a port reset or a divider stop | `reset_queues`: 37 cases over both ports, both queues and every clock phase at the shortest reset lengths (17 failed on release 1.1) | `signoff-7` | met |
| B slots after resets | 32 on port A, 16 on port B after every reset | `reset_b_slots`: 32 and 16 after each of 20 resets (release 1.1 fell to 14 and 8) | `signoff-7` | met |
| register read across a core reset | read data and acknowledge held while the ring node's request is high | `ring_read_reset` with its bound check, in `make bench-fourstate` | CI | met |
| chunks in use | a class is judged by its peak use (Specification, Recycling budget) | `make read-rates`, workload seeds 1 to 12: port A mean 202.9 to 209.2, peak 207 to 214 of 512; port B mean 93.8 to 97.3, peak 105 to 109 of 128; fixed 500-cycle run, seeds 1 to 8: port A peak 254 of 512, port B peak 128 of 128 | CI at `22b4701` | recorded |
| late response at a fixed 500-cycle round trip | at most `ceil(d/4) + 1` port B AR edges lost | 0 edges held for d = 1 and d = 4 (`late_b`) | `signoff-7` | met |
| long read behind a fragmented buffer | header within 2 x chunks + 3 cycles of the last earlier R beat (1,027 on A, 259 on B) | port A 125 cycles before that beat, port B 39 after it (`long_read`) | `signoff-7` | met |
| response latency | R output register within 12 core cycles of the NoC response register | 11 core cycles (`head_wait`); port A B responses 11 (`write_head_wait`) | `signoff-7` | met |
| another ID's wait behind a followed list | bounded (review case S6) | 24 core cycles against 30 (`follow_wait`) | `signoff-7` | met |
| clock skew per domain | 60 ps, SS and FF | core 52.2, A 24.2, B 29.3 ps at SS; 41.2, 15.9, 19.5 ps at FF | `signoff-7` | met |
| clock insertion | core 380 ps, A and B 450 ps, from the corner pin | core 334.8 ps at SS (230.3 at FF), A 316.5, B 319.0 | `signoff-7` | met |
| crossing skew | 60 ps per core-to-A and core-to-B pair, SS and FF | 26,657 pairs, worst 37.5 ps (SS), 28.9 ps (FF) | `signoff-7` | met |
| die area | at most 59,300 um2 (goal) | 59,168.7 um2, die 266.274 x 222.210 um, the outline of release 1.0 | `signoff-7` | met |
| utilization | 62% at about 1.2:1 (own check and floorplan rules in CI: within half a point) | 62.2% after routing (20,887 um2 of cells and taps, 15,239 um2 of macros, on a 58,118 um2 core, 1.200:1) | `signoff-7` | met |
| pin order and macro placement | a fixed order for chip integration | as in release 1.0, `flow/pin_order.csv`, checked by the floorplan rules and the view check | `signoff-7` | met |
| layers | signals M2 to M7, power M8 and M9 | as set; floorplan rules pass | `signoff-7` | met |
| router rules | no violation | 0 after detailed routing over 120,693 signal nets; 243 global-route edges over the adjusted capacity at the last global route | `signoff-7` | met |
| LVS | layout against the netlist | passes | `signoff-7` | met |
| IR drop | 3% per rail, static | VDD 2.04%, VSS 2.76% | `signoff-7` | met |
| DRC | the sign-off's deck | drc 3 of 3: GDS equals the database; the deck ran on 125 of the 621 windows that the check drew, 130,964 markers in 15 rules it does not judge | `signoff-7` | met |
| SLVT share | 25% of cells | 9.4% of 117,534 cells | `signoff-7` | met |
| scan | 16 chains, shift at 100 MHz | 16 of 16 chains shift in simulation of the routed netlist | `signoff-7` | met |
| reset | four-state reset simulation, incl. divider and port resets released together (case S5) | 5 of 5 cases pass | `signoff-7` | met |
| four-state bench | every bench run | 14 of 14 runs pass, in CI | CI at `22b4701` | met |
| chunk allocator alone | no chunk granted while owned, no jump in a grant cycle, every read granted | `make chunk-alloc`: 4 of 4 runs pass; its self-test fails on the grant register's first chunk read free; in CI | CI | met |
| power-up states | every bench run from any power-up state | `make bench-starts`, in CI, with `rst_core_n` held low for 40 core cycles, about two ring cycles (the integration notes ask for 16, and for `rst_ring_n` low four ring cycles first, which the bench does not wait for), and the bench's NoC model ignoring the link until it rises | CI | met |
| equivalence | final netlist equal to the RTL | proved by the equivalence checker (CI at `22b4701`, 41 s); the sign-off's equiv 6 of 6 and rtl 7 of 7, the rtl check with the `[[retimed]]` entry and 4,269 of 97,519 points on random cycles | `signoff-7`; CI | met |
| gate-level simulation | the bench on the netlists | gatesim 24 of 24: all 12 runs on the synthesized and the final netlist, from three random starts and from all ones | `signoff-7` | met |
| coverage | 90% of lines and branches | lines 99.27%, branches 98.99% | `signoff-7` | met |
| mutants | 85% of 30, 70% of 20 in control | all 100% (30 of 30), control 95% (19 of 20), survivor 93 | `signoff-7` | met |
| constraints | both modes, every exception reasoned | exceptions 3 of 3, constrained 19 of 19, sdc 21 of 21, clocks 19 of 19 | `signoff-7` | met |
| cells | about 78,000 | 98,176 synthesized (the size check counts 97,935 without buffers and ties; the record's 98,151); size check 2 of 2 | `signoff-7` | over the estimate (`runs/tracker_size.rst`) |
| power | recorded | 159.1 mW on the workload at TT; power check 4 of 4 | `signoff-7` | recorded |
| hand-off | views, view check, Liberty within 5 ps of the flat layout | every view built; view check passes; worst difference +2.0 ps | `signoff-7` | met |
| sign-off | SIGNOFF PASS | **SIGNOFF PASS**: 28 checks pass; frozen, antenna, rebuilt, levels, faults and record not applicable | `signoff-7` | met |

## Open items and known weaknesses

- **Utilization.** 62.2% (62.159%) after routing, against 62% within half
  a point, with the hold cells that the scan order saved. Without the scan
  order the same RTL routed at 62.6% (run `r7`).
- **Scan wire.** The chains are ordered by leaf clock net after the clock
  tree, which took the hold cells that feed only scan inputs from 7,710 to
  1,115 and utilization from 62.6% to 62.2% (`runs/scan_order_1.rst`), but
  doubled the scan wire (45.9 to 100.7 mm), which loads the flops'
  functional output nets. A nearest-neighbour order of the same groups
  (73.7 mm) was tried and not kept.
- **Tests of the read mends.** The sign-off's own fixed run (seed 2)
  passes without the deferred successor and the early head on port A's
  selector; only the fixed runs of `make read-rates` (seeds 1 to 8) and of
  the size regression (96 and 448 entries), both in CI, fail without them,
  and no mutant of either was added.
- **Port B's extra cycle.** Port B's figures count one cycle beyond the
  budget's 11 for a lookup lost to port A's read engine or a release read
  held behind a response write in port B's macro (Specification, Recycling
  budget). That both never fall on the same read was not derived.
- **Tests of the reset mend.** `reset_queues` fails on release 1.1's RTL
  for port A's B queue and for divider stops, but not for a port B port
  reset at the shortest length: the run state then stays low for 16 to 19
  core cycles, long enough for release 1.1 to empty port B's 16-beat R
  queue one beat a cycle (`runs/reset_tests_1.rst`). After a reset, the
  port's owed B slots return one a cycle, so a burst of writes right after
  the reopening can wait up to 32 core cycles for its last slots.
- **Ring capture across a core reset.** The crossing of the register read
  data into `clk_ring` is judged by reading the RTL and by a bound check
  that sweeps the reset time (`ring_read_reset` in `make bench-fourstate`),
  since a simulation has no capture window.
- **Power-up reset length.** At power-up the integration notes ask for
  `rst_core_n` low for 16 core cycles and until `rst_ring_n` has been low
  four ring cycles; no test holds it for less than 40 core cycles, and no
  test waits for the ring reset before releasing it.
- **rtl check, not a full proof.** Synthesis joined `stage_tried` with
  `stage_followed` in both write release engines, and the lookup arbiter
  and what it feeds read the joined register. A `[[retimed]]` entry in
  `signoff/etsch_niu.toml` leaves those registers out of the pairing, and
  the check passes in run `signoff-7` (7 of 7) with 4,269 of 97,519
  compare points resting on 20,000 random cycles, not on proof. The
  equivalence checker proves the netlist equal to the RTL with registers
  free (`runs/rtl_check_1.rst`).
- **Surviving mutant 93 of run `signoff-7`** (the group mask of a port A write
  selector, `niu_head_select` line 66 stuck at 1, survivor 94 of release
  1.1) moves a write response by
  at most two core cycles within the 12-cycle bound, and the specification
  leaves the order among ready heads free, so no test can be derived for it
  (`runs/write_head_wait_1.rst`, `runs/survivors_2.rst`). The `write_turn`
  mutant is caught by `lookup_turns`, whose bound check reaches into the
  RTL, so only `make mutant-kills` and `make bench-fourstate` see it, not
  the sign-off.
- **Next-fit tests.** `late_b` at 1 cycle late can't catch a blind jump,
  since the RTL frees each chunk 2 to 3 cycles before its reuse; only the
  4-cycle case does. The clear-late and lap-restart mutants are caught by
  one contrived pass of `idle_ring_b`. The port A long read seldom waits
  long behind 512 chunks (`runs/allocator_tests_1.rst`).
- **Bench time.** The sign-off gave no note on the bench's time in
  run `signoff-7`; the twelve runs grew by about 6% of simulated cycles with
  the new tests, and the advised 40 s of processor time can be passed on a
  loaded machine (45 s in run `release-3-record`).
- The SRAM and register file macros have typical timing views only, so
  paths through them are estimates at SS and FF, and their power and the IR
  drop rest on the configured macro powers. The GDS holds them as empty
  cells.
- Setup at SS has little margin: +31.6 ps in the sign-off and +17.1 ps in
  the flow's own timing, from the tracker's head-set register into port B's
  read selector's first level (`runs/signoff_7.rst`). Between layouts that
  differ little it moves by tens of picoseconds.
- The hold cells on D pins grew from 3,800 to 5,718 between the layouts of
  `signoff-6` and `signoff-7`, and we did not trace why
  (`runs/scan_order_1.rst`).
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
the chip team, and `runs/signoff_7.rst` keeps short excerpts.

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
| `make -j 3 ci` | the test command (what `.ci/run` runs): sign-off's lock, design, bench, coverage and mutant checks, the four-state reset check, the bench from random power-up states, every bench run in four-state simulation, the mutant kills, the read rates, the testbench at 96 and 448 entries, the self-tests of the project's own checks, the flow to the routed final stage, the floorplan rules (utilization of the final layout held to 62% within half a point, unless `signoff/pending` lists the miss), the early constraint check, the layout result (setup and hold of both modes at SS and FF) against `signoff/pending` and the equivalence proof |
| `make place`, `make final`, `make gds` | the flow to placement, to the routed database, to the GDS, in `build/flow/` (about 7 minutes to GDS at 8 threads from an empty build folder in run `signoff-7`) |
| `make signoff` | the release run, outside CI: the flow to GDS, the whole sign-off in both modes at SS, TT and FF with `--record`, `make own-checks` and `make handoff`. Each step runs even when one before it fails, and the target fails if any did (6,068 s in all in run `signoff-7`, the flow from an empty build folder included). `make signoff RELEASE=1` judges by the sign-off's release bars instead, against the committed record |
| `make own-checks` | the project's own checks on the final layout, for what the sign-off doesn't measure: scan shift through every chain, the four-state reset simulation, clock skew and insertion, crossing skew per register pair, SLVT share, utilization, the floorplan rules and the layout result. The scan rules (one clock tree per chain, balanced lengths, no chain ending on a synchronizer's first stage) are held by the stitch step of the flow and by the reorder after the clock tree, which keeps each chain's flops and ends; both stop on a break (`make scan-stitch-selftest`, `make scan-reorder-selftest`) |
| `make handoff` | the hand-off views, the view check and the Liberty comparison |
| `make layout-image` | the layout overview (`runs/layout.png`), the routed layout and the placement density pictures |
| `make congestion-map` | the global route's overflowing gcell edges by layer and region, with a picture |
| `make model` | the Murphi protocol models (outside CI, needs Debian's `rumur`) |
| `make bench-sizes` | the testbench at 96 and 448 entries (in CI) |
| `make read-rates` | the workload on seeds 1 to 12 and the fixed 500-cycle run on seeds 1 to 8 with a probe bound into the RTL: rates, missed edges by class, AR edges held for want of chunks, chunks in use; fails below the goals (in CI) |
| `make chunk-alloc` | the chunk allocator alone under random grants and frees, with its self-test (in CI) |
| `make bench-starts` | every bench run on the RTL from eight random power-up states, the quota-filling runs from 64 (in CI, with its self-test) |
| `make bench-fourstate` | every bench run of `design.json`, `lookup_turns` and `ring_read_reset` with their checks bound into the RTL, in the simulator's four-state mode (in CI, about 15 s) |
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
| `runs/` | the table of runs (`runs.csv`), a record of each run that decided something, the pictures, and `signoff.csv`, the 34 figures that `signoff run --record` wrote in run `signoff-7` (generated; the sign-off's record check compares later runs with it) |
| `tests/cases/` | directed cases, the bad inputs of the own checks and the mutant patches of `make mutant-kills` |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Release notes

### Since release 1.1

Commit `22b4701` (run `signoff-7`, SIGNOFF PASS), not yet a release:

- Port resets and divider stops empty the R and B queues at once and drop
  whatever the release pipeline still brings, and the B slots of the
  dropped responses return through an owed count, also after the reopening
  (`runs/port_reset_1.rst`).
- The register block holds its acknowledge and read data through a core
  reset until the ring node's request falls, and makes an access that
  arrives during the reset after it.
- Lookup requests are arbitrated by request alone; the follow flag is made
  a cycle ahead with the completion as it will stand; a lost hand-over is
  asked for again; port A's read selector masks the head that its engine
  is about to ask for, and offers its first level while its output is
  empty; a next entry known incomplete is not looked up; port A's read
  engine keeps a complete successor that it passes over for its next
  lookup (`runs/read_release_1.rst`). Both ports take every edge at a
  fixed 500-cycle round trip, and port A at 96 entries up to the quotas
  table's 111 cycles.
- The flow orders each scan chain by leaf clock net after the clock tree,
  which removes most scan hold cells (`runs/scan_order_1.rst`).
- Tests `reset_queues`, `reset_b_slots`, `one_id_both`, `ring_read_reset`
  with its bound check, and a fixed-round-trip run that fails on any
  steady-state edge without a beat; the limits hold goals on the fixed run.
  CI runs the read rates and the size regression.
- CI's layout result judges both modes at SS and FF, and CI's floorplan
  rules hold utilization to 62% within half a point.
- Documents: the request link at power-up (16-cycle core reset, NoC
  ingress held in reset), the core reset released only after the ring
  reset has acted, and sentences that left behaviour open.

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
