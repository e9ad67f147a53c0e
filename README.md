# Poulton-XBAR

Poulton-XBAR is the command and data crossbar between the eight engine clusters and the eight shared targets of one
packet-engine array in a network processor. Clusters send split read and write transactions over a shared 64-bit command
bus, and the block returns read data and write completions on each cluster's 128-bit read port. It is built in ASAP7 at
800 MHz on the yield-approved cell list as eight hardened target slices (`xbar_slice`) around a spine, which the top level
(`xbar`) holds. Each slice queues commands in one 128x64 register file, tracks up to 20 open transactions with a line check
for ordering, pulls write data into a 64-beat write buffer and holds returned reads in a 128-beat read buffer, five macros in
all. The spine holds the command arbiter with its credit counters, the write-pull arbiters, the write-bus broadcast, the
return crossbar and the register block.

![Routed top with its eight slices (run t18: the current RTL after its second ECO round, routed clean, and the threshold voltage swap)](runs/xbar_route.png)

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
- The register port gives a request at most one acknowledge: exactly one across a core reset in mid-access, none when a
  register reset cuts it (commit `2e9babf`). The bench pulses a core reset at each of 40 core cycles from the rise of
  `rp_req`, both resets together at 24 offset pairs, and a register reset of 1 to 3 cycles at each of 6 `reg_clk`
  cycles, and checks the next access's own data; on the RTL before that commit these runs fail (`core_reset` 40 errors,
  `reg_reset` 18).
