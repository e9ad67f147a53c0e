Runs
====

One row per run that decided something. Timing is at SS with 5% OCV and
40 ps setup uncertainty, hold at FF with 8 ps; before routing it rests on
placement or global-route parasitics and, for the macros, on the kit's
typical-only register-file model, so every figure here is an estimate.
Area is standard-cell area without macros. The records named in the last
column give the tool's lines, the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Level, RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells, area (um2)
     - Record
   * - s1
     - Slice, depth 32, reset from the pin
     - Placement
     - -216.7
     - -185,515
     - not run
     - not run
     - not run
     - 28,359
     - xbar_slice_place.rst
   * - s2
     - Slice, local reset copy, buffer trees
     - Placement
     - +26.1
     - 0
     - not run
     - not run
     - not run
     - 28,446
     - xbar_slice_place.rst
   * - s3
     - Slice, depth 20 (ab592e9)
     - Placement
     - +52.8
     - 0
     - not run
     - 0 (trial global route)
     - not run
     - 22,766, 3,625
     - xbar_slice_place.rst
   * - s4
     - Slice, pick with room, three chains (a4d14ad)
     - Placement
     - +36.3
     - 0
     - -1.6 at SS
     - not run
     - not run
     - 23,292, 3,648
     - xbar_slice_route.rst
   * - s4
     - same
     - Clock tree, repaired
     - +11.3
     - 0
     - +14.9 at FF
     - not run
     - not run
     - 27,761
     - xbar_slice_route.rst
   * - s4
     - same
     - Global route, repaired
     - +10.4
     - 0
     - +15.0 at FF
     - 0
     - not run
     - 27,799
     - xbar_slice_route.rst
   * - s4
     - same
     - Detailed route, not finished
     - not measured
     - not measured
     - not measured
     - 0
     - 29 markers after pass 8
     - 27,799
     - xbar_slice_route.rst
   * - t1
     - Top on the slice's two-chain placed view
     - Global route
     - -61.9
     - -226.8
     - +13.8 at SS
     - 0
     - not run
     - 47,148, 7,706
     - xbar_regions.rst
   * - t2
     - Top with end and centre regions (four variants)
     - Placement
     - -291.0 to -1,234.4
     - -50,839 to -253,655
     - not run
     - not run
     - not run
     - about 47,000
     - xbar_regions.rst
   * - t3
     - Top on the slice's three-chain view (a4d14ad)
     - Global route
     - -96.0
     - -4,387
     - not run
     - 0
     - not run
     - about 47,250, 7,808
     - xbar_regions.rst

Runs s1 to s3 used the RTL of their commit. From s4 on both levels use the
RTL of commit a4d14ad, which is the current one.
