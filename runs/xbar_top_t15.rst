Top run t15: hold repaired before the detailed route
===================================================

Run t15 is built on a new machine from an empty build folder, on commit
``b813fbb``: t12's RTL, constraints and flow up to the tree, and a global
route stage that now repairs hold at FF before the detailed route, so
that the routed layout needs no ECO. Runs t13 and t14 repaired hold on
the routed, extracted layout and routed the repaired layout again; both
left markers (68 and 16) that failed routing and LVS.

Rebuild
-------

The slice was built first (``make grt-slice abstract-grt-slice THREADS=6
ROUTE_THREADS=8``, then ``make final-slice``) and gave s10's figures
again: 24,218 cells after synthesis, setup +10.7 ps, a clean route in
1,724 s. Its whole sign-off run (``signoff run signoff/xbar_slice.toml
-j 4``) ends ``SIGNOFF PASS xbar_slice: 29 passed``
(``signoff_xbar_slice.txt``). The top was built on the slice's global
route views with 6 threads to global route: synthesis 17 s (34,874
cells), floorplan 66 s, global placement 147 s, detailed placement 26 s,
tree 524 s. The tree stage gave t12's figures (71,367 cells, setup
-27.8 ps at SS, hold +31.0 ps at SS and -12.8 ps at FF; ``core_clk``
registers 512.5 to 574.7 ps at SS).

Global route stage
------------------

Before its repair the stage reads, on the router's parasitics, setup
-130.6 ps at SS and hold -54.6 ps at FF (TNS -14,248.4 ps), as on t12.
Most of that hold TNS is at the slices' pins: the router's slice trunk
puts the slices' clock pins at 333 to 346 ps at SS
(``5_1_grt_before_balance_flat_clock.rpt``), where t12's routed trunk
put them at 253 to 293 ps, since the trunk's guides are replaced only
after the router has run (``trunk_route.tcl``). Paths that start or end
at a slice are therefore left out of the hold repair
(``set_false_path -hold`` for its span, taken back with
``unset_path_exceptions``), and the spine's own paths are repaired at
FF with a 10 ps margin after the setup repair::

    stage                 5_1_grt_spine_hold
    hold_wns_FF_ps        -54.6
    hold_tns_FF_ps        -1401.6
    [INFO RSZ-0046] Found 267 endpoints with hold violations.
        final |       0 |      37 |            0 |    +0.0% |  10.006 |   0.000 | cl5_rd_data[19]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 37 hold buffers.

The stage ends with 72,072 cells (t12: 71,628; the hold repair added
444 cells, although the tool's line counts 37 buffers), setup -105.3 ps
at SS as on t12, hold +35.7 ps at SS and -14.8 ps at FF with the slice
paths counted (t12: -53.2 ps), no overflow on any layer (M2 48.0%, M3
27.8%, M4 43.9%), in 968 s on 6 threads.

Trials judged at global route
-----------------------------

Three ideas for the tree's spread were tried on the same tree and judged
on the router's parasitics, before any detailed route; none is in the
flow.

- Leaf balance on the router's parasitics (``grt_balance.tcl`` with
  ``GRT_BALANCE=3``): with the slices' pins late on the router's trunk,
  its target came out at 601.1 ps, above its late limit (565 ps). Its
  three rounds took out 187 of the tree stage's leaf delay buffers,
  left the latest leaves as they were and made hold at FF worse (-54.6
  to -64.2 ps). The stage keeps only the leaf table it writes
  (``5_1_grt_leaves_final.rpt``); the balance is off.
- Clock wires estimated 1.3 times longer in the tree stage (the router's
  clock wire capacitance is 5.72 pF against 4.65 pF on placement
  estimates, 1.23 times, and 1.2 to 1.6 times on 1,320 of 2,241 clock
  nets): the spine's spread at global route stayed at 129.4 ps (131.0 ps
  before) and setup fell to -158.7 ps.
- Taking out the root buffer of a gated subtree, so that the clock gate
  drives the leaf buffers itself, on leaves more than 35 ps after the
  spine's mean: port 4's stage registers went from a mean of 635.5 to
  668.8 ps, and the latest register from 667.8 to 700.8 ps, since the
  gate (ICGx2) then drives the wire itself. Stopped after two rounds.

What the leaf table shows: the leaves after 600 ps at SS (143 of them)
are whole gated subtrees, not single far registers: port 4's stage and
entry clocks, credit bank 5, pull queues 1 and 2, the pull arbiters and
port 5's read clock, each with its registers within 1 ps of each other,
behind the tree stage's padding buffers, whose wires the router makes
longer than the estimate (``delaybuf_12_core_clk`` drives 32.4 fF on the
router's parasitics against 21.1 fF estimated). The one exception is
``cl4_rd_valid``, 85 um east of its leaf buffer, whose clock wire takes
42.8 ps and reaches 143 ps of slew on the router's parasitics (16.5 ps
estimated).

Detailed route
--------------

``make route-top TOP_THREADS=8 STAGE_TIMEOUT=5h``: the router ended clean
after 31 iterations, 7,144 s wall on 8 threads (t12: 17 iterations,
5,435 s on the rebuild), with a peak of 47.4 GB, within the machine's
47 GB and 16 GB of swap. Markers after each iteration::

    38788 11462 9581 1626 650 343 214 161 148 98 84 83 82 82 23 23 14 18
    15 15 15 1 1 1 1 1 1 1 1 1 0
    [INFO DRT-0267] cpu time = 12:08:04, elapsed time = 01:55:31, memory = 43641.72 (MB), peak = 47376.92 (MB)

The 444 new cells cost the router 14 more iterations than t12, most of
them on a single marker from the 21st to the 30th.

Final stage
-----------

