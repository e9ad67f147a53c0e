Poulton-XBAR design review
==========================

The plan was reviewed against the requirements by working concrete cases
through it. Each row gives the case that failed, how much it matters, what
changed in the plan, and the bench run or flow run that covers it. Rows R1 to
R7 came from the first pass over the plan. Rows S1 to S5 are further cases in
the slice's ordering, the return path, the arbiter and the resets. Row S6 came
from the first synthesis, and rows S7 and S8 from the protocol models.
Every bench run named below passes at both levels in the sign-off bench
check, and on both levels' synthesized netlists in the gate-level check.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Slice 2 pulls a write from cluster 1 and, a cycle later, one from
       cluster 6. Both bursts arrive at once, the slice takes one beat a
       cycle, and 7 of 8 beats are lost
     - High
     - A slice owns one write bus at a time. Its open pulls (two at most)
       name one cluster, whose arbiter puts the bursts in sequence. This
       still gives about 0.53 write beats per cycle per slice against 0.375
       needed
     - Bench ``writes`` and ``workload``
   * - R2
     - A limit written to 0 and later to 16 while cluster 3 has nothing in
       flight to target 6 never sets its eligibility bit again, and the
       cluster stops
     - High
     - Every eligibility bit is recomputed in every cycle from the next count
       and the current limit
     - Bench ``credits``
   * - R3
     - Reads to line L from two clusters overlap without a gap, and a write
       to L held on one read is held again on the next, without end
     - High
     - The check also compares with held heads that are older. A later read
       is held behind the held write, which waits only for earlier picks
     - Bench ``collide`` (starvation case), pipeline model
   * - R4
     - With all read slots reserved and the return stream stalled, a write
       completion arrives and has nowhere to go, so the slice would have to
       drop ``tg<t>_rd_ready``
     - Medium
     - A write keeps its tracker entry, which holds the response, until the
       completion enters the return stream's output register or its skid. It
       releases its line when the completion arrives
     - Bench ``backpressure``
   * - R5
     - A cluster's write to line A waits for its data while its later read to
       line B reaches the target first, against the stated per-cluster order
     - Medium
     - Order is specified per 128-byte line. Commands to different lines may
       pass each other
     - Ordering checks in every bench run, bench ``collide``, message model
   * - R6
     - The spine's registers need 7,900 to 13,300 flops, more than two chains
       of 2,000 hold, and its cell estimate of 17,000 is low
     - Medium
     - Six ``core_clk`` chains and one ``reg_clk`` chain in the spine. About
       20,000 spine cells expected, corrected after the first synthesis
     - Scan shift of the routed top of run t17e (31 chains, 46,141 flops,
       none failed) and of the routed slice of run s10 (three chains),
       scan-target check on the routed slice of run s10, first synthesis
   * - R7
     - Counted from an ideal clock at the port, a target output launched at
       595 ps of insertion needs 772 ps against 585 ps. The slice's own
       target budget left the top only 75 ps
     - High
     - Every port budget counts from the mean clock arrival at the block's
       registers. The slice's target budgets become 0.75 ns outside, which
       leaves the top 125 ps
     - Slice sign-off timing on the routed slice of run s10, which passes in
       both modes at every corner (whole run SIGNOFF PASS). Top sign-off
       timing on the routed top of run t17e (t17 after two ECO rounds),
       which passes in both modes at every corner (setup +14.7 ps at SS,
       hold +4.4 ps at FF), and flat timing on the same layout, which
       misses func setup at SS by 52.7 ps on write bus paths into slice 0
   * - S1
     - Several heads held on one line had no recorded order. A later command
       could overtake an earlier held one, or two held heads could each wait
       for the other
     - High
     - Heads keep the age of their first hold, and a held head is checked
       only against older held heads
     - Bench ``collide``, both models
   * - S2
     - If a target interleaved the beats of two reads, the return crossbar
       could stop with two clusters' arbiters each waiting on a beat behind
       the other's
     - High
     - Targets do not interleave reads. A slice sends each read contiguously
       and completions only between reads
     - Contiguity check in every bench run
   * - S3
     - The sixteenth grant used the normal round-robin pointer, which an
       always-eligible high-priority cluster keeps moving, so a third cluster
       could starve
     - Medium
     - The sixteenth grant has its own pointer, moved only by those grants
     - Bench ``priority``
   * - S4
     - After a core reset, a response or write data of a transaction opened
       before the reset could be taken for a new one
     - High
     - Clusters and targets are reset with the block and drop their open
       transactions. No port accepts a transfer while the logic behind it is
       in reset
     - Bench ``core_reset``
   * - S5
     - A reset asserted asynchronously into synchronous-reset flops could
       reach part of a register group a cycle early and corrupt a held command
     - Medium
     - Both edges of each reset are synchronized in its own domain, so the
       reset is timed like any other path
     - Timing sign-off of the reset paths, from slice placement on
   * - S6
     - The slice's first synthesis gave 4,555 flops, so its two planned chains
       would hold about 2,280 flops each, over the limit of 2,000
     - Medium
     - Three chains per slice, so the top has 31 scan ports: chains 3t to
       3t+2 in slice t, 24 to 29 in the spine on ``core_clk``, 30 on
       ``reg_clk``
     - Scan-target check on the placed slice, scan shift simulation
   * - S7
     - A head checked while the tracker is full loses its round-robin turn,
       so two clusters can take every entry as it frees and a third waits
       without bound
     - High
     - A head is picked only when a tracker entry and a buffer slot of its
       kind remain after the command already in the pick register. Reads and
       writes take separate round-robin turns, because with one shared pointer
       a mixed flood still starved a reader
     - Pipeline model; a directed flood of one target from three to eight
       clusters, with and without writes, longest wait 72 cycles
   * - S8
     - A line released in the cycle in which a held command's wait mask is
       written stays in the mask, and the command and everything behind it
       wait for ever
     - High
     - A releasing entry is cleared from a wait mask written in the same cycle
     - Pipeline model, bench ``collide``
