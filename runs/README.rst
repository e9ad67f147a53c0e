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
     - Detailed route, stopped
     - not measured
     - not measured
     - not measured
     - 0
     - 27 markers in pass 8
     - 27,799
     - xbar_slice_route.rst
   * - s5
     - Slice, tg_wr_last on the port reset (a14fcc7), clean checkout, 8 threads
     - Placement
     - +17.0
     - 0
     - -0.6 at SS
     - not run
     - not run
     - 23,109, 3,644
     - none (CI rehearsal)
   * - s6
     - Slice, hold margin 10 ps, chains reordered by leaf (flow of 1f98642 to 2e43567)
     - Global route, repaired
     - +10.2
     - 0
     - +10.0 at FF
     - 0
     - not run
     - 25,666
     - xbar_slice_route.rst
   * - s6
     - same
     - Routed, ECO by threshold voltage, GDS, whole sign-off run
     - +25.2
     - 0
     - +4.5 at FF
     - 0
     - 0 in the router; sign-off: 8,573 V1 enclosure and other markers
     - 25,666, 3,984
     - xbar_slice_route.rst
   * - s7
     - Slice from s6's placement, chains as stitched (fbb8a6f)
     - Global route, repaired
     - +14.7
     - 0
     - +10.0 at FF
     - 0
     - not run
     - 25,970
     - xbar_slice_route.rst
   * - s7
     - same
     - Detailed route, stopped at pass 2 for run s8
     - not run
     - not run
     - not run
     - 0
     - 1,092 after pass 2
     - 25,970
     - xbar_slice_route.rst
   * - s8
     - Slice at 1:2.3, 45% of the synthesized area (11b61f5)
     - Placement
     - -2.7
     - -49.7
     - -0.3 at SS
     - not run
     - not run
     - 23,178, 3,647
     - xbar_slice_route.rst
   * - s8
     - same
     - Global route, repaired
     - +12.4
     - 0
     - +10.0 at FF
     - 0
     - not run
     - 25,915
     - xbar_slice_route.rst
   * - s8
     - same
     - Routed, ECO, GDS, two whole sign-off runs
     - +13.0
     - 0
     - +6.1 at FF
     - 0
     - 0 in the router; sign-off DRC passes
     - 25,915, 3,997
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
     - Top on the slice's three-chain placed view (a4d14ad)
     - Placement
     - -38.7
     - -506.5
     - +17.7 at SS
     - not run
     - not run
     - 47,250, 7,808
     - xbar_regions.rst
   * - t3
     - same
     - Global route before the tree
     - -109.1 (core_clk -55.0)
     - -2,801.7
     - +17.7 at SS
     - 0
     - not run
     - 47,250, 7,808
     - xbar_regions.rst
   * - t4
     - Top on a slice view written after the slice's global route
     - Clock tree, repaired
     - -74.1
     - -1,228
     - -25.3 at FF
     - global route not finished
     - not run
     - 65,261
     - xbar_clock.rst
   * - t5
     - Top on the current spine (e238e5d), command band at the centre, 5:2 die
     - Clock tree, repaired
     - -6.0
     - -33.9
     - +9.7 at FF
     - not run
     - not run
     - 59,066
     - xbar_route.rst
   * - t5
     - same on a 2.3:1 trial die, clock rules taken off
     - Global route after the tree, stopped
     - -122.2
     - -449.7
     - -54.2 at FF
     - 972
     - not run
     - about 63,860
     - xbar_route.rst

   * - t6
     - Top on s8's view, arbiter band with its gates (54431e0)
     - Placement
     - +2.2
     - 0
     - +21.2 at SS
     - 0 (trial route before the tree, flow of the band's trial)
     - not run
     - 52,717
     - xbar_band.rst
   * - t6
     - same
     - Clock tree, repaired
     - -10.3
     - -122.4
     - +9.6 at FF
     - not run
     - not run
     - 63,719
     - xbar_band.rst
   * - t6
     - same
     - Global route after the tree, setup repaired, hold repair stopped
     - -64.0 (flow mode only)
     - about -1,421
     - -54.6 at FF
     - 0
     - not run
     - 63,719
     - xbar_band.rst
   * - s10
     - Slice, port buffers, macro straps, 18 nm M3 pins (0159b8c)
     - Placement
     - -43.4 (ideal clock)
     - -1,070.5
     - +15.8 at SS
     - not run
     - not run
     - 24,448
     - xbar_slice_route.rst
   * - s10
     - same
     - Routed, ECO, final
     - +10.7
     - 0
     - +5.9 at FF
     - 0
     - 0 markers
     - 26,977, 4,051.4
     - xbar_slice_route.rst
   * - t7
     - Top on s8's routed views, padding trim (e6ad832)
     - Clock tree estimate
     - -
     - -
     - -
     - not run
     - not run
     - -
     - xbar_trunk.rst
   * - t8
     - Top on s10's global-route views (96c81e9)
     - Placement
     - -91.4 (ideal clock)
     - -202.0
     - +21.2 at SS
     - not run
     - not run
     - 52,551
     - xbar_trunk.rst
   * - t8
     - same
     - Clock tree, repaired
     - -35.3
     - -35.3
     - +9.9 at FF
     - not run
     - not run
     - 63,279
     - xbar_trunk.rst
   * - t8
     - same
     - Global route after the tree, setup repaired
     - -90.2
     - -240.4
     - -13.8 at FF
     - 1 (M4)
     - not run
     - 63,288
     - xbar_trunk.rst
   * - t8
     - same, built again from 202f9c5
     - Detailed route, extracted
     - -75.8
     - -731.9
     - -8.7 at FF
     - 1 (M4)
     - 0
     - 63,288
     - xbar_top_route.rst
   * - t8
     - same; ECO stopped (DRT-1231), final stage on the routed layout
     - Final, extracted, routed slice views
     - -75.8
     - -695.0
     - -8.7 at FF, -15.9 at SS
     - 1 (M4)
     - 0
     - 63,288
     - xbar_top_route.rst
   * - t9
     - Top on s10's global-route views (732f69f): register capture, free test_mode, V6 cut pitch, reset leaves
     - Placement
     - -91.7 (ideal clock)
     - -268.3
     - +21.1 at SS
     - not run
     - not run
     - 52,720
     - xbar_top_t9.rst
   * - t9
     - same
     - Clock tree, repaired (20 ps hold margin)
     - -17.1
     - -17.1
     - +19.8 at FF
     - not run
     - not run
     - 70,926
     - xbar_top_t9.rst
   * - t9
     - same
     - Global route after the tree, repaired with margins
     - -99.4
     - -385.6
     - -35.8 at FF
     - 0
     - not run
     - 71,319, 10,409.7
     - xbar_top_t9.rst
   * - t9
     - same; no ECO, final stage on the routed layout
     - Final, extracted, routed slice views
     - -46.5
     - -162.5
     - -7.6 at FF
     - 0
     - 0, sign-off DRC passes
     - 71,319, 10,409.7
     - xbar_top_t9.rst
   * - t10
     - Top on s10's routed views (13bf83f): access fields registered on reg_clk, M7/M8/M9 straps at 5.4/5.4/10.8 um, fanout bound 32 in the flow
     - Placement
     - -57.1 (ideal clock)
     - -171.2
     - +22.8 at SS
     - not run
     - not run
     - 53,211, 8,302.0
     - xbar_top_t10.rst
   * - t10
     - same
     - Clock tree, repaired (20 ps hold margin)
     - -41.0
     - -51.9
     - +18.0 at FF
     - not run
     - not run
     - 71,949, 10,295.5
     - xbar_top_t10.rst
   * - t10
     - same
     - Global route after the tree, repaired with margins (global router's own trunk)
     - -175.9
     - -878.0
     - -103.9 at FF
     - 0
     - not run
     - 72,266, 10,360.8
     - xbar_top_t10.rst
   * - t10
     - same
     - Detailed route, stopped by the out-of-memory killer in its 36th iteration (31 markers after the 35th), no database
     - not run
     - not run
     - not run
     - 0
     - 31 after iteration 35, not written
     - 72,266
     - xbar_top_t10.rst
   * - t11
     - Top on s10's routed views (5c15572): t10 with the spine's supply stacks under every other M7 strap
     - Global route after the tree; detailed route lost with its machine
     - -183.1
     - -635.8
     - -65.9 at FF
     - 0
     - not read
     - 72,213
     - xbar_top_t11.rst
   * - t12
     - t11 repeated on s10's global-route views (5c15572), final stage on the routed views
     - Placement
     - -91.9 (ideal clock)
     - -281.9
     - +21.2 at SS
     - not run
     - not run
     - 53,224, 8,304.0
     - xbar_top_t12.rst
   * - t12
     - same
     - Clock tree, repaired (20 ps hold margin)
     - -27.8
     - -27.8
     - -12.8 at FF
     - not run
     - not run
     - 71,367, 10,243.4
     - xbar_top_t12.rst
   * - t12
     - same
     - Global route after the tree, repaired with margins
     - -105.3
     - -331.9
     - -53.2 at FF
     - 0
     - not run
     - 71,628, 10,295.4
     - xbar_top_t12.rst
   * - t12
     - same; no ECO, final stage on the routed layout
     - Final, extracted, routed slice views
     - -29.7
     - -63.0
     - -48.7 at FF
     - 0
     - 0 after 17 iterations
     - 71,628, 10,295.4
     - xbar_top_t12.rst
   * - t12
     - t12 rebuilt from an empty build folder on 017c9d7; ECO stopped on DRT-1231, final stage without it
     - Sign-off (five --only runs), routed slice views
     - -36.0
     - -141.4
     - -48.7 at FF
     - 0
     - 0; sign-off routing and DRC pass
     - 71,628, 10,295.4
     - xbar_top_t12.rst
   * - t13
     - t12's routed layout through the ECO (14c4046 to 8a9b6f5): repair on the extracted parasitics, then routed again from scratch
     - ECO repair (extracted parasitics of t12, before the new route)
     - -33.7
     - -55.5
     - +15.0 at FF
     - 0 (new global route)
     - not run
     - 73,038
     - xbar_top_t13.rst
   * - t13
     - same
     - ECO detailed route, 13 iterations; the 14th killed for memory twice
     - not run
     - not run
     - not run
     - 0
     - 68 after the 13th iteration
     - 73,038
     - xbar_top_t13.rst
   * - t14
     - t12's routed layout through the ECO of 8c84255: clock mends first, 10 ps hold margin, the ECO's hold buffers moved off the band's edges, a second repair on placement estimates
     - ECO repair, placement estimates after legalization
     - -20.0
     - not read
     - +15.1 at FF
     - 0 (new global route)
     - not run
     - 72,614
     - xbar_top_t14.rst
   * - t14
     - same; route's first session (13 iterations) filled as it stands (cfc543c), second session stopped
     - Final, extracted, routed slice views
     - -32.3
     - -100.9
     - -32.9 at FF
     - 0
     - 16 after the 13th iteration
     - 72,614, 10,367.9
     - xbar_top_t14.rst
   * - t14
     - same
     - Sign-off (five --only runs), routed slice views
     - -52.3
     - -208.7
     - -32.9 at FF
     - 0
     - 16; sign-off routing and LVS fail on them
     - 72,614, 10,367.9
     - xbar_top_t14.rst
   * - t15
     - t12's RTL and tree, new machine, empty build folder; hold repaired at FF on the spine's paths at global route (b813fbb)
     - Global route, after repair
     - -105.3
     - -354.0
     - -14.8 at FF
     - 0
     - not run
     - 72,072
     - xbar_top_t15.rst
   * - t15
     - same; routed clean in 31 iterations, no ECO
     - Final, extracted, routed slice views
     - -32.2
     - -134.0
     - -34.6 at FF
     - 0
     - 0
     - 72,072, 10,327.8
     - xbar_top_t15.rst
   * - t15
     - same
     - Sign-off (seven --only runs), routed slice views
     - -42.9
     - -239.7
     - -34.6 at FF
     - 0
     - 0; sign-off routing, DRC and LVS pass
     - 72,072, 10,327.8
     - xbar_top_t15.rst
   * - t16
     - t15's routed layout, ECO round one: 825 cells, only changed nets routed again (5811189)
     - Final, extracted, routed slice views
     - -22.9
     - -22.9
     - -7.3 at FF
     - 0
     - 0
     - 72,897, 10,388.6
     - xbar_top_t16.rst
   * - t16
     - same
     - Sign-off, slack and electrical only
     - -48.9
     - -93.8
     - -7.3 at FF
     - 0
     - not run
     - 72,897, 10,388.6
     - xbar_top_t16.rst
   * - t16
     - round two on round one's route: 5 cells, 15 resized, port budgets 25 ps tighter for the repair
     - Final, extracted, routed slice views
     - -25.3
     - -25.3
     - +7.0 at FF
     - 0
     - 0
     - 72,902, 10,389.3
     - xbar_top_t16.rst
   * - t16
     - same
     - Sign-off (DRC, IR drop and the rest run not obtained)
     - -50.7
     - -66.5
     - passes
     - 0
     - routing and LVS pass
     - 72,902, 10,389.3
     - xbar_top_t16.rst
   * - t17
     - t15's RTL and tree with the input budgets from the flat mean (trial, stopped after global route)
     - Global route, after repair
     - -162.7
     - not kept
     - -14.8 at FF
     - 78 before repair
     - not run
     - 72,075
     - xbar_top_t17.rst
   * - t17
     - stage gate enable split in the RTL, input budgets from the flat mean, new machine, empty build folder (b3ec950)
     - Global route, after repair
     - -20.8
     - -38.4
     - -2.1 at FF
     - 78 before repair
     - not run
     - 71,646
     - xbar_top_t17.rst
   * - t17
     - same; routed clean in 33 iterations, no ECO round
     - Final, extracted, routed slice views
     - -59.2
     - -154.2
     - -14.8 at FF
     - 0
     - 0
     - 71,646, 10,317.3
     - xbar_top_t17.rst
   * - t17
     - same
     - Sign-off (DRC not run)
     - -41.5
     - -97.2
     - -14.8 at FF
     - 0
     - LVS passes
     - 71,646, 10,317.3
     - xbar_top_t17.rst
   * - t17e
     - t17's first route through two ECO rounds, the second with the clock trim (c500a6f); both routes clean
     - Final, extracted, routed slice views
     - -19.2
     - -42.3
     - +4.4 at FF
     - 0
     - 0
     - 71,909, 10,334.3
     - xbar_top_t17_eco.rst
   * - t17e
     - same
     - Sign-off, whole run
     - +14.7
     - 0
     - +4.4 at FF
     - 0
     - DRC and LVS pass
     - 71,909, 10,334.3
     - xbar_top_t17_eco.rst
   * - t18
     - Top, register port reset fix (2e9babf), t17e's flow, empty build folder on a new machine
     - Global route
     - -145.4
     - -376.4
     - -50.2 at FF
     - 0
     - not run
     - 71,477, 10,309.8
     - xbar_top_t18.rst
   * - t18
     - same
     - Detailed route and fill, clean after 31 iterations
     - not timed
     - not timed
     - not timed
     - 0
     - 0 markers
     - 71,477 before fill
     - xbar_top_t18.rst
   * - t18
     - same
     - First ECO round, routed clean after 17 iterations; final stage on it (TOP_FINAL_INPUT=5_4_eco)
     - +9.9 (sign-off +12.9)
     - 0
     - +2.7 at FF (sign-off +2.7)
     - 0
     - 0 markers; sign-off LVS passes, electrical fails on one pin (326.3 ps)
     - 71,594, 10,319.1
     - xbar_top_t18.rst
   * - t18
     - same, second ECO round (68438ea): wire slew buffers, clock trim
     - Second round routed clean after 29 iterations; final stage on it
     - +11.4
     - 0
     - -1.4 at FF
     - 0
     - 0 markers; no electrical miss in the final report
     - 71,597, 10,318.8
     - xbar_top_t18.rst
   * - t18
     - same, threshold voltage swap (50a03b5): four cells from LVT to RVT
     - Swap on the second round's layout, no routing; final stage on it
     - +11.4
     - 0
     - +3.1 at FF
     - 0
     - 0 markers (the second round's wires)
     - 71,597
     - xbar_top_t18.rst
   * - t19
     - Top, current RTL, slice views with a 200 ps input slew limit (b535947)
     - Global route; its detailed route stopped by the out-of-memory killer at 45 markers, and a second one lost with its machine at 52 markers after 9 iterations
     - -137.6
     - -210.2
     - -11.8 at FF
     - 0
     - not run
     - 76,605, 10,867.2
     - xbar_top_t19.rst
   * - t20
     - Top, current RTL, t19's flow with the slice clock taps on M5 guides (ee0880d), from an empty build folder
     - Global route (t19's figures exactly); detailed route clean after 31 iterations (6,756 s on 12 threads)
     - -137.6
     - -210.2
     - -11.8 at FF
     - 0
     - 0 markers
     - 76,605, 10,867.2
     - xbar_top_t20.rst
   * - t20
     - same, first ECO round on 23ade01 (clock measure at the slow corner)
     - Repair planned (three padding buffers out, 70 buffers, 49 hold buffers); route not finished
     - +11.5 (repair's estimate)
     - not timed
     - +10.0 at FF (repair's estimate)
     - not run
     - route sessions 1 and 2 stopped on pins without an access point (DRT-1231); session 3 not finished
     - not counted
     - xbar_top_t20.rst

Runs s1 to s3 used the RTL of their commit, s4, t3 and t4 the RTL of commit
a4d14ad, and s5 to s10 the RTL of a14fcc7, which is
the current slice RTL. Runs t5 to t8 used the spine RTL of e238e5d, and
t9 that of 732f69f, and t10 to t12 that of 66d42c3, and t17 that of b3ec950. Placement is repeatable only at a fixed
thread count, and s4 ran on 6 threads, s5, s6 and s7 on 8, s8 on 4 up to
global route and 10 after, s10 on 6 up to placement and 8 after, t6 on 5,
t7 and t8 on 6 up to global route and 7 for detailed routing, t9 on 6
up to global route and 8 after, t10 and t11 on 8 to placement, 6 for the tree
and global route and 8 for detailed routing, and t12 on 6 up to global
route and 8 for detailed routing; t13's and t14's ECO sessions and the
first session of their routes ran on 8 threads, and t14's second route
session on 4 until it was stopped; t15 ran on 6 threads up to global
route and 8 for detailed routing and the final stage; t16's ECO sessions,
routes and final stages ran on 8 threads; t17 ran on 6 threads up to global
route and 8 from the detailed route on; t17e's first ECO repair session
ran on 4 threads, and its routes, its second round and its final stage on 8;
t18 ran on 6 threads up to global route and 8 from the detailed route on,
its threshold voltage swap on 4 and the final stage after it on 6; t19
ran on 6 threads up to global route; t20 on 6 threads up to global route
and 12 for the detailed route and the first ECO round. Runs t18 to t20
use the spine RTL of 2e9babf, the current one.

Run t4 is a trial: its slice view is not one that the flow writes, so its
figures stand only as the first measure of the top's tree.