- Both protocol models (`make model`) finish without error, and the four-state reset check (`make reset-x`) passes.
- The slice from synthesis to GDS at 1:2.3 and 51.1% utilization (run s10, flow of commit `0159b8c`, RTL of `a14fcc7`),
  with a buffer at every port, M5 straps of their own over the register files and 18 nm M3 write-bus pins: a clean
  detailed route, setup +10.7 ps and hold +5.9 ps. Rebuilt from a clean build folder on commit `202f9c5` (6 threads to
  placement, 8 after), it gave the same figures at every stage. Its whole sign-off run with `--record` passed 28 checks,
  among them timing in both modes at every corner, electrical (every port buffered), static IR drop (0.87% VDD, 0.75%
  VSS), the grid, DRC, LVS, equivalence, the RTL proof and gate-level simulation, and failed only `record`, on its own
  pending row, which is removed. The next whole run, on commit `b8d576c`, ends **SIGNOFF PASS** for the slice (29 passed;
  not applicable: frozen, antenna, rebuilt, levels, faults), and so does the run on the slice rebuilt once more from an
  empty build folder on commit `017c9d7`, and on new machines on commit `4caaa44`, for run t18 on `378f57d` and for run
  t20 on `ee0880d` (`runs/signoff_xbar_slice.txt`, the last of these; same figures). The own checks pass on that routed
  slice (again on t20's rebuild): floorplan and scan targets, SLVT share (3.80%),
  clock skew and insertion at three corners (53.0 and 301.8 ps at SS), and scan shift through its three chains.
- **The top signs off on run t18's final layout** (current RTL, commit `2e9babf`; `runs/xbar_top_t18.rst`). Laid out
  with t17e's flow from an empty build folder on a new machine, on the slice rebuilt first (run s10's figures and layout
  again; its whole sign-off run on commit `378f57d` ends SIGNOFF PASS, `runs/signoff_xbar_slice.txt`): global route
  without overflow; detailed route clean after 31 iterations (16,432 s on 8 threads); the first ECO round routed clean
  after 17 iterations (7,311 s); the second (commit `68438ea`: a buffer halfway along the wire to `_38512_/B`, three
  padding buffers out of the clock tree, two hold buffers) clean after 29 iterations (7,899 s), which left hold at
  -1.4 ps at FF on one scan path; the threshold voltage swap (commit `50a03b5`), a stage with no routing, gave three
  launching flops and one input buffer the RVT flavor of their footprint: setup +11.4 ps at SS, hold +3.1 ps at FF,
  71,597 cells. The whole sign-off run on that layout (`signoff run signoff/xbar.toml -j 6` on commit `180d550`,
  `runs/signoff_xbar_t18f.txt`) ends **SIGNOFF PASS xbar**: 30 checks passed, among them slack in both modes at every
  corner, electrical, DRC, LVS, static IR drop (1.67% VDD, 1.61% VSS), routing, clocks and `record` (its figures within
  2% of `runs/signoff.csv`, which the first round's run wrote: 355.8 mW, 34,937 synthesized cells). This layout is
  the flow of commit `50a03b5`, the swap stage's: on the way to the final layout, `make` at that commit writes each
  content stamp of t18's build folder unchanged, and its `flow/lib/abstract.tcl` writes from t18's globally routed
  slice the global-route views that t18 was laid out on, byte for byte. No later commit rebuilds it: from `62354e2`
  on, the views carry the input slew limit of `b535947`, on which `make` lays the top out again from global placement
  (run t19's path). t18 ran on 6 threads to global route, 8 for detailed route and both ECO rounds, 4 for the swap and
  6 for the final stage; a rebuild from an empty build folder at `50a03b5` has not been run.
- The hand-off SDCs (commit `1223d4a`), one per level and signed-off mode, read alone: each corner's reference register
  is found in a session of that corner alone, as sign-off reads it, and the file names the register whose early and
  late arrivals stand nearest the same distance from all three, with that distance taken off the `-max` and `-min`
  delays. The slice's files match the committed SDC within 0.07 ps in both modes at SS, TT and FF. On t18's final
  layout the top's `func` file (reference within 0.16 ps of all three) reads setup within 0.16 ps at every corner
  and the setup TNS at SS -30.66 against -30.94 ps, and its `shift` file matches exactly; hold agrees exactly in
  both. The top's files on that layout were written by the hand-off commands of commit `04b5000` (its
  `flow/lib/handoff_sdc.tcl` and `scripts/handoff_sdc_check.sh` are those of `1223d4a`, unchanged since), given by
  hand in t18's build folder, where `make handoff-sdc-check` would first have redone the first ECO round under
  the ECO scripts that `aad506e` changed; from an empty build folder it would lay the top out again from global
  placement, on the new views. `50a03b5` has the earlier hand-off commands, so no commit both rebuilds t18's layout and
  writes these files (`runs/xbar_top_t18.rst`).

Open:
- Own checks on t18's final layout: banned cells (0 of 2,579,572) and SLVT share (2.07%) pass. The clock check **fails**
  skew at SS, 111.4 ps against 100 ps (92.1 at TT, 81.8 at FF), and insertion at SS, 601.9 ps against 595 ps: the
  second round's clock trim brought the earliest register 21.4 ps earlier and left the latest, slice 6's
  `tg_rd_ready`, where it was (the first round's layout read 89.2 ps of skew). Flat timing, with the register files at
  the slice's 0.90/1.10 derate, **fails** `func` setup at SS by 12.9 ps on five endpoints (write-bus paths into
  slices 4 and 0, scan inputs into slice 7); `func` hold (+3.1 ps at FF, +19.9 ps at SS), `func` at FF and `shift`
  at both corners pass. Idle power passes (3.01% of full load, 99.69% of flops gated), and so does scan shift,
  through all 31 chains (46,142 flops). The four-state reset check passes on the RTL.
- **Slew at the slices' input pins.** In the top's extraction of t18's first ECO round 2,222 of the slices' input
  pins read over 300 ps at SS, up to 997.5 ps, nearly all on the write bus into the corner slices 0, 3, 4 and 7. The
  views of t18's flow carry no slew limit on their input pins and take their constraints at no input slew: on the
  routed slice at SS, 200 ps of input slew makes its setup constraints 31 to 37 ps larger. Flat timing's worst path
  enters slice 4 at `wbus_data[760]` with 917.6 ps of slew, where the slice's input buffer takes 121.1 ps and the
  views read +113.9 ps of slack. Commit `b535947` writes the views with their setup constraints at 200 ps of input
  slew, their hold constraints at none and a 200 ps limit on each data input. **Run t19** (`runs/xbar_top_t19.rst`),
  the top on those views, has no slice input pin over 200 ps at global route (worst 158.7 ps, against 1,052.4 ps on
  t18 at the same stage; no overflow; setup -137.6 ps and hold -11.8 ps before the route, 76,605 cells, 7% more than
  t18). Its detailed route never finished: the out-of-memory killer stopped the first, and the second was lost
  when its machine was replaced. **Run t20** (`runs/xbar_top_t20.rst`) is t19's flow from an empty build folder, with the slice clock taps
  on M5 guides from the global route on (commit `ee0880d`): the slice again gave run s10's figures, and the top
  repeated t19's figures at every stage to global route. Its detailed route ended clean after 31 iterations (6,756 s
  on 12 threads), and in its extraction at SS the slices' 10,032 data inputs read at most 228.1 ps of slew, 27 over
  200 ps and none over 300 ps.
  Its first ECO round was planned on commit `23ade01` (three padding buffers out, 70 buffers and 49 hold buffers in;
  setup +11.5 ps at SS and hold +10.0 ps at FF on the repair's estimates); its route stopped twice on a pin without
  an access point and has not finished, and no later stage has run.
- Run t17e, of the RTL before `2e9babf` (`runs/xbar_top_t17_eco.rst`, `runs/signoff_xbar_t17e.txt`): both ECO rounds
  routed clean; its whole sign-off run passed every check but `record` once its stale slack and electrical rows were
  removed (worst setup +14.7 ps at SS, hold +4.4 ps at FF); its clock check read 115.1 ps of skew and 604.6 ps of
  insertion at SS, and its flat timing -52.7 ps in `func` at SS, with the register files at the 5% derate.
- The clock tree. The flow's clock report on t18's final layout put slice 6's latest register at 583.0 ps and the
  spine's earliest at 500.5 ps at SS, where the flat check reads 601.9 and 490.5 ps: the views' clock tree paths are
  taken with an ideal edge at the slice's pin, where the pin sees 57 to 63 ps of slew on five slices (the slice's own
  tree 16 ps longer at 60 ps), and the check takes the earliest register by its early arrival, about 4% before its
  late one without derates. Commit `aad506e` gives the ECO rounds' clock trim the check's measure, with each slice's
  own tree at its pin's slew from a table of the routed slice; on that layout it reads the check's 490.5 and 601.9 ps.
  It also adds delay buffers above subtrees that start below the floor, and both ECO rounds now trim (commit
  `04b5000`). The latest registers, slices 2 and 6 on one trunk tap, have no padding above them to take out. Their
  tap net, like those of slices 0, 1 and 5, ran down the band on M3 (53.8 to 131.8 um), where tap 3 ran on M5: those
  five pins read 57 to 63 ps of slew against 32 to 35 ps on slices 3, 4 and 7, and the latest registers of the slices
  behind M3 read 588.0 to 601.9 ps against 574.6 to 578.9 ps. Commit `0036e32` has the ECO rounds route a tap net that
  runs more than 20 um below M5 again on M5 guides of its own, and commit `ee0880d` gives the taps those guides
  already at the global route. In run t20's first detailed route the four taps ran on M5 (117 to 136 um each), and
  the pins of slices 1 and 5 read 38 ps of slew at SS, down from about 60 ps; slices 0, 2 and 6 read 46 to 51 ps.
  In the ECO sessions, which load the slow and the fast corner, the measure of `aad506e` took the fast corner's
  early arrivals (t20's first start of its first round read its earliest register at 323.6 ps and raised 66
  subtrees for it); commit `23ade01` takes arrivals and slews at the slow corner alone. On t20's first route it
  then reads 500.9 to 630.0 ps at SS, and its trim, three padding buffers out, plans 500.9 to 599.6 ps with
  slice 6's latest register last, over the 595 ps limit. The trunk's east branch leaves 18.7 ps after the west one:
  one BUFx24 drives both branch buffers over 166 um of M6 each, and the east one's input reads 197.9 ps of slew
  against 158.0 ps; at nearly the same resistance, its run has 27.3 fF of coupling to neighbouring wires against
  the west one's 15.5 fF.
  Slices 2 and 6 arrive 33 ps after slices 1 and 5. No change to the trunk was tried
  (`runs/xbar_top_t20.rst`; `runs/xbar_top_t18.rst`, The clock tree as the flat check reads it).
