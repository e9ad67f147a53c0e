Top run t14: ECO with the port hold buffers moved off the edge columns
======================================================================

Run t14 is run t12 (``xbar_top_t12.rst``: spine RTL of ``66d42c3``, flow
of ``5c15572``, rebuilt on ``017c9d7``) taken through the ECO stage of
commit ``8c84255`` on the same build folder. Everything up to t12's fill
is unchanged, so t12's figures for placement, the tree, global route and
the first detailed route stand. Run t13 (``xbar_top_t13.rst``) was the
first ECO on the same layout; its detailed route was killed for memory in
its 14th iteration, with a new cluster of markers at the east edge.

Cause taken up from t13
-----------------------

A listing of t12's filled layout (cell centres by 10 um column, spine band
only, fill and taps left out) shows the port logic packed against both
edges of the band, with almost nothing behind it::

    x (um)   600  610  620  630  640  650   660   670
    cells    253  230  174  121   14    1  3769  1851

    x (um)     0    5   10   15   20   25   40   45
    cells   3832 2443  231    6    5   29    2    6

Of the hold buffers in those columns, 7,163 are the tree stage's, each put
at its driver, the input buffer of its port. t12's route was clean there.
t13's ECO added 953 more in the east column, one per input port, each in
front of a port register in the same column (all within 20 um of the
buffer), and t13's route ended with a new marker cluster there.

What the ECO does now (commit ``8c84255``)
------------------------------------------

- The clock mends for register clock pins over 50 ps of slew come before
  the repair, so that hold is repaired on paths launched from the mended
  clocks, and a new clock buffer is fed from the input net of the leaf
  buffer that drove its registers, beside the leaf rather than behind it.
- The hold margin is 10 ps (t13: 15 ps). At 15 ps t13's repair put 1,381
  buffers on 731 endpoints, while the flow's timing of t12's extracted
  layout counted 291 endpoints below zero at FF and t12's sign-off run 82.
- Each hold buffer that the ECO adds in a 15 um edge column of the band
  moves three times as far from the edge as it stood, keeping its height,
  where a path through it has 100 ps of setup slack at SS.
- The layout is then legalized, timed on placement estimates of every
  net, each moved buffer on a path with less than 40 ps of setup slack is
  put back, and setup and then hold are repaired once more on those
  estimates before the last legalization.

Three tries of the ECO session
------------------------------

All three on t12's extracted layout, ``make eco-top TOP_THREADS=8``
(extraction 148 to 158 s, the ECO session 477 to 683 s). Repair on the
extracted parasitics, the same in all three::

    ECO: setup WNS before -33.7 ps at SS, hold WNS before -48.6 ps at FF
    ECO: clock buffer clock_slew_0, fed from clknet_0_u_port4.stage_clk, drives 2 of the 14 loads of clknet_1_0__leaf_u_port4.stage_clk
    ECO: clock buffer clock_slew_1, fed from clknet_0_u_port7.stage_clk, drives 1 of the 11 loads of clknet_1_1__leaf_u_port7.stage_clk
    ECO: clock buffer wire51916 moved to its 4 registers
    [INFO RSZ-0038] Inserted 29 buffers in 62 nets.
        final |       0 |      14 |        0 |      0 |     3 |    +0.0% |  -33.731 |   -74012.1 |      -33.7 |      1 | scan_out[11]
    [INFO RSZ-0046] Found 608 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 955 hold buffers.

.. list-table::
   :header-rows: 1

   * - Try
     - Buffers moved
     - Placement estimates (setup SS / hold FF)
     - Global route overflow
     - Global route estimates (setup SS / hold FF)
   * - 1: every hold buffer in the edge columns, no second pass
     - 6,878
     - not timed
     - not read
     - -173.8 / -3.7 ps
   * - 2: as 1, with the second pass
     - 6,878 (none put back)
     - -124.2 / +7.1 ps after the moves, -20.0 / +15.3 ps after the
       second repair
     - 25, at the west edge (x 2.9 to 4.0 um, y 117 to 130 um)
     - -68.1 / -3.7 ps
   * - 3: only the ECO's own buffers, with the second pass
     - 707 (none put back)
     - -124.2 / +7.1 ps, then -20.0 / +15.1 ps
     - none
     - -126.5 / -27.1 ps

