Poulton-XBAR interface
======================

Poulton-XBAR connects the eight engine clusters of one packet-engine array to
its eight shared targets. Clusters send split transactions on a command
channel, answer write pulls with write data, and receive read data and write
completions on a read channel. Targets receive commands and write data and
return responses tagged with the slice's tracker index. This note gives every
port and register, the rules a neighbour must keep, and the outcome wherever
two requests meet on one line or one resource.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 1.25 ns in functional mode, 10 ns in scan shift
   * - ``core_rst_n``
     - in
     - Core domain reset, active low, asynchronous at the pin
   * - ``reg_clk``
     - in
     - Register port clock, 10 ns, asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - in
     - Register domain reset, active low, asynchronous at the pin

Both edges of each reset are synchronized in the reset's own domain by a
two-stage synchronizer, and every flop takes the synchronized reset
synchronously. In the core domain one more register stage copies the reset to
each slice and each group of spine flops, because of its fanout. The internal
core reset is therefore asserted on the fourth rising edge of ``core_clk``
after the pin falls, and released on the fourth rising edge after the pin
rises. The internal register reset follows its pin on the third rising edge
of ``reg_clk``. ``core_rst_n`` must be held low for at least
four ``core_clk`` cycles and ``reg_rst_n`` for at least four ``reg_clk``
cycles. In scan test (``test_mode`` high) each pin bypasses its synchronizer
and the copies. The spine's flops and the slices' port valids and readies
then take the reset at the first edge that samples the pin, and the slices'
other flops one edge later. The readies that are high outside reset are first
sampled high at the second edge after the pin rises.

Cluster ports
-------------

The block has eight cluster port groups, ``cl0_`` to ``cl7_``. Clusters 0 to 3
enter on the west edge and 4 to 7 on the east edge. Every channel is
valid/ready. A transfer happens on each rising edge of ``core_clk`` at which
both valid and ready are high.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Description
   * - ``cl<c>_cmd_valid``
     - 1
     - in
     - Command valid
   * - ``cl<c>_cmd_ready``
     - 1
     - out
     - Command accepted
   * - ``cl<c>_cmd_data``
     - 64
     - in
     - Command word (below)
   * - ``cl<c>_wp_valid``
     - 1
     - out
     - Write pull valid
   * - ``cl<c>_wp_ready``
     - 1
     - in
     - Write pull accepted
   * - ``cl<c>_wp_tag``
     - 6
     - out
     - Cluster tag of the write whose data is pulled
   * - ``cl<c>_wr_valid``
     - 1
     - in
     - Write data valid
   * - ``cl<c>_wr_ready``
     - 1
     - out
     - Write data accepted; low only in reset
   * - ``cl<c>_wr_data``
     - 128
     - in
     - Write data beat
   * - ``cl<c>_wr_last``
     - 1
     - in
     - Last beat of the pulled write
   * - ``cl<c>_rd_valid``
     - 1
     - out
     - Read data or completion valid
   * - ``cl<c>_rd_ready``
     - 1
     - in
     - Read channel accepted
   * - ``cl<c>_rd_data``
     - 128
     - out
     - Read data beat; zero in a write completion
   * - ``cl<c>_rd_tag``
     - 6
     - out
     - Cluster tag of the transaction
   * - ``cl<c>_rd_last``
     - 1
     - out
     - Last beat of a read, and set in every write completion
   * - ``cl<c>_rd_resp``
     - 2
     - out
     - Response code from the target, passed unchanged

Target ports
------------

