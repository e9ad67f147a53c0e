Top placement: regions for the spine's ends and centre
======================================================

At the top's first global route the worst path ran from ``cl3_rd_ready`` to
the ready register of a west return buffer (-61.9 ps at SS). The placer had
gathered the port stages, return ends and pull arbiters near the middle of
the spine band instead of at the ends, where the plan puts them. We tried
placement regions that hold each end's logic near its edge and the command
arbiter, credit counters, command bus register and register block in the
middle. Every variant placed worse than the free placement, so the flow
keeps no regions.

Method
------

Registers and clock gates were found by name (``u_port0.`` to ``u_port3.``,
``u_return_west.``, ``cl0_`` to ``cl3_`` and so on). Gates carry no
hierarchy after flat synthesis, so in most variants a gate joined a group
when every named neighbour on its nets of up to 16 loads belonged to that
group, four levels deep. Each region spanned the spine band, with a width
that gave its cells a density of 0.35. All runs used the scripts of the
flow with the SS corner, 5% OCV and 40 ps uncertainty, ideal clocks and
placement parasitics.

Two tool faults had to be worked around first:

* Global placement charged every region with the area of all placement
  blockages in the core, which are the six channel blockages between
  slices, and left the centre region with a negative free area::

      [INFO GPL-0015] Region area:                  2799.360 um^2
      [INFO GPL-0017] Fixed instances area:         3387.226 um^2
      [INFO GPL-0019] Utilization:                  -183.200 %

  Lifting the blockages for global placement cured it, since the channels
  hold no rows.

* The detailed placer treats a region as a fence for every cell outside
  its group, so 1,687 repair buffers that ``repair_design`` had put inside
  the regions could not be legalized::

      [INFO DPL-0034] Detailed placement failed on the following 1687 instances:
      [ERROR DPL-0036] Detailed placement failed.

  The regions were then removed once global placement had finished.

Results
-------

The first four rows were placed on the earlier slice abstract (two scan
chains), the last two on a view written from the current slice after its
global route, with the clock pin in the middle of the spine edge. WNS and
TNS are at SS after ``repair_design`` and legalization.

.. list-table::
   :header-rows: 1

   * - Run
     - Held at the ends
     - Held in the middle
     - WNS (ps)
     - TNS (ps)
   * - Free placement
     - nothing
     - nothing
     - +33.9
     - 0
   * - r1
     - port stages, return end, pull arbiters
     - arbiter, credits, bus, register block
     - -291.0
     - -50,839
   * - r2
     - as r1
     - as r1, with pull queues and reset copy
     - -597.7
     - -253,655
   * - r3
     - port stages, return end
     - as r1
     - -1,234.4
     - -191,676
   * - Free placement, current slice view
     - nothing
     - nothing
     - -2.9
     - -2.9
   * - r4, current slice view, registers only
     - as r3
     - as r1
     - -801.4
     - -61,300

At global route before the tree, the free placement reached -61.9 ps and
-226.8 ps TNS on the earlier abstract, and -96.0 ps and -4,387 ps on the
current slice view, both with no overflow (M4 55%, M2 54%, M6 42% used).
The region runs were not routed, because they were already 0.3 to 1.2 ns
worse at placement.

Cause
-----

* Each pull queue head reaches the pull arbiters of all eight clusters in
  one cycle, through the request compare and the round-robin pick into the
  ``cl<c>_wp_tag`` register. With the arbiters at the ends, a queue is up to
  450 um from half of them. In r1 the worst path ran from
  ``g_pull_queue[1]`` to ``cl5_wp_tag`` (-291 ps), and holding the queues in
  the middle (r2) made both ends far (-598 ps).
* The name pattern of r2 also took the reset copies of the ends and the
  slices to the middle, and their loads at the ends then missed by up to
  200 ps.
* With the arbiters left free (r3, r4), their pull registers and the gates
  that joined no group were drawn apart from the arbiter state, and the
  arbiters' own paths missed by up to 1.2 ns.

The free placement keeps these cones together. On the current slice view
its worst path at global route runs from the centre reset copy through the
return taps, which clear the return data in reset, to the return buffers of
the west end (-96 ps).

What would make the plan's order work
-------------------------------------

* A register stage between each pull queue and the pull arbiters, or the
  arbiters in the middle with their pull registers at the ends.
* The return taps cleared by each end's own reset copy, or not at all,
  since the return buffers are reset themselves.

Open
----

* Neither change is made, and no region variant was routed.
* Fences (exclusive regions) were not tried, because the detailed placer
  already treated these regions as fences.