In try 1 the worst path ran from ``cl4_rd_ready`` through four new hold
buffers, two of them moved 20 um or more (output slews of 93 and 108 ps),
into port 4's read clock gate, whose clock arrives at 360 ps at SS against
about 573 ps for the registers; on placement estimates of the same two
layouts that enable went from +55.9 ps (t12 filled) to -120.9 ps. The
guard of try 1 read setup slack on the extracted parasitics, where the new
buffers' nets have none; hence the second pass. Its setup repair took out
two buffers and mended the -124.2 ps. In try 2, every tree-stage hold
buffer moved out of the edge columns doubled the wires across the edge
column of each port's net, and global route overflowed at the west ports
of cluster 2. Try 3 moves only the ECO's own buffers and routes globally
without overflow; its global-route timing reads worse than try 2's, but
the global route's estimates have read setup about 70 ps worse than the
routed layout on t12 (-105.3 ps at its global-route stage against
-33.7 ps extracted), and both tries read the same on placement estimates.
Try 3 went on to detailed route.

Detailed route
--------------

First session (``ECO_ROUTE_PASS=1``, 8 threads, 03:28 to 05:13, 6,323 s,
47.8 GB peak with swap), markers after iterations 0 to 13::

    38,264  11,717  9,419  1,512  621  338  181  160  106  71  48  48  17  16

t13's first session stood at 68 after its 13th iteration and t12's first
route at 48. The 16 left are all on M3 against a supply net: 14 shorts and
2 spacing markers, at x 305 um (5), 349 um (1), 360 and 370 um (2) and
465 um (4) beside the spine's supply stacks, where t12's and t13's routes
also ended, and 2 at each edge (x 3 um, y 118 and 184 um; x 670 um). The
east cluster of t13 is gone.

The second session (``ECO_ROUTE_PASS=2``, 4 threads) computed pin access
again and stopped at the start of its first iteration::

    [ERROR DRT-1231] Pin cl1_rd_data\[43\]$_DFF_P_/SE does not have access point
    ECO route: stopped on 1 pins without access (attempt 1), their nets route again

Its second attempt routed the whole layout again from iteration 0, at
30% after 10 min 12 s with 15 markers and 27.3 GB. At that pace the
second session would have ended too late for a final stage and a sign-off
run in this session, so it was stopped at 05:49, and the first session's
layout was filled as it stands (``flow/xbar/eco_fill.tcl``, commit
``cfc543c``; ``make build/xbar/5_4_eco_pass1_fill.odb``) and taken
through the final stage with ``TOP_FINAL_INPUT=5_4_eco_pass1_fill``. Its
16 markers stay in the layout. The second session's approach (a new
``detailed_route`` call on a routed layout) repeats the pin access and the
whole first iteration; it is not a repair of the markers alone.

Final stage
-----------

``make final-top gds-top runs/xbar_route.png TOP_THREADS=8
TOP_FINAL_INPUT=5_4_eco_pass1_fill`` (final 3 to 4 min, GDS and picture
after it), extracted, routed slice views::

    setup_wns_SS_ps       -32.3
    setup_tns_SS_ps       -100.9
    hold_wns_SS_ps        11.6
    hold_wns_FF_ps        -32.9
    hold_tns_FF_ps        -402.9
    cells                 72614
    cell_area_um2         10367.9
    SS     spine        9559    498.5    648.6    578.1    150.1
    SS     flat            -    487.0    648.6        -    161.6
    FF     flat            -    316.3    440.7        -    124.4

Against t12's final stage (setup -29.7 ps, hold -48.7 ps at FF): hold is
16 ps better and setup 2.6 ps worse. The worst hold path is the scan path
from the core reset's east copy into ``cl4_rd_valid``'s scan input, as on
t12, and the register's clock now arrives at 470.0 ps at FF, 24 ps later
than on t12 (446 ps): the new clock buffer ``clock_slew_0`` takes 39.7 ps
with its input wire from ``clknet_0_u_port4.stage_clk``. On placement
estimates the ECO had put that clock at 532 ps at SS and repaired hold to
+15.1 ps; the routed clock wire is slower than its estimate. The next four
hold misses (-17.5 to -13.3 ps) are the pull queue of slice 2, from the
slice's outputs. The flow's electrical report lists 15 pins over the
320 ps slew limit (worst ``_38169_/B`` at 382.9 ps; t12: 12 pins).

Sign-off
--------

