Design review
=============

The plan was reviewed before any design work, from the requirements and the
plan alone, for three kinds of failure: ordinary operation, limits with
errors and mode changes, and the budgets of area, timing, clock and power. Each finding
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
       and the read return are registered once each. As built, the data
       latency is 6 cycles plus at most 3 of bank wait (DR-11 review).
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
plan's own rules produce. Both are fixed, and the test cases that keep them are
listed in *Specification*, section *Decisions from the protocol models*.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - M-1
     - high
     - Two appends to one queue in successive enqueue slots wrote the same
       tail entry, because E3 of the second read the queue's tail before the
       E5 commit of the first had written it.
     - E3 takes the tail and count that the E5 commit of the operation two
       cycles older writes in the same cycle.
     - enqueue pipeline model, ``back_to_back_appends_one_queue``
   * - M-2
     - high
     - A decision held back only by a write to the head at E4 sent a
       replaced message once that write had slipped behind a head refill.
     - No queue is decided while a hit on it is at E4 or while that hit's
       slipped write waits at E5, and no queue is decided while its refill
       bank holds a slipped write.
     - enqueue pipeline model, ``decision_meets_head_hit``,
       ``decisions_back_to_back_slipped_write``

Later reviews
-------------

A change that alters the architecture is reviewed in the same way before it is
built, and its findings are numbered on from DR-11.

The second review covered four changes: the read schedule and decision rule
(*Top level*, sections *Message buffer* and *Read return*, and *Port
partition*, sections *Dequeue*, *Decision rule* and *Egress buffer*), the
enqueue hazards added from the pipeline model (*Port partition*, section
*Hazards*), the larger partition and the wider die (*Flow*, *Floorplan* and
*Specification*), and ``in_ready`` after a header takes the last slot
(*Interface*, section *Ingress*). The documents were read as they stand, and
the RTL was consulted only to confirm them.

