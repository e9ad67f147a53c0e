Poulton-XBAR specification
==========================

Poulton-XBAR is the command and data crossbar between the eight engine
clusters and the eight shared targets (packet-buffer channels, lookup memories
and coprocessors) of one packet-engine array. A chip holds four copies. We
build it in ASAP7 at 800 MHz (1.25 ns) on the foundry's yield-approved cell
list, as eight copies of one hardened target slice (``xbar_slice``) around a
spine that is the top's own logic (``xbar``).

Transactions are split. A cluster sends a 64-bit command on a shared command
bus, which grants one command per cycle by mixed priority and round-robin
within per-cluster credits. The slice of the addressed target queues the
command, orders it against other commands to the same 128-byte line, and
sends it to the target. For a write the slice first pulls the data from the
cluster's write bus. Read data and write completions come back through the
slice to the spine's return crossbar, which drives each cluster's read port.
The split-transaction scheme and the distributed arbitration follow *A
Parallel Low Latency Bus on Chip for Packet Processing MPSoC* (sections 2.1
and 2.3), which has a shared command bus with a mixed priority and round-robin
arbiter, command queues at the targets and round-robin arbiters on the data
side.

The ports, the command word, the registers and the outcome wherever two
requests meet are specified in the interface note (``doc/interface.rst``), and
the slice's ports and the rules between spine and slice in the integration
note (``doc/integration.rst``). This note gives the design behind them, its
pipelines, its physical plan and the derivation of its sizes.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - Clocks
     - Modes
   * - Target slice, hardened
     - ``xbar_slice``
     - 8
     - ``core_clk``
     - ``func``, ``shift``
   * - Top with the spine's own logic
     - ``xbar``
     - 1
     - ``core_clk``, ``reg_clk``
     - ``func``, ``shift``

- ``core_clk`` runs at 1.25 ns in ``func``. ``reg_clk`` runs at 10 ns and is
  asynchronous to ``core_clk``. In ``shift`` both run at 10 ns with
  ``scan_en`` and ``test_mode`` high.
- Slice t serves target t. Slices 0 to 3 form the north row from west to
  east, slices 4 to 7 the south row.
- The slice has one sizing parameter, ``TRACKER_DEPTH``, legal from 20 to 32.
  It was planned at 32 and is set to 20 after the first synthesis (see
  Tracker and buffers). It is never overridden at instantiation.

Units
-----

.. list-table:: Spine
   :header-rows: 1

   * - Unit
     - Job
     - Place
   * - Cluster port stages
     - Register every cluster port, with a two-entry buffer behind each ready
     - West end (clusters 0 to 3), east end (4 to 7)
   * - Command arbiter
     - One request register per cluster, grant, command bus register
     - Centre
   * - Credit counters
     - 64 counts of 5 bits and 64 registered eligibility bits
     - Centre
   * - Pull queues
     - Two entries per slice for its pull pulses
     - At each slice's tap
   * - Write-pull arbiters
     - One per cluster, round-robin among the slices, owner list per bus
     - Cluster's end
   * - Write-bus broadcast
     - Each cluster's write bus, registered at the port, to all eight slices
     - Along the spine
   * - Return crossbar
     - Two-entry buffer per slice at each end, round-robin arbiter per cluster
     - Both ends
   * - Register block and port crossing
     - Priorities, credit limits, identification and status, reached from
       ``reg_clk``
     - West end
   * - Reset synchronizers and distribution
     - One synchronizer per domain, registered copies of the core reset
     - West end

.. list-table:: Target slice
   :header-rows: 1

   * - Unit
     - Job
     - Memory
   * - Command input
     - Takes the bus command when ``bus_valid`` is set
     - Flops
   * - Command queue
     - 16 commands per cluster in eight circular regions, one head register
       per cluster, round-robin pick
     - One ``fakeregfile_128x64``
   * - Line check
     - Compares the picked command with the tracker and with older held
       heads, keeps the hold order
     - Flops
   * - Tracker
     - ``TRACKER_DEPTH`` open transactions, target command port, tag map
     - Flops
   * - Write path
     - Pull requests, 8:1 column mux of the write buses, 64-beat write
       buffer, target write port
     - Two ``fakeregfile_64x64`` side by side
   * - Read path
     - Target response port, 128-beat read buffer, write completions
     - Two ``fakeregfile_128x64`` side by side
   * - Return stream
     - One stream of read beats and completions towards the spine
     - Flops
   * - Credit return and busy
     - One credit pulse per command that leaves the queue, busy flag, root
       clock gate
     - Flops

Pipelines
---------

Edge n is the rising edge of ``core_clk`` at which the named register loads.
Edge 0 is the edge at which the neighbour launches its valid. The bench counts
from the edge at which a valid is first sampled high to the edge at which the
result is first sampled high, which gives the same number of cycles.

Command path, uncontended and from idle:

.. list-table::
   :header-rows: 1

   * - Edge
     - Place
     - Register
   * - 0
     - Cluster
     - ``cl<c>_cmd_valid`` launched
   * - 1
     - Spine end
     - Cluster command port
   * - 2
     - Spine centre
     - Arbiter request register
   * - 3
     - Spine centre
     - Command bus register, credit count, round-robin pointer
   * - 4
     - Slice, spine edge
     - Command input register. The root clock gate was opened by ``bus_valid``
   * - 5
     - Slice
     - Pick register, loaded straight from the command input (queue bypassed)
   * - 6
     - Slice, target edge
     - Tracker entry and ``tg<t>_cmd_``

The limit is 8 cycles, so two cycles are spare.

Read data, uncontended:

.. list-table::
   :header-rows: 1

   * - Edge
     - Place
     - Register
   * - 0
     - Target
     - ``tg<t>_rd_valid`` launched
   * - 1
     - Slice, target edge
     - Response input register
   * - 2
     - Slice, spine edge
     - Return stream register, read buffer bypassed
   * - 3
     - Spine end
     - Return buffer of that slice
   * - 4
     - Spine end
     - Cluster read register, ``cl<c>_rd_``

