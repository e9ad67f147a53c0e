Top run t18: the register port's reset fix, laid out again
==========================================================

Run t18 lays out the RTL of commit ``2e9babf``, in which the register block
keeps the handshake of an acknowledged access through a core reset and the
register port raises ``rp_ack`` only after the synchronized acknowledge has
read low during the request. The flow is that of t17e (commit ``c500a6f``),
and the top's SDC gives the register files the slice's 0.90 and 1.10 cell
derate where their libraries are loaded, which no session of the top's flow
does. The run starts from an empty build folder on a new machine.

Slice
-----

The slice was built again first (``make grt-slice abstract-grt-slice
THREADS=6 ROUTE_THREADS=8``, then ``make final-slice``) and gave run s10's
figures at every stage: setup +10.7 ps at SS, hold +5.9 ps at FF and 26,977
cells, with the same layout picture byte for byte. Its detailed route took
4,824 s on 8 threads.

Tree and global route
---------------------

On 6 threads: synthesis 51 s (34,907 instances in the netlist that the cell list check reads),
floorplan 133 s, global placement 420 s, detailed placement 53 s, tree
1,258 s, global route 1,372 s.

===================  ==========  ==========  ==========
Stage                setup SS    hold FF     cells
===================  ==========  ==========  ==========
3_place (t18)        -96.2       (+21.3 SS)  53,109
4_cts (t17)          -17.6       +19.5       71,045
4_cts (t18)          -33.7       -11.0       71,114
5_1_grt (t17)        -20.8       -2.1        71,646
5_1_grt (t18)        -145.4      -50.2       71,477
===================  ==========  ==========  ==========

The global route left no overflow (t17: 78 at the west edge). Its timing
is worse than t17's, for two reasons that the global router's trunk
estimate shares (``runs/xbar_trunk.rst``, Trunk layers). At global route
the east slices' clock pins read 364.6 to 378.5 ps at SS and the west ones
298.2 to 313.3 ps (at the tree stage, on placement parasitics, all eight
lay within 272.0 to 283.8 ps), since ``clock_trunk_east`` is timed at
202.8 ps. The detailed router follows the M6 guides that
``flow/xbar/trunk_route.tcl`` puts in, so this spread is not the one that
is built. The flat mean then lies 51.1 ps after the reference register at
SS (t17: 27.2 ps), and the input budgets are tightened by that much::

    flat_mean: core_clk at SS: 46095 registers, 36536 of them in blocks' views; mean 613.0 ps, the session's own 565.9 ps
    flat_mean: reference u_cmd_arbiter.g_credit[6].u_bank.count[20]$_SDFF_PN0_/CLK at SS arrives at 561.9 ps; flat mean minus that 51.1 ps
    flat_mean: core_clk input budgets 51.1 ps tighter

Before its repair the stage read setup -191.9 ps at SS (TNS -24,611.7 ps)
and hold -54.3 ps at FF; the setup repair resized 530 cells and the
spine's hold repair added 59 buffers::

    [INFO RSZ-0094] Found 1132 endpoints with setup violations.
    [INFO RSZ-0051] Resized 530 instances: 191 up, 11 up match, 0 down, 328 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 40 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 59 hold buffers.

The worst setup paths left run from the east slices' scan outputs to the
top's ``scan_out`` ports in the flow's mode (slice 3 to ``scan_out[11]``
-145.4 ps, slice 7 to ``scan_out[22]`` -94.5 ps), behind the late east
clock pins. The worst hold paths are target inputs into the east slices at
FF (``tg6_rd_data[93]`` into slice 6, -50.2 ps), which this stage does not
repair, because the trunk it would judge them on is not the one that is
built; the ECO rounds repair hold on the extracted layout. With no
overflow, the detailed route was started on it.

Detailed route
--------------

``make route-top TOP_THREADS=8 STAGE_TIMEOUT=5h`` ended clean after 31
iterations, 16,432 s wall on 8 threads (t17: 33 iterations, 8,772 s), 47.8 GB peak. Markers after each iteration::

    38776 11979 10135 1557 480 246 135 88 76 76 60 49 48 48 12 10 10 10
    10 7 7 2 2 2 2 2 2 2 2 2 0