The block has eight target port groups, ``tg0_`` to ``tg7_``. Slice t serves
target t. Targets 0 to 3 sit on the north edge and 4 to 7 on the south edge.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Description
   * - ``tg<t>_cmd_valid``
     - 1
     - out
     - Command valid
   * - ``tg<t>_cmd_ready``
     - 1
     - in
     - Command accepted
   * - ``tg<t>_cmd_data``
     - 64
     - out
     - Command word as the cluster sent it
   * - ``tg<t>_cmd_tag``
     - 5
     - out
     - Tracker index of the transaction
   * - ``tg<t>_wr_valid``
     - 1
     - out
     - Write data valid
   * - ``tg<t>_wr_ready``
     - 1
     - in
     - Write data accepted
   * - ``tg<t>_wr_data``
     - 128
     - out
     - Write data beat
   * - ``tg<t>_wr_tag``
     - 5
     - out
     - Tracker index of the write
   * - ``tg<t>_wr_last``
     - 1
     - out
     - Last beat of the write
   * - ``tg<t>_rd_valid``
     - 1
     - in
     - Response valid
   * - ``tg<t>_rd_ready``
     - 1
     - out
     - Response accepted; low only in reset
   * - ``tg<t>_rd_data``
     - 128
     - in
     - Read data beat; ignored in a write completion
   * - ``tg<t>_rd_tag``
     - 5
     - in
     - Tracker index from the command
   * - ``tg<t>_rd_last``
     - 1
     - in
     - Last beat of a read, and set in every write completion
   * - ``tg<t>_rd_resp``
     - 2
     - in
     - Response code, passed to the cluster unchanged

Register port and scan
----------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Description
   * - ``rp_req``
     - 1
     - in
     - Access request, on ``reg_clk``
   * - ``rp_ack``
     - 1
     - out
     - Access done
   * - ``rp_write``
     - 1
     - in
     - Write (1) or read (0)
   * - ``rp_addr``
     - 6
     - in
     - Register word address
   * - ``rp_wdata``
     - 32
     - in
     - Write data
   * - ``rp_rdata``
     - 32
     - out
     - Read data, valid while ``rp_ack`` is high
   * - ``scan_en``
     - 1
     - in
     - Scan shift enable
   * - ``test_mode``
     - 1
     - in
     - Scan test mode; resets follow their pins
   * - ``scan_in``
     - 31
     - in
     - Scan chain inputs
   * - ``scan_out``
     - 31
     - out
     - Scan chain outputs

Chains 3t to 3t+2 run through slice t. Chains 24 to 29 run through the
spine's ``core_clk`` flops and chain 30 through its ``reg_clk`` flops. The
register port, the resets, ``reg_clk`` and the scan ports sit on the west
edge.

Command word
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - Write (1) or read (0)
   * - 62:60
     - Target
   * - 59:57
     - Beats minus one
   * - 56:51
     - Cluster tag
   * - 50:40
     - Attributes, passed to the target unchanged
   * - 39:0
     - Byte address

A burst of up to eight 128-bit beats wraps inside its 128-byte line, so the
line address (bits 39:7) names every byte that a transaction touches. Two
transactions conflict when they have the same line address at the same target
and at least one of them is a write.

Transactions
------------

Read
   The cluster sends the command. The slice of the target forwards it on
   ``tg<t>_cmd_`` with its tracker index. The target returns beats plus one
   on ``tg<t>_rd_``, in order, with ``last`` on the final beat. The cluster
   receives the same number of beats on ``cl<c>_rd_``, contiguously, with its
   own tag and ``last`` on the final beat.

Write
   The cluster sends the command. Once the slice has a tracker entry and
   write buffer space, it pulls the data: ``cl<c>_wp_`` carries the write's
   cluster tag, and the cluster answers on ``cl<c>_wr_`` with the write's beats
   in order, ending with ``last``. When all beats are in the slice's write
   buffer, the command goes out on ``tg<t>_cmd_`` and the beats follow on
   ``tg<t>_wr_``. The first beat never transfers before the command. The target answers with one completion on ``tg<t>_rd_``
   (``last`` set, data ignored). The cluster receives one completion on
   ``cl<c>_rd_`` with its tag, ``last`` set and zero data.

Cluster tags are the cluster's own business. The block returns each tag
unchanged and never compares two of them, so a cluster that reuses a tag
while it is still open gets both responses, in an order that this note does
not fix.

