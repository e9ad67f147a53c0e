# Poulton-XBAR

Poulton-XBAR is the command and data crossbar between the eight engine clusters and the eight shared targets of one
packet-engine array in a network processor. Clusters send split read and write transactions over a shared 64-bit command
bus, and the block returns read data and write completions on each cluster's 128-bit read port. It is built in ASAP7 at
800 MHz on the yield-approved cell list as eight hardened target slices (`xbar_slice`) around a spine, which the top level
(`xbar`) holds. Each slice queues commands in one 128x64 register file, tracks up to 20 open transactions with a line check
for ordering, pulls write data into a 64-beat write buffer and holds returned reads in a 128-beat read buffer, five macros in
all. The spine holds the command arbiter with its credit counters, the write-pull arbiters, the write-bus broadcast, the
return crossbar and the register block.

![Routed top with its eight slices (run t17e: t17 after two ECO rounds with the clock trim, routed clean)](runs/xbar_route.png)

![Routed slice (run s10)](runs/xbar_slice_route.png)

The specification is `doc/spec.rst`. The ports, registers and the outcome of every collision and reset case are in
`doc/interface.rst`, the slice ports and the rules between spine and slices in `doc/integration.rst`, and the design review
in `doc/design_review.rst`.

## Status

**The design is not signed off.** It is signed off only when one `make signoff` from a clean checkout gives SIGNOFF PASS at
both levels and the project's own checks pass. Every check that does not pass stands in `signoff/pending` with its figure
and cause.

Closed:
- RTL of both levels at full size, the reference scoreboard and the twelve-run bench. `signoff run --only
  lock,design,bench,coverage,mutants` passes at both levels on the current RTL (commit `2e9babf`), and the bench passed on
  both synthesized netlists from every start (gate-level check) in the whole runs named below.
- The register port gives exactly one acknowledge per request across a reset of either domain (commit `2e9babf`). The
  bench pulses a core reset at each of 40 core cycles from the rise of `rp_req`, both resets together at 24 offset pairs,
  and a register reset of 1 to 3 cycles at each of 6 `reg_clk` cycles, and checks the next access's own data; on the RTL
  before that commit these runs fail (`core_reset` 40 errors, `reg_reset` 18).
- Both protocol models (`make model`) finish without error, and the four-state reset check (`make reset-x`) passes.
- The slice from synthesis to GDS at 1:2.3 and 51.1% utilization (run s10, flow of commit `0159b8c`, RTL of `a14fcc7`),
  with a buffer at every port, M5 straps of their own over the register files and 18 nm M3 write-bus pins: a clean
  detailed route, setup +10.7 ps and hold +5.9 ps. Rebuilt from a clean build folder on commit `202f9c5` (6 threads to
  placement, 8 after), it gave the same figures at every stage. Its whole sign-off run with `--record` passed 28 checks,
  among them timing in both modes at every corner, electrical (every port buffered), static IR drop (0.87% VDD, 0.75%
  VSS), the grid, DRC, LVS, equivalence, the RTL proof and gate-level simulation, and failed only `record`, on its own
  pending row, which is removed. The next whole run, on commit `b8d576c`, ends **SIGNOFF PASS** for the slice (29 passed;
  not applicable: frozen, antenna, rebuilt, levels, faults), and so does the run on the slice rebuilt once more from an
  empty build folder on commit `017c9d7`, and on a new machine on commit `4caaa44` (`runs/signoff_xbar_slice.txt`). The own checks pass on that routed slice: floorplan and scan targets, SLVT share (3.80%),
  clock skew and insertion at three corners (53.0 and 301.8 ps at SS), and scan shift through its three chains.

Open:
- **The top is not yet laid out on the current RTL.** Commit `2e9babf` changed the register block and register port of
  the spine, so every top layout figure below (runs t17e and earlier) is of the RTL before it. Run t18
  (`runs/xbar_top_t18.rst`) lays out the current RTL with t17e's flow from an empty build folder: the slice rebuilt first
  gave run s10's figures and layout again, and its whole sign-off run on commit `378f57d` ends SIGNOFF PASS
  (`runs/signoff_xbar_slice.txt`). The top reached global route with no overflow, setup -145.4 ps at SS and hold
  -50.2 ps at FF on the global router's estimate of the clock trunk, which puts the east slices' clock pins 65 to 80 ps
  after the west ones (the detailed router builds the trunk on M6 guides instead), and its detailed route ended clean after 31 iterations (16,432 s on 8 threads).
  Its ECO rounds, final stage, whole sign-off run, own checks (flat timing with the register files at the slice's
  0.90/1.10 derate among them) and the top's hand-off SDCs are still to be run on it.
