Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
writing it and who worked from the requirements and the plan alone. They read
it for three kinds of failure: ordinary operation, limits with errors and
mode changes, and the budgets of area, timing, clock and power. Each finding
was shown with a worked case, stepped through cycle by cycle or recomputed
from the plan's own figures, and only faults that could be shown were kept.
The plan was then changed, and *Specification* carries every fix below.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - high
     - Each partition had a fixed read phase worth exactly 0.5 rows a cycle,
       so a lost grant was lost for good. With the bank at (2s + r) mod 8,
       one-row messages used only the even banks. At random slots two
       partitions of a phase met on a bank one time in four, for 112 bits a
       cycle, and a message sent to all 128 subscribers put every read on one
       bank, for 64 bits a cycle.
     - Bank (s + 4r) mod 8. Every bank grants the four partitions round robin
       in every cycle, a partition may request one row a cycle, and waiting
       requests for one slot and row share an access. The wait is at most 3
       cycles.
     - ``test=banks``, ``test=workload``
   * - DR-2
     - high
     - A regfile bank retired one release a cycle. A hot key with a
       backlogged subscriber in every partition gave four hit releases of one
       slot every two cycles, all in one bank, so ``rel_ready`` fell and
       commits slowed to one every four cycles. Dequeues of a message sent to
       every subscriber did the same.
     - Releases of one slot in one cycle are combined into one decrement of
       up to four. Each bank has a release queue that merges a release of a
       slot already waiting. Release space is reserved at E0, so a commit
       never waits.
     - ``test=hot_key``, slot ownership model
   * - DR-3
     - high
     - With the egress buffer empty, four two-row messages decided at cycles
       0, 2, 4 and 6 all passed a free-space check. The third sent its first
       beat 13 cycles after its decision and the fourth 15.
     - Decisions are gated on the beats already reserved ahead, so the first
       beat leaves within 12 cycles while ``egP_ready`` is high. The bank data
       and the read return are registered once each, for a data latency of 7
       cycles plus at most 3 of bank wait.
     - ``test=burst``, the egress assertion on every message from decision
       to first beat (*Port partition*, section *Assertions*)
   * - DR-4
     - high
     - A zero subscriber mask set a count of 0 that was never released, so
       1,024 such updates held ``in_ready`` low for good. With ``QUEUES`` at
       24, a share of ``0x0100_0020`` counted one reference but made
       operations for queues 5 and 24. A drop on queue 24 then freed the slot
       while queue 5 still held it.
     - Each share is cut to the existing queues before it is counted or
       offered. An update with no queue left, or with a length of 0 or over
       64, takes no slot and is counted as an ingress error, and the beats it
       consumes are specified.
     - ``test=malformed``
   * - DR-5
     - high
     - Queue q held head h (slot A) and then n (slot B, key K). A hit on n
       wrote slot C at E4 while the head refill of n, issued after h was
       dequeued, returned B and overwrote the head register. The hit released
       B, which was then sent and released again, and C leaked.
     - Head refills carry their entry number, and a later pool write to that
       entry replaces the returned word. A decision never uses a queue whose
       refill has not landed.
     - enqueue pipeline model, ``test=same_key``
   * - DR-6
     - high
     - Operation B (q, k) matched the older A at E0 and was bound to A's hit
       on the head entry H. H was dequeued and A became an append. B's check
       at E4 found the reused way valid and wrote the freed entry H, which
       broke the free list and released A's slot while A's new entry held it.
       A drop of A at the entry limit did the same.
     - The E0 compare only marks B. B resolves at its E2 from A's final result
       at E4 (hit, append, conversion to an append, or drop), and its check
       at E4 uses the forwarded way.
     - enqueue pipeline model, ``test=same_key``
   * - DR-7
     - high
     - The top took its reset straight from the synchronizer while the
       partitions took it two cycles later. A one-cycle reset let the top,
       already out of reset, capture a release of slot 52 and a read of slot
       40 from partition registers, freeing a slot that the never-used
       counter would hand out again. ``in_ready`` could rise while the
       partitions were still in reset.
     - An equal-length reset pipeline reaches every core flop of the top and
       the partitions, so all leave reset on the same edge.
     - ``test=core_reset``
   * - DR-8
     - medium
     - A single backlogged queue, with the other 31 paused, needed its head
       register reloaded before each decision. A refill issued from a
       registered decision took 3 cycles (85 bits a cycle), and pool bank
       conflicts with enqueue writes cost about one cycle in ten.
     - The decision drives the refill address at D0 and the head register
       loads at the end of D1. The refill has priority on its pool bank, and
       a losing E4 write slips to E5.
     - ``test=single_queue``
   * - DR-9
     - medium
     - With entry limits adding up to more than the pool, one paused queue
       could take every free entry. The next miss on another queue then
       found no fresh entry at E3, with no outcome defined.
     - A miss with no free entry, or with the queue at or above its limit, is
       dropped, counted, and its slot reference released.
     - ``test=limits``
   * - DR-10
     - medium
     - The named top registers (bank data, crossbar, near-partition stage and
       write buffer) came to about 5,200 flops. With the crossbar selects and
       port buffers the top reached about 19,000 to 21,000 cells against the
       planned 15,000. The bank data and near-partition stages were not
       needed, since the longest such path took about 800 ps of the 1,200 ps
       cycle.
     - Both stages removed. The top is counted again at the first synthesis,
       and a real overrun corrects the planned size rather than being cut.
     - first synthesis cell count per level (*Specification*, section
       *Cell counts*) and its run record in ``runs/``

The slot ownership model and the enqueue pipeline model are described in
*Models*. The bench runs are those of the top-level testbench ``ceq_tb``,
selected by ``+test=NAME``.

Faults found by the models
--------------------------

The protocol models, written after the review, found two more faults that the
plan's own rules produce. Two appends to one queue in successive enqueue
slots wrote the same tail entry, because E3 read the queue's tail before the
older operation's E5 commit had written it. A decision held back only by a
write to the head at E4 sent a replaced message once that write had slipped
behind a head refill. Both fixes, and the test cases that keep them, are
listed in *Specification*, section *Decisions from the protocol models*.

Later reviews
-------------

A change that alters the architecture is reviewed in the same way before it is
built. Its findings are added to this table, numbered on from DR-11, with
the test or run that covers each.