Several claims were worked through and hold. A request taken in cycle T is
served by T + 4, because each pass over it grants a port that lies strictly
between the bank's pointer and it, so the waits of one port's rows never add
up. A cycle model of the documented rule kept every first beat within 12
cycles and every last beat within 16, with all four ports on one bank as
well, and the testbench's bound assertion stayed quiet in every run below.
The enqueue hazards were stepped through for appends, hits, conversions and
slipped writes two cycles apart, and only DR-15 came out of them. The partition row
(four partitions of 147.96 um and three channels of 10.008 um, 621.86 um),
the bank columns of 74.78 um, the regfile pairs (102.96 um about x = 320 um)
and the band heights (309.72 um) add up. The partition's south edge carries
221 and 220 pins at 0.096 um (21.2 um) against channels of 39.5 um, and its
north edge 168 pins at 0.384 um (64.5 um). The longest read path, from bank
7 to a return register in the first channel, is about 470 um, or about
850 ps of the 1,200 ps cycle with the figures of *Specification*, section
*Read path*. A return register in any channel reaches any partition's pins
within about 490 um, inside the read return's outside budget of 720 ps.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-11
     - high
     - Four backlogged ports at random slots, with two-row messages mixed in.
       The random-slot phase of ``test=banks`` was run with 10% and 30% of
       the messages two rows long (a local variant of the run, which itself
       sends one-row messages only). The slowest port sent 123.1 bits a cycle
       at 10%, 118.6 at 30% (98.8 Gb/s, below 100 Gb/s) and 123.6 with every
       message two rows long, against 128.000 with one row. In the documented
       rule, every decision takes the two-row limit F\ :sub:`own` ≤ 11 while
       any ready head holds two rows, which forbids the decisions at
       F\ :sub:`own` = 12 that build the reserve of beats. Decisions then only
       keep pace with the drain, and each bank wait costs a beat. A cycle
       model of the documented rule gives 126.1 bits a cycle at 30%, and
       128.0 when the limit applies only to a two-row decision. The RTL
       loses more than that model, even with two-row messages alone, so part
       of the cause lies in the RTL.
     - Apply the two-row limit only to a decision of a two-row message, with
       the round robin's choice registered a cycle ahead so that its row
       count is known from flops. Then find the remaining loss with all
       messages two rows long, and add mixed-length phases to ``test=banks``
       and ``test=workload``.
     - none yet
   * - DR-12
     - high
     - Port 0 queue 0 holds 1,000 waiting one-row messages of keys 0 to 999
       and port 1 queue 0 holds 23 more, all paused, so one slot is free. An
       update of key 5 for port 0 queue 0 arrives. Its header takes the last
       slot and ``in_ready`` falls, so its data beat is never taken and the
       whole ingress stops until a pause lifts. With its data taken, the
       update would hit, release the slot of the older key 5 message and
       leave one slot free again, and a feed of conflating updates would flow
       on. *Interface*, section *Ingress*, requires the stop ("whatever the
       next beat is").
     - Hold ``in_ready`` low for a header while no slot is spare, and let the
       data beats of an update that already holds its slot pass. The ingress
       knows the next beat's type from its parse state, so ``in_ready``
       stays a register. The interface text changes with it. Done: a
       header waits for a spare slot, and data beats never do.
     - ``test=malformed`` (every slot taken: the last update completes and
       the next header is held)
   * - DR-13
     - medium
     - The top does not route. Each bank's 256 read outputs reach the return
       registers in all three bank channels, so 2,048 read wires, the
       256-bit write bus and about 300 partition signals cross each of the
       two middle bank pairs. Over a bank only M6 runs horizontally, about
       1,150 tracks over its 84 um after the straps, and the 24 um strip adds
       at most about 1,500. *Floorplan*, section *Message buffer banks*,
       records about 6,000 global routing overflows with that strip, in the
       bank band around the centre.
     - Build the crossbar by pairs. Each channel combines the two banks
       facing it with the partial result from the channel before, one
       256-bit partial for each port, so at most 4 x 256 read wires and the
       write bus cross a pair. The read path keeps its length and gains one
       OR level.
     - Wrong as stated. The overflow came from the placement stage's quick
       estimate (25% held back on every layer, two rounds of rerouting).
       With the route stage's layer settings the placed top routes
       globally without overflow, with the crossbar as it was (run 10 of
       *Top-level placement with the crossbar by channels*), and about
       1,160 read wires, not 2,048, crossed each middle pair. The chain
       was built and measured (run 11): the same output cycle for cycle,
       about 1,050 crossings, but WNS at placement went from -35.8 to
       -65.1 ps, so the crossbar stays as it was.
   * - DR-14
     - low
     - *Specification* still gives the replaced figures. Its *Dequeue* table
       and *Latency bounds* state D0 to D7, a data latency of 7 cycles and 2
       spare cycles, and that waits can add up as an open case, where *Port
       partition* gives D0 to D6, 6 cycles and 3 spare. Its *Partition
       outline*, *Top outline* and *Clocking* give a 154.44 um partition, a
       die of 600 by 300 um or about 665 um wide, and a trunk and branch of
       450 and 229 um, where *Flow* and *Floorplan* give 147.96 um, 640 by
       310 um, 460 and 249 um. A testbench written from the specification
       would check the wrong latencies.
     - Done. *Dequeue* and *Latency bounds* give D0 to D6, 6 cycles of data
       latency and 3 spare, and *Bank schedule* the top's rule that takes a
       port's next request only as it serves the one it holds, so waits never
       add up. *Partition outline*, *Top outline* and *Clocking* refer to
       *Flow* and *Floorplan* for the outlines and the clock routes instead
       of repeating them, and *Clocking* records the partition's first clock
       tree as over its shares. *Cell counts* gives the exact first synthesis
       counts and *Read path* the 470 um path of the built floorplan.
     - none (document)
   * - DR-15
     - low
     - Queue q has limit 4 and holds 4 messages. A decision on q in cycle c
       lowers its count at the end of c, and an update for q whose E2 falls
       in c reads the count 4 and is dropped at E3 while q holds 3.
       *Interface*, section *Queues and conflation*, drops an update only
       while the queue holds as many messages as its limit, and its table of
       requests that meet gives no outcome for an update and a decision at
       the limit.
     - Add that case to *Interface*, section *Where requests meet*: an update
       checked within two cycles after a decision on its queue may be
       dropped as if the decided message were still waiting. Done in
       *Interface*.
     - none yet
   * - DR-16
     - high
     - Slots are handed out in order. One-row updates in slots 0, 8, 16 and
       so on go to ports 0 to 3 in turn, each to every queue of its port,
       and the updates between them go to queues that stay paused. When the
       ports drain, every read falls on bank 0, which serves one row a cycle
       against the two that four ports need, so each port sends 64 bits a
       cycle. The 12-cycle bound holds, because the decision rule already
       counts the port's own rows still waiting at the top (worst first beat
       12 cycles).
     - The row of a one-row message is written as row 0 and as row 1 of its
       slot, so bank (s + 4) mod 8 holds a copy. A bank b with no request
       of its own serves, with a second round robin, a one-row request that
       bank (b + 4) mod 8 leaves waiting. The first round robin is
       unchanged, so a request taken in cycle T is still served by T + 4.
       Requests carry the row count (``rd_req_rows``), and ``rd_req_ready``
       also rises for a one-row request that the copy is sure to serve.
       The same pattern also put every release on regfile bank 0, whose
       intake took one slot a cycle, so the ports stayed at 64 bits a
       cycle. Each port's holding register now adds a release of the slot
       that it already holds to that register's amount, and a run of one
       slot takes one place of the bank. Both changes together give 128
       bits a cycle on every port in the pattern. Not fixed: four ports that
       release a different slot of one regfile bank with every message
       still share one bank operation a cycle (*Specification*, section
       *Slot manager*). Each regfile bank does one read-modify-write a
       cycle, and slot s has its word in bank s mod 8, as the plan fixes
       the memories, so no change short of a new slot manager serves
       that pattern. It lasts at most while the 128 slots of one bank
       drain, and the RTL is frozen with it.
     - ``test=banks``, phase ``bank_pattern``: 128.000 bits a cycle
   * - DR-17
     - medium
     - Queues 0 to 3 of a port are paused and filled with new keys until the
       pool is used up, so queue 0 holds only entries of pool bank 0. Queue
       0 alone is then released and fed new keys. If each reuse of an entry
       went through the pool free list, bank 0 would need an entry write, a
       free-list pop, a head refill and a free-list push every two cycles,
       twice what it can do, and updates would be dropped while entries are
       free.
     - None needed. An entry freed by a decision goes straight to the fresh
       buffer through the freed queue, and only a surplus is pushed onto the
       pool free list (*Port partition*, section *Free list*), so bank 0
       sees a refill and an entry write every two cycles.
     - ``test=limits``, phase ``pool_bank``: no drop on queue 0 while
       entries are free, 2.000 cycles per commit
   * - DR-18
     - high
     - A bucket holds three other keys. Updates A, B and C of one key and
       queue arrive two cycles apart. A finds the bucket full and appends
       an entry without a way. If B forwarded from A and hit that entry,
       and C hit it too, a dequeue of the entry between B and C could not
       be seen at C's way check, since the entry has no way valid bit. C
       would write a dequeued entry and release a slot still being read.
     - None needed. A marked operation takes the older operation's outcome
       only when that is a hit or an append with a way. After an append
       without a way it reads the index, finds the bucket still full and
       appends as well (*Port partition*, section *Hazards*).
     - ``test=same_key``, phase ``full_bucket``: A, B and C sent in order
       and unconflated at 33 dequeue offsets, every slot released once
   * - DR-19
     - high
     - If only acceptance reserved release space, dequeue releases could
       find the release queue full while ``rel_ready`` is low (four
       partitions releasing slots of one regfile bank), and slots would
       leak until ``in_ready`` stayed low.
     - None needed. A decision reserves a place in the partition's dequeue
       release queue (8 places), which every message holds from decision
       to release (*Port partition*, section *Releases*).
     - ``test=hot_key``, phase ``release_stall``: ``rel_ready`` low for 61
       to 66 cycles on each port in this traffic (seen once inside the
       design), 1024 free slots and empty queues after the drain
   * - DR-20
     - medium
     - A register write is acknowledged, and a short core reset comes
       before ``reg_req`` falls. The reset cleared the core's acknowledge
       and state while the synchronized request was still high, so the
       write was carried out again after the reset (a limit read 128
       instead of 1024). The false acknowledge of a following access, the
       case as it was put, did not occur, because the ``reg_clk`` side
       starts a request only when both acknowledges are low.
     - A core reset keeps the acknowledge and the done state while the
       synchronized request is high. *Interface*, section *Resets*, now
       states that an access acknowledged before a core reset is not
       carried out again.
     - ``test=core_reset``, phase ``reset_ack``: 45 reset placements around
       the acknowledge
   * - DR-21
     - low
     - On port 0 of ``test=core_reset`` (seed 1), a decision's refill and an
       E4 append met on pool bank 0 and the append slipped. The next
       candidate had its refill on that bank and was held, and in the cycle
       after that a hit on it was at E4. The queue waited two cycles, and no
       queue of the port was decided in either, where *Port partition* said
       a hold delays a decision by one cycle.
     - None needed in the design. *Port partition*, sections *Dequeue* and
       *Special cases*, now give two cycles at most.
     - the round-robin check of the bench's scoreboard in every run (at
       most ``QUEUES`` - 1 messages of other queues ahead)
   * - DR-22
     - low
     - Built with ``QUEUES`` = 32, ``test=banks`` fails in its
       ``bank_pattern`` phase ("free_slots reads 193, expected 39"): its
       broadcasts put 961 messages and up to 247 more into one port, more
       than a port's 992 entries hold, so messages are dropped and slots
       freed. With 24 queues they fit. The fault is in the bench and is
       older than the change.
     - Open: the phase is to size its broadcast rounds from ``QUEUES``.
     - none yet

DR-16 to DR-20 came from a third reading of the plan, done after the design
was built. Each case was turned into a phase of a bench run and run against
the design as built. Three of them (DR-17 to DR-19) were already handled by
the design, and the fix column of those rows says where.

DR-21 and DR-22 came from a fourth review, of the round robin's holds and of
the ingress's eight update records and six write buffer entries, made on the
changed RTL before the layouts were built again. It worked cases through both
changes and ran the bench and a stress bench of the ingress and write buffer
against a copy of the message buffer, with checks added to a copy of the RTL
for the head register, the record count, the tags and the offers. It found no
fault in the design. The timing of the added logic was left to the layouts.
