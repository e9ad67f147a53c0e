# Poulton-XBAR

Poulton-XBAR is the command and data crossbar between the eight engine clusters and the eight shared targets of one
packet-engine array in a network processor. Clusters send split read and write transactions over a shared 64-bit command
bus, and the block returns read data and write completions on each cluster's 128-bit read port. It is built in ASAP7 at
800 MHz as eight hardened target slices (`xbar_slice`) around a spine, which the top level (`xbar`) holds. Each slice
queues commands, pulls write data, tracks up to 32 outstanding transactions and buffers read data in its own SRAM macros.
The spine holds the command arbiter, the credit counters, the write-pull arbiters, the write-bus broadcast, the return
crossbar and the register block.

The port contract is in `doc/interface.rst`, and the slice ports and the rules between the spine and the slices are in
`doc/integration.rst`.

There is no layout yet, so this note has no layout picture.

## Status

The design is not signed off. Neither level has a routed layout yet, so a whole sign-off run fails every layout and
timing check.

- The constraints for both levels and modes are written (`constraints/`), and the sign-off configurations in `signoff/`
  pass `signoff validate`.
- The RTL of both levels and the testbench are written, but every bench run still fails at the end of the core reset.
- The slice flow reaches placement, and the slice's constraints pass `signoff run --early` on the placed database.
- Every check that cannot pass yet is listed in `signoff/pending` with its cause.

## Testing

The test command runs the same steps as CI:

```
make ci
```

It runs the function checks of both levels (`signoff run --only lock,design,bench`), the slice flow through global
placement, `signoff run --early` on the placed slice and on the top's synthesized netlist, and the floorplan and scan
target check. It prints a closing line with the number of passed and failed steps and exits non-zero on any failure.
Logs are under `build/ci/`.

The whole sign-off run of one level is:

```
signoff run signoff/xbar_slice.toml
signoff run signoff/xbar.toml
```

The slice is run first, because the top reads its abstract, Liberty views and GDS.

## Tools

- The installed `signoff` command, which judges both levels from `signoff/*.toml`
- OpenROAD and Yosys for the flow, driven by GNU make
- Verilator for the testbench, and Icarus Verilog for the four-state reset simulation
- KLayout for GDS and DRC
- rumur for the protocol models (`make model`, outside CI)
- The ASAP7 kit under `$FLOW_HOME/platforms/asap7`, of which the build makes run-time copies with the banned cells removed

## Targets

| Target | Limit | Measured |
|---|---|---|
| Core clock at SS, 5% OCV, uncertainty 40 ps setup and 8 ps hold | 1.25 ns | not yet measured |
| Register port clock, asynchronous | 10 ns | not yet measured |
| Scan shift, both clocks | 10 ns | not yet measured |
| Aggregate throughput, sustained workload | at least 6 beats per cycle | not yet measured |
| Read command latency, cluster to target port | at most 8 cycles | not yet measured |
| Read data latency, target port to cluster | at most 6 cycles | not yet measured |
| Idle standard-cell power | at most 15% of full load | not yet measured |
| Flops behind clock gates | at least 95% | not yet measured |
| Clock skew | at most 100 ps | not yet measured |
| Clock insertion delay | at most 595 ps | not yet measured |
| SLVT instances | at most 25% | not yet measured |
| Banned cells in the synthesized, placed, clock-tree and routed netlists | 0 | not yet measured |
| Slice cells (sign-off ceiling) | at most 40,000 | not yet measured |
| Spine cells (sign-off ceiling) | at most 34,000 | not yet measured |
| Slice utilization and aspect | 50%, about 1:2 | not yet measured |
| Top aspect and plain channels | about 5:2, at most 10 um | not yet measured |
| Static IR drop, slice and top | 1.0% and 2.0% | not yet measured |