The fill stage took 31 s.

ECO round one
-------------

``make build/xbar/5_4_eco.odb TOP_THREADS=8 STAGE_TIMEOUT=3h`` on the
first route. On the extracted layout the tree is far closer than t17's
first route was (flow's report, ps at SS)::

    SS     spine        9559    521.7    588.9    561.1     67.2
    SS     flat            -    509.4    588.9        -     79.5

(t17's first route: 493.4 to 634.0 ps.) The repair, on 8 threads::

    ECO: setup WNS before -13.6 ps at SS, hold WNS before -13.6 ps at FF
    [INFO RSZ-0038] Inserted 23 buffers in 49 nets.
    ECO: slew pass 1, 13 drivers over 300.0 ps, 12 given stronger cells
    [INFO RSZ-0051] Resized 11 instances: 2 up, 0 up match, 0 down, 9 VT
    [INFO RSZ-0032] Inserted 91 hold buffers.
    ECO: 143 cells new, moved or resized; 313 nets to route again, 196 wires taken out
    ECO: after repair, setup WNS 11.1 ps at SS, hold WNS 10.0 ps at FF

Its route, with every scan enable net (413) routed again, ended clean in
one session after 17 iterations, 7,311 s on 8 threads (t17: 3,648 s),
36.0 GB peak::

    6849 990 665 78 27 24 24 2 2 2 2 2 2 2 2 2 0

Final stage on round one
------------------------

Since the second round's route would not have left time for a whole
sign-off run in the session, the final stage was first run on round
one's layout (``make final-top gds-top runs/xbar_route.png TOP_THREADS=8
TOP_FINAL_INPUT=5_4_eco``, 410 s):

- setup +9.9 ps at SS, hold +2.7 ps at FF (+30.1 ps at SS);
- flat mean 23.3 ps before the reference register at SS, so the input
  budgets were not tightened;
- flat clock of the flow's report at SS 509.8 to 588.9 ps (79.1 ps);
- 71,594 cells, 10,319.1 um2 of cells, 2.1% SLVT;
- one pin over the 320 ps slew limit: ``_38512_/B``, 326.3 ps at SS, an
  AND2 input 142 um from the long-wire buffer ``wire14996`` (BUFx12f) of
  input ``cl1_cmd_data[30]``, whose own output reads 17.4 ps. The net
  (33.6 fF of wire) was the same in round one's extraction; the
  resizer, which judges nets on wire estimates, left it.

Sign-off on round one
---------------------

``signoff run signoff/xbar.toml --record -j 6`` on that final layout,
started at 02:26 with the ``xbar:record`` pending row removed. Among
its results (``signoff_xbar_t18.txt``):

- slack passes: setup and hold in ``func`` and ``shift`` at every
  corner, timed with the routed slice's views;
- electrical fails on the one pin above, in both modes at SS::

    fail slew/func/SS: 1 pins over; worst _38512_/B 0.3263 ns (at most 0.32)

- every other check passes: lock, size, structure, design, bench,
  equivalence, coverage, the RTL proof, placement, gate-level
  simulation, mutants, grid, macros, power (355.81 mW), crossings,
  parasitics, corners, LVS, static IR drop, DRC, exceptions, clocks,
  constrained, sdc, routing, levels and goals; the run wrote the top's
  rows of ``runs/signoff.csv``, since there were none to compare::

    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL xbar (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

  It ended at 06:51 (15,890 s, against 9,933 s for t17e's run without
  a route beside it).

Own checks on round one
-----------------------

Run beside the sign-off with ``OWN_THREADS=2``; each bad case failed
first (flat setup -1,225.7 ps on the full-period case, SLVT 27.19% on the
logic case):

- banned cells: 0 of 2,579,556 instances in the routed top, 0 of 197,179
  in the routed slice: pass;
- SLVT share 2.07%: pass;
- clock check, flat: skew 89.2 ps and insertion 601.1 ps at SS (the
  latest register ``u_slice6/tg_rd_ready``, the earliest
  ``cl1_rd_data[71]`` at 511.9 ps), 75.5 and 474.0 ps at TT, 68.2 and
  400.8 ps at FF: skew passes at every corner, insertion misses at SS by
  6.1 ps;
- flat timing, with the register files at the slice's 0.90/1.10 derate:
  ``func`` at SS setup -15.7 ps (six endpoints; the worst from
  ``scan_in[22]`` into the scan input of slice 7's
  ``u_queue.command_data[20]``, then ``u_port5.wbus_data[120]`` into
  slice 4's write beat register at -10.9 ps), hold +19.9 ps; at FF setup
  +209.9 ps and hold +2.7 ps; ``shift`` at SS setup +5,294.4 ps and hold
  +49.6 ps: fails on ``func`` setup at SS;
- idle power, started again once the second round's route was stopped
  (its bad case read 100.00% and 1.47% gated, and failed): 3.03% of full
  load, 99.69% of flops gated in the idle stretch: pass;
- scan shift, after it (its bad case, two crossed slice chains, failed
  with 2 failed chains): 31 chains, 46,142 flops, none failed: pass.

Hand-off SDCs of the top
------------------------

``make handoff-sdc-check TOP_FINAL_INPUT=5_4_eco`` (the input named so
that the final stage is not rebuilt from the unfinished second round)
wrote ``xbar_func.sdc`` and ``xbar_shift.sdc`` with the reference
registers nearest the flat mean at all three corners
(``u_return_east.g_slice[3].u_buffer.entry0[87]`` for ``core_clk`` in
``func``). Timed alone against the committed SDC::

    handoff_check: xbar func SS setup committed -15.70 hand-off -17.17
    handoff_check: xbar func TT setup committed 135.26 hand-off 132.88

Hold and the negative totals other than setup at SS agree; setup differs
by more than the 1 ps that the check allows, so it fails on ``func``
(``make: *** [flow/xbar/xbar.mk:381: handoff-sdc-check] Error 1``). The
slice's files match within 0.1 ps; at the top one register does not
stand for the flat mean at every corner. The ``shift`` file, checked by
``scripts/handoff_sdc_check.sh xbar shift build/xbar/handoff/xbar_shift.sdc
SS TT FF`` after the make stopped, matches within 0.01 ps at all three
corners (setup +5,294.4 ps at SS, hold +21.0 ps at FF).

Slew at the slices' input pins
------------------------------

The second round's first try of its new wire slew step (below) read
every input pin over 300 ps at SS on round one's extracted route, and
found 2,225: three on standard cells, and 2,222 on the slices' input
pins, up to 997.5 ps, nearly all in the four corner slices (566 on slice
0, 529 on 3, 545 on 4, 510 on 7, 7 to 32 on the others), 1,907 of them
on the write bus (``wbus_data``), 222 on the command bus (``bus_data``).
Their drivers read 58 to 269 ps at their outputs, so the wire to the
corner slices makes most of it. The slices' views carry no slew limit on
their input pins, so neither the flow's electrical report nor sign-off's
electrical check counts them, and the views time the slices' input
buffers by their own tables at these slews. They are the likely cause
of the flat timing check's write-bus misses (t17e: 601.5 ps at slice
0's input buffer on its worst path); that has not been traced path by
path. A buffer on each would be a new route of the spine rather than an
ECO, so the step takes standard-cell pins only, and the slices' pins are
left open for the tree and global-route stages.

ECO round two
-------------

Commit ``68438ea``. The second round repairs round one's route with the
port budgets 10 ps tighter, the clock trim and the new wire slew step,
and routes again only the scan enable nets within 20 um of its changes.
Its first try stopped in the clock trim, whose replay of the SDC's
derate lines one by one failed on the register-file derate inside an if
block (``can't read "register_files"``); the trim now replays whole
commands. Round one was repaired again under each changed script; each
time its repair database came out byte for byte the same, so its route
was kept by its content stamp. Round two's repair::

    ECO clock before: earliest 512.7 ps (u_slice4/core_clk), latest 598.4 ps (u_return_east.g_cluster[2].u_arbiter.mask[4]$_SDFFE_PN0P_/CLK), spread 85.6 ps at SS without derates
    ECO clock: 3 padding buffers taken out
    ECO clock trimmed: earliest 505.2 ps (cl1_rd_data[71]$_DFF_P_/CLK), latest 585.2 ps (u_slice6/core_clk), spread 80.0 ps at SS without derates
    ECO: setup WNS before 5.8 ps at SS, hold WNS before 9.9 ps at FF
    ECO: wire slew 326.3 ps at _38512_/B, 17.4 ps at its driver
    ECO: wire slew 315.2 ps at output49001/A, 22.4 ps at its driver
    ECO: wire slew 302.3 ps at output48972/A, 22.4 ps at its driver
    ECO: 3 wire buffers
    [INFO RSZ-0032] Inserted 2 hold buffers.
    ECO: 7 cells new, moved or resized; 18 nets to route again, 12 wires taken out
    ECO: after repair, setup WNS 10.3 ps at SS, hold WNS 10.4 ps at FF

Its route, with 162 scan enable nets, started at 03:47 beside the
sign-off run. Session 1 of that try (``5_5_eco_route_1``) stopped after
2,649 s, 60% into its first iteration, on a pin without an access point
(``u_return_east.g_slice[0].u_buffer.entry0[60]$_DFF_P_/SE``, DRT-1231);
session 2 was stopped at 10% of its first iteration to free the machine
for the sign-off run.

The route was made again on the next day, alone but for lighter runs,
with ``make build/xbar/5_5_eco.odb TOP_THREADS=8 STAGE_TIMEOUT=3h``.
Its repair database was kept by its content stamp. Session 1 stopped
after 2,401 s on the same pin; session 2, with that pin's net unrouted
too, ended clean after 29 iterations (7,899 s; 2,378 markers after the
first, 388 after the second, then between 0 and 9 from the fifth on).

Final stage on round two
------------------------

``make final-top gds-top runs/xbar_route.png TOP_THREADS=8`` on commit
``bc6a77a`` (its default input then, the second round's layout),
508 s: setup +11.4 ps at SS, hold **-1.4 ps at FF**, 71,597 cells,
10,318.8 um2, SLVT 2.1%, and no pin over a slew, capacitance or fanout
limit in the electrical report (``_38512_/B`` is behind ``wire_slew_0``
now). The hold miss is one scan path::

    u_port5.entry0[29]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)     36.5   367.8
    hold57245/Y (BUFx2_ASAP7_75t_R)                        22.6   390.4
    u_port4.entry0[10]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)      1.6   392.0
    ...                                                           -1.4 slack

The second round's repair had read +10.4 ps at FF on its estimates;
what moved this path by 11.8 ps in the route was not traced.

Threshold voltage swap
----------------------

Commit ``50a03b5`` adds a stage (``5_6_eco``, ``flow/xbar/eco_swap.tcl``)
that mends hold misses left by the last route without routing: a cell on
the data path of each miss takes the slower flavor of its footprint
(LVT to RVT, SLVT to LVT), the one with the most setup slack through its
output, where that slack is at least 40 ps. The kit's LEFs of the
flavors differ only in their threshold layers, and the requirements
leave LVT and RVT free for flops. It extracts the layout in a session
of its own (``eco_extract.tcl``), whose SPEF came out the same size as
the final stage's (228,002,527 bytes). Two tries crashed inside
``get_property`` on a path end, because a swap, and then a slack query,
updated the timing graph under the paths found; the stage now reads
every path before it asks for a slack or swaps. Run in a copy of the
build folder (the sign-off run was reading the original), on 4 threads::

    ECO swap: before, hold WNS -1.4 ps at FF, setup WNS 11.4 ps at SS
    ECO swap: u_port5.entry0\[29\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R (setup slack through it 920.3 ps), hold path to u_port4.entry0[10]$_DFF_P_/SI at -1.4 ps
    ECO swap: u_port5.entry0\[33\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R (setup slack through it 909.8 ps), hold path to u_port4.entry0[41]$_DFF_P_/SI at 0.4 ps
    ECO swap: u_port5.entry1\[12\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R (setup slack through it 909.5 ps), hold path to u_port4.entry0[14]$_DFF_P_/SI at 0.7 ps
    ECO swap: input46993 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R (setup slack through it 415.3 ps), hold path to u_port4.wbus_data[56]$_SDFF_PN0_/D at 1.2 ps
    ECO swap: 4 cells swapped; after, hold WNS 3.1 ps at FF, setup WNS 11.4 ps at SS

The final stage on it (``make final-top gds-top runs/xbar_route.png
TOP_THREADS=6``, now the default input): setup +11.4 ps at SS, hold
+3.1 ps at FF, 71,597 cells, 0 banned of 2,579,572 instances, and an
empty electrical report. ``runs/xbar_route.png`` is this layout.

Sign-off on round two
---------------------

``signoff run signoff/xbar.toml -j 6`` on commit ``bc6a77a`` from
11:11, on the second round's final layout, beside the swap and the
own checks (``runs/signoff_xbar_t18r2.txt``). By 14:01, when it was
stopped so that the records could be committed within the session,
lock, size, design, structure, bench, equivalence, coverage, the RTL
proof, gate-level simulation, mutants, LVS (2,746 s), crossings,
parasitics, corners, power, placement, grid, DRC (9,419 s) and macros
(10,097 s) had passed, and::

    FAIL  electrical   13 of 14 items passed, 5414 s
            fail pending/slew/*: nothing fails under the pending row xbar:electrical:slew/*: remove the row
    FAIL  slack        28 of 30 items passed, 5416 s
            fail hold/func/FF: -0.001442 ns (at least 0), u_port5.entry0[29]$_DFF_P_/QN to u_port4.entry0[10]$_DFF_P_/SI; 1 of 29368 endpoints miss, by 0.001442 ns in all

Static IR drop, exceptions, clocks, constrained, sdc, routing, levels
and goals had not ended. The swap changes no wire, so DRC and LVS
stand for its layout's metal; its GDS differs in the threshold layers
of four cells, which no check of the swap's layout has read yet.

Sign-off on the swap's layout
-----------------------------

``signoff run signoff/xbar.toml --only slack,electrical --out
build/signoff/xbar_swap -j 4`` on commit ``50a03b5`` in the copy of the
build folder, 12:03 to 12:53 (``runs/signoff_xbar_t18_swap.txt``)::

    FAIL  electrical   13 of 14 items passed, 2996 s
            fail pending/slew/*: nothing fails under the pending row xbar:electrical:slew/*: remove the row
    PASS  slack        30 of 30 items passed, 2998 s
    figures: period_ns=1.25 setup_slack_ns=0.011382 hold_slack_ns=0.003128

In both modes: setup +11.4 ps at SS, +136.3 ps at TT and +203.7 ps at
FF in ``func`` (``shift`` +5,275.7 ps at SS); hold +32.0 ps at SS, +20.1
ps at TT and +3.1 ps at FF. The pending row is removed.

Whole sign-off on the swap's layout
-----------------------------------

``signoff run signoff/xbar.toml -j 6`` on commit ``180d550``, on the
flow's final layout (the swap) in the build folder itself, 14:27 to
19:08 (16,901 s), beside t19's detailed route on 8 threads, the scan
shift and the hand-off SDC sessions (``runs/signoff_xbar_t18f.txt``)::

    SIGNOFF PASS xbar: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every check passed: among them slack (30 items: setup +11.4 ps at SS,
hold +3.1 ps at FF), electrical (13 items), DRC (12,479 s), LVS
(15,122 s), static IR drop, routing, clocks and the SDC checks, and
``record``: the figures lie within 2% of ``runs/signoff.csv``
(355.78 mW against 355.81 mW, setup +11.4 against +12.9 ps, hold +3.1
against +2.7 ps, where a slack may move by 25 ps), so the file is not
written again. The commits made during the run changed the flow's ECO
scripts, the Makefile and records, no file that the run reads.

Own checks on the swap's layout
-------------------------------

In the copy of the build folder, ``make -k OWN_ROUTED=1 OWN_THREADS=2``
with ``flat-timing``, then ``banned-routed slvt-top clock-check-top``,
each after its bad case, which failed as it must:

- banned cells 0 of 2,579,572 instances; SLVT share 2.07%: pass.
- scan shift (``make -k OWN_ROUTED=1 OWN_THREADS=2 scan-shift-top`` on
  commit ``180d550``, in the build folder itself, beside the whole
  sign-off run): its bad case, two crossed slice chains, failed with 2
  failed chains; the layout passes through all 31 chains, 46,142 flops,
  none failed.
- clock check, flat: skew **111.4 ps at SS** (earliest
  ``cl1_rd_data[71]`` at 490.5 ps, latest ``u_slice6/tg_rd_ready`` at
  601.9 ps), 92.1 ps at TT, 81.8 ps at FF; insertion **601.9 ps at SS**,
  474.8 at TT, 401.5 at FF. Skew and insertion fail at SS. On the first
  round's layout the earliest register read 511.9 ps and the skew
  89.2 ps: the second round's clock trim took out three padding buffers
  and so made the earliest earlier, while the latest stayed.
- flat timing: ``func`` at SS setup **-12.9 ps** (TNS -30.9 ps) and
  hold +19.9 ps; ``func`` at FF +205.2 and +3.1 ps; ``shift`` at SS
  +5,274.5 and +49.6 ps, at FF +5,503.3 and +21.0 ps. The ``func``
  misses at SS::

      u_port5.wbus_data[120]$_SDFF_PN0_ -> u_slice4/u_write.beat_data[120]$_SDFF_PN0_ -12.9
      scan_in[22] -> u_slice7/u_queue.command_data[20]$_SDFF_PN0_ -11.5
      u_port6.wbus_data[61]$_SDFF_PN0_ -> u_slice0/u_write.beat_data[61]$_SDFF_PN0_ -3.9
      scan_in[23] -> u_slice7/u_write.beat_data[12]$_SDFF_PN0_ -2.6
      u_port6.wbus_data[54]$_SDFF_PN0_ -> u_slice0/u_write.beat_data[54]$_SDFF_PN0_ 0.0

  The first one's path on the first round's layout enters slice 4 at
  ``wbus_data[760]`` with 917.6 ps of slew, where the top's timing by
  the views reads 931.4 ps of slew and +113.9 ps of slack
  (``runs/xbar_top_t19.rst``).

The flat reading reports 3,692 drivers without parasitics, against 748
when the top is read with the slices' views (sessions on the first
round's layout at SS, ``report_parasitic_annotation
-report_unannotated``): 2,944 are the slices' ``clkload`` cells and 719
the top's, whose outputs drive no net, 15 the unread ``rp_wdata``
inputs, and 13 the top's long-wire buffers ``wire51453`` to
``wire51491``, whose output nets have no load (``net51434``, driven by
``wire51453``, appears once in the netlist and once in the SPEF). Where
those 13 came from was not traced.

Hand-off SDCs, per-corner references
------------------------------------

Commit ``1223d4a`` writes each hand-off SDC in two steps: a session of
each corner alone, as sign-off's, writes the register that
``at_mean_arrival`` takes there and every register's early and late
clock arrival; a last session names the register whose early and late
arrivals stand nearest the same distance from all three references and
takes that distance off the ``-max`` and ``-min`` port delays. A try
that matched the middle of early and late missed at FF by 2.3 ps, and
one that took an output's ``-max`` delay from the early arrival by
3.2 ps: a ``-max`` port delay, input or output, counts from the
reference's late arrival (``scan_out[11]`` from ``credit_limit[8]`` at
FF: 398.38 ps, that register's late arrival; its early one is
346.94 ps). A session with the three corners loaded also took other
references than the sessions of one corner (at FF for ``reg_clk``
``u_reg_reset.rst_meta_n``, against ``port_wdata[8]`` alone).

On the first round's layout (copies of its final netlist and SPEF),
the top's ``func`` file names ``u_slice1/u_read.slot_count[0][0]``,
within 0.94 ps of the three references, and timed alone::

    handoff_check: xbar func SS setup committed -15.70 hand-off -16.21
    handoff_check: xbar func SS setup_tns committed -37.30 hand-off -39.34
    handoff_check: xbar func TT setup committed 135.26 hand-off 134.32
    handoff_check: xbar func FF setup committed 209.85 hand-off 208.92

Hold agrees at every corner; the TNS at SS, over the flat reading's
failing endpoints, differs by more than the 1 ps allowed, so the file
fails. ``make build/xbar_slice/handoff/xbar_slice_func.sdc
build/xbar_slice/handoff/xbar_slice_shift.sdc`` and the check of both:
the slice's ``func`` file within 0.07 ps (at TT) and its ``shift``
file exactly, at SS, TT and FF.

The clock tree as the flat check reads it
-----------------------------------------

The flow's clock report on the final layout (``6_final_flat_clock.rpt``,
the top with the slices' views) put the spine at 500.5 to 568.0 ps and
slice 6's latest register at 583.0 ps at SS (its pin at 292.0 ps plus
the view's 291.0 ps tree), a spread of 82.5 ps, where the flat clock
check reads 490.5 to 601.9 ps. Sessions on the same layout, all at SS
without derates, found two causes:

- The views' clock tree paths are taken with an ideal edge at the
  slice's pin (the views' SDC has no driving cell). Timed alone on its
  routed netlist with a set input slew at ``core_clk``, the slice's
  earliest and latest registers read 239.7 and 291.0 ps at 0 ps,
  251.7 and 303.0 ps at 40 ps, 255.9 and 307.2 ps at 60 ps and 262.9
  and 314.1 ps at 100 ps. In the flat reading slice 6's first clock
  buffer sees 59.2 ps of slew, and its own tree takes 306.7 ps.
- The check takes the earliest register by its early arrival and the
  latest by its late arrival. Without derates the two differ by about
  4% on the top's clock paths (``cl1_rd_data[71]``: 490.5 and
  509.5 ps), where the flow read late arrivals only. The cause of the
  difference was not traced.

Commit ``aad506e`` gives the ECO clock trim the check's measure: early
arrivals for the floor, late ones for the limit, and each slice's own
tree at the slew its pin sees, from a table that
``flow/lib/clock_tree_table.tcl`` writes from the routed slice
(``build/xbar_slice/abstract/xbar_slice_ss.clock_tree``; at 0 ps it
gives the view's 239.7 and 291.0 ps). On the final layout the trim's
report now reads earliest 490.5 ps (``cl1_rd_data[71]``), latest
601.9 ps (``u_slice6/core_clk``), and each slice's latest register
within 0.1 ps of the flat reading (574.6 to 601.9 ps).

The same commit adds a raise step: a BUFx2 delay buffer above each
subtree that starts below the floor and ends at least 25 ps under the
limit. A session on the final layout with limit 590 ps and floor 496 ps
(the new defaults) planned no padding buffer out and two delay
buffers, in front of ``clkbuf_2_1_0_core_clk`` (registers 490.5 to
552.3 ps) and ``clkbuf_leaf_0_core_clk`` (495.2 to 550.0 ps), for the
247 register clock pins below the floor. Neither was routed or timed
on extracted wire.

What neither step reaches is the latest register. Slices 2 and 6 hang
on one tap (``clock_tap_2``, 279.7 ps), whose pins read 294.4 and
295.1 ps with 57 to 59 ps of slew, and no padding buffer stands above
them. Their path from the root: ``clock_trunk`` out at 101.4 ps, a
165 um wire to ``clock_trunk_east`` (162.5 ps at its input, 199.4 ps of
slew; the trunk net's two branches have 4,191 ohm and 77 fF in the
SPEF), that buffer out at 222.1 ps, an 84 um wire to the tap (241.0 ps).
Each slice's own tree begins with a chain of ten BUFx12 padding buffers
(``delaybuf_2`` to ``delaybuf_11``, 238 ps at SS). A repeater on the
trunk would move all eight slices earlier at once, and so the write bus
paths into them, which flat timing already misses by 12.9 ps. No such
change was tried.

The tap nets' wires by layer (a read of ``5_5_eco_route.odb``, which
the swap and the final stage do not route; ``6_final.def`` gives the
same within 0.1 um), and each slice's pin
slew and latest register from the session above:

===========  ==================================  ======  ============  ===================
Tap          wire, um                            slices  pin slew, ps  latest register, ps
===========  ==================================  ======  ============  ===================
clock_tap_0  M2 12.4, M3 53.8, M4 12.1, M5 69.9  0 / 4   58.5 / 35.3   589.8 / 574.6
clock_tap_1  M2 11.6, M3 117.3, M4 0.5, M5 0.4   1 / 5   63.4 / 59.6   590.3 / 588.0
clock_tap_2  M2 3.0, M3 131.8, M4 15.6, M5 0.3   2 / 6   57.0 / 58.5   601.0 / 601.9
clock_tap_3  M2 0.1, M4 0.1, M5 117.2            3 / 7   32.4 / 32.1   578.9 / 578.7
===========  ==================================  ======  ============  ===================

Each tap stands in the band under its column and drives the north and
the south slice's pin, on M5 at the slice edge about 59 um above and
below it. The global route keeps clock nets on M4 to M7 only where
they drive no register or slice pin: in t18's ``5_1_grt.odb`` the 971
clock nets that drive only buffers have 6 um of guides longer than
1.2 um on M2 and M3 against 9,992 um above, the 1,189 that drive
registers 11,060 um against 4,239, and the four tap nets 336 um against
219. The detailed router followed and took taps 1 and 2, and tap 0's
north half, down on M3, with about twice M5's resistance per um in the
kit's wire model. On tap 0 the pin
behind M3 (slice 0) reads 9.5 ps later by its early arrival than the one
behind M5 (slice 4), and the slice's own tree is about 6 ps longer at
58 ps of pin slew than at 33 ps (the table above, interpolated). Tap 2 also drives two of the tree
stage's leaf delay buffers. Commit ``0036e32`` has the ECO rounds route
a tap net that runs more than 20 um below M5 again on M5 guides
(``flow/xbar/eco_tap.tcl``); on this layout it marks taps 0, 1 and 2
and keeps tap 3. Not routed on t18.

In those sessions ``est::estimate_parasitic_net`` left new and changed
clock nets without wire (a new 83 um net at 11 ps of slew), and stopped
the session with signal 11 on any net with a slice pin, changed or not.
The raise therefore plans in one round on the extracted timing and
changes no net with a slice pin.

Hand-off SDCs on the final layout
---------------------------------

The top's files were written and checked on the final layout by the
commands of ``flow/xbar/xbar.mk`` (``define handoff_sdc`` and
``HANDOFF_CHECK``), given by hand with two measuring sessions at a time,
18:00 to 19:47: ``make handoff-sdc-check`` would first have rebuilt the
second ECO round, whose content stamp takes in the ECO scripts that
commit ``aad506e`` changed. ``func`` names
``u_slice7/u_queue.head_data[1][60]`` for ``core_clk``, within 0.16 ps
of the three corners' own references (on the first round's layout
0.94 ps), and ``shift`` ``u_core_reset.g_slice[3].u_copy/copy_n``,
each corner's own. Timed alone against the committed SDC::

    handoff_check: xbar func SS setup committed -12.92 hand-off -12.92
    handoff_check: xbar func SS setup_tns committed -30.94 hand-off -30.66
    handoff_check: xbar func TT setup committed 138.77 hand-off 138.61
    handoff_check: xbar func FF setup committed 205.22 hand-off 205.06
    handoff_check: PASS
    handoff_check: xbar shift SS setup committed 5274.55 hand-off 5274.55
    handoff_check: xbar shift TT setup committed 5419.39 hand-off 5419.39
    handoff_check: xbar shift FF setup committed 5503.26 hand-off 5503.26
    handoff_check: PASS

Hold and its totals agree exactly in both modes at every corner.

Sign-off timing on round one
----------------------------

Worst slack in sign-off's own timing reports
(``build/signoff/xbar/timing/MODE/CORNER``), ps:

======  ========  ========  ========
Mode    Corner    Setup     Hold
======  ========  ========  ========
func    SS        +12.9     +30.1
func    TT        +153.5    +18.6
func    FF        +216.1    +2.7
shift   SS        +5,276.4  +30.1
shift   TT        +5,403.5  +18.6
shift   FF        +5,466.1  +2.7
======  ========  ========  ========

Not run or unchecked
--------------------

- The slices' input pin slews are not repaired on t18; t19 carries the
  views' limit and is not routed. Only the worst flat write-bus path was
  traced to the slew at its slice pin.
- The 13 long-wire buffers without a load were not traced.