- Runs t13 to t16 (`runs/xbar_top_t13.rst` to `runs/xbar_top_t16.rst`) found the ECO scheme used now: repair on the
  extracted layout and route only what changed, with a new route session when the router stops on a pin without an
  access point (DRT-1231). Run t16's sign-off setup miss on the `cl7_wr_valid` input led to the split gate enable of
  commit `b3ec950`; the register port's access fields are registered on `reg_clk` since commit 66d42c3. The RTL is
  frozen unless a sign-off finding calls for a change.

## Targets

Slice figures come from run s10 (slice RTL of commit `a14fcc7`, flow of commit `0159b8c`, built again on `202f9c5`, on
`017c9d7` and, on new machines, on `4caaa44` and for runs t18 and t20) and its whole sign-off run. Top figures come from run t18
(current RTL, commit `2e9babf`), whose final layout is the threshold voltage swap of commit `50a03b5` on its second ECO
round, with the whole sign-off run on that layout (`runs/signoff_xbar_t18f.txt`, SIGNOFF PASS) and the own checks; the
figures in `runs/signoff.csv` come from the whole run on its first round's layout (`runs/signoff_xbar_t18.txt`), which
the final layout's run found within 2%; where named, from run t17e (the RTL before `2e9babf`, `runs/xbar_top_t17_eco.rst`), t15, t12 or t9 (the floorplan,
unchanged since). Paths into the register files are estimates at every level, since their timing view is typical only.
The bench, coverage and mutant figures are from the current RTL.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 40 ps setup uncertainty | 1.25 ns | slice +10.7 ps routed (sign-off, both modes); top routed +11.4 ps in `func` at SS (t18's final layout, sign-off with the slice views; passes at every corner and in `shift`, +5,275.7 ps); flat over both levels -12.9 ps in `func` at SS, with the register files at 0.90/1.10, on write-bus paths into slices 4 and 0 and scan inputs into slice 7, +5,274.5 ps in `shift` (t18's final layout; its first round's -15.7 ps, t17e's -52.7 ps at the 5% derate) | s10, t18, `make flat-timing` |
| Hold at FF, 8 ps uncertainty | 0 ps | slice +5.9 ps routed (sign-off); top routed +3.1 ps at FF (t18's final layout, sign-off, both modes at every corner; +32.0 ps at SS); flat +3.1 ps at FF and +19.9 ps at SS in `func`, +21.0 ps at FF and +49.6 ps at SS in `shift` (t18's final layout) | s10, t18, `make flat-timing` |
| Aggregate throughput, sustained workload | at least 6 beats per cycle | 7.55 | bench `workload` |
| Read command latency, cluster to target port | at most 8 cycles | 6 | bench `latency` |
| Read data latency, target port to cluster | at most 6 cycles | 4 | bench `latency` |
| Idle standard-cell power | at most 15% of full load | 3.01% (TT, both levels routed and extracted, t18's final layout; its first round 3.03%, t17e 3.02%) | `make idle-power` on s10 and t18 |
| Flops behind clock gates in the idle stretch | at least 95% | 99.69% | `make idle-power` on s10 and t18 |
| Clock skew, slice, routed | at most 100 ps | 53.0 ps SS, 42.4 ps TT, 36.5 ps FF | `make clock-check-slice` on s10 |
| Clock insertion, slice, routed | at most 595 ps | 301.8 ps SS, 224.3 ps TT, 180.9 ps FF | `make clock-check-slice` on s10 |
| Clock skew and insertion, whole block | 100 ps, 595 ps | routed, flat: 111.4 and 601.9 ps at SS (both miss), 92.1 and 474.8 ps at TT, 81.8 and 401.5 ps at FF (t18's final layout, after the second ECO round's clock trim; its first round's layout 89.2 and 601.1 ps at SS, t17e 115.1 and 604.6 ps) | `make clock-check-top` on t18 |
| SLVT instances | at most 25% | slice 3.80% routed (s10), top 2.07% routed (t18's final layout) | `make slvt-slice slvt-top` |
| Banned cells in synthesized, placed, tree and routed netlists | 0 | 0 at both levels at every stage; routed slice 0 of 197,179 (s10), routed top 0 of 2,579,572 (t18's final layout, fill included) | `scripts/celllist.tcl report`, `make banned-routed` |
| Slice cells (plan 20,000) | synthesized at most 1.5 times the 40,000 planned in the sign-off limits (size check) | 24,218 synthesized, 26,977 routed | s10 |
| Spine cells (plan 17,000) | synthesized at most 1.5 times the 34,000 planned in the sign-off limits (size check) | 34,937 synthesized (t18 sign-off, current RTL; t17e 34,902), 71,628 after global route with 15,181 hold buffers from the tree stage (t12), 72,072 with the hold repair at global route, routed (t15), 72,902 after two ECO rounds (t16), 71,646 routed on the split gate enable with no ECO round (t17), 71,909 after two ECO rounds (t17e), 71,594 after t18's first ECO round, 71,597 after its second | t17e, t12, t15, t16, t17, t18 |
| Tracker depth | 20 to 32 | 20 | doc/spec.rst, Tracker and buffers |
| Slice utilization and aspect | 50%, about 1:2 (plan: up to 1:2.3 if the spine does not route) | 51.1% routed, 156.06 x 68.04 um core (height over width 0.444) | `make floorplan-routed-slice` on s10 |
| Top aspect and plain channels | about 5:2, at most 10 um | 673.06 x 269.46 um (2.50:1), 7.67 um, spine band 117.06 um | t9 |
| Global-route overflow | 0 | slice 0; top 0 after its tree and its repairs (t15); t17's first global route 78 over the stage's 25% layer adjustment, all in the GCell column at the west edge beside the `cl2` and `cl3` pins, which the detailed route cleared | s10, t15, t17 |
| Detailed-route markers | 0 | slice 0; top 0 after 31 iterations and after the first and second ECO rounds' routes (17 and 29 iterations) on t18; sign-off DRC, LVS and routing pass at the top on t18's final layout, and at the slice (s10) | s10, t18 |
| Static IR drop, slice and top | 1.0% and 2.0% | slice 0.87% VDD, 0.75% VSS (sign-off); top 1.67% VDD, 1.61% VSS on t12, fed from the top's 62 M9 pin shapes of each supply; the sign-off check passes again on t15, t17e and on t18's final layout (1.67% VDD, 1.61% VSS) | s10, t12, t15, t17e, t18 |
| Coverage, lines and branches | 90% | 100% and 100% at both levels | `signoff run --only coverage` |
| Mutants | 26 of 30, 14 of 20 | top 30 and 19 (current RTL), slice 27 and 19 | `signoff run --only mutants` |
| Scan shift through every chain | every chain | slice 3 chains routed (s10), top 31 chains routed (46,142 flops, 0 failed chains) | `make scan-shift-slice scan-shift-top` on s10 and t18 |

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
| `make final-slice` | the slice's GDS, its LEF and one Liberty per corner (one corner a session; setup constraints at a 200 ps input slew, hold constraints at none, and 200 ps as each data input's slew limit), and its layout picture |
| `make abstract-grt-slice` | the slice's views from its global-routed database, for the top's tree before the slice is routed |
| `make place-top`, `make cts-top`, `make grt-top` | the top through placement, its tree, or global route |
| `make route-top`, `make eco-top`, `make eco-swap-top`, `make final-top gds-top` | the top's detailed route and fill, its two ECO rounds on the extracted layout (repair, then a route of the changed nets), the threshold voltage swap for hold on the second round's layout (no routing), and its final stage and GDS, which take the swap's layout; `TOP_FINAL_INPUT=5_5_eco`, `5_4_eco` or `5_3_fill` takes the second round's, the first round's or the first route's |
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
| Top, routed (run t18's final layout: the second ECO round and the threshold voltage swap) | `runs/xbar_route.png` |

The table of runs is in `runs/README.rst`.