The limit is 6 cycles, so two cycles are spare.

Write path from idle, counted from the allocation of a write at edge 6. Write
data has no latency target, and this table is the plan's order of registers
(planned):

.. list-table::
   :header-rows: 1

   * - Edge
     - Place
     - Register
   * - 6
     - Slice
     - Tracker entry, write enters the pull list
   * - 7
     - Slice
     - ``pull_valid`` pulse
   * - 8
     - Spine centre
     - Pull queue of the slice
   * - 9
     - Spine end
     - ``cl<c>_wp_`` register, pull sampled by the cluster at edge 10
   * - 12
     - Spine end
     - Cluster write port, first beat (cluster answers 2 cycles after the
       pull)
   * - 13
     - Spine
     - Broadcast repeater, if placed
   * - 14
     - Slice
     - Column-mux beat register
   * - 15 to 22
     - Slice
     - Write buffer, one beat per cycle
   * - 23
     - Slice, target edge
     - ``tg<t>_cmd_`` for the write
   * - 24 and on
     - Slice, target edge
     - ``tg<t>_wr_`` beats, read from the write buffer one cycle ahead

Target slice
------------

Command input and queue
~~~~~~~~~~~~~~~~~~~~~~~

The command input register loads the bus command (``bus_data``,
``bus_cluster``) at every edge at which ``bus_valid`` is high. Every cluster has a head
register (valid and the 64-bit command) and a circular region of 16 entries in
the queue memory at addresses 16c to 16c+15, with its own write and read
pointers. A command goes straight to the head when the head and the region
are empty, and into the region otherwise. When a head is consumed and its
region holds commands, the next one is read, and the memory's read data loads
the head a cycle later. The memory takes at most one write and one read per
cycle.

The spine grants a command only within the cluster's credit for this slice,
and the credit never exceeds 16, so a region never overflows. The slice takes
every command it is sent.

Pick
~~~~

The pick register loads one command per cycle. Reads and writes have their
own round-robin pointers. Among the candidate heads, the read turn picks the
next reading cluster after its pointer and the write turn the next writing
cluster after its own, and the two turns alternate when both have a
candidate. A head is a candidate when all of these hold:

- it is valid, or the bus command of this cycle lands in it (the bypass),
- it is not held, or it is held with an empty wait mask,
- its cluster is not the one in the pick register,
- a tracker entry stays free, and a buffer slot of its kind (one of 16 read
  slots or one of 8 write slots, 8 beats each), after the command in the pick
  register has taken its own.

The last condition comes from the pipeline model. Without it a head that finds
no free entry loses its turn, and a cluster can wait without bound while
others take every entry as it frees. The free counts are kept in registers,
so the condition adds only a compare per head to the pick. The check then
always finds the entry and slot it needs.

The separate turns come from a directed flood test of the slice. With one
pointer shared by reads and writes, writes picked while the read buffer is
full leave the pointer on the writing cluster, and every freed read slot then
goes to the lowest-numbered reader, so a reader further on waits without
bound. With a pointer for each kind, a waiting head is reached within seven
other picks of its own kind.

Line check and held commands
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The check and the allocation happen in one cycle on the pick register. Two
commands conflict when they have the same line address (bits 39:7) and at
least one is a write. The picked command is compared with:

- every valid tracker entry that still holds its line,
- every held head that was first held before it. A fresh pick is younger than
  every held head.

Because the check and the allocation are one stage, the entry written in a
cycle is already in the tracker when the next pick is checked, and no bypass
is needed.

On a conflict the head is held. Its wait mask records the conflicting tracker
entries and older held heads. A head that was not held before gets the
youngest age. An 8 by 8 age matrix keeps the order of first hold, and a held
head keeps its age when it is checked again. Without a conflict the command is
allocated. It writes a tracker entry (command, cluster, slot, state), consumes
the head, pulses ``credit_valid`` with its cluster, clears its held state and
clears its bit in the wait masks of other heads.

A wait-mask bit for a tracker entry clears when that entry stops holding its
line. The clear also applies to a mask written in the same cycle, so an entry
that releases its line in the cycle of a check never stays in the new mask.
The pipeline model found that case (see below). A bit for a head clears when
that head is allocated. Its waiting heads are then picked and checked again,
which moves their wait onto its new tracker entry.

With these rules a held write waits only for transactions picked before it, so
a stream of later reads to its line cannot starve it, and two held heads never
wait for each other because each waits only for older ones. Held commands to
one line issue in the order of their first hold, and reads next to each other
in that order may reach the target together and in any order among themselves.

Tracker
~~~~~~~

The tracker has ``TRACKER_DEPTH`` entries, and ``tg<t>_cmd_tag`` is the entry
index. A read holds its line until its last beat reaches the slice and frees
its entry then. A write holds its line until the target's completion arrives,
and frees its entry when that completion enters the return stream's output
register or its skid, so a completion needs no storage of its own.

A new read loads ``tg<t>_cmd_`` at edge 6 when the port is free and nothing is
pending. Otherwise it is pending. A write becomes pending when all its beats
are in the write buffer. Pending reads leave in the order in which they were
allocated and pending writes in the order in which their data completed, and
the port alternates between the two lists when both have commands. Only a
command taken from a list passes the turn, and a read sent straight to the
free port leaves it where it is. The message model showed that a free choice
among pending reads lets the second of two reads of one cluster to one line
reach the target first.

Write path
~~~~~~~~~~

Writes stay in one list in allocation order, which is also the order of pulls,
of data arrival, of write commands at the target and of write data. A pull is
sent as a one-cycle ``pull_valid`` pulse with the cluster and the write's
cluster tag when fewer than two pulls are open and the open pull, if any,
names the same cluster. A slice therefore owns at most one write bus at a
time, and that cluster's pull arbiter puts the two bursts in sequence.

