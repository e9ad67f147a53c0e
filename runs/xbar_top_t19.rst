Top run t19: the slices' views limit the slew at their input pins
=================================================================

Run t19 lays out the same RTL as t18 (commit ``2e9babf``) with slice views
that carry a slew limit on their input pins (commit ``b535947``). It has
reached global route.

Why
---

In the top's extraction of run t18's first ECO round, 2,222 of the
slices' 10,056 input pins read over 300 ps of slew at SS, up to 997.5 ps,
nearly all on the write bus into the corner slices (``runs/xbar_top_t18.rst``,
Slew at the slices' input pins). A view written by ``write_timing_model``
gives each input pin one setup and one hold value, taken at the session's
input slew, which the views' SDC left at zero. The flat timing check's
worst write-bus path shows what that hides::

    place39429/Y (BUFx10_ASAP7_75t_L)          64.7   1092.7
    u_slice4/input969/A (BUFx2_ASAP7_75t_L)   917.6 slew, 306.0   1398.7
    u_slice4/input969/Y (BUFx2_ASAP7_75t_L)   121.1   1519.8
    ...
    u_slice4/u_write.beat_data[120]$_SDFF_PN0_/D   -10.9 slack

(``u_port5.wbus_data[120]`` to slice 4, ``func`` at SS, t18's first ECO
round). The path enters slice 4 at ``wbus_data[760]``, where the top's
timing by the views reads 931.4 ps of slew and +113.9 ps of slack: the
view times the slice's input buffer as if its input were ideal, where
at 917.6 ps it takes 121.1 ps.

Measured on the routed slice (run s10's layout as rebuilt in t18), at SS,
by ``flow/lib/abstract.tcl`` with ``set_input_transition`` added to its
SDC for every data input:

==========  =======================  =======================
Input slew  setup constraints        hold constraints
==========  =======================  =======================
100 ps      +19.1 to +23.5 ps        -23.5 to -19.1 ps
200 ps      +31.4 to +37.3 ps        -37.3 to -31.3 ps
300 ps      +41.8 to +48.9 ps        -48.8 to -41.7 ps
==========  =======================  =======================

against the view at no input slew (1,253 pins each). The slice's own
input paths, timed by ``sta`` on its routed netlist with the committed
SDC less its driving cell, keep a worst setup slack of +39.7 ps at no
input slew, +16.4 ps at 100 ps and +3.4 ps at 200 ps (``func``, SS); with
the SDC's BUFx4 driving cell they read +23.9 ps.

Change
------

Commit ``b535947``: each view takes its setup constraints at an input slew
of 200 ps and its hold constraints at none, from two models of one
session at one corner, and gives each data input ``max_transition :
200.0``. At SS the slice's views limit 1,256 data inputs and take 1,253
hold groups from the model at no input slew. The top's repair stages and
sign-off's electrical check then count the slices' input pins.

Run
---

The build folder was started from copies of t18's cell kit, slice build
and top synthesis netlist (the same RTL and flow, so the same content
stamps), then ``make abstract-grt-slice abstract-slice`` wrote the new
views and ``make build/xbar/5_1_grt.odb TOP_THREADS=6`` ran the top. A
first start, before the views had been written again, was stopped in the
floorplan. On 6 threads: floorplan 143 s, global placement 441 s,
detailed placement 62 s, tree 1,412 s, global route 2,048 s (beside
other runs).

===================  ==========  ==========  ==============
Stage                setup SS    hold FF     cells, area
===================  ==========  ==========  ==============
3_place (t18)        -96.2       (+21.3 SS)  53,109
3_place (t19)        -98.5       (+21.0 SS)  56,406
4_cts (t18)          -33.7       -11.0       71,114
4_cts (t19)          -37.6       -0.0        76,116, 10,788.5
5_1_grt (t18)        -145.4      -50.2       71,477, 10,309.8
5_1_grt (t19)        -137.6      -11.8       76,605, 10,867.2
===================  ==========  ==========  ==============

Global placement's first repair inserted 18,742 buffers in 3,825 nets
(t18: 15,181 in 3,800). The global route left no overflow, with
2,700,272 um of wire (t18: 2,666,000).

Slew at the slices' input pins on the global route's estimates at SS
(``estimate_parasitics -global_routing`` on each run's ``5_1_grt.odb``):

======  ==========  ========  ========  ========
Run     worst       > 150 ps  > 200 ps  > 300 ps
======  ==========  ========  ========  ========
t18     1,052.4 ps  3,674     2,697     1,857
t19     158.7 ps    15        0         0
======  ==========  ========  ========  ========

The worst setup path at global route is of t18's kind: a scan output of
slice 3 through the east trunk (``scan_out[11]``, -137.6 ps), which t18's
detailed route and ECO rounds closed.

Detailed route
--------------

``make build/xbar/5_2_route.odb TOP_THREADS=8 STAGE_TIMEOUT=6h`` from
14:27, beside the top's whole sign-off run, its scan shift, clock
sessions and, from 18:00, two flat hand-off SDC sessions of about 5 GB
each. The kernel's out-of-memory killer stopped it after 14,768 s, in
its 14th iteration with 45 markers left (29.4 GB resident; markers
after iteration 0: 35,165). No database was written. The route was
started again at 19:20 on 12 threads with the machine otherwise
nearly idle, and once more at 20:28 with ``make build/xbar/5_2_route.odb
TOP_THREADS=12 STAGE_TIMEOUT=6h``: 41,530 markers after iteration 0 (41
minutes), 12,755 after iteration 1, and 52 after iteration 9 at 23:09,
at about 29.5 GB resident. The machine was then replaced, and the run
and its build folder went with it before the route had written a
database.

Not run
-------

The detailed route's end, the ECO rounds, the final stage, sign-off and
the own checks. The top is laid out again from an empty build folder as
run t20 (``runs/xbar_top_t20.rst``), whose flow also gives the slice
clock taps M5 guides at global route.
