Top run t13: ECO on the extracted layout, routed again
=====================================================

Run t13 is run t12 (``xbar_top_t12.rst``: spine RTL of ``66d42c3``, flow
of ``5c15572``, rebuilt on ``017c9d7``) taken through the new ECO stage
of commits ``14c4046`` and ``1ddd6d5`` on the same build folder: the
routed, filled t12 layout is extracted, repaired on those parasitics, and
routed again from scratch. Everything up to t12's fill is unchanged, so
t12's figures for placement, the tree, global route and the first
detailed route stand.

Why the ECO routes again
------------------------

On t12 the ECO's incremental detailed route stopped on a pin without an
access point (DRT-1231) in each attempt, on flops the ECO had not
touched, and each attempt cost 10 to 25 minutes before it met the next
one (``xbar_top_t12.rst``). In a public copy of the router's source
(``FlexDRWorker::initNet_term_helper``) the error is raised when none of
a pin's access points falls inside the routing window in which the pin's
net is being routed. How an untouched pin came to be in that state after
the ECO was not found: a likely cause is that the window comes from the
net's old wires or from the global router's pin position, which need not
agree with the access points computed again for the new placement, but
this was reasoned from the source and not shown on the database. Rather than chase one pin per attempt, the ECO now
takes out the wires of every signal and clock net after legalization and
routes the repaired layout again as the route stage does: global route
with the same layer adjustment and congestion iterations, the trunk
guides of ``trunk_route.tcl``, then detailed route and fill.

ECO session
-----------

``make eco-top TOP_THREADS=8 STAGE_TIMEOUT=5h`` (extraction 140 s, ECO
session 375 s)::

    ECO: setup WNS before -33.7 ps at SS, hold WNS before -48.6 ps at FF
    [INFO RSZ-0034] Found 63 slew violations.
    [INFO RSZ-0038] Inserted 29 buffers in 62 nets.
    [INFO RSZ-0094] Found 22 endpoints with setup violations.
        final |       0 |      14 |        0 |      0 |     3 |    +0.0% |  -33.731 |   -74012.1 |      -33.7 |      1 | scan_out[11]
    [INFO RSZ-0046] Found 731 endpoints with hold violations.
        final |       0 |    1381 |            0 |    +0.1% |  15.008 |   0.000 | u_port7.wbus_data[117]$_SDFF_PN0_/D
    [INFO RSZ-0032] Inserted 1381 hold buffers.
    ECO: clock slew 101.5 ps at cl4_rd_valid$_SDFF_PN0_/CLK
    ECO: clock slew 101.2 ps at cl4_wp_valid$_SDFF_PN0_/CLK
    ECO: clock slew 80.3 ps at cl7_rd_valid$_SDFF_PN0_/CLK
    ECO: clock slew 128.0 ps at core_acknowledge$_SDFF_PN0_/CLK
    ECO: clock slew 129.1 ps at u_reg_block.request_synced$_DFF_P_/CLK
    ECO: clock slew 128.5 ps at u_reg_block.taken$_SDFF_PN0_/CLK
    ECO: clock slew 130.3 ps at u_reg_block.u_request_sync.stage1$_DFF_P_/CLK
    ECO: clock buffer clock_slew_0 drives 2 of the 14 loads of clknet_1_0__leaf_u_port4.stage_clk
    ECO: clock buffer clock_slew_1 drives 1 of the 11 loads of clknet_1_1__leaf_u_port7.stage_clk
    ECO: clock buffer wire51916 moved to its 4 registers
    ECO: 1412 cells added, 71610 unchanged cells locked during legalization
    ECO: wires of 76491 signal and clock nets taken out
    [INFO GRT-0018] Total wirelength: 2677643 um

