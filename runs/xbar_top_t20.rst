Top run t20: t19's flow from an empty build folder, with the slice clock taps on M5
====================================================================================

Run t20 lays out the current RTL (commit ``2e9babf``) with t19's flow
(slice views with a 200 ps input slew limit, commit ``b535947``) and one
change: the global route stage gives the four slice clock tap nets M5
guides of their own (commit ``ee0880d``). It starts from an empty build
folder on a new machine, since run t19's machine, its build folder and
its unfinished detailed route were lost.

Why
---

In run t18's final layout three of the four tap nets ran down the spine
band on M3 (53.8 to 131.8 um), the five slice pins behind them read 57
to 63 ps of slew against 32 to 35 ps behind tap 3's M5, and slice 6's
register behind tap 2 was the block's latest at the flat clock check,
601.9 ps at SS against the 595 ps limit (``runs/xbar_top_t18.rst``, The
clock tree as the flat check reads it). The global router keeps clock
nets on M4 to M7 only where they drive no register or slice pin, and
gave the tap nets M3 guides; the detailed router followed them. Commit
``0036e32`` had the ECO rounds route such a tap again on M5; commit
``ee0880d`` gives the taps M5 guides already after the global route,
as the trunk gets M6 guides, so that the first detailed route runs them
on M5, and the ECO rounds keep that step for a tap that their repair
changes.

On this run's tree (``4_cts.odb``), a plain global route of a test
session gave the tap nets these guides, by layer (um of guide length,
whole um), before and after the step:

===========  ================================  ========================
Tap          router's guides                   after the step
===========  ================================  ========================
clock_tap_0  M2 12, M3 108, M4 10, M5 13       M4 60, M5 117, M6 60
clock_tap_1  M2 1, M3 68, M4 11, M5 50         M4 48, M5 117, M6 48
clock_tap_2  M2 12, M3 51, M4 19, M5 67        M4 95, M5 117, M6 95
clock_tap_3  M2 1, M5 118                      M4 3, M5 117, M6 3
===========  ================================  ========================

(the M4 and M6 guides are rows along each pin's row for jogs, and the
stacks at the pins are left out).

Run
---

``make grt-slice abstract-grt-slice THREADS=6 ROUTE_THREADS=8``, then
``make final-slice THREADS=6 ROUTE_THREADS=8`` beside
``make build/xbar/4_cts.odb TOP_THREADS=6`` and
``make build/xbar/5_1_grt.odb TOP_THREADS=6``, on commit ``eb598c7``
with the change of ``ee0880d`` in the working tree.

The slice gave run s10's figures again: setup +10.7 ps at SS, hold
+5.9 ps at FF, 26,977 cells, a clean detailed route (2,037 s on 8
threads on this machine, against 4,824 s in t18) and the same layout
picture byte for byte. Its whole sign-off run (``signoff run
signoff/xbar_slice.toml -j 2``, beside the top's detailed route) ends
SIGNOFF PASS with 29 checks and the same figures as before
(``runs/signoff_xbar_slice.txt``), and ``make -k OWN_ROUTED=1
OWN_THREADS=2 slvt-slice clock-check-slice scan-shift-slice
floorplan-routed-slice`` passes each check after its bad case: SLVT
3.80%, clock skew 53.0, 42.4 and 36.5 ps and insertion 301.8, 224.3 and
180.9 ps at SS, TT and FF, no failed scan chain of three, and the
floorplan items (51.1% utilization).

The top, on 6 threads: synthesis 28 s, floorplan 75 s, global placement
194 s, detailed placement 34 s, tree 663 s, global route 1,022 s. Up to
the global route's report the stages repeat run t19's figures exactly;
the tap guides are written after that report, so they change only what
the detailed route reads.

===================  ==========  ==========  ==============
Stage                setup SS    hold FF     cells
===================  ==========  ==========  ==============
3_place (t19)        -98.5       (+21.0 SS)  56,406
3_place (t20)        -98.5       (+21.0 SS)  56,406
4_cts (t19)          -37.6       -0.0        76,116
4_cts (t20)          -37.6       -0.0        76,116
5_1_grt (t19)        -137.6      -11.8       76,605
5_1_grt (t20)        -137.6      -11.8       76,605
===================  ==========  ==========  ==============

The global route left no overflow, with 2,700,272 um of wire, as in t19.

Detailed route
--------------

``make build/xbar/5_2_route.odb TOP_THREADS=12 STAGE_TIMEOUT=6h`` from
00:29, with nothing else heavy beside it after the slice's sign-off run,
ended clean after 31 iterations, 6,756 s on 12 threads (2,562,001 um of
wire, 1,021,254 vias). Markers after each iteration::

    41688 12968 10991 2011 864 388 205 131 103 53 48 47 47 20 13 13 7 8
    7 7 7 1 1 1 1 1 1 1 1 1 0

(t19 on 12 threads on the earlier machine: 41,530 after iteration 0
and 52 after iteration 9.) The last markers were shorts to the supply
rails on M3 and M2 at pins in the spine.

The tap nets ran on M5, as guided (the first ECO round's tap step reads
them, um of wire by layer)::

    clock_tap_0  M2 0.3, M3 0.3, M4 10.9, M5 119.9, M6 11.6
    clock_tap_1  M3 0.1, M4 12.6, M5 117.3
    clock_tap_2  M3 0.4, M4 19.5, M5 136.0
    clock_tap_3  M3 0.0, M4 0.2, M5 117.2

Clock arrival (late) and slew at SS without derates at the trunk and the
slice pins, on the first ECO round's extraction of this route (a session
of the slow corner alone):

