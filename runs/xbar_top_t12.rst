Top run t12: thinner supply stacks, routed clean
================================================

Run t12 repeats run t11 (``xbar_top_t11.rst``), whose build was lost with
its machine, on commit ``5c15572``: t10's RTL and flow with the supply
stacks thinned outside the slices. The build folder started empty. The
slice was rebuilt first (s10's flow and RTL, 6 threads to placement, 8
after) and gave s10's figures again (setup +10.7 ps, hold +5.9 ps, a
clean route in 32 minutes); its whole sign-off run on this rebuild
(``signoff run signoff/xbar_slice.toml -j 6``, signoff 1.6d) ends
SIGNOFF PASS with 29 checks passed.

The top was built on the views of the slice's global route
(``make grt-top route-top SLICE_ABSTRACT=build/xbar_slice/abstract_grt``,
as for t9), so that it could start while the slice was routed, and its
final stage reads the routed slice's views (the Makefile's
``SLICE_FINAL``). The two LEF views are the same file (``cmp``). 6
threads to global route, 8 for detailed routing.

Placement, tree and global route
--------------------------------

- Floorplan 70 s, with the stack thinning's log as on t11 (70,370 VDD and
  71,300 VSS stack vias removed, 73,070 and 73,980 kept). Global
  placement 161 s, detailed placement 29 s: 53,224 cells, 54.3%
  utilization, setup -91.9 ps at SS (placement parasitics, ideal clock).
- Tree 619 s: 71,367 cells, setup -27.8 ps at SS, hold +31.0 ps at SS and
  -12.8 ps at FF (t11 on the routed views: +18.0 ps at FF).
  ``4_cts_clock.rpt``: ``core_clk`` registers at SS 512.5 to 574.7 ps
  (mean 530.7, spread 62.2), slice clock pins 272.3 to 276.9 ps; at FF
  334.3 to 388.5 ps.
- Global route 584 s: no overflow on any layer; usage M2 48.0%, M3 27.8%,
  M4 43.9%, M5 24.2%, M6 30.8%, M7 7.5%; 2,666,575 um of wire. Before
  repair setup -130.6 ps at SS (TNS -8,522.7 ps), hold -54.6 ps at FF;
  after repair setup -105.3 ps at SS (TNS -331.9 ps), hold -47.0 ps at SS
  and -53.2 ps at FF (TNS -6,984.2 ps); 71,628 cells, 10,295.4 um2, 55.4%,
  1.9% SLVT.

Detailed route
--------------

The router ended clean in 17 iterations, 1 h 47 min on 8 threads, alone
on the machine, with a peak of 40.4 GB (t9: 39,109 markers after the
first pass, clean after 50 iterations in 2 h 20 min; t10: 50,549, and 31
after 35 iterations)::

    [INFO DRT-0199]   Number of violations = 37767.     (0th iteration, 25 min)
    [INFO DRT-0199]   Number of violations = 10807.
    [INFO DRT-0199]   Number of violations = 9359.
    [INFO DRT-0199]   Number of violations = 1550.
    [INFO DRT-0199]   Number of violations = 549.
    ...
    [INFO DRT-0199]   Number of violations = 48.      (13th, guide tiles)
    [INFO DRT-0199]   Number of violations = 10.      (14th, stubborn tiles, 11 min, 40.4 GB peak)
    [INFO DRT-0199]   Number of violations = 0.       (16th, stubborn tiles)
    [INFO DRT-0267] cpu time = 12:00:11, elapsed time = 01:46:55, memory = 36004.46 (MB), peak = 40358.11 (MB)

The M3 shorts that held t10's route beside the grid's via stacks did not
stay: with the stacks under every other M7 strap in the spine, the
router was below t10's 101 markers after its 7th iteration (93) and ended
clean.

Final stage without the ECO
---------------------------

``make final-top gds-top runs/xbar_route.png TOP_FINAL_INPUT=5_3_fill``
(final stage 217 s, GDS 34 s) on the routed slice's views, extracted, SS
and FF loaded together (``6_final.rpt``):

- Setup -29.7 ps at SS (TNS -63.0 ps), worst
  ``u_return_west.g_slice[3].u_buffer.read_pointer`` into
  ``cl3_rd_data[82]``, then four paths from -9.6 to -5.6 ps.
- Hold -39.2 ps at SS and -48.7 ps at FF (TNS -2,164.4 ps), worst
  ``u_core_reset.u_east_copy/copy_n`` and the ``cl4_rd_ready`` input into
  ``cl4_rd_valid``.