Five ``--only`` runs side by side on the final stage's layout and GDS
(``signoff run signoff/xbar.toml``; DRC with ``-j 4``, LVS with routing and
antenna ``-j 3``, the rest ``-j 6``), and ``make signoff-checks
OWN_THREADS=2 TOP_FINAL_INPUT=5_4_eco_pass1_fill`` beside them::

    PASS  bench        16 of 16 items passed, 94 s
    PASS  goals        3 of 3 items passed, 0 s
    FAIL  lvs          6 of 7 items passed, 1096 s
            fail shorts: 2 shorts: VSS to _09702_ to _17372_ to _17473_, VDD to _12943_ to _12945_ to _14237_
    FAIL  routing      4 of 7 items passed, 3052 s
            fail rules/Metal_Spacing/M3: 2
            fail rules/Short/M3: 14
    PASS  drc          3 of 3 items passed, 5740 s
    PASS  size, structure, equiv, rtl, gatesim, crossings, grid, macros, placement, power, parasitics, corners, ir
    OPEN  electrical   7 of 13 items passed, 2566 s
            fail slew/func/SS: 15 pins over; worst _38169_/B 0.3828 ns (at most 0.32), place42625/Y 0.3614 ns (at most 0.32)
    OPEN  slack        25 of 30 items passed, 2567 s
            fail setup/func/SS: -0.052292 ns (at least 0), cl4_cmd_valid to u_port4.u_stage_gate.u_icg/ENA; 13 of 29384 endpoints miss, by 0.2087 ns in all
            fail hold/func/TT: -0.004736 ns (at least 0), u_slice2/pull_tag[1] to g_pull_queue[2].u_queue.entry1[1]$_SDFFE_PN0P_/D; 3 of 29367 endpoints miss
            fail hold/func/FF: -0.032928 ns (at least 0), u_core_reset.u_east_copy/copy_n$_DFF_P_/QN to cl4_rd_valid$_SDFF_PN0_/SI; 94 of 29367 endpoints miss, by 0.398 ns in all

The router's 16 markers fail routing and, as shorts to the supplies, LVS.
The sign-off DRC deck passes the GDS, but it ran on 368 of the die's 1,836
windows, so it does not speak for the markers' places. Against t12's sign-off, hold at FF
is 15.8 ps better in the worst and 108 ps better in all (but on 94
endpoints against 82), hold at SS passes (t12: -18.1 ps) and at TT misses
by 4.7 ps on 3 endpoints (t12: -22.6 ps), while setup is 16.3 ps worse:
the worst path has no ECO cell on it (``cl4_cmd_valid`` through an input
buffer, a repair buffer and OR gates into port 4's stage gate, whose clock
arrives at 506.8 ps), and its input delay counts from a register clocked
at 618.4 ps. Slew misses went from 12 pins to 15.

The own checks on the same layout::

    flat_timing: func at SS, setup TNS -1401.1 ps, hold TNS 0.0 ps   (setup -34.2 ps, hold +11.2 ps)
    flat_timing: func at FF, setup TNS 0.0 ps, hold TNS -320.7 ps    (hold -33.1 ps)
    flat_timing: shift at SS and FF pass (setup +5,237.5 ps, hold +32.0 ps at SS and +8.5 ps at FF)
    clock_check: SS skew 168.6 ps, insertion 658.8 ps; TT 146.8 and 525.7 ps; FF 135.0 and 447.9 ps
    clock_check: earliest 490.3 ps at u_core_reset.u_west_copy/copy_n$_DFF_P_/CLK
    clock_check: latest 658.8 ps at cl4_rd_valid$_SDFF_PN0_/CLK
    celllist: 0 banned of 2579102 instances in build/xbar/6_final.v
    slvt_share_pct 1.91
    idle_power: cells 121.056 mW at load, 3.631 mW idle   (3.00%, 99.69% of flops gated)

Not obtained
------------

The machine that ran t14 was shut down while the sixth of the sign-off
runs (clocks, sdc, constrained, exceptions, levels, faults and record,
``-j 6``) was still in its clocks check, and while the own checks' scan
shift through the top's 31 chains and the four-state reset check were
still running. The build folder went with the machine, and with it the
logs that the lines above were copied from, so no excerpt of them is
committed beside this record. Those seven sign-off items, scan shift and
the reset check stand on run t12's results until a run on a layout with
the ECO gives theirs.

What is open
------------

- The ECO route's second session: as written it calls ``detailed_route``
  again on the routed layout, which computes pin access again, can stop
  on DRT-1231 and then routes the whole layout from iteration 0 (about
  33 min for that iteration on 4 threads). A repair of the 16 markers
  alone needs another approach, or the first session has to run on to
  its end within the machine's memory (its 13 iterations peaked at
  47.8 GB on 8 threads).
- Setup at the port clock gates' enables: their clocks arrive about
  110 ps before the register that the port budgets count from, and the
  ECO's repairs do not reach the cluster inputs' paths into them.
- Hold at FF: the ECO's repair on placement estimates reached +15.1 ps,
  but the routed clock wire of ``clock_slew_0`` made ``cl4_rd_valid``'s
  clock 24 ps later than on t12; the mend of that register's clock slew
  has to keep its arrival.
- Clock skew and insertion, port skew and clock slew: the tree is still
  t12's, balanced on placement parasitics.
