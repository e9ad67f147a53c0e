Slice placement: reset and scan enable fanout
=============================================

The slice was taken through global and detailed placement with the project
SDC at the SS corner (5% OCV, 40 ps setup uncertainty, scan flops and clock
gates in, ideal clocks, placement parasitics). Threads were 8 for OpenROAD
and 1 for Yosys.

First run
---------

The first RTL took ``core_rst_n`` straight into the synchronous reset of
every flop. Timing-driven placement repaired that net with a chain of
buffers, and the reset crossed nine of them::

    750.0  750.0 v input external delay
     26.6  776.6 v core_rst_n (in)
     52.4  829.0 v wire1913/Y (BUFx16f_ASAP7_75t_R)
     63.0  892.0 v load_slew1899/Y (BUFx16f_ASAP7_75t_R)
    ...
     53.0 1326.6 v load_slew1889/Y (BUFx16f_ASAP7_75t_R)
                 -213.9   slack (VIOLATED)

The RTL now registers the reset in the slice, so the fanout has a whole
cycle. The chain remained on the local reset, the scan enable and
``tg_rd_ready``, which is long and uneven for a net that the clock tree
and hold repair must later balance against.

Fix
---

Nets with 200 loads or more, other than clocks, get a buffer tree before
timing-driven placement. The loads are split in halves along the longer
side of their box down to 24 a group, with a ``BUFx8_ASAP7_75t_L`` at each
group's centre, using the positions of a wirelength-only placement made in
the floorplan step. A trial that instead discarded the repairs made inside
global placement and repaired afterwards fell to -396 ps, so the repair
stays inside global placement and the trees go before it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Flops
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Global placement (s)
   * - First RTL, chained port reset
     - 5,576
     - 28,359
     - -216.7
     - -185,515
     - 324
   * - Local reset, chained
     - 5,620
     - 28,581
     - +15.7
     - 0
     - 310
   * - Local reset, trees
     - 5,620
     - 28,446
     - +26.1
     - 0
     - 204
   * - Tracker depth 20, trees
     - 4,555
     - 22,766
     - +52.8
     - 0
     - 174

In the last run the core is 138.24 um by 69.12 um, utilization 52.3% with
taps and macros, SLVT 3.4% of the cells (9.2% after synthesis, before the
mapper's buffers are removed). The worst path runs from ``tg_cmd_ready``
through 8 cells into the tracker. A trial global route on M2 to M6, on the
run before, had no overflow, with 42% of M2 and 43% of M3 in use. The
worst register path there ran from ``response_index[2]`` to a clock gate
enable in 15 cells (+38.6 ps). It will lose the gate's early clock once the
tree is built.

Open
----

* Each scan chain holds about 2,280 flops, above the limit of 2,000, because the
  slice has only two scan ports.
* Hold, the clock tree and routing were not run. The SS corner was the only
  one timed.