- Slew: 12 pins over the 320 ps limit, worst 381.3 ps at ``_48695_/Y``.
- Clock, flat (``6_final_flat_clock.rpt``): at SS the spine's registers
  503.9 to 648.2 ps (spread 144.3 ps), the slices' registers 492.4 to
  583.4 ps, slice pins 252.6 to 292.5 ps; flat skew 155.8 ps and insertion
  648.2 ps, both over 100 and 595 ps. At FF 321.1 to 446.0 ps (124.9 ps).
  The tree stage, on placement parasitics, had the spine's registers
  within 62.2 ps; the routed tree spreads them over 144 ps, so the
  tree's balance does not hold once routed.

Rebuild from an empty build folder
----------------------------------

The machine that ran t12 was replaced before its ECO stage and sign-off
run ended, and the build folder was lost. Run t12 was built again from
an empty build folder on commit ``017c9d7`` (flow, RTL and constraints
as ``5c15572``), with the same thread counts: the slice (6 threads to
placement, 8 after) and then the top
(``make grt-top TOP_THREADS=6``, ``make route-top TOP_THREADS=8``, both
with ``SLICE_ABSTRACT=build/xbar_slice/abstract_grt``). The slice gave
s10's figures again (setup +10.7 ps, hold +5.9 ps), and its whole
sign-off run again ended SIGNOFF PASS with 29 checks passed
(``signoff_xbar_slice.txt``). The top gave the same figures at every
stage: 71,628 cells after global route, setup -105.3 ps at SS and hold
-53.2 ps at FF after its repair, the same marker counts in each
iteration of the detailed route (37,767, 10,807, 9,359, 1,550, 549 ...),
and a clean route, which took 1 h 27 min on this machine (5,435 s wall
for the stage) at the same 40.4 GB peak.

ECO stage on the rebuild
------------------------

``make eco-top TOP_THREADS=8 STAGE_TIMEOUT=80m`` on the routed layout,
alone on the machine. The extraction session (136 s) read setup
-33.7 ps at SS (TNS -96.7 ps) and hold -39.2 ps at SS and -48.6 ps at FF
(TNS -2,143.0 ps), and wrote the parasitics. The ECO session then read
them and repaired::

    ECO: setup WNS before -33.7 ps at SS, hold WNS before -48.6 ps at FF
    ECO: 0 signal nets in the detailed route's markers
    [INFO RSZ-0034] Found 14 slew violations.
    [INFO RSZ-0038] Inserted 3 buffers in 13 nets.
    [INFO RSZ-0094] Found 22 endpoints with setup violations.
        final |       0 |      14 |        0 |      0 |     3 |    +0.0% |  -33.731 |   -74012.1 |      -33.7 |      1 | scan_out[11]
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 609 endpoints with hold violations.
        final |       0 |     973 |            0 |    +0.1% |  10.001 |   0.000 | u_port4.wbus_data[98]$_SDFF_PN0_/D
    [INFO RSZ-0032] Inserted 973 hold buffers.
    ECO: 71614 unchanged cells locked during legalization
    ECO: 976 cells added, 0 moved, 1920 nets to route again