Beats arrive on the owned bus. A registered one-hot cluster select drives the
8:1 column mux, the beat is registered, and it is written to the write buffer
at slot 8p + beat, low 64 bits in one 64x64 macro and high 64 bits in the
other. The beat with ``last`` closes the pull and makes the write pending.
``tg<t>_wr_`` streams each write's beats in the order of the write commands
on ``tg<t>_cmd_``, read from the buffer one cycle ahead and held under
``tg<t>_wr_ready``. The slot frees when its last beat has been read from the
buffer into the output stage, which holds up to three beats (buffer output,
skid register and port register).

Read path
~~~~~~~~~

``tg<t>_rd_ready`` is a flop that is high whenever the slice is out of reset,
because every read reserved its 8 read-buffer beats at allocation. The
response input register loads every beat. A read beat is written to the read
buffer at slot 8s + beat, or goes straight to the return stream register when
the stream is idle and no earlier job waits. The response code of each beat is
kept in flops. A completion (a response whose tag names a write) releases the
write's line and queues a completion job.

Return stream
~~~~~~~~~~~~~

The stream serves jobs in arrival order. A read job is queued when its first
beat arrives, and a completion job when it arrives. The job at the head is
served to its end:

- a read's beats go out one after another, and the stream waits for a beat
  that has not yet arrived rather than start another job,
- a completion goes out as one beat with ``last`` set and zero data.

A beat transfers when ``ret_valid`` is high and the ``ret_ready`` bit of the
end that serves ``ret_cluster`` is high. A read's slot frees when its last
beat has left the buffer for the stream's output stage, which holds up to
three beats (buffer output, skid register and stream register). The beats of
one read are therefore contiguous on the stream and a completion lies between
reads, which the return crossbar relies on.
Targets send each read's beats contiguously, and a completion may arrive
between two beats of one read.

Busy and credit return
~~~~~~~~~~~~~~~~~~~~~~

``busy`` is a register that is high while the slice holds anything: the input
register, a head or queued command, the pick register, a tracker entry, an
open pull, write or read buffer contents, a return job, a port register or a
credit pulse. ``credit_valid`` and ``credit_cluster`` are one register, pulsed
once for every allocation.

Spine
-----

Cluster port stages
~~~~~~~~~~~~~~~~~~~

Every cluster port is registered in a port stage at the cluster's end of the
spine, and every ready is backed by a two-entry buffer so that it comes from a
flop on both sides.

- ``cl<c>_cmd_``: the command and its valid load the port register, with a
  two-entry buffer behind the registered ``cl<c>_cmd_ready``.
- ``cl<c>_wr_``: data, valid and last are registered. ``cl<c>_wr_ready`` is a
  flop that is high outside reset, because a slice takes every beat of a
  burst that it pulled.
- ``cl<c>_wp_``: the pull valid and tag are a register.
- ``cl<c>_rd_``: the cluster read register, with a two-entry buffer behind
  ``cl<c>_rd_ready``.

Command arbiter
~~~~~~~~~~~~~~~

Each cluster's port stage feeds one request register at the centre. A request
is eligible when the eligibility bit of its cluster and target is set. Among
eligible requests the arbiter takes the highest priority level (``PRIORITY``,
two bits per cluster, 3 highest) and then round-robin within that level, from
one normal pointer that serves every level. This
is the parallel priority resolution of *Bus Arbiter Streamlines
Multiprocessor Design* (Priority Resolving Techniques), with rotation inside a
level.

Every sixteenth grant ignores priority and takes the next eligible request
after its own round-robin pointer, which only these grants move. Grants are
counted from reset, so grants 16, 32, 48 and so on are the sixteenth grants,
and they leave the normal pointer where it is. With the
normal pointer shared, a high-priority cluster that is always eligible would
move the pointer to itself at every normal grant, and every sixteenth grant
would go to the same low-priority cluster while a third one waited forever. A
requesting, eligible cluster is therefore granted within 8 sixteenth grants,
which is at most 16 x 8 = 128 grants.

The grant, the pointer update and the count update close in one cycle. The
grant loads the command bus register: the 64-bit command, the cluster index
and one valid bit per slice. Each slice's ``bus_valid`` pin is driven from its
own valid flop through buffers only, because it enables the slice's root
clock gate.

Credits and eligibility
~~~~~~~~~~~~~~~~~~~~~~~

A count of 5 bits per cluster and target (64 counts) holds the commands
granted and not yet issued from the slice's queue. It rises by one on a grant
and falls by one on the slice's ``credit_valid`` for that cluster. Each
eligibility bit is a register, recomputed in every cycle as the next count
below the cluster's limit (``CREDIT_LIMIT<c>``, 0 to 16). To keep the grant
loop short, the compare is made in advance for count minus one, count and
count plus one, so the grant drives only the final select.

Because the bit is recomputed in every cycle from the current limit, a limit
written under traffic takes effect on the grant two cycles after the write is
performed, a raised limit releases waiting commands with no other event, and
a lowered limit only holds grants until the count drains below it.

Write pulls and write-bus broadcast
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice's pull pulses enter a two-entry queue at the slice's tap, which
never refuses one because a slice has at most two pulls open. Each cluster has
a write-pull arbiter at its end. It chooses round-robin among the slices whose
queue head names the cluster, sends one pull at a time on ``cl<c>_wp_``, and
appends the slice index to an owner list of two entries. Each beat on the
cluster's write bus belongs to the slice at the head of the owner list, which
is removed with the beat that carries ``last``.

The bus (128 data bits and last) is registered at the port and driven along
the spine to all eight slices with its owner. Bit c of slice t's
``wbus_valid`` is the beat's valid when the owner is t. A repeater register
may be placed on the broadcast, since write data has no latency target, and it
must carry the owner with the data.

Return crossbar
~~~~~~~~~~~~~~~

Each slice's return stream is copied to both ends. Each end has a two-entry
buffer per slice that takes the beats whose cluster belongs to that end. Its
ready is a register computed from the next occupancy, so it is exact and no
beat is lost, and it returns to the slice as its ``ret_ready`` bit for that
end. Each cluster has a round-robin arbiter over the eight buffers whose head
beat is for it. The arbiter holds its choice until the beat with ``last``
passes and loads the cluster read register.

