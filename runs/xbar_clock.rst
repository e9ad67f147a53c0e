Top clock tree: spine tree, slice trunk and balance
===================================================

The top clocks about 9,500 spine registers and eight slice clock pins from
``core_clk``, which enters on M5 at the middle of the north edge in the
channel between slices 1 and 2. ``flow/xbar/clock.tcl`` builds the tree in
four steps:

* The slice clock pins are taken off ``core_clk``, and the tree builder
  makes the spine's own tree (LVT buffers, wires estimated on M5). Its root
  buffer lands at the centre of the spine band, under the clock pin.
  ``reg_clk`` gets its own tree of 23 registers in the same call.
* Every leaf driver whose registers arrive half a delay step or more before
  the spine's mean gets ``BUFx2`` delay buffers at its input, in two rounds.
* A trunk beside the root splits once to the west and once to the east. Each
  branch buffer stands midway between two slice columns and drives a tap at
  each column, and each tap drives the north and the south slice pin.
* The slice registers sit behind their pins by the slice's own tree, taken
  from its timing view as the midpoint of ``min_clock_tree_path`` and
  ``max_clock_tree_path``. The early side, spine or trunk, gets a chain of
  delay buffers at its root until the spine's mean equals the slice pins'
  mean plus that tree, at SS.

Setup at SS and hold at FF are then repaired with both corners loaded, and
the slices' fast view replaces the slow one at FF.

Slice view
----------

The slice's abstract in the build was written from its placed database,
with an ideal clock. Its ``min_clock_tree_path`` is 0 and its
``max_clock_tree_path`` 17,834 ps, which cannot carry a balance, so the
flow now stops with an error on such a view. The run below used views that
we wrote in our own folder from the slice's database after its tree and
global route (``write_timing_model`` with global-route parasitics). Its tree
runs from 264.6 to 316.7 ps at SS and from 153.2 to 186.9 ps at FF. The
figures are estimates until the routed slice's views replace these. The
top was placed without regions (``runs/xbar_regions.rst``).

Clock figures
-------------

Slice registers are their pin arrival plus the view's tree, so their spread
is the view's and not a timed one. Figures are after the tree, with
placement parasitics.

.. list-table::
   :header-rows: 1

   * - Corner
     - Spine registers (ps)
     - Spine mean (ps)
     - Slice pins (ps)
     - Slice registers (ps)
     - Flat skew (ps)
     - Insertion (ps)
   * - SS
     - 551.6 to 621.0
     - 573.5
     - 277.4 to 277.9
     - 542.0 to 594.5
     - 79.0
     - 621.0
   * - FF
     - 330.6 to 389.1
     - 348.4
     - 178.7 to 179.2
     - 332.0 to 366.0
     - 58.5
     - 389.1

The targets are 100 ps of skew and 595 ps of insertion. Skew is met at
both corners. Insertion misses by 26 ps at SS, where the latest spine
registers were already at 599 ps before the trunk loaded the clock port.
The leaf balance took the spine's spread at SS from 115 ps (484.0 to
599.0 ps) to 69.4 ps with 880 delay buffers. The balance at the root then
needed no buffer (remaining gap -4.1 ps), and at FF the spine mean and the
slice registers' midpoint differ by 0.6 ps.

Timing after repair
-------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS (ps)
     - Setup TNS SS (ps)
     - Hold WNS FF (ps)
     - Hold TNS FF (ps)
     - Cells
   * - Tree built, before repair
     - -229.0
     - -5,325.9
     - -64.1
     - -58,530.3
     - 50,253
   * - After repair (4_cts)
     - -74.1
     - -1,227.9
     - -25.3
     - -103.1
     - 65,261

Hold repair found 7,703 endpoints and inserted 14,966 hold buffers
(``RSZ-0032``), and ended with ``RSZ-0064`` (unable to repair all hold
checks within margin). Most are direct register-to-register and port paths
under the 15 ps hold margin, with scan shift paths among them. The stage
took 1,473 s on 3 threads.

The worst setup path after repair runs from ``cl5_cmd_valid`` to the enable
of the port stage's clock gate, which is clocked about 130 ps before the
spine's mean. ``scan_en`` into the ``reg_clk`` registers misses its
``set_max_delay`` of one core period by 67 ps.

Open
----

* Insertion at SS is 26 ps over the target.
* The hold buffers take the top far beyond the specification's ceiling of
  34,000 cells, which it already passes with 47,020 cells at placement.
* Global route after the tree did not finish. After 40 minutes on 3
  threads, with the hold buffers in, the router had not cleared its overflow
  in ten extra iterations, began a second round and dropped the
  non-default rule of a clock net (``GRT-0273``), and the run was stopped.
  The hold buffers must come down first.
* ``pin_access`` found no access point for ``u_slice4/wbus_data[1000]``
  (``DRT-0073``), so the top's global route runs without it. Detailed
  routing will need the slice pins on the top's tracks.
* The routed slice's own views.
