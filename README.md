# Poulton-XBAR

Poulton-XBAR is the command and data crossbar between the eight engine clusters and the eight shared targets of one
packet-engine array in a network processor. Clusters send split read and write transactions over a shared 64-bit command
bus, and the block returns read data and write completions on each cluster's 128-bit read port. It is built in ASAP7 at
800 MHz on the yield-approved cell list as eight hardened target slices (`xbar_slice`) around a spine, which the top level
(`xbar`) holds. Each slice queues commands in one 128x64 register file, tracks up to 20 open transactions with a line check
for ordering, pulls write data into a 64-beat write buffer and holds returned reads in a 128-beat read buffer, five macros in
all. The spine holds the command arbiter with its credit counters, the write-pull arbiters, the write-bus broadcast, the
return crossbar and the register block.

![Top at global route before the clock tree, slices as placed abstracts (run t3)](runs/xbar_layout.png)

The specification is `doc/spec.rst`. The ports, registers and the outcome of every collision and reset case are in
`doc/interface.rst`, the slice ports and the rules between spine and slices in `doc/integration.rst`, and the design review
in `doc/design_review.rst`.

## Status

**The design is not signed off.** No level has passed a whole `signoff run` yet. It is signed off only when one
`make signoff` from a clean checkout gives SIGNOFF PASS at both levels and the project's own checks pass. Every check that
does not pass yet stands in `signoff/pending` with its figure and cause.

Closed:
- RTL of both levels at full size, the reference scoreboard and the twelve-run bench. `signoff run --only
  lock,design,bench,coverage,mutants` passes at both levels.
- Both protocol models (`make model`) finish without error.
- The four-state reset check (`make reset-x`) passes.
- Constraints for both levels and both modes. `signoff run --early` passes on the placed slice and on the top's netlist.
- The slice through placement, clock tree and global route. The top through placement on the slice's placed abstract.

Open:
- Detailed routing, GDS and the first whole sign-off run of the slice. Its detailed route came down to 27 markers and
  was stopped.
- The top's clock tree (a trial missed hold at FF by 25 ps and insertion by 26 ps, with 15,000 hold buffers) and its
  routing. At global route the top misses setup by 109 ps, mostly `scan_en` into the `reg_clk` registers under the flow's
  one-period bound, and by 55 ps on `core_clk` (an east return-buffer pointer to `cl4_rd_data`).
- Flat timing, the top's clock skew and insertion, and the top's scan shift, which need routed views.
- The cell counts lie above the plan (below).

## Targets

Layout figures come from the RTL of commit `a4d14ad`, with the runs named. Timing before routing uses placement or
global-route parasitics. The later RTL change moves `tg_wr_last` to the slice's port reset, so that the four-state reset
check passes; the bench, coverage and mutant figures are from that RTL, which has been placed once on a clean checkout
(run s5: slice WNS +17.0 ps, TNS 0 at SS, 23,109 cells) but not taken further.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 40 ps setup uncertainty | 1.25 ns | slice WNS +36.3 ps placed, +10.4 ps at global route; top WNS -38.7 ps placed, -109.1 ps at global route (core_clk -55.0 ps) | runs/xbar_slice_route.rst, runs/xbar_regions.rst |
| Placed timing before routing | WNS -62 ps or better | met at both levels | as above |
| Hold at FF, 8 ps uncertainty | 0 ps | slice +15.0 ps at global route | runs/xbar_slice_route.rst |
| Aggregate throughput, sustained workload | at least 6 beats per cycle | 7.55 | bench `workload` |
| Read command latency, cluster to target port | at most 8 cycles | 6 | bench `latency` |
| Read data latency, target port to cluster | at most 6 cycles | 4 | bench `latency` |
| Idle standard-cell power | at most 15% of full load | 1.35% (estimate, TT, placement parasitics) | `make idle-power` |
| Flops behind clock gates in the idle stretch | at least 95% | 99.74% | `make idle-power` |
| Clock skew, slice | at most 100 ps | 51.2 ps at SS (placement estimate) | `make clock-check-slice` |
| Clock insertion, slice | at most 595 ps | 316.3 ps at SS (placement estimate) | `make clock-check-slice` |
| Clock skew and insertion, whole block | 100 ps, 595 ps | 79.0 ps and 621 ps at SS in a trial tree (estimate) | runs/xbar_clock.rst |
| SLVT instances | at most 25% | slice 3.48%, top 1.55% | `make slvt-slice slvt-top` |
| Banned cells in synthesized, placed and clock-tree netlists | 0 | 0 at both levels | `scripts/celllist.tcl report` |
| Banned cells in the routed netlists | 0 | not yet measured | |
| Slice cells (sign-off ceiling 40,000, plan 20,000) | | 24,447 synthesized, 23,292 placed | `make synth-slice place-slice` |
| Spine cells (sign-off ceiling 34,000, plan 17,000) | | 33,412 synthesized, 47,250 placed with port buffers | `make synth-top place-top` |
| Tracker depth | 20 to 32 | 20 | doc/spec.rst, Tracker and buffers |
| Slice utilization and aspect | 50%, about 1:2 | 52.6%, 138.24 x 69.12 um core | `make check-floorplan-slice` |
| Top aspect and plain channels | about 5:2, at most 10 um | 601.78 x 240.84 um (2.50:1), 7.78 um | runs/xbar_regions.rst |
| Top global-route overflow | 0 | 0 | runs/xbar_regions.rst |
| Static IR drop, slice and top | 1.0% and 2.0% | not yet measured | |
| Coverage, lines and branches | 90% | 100% and 100% at both levels | `signoff run --only coverage` |
| Mutants | 26 of 30, 14 of 20 | top 30 and 18, slice 26 and 19 | `signoff run --only mutants` |

The plan's sizes were first estimates. The slice came to 4,567 flops and about 23,000 cells at 20 tracker entries, so it
has three scan chains and a 138.24 x 69.12 um core. The spine came to 9,558 flops and about 33,400 cells after synthesis.

## Testing

The test command runs the same steps as CI:

```
make ci
```

It runs `signoff run --only lock,design,bench,mutants` on both levels, the slice flow through global placement with
`signoff run --early` on its database, the floorplan and scan target check on the placed slice, and the top's synthesis with
`signoff run --early` on its netlist, timed against the placed slice's views. It prints a closing line with the number of
passed and failed steps and exits non-zero on any failure. Logs are under `build/ci/`. On a clean checkout it took 10.6
minutes on 15 cores.

Other targets:

| Target | What it does |
|---|---|
| `make place-slice`, `make route-slice` | the slice through placement, or through routing |
| `make abstract-slice` | the slice's LEF and one Liberty per corner, one corner a session |
| `make place-top`, `make grt-top` | the top through placement, or through global route |
| `make model` | both rumur models (outside CI) |
| `make celllist-test` | the banned-cell report on a clean netlist and on a netlist with one banned cell |
| `make reset-x` | the four-state Icarus reset check |
| `make slvt-slice`, `make clock-check-slice`, `make idle-power`, `make scan-shift-slice`, `make flat-timing` | the project's own checks |

A whole sign-off run of one level is `signoff run signoff/xbar_slice.toml`, then `signoff run signoff/xbar.toml`. The slice
comes first, because the top reads its views and GDS.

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
| Top, global-route congestion (run t3) | `runs/xbar_grt_congestion.png` |

The table of runs is in `runs/README.rst`.
