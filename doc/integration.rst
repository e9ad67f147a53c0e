Poulton-XBAR integration notes
==============================

The block is hardened as eight copies of the target slice ``xbar_slice`` and
a top ``xbar`` that holds the spine's own logic. This note gives the slice's
ports and the rules between the spine and the slices, which chip integration
needs when it reads the slice's views.

Slice ports
-----------

Every slice output comes from a flop through its port buffer. Every slice
input goes to flops through its port buffer and a few gates, except
``bus_valid``, which also enables the slice's root clock gate through its port
buffer and the OR gate that adds the wake term, and through nothing else.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``core_clk``
     - 1
     - in
     - Core clock, entering at the middle of the spine edge
   * - ``core_rst_n``
     - 1
     - in
     - Core reset, active low, synchronized by the spine and held low for at
       least two cycles, as the spine's copy always is. The slice's own flops
       leave reset one edge after its ports, so ``bus_valid`` must be low at
       the first edge at which ``core_rst_n`` is sampled high
   * - ``scan_en``
     - 1
     - in
     - Scan shift enable; also the test enable of every clock gate
   * - ``scan_in``
     - 3
     - in
     - Scan chain inputs
   * - ``scan_out``
     - 3
     - out
     - Scan chain outputs
   * - ``bus_valid``
     - 1
     - in
     - Command bus carries a command for this slice
   * - ``bus_cluster``
     - 3
     - in
     - Cluster that sent the command
   * - ``bus_data``
     - 64
     - in
     - Command word
   * - ``credit_valid``
     - 1
     - out
     - One command left the queue of ``credit_cluster``
   * - ``credit_cluster``
     - 3
     - out
     - Cluster of the returned credit
   * - ``pull_valid``
     - 1
     - out
     - One-cycle pull request
   * - ``pull_cluster``
     - 3
     - out
     - Cluster to pull from
   * - ``pull_tag``
     - 6
     - out
     - Cluster tag of the write
   * - ``wbus_valid``
     - 8
     - in
     - Bit c: the write bus of cluster c carries a beat for this slice
   * - ``wbus_last``
     - 8
     - in
     - Bit c: last beat of a burst on the bus of cluster c
   * - ``wbus_data``
     - 1024
     - in
     - Bits 128c+127:128c, the write bus of cluster c
   * - ``ret_valid``
     - 1
     - out
     - Return stream beat valid
   * - ``ret_ready``
     - 2
     - in
     - Bit 0, the west end (clusters 0 to 3) can take a beat; bit 1, the
       east end (clusters 4 to 7)
   * - ``ret_cluster``
     - 3
     - out
     - Cluster of the beat
   * - ``ret_tag``
     - 6
     - out
     - Cluster tag
   * - ``ret_data``
     - 128
     - out
     - Read data, zero in a completion
   * - ``ret_last``
     - 1
     - out
     - Last beat of a read, set in every completion
   * - ``ret_resp``
     - 2
     - out
     - Response code
   * - ``busy``
     - 1
     - out
     - The slice holds a command, transaction or beat
   * - ``tg_cmd_*``, ``tg_wr_*``, ``tg_rd_*``
     -
     -
     - The target port, as ``tg<t>_`` at the top, without the index

Rules between the spine and a slice
-----------------------------------

Command bus
   The spine sets ``bus_valid`` of slice t for one cycle for each granted
   command to target t. The spine grants only within the cluster's credit, so
   the slice's queue for that cluster never overflows. The slice takes every
   command it is sent.

Credits
   The slice pulses ``credit_valid`` once for each command that leaves its
   queue for the tracker. The spine decrements the count of that cluster and
   target.

Write pulls
   The slice pulses ``pull_valid`` once for each write whose data it wants.
   It has at most two pulls open, and both name one cluster. The spine keeps a
   two-entry queue of pulls for each slice and never refuses one. A pull is
   open from its pulse until the beat with ``last`` of its burst reaches the
   slice.

Write buses
   The spine sets bit c of ``wbus_valid`` only for beats of a burst that this
   slice pulled, in the order of its pulls. The slice takes every beat.

Return stream
   A beat transfers at each edge where ``ret_valid`` is high and the
   ``ret_ready`` bit of the end that serves ``ret_cluster`` is high. Both come
   from flops. The beats of one read are contiguous on the stream, and a
   completion is a single beat between reads.

Slice placement at the top
--------------------------

Slice t serves target t. Slices 0 to 3 form the north row from west to east,
placed R0, and slices 4 to 7 the south row, placed MX, so that every slice's
spine edge faces the spine and its target edge faces the die edge.