The crossbar is free of deadlock only because a slice's stream never
interleaves two reads. If two reads for clusters a and b were interleaved,
slice X's buffer could hold a beat for b behind one for a, while a's arbiter
held slice Y whose buffer head was for b, and neither burst could finish. The
slice's return stream rules and the neighbour rule that targets do not
interleave reads together remove that case.

Register block and port crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers (``ID``, ``STATUS``, ``PRIORITY`` and ``CREDIT_LIMIT<c>``, see
the interface note) sit in the core domain at the west end with their own
clock gate. ``STATUS`` reads the slices' ``busy`` flags and the spine's own
busy (any port stage buffer, request register, bus register, pull queue, owner
list or return buffer holds something).

The register port uses a four-phase request and acknowledge. ``rp_req`` is
registered in the ``reg_clk`` domain and synchronized into ``core_clk`` with
two flops. ``rp_write``, ``rp_addr`` and ``rp_wdata`` are registered on
``reg_clk`` at the same edge as the request and held while it is high. In
the cycle in which the synchronized request first reads high with the core
out of reset, a clock gate opened by that edge alone loads those copies
into core registers. The core performs the access from them in the next
cycle, holds read data in a
core register and raises the acknowledge. That flop is synchronized back into
``reg_clk``, where ``rp_ack`` and ``rp_rdata`` are flops. ``rp_rdata`` loads
when ``rp_ack`` rises and is zero while ``rp_ack`` is low.

A reset of one domain must neither cut short nor repeat a level that the
other domain samples. An access that the core has performed keeps its
acknowledge and read data through a core reset until the synchronized request
falls, so the acknowledge is not cut to a pulse and the raised request is not
performed a second time. A register reset lowers the registered request at
once, and the core's acknowledge of that access can still be in the
synchronizer when the next request is registered. ``rp_ack`` therefore rises
only after the synchronized acknowledge has read low during the registered
request. This relies on the core lowering its acknowledge within four
``core_clk`` cycles of the request falling, well inside one ``reg_clk``
cycle.
Address and write data cross as ``reg_clk`` registers without
synchronizers, because the handshake holds them stable for the whole
access, and only registers whose clock gate follows from the synchronizer
take them. These and the read data are the only
qualified crossings besides the resets.

Resets
------

Each domain has its own active-low reset pin. Both edges are synchronized in
the reset's own domain, by a two-flop synchronizer behind one wrapper
(``xbar_reset_sync``), and every flop takes the synchronized reset
synchronously. No ASAP7 scan flop has a reset pin. A synchronized assertion
also makes the reset an ordinary timed path, whereas an asynchronous assertion
into synchronous-reset logic could reach part of a register group a cycle
before the rest and corrupt a held command. In scan test
(``test_mode`` high) the pin drives the internal reset directly.

.. list-table::
   :header-rows: 1

   * - Domain
     - Path from the pin
     - Flops take reset
     - What the reset does
   * - ``core_clk``
     - Synchronizer, then one registered copy per slice and per spine group
       (west, east, centre)
     - From the fourth ``core_clk`` edge after the pin falls. The fourth edge
       after the pin rises is the first at which they load other values. In
       each slice the units behind the port valids and readies take one more
       local copy and act one edge later
     - Queues, trackers, buffers, pulls, return jobs, credit counts, arbiter
       pointers, port stages and registers (priorities 0, limits 16) return
       to their reset values, and every open transaction is dropped. The
       register domain keeps its state
   * - ``reg_clk``
     - Synchronizer
     - From the third ``reg_clk`` edge after the pin falls. The third edge
       after the pin rises is the first at which they load other values
     - The register port side returns to idle (``rp_ack`` and ``rp_rdata``
       low). Core registers and all traffic are unaffected

The copies of the core reset have equal depth, so the slices' ports and the
spine leave reset on the same edge. No port accepts a transfer while the logic
behind it is in reset:

- every cluster and target valid and ready is a flop that resets low, so they
  are low from the fourth edge after the pin falls, and the readies that are
  high outside reset (``cl<c>_cmd_ready``, ``cl<c>_wr_ready``,
  ``tg<t>_rd_ready``) are first sampled high at the fifth edge after the pin
  rises,
- the core performs no register access while it is in reset, keeps the
  acknowledge of one performed before the reset until the request falls, and
  performs a request that is still raised when the reset ends, once, on the
  reset values,
- the register side ignores a request while it is in reset.

A core reset alone drops transactions at both sides of every port. Clusters
and targets are reset with the block and drop their open transactions, so no
old response or write data can be taken for a new transaction. The outcome
of each reset alone, seen at the ports, is in the interface note.

Clock gating
------------

Clock gates sit behind one wrapper (``xbar_clock_gate``) around the ICG cell,
with SE driven by ``scan_en`` so that every gated clock runs during shift.

- Each slice has a root gate at its clock entry. Its enable is ``bus_valid``
  OR a flop on the ungated clock that holds the next busy state or reset.
  Between the ``bus_valid`` pin and the gate lie only the pin's port buffer
  and that OR gate. Every other
  slice flop and the five macros run on the gated clock. The valid launched
  at edge 3 opens the gate for edge 4, so waking costs no cycle. The enable
  meets a clock that has not passed the slice's own tree, which is why
  ``bus_valid`` has its own input budget below.
- A slice wakes only on ``bus_valid``. Responses and write beats come only for
  open transactions, which keep the slice busy.
- In the spine each cluster port stage, each return buffer group, the centre
  (arbiter, counters and pull queues) and the register block has its own
  gate, enabled from its registered state and the incoming valids. Finer gates
  per register group are left to synthesis.
- Only handshake, synchronizer and gate-enable flops run free.

The requirements ask for at least 95% of flops behind a clock gate and for
idle standard-cell power of at most 15% of full-load power, both measured on
the bench's idle stretch after the workload.