The repair keeps a margin of 10 ps on slew and capacitance and 15 ps on
hold (the route after it is a new one), and its report
(``5_4_eco_repair.rpt``) reads setup -33.7 ps at SS and hold +32.0 ps at
SS and +15.0 ps at FF on the old parasitics, with 73,038 cells. The setup
miss that stays is ``scan_out[11]`` (slice 3's third chain to its port on
the west edge, as on t12). The four registers at the west edge were
90 um from the BUFx16f that drives only them (``probe`` of the extracted
t12 layout: 42.9 ps of wire delay and 130 ps of slew at the request
synchronizer's clock pin), so that buffer moved to them; the two port
registers each got a BUFx12 beside them on their stage gate's leaf. The
global route of the repaired layout ended with no overflow.

Detailed route
--------------

The first detailed route of the repaired layout followed t12's closely
(37,955 markers after the first pass against 37,767, then 11,287 against
10,807) and stood at 68 markers after its 13th iteration (t12: 48), 64 of
them M3 shorts, most with VDD beside the supply stacks and in the same
tiles as t12's last markers (x 300 to 320 um and 460 to 480 um of the
band) and one cluster at the east edge (x 670 um, y 86 to 89 um) that
t12 did not have. Its first stubborn-tiles iteration (the 14th) grew
from 26.9 GB at 10% to 47.2 GB at 40%, filled the 16 GB of swap and was
killed by the kernel, 1 h 31 min into the session::

    [INFO DRT-0195] Start 14th stubborn tiles iteration.
        Completing 10% with 68 violations.
        elapsed time = 00:01:12, memory = 26917.12 (MB).
        Completing 30% with 68 violations.
        elapsed time = 00:03:46, memory = 37711.14 (MB).
        Completing 40% with 68 violations.
        elapsed time = 00:04:46, memory = 47247.53 (MB).
    Out of memory: Killed process 6640 (openroad.bin) total-vm:63316912kB, anon-rss:45340492kB

t12's route had met the same iteration with 10 markers at a 40.4 GB
peak. The ECO route now runs in two sessions (commits ``1ddd6d5`` and
``8a9b6f5``): the first on the stage's 8 threads up to the 13th
iteration, which saves the layout, and the second on 4 threads from that
layout to the end, which takes out the wires of a net whose pin has no
access point (DRT-1231) and routes again, at most three times.

The first try of the split (``-droute_end_iter 14``, 23:29 to 01:11)
repeated the first route's marker counts in every iteration (37,955,
11,287, ... 101 after the 8th, 68 after the 12th and the 13th) and then
ran the 14th iteration as well, since the router's end iteration is the
last one it runs; it was killed for memory again at 50% of that
iteration (47.4 GB and the swap full). The session ends with the 13th
iteration from commit ``8a9b6f5`` on; that run started at 01:12.

At 02:23, when these records were written, that session stood in its
5th iteration with the same counts as before (37,955, 11,287, 9,389 and
1,818 markers after iterations 0 to 3); its result, the second session
and the final stage are not part of these records.

What is open
------------

- The ECO route: the repaired layout routes like the first route up to
  68 markers, and its stubborn-tiles iterations need more memory on 8
  threads than the machine has. The second session on 4 threads has not
  yet run to its end, so no final stage, GDS or sign-off run of t13
  exists, and the top's figures in the README stay t12's.
- Where the 68 markers sit: 64 are M3 shorts, most against VDD beside the
  supply stacks of the spine, in the tiles where t12's route also ended
  (x 300 to 320 um and 460 to 480 um), and one cluster at the east edge
  (x 670 um, y 86 to 89 um) that t12's route did not have. A listing of
  the cells in the ECO's global-route database against t12's filled one
  shows why: of the ECO's 1,412 new cells, 953 stand in the 20 um column
  at the east edge (x 660 to 673 um), each a hold buffer placed between
  one input port (953 different ports, such as ``cl4_wr_data[35]``,
  ``cl6_wr_data[58]`` and ``cl5_wr_valid``) and the port's first cell,
  its input buffer or a hold buffer of the tree stage, 147 of them among the 1,045
  cells of the marker cluster's tile. The 14th iteration's memory was
  not traced to a tile. The flow's own timing of t12's extracted layout
  at FF (``report_checks -path_delay min -format end``, the ECO's SDC and
  parasitics) lists 291 endpoints below zero hold slack, 233 of them on
  paths from input ports (the sign-off's hold check, with its own
  settings, counted 82 at FF), so these buffers mend real misses as well
  as add margin. The misses on the port paths follow from the port
  registers' late clocks (see the clock items of ``signoff/pending``),
  and the repair puts every buffer at the port, in a column that already
  holds the ports' input buffers and the tree stage's hold buffers. The
  next ECO needs these buffers spread toward their registers, or the
  clock of the port registers made earlier, before it is routed again.
- Port skew: the ECO's clock-slew repair puts a BUFx12 in front of
  ``cl4_rd_valid`` and ``cl4_wp_valid``, the two port registers that were
  already the latest at the sign-off's port skew check on t12 (648.2 ps
  against a mean of 573.3 ps at SS). The buffer mends their clock slew but
  is not expected to make them earlier; the tree itself (four delay
  buffers ahead of port 4's stage gate) sets their arrival.
