Top run t17, ECO rounds: the clock trim on the routed tree
==========================================================

This record continues run t17 (``xbar_top_t17.rst``) on the same machine
and build folder: the two ECO rounds on t17's first route, with a new step
in the second round that trims the routed clock tree, then the final
stage, GDS, the whole sign-off run and the own checks. The slice is the
one of t17 (identical to s10). Its views were written again at the start
(``make abstract-slice abstract-grt-slice``, since the view script had
changed for placed views) and came out byte for byte the same.

Why the tree is trimmed after the route
---------------------------------------

On t17's first route the flat clock check read skew 144.4 ps and
insertion 634.0 ps at SS (targets 100 and 595 ps), although the tree
stage had left the spine's registers within 60.9 ps (516.6 to 577.5 ps)
on placement parasitics. A listing of every leaf driver with its path to
the root on the extracted layout (an analysis session on ``5_2_route``
with ``5_4_eco_before.spef`` at SS, derates off) gave:

- the earliest registers are the slices' first ones, 493.4 to 496.6 ps
  (slice pin plus the view's shortest own tree), and the reset leaf at
  505 ps;
- the spine's registers spread from 531 to 634 ps, 3,159 of them at
  600 ps or later; the latest are slice 0's east return buffer, behind
  the gate ``u_entry0_gate`` whose path from the root holds five BUFx24
  padding buffers of 26 to 34 ps each (``delaybuf_17`` to ``_21``), put
  in by the tree builder to match branches that, on placement estimates,
  were slower::

    clkbuf_2_3__f_core_clk 342.5 -> delaybuf_20 371.0 -> delaybuf_21 399.2 -> delaybuf_19 429.1
      -> delaybuf_18 461.3 -> delaybuf_17 495.6 -> clkbuf_leaf_18 525.5 -> u_icg 548.7
      -> clkbuf_0_... 585.6 -> clkbuf_4_10_0_... 632.2 (ps at the cell outputs)

The ECO's new step (``flow/xbar/eco_clock.tcl``, second round only, with
``ECO_CLOCK_LIMIT=585`` and ``ECO_CLOCK_FLOOR=493``) times the routed
tree at SS without derates, as the clock check does, and takes out
padding buffers (``delaybuf_*`` and the tree stage's ``clock_leaf_delay_*``)
where registers below them come later than the limit and none would fall
below the floor, the one nearest the root first. It works in rounds, each
planned on the timing as it stands, with the joined nets estimated from
placement, and takes a buffer out only where its driver then drives no
more load than before (the buffer drives one load, or is its driver's only
load). A first trial that planned everything in one round took out two
buffers in a row below a BUFx16f wire buffer, which then drove their five
loads beside its own, and the registers of its other branch came 15 ps
later than planned (614.7 ps).

Trials, each a repair session on t17's first route (4 threads, trial
build folder, nothing of the flow's build touched):

=====================================  ===========  ===========  ==========
Trial                                  latest SS    spread SS    after repair
=====================================  ===========  ===========  ==========
none (round one's own session)         634.0        137.4        +12.1 / +10.0
one-round plan                         614.7        118.2        not run
rounds, plus upsizing the late path    634.0        137.4        +11.4 / +10.0
rounds (the step as committed)         601.5        105.0        +11.4 / +10.0
=====================================  ===========  ===========  ==========

(ps; after repair: setup at SS / hold at FF on the session's parasitics.)

What stays late is port 3's write bus gate, fifteen stages from the root
with no padding among them: its gate stands at the west edge (x 4.4 um)
beside its registers, and the tree feeds it from a leaf at x 243.3 um
through two long-wire buffers (``max_length51525``, ``wire51524``) that
take 96 ps between them. Giving that path's slowest cells stronger ones,
one at a time, made it later at every step (601.5 to 634.0 ps after ten),
from the larger input loads on the long wires, so the step upsizes
nothing. The cure is at the tree stage, which should feed that gate from
the west; it needs a new tree and route, and is left open.

Round one
---------

Round one's repair database (``5_4_eco_grt.odb``) was the one made in the
previous session on 4 threads; its route and round two ran here on 8
threads (``make eco-top TOP_THREADS=8 STAGE_TIMEOUT=3h``). The clock trim
step was added to ``eco.tcl`` while round one's route was running. It
acts only with ``ECO_CLOCK_LIMIT`` and ``ECO_CLOCK_FLOOR`` set, which
round one does not set, and it moved the recording of the routed layout
ahead of the port budgets, which changes no database; round one's stamp
was written again by its own make rule (``make build/xbar/5_4_eco.sha``,
which differed only in the two scripts' hashes) and its repair database
kept, rather than repeating a repair that would come out the same.

Round one's repair, as read on t17's first route::

    ECO: setup WNS before -59.2 ps at SS, hold WNS before -14.8 ps at FF
    [INFO RSZ-0038] Inserted 34 buffers in 60 nets.
    ECO: slew pass 1, 13 drivers over 300.0 ps, 13 given stronger cells
    [INFO RSZ-0051] Resized 27 instances: 6 up, 0 up match, 0 down, 21 VT
    [INFO RSZ-0032] Inserted 222 hold buffers.
    ECO: 301 cells new, moved or resized; 617 nets to route again, 361 wires taken out
    ECO: after repair, setup WNS 12.1 ps at SS, hold WNS 10.0 ps at FF

Its route (one session) ended clean after 19 iterations, 3,648 s on 8
threads; markers after each iteration::

    8523 1133 646 91 35 26 25 25 1 1 1 1 1 1 2 1 1 1 0

Extracted again at the start of round two, before its trim, the layout
read setup -0.5 ps at SS and hold -8.3 ps at FF (``5_5_eco_before.rpt``,
with round two's port budgets 10 ps tighter), and the flat clock of the
flow's report 493.4 to 623.9 ps at SS.

Round two
---------

The trim on round one's route took out the same seven padding buffers
as the trial on the first route::

    ECO clock before: earliest 496.5 ps (u_slice4/core_clk), latest 635.2 ps (u_return_east.g_slice[0].u_buffer.entry0[90]$_DFF_P_/CLK), spread 138.7 ps at SS without derates
    ECO clock trim round 0: 9567 register clock pins at 496.5 to 635.2 ps (limit 585.0, floor 493.0); 6 padding buffers to take out, planned 496.5 to 600.2 ps
    ECO clock trim round 1: 9567 register clock pins at 496.5 to 601.8 ps (limit 585.0, floor 493.0); 1 padding buffers to take out, planned 496.5 to 601.8 ps
    ECO clock: 7 padding buffers taken out
    ECO clock trimmed: earliest 496.5 ps (u_slice4/core_clk), latest 601.8 ps (u_port3.wbus_data[123]$_SDFF_PN0_/CLK), spread 105.3 ps at SS without derates
    ECO: setup WNS before -0.7 ps at SS, hold WNS before -5.8 ps at FF
    [INFO RSZ-0038] Inserted 3 buffers in 15 nets.
    [INFO RSZ-0094] Found 1 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 11 hold buffers.
    ECO: 14 cells new, moved or resized; 37 nets to route again, 23 wires taken out
    ECO: after repair, setup WNS 12.1 ps at SS, hold WNS 10.0 ps at FF

Its route (with every scan enable net again) ended clean after 9
iterations, 3,718 s on 8 threads, 29.4 GB peak::

    5661 812 387 65 20 13 13 4 0

Final stage
-----------

``make final-top gds-top runs/xbar_route.png TOP_THREADS=8`` on round
two's layout (332 s)::

    flat_mean: core_clk at SS: 46095 registers, 36536 of them in blocks' views; mean 541.8 ps, the session's own 551.7 ps
    flat_mean: reference u_port3.wbus_data[33]$_SDFF_PN0_/CLK at SS arrives at 588.4 ps; flat mean minus that -46.6 ps
    flat_mean: core_clk input budgets 0.0 ps tighter

- Setup -19.2 ps at SS (TNS -42.3 ps) on three endpoints: the
  ``cl3_rd_ready`` input into port 3's read gate enable (-19.2 ps) and
  the ``scan_in[10]`` and ``scan_in[22]`` inputs into slices 3 and 7
  (-13.1 and -10.0 ps). The constraints picked their reference register
  when they were read, before the parasitics: on the extracted layout it
  is port 3's write bus register, 46.6 ps after the flat mean, and the
  flow does not loosen budgets, so these inputs are timed here from a
  later start than the flat mean gives.
- Hold +40.7 ps at SS and +4.4 ps at FF: met.
- No pin over the slew limit (the electrical report lists none).
- Flat clock of the flow's report at SS 493.4 to 593.9 ps (100.5 ps; the
  first route 129.2 ps), at FF 317.9 to 406.9 ps.
- 71,909 cells, 10,334.3 um2 of cells, 2.0% SLVT; 0 banned of 2,579,243
  instances.

Own checks
----------

``make -k OWN_ROUTED=1 OWN_THREADS=2 banned-routed slvt-top
clock-check-top flat-timing idle-power`` and ``make OWN_ROUTED=1
OWN_THREADS=2 scan-shift-top`` on the final databases, beside the
sign-off run; each check's bad-input case failed first, as it must
(for example clock skew 638.8 ps and flat setup -1,262.7 ps, SLVT 26.93%,
two crossed slice chains in the scan shift case). The slice's own checks
were run again on the slice of this run (``floorplan-routed-slice
slvt-slice clock-check-slice scan-shift-slice reset-x``) and pass as on
s10.

- Banned cells: 0 of 2,579,243 instances in the routed top, 0 in the
  routed slice: pass.
- SLVT share: 1.98%: pass.
- Idle power: 3.02% of full load, 99.69% of flops gated off in the idle
  stretch: pass.
- Scan shift: 31 chains, 46,141 flops, none failed: pass.
- Clock check, flat: skew 115.1 ps and insertion 604.6 ps at SS (earliest
  489.5 ps at slice 4's reset copy, latest at
  ``u_port3.wbus_data[123]``), 102.9 and 481.8 ps at TT, 101.4 and
  414.7 ps at FF: fails (t17's first route: 144.4 and 634.0 ps at SS,
  116.6 ps at TT, 111.3 ps at FF).
- Flat timing: ``func`` at SS setup -52.7 ps (hold +19.9 ps), at FF setup
  +208.5 ps and hold +0.4 ps; ``shift`` at SS setup +5,271.9 ps and hold
  +52.5 ps, at FF setup +5,492.3 ps and hold +9.1 ps: fails on ``func``
  setup at SS. The ten worst paths are all from the spine's port write
  bus registers into write beat registers of slices 0, 3 and 7; the worst
  (``u_port6.wbus_data[72]`` into slice 0's ``u_write.beat_data[72]``)
  reads 200.3 ps from the last spine buffer, a BUFx5 whose net
  (``net40810``, 50.6 fF in the top's SPEF) reaches slice 0 and slice 4
  at ``wbus_data[840]``, to slice 0's input buffer, which it reaches at
  601.5 ps of slew. Sign-off, which times the slices by their views,
  passes on the same layout with +14.7 ps at worst; the two reads of this
  path were not compared in this run, and the cause of the difference is
  not established.

Sign-off
--------

One whole run, ``signoff run signoff/xbar.toml -j 6``, on the final
layout, and, once its timing checks had ended, an ``--only
slack,electrical`` run with its own output folder; both are excerpted in
``signoff_xbar_t17e.txt``. The whole run found nothing failing under the
pending rows ``xbar:slack`` and ``xbar:electrical``, which made those two
checks fail ("nothing fails under the pending row ...: remove the row");
the rows were removed and the second run passed both::

    PASS  electrical   13 of 13 items passed, 1599 s
    PASS  slack        30 of 30 items passed, 1600 s
    figures: period_ns=1.25 setup_slack_ns=0.014724 hold_slack_ns=0.004441

Setup and hold pass in ``func`` and ``shift`` at SS, TT and FF (worst
setup +14.7 ps at SS in ``func``, worst hold +4.4 ps at FF), and no pin
is over the slew or capacitance limits. The whole run also passed lock,
size, structure, design, bench, coverage, mutants, equivalence, the RTL
proof, gate-level simulation, placement, grid, macros, crossings, power,
parasitics, corners, LVS, DRC (368 of 1,836 windows, as the command
draws them) and static IR drop; frozen, rebuilt and antenna do not
apply.
Clocks, sdc, constrained and exceptions (8,990 s), routing (9,933 s),
levels and goals passed as well; faults does not apply. The whole run's
verdict::

    SIGNOFF FAIL xbar (not signed off): 27 passed; failed: slack, electrical; open: record; not applicable: frozen, antenna, rebuilt, faults

Of these, slack and electrical pass in the later run above, and
``record`` stays open on its pending row: ``runs/signoff.csv`` has no top
row, which the command writes in a whole run with ``--record``. That run
(about 2 h 45 min on this machine with ``-j 6``) did not fit in the
session. Every sign-off check has now run on one layout, in both modes.

What is open
------------

- The clock check: skew 115.1 ps and insertion 604.6 ps at SS (targets
  100 and 595 ps), skew just over at TT and FF. The trim has taken out
  the padding that the routed layout showed to be too much; port 3's
  write bus gate needs feeding from the west in the tree stage, and the
  slices' earliest registers (489.5 to 496.6 ps) then set the floor.
- Flat timing: ``func`` setup -52.7 ps at SS on write bus paths into
  slice 0, 3 and 7, which sign-off with the slice views reads as met; the
  difference between the two reads is not explained yet.
- ``xbar:record``: the top has no row in ``runs/signoff.csv`` until a
  whole run ends without misses.
- One ``make signoff`` from a clean checkout has not been run: this run
  was built by stages over two sessions.

The hand-off views of both levels were written from this layout and the
slice (``make handoff``: GDS, LEF, Liberty at SS, TT and FF, netlist,
SPEF and SDC under ``build/handoff``).
