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

The ECO stage (hold buffers on the extracted parasitics) and the whole
sign-off run on this layout are in the sections below.