``make final-top gds-top runs/xbar_route.png TOP_THREADS=8`` on the
routed, filled layout (the default input is now ``5_3_fill``; final
stage 209 s, GDS 33 s), extracted, SS and FF loaded together
(``6_final.rpt``), against t12 without the ECO and t14 with it:

- Setup -32.2 ps at SS (TNS -134.0 ps; t12 -29.7 ps, t14 -32.3 ps).
- Hold +21.6 ps at SS (t12 -39.2 ps, t14 +11.6 ps) and -34.6 ps at FF
  (TNS -700.8 ps; t12 -48.7 ps and -2,164.4 ps, t14 -32.9 ps and
  -402.9 ps). The worst hold path starts at slice 1's reset copy
  (``u_core_reset.g_slice[1].u_copy``) and ends at pull arbiter 0's
  ``owner_write_pointer``; the next ones, all from -14.3 to -11.8 ps,
  are the centre reset copy into ``cl5_wr_ready``, slice 1 into pull
  queue 1 (a slice path, left out of the repair at global route) and
  cluster 7's write-data inputs into port 7.
- Slew: 13 pins over the 320 ps limit, worst ``_48695_/Y`` at 381.4 ps
  (t12: 12 pins, the same worst pin).
- Clock, flat (``6_final_flat_clock.rpt``): the spine's registers 500.7
  to 650.2 ps at SS (spread 149.4 ps), flat 489.9 to 650.2 ps (160.3 ps);
  at FF 318.8 to 447.5 ps (128.7 ps). The tree is t12's, and so is its
  spread.
- 72,072 cells, 10,327.8 um2 of cells, 1.9% SLVT.

Sign-off
--------

Seven ``--only`` runs of ``signoff run signoff/xbar.toml`` with their own
output folders (``signoff_xbar_t15.txt``), and ``make signoff-checks
OWN_THREADS=2`` beside them. Routing, LVS and DRC pass (LVS and routing
failed first only on their t14 pending rows, which were taken out, and
passed when run again). Passed as well: bench, goals, coverage, mutants,
lock, design, size, structure, equivalence, the RTL proof, gate-level
simulation, crossings, grid, macros, placement, power, parasitics,
corners, static IR drop, sdc, constrained, exceptions and levels. Open::

    fail setup/func/SS: -0.042918 ns (at least 0), cl7_wr_valid to u_port7.u_stage_gate.u_icg/ENA; 21 of 29384 endpoints miss, by 0.2397 ns in all
    fail hold/func/TT: -0.004283 ns (at least 0), u_core_reset.g_slice[1].u_copy/copy_n$_DFF_P_/QN to g_pull_arbiter[0].u_arbiter.owner_write_pointer$_SDFF_PN0_/SI; 1 of 29367 endpoints miss
    fail hold/func/FF: -0.034556 ns (at least 0), ...; 52 of 29367 endpoints miss, by 0.1935 ns in all
    fail slew/func/SS: 13 pins over; worst _48695_/Y 0.3814 ns (at most 0.32)
    fail port_skew/func/SS/core_clk: 0.076275 ns (at most 0.0625), cl4_rd_valid$_SDFF_PN0_/CLK at 0.6502, mean 0.5739
    fail slew/func/TT: 128.1 ps (at most 60), u_reg_block.u_request_sync.stage1$_DFF_P_/CLK; 7 of 9605 pins over
    error run: runs/signoff.csv has no row for xbar

Against t12's sign-off, hold at FF is 14.1 ps better in the worst and
on 52 endpoints against 82 (193.5 ps in all against 506.2 ps), hold at SS
passes (t12: -18.1 ps) and at TT misses by 4.3 ps on one endpoint (t12:
-22.6 ps), while setup misses by 42.9 ps on 21 endpoints (t12: 36.0 ps on
11); the worst is the cl7_wr_valid input into port 7's stage gate enable.

The own checks::

    PASS  banned-routed      banned_instances_xbar_slice 0, banned_instances_xbar 0
    PASS  slvt-top           slvt_share_pct 1.89
    FAIL  clock-check-top    clock_skew_FF_ps 140.1, clock_insertion_FF_ps 454.5, clock_skew_SS_ps 168.8, clock_insertion_SS_ps 660.9, clock_skew_TT_ps 150.1, clock_insertion_TT_ps 530.5
    FAIL  flat-timing        flat_setup_wns_func_FF_ps 176.8, flat_hold_wns_func_FF_ps -34.8, flat_setup_wns_func_SS_ps -50.2, flat_hold_wns_func_SS_ps 19.9, flat_setup_wns_shift_FF_ps 5471.6, flat_hold_wns_shift_FF_ps 8.1, flat_setup_wns_shift_SS_ps 5240.4, flat_hold_wns_shift_SS_ps 31.3
    PASS  idle-power         idle_power_pct 3.00, gated_flops_pct 99.69
    PASS  scan-shift-top     scan_shift_top_flops 46141, scan_shift_failed_chains 0
    PASS  reset-x            RESET X PASS: 262 samples
    SIGN-OFF FAIL: 2 of 11 items failed

What is open
------------

- Hold at FF on 52 endpoints (-34.6 ps worst, from the reset copies and
  the cluster write-data inputs, and slice paths that the repair at
  global route leaves out): an ECO on the routed database that routes
  only the nets it touches, or a repair at global route that times the
  slice paths on the trunk that the detailed router builds.
- Setup at the port clock gates' enables, whose clocks arrive well
  before the register mean that the port budgets count from.
- The tree's spread on routed wires (skew 168.8 ps, insertion 660.9 ps at
  SS): the late gated subtrees behind the padding buffers and
  ``cl4_rd_valid``'s far register.
- Slew on 13 pins.
