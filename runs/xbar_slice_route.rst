Slice clock tree, routing and first sign-off run
================================================

The slice was rebuilt from synthesis on the RTL with three scan chains and
the pick that waits for room, then taken through the clock tree, global
and detailed routing, fill, GDS and the timing views. OpenROAD ran with 6
threads, Yosys and KLayout with one. The repair stages loaded the SS and
FF corners together, with a setup margin of 10 ps and a hold margin of
15 ps. Timing in the flow uses placement or global-route parasitics up to
the final stage, which reads its own extraction at each corner.

Clock tree
----------

We moved ``core_clk`` to the middle of the spine edge on M5 and put
``bus_valid`` four tracks (0.19 um) to its west, with the root gate and a
single ``OR2x2`` for its enable in the first row right above them. Synthesis had
built the enable as an inverter and a NAND, so the inverter now turns the
wake register's ``QN`` upright and the OR takes ``bus_valid`` straight from
the pin. The pin net and the enable net are held against repair.

A first tree (on the placed slice of the previous RTL) showed two faults.
The root gate from the wrapper is an ``ICGx1``, and it drove the tree's
root buffers with a 240 ps slew. The register file clock pins, which load
25 fF each, had been hung straight on the nearest register leaf, and the
leaf under both read macros carried 110 fF::

    2   15.5  240.7  104.7  152.8 ^ u_root_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
   13  109.7  185.9   97.3  485.5 ^ clkbuf_leaf_258_clk_regs/Y (BUFx8_ASAP7_75t_L)
                            -126.4   slack (VIOLATED)   hold, SS, tg_rd_resp[0]

The root gate is now swapped for an ``ICGx4_ASAP7_75t_L`` of the same
function (56 ps slew at SS), and each register file gets a ``BUFx12`` of its
own beside its clock pins, fed from the net above the nearest register
leaf. The tree builder still treats the 136 clock gates as macro sinks and
balanced them with 16 delay buffers.

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers (ps)
     - Mean (ps)
     - Spread (ps)
     - Register files (ps)
   * - SS
     - 273.0 to 302.3
     - 288.9
     - 29.3
     - 310.1 to 311.1
   * - FF
     - 156.4 to 181.3
     - 169.9
     - 24.9
     - 181.0 to 181.7

These are placement estimates with clock wires on M5, against the targets
of 100 ps skew and 595 ps insertion.

Hold repair inserted 3,101 buffers (4.3% of the cell area). Most of the
1,825 endpoints were scan inputs, whose chains were stitched by location
before the tree and so cross leaf groups.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS SS (ps)
     - TNS SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Cells
     - Utilization
     - Run time (s)
   * - Placed
     - +36.3
     - 0
     - -1.6
     - not run
     - 23,292
     - 52.6%
     - 227
   * - Tree, before repair
     - -61.2
     - -3,539
     - -47.3
     - -32.4
     - 24,660
     -
     -
   * - Tree, repaired
     - +11.3
     - 0
     - +32.0
     - +14.9
     - 27,761
     - 57.5%
     - 307
   * - Global route, before repair
     - -32.2
     - -1,055
     - +30.7
     - +12.8
     - 27,761
     -
     -
   * - Global route, repaired
     - +10.4
     - 0
     - +32.5
     - +15.0
     - 27,799
     - 57.6%
     - 430

The setup misses after the tree are clock gate enables, whose gates sit
near the root and see an early clock; repair mended them by threshold
voltage swaps. Global routing on M2 to M6 with an adjustment of 0.25 had
no overflow::

    M2              213583        102918           48.19%             0 /  0 /  0
    M3              297514        138315           46.49%             0 /  0 /  0
    Total          1139656        328240           28.80%             0 /  0 /  0

The banned-instance report gave zero on the synthesized, placed and
clock-tree netlists.

Detailed route
--------------

Detailed routing on M2 to M6 is slow on this slice. Each of the first
three passes took 25 to 30 minutes on 6 threads, the later ones about 5::

    [INFO DRT-0199]   Number of violations = 10460.    pass 0
    [INFO DRT-0199]   Number of violations = 1594.     pass 1
    [INFO DRT-0199]   Number of violations = 1324.     pass 2
    [INFO DRT-0199]   Number of violations = 94.       pass 3
    [INFO DRT-0199]   Number of violations = 29.       pass 7

After pass 2 the markers were mostly end-of-line keep-outs on M2 (456)
and spacing on M3 (229), with 39 non-rectangular M3 shapes::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5
    Metal Spacing       18     17      0    229      0     10      0      1      0
    Rect Only            0      0      0     39      0      0      0      0      0
    eolKeepOut           0    456      0     94      0     35      0      0      0

Pass 8 stood at 27 markers when this note was written, 1 hour 55 minutes
into the stage. We have not located the markers yet, because the router
writes its marker file only at pass 10. M2 and M3 were 48% and 46% used
at global route, and the south edge carries about 1,300 pins on M3 and
M5, so the pin rows and the write-path channel are the first places to
look.

Open
----

* The detailed route, fill, final timing with extracted parasitics, GDS,
  the routed timing views and the whole sign-off run had not finished
  when this note was written.
* Hold repair after the tree took 3,101 buffers, mostly for scan inputs.
  We expect that restitching the chains by clock leaf after the tree
  removes many of them and relieves M2 and M3, but this was not tried.
* The tree builder treats the clock gates as macro sinks and balances
  them with delay buffers. Skew and insertion were judged on placement
  estimates only.