- Top run t17e, RTL before `2e9babf` (`runs/xbar_top_t17_eco.rst`): run t17's first route (commit `b3ec950`, `runs/xbar_top_t17.rst`) through
  both ECO rounds, the second with a new step that takes padding buffers out of the routed clock tree on the extracted
  layout (commit `c500a6f`). Both ECO routes ended clean (19 and 9 iterations, about an hour each on 8 threads). The
  final stage reads setup -19.2 ps at SS on three inputs (timed from a reference register 46.6 ps after the flat mean,
  so later than sign-off's start), hold +4.4 ps at FF and no pin over the slew limit.
- Whole sign-off run of the top on t17e (`signoff run signoff/xbar.toml -j 6`, `runs/signoff_xbar_t17e.txt`):
  passed lock, size, structure, design, bench, coverage, mutants, equivalence, the RTL proof, gate-level
  simulation, placement, grid, macros, crossings, power, parasitics, corners, LVS, DRC, static IR drop, clocks, sdc,
  constrained and exceptions. Slack and electrical failed there only on their pending rows, under which nothing failed
  any more; with the rows removed, an `--only slack,electrical` run passes both: setup and hold met in `func` and
  `shift` at every corner (worst setup +14.7 ps at SS, worst hold +4.4 ps at FF), no pin over the slew limit.
  Routing, levels and goals passed too. Open: `record`, since `runs/signoff.csv` has no top row; it needs a whole
  run with `--record` (about 2 h 45 min here), which did not fit in this session. The whole run's verdict line reads
  `SIGNOFF FAIL xbar (not signed off): 27 passed; failed: slack, electrical; open: record`.
- Own checks on t17e: banned cells (0 of 2,579,243), SLVT share (1.98%), idle power (3.02% of full load, 99.69% of
  flops gated) and scan shift through all 31 chains (46,141 flops) pass. The clock check fails: skew 115.1 ps and
  insertion 604.6 ps at SS, 102.9 ps skew at TT and 101.4 ps at FF (t17's first route: 144.4 and 634.0 ps at SS); the
  latest register is port 3's write bus, whose gate at the west edge the tree feeds from a leaf 239 um east through two
  long-wire buffers, with no padding left to take out. Flat timing fails `func` setup at SS by 52.7 ps on write bus paths
  from the spine's port registers into slice 0 (the BUFx5 that drives both slices of the column reads 601.5 ps of slew
  at slice 0's input buffer in the flat netlist); `func` hold (+0.4 ps at FF), `func` setup at FF and both `shift`
  corners pass. The four-state reset check passes. The hand-off views of both levels (`make handoff`: GDS, LEF, Liberty
  at three corners, netlist, SPEF, SDC) were written from t17e and the slice of s10. These runs are not one
  `make signoff` from a clean checkout: the top was built by stages over two sessions.
- Run t16 (commit `5811189`, `runs/xbar_top_t16.rst`): t15's routed layout through two ECO rounds; its final stage read
  setup -25.3 ps and hold +7.0 ps at FF, and its sign-off setup -50.7 ps at SS on the `cl7_wr_valid` input into port 7's
  gate enable, which led to the RTL change above. Its DRC, IR drop and clocks runs were lost with its machine.
- The clock tree: balanced on placement parasitics (60.9 ps spread on t17), it spread over 137 to 150 ps once routed.
  The late leaves were whole gated subtrees behind the tree builder's padding buffers; the second ECO round now takes
  those out on the routed layout (t17e: 115.1 ps). What is left is a tree topology matter: port 3's write bus gate is
  fed from the middle of the block, which only a new tree and route can change. Three ideas judged at global route on
  t15 (a leaf balance on the router's parasitics, clock wires estimated 1.3 times longer, taking out the root buffer
  under a clock gate) made it no better and are not in the flow.
- Runs t13 and t14 (`runs/xbar_top_t13.rst`, `runs/xbar_top_t14.rst`) repaired hold by an ECO on t12's routed layout
  and routed the whole layout again; their routes left 68 and 16 markers. The ECO now routes only what it changed, and
  the router's stops on pins without an access point (DRT-1231) start a new route session.
- RTL: the register port's access fields are registered on `reg_clk` with the request (commit 66d42c3), after run t9's
  crossing check read the pins as asynchronous data with no synchronizer out of their domain. Bench, coverage, mutants
  and the four-state reset check pass on it, and run t12 carries it. The port stage's gate enable takes the two
  cluster inputs in its last gate, with the held terms kept as one net (commit b3ec950), after run t16's sign-off and
  a global route trial read the `cl7_wr_valid` input through eight gates into port 7's gate enable; the function is
  unchanged, and bench, coverage, mutants, goals and the four-state reset check pass on it. The RTL is frozen unless a
  sign-off finding calls for a change.

## Targets

Slice figures come from run s10 (slice RTL of commit `a14fcc7`, flow of commit `0159b8c`, built again on `202f9c5`, on
`017c9d7` and, on a new machine, on `4caaa44`) and its whole sign-off run. Top figures come from run t17e (run t17's route of commit `b3ec950`
through two ECO rounds with the clock trim of commit `c500a6f`) and its whole sign-off run, where named from run t17 (the
same layout before its ECO rounds), run t16 (t15's
route after two ECO rounds of commit `5811189`) or run t15 (t12's RTL, floorplan and tree, hold repaired at global route,
routed clean; flow of `b813fbb`), and, where named, from run t12
(flow of `5c15572`, routed without a hold repair) or t9 (the floorplan, unchanged since).
The top's layout figures are of the spine RTL before commit `2e9babf` (see Status). Paths into the register files are
estimates at every level, since their timing view is typical only. The bench, coverage and mutant figures are from the
current RTL.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 40 ps setup uncertainty | 1.25 ns | slice +10.7 ps routed (sign-off, both modes); top routed +14.7 ps in `func` (sign-off with the slice views, every corner; passes in `shift`; t17 before its ECO rounds -41.5 ps); flat over both levels -52.7 ps in `func` on write bus paths into slice 0, +5,271.9 ps in `shift` (t17e; t17 -71.8 ps in `func`) | s10, t17e, `make flat-timing` |
| Hold at FF, 8 ps uncertainty | 0 ps | slice +5.9 ps routed (sign-off); top routed +4.4 ps at FF (sign-off, both modes at every corner; t17 before its ECO rounds -14.8 ps); flat +0.4 ps at FF and +19.9 ps at SS in `func`, +9.1 ps at FF and +52.5 ps at SS in `shift` (t17e) | s10, t17e, `make flat-timing` |
| Aggregate throughput, sustained workload | at least 6 beats per cycle | 7.55 | bench `workload` |
| Read command latency, cluster to target port | at most 8 cycles | 6 | bench `latency` |
| Read data latency, target port to cluster | at most 6 cycles | 4 | bench `latency` |
| Idle standard-cell power | at most 15% of full load | 3.02% (TT, both levels routed and extracted) | `make idle-power` on s10 and t17e |
| Flops behind clock gates in the idle stretch | at least 95% | 99.69% | `make idle-power` on s10 and t17e |
| Clock skew, slice, routed | at most 100 ps | 53.0 ps SS, 42.4 ps TT, 36.5 ps FF | `make clock-check-slice` on s10 |
| Clock insertion, slice, routed | at most 595 ps | 301.8 ps SS, 224.3 ps TT, 180.9 ps FF | `make clock-check-slice` on s10 |
| Clock skew and insertion, whole block | 100 ps, 595 ps | routed, flat: 115.1 and 604.6 ps at SS (both miss), 102.9 and 481.8 ps at TT, 101.4 and 414.7 ps at FF (skew misses at every corner; t17 before its ECO rounds 144.4 and 634.0 ps at SS) | `make clock-check-top` on t17e |
| SLVT instances | at most 25% | slice 3.80% routed (s10), top 1.98% routed (t17e) | `make slvt-slice slvt-top` |
| Banned cells in synthesized, placed, tree and routed netlists | 0 | 0 at both levels at every stage; routed slice 0 of 197,179 (s10), routed top 0 of 2,579,243 (t17e, fill included) | `scripts/celllist.tcl report`, `make banned-routed` |
| Slice cells (plan 20,000) | synthesized at most 1.5 times the 40,000 planned in the sign-off limits (size check) | 24,218 synthesized, 26,977 routed | s10 |
| Spine cells (plan 17,000) | synthesized at most 1.5 times the 34,000 planned in the sign-off limits (size check) | 34,902 synthesized (t17e sign-off; t18's synthesis of the current RTL has 34,907 instances in the cell list report), 71,628 after global route with 15,181 hold buffers from the tree stage (t12), 72,072 with the hold repair at global route, routed (t15), 72,902 after two ECO rounds (t16), 71,646 routed on the split gate enable with no ECO round (t17), 71,909 after two ECO rounds (t17e) | t17e, t12, t15, t16, t17 |
| Tracker depth | 20 to 32 | 20 | doc/spec.rst, Tracker and buffers |
| Slice utilization and aspect | 50%, about 1:2 (plan: up to 1:2.3 if the spine does not route) | 51.1% routed, 156.06 x 68.04 um core (height over width 0.444) | `make floorplan-routed-slice` on s10 |
| Top aspect and plain channels | about 5:2, at most 10 um | 673.06 x 269.46 um (2.50:1), 7.67 um, spine band 117.06 um | t9 |
| Global-route overflow | 0 | slice 0; top 0 after its tree and its repairs (t15); t17's first global route 78 over the stage's 25% layer adjustment, all in the GCell column at the west edge beside the `cl2` and `cl3` pins, which the detailed route cleared | s10, t15, t17 |
| Detailed-route markers | 0 | slice 0; top 0 after 33 iterations (t17) and after each ECO round's route (t17e: 19 and 9 iterations); sign-off DRC, LVS and routing pass at the top on t17e and at the slice (s10) | s10, t17, t17e |
| Static IR drop, slice and top | 1.0% and 2.0% | slice 0.87% VDD, 0.75% VSS (sign-off); top 1.67% VDD, 1.61% VSS on t12, fed from the top's 62 M9 pin shapes of each supply; the sign-off check passes again on t15 and on t17e | s10, t12, t15, t17e |
| Coverage, lines and branches | 90% | 100% and 100% at both levels | `signoff run --only coverage` |
| Mutants | 26 of 30, 14 of 20 | top 30 and 19 (current RTL), slice 27 and 19 | `signoff run --only mutants` |
| Scan shift through every chain | every chain | slice 3 chains routed (s10), top 31 chains routed (46,141 flops, 0 failed chains) | `make scan-shift-slice scan-shift-top` on s10 and t17e |

The plan's sizes were first estimates. The slice came to 4,567 flops and about 24,000 cells at 20 tracker entries, so it
has three scan chains; its core is 156.06 x 68.04 um. The spine came to 9,558 flops and about 33,400 cells after synthesis.

## Testing

The test command runs the same steps as CI:

```
make ci
```

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels and prints each level's coverage, the slice
flow through global placement with `signoff run --early` on its database, the floorplan and scan target check on the placed
slice, and the top's synthesis with `signoff run --early` on its netlist, timed against the placed slice's views. It prints
a closing line with the number of passed and failed steps and exits non-zero on any failure. Logs are under `build/ci/`.
CI installs `make` and `jq`.

Other targets:

| Target | What it does |
|---|---|
| `make place-slice`, `make grt-slice`, `make route-slice`, `make eco-slice`, `make gds-slice` | the slice through placement, global route, detailed route, ECO, or to GDS |
| `make final-slice` | the slice's GDS, its LEF and one Liberty per corner (one corner a session), and its layout picture |
| `make abstract-grt-slice` | the slice's views from its global-routed database, for the top's tree before the slice is routed |
| `make place-top`, `make cts-top`, `make grt-top` | the top through placement, its tree, or global route |
| `make route-top`, `make eco-top`, `make final-top gds-top` | the top's detailed route and fill, its two ECO rounds on the extracted layout (repair, then a route of the changed nets), and its final stage and GDS, which take the second round's layout; `TOP_FINAL_INPUT=5_4_eco` or `5_3_fill` takes the first round's or the first route's |
| `make handoff` | each level's GDS, final netlist, SPEF, one SDC per signed-off mode (`func`, `shift`), LEF and one Liberty per corner under `build/handoff` |
| `make handoff-sdc-check` | times each hand-off SDC alone against the committed SDC in its mode at SS, TT and FF, after a case that must fail |
| `make signoff` | both levels from a clean checkout to GDS, both whole sign-off runs, every own check, one verdict a line |
| `make signoff-checks` | the own checks alone on the routed databases as they stand |
| `make model` | both rumur models (outside CI) |
| `make celllist-test`, `make banned-routed` | the banned-cell report on a clean and a bad netlist, and on both routed netlists |
| `make reset-x` | the four-state Icarus reset check |
| `make slvt-slice slvt-top clock-check-slice clock-check-top flat-timing idle-power scan-shift-slice scan-shift-top floorplan-routed-slice` | the project's own checks, each after its bad case |

A whole sign-off run of one level is `signoff run signoff/xbar_slice.toml`, then `signoff run signoff/xbar.toml`. The slice
comes first, because the top reads its views and GDS, and its levels check reads the slice's report under
`build/signoff/xbar_slice`.

## Tools

- The installed `signoff` command, which judges both levels from `signoff/*.toml`. Only SIGNOFF PASS is signed off.
- OpenROAD and Yosys for the flow, driven by GNU make
- Verilator for the bench, Icarus Verilog for the four-state reset check and the scan shift simulation
- KLayout for GDS
- rumur for the protocol models (Debian package `rumur`)
- The ASAP7 kit under `$FLOW_HOME/platforms/asap7`, of which the build makes run-time copies without the banned cells

## Layout

| Level | Picture |
|---|---|
| Slice, placed (run s4) | `runs/xbar_slice_place.png` |
| Slice, routed (run s10) | `runs/xbar_slice_route.png` |
| Top, global-route congestion (run t3) | `runs/xbar_grt_congestion.png` |
| Top, routed (run t17e, after two ECO rounds) | `runs/xbar_route.png` |

The table of runs is in `runs/README.rst`.