Rules for neighbours
--------------------

Clusters and targets are on-chip neighbours on the same ``core_clk`` and
``core_rst_n``. On every channel, in both directions, a valid once raised stays
high with its data unchanged until the transfer. The block relies on these
rules:

* A cluster answers write pulls in the order it received them, each with
  exactly beats plus one beats and ``last`` on the final one.
* A cluster's answer to a pull and its acceptance of read data are not
  conditioned on anything else the block does, and come within a bounded
  time. Every slice shares them.
* A target sends each read's beats with no other read's beats between them.
  A write completion may arrive between two beats of one read.
* A target returns the tag it was given, once for each command, and only
  after the command transfer.
* A target sends a write's completion only after the write's last beat has
  transferred on ``tg<t>_wr_``.
* A target accepts write data in the order of its write commands, and
  ``tg<t>_wr_`` carries the beats of the oldest write command whose data is
  not yet sent.
* Clusters and targets are reset by ``core_rst_n`` like the block. When the
  block's internal core reset is asserted, every transaction open at a
  cluster or target port is dropped on both sides, and no response or write
  data of it may follow the reset.

Responses reach a cluster in this form: the beats of one read with no other
beat between them, and write completions as single beats between reads.

Between transfers, the block holds each payload output (``cl<c>_wp_tag``, the
``cl<c>_rd_`` data, tag, last and response, and the ``tg<t>_cmd_`` and
``tg<t>_wr_`` fields) at the value of its last transfer or at its reset value.
A payload output changes only while its valid is high, which keeps idle
channels from toggling.

Ordering
--------

Order is kept per 128-byte line and per target.

* Commands from one cluster to one line reach the target in the cluster's
  order, and each completes before the next one that conflicts with it is
  sent to the target.
* Conflicting commands from different clusters reach the target in the order
  in which the slice picked them. The slice picks among its clusters by
  round-robin, so between clusters that order is free.
* A read that follows a write to its line returns that write's data or the
  data of a later write.
* Commands to different lines may pass each other. A read to line B may reach
  the target before an earlier write of the same cluster to line A, because
  the write waits for its pulled data.
* Two reads to one line from different clusters may be open at the target
  at once.

Register map
------------

Registers are 32 bits wide and addressed by word. Unused bits and unused
addresses read zero, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - read
     - 0x5842_0001
     - Block identification and revision
   * - 0x01
     - ``STATUS``
     - read
     - 0x0000_0000
     - Bits 7:0, slice t busy. Bit 8, spine busy (any port stage, arbiter
       request, return buffer or pull queue holds something)
   * - 0x02
     - ``PRIORITY``
     - read and write
     - 0x0000_0000
     - Bits 2c+1:2c, priority level of cluster c (3 is the highest)
   * - 0x08 + c
     - ``CREDIT_LIMIT<c>``
     - read and write
     - 0x0000_0010
     - Bits 4:0, most commands of cluster c granted and not yet issued from
       one target queue. Bits 31:5 of a write are ignored, and a value of
       bits 4:0 above 16 is stored as 16

A ``PRIORITY`` write takes effect on the grant two cycles after the core
domain performs it. A ``CREDIT_LIMIT`` write takes effect on the grant two
cycles after it is performed. Lowering a limit below a cluster's count holds
its grants to that target until the count drains below the new limit.
Raising a limit releases waiting commands without any other event. Limit 0
stops the cluster's grants to every target.

Register port handshake
-----------------------

The port uses a four-phase request and acknowledge on ``reg_clk``:

#. The master drives ``rp_write``, ``rp_addr`` and ``rp_wdata`` and then
   raises ``rp_req``. It holds all four until ``rp_ack`` rises.
#. The block registers ``rp_write``, ``rp_addr`` and ``rp_wdata`` on
   ``reg_clk`` with ``rp_req``, takes those copies into core-domain registers
   in the core cycle in which the synchronized request first reads high,
   performs the access from them in the next cycle, and raises ``rp_ack``.
   For a read, ``rp_rdata`` is valid from the edge at which ``rp_ack`` rises
   until ``rp_ack`` falls.