==========  =========  ==========  ==========  ============================
Slice       tap        pin, ps     slew, ps    t18's final layout, slew ps
==========  =========  ==========  ==========  ============================
0 / 4       0 (west)   269.2/263.2 50.6/37.0   58.5/35.3
1 / 5       1 (west)   261.3/261.7 37.6/38.2   63.4/59.6
2 / 6       2 (east)   293.5/294.8 46.4/48.9   57.0/58.5
3 / 7       3 (east)   283.7/283.8 31.3/31.5   32.4/32.1
==========  =========  ==========  ==========  ============================

The taps on M5 brought slices 1 and 5 from about 60 ps of pin slew to
38 ps. Slices 2 and 6 still arrive last, 33 ps after slices 1 and 5:
``clock_trunk`` (BUFx24 at x 335.6 um) drives both branch buffers over
166 um of M6 each, and the east one's input reads 165.9 ps with 197.9 ps
of slew against the west one's 151.2 ps with 158.0 ps, so the east
branch leaves 18.7 ps later (225.4 against 206.7 ps); tap 2, which also
drives two leaf delay buffers, takes 40.0 ps against tap 3's 35.1 ps.
In the extraction the trunk net's two 166 um M6 branches have nearly
the same resistance (1,960 ohm east, 1,982 ohm west), but the east one
has 27.3 fF of coupling to its neighbours against the west one's
15.5 fF (33.8 against 23.7 fF with its ground capacitance; 72.4 fF for
the whole net), so the neighbours that the router put beside the east
run make the difference. A wider spacing or shields on the trunk's M6
runs are the change that this points to; none was tried.

Slew at the slices' input pins in the same extraction (a session of the
slow corner alone, ``slew_max`` of every data input of the eight
slices): 10,032 pins, worst 228.1 ps at ``u_slice7/wbus_data[59]``,
651 over 150 ps, 27 over the views' 200 ps limit and none over 300 ps.
In t18's first ECO round's extraction 2,222 read over 300 ps, up to
997.5 ps. The first ECO round's repair takes the views' limit as a
slew limit; whether it clears the 27 is read at the next extraction.

First ECO round
---------------

``make build/xbar/5_4_eco.odb TOP_THREADS=12 STAGE_TIMEOUT=3h``. The
first start, on commit ``ee0880d``, read its earliest register at
323.6 ps (``u_core_reset.g_slice[1].u_copy``) and its latest at 630.0 ps,
took no padding buffer out and put in 66 delay buffers above subtrees
it read below the 496 ps floor. A session of the slow corner alone put
that register's late clock at 550.1 ps with derates. The ECO sessions
load the slow and the fast corner, and a pin's ``arrival_min_rise`` is
then the earliest over both, the fast corner's; the measure of commit
``aad506e`` had been tried only in sessions of one corner. Commit
``23ade01`` takes each register's early and late arrival, and a slice
pin's slew, at the slow corner alone. The first start was stopped in
its route (its first session had stopped on a pin without an access
point, ``u_port2.wbus_data[39]$_SDFF_PN0_/SI``, after 782 s) and the
round started again from its extraction on ``23ade01``::

    ECO clock before: earliest 500.9 ps (u_port2.entry1[45]$_DFF_P_/CLK), latest 630.0 ps
      (u_return_east.g_slice[1].u_buffer.entry0[86]$_DFF_P_/CLK), spread 129.2 ps at SS without derates
    ECO clock: take out delaybuf_12_core_clk (33.2 ps), registers below 552.5 to 630.0 ps
    ECO clock: take out delaybuf_29_core_clk (26.8 ps), registers below 536.8 to 605.9 ps
    ECO clock: take out clock_leaf_delay_990 (21.9 ps), registers below 566.2 to 590.2 ps
    ECO clock raise round 0: 0 register clock pins below the floor 496.0 ps; 0 subtrees to raise
    ECO clock trimmed (changed nets without wire): earliest 500.9 ps, latest 599.6 ps (u_slice6/core_clk),
      spread 98.7 ps at SS without derates
    ECO: setup WNS before -32.1 ps at SS, hold WNS before -6.9 ps at FF
    [INFO RSZ-0038] Inserted 70 buffers in 145 nets.
    [INFO RSZ-0051] Resized 18 instances: 4 up, 0 up match, 0 down, 14 VT
    [INFO RSZ-0032] Inserted 49 hold buffers.
    ECO: 137 cells new, moved or resized; 288 nets to route again, 167 wires taken out
    ECO: after repair, setup WNS 11.5 ps at SS, hold WNS 10.0 ps at FF

The plan leaves slice 6's latest register at 599.6 ps, over the 595 ps
insertion limit, behind the east branch; the trim cannot reach it, since
no padding stands above the slices at the top.

The round's route (``ECO_SCAN_ENABLE_RADIUS=all``, 404 scan enable nets
routed again, on 12 threads) stopped in its first session on the same
pin without an access point as the first start, after 720 s. The second
session, with that pin's net, read 7,765 markers after iteration 0 and
1,047 after iteration 1, and stopped in iteration 2 after 2,283 s on
another pin without an access point,
``u_port7.wbus_data[41]$_SDFF_PN0_/D``. The third, with both pins'
nets, read 7,774 markers after iteration 0; it was still running at
04:15, and its end is not recorded here. Each session routes every
changed net again from the start, so two such stops cost this round
about 50 minutes.

Not run
-------

The second ECO round, the swap, the final stage, sign-off and the own
checks.