Scan
----

Every flop becomes an SDFH scan flop after synthesis. SDFH has only QN, so
every flop in a chain inverts the shifted data, and the scan shift simulation
expects the pattern inverted when a chain has an odd length. A chain never
mixes clocks and holds at most 2,000 flops. Every chain has its own top port
on the west edge, and the scan ports are declared in the RTL.

.. list-table::
   :header-rows: 1

   * - Chains
     - Where
     - Clock
     - Flops (planned)
   * - 3t to 3t+2
     - Slice t, three chains
     - ``core_clk``
     - 4,555 per slice after synthesis, about 1,520 per chain
   * - 24 to 29
     - Spine
     - ``core_clk``
     - About 9,500, about 1,590 per chain
   * - 30
     - Spine register crossing
     - ``reg_clk``
     - About 50

Floorplan and clocking
----------------------

Slice
~~~~~

The slice is about 126 um by 63 um (planned, derived below), with its long
edge against the spine. In the slice's own frame the spine edge is south.

- The spine edge carries every cluster-side pin, about 1,300 on M3 and M5.
  The 1,024 write-bus data pins lie under the write path, the command bus and
  the clock pin in the middle, and the return stream under the read path.
- The target edge carries about 350 target pins above the units that use
  them.
- From west to east: the command input, the queue macro and the tracker, then
  the write pair, then the read pair. Each pair stands upright in the middle
  band with its pins facing a shared channel of data registers, so data runs
  straight from one edge to the other.
- The grid has M1 and M2 rails, M5 straps across the macros (whose supply pins
  are on M4) and M6 straps, which are the slice's supply pins. Signals route
  on M2 to M6.

Top
~~~

- Two rows of four slices with plain channels of 8 um. The north row is
  placed R0 and the south row MX, so every spine edge faces the spine and
  every target edge faces the die edge.
- Clusters 0 to 3 enter on the west edge and 4 to 7 on the east edge, within
  the spine band. The register port, the resets, ``reg_clk`` and the scan
  ports are on the west edge. Each target's pins face its slice, with its
  port buffers in a strip of 6 um along the north or south edge.
- Along the spine from west to east: the west port stages, the write-pull
  arbiters and return end of clusters 0 to 3, the register block, the command
  taps and credit returns of slices 0 and 4 and then 1 and 5, the centre
  with the arbiter, counters and clock entry, and the same again towards the
  east.
- The grid continues the slice's lower layers in the spine, with M7 straps,
  an M8 and M9 mesh, and M9 straps as the block's supply pins. M7 straps over
  the slices land on the slices' M6 straps. Signals route up to M7.

Clock
~~~~~

``core_clk`` enters at the middle of the north edge, in the channel between
slices 1 and 2, and drops to the centre of the spine. A trunk runs along the
spine to each slice's clock pin, in the middle of its spine edge, and to the
spine's leaf groups. The top's tree balances each slice pin against that
slice's own tree latency from its timing view, so the slices' registers and
the spine's see the same mean arrival. The targets are 100 ps of skew and
595 ps of insertion from the pin to every register and macro clock pin, flat,
at every corner. ``reg_clk`` enters on the west edge and serves only the
register crossing.

Sizes and margins
-----------------

Figures marked planned are recomputed after the first synthesis and the first
placement, and the measured values replace them then.

