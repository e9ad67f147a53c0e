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
00:29, then the first ECO round (``make build/xbar/5_4_eco.odb
TOP_THREADS=12``).

Not run
-------

The ECO rounds, the final stage, sign-off and the own checks.