The setup miss that stays is ``scan_out[11]`` in ``func``: the third
chain of slice 3 leaves the slice 547.6 ps after its clock pin (the
slice's view) and crosses the die to its port on the west edge through
seven buffers (about 490 ps), against the port's 40% budget; no resize
mends a wire of that length. The hold figure after repair is an
estimate, since the new buffers' wires have no parasitics yet
(EST-0027).

The incremental detailed route did not finish. Each of its attempts
stopped on a pin without an access point, each time on a flop's scan
enable that the ECO did not touch::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 60% with 2375 violations.
    [ERROR DRT-1231] Pin u_return_west.g_slice\[3\].u_buffer.entry0\[86\]$_DFF_P_/SE does not have access point
    ECO: detailed route stopped on 1 pins without access (attempt 1), 1 nets to route again
    ...
    [INFO DRT-0199]   Number of violations = 7161.
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 60% with 4621 violations.
    [ERROR DRT-1231] Pin u_port3.entry1\[45\]$_DFF_P_/SE does not have access point
    ECO: detailed route stopped on 1 pins without access (attempt 2), 1 nets to route again

The third attempt stood at 8,152 markers at 80% of its first pass when
the stage was stopped at 18:36, 67 minutes into the ECO session (35.3 GB),
so that the sign-off run could have the rest of the session; the stage's
80-minute limit would have stopped it within 15 minutes. The script's
retry destroys only the wires of the net on the reported pin and starts
the route again from its first pass, which costs 10 to 25 minutes an
attempt, and each attempt met another pin. The free site kept beside
each new cell did not prevent it (t8 met the same error on ``/D`` and
``/SE`` pins). Not yet done: find every pin left without an access point
before the route (the router's pin access on the legalized ECO
placement) and move or pad the new cells beside them, rather than
finding one pin per attempt.

The final stage and the sign-off run therefore took the routed layout
without the ECO (``TOP_FINAL_INPUT=5_3_fill``).

Final stage and sign-off on the rebuild
---------------------------------------

``make final-top gds-top runs/xbar_route.png TOP_FINAL_INPUT=5_3_fill
TOP_THREADS=8`` gave the figures of the first build's final stage again
(setup -29.7 ps at SS, hold -48.7 ps at FF, TNS -63.0 and -2,164.4 ps),
and the same picture.

The whole sign-off of the top ran for the first time to its end, as five
``--only`` runs with their own output folders (``signoff_xbar.txt``): the
RTL checks while the top was routed, then DRC, then LVS with routing and
antenna, and the rest side by side (18:41 to 20:17; DRC took 89 minutes,
the timing, clock and constraint checks 88), and last bench with goals.
Passed: lock, design, bench, coverage, mutants, size, structure,
equivalence, the RTL proof, crossings (8 of 8: the registered access
fields of ``66d42c3`` cure t9's miss), gate-level simulation, placement,
grid, macros, power, parasitics, corners, static IR drop (1.67% VDD and
1.61% VSS, over the top's 62 M9 pin shapes of each supply, against 2%;
t9 read 5.25% and 5.50%), exceptions, constraints, SDC, LVS, routing
(for the first time at the top) and DRC. Levels and goals pass apart
from the pending rows that stood for them (``nothing fails under the
pending row``), which are removed. Not applicable: antenna, frozen,
rebuilt, faults. Open:

- slack: setup -36.0 ps at SS in ``func`` on 11 of 29,384 endpoints
  (141.4 ps in all): cluster inputs (``cl7_wr_valid``, ``cl4_wr_valid``,
  ``cl0_rd_ready``) into port clock gates' enables, return-crossbar
  registers, ``u_slice7/scan_in[0]`` and ``u_slice1/tg_wr_ready``; no
  output port. Hold -48.7 ps at FF in both modes (82 and 81 endpoints),
  -18.1 ps at SS and -22.6 ps at TT, worst the core reset's east copy and
  the ``cl4_rd_ready`` input into ``cl4_rd_valid``.
- electrical: 12 pins over the 320 ps slew limit at SS, worst 381.3 ps
  at ``_48695_/Y``.
- clocks: port skew 74.8 ps at SS and 66.4 ps at TT against 62.5 ps
  (``cl4_rd_valid`` at 648.2 ps against a mean of 573.3 ps), and clock
  slew 127.5 ps at TT against 60 ps on 7 pins, worst the register
  request synchronizer's first stage.
- record: no top row in ``runs/signoff.csv`` until a run without misses.

Own checks (``make signoff-checks OWN_THREADS=3``, beside the sign-off
runs): banned cells 0 of 2,580,318 in the routed top; SLVT 1.91%; idle
power 3.00% of full load with 99.69% of flops without a clock edge
(45,998 of 46,141); flat timing passes in ``shift`` (setup +5,246.8 ps,
hold +32.1 ps at SS and +7.2 ps at FF) and misses in ``func`` (setup
-44.7 ps at SS, TNS -1,111.5 ps; hold -30.8 ps at SS and -49.0 ps at FF);
the clock check misses (skew 163.7, 145.5 and 136.0 ps and insertion
658.9, 528.8 and 453.0 ps at SS, TT and FF). Scan shift passes through all 31 chains (46,141 flops, 0 failed), and the four-state reset check passes. The summary reads ``SIGN-OFF FAIL: 2 of 11 items failed`` (flat timing and the top clock check).

Cause and next step
-------------------

Hold, slack and slew are what the ECO stage repairs, and it did not
complete (above). The clock misses come from the tree: balanced on
placement parasitics (62.2 ps spread at the tree stage), it spreads the
spine's registers over 144 ps once routed, and no stage balances it again
on routed parasitics. The next top run needs the ECO's pin-access fix and
a clock balance on the global route's or the extracted parasitics.