Slice outline
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Standard cells
     - About 20,000 cells and 3,600 flops, about 2,700 um2 (planned)
   * - Queue and read buffer macros, ``fakeregfile_128x64``
     - 3 x 8.36 um x 33.6 um = 842.7 um2 (from the kit's LEF)
   * - Write buffer macros, ``fakeregfile_64x64``
     - 2 x 8.36 um x 28.0 um = 468.2 um2 (from the kit's LEF)
   * - Cells and macros
     - 4,011 um2
   * - Core at 50% utilization
     - About 8,020 um2
   * - Outline at 1:2
     - 126 um x 63 um = 7,938 um2 (planned)

Upright, the macros are 33.6 um and 28.0 um tall in a 63 um core, which
leaves rows above and below them for the registers at both edges. The five
macros take 5 x 8.36 = 41.8 um of the 126 um width before halos.

The spine edge needs about 1,300 pins (1,040 for the write buses with their
valids and lasts, 141 for the return stream, 68 for the command bus, and
pulls, credits, clock, reset and scan). M3 and M5 together give
126 / 0.036 + 126 / 0.048 = 6,125 vertical tracks along that edge, so the pins
use about a fifth of them. The target edge needs 345 pins (71 command, 136
write data, 138 response).

Top outline
~~~~~~~~~~~

The width is 4 x 126 + 3 x 8 + 2 x 8 = 544 um (slices, the channels between
them and one channel at each end). At 5:2 the height is 544 x 2 / 5 = 218 um.
Two slice rows take 126 um and the edge strips 12 um, which leaves a spine
band of 80 um.

About 2,300 long horizontal nets cross the middle of the spine: the eight
write buses with valid, owner and last (about 1,060), the return streams
towards the far end (about 1,130) and the command bus with its credit returns
(about 150).
The band has 80 / 0.048 = 1,666 tracks on M4 and 80 / 0.064 = 1,250 on M6,
2,916 in all, so the crossing takes about 80% of them. M2 is mostly free
because the spine's cells fill only a few percent of the band (about 20,000
cells of 0.135 um2 in 43,500 um2). If global route overflows, the slices
become flatter first. At 1:2.3 a slice is about 136 um by 59 um, the band
grows to about 103 um and holds about 3,750 tracks on M4 and M6.

Measured: the spine did not route with slices of 1:2 (a band of 86 um on a
601.78 x 240.84 um die), so the slices are 1:2.3. Sized at 45% of the
synthesized area, so that the routed slice comes to the specified 50%, a
slice is 158.22 x 70.20 um with a 156.06 x 68.04 um core and routes at
50.6% utilization (slice run s8). The top is then 673.06 x 269.46 um at
5:2, with channels of 7.67 um and a spine band of 117.06 um. At the top's
global route after its tree, 3,305 nets cross the middle within the band,
on 3,037 M2, 2,441 M4 and 1,831 M6 tracks, without overflow (top run t6,
``runs/xbar_band.rst``).

Port budgets
~~~~~~~~~~~~

Clusters, targets and the register master are on-chip neighbours on the same
chip clock, so every port budget counts from the mean clock arrival at the
block's registers. The top's tree balances the slices' registers to the
spine's, and clock insertion is not charged to the ports. Counted from an
ideal clock at the port instead, a target output launched at 595 ps of
insertion would need 1.05 x (595 + 100 + 40) = 772 ps against the 585 ps left
by the target's 625 ps.

At the top the ports have 500 ps outside on the cluster side, 625 ps on the
target side and 4.5 ns on the register port. The slice's own budgets are
derived from the top. What is left inside the slice is the 1.25 ns period
less the outside budget and 40 ps of uncertainty:

.. list-table::
   :header-rows: 1

   * - Slice ports
     - Outside the slice
     - Left inside the slice
   * - Inputs from the spine, except ``bus_valid``
     - 0.75 ns
     - 0.46 ns to the first flop
   * - ``bus_valid``
     - 0.45 ns
     - 0.76 ns to the root gate, less the slice's own tree latency below the
       gate
   * - Outputs to the spine
     - 0.75 ns
     - 0.46 ns from the flop
   * - Target ports, both directions
     - 0.75 ns (625 ps outside the top plus 125 ps for the top's port buffer
       and edge strip)
     - 0.46 ns

Static IR drop
~~~~~~~~~~~~~~

The drops of the two levels add, because current flows from the M9 pins
through the top's mesh and M7 straps to the slices' M6 pins and then through
the slice's own grid. The limit of 3% on each rail is therefore shared: 2.0% at
the top, which carries the current of all eight slices and the spine over the
longer path, and 1.0% in the slice. Macro power is 1.6 mW per 128x64 and
1.0 mW per 64x64 macro (estimates), 6.8 mW per slice and 54.4 mW for the
block.

Cell and flop budgets
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Planned in the sign-off limits
     - Flops (planned)
   * - Slice
     - 20,000
     - 40,000
     - 3,600
   * - Spine's own logic
     - About 20,000
     - 34,000
     - About 9,700 on ``core_clk``, about 50 on ``reg_clk``
   * - Block
     - About 180,000 and 40 macros
     -
     -

The requirements estimate 17,000 cells for the spine. The flops it needs come
to about 9,700: return buffers 2 x 8 x 2 x 137 = 4,384, cluster read buffers
8 x 2 x 137 = 2,192, write-bus and command ports about 2,100, arbiter and
counters about 1,000. With their selects they alone approach 17,000 cells, so
we expected about 20,000 and correct the figure after the first synthesis.
The first synthesis gave 9,558 flops and 33,412 cells, well above the plan,
mostly in the return buffers and arbiters, the port stages and the credit
counters. The planned spine size is corrected to about 33,400 cells. The
current RTL synthesizes to 34,937 spine cells (sign-off run on run t18). The
sign-off limits plan 34,000 cells for the spine, and their size check allows
1.5 times that. Placement adds about 5,000 port buffers and the
repair buffers, to about 47,000. The
scan chain counts follow from these flops and the limit of 2,000 per chain.
The plan gave the slice two chains for about 3,600 flops. The first synthesis
gave 4,555 flops at 20 tracker entries, which would put about 2,280 on each of
two chains, so the slice has three chains of about 1,520. The spine has six on
``core_clk``, since five would be full with no margin.

Tracker and buffers
~~~~~~~~~~~~~~~~~~~

A slice holds ``TRACKER_DEPTH`` open transactions, 16 read slots of 8 beats
in its read buffer and 8 write slots of 8 beats in its write buffer. Tracker
depth moves slice size most. The architects accept 20 to 32 entries, and at
20 they expected the throughput to drop to about 5 beats per cycle, so the
plan took 32.

The first synthesis at 32 entries gave 30,868 cells and 5,576 flops per
slice, against 20,000 cells planned. The workload run then gave 7.62 beats
per cycle at 32 entries, and 7.53 to 7.62 at 24 and at 20 (three seeds each,
with the neighbour models below). With an 8-cycle target read latency a slice
needs far fewer than 20 entries for its share of the load, so the depth does
not limit the figure. We set ``TRACKER_DEPTH`` to 20, which gives 22,873 cells
and 4,540 flops per slice after synthesis. The planned slice size is
corrected to about 23,000 cells.

Throughput
~~~~~~~~~~

Under the sustained workload every cluster issues as fast as the block
accepts, to uniformly random targets, with equal numbers of 8-beat reads and
writes. The figure is read beats delivered plus write beats accepted per
cycle, and the target is at least 6.

The command bus grants at most one command of 8 beats per cycle, so the bound
is 8 beats per cycle, and 6 needs 75% of it. At 6 beats per cycle each slice
sees 0.094 commands per cycle, half reads and half writes. The loads on the
shared resources are then:

.. list-table::
   :header-rows: 1

   * - Resource
     - Capacity
     - Load at 6 beats per cycle
   * - Command bus
     - 1 command per cycle
     - 0.75 (75%)
   * - Slice write path (one write bus at a time)
     - About 0.53 beats per cycle
     - 0.375 (71%)
   * - Slice return stream and ``tg<t>_rd_``
     - 1 beat per cycle
     - 0.375 read beats and 0.047 completions (42%)
   * - ``tg<t>_wr_``
     - 1 beat per cycle
     - 0.375 (38%)
   * - Cluster read port
     - 1 beat per cycle
     - 0.42 (42%)
   * - Cluster write port
     - 1 beat per cycle
     - 0.375 (38%)

The write path is the most loaded unit of a slice. A slice serves its pulls
one cluster at a time, so a switch between clusters costs a pull round trip,
which gives the 0.53 beats per cycle found in the review. When a burst of
writes meets one slice, the writes wait for their pulls in the tracker and the
remaining entries carry the reads, which is why depth moves the figure. The
return stream serves its jobs in order, so a read for a busy cluster delays
the reads behind it. These two effects, not the bus, decide how far the
measured figure lies below 8. It is measured by the bench's workload run,
which gives 7.55 beats per cycle at 20 entries on the current RTL (whole top
sign-off run on run t18).

Estimates
~~~~~~~~~

- Macro power, 1.6 mW per 128x64 and 1.0 mW per 64x64, and every power and
  IR figure that uses it.
- Macro timing. The kit gives the register-file macros one typical Liberty
  view (0.7 V, 25 C), so every path into or out of a macro at the slow and
  fast corners rests on that view and is an estimate. We register the macros'
  inputs and outputs to keep those paths short.
- Every figure marked planned above.

Verification
------------

Neighbour models
~~~~~~~~~~~~~~~~

The bench's cluster and target models have fixed latencies. They are set here,
before the first throughput run, and are never tuned to reach a figure.

.. list-table::
   :header-rows: 1

   * - Model
     - Behaviour
   * - Target
     - ``tg<t>_cmd_ready`` and ``tg<t>_wr_ready`` high outside reset (low for
       stretches in the backpressure run). Commands are kept in arrival order
       and answered in that order on one response stream. A read's first beat
       goes out 8 cycles after its command transfer, or on the cycle after the
       previous response ends if that is later, and its beats follow on
       consecutive cycles. A write's completion goes out 4 cycles after the
       last beat of its data, or after the previous response if that is later.
       Memory starts as a fixed function of the byte address
   * - Cluster
     - Up to 64 open tags. Answers each write pull with its first beat 2
       cycles after the pull transfer, or after the previous burst if that is
       later, with beats on consecutive cycles and pulls answered in order.
       ``cl<c>_wp_ready`` and ``cl<c>_rd_ready`` high (low for stretches in
       the backpressure run)
   * - Both
     - Drop every open transaction when the block's core reset is asserted,
       and start again after it ends

Bench runs
~~~~~~~~~~

One self-checking bench drives the top, and the slices are tested where they
stand. Its scoreboard checks data, tags, contiguity, per-line order, ownership
at each target, and readies and valids during reset on every run.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``workload``
     - Sustained workload, ``FIGURE beats_per_cycle``, then an idle stretch of
       at least 2,000 cycles for idle power and gated flops
   * - ``latency``
     - Uncontended reads from idle and light traffic,
       ``FIGURE read_cmd_latency_cycles`` and
       ``FIGURE read_data_latency_cycles`` (limits 8 and 6)
   * - ``collide``
     - Same line from two clusters, the starvation case, held commands in
       order of first hold, the release in the cycle of a check, and one
       target flooded with reads from several clusters
   * - ``credits``
     - Limits 0 and then 16 with commands waiting, limit changes under
       traffic, progress watchdog per cluster
   * - ``backpressure``
     - Cluster and target readies low for stretches at full read-buffer
       occupancy
   * - ``priority``
     - One high-priority cluster always eligible, two low-priority ones
       always requesting
   * - ``core_reset``, ``reg_reset``
     - Each reset alone in mid-traffic and mid-access, and an access in the
       first cycle after it ends
   * - ``regs``
     - Every register, unused addresses, the handshake
   * - ``writes``
     - Back-to-back writes from different clusters to one target, every byte
       checked at the target
   * - ``random`` (seeds 1 and 2)
     - Mixed traffic, 1 to 8 beats, random backpressure

The bounds that the bench checks:

- A requesting, eligible cluster is granted within 128 grants.
- In the starvation case (reads to one line from several clusters at the
  highest rate, and one write to that line from a cluster with nothing else
  queued for that target), the write's completion reaches its cluster within
  600 cycles of its command transfer. The write waits at most for its first
  pick (8 entries freed, one every 8 cycles, 64 cycles), for the reads open
  when it was first held (at most ``TRACKER_DEPTH``, answered in order at
  one beat per cycle, 8 x 32 + 8 = 264 cycles at 32 entries), for its own
  pull and target round trip (about 40 cycles) and for the return stream's
  backlog (at most 16 reads, 128 cycles), about 500 cycles in all.
- In a flood of one target from several clusters, every cluster keeps being
  served. The pick reaches a waiting head within 7 other picks of its own
  kind, with at most one pick of the other kind between two of them, and
  each pick needs one entry to free.

Surviving mutants
~~~~~~~~~~~~~~~~~

The sign-off mutation runs leave the mutants below alive. For each, no
legal stimulus under the interface's rules shows a difference at the ports,
for the reason given; the reasons were worked out from the RTL, not by a
proof. They stay in the count.

.. list-table::
   :header-rows: 1

   * - Level, mutant
     - Why no port shows it
   * - Slice 1, ``xbar_slice_read.v`` line 240, bit 4 of the free-slot count
       less one held at 0
     - A read is allocated only with at least one free slot, and the count
       never exceeds 16, so the result lies between 0 and 15
   * - Slice 12, ``xbar_slice_tracker.v`` line 82, reset of ``entry_code``
       removed
     - An entry's code reaches a port only as a write completion's code, and
       it is written in the cycle that completion arrives, before its job can
       be popped
   * - Slice 14, ``xbar_slice_write.v``, reset value of ``list_index``
       changed from 0 to 4
     - A list position is read only between the command, data and stream
       pointers, and each of those positions was written when its write was
       allocated after the reset
   * - Slice 93, ``xbar_slice_read.v`` line 199, reset of ``slot_count``
       removed
     - Every read of the count needs a read job or beat in a slot allocated
       after the reset, and allocation clears the count. No response to a
       command from before the reset may follow it
   * - Top 110, ``xbar_slice_read.v`` line 200, reset of ``slot_cluster``
       removed in slice 2
     - A slot's cluster is read only when its read job is popped, and it was
       written when the slot was allocated after the reset

Protocol models
---------------

Ordering is a main job of the slice, so we checked it with two Murphi models
(rumur) before the tracker RTL was final, at the smallest size at which
requests collide. ``make model`` builds and runs both under ``build/models/``
with four threads and fails on any error or after five minutes. Any message
or state that a model does not expect is an error.

Message model
~~~~~~~~~~~~~

``models/messages.m`` follows the split-transaction messages between clusters,
the command bus with its credits, one slice (queue, line check with held
heads and ages, tracker, pulls, write buffer, read buffer, return stream) and
one target. It checks:

- ownership: never two conflicting transactions open at the target, and never
  two conflicting tracker entries holding one line,
- data: a write's data at the target is the data its cluster sent for that
  tag, a read returns the value of the last write the target completed before
  it, and a cluster's read after its own write to the line is served only
  after that write,
- order: a cluster's commands to one line reach the target in the cluster's
  order, the beats of one read reach the cluster together, and a completion
  never lands inside a read,
- deadlock: from every reachable state all open transactions can complete
  (a liveness property), and no state is stuck.

Pipeline model
~~~~~~~~~~~~~~

``models/pipeline.m`` follows the slice's pick, check and allocate pipeline
cycle by cycle: the heads of three clusters, the bus bypass and the refill
from the queue memory, the pick register with its round-robin pointer, the
check against tracker entries and older held heads with the age matrix, the
wait masks, allocation and line release, with only the stalls and bypasses
stated above. Entries hold their line for at most three cycles, so that every
wait is bounded, and the checker marks any one new head and counts its wait.
It checks that no two conflicting entries hold one line, that no command
passes an older held command to its line (against a separate record of hold
order), that held heads keep a strict age order, and that a marked command is
allocated within 21 cycles after its first cycle as a head. Cover properties
require the held-order cases to be reached: a read and then a write held
behind one write, two writes held behind one write, and a held write with a
younger read held behind it.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Rules fired
     - Time, 4 threads
     - Result
   * - ``messages``
     - 2 clusters, 2 tags each and 3 open in all, 2 lines, 2 tracker entries,
       2 read and 2 write slots, reads of 2 beats, credit limit 1
     - 5,029,249
     - 15,197,888
     - 110 to 140 s
     - No error, 6 covers hit, liveness proved
   * - ``pipeline``
     - 3 clusters, 3 tracker entries, 1 line, line held at most 3 cycles
     - 488,004
     - 4,860,978
     - 65 to 75 s
     - No error, 4 covers hit, longest wait 21 cycles (20 fails)

What the models found
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Trace
     - Outcome
   * - Release in the cycle of a check
     - Write W1 of cluster 0 holds line L. The read of cluster 1 to L is
       checked in the cycle in which W1's completion arrives. Its new wait
       mask keeps W1's entry although that entry released its line in the
       same cycle, so the bit never clears. A write of cluster 2 and a read
       of cluster 0 to L are then held behind it
     - Deadlock. The rule now clears a releasing entry from a mask written in
       the same cycle
   * - Head without a free entry
     - Clusters 0 and 1 stream reads to one target with the tracker full.
       Each time the read of cluster 2 is checked no entry is free, and the
       entry that frees next is taken by cluster 0 or 1 in its turn
     - Unbounded wait. The pick now takes a head only when an entry and a
       slot remain for it
   * - Free choice among pending reads
     - Cluster 1 reads line L twice. Both reads are allocated and pending,
       and the target port takes the second first
     - Per-line order broken. Pending reads now leave in allocation order
   * - Pulls to two clusters open (review R1)
     - Writes of clusters 0 and 1 are both pulled, and cluster 1's beat
       arrives while the oldest open pull names cluster 0
     - Beat taken for the wrong write, as the review found
   * - Check without ages (review S1)
     - A write held behind a read, and a later read held behind the write.
       When the first read ends, each held head waits for the other
     - Deadlock in both models, as the review found
   * - Check against the tracker only (review R3 and S1)
     - A fresh write is allocated while an older read to its line is held.
       With that order check left out, a held write waits past the bound
       while reads keep arriving
     - Overtaking at once, and a wait past the 21-cycle bound, as the review
       found

The first two rows were found by the pipeline model as first written from
the micro-architecture. The third was run on a copy of the message model with
a free choice among pending commands, which the first statement of the target
port allowed. The last three were run on copies with the review's fixes taken
out, to show that the models see the faults the review reported. Each trace
is a case of the ``collide`` run, except the pull case, which the ``writes``
run covers, and the pending reads, which the ordering checks of every run
cover.

What the models decide and leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Writing the models forced these decisions, which the design above follows:

- Check and allocation are one stage, so the tracker needs no bypass for the
  entry written in the previous cycle.
- The pick reads the registered wait masks. A head whose last mask bit clears
  in a cycle becomes a candidate in the next.
- A held head that is checked again keeps its first-hold age, and a fresh pick
  is younger than every held head, including one held in the same cycle.
- A head refilled from the queue memory can be picked from the cycle after it
  is written. Only a bus command that lands in an empty head is picked in its
  own cycle.

To finish within five minutes the models leave out or fold:

- Three clusters in the message model (79 million states after ten minutes
  without finishing), so it has two. The pipeline model has three.
- The spine. Grant and credit return are folded into the slice's steps, the
  pull arbiter and the cluster's answer into one step, the return crossbar and
  the cluster's acceptance into one step. Eligibility registers (review R2),
  the sixteenth grant (S3), priorities and limit writes are not modelled.
- Resets (S4, S5), scan and clock gating.
- More than one slice, so the return crossbar's deadlock case (S2) is covered
  by the slice's stream rule and the bench, not by a model.
- Buffer slots in the pipeline model, which follow the same rule as tracker
  entries, and write bursts of more than one beat in the message model.
- In the message model a target may answer its open commands in any order,
  which is wider than the bench's in-order target.
