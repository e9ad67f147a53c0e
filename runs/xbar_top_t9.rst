Top run t9: register capture, reset leaves, grid cut pitch
==========================================================

Run t9 rebuilt the top from synthesis on commit ``732f69f``, on slice s10's
views after its global route (``SLICE_ABSTRACT=build/xbar_slice/abstract_grt``),
6 threads up to global route and 8 for detailed routing. It carries the
fixes that run t8's routed layout and sign-off called for
(``xbar_top_route.rst``):

- RTL (``6c5e40c``): the register block takes ``rp_write``, ``rp_addr`` and
  ``rp_wdata`` into core registers through a clock gate that only the
  synchronized request's first cycle opens, and performs the access from
  those copies one cycle later. On t8 the pins were decoded straight into
  the settings gate's enable and the read-data select, which the crossing
  check does not take as qualified.
- Flow constraints (``6c5e40c``, ``732f69f``): ``test_mode`` is free in the
  flow's mode, so port buffering and repair reach its net (3.7 ns of slew
  at the reset copies on t8). The reset pins' scan-test bypass then needs
  its own bound in the flow: the shift mode's 10 ns, with one core period
  kept into each synchronizer's first stage.
- Grid (``718ccff``): the M2-to-M7 via stacks under the M7 straps take
  ``-cut_pitch {0.34 0.08}``. The floorplan's V6 arrays now stand 308 x 48
  nm apart (``via6_7_544_36_1_2_340_80``), against 34 nm on t8 and a 45 nm
  rule.
- Tree (``718ccff``): the 13 reset registers leave the tree builder's
  register tree and hang, grouped by the nearest slice clock tap and by
  side, on leaf drivers of their own fed by that tap; the leaf balance then
  delays them like any early leaf.
- Repair (``718ccff``): 20 ps of hold margin and 30 ps of setup margin after
  the tree (10 and 10 on t8), and at global route 40 ps of setup margin
  with a fifth of margin on slew and capacitance. Flops and clock gates
  may not take SLVT masters, and clock cells that repair leaves at SLVT go
  back to LVT after the global route's repair.

A first start on ``718ccff`` was stopped at global route: with
``test_mode`` free and the reset pins still bounded at 1.25 ns in the
flow, the bypass made setup misses that neither sign-off mode has::

     4   17.5   86.0  139.6  446.8 v u_core_reset.u_centre_copy/_3_/Y (AO21x2_ASAP7_75t_SL)
    ...
                     1250.0 1250.0   max_delay
    ...
                             -78.7   slack (VIOLATED)

(``core_rst_n`` to ``bus_data[5]``, TNS -9,002 ps before repair). The
constraint fix of ``732f69f`` restarted the run from its floorplan.

Clock tree
----------

The reset registers formed five groups (taps at x 87.3, 253.2 and 419.5
um, north and south of the band's centre)::

    Reset leaf 0: 5 reset registers at x 76.13 um, y 151.77 um, on the tap at x 87.32 um
    Reset leaf 1: 1 reset registers at x 241.48 um, y 146.74 um, on the tap at x 253.21 um
    Reset leaf 2: 2 reset registers at x 407.45 um, y 150.53 um, on the tap at x 419.53 um
    Reset leaf 3: 1 reset registers at x 242.23 um, y 128.38 um, on the tap at x 253.21 um
    Reset leaf 4: 4 reset registers at x 404.07 um, y 131.08 um, on the tap at x 419.53 um

The padding trim took out two delay buffers, and the leaf balance ended
with the spine's registers at 497.9 to 577.6 ps at SS (placement
parasitics), the slices' 8.4 ps later on average. Hold repair with the
20 ps margin inserted 15,540 hold buffers for 8,134 endpoints (the flow
times scan links too, with ``scan_en`` free; how many of the endpoints are
scan links was not counted), and took the top from 55,330 to 70,926
cells. After the tree: setup -17.1 ps at SS,
hold +35.3 ps at SS and +19.8 ps at FF.

Global route
------------

No overflow on any layer (one on M4 on t8). Before repair, setup read
-161.1 ps (TNS -5,796 ps); repair inserted 384 buffers on 306 nets for
slew and capacitance and resized 303 cells for setup, and 15 SLVT clock
cells went back to LVT. After it: setup -99.4 ps (TNS -385.6 ps) and
hold -35.8 ps at FF, 71,319 cells, 10,409.7 um2, 55.5% of the core. Every
miss left sits on a slice's clock: the router's trunk gives the slices'
pins 336 to 365 ps at SS, against 272 to 275 ps after the tree, and the
setup misses are the slices' scan outputs (``scan_out[23]`` from slice 7)
and the hold misses target inputs into slice 2 (``tg2_rd_data[79]``). On
t8 the detailed route's M6 trunk brought those pins back to 281 to 288 ps.