#. The master lowers ``rp_req``. The block then lowers ``rp_ack``, and the
   master may start the next access once ``rp_ack`` is low.

An access takes about four ``reg_clk`` cycles. ``rp_rdata`` is zero while
``rp_ack`` is low. A request gets at most one acknowledge: exactly one when
a core reset comes in mid-access, and none when a register reset cuts it
(see Resets of one domain).

Resets of one domain
--------------------

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``core_rst_n`` alone, in mid-traffic
     - Every core flop returns to its reset value: queues, trackers,
       buffers, credit counts, arbiter pointers and registers (priorities 0,
       limits 16). Every open transaction is dropped. While the internal core
       reset is asserted every ready and every valid at a cluster or target
       port is low, and ``rp_ack`` rises only for an access that the core
       performed before the reset (next row). The register domain keeps its
       state
   * - Register access during core reset
     - An access that the core performed before the internal reset was
       asserted keeps its acknowledge and read data through the reset.
       ``rp_ack`` rises, or stays high, with that access's data and falls
       after ``rp_req`` falls, as without a reset. Any other access is not
       performed and not acknowledged while the core reset is asserted. If
       ``rp_req`` is still high when it ends, the access is performed then,
       once, on the reset register values, and acknowledged
   * - ``reg_rst_n`` alone
     - The register port side returns to idle: ``rp_ack`` and ``rp_rdata``
       are low. Core registers and all traffic are unaffected. An access that
       the core had already performed stays performed. An access whose
       request was registered before the reset is performed once if the core
       is out of reset, and its acknowledge raises no ``rp_ack`` after the
       reset
   * - Register access during register reset
     - Ignored. The master must raise ``rp_req`` again after the reset ends
   * - First cycle after core reset ends
     - Every cluster and target ready that is high only outside reset
       (``cl<c>_cmd_ready``, ``cl<c>_wr_ready``, ``tg<t>_rd_ready``) is high
       on the first rising edge after the internal reset is released, and a
       command transferred at that edge is served normally
   * - First cycle after register reset ends
     - A request that ``reg_clk`` samples at the fourth edge after
       ``reg_rst_n`` rises, or later, is served normally

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two clusters read one line
     - Both reads may be open at the target at once. Each cluster gets the
       data of that line as the target returns it
   * - Two clusters write one line
     - The slice's pick order decides. The second write is held until the
       first has completed at the target
   * - Read and write to one line, different clusters
     - Pick order decides. A command picked later is held until the earlier
       conflicting one completes. A read picked after a held write to its
       line waits behind that write
   * - Held commands to one line
     - They issue in the order of their first pick. Reads next to each other
       in that order may reach the target together and in any order among
       themselves. A held command waits only for transactions picked
       before it, so a write behind a stream of reads to its line waits for
       at most the reads already open when it was picked
   * - Several clusters to one target
     - Commands are granted one a cycle on the command bus and picked in the
       slice among clusters whose head is not held, by one round-robin turn
       for reads and one for writes, which alternate. A head is picked only
       when a tracker entry and a buffer slot of its kind remain free, so every
       cluster gets its turn when the tracker is full
   * - Several slices pulling from one cluster
     - The cluster's pull arbiter chooses round-robin among the slices and
       sends one pull at a time; bursts follow in pull order
   * - Several slices returning to one cluster
     - The cluster's return arbiter chooses round-robin among the slices and
       holds its choice for a whole read
   * - Priority write under traffic
     - Takes effect on grants two cycles after it is performed. Every
       sixteenth grant ignores priority and serves the next requesting
       cluster by its own round-robin pointer, so every cluster is served
       within 16 x 8 grants
   * - Credit limit write under traffic
     - As in the register map. No command is lost or duplicated
