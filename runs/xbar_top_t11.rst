Top run t11: thinner supply stacks in the spine
===============================================

Run t11 rebuilt the top from its floorplan on t10's RTL and flow with one
change, the stack thinning of commit ``5c15572`` in ``flow/xbar/pdn.tcl``,
on slice s10's routed views, 8 threads to placement, 6 for the tree and
global route and 8 for detailed routing.

Cause and change
----------------

Run t10's detailed route was left with M3 shorts beside the grid's
M2-to-M7 via stacks (101 markers after 19 iterations, 31 after 35; see
``xbar_top_t10.rst``). pdngen drops such a stack, with pads on M3 to M6,
at every crossing of a row rail with an M7 strap of its net, and t10's
5.4 um M7 pitch doubled t9's columns of them. Outside the slices the
floorplan now deletes the stack vias (bottom layer M2 to M6) and their M3
to M6 pads under every other M7 strap of each supply, and stops with an
error if it removes none. The floorplan log reads::

    Stack thinning VDD: 125 M7 straps, 70370 stack vias and 28148 pads removed, 73070 stack vias kept
    Stack thinning VSS: 125 M7 straps, 71300 stack vias and 28520 pads removed, 73980 stack vias kept

the same counts as the trial on t9's layout, which read 1.67% (VDD) and
1.61% (VSS) static drop with and without the removed stacks, and 0.91% at
the worst spine cell.

Placement, tree and global route
--------------------------------

The figures are from the stage logs and reports of the run, read while
it ran:

- Global placement 159 s and detailed placement 26 s on 8 threads:
  53,211 cells, setup -57.1 ps at SS (as t10).
- Tree 539 s on 6 threads: setup -41.0 ps at SS, hold +32.4 ps at SS and
  +18.0 ps at FF (as t10). ``4_cts_clock.rpt``: ``core_clk`` registers
  at SS from 502.7 to 566.5 ps (mean 520.5, spread 63.8 ps), slice clock
  pins 271.3 to 275.5 ps; at FF registers 324.7 to 390.1 ps; ``reg_clk``
  at SS 118.6 to 139.2 ps. 56,238 cells after the tree stage's buffers.
- Global route 830 s on 6 threads: no overflow. M3 resources reduced by
  25.57% by the grid; usage M2 48.0%, M3 27.9% (t10 30.0%, t9 27.8%),
  M4 44.0%, M5 24.2%, M6 30.9%, M7 7.7%; 2,672,792 um of wire. After
  repair: setup -183.1 ps at SS (TNS -635.8 ps), hold -36.7 ps at SS and
  -65.9 ps at FF (TNS -20,296.9 ps; t10 -103.9 ps and -44,469 ps); 72,213
  cells, 55.5% utilization, 1.9% SLVT. The stage's skew report reads
  392.5 ps of setup skew on ``core_clk``, on the global router's own
  trunk, as on t10.

Detailed route
--------------

The detailed route started at 08:31 UTC on 2026-12-22 on 8 threads. The
machine was replaced while it ran, and the build folder, with every
database, log and report of the run, was lost; no marker count of it was
read. The run is repeated as t12 from the same commit.
