Port partition
==============

``ceq_port`` serves one egress port. The top instances it four times as
``u_port0`` to ``u_port3`` with no parameter override; ``QUEUES`` comes from
``ceq_pkg``. Every output is driven by a flop, and every input reaches only
flop inputs, so no path crosses the partition without a register.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top's reset pipeline, registered once more
       inside; the inner reset is held inactive while ``test_mode`` is high
   * - ``upd_valid``, ``upd_ready``
     - in, out
     - 1, 1
     - update offer from the top
   * - ``upd_slot``
     - in
     - 10
     - message buffer slot
   * - ``upd_key``
     - in
     - 32
     - instrument key
   * - ``upd_rows``
     - in
     - 1
     - 0 for one row, 1 for two rows
   * - ``upd_mask``
     - in
     - 32
     - queues to enqueue, already cut to ``QUEUES`` and never zero
   * - ``rel_valid``, ``rel_ready``
     - out, in
     - 1, 1
     - slot release to the slot manager
   * - ``rel_slot``
     - out
     - 10
     - released slot, one reference
   * - ``rd_req_valid``, ``rd_req_ready``
     - out, in
     - 1, 1
     - row read request to the message buffer
   * - ``rd_req_slot``
     - out
     - 10
     - slot to read
   * - ``rd_req_row``
     - out
     - 1
     - row to read
   * - ``rd_req_rows``
     - out
     - 1
     - rows of the message, 0 for one row, 1 for two rows
   * - ``rd_rsp_valid``
     - in
     - 1
     - read return, one a request, in request order, never held back
   * - ``rd_rsp_data``
     - in
     - 256
     - row data
   * - ``cfg_req``
     - in
     - 1
     - one-cycle register request
   * - ``cfg_we``
     - in
     - 1
     - write when high
   * - ``cfg_addr``
     - in
     - 10
     - register offset within the port's region
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - one-cycle acknowledge, exactly one a request
   * - ``cfg_rdata``
     - out
     - 32
     - read data with ``cfg_ack``, 0 after a write
   * - ``eg_valid``, ``eg_ready``
     - out, in
     - 1, 1
     - egress beat handshake
   * - ``eg_data``
     - out
     - 128
     - egress beat
   * - ``eg_last``
     - out
     - 1
     - last beat of a message
   * - ``eg_queue``
     - out
     - 5
     - queue of the message
   * - ``eg_pause``
     - in
     - 32
     - queue pause mask
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - scan chains, outputs tied low until scan insertion

Every valid/ready pair transfers in a cycle in which both are high. The top
issues at most one register request at a time and waits for its
acknowledge. ``rd_rsp_valid`` rises once for each accepted read request, in
request order, and the partition accepts it in any cycle; read requests are
only issued when the egress buffer has room for the row.

Enqueue
-------

An update taken on ``upd_*`` waits in a holding register while the update
before it is expanded. The expansion issues one queue operation for each set
mask bit, lowest queue first, and issues at most one operation every two
cycles. ``upd_ready`` is high when the holding register will be free in the
next cycle, so updates with a single mask bit are taken one every two cycles.

Operations enter E0 only in cycles of one parity. The index is therefore read
(E1) and written (E4) in cycles of opposite parity and is never asked for both
in one cycle, and two operations in flight are always an even number of cycles
apart.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - E0
     - bucket of (queue, key), and (queue, key) compared with the operation
       at E2, which marks the operation
   * - E1
     - index read of the bucket, its three way valid bits read, and the
       bucket compared with the operation at E3
   * - E2
     - the three ways compared with (queue, key) after the way written by the
       operation at E4 is merged in, giving a hit, a free way or a full
       bucket, and the queue's tail, count and limit read
   * - E3
     - tail and count corrected for the operation committing at E5, fresh
       entry and limit checked, and the hit way checked against the decision
       in D1
   * - E4
     - hit way checked once more and the outcome fixed, then the pool write,
       index write and way valid set, and the head register written when the
       entry is the queue's head
   * - E5
     - commit of the queue's tail and count, the slot release and the hit,
       drop and full-bucket counters

An operation is accepted in its E0 cycle and commits five cycles later, within
the 7 cycles that the specification allows. It enters E0 only when a place in
the release queue is reserved for the one slot that it can release (see
Releases), so nothing holds an operation back after E0 and the partition never
stalls the top for pool entries.

The outcome is decided at E4.

.. list-table::
   :header-rows: 1

   * - outcome
     - condition
     - pool write
     - index write
     - release
   * - hit
     - a valid way holds (queue, key) at E2 and is still valid at E4
     - the way's entry, with the new slot and rows
     - the way, with the new slot
     - the old slot
   * - append
     - no hit, a fresh entry and count below limit at E3
     - the queue's tail entry, linked to the fresh entry
     - a free way, if the bucket has one
     - none
   * - conversion
     - a hit whose way was cleared by a decision before E4, with a fresh entry
       and count below limit
     - as an append
     - the same way, now holding the new entry
     - none
   * - drop
     - an append or conversion without a fresh entry or at the limit
     - none
     - none
     - its own slot

An append into a bucket with three valid ways is made without a way and is
counted in ``full_buckets``, whether it is appended or dropped. A conversion
is not counted as a hit. Because every way valid bit is cleared when its entry
is decided, a valid way always names a waiting message of its queue and key,
and a hit writes the pool and the index without reading the pool.

Hazards
~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - handling
   * - same queue and key, two cycles apart
     - the younger operation is marked at E0 and takes the older operation's
       E4 outcome at E2. A hit or an append with a way makes it a hit on that
       way and entry. After a drop or an append without a way it uses the
       index
   * - same bucket, two cycles apart
     - the way written at E4 replaces the same way of the younger operation's
       read data, and its valid bit counts as set
   * - four or more cycles apart
     - already written to the index and the way valid bits before E1
   * - append to the same queue, two cycles apart
     - at E3 the younger operation takes the tail and count left by the older
       one at E5
   * - decision of the entry that a hit names
     - the way valid bit is cleared at the end of D1, and the D1 register is
       compared with the operation's bucket and way at E1, E2, E3 and E4. A
       hit found cleared at E4 is converted
   * - decision in the cycle of a hit's pool write
     - a queue is not decided while an operation at E4 holds a hit on it, nor
       while a hit write on it waits at E5, so the decision comes one cycle
       later and sends the new payload
   * - refill and pool write on one bank
     - the refill wins and the write slips to E5. A queue whose refill bank
       holds a slipped write is not decided in that cycle, so a write slips at
       most once

The decision hold is taken for any hit on the queue, not only for a hit on its
head entry, so the check needs no compare with the head pointer. A queue is held
for at most two cycles in a row (a slipped write on its refill bank, then a hit
on it at E4), and no queue of the port is decided while the chosen one is held.

Index and pool
--------------

Bucket b is the 256-bit word at address b, bits ``[127:0]`` in
``u_index_low`` and bits ``[255:128]`` in ``u_index_high``. Way w occupies
bits ``67w`` to ``67w + 66`` and bits 201 to 255 are written as 0. A write
always writes the whole bucket, made from the bucket as read at E1 with the
older operation's way merged at E2 and the operation's own way replaced at E4.

.. list-table::
   :header-rows: 1

   * - way bits
     - field
   * - ``[9:0]``
     - entry of the message
   * - ``[19:10]``
     - next entry, the entry's link
   * - ``[29:20]``
     - slot
   * - ``[34:30]``
     - queue
   * - ``[66:35]``
     - key

The 768 way valid bits are flops. A bit is set at E4 by a hit, an append or a
conversion that writes its way, and cleared at the end of D1 when the way's
entry is decided. A set and a clear of one bit in one cycle come from a new
entry and a departing one, so the set wins.

Pool entry e is word e / 4 of pool bank e mod 4. The queues are linked lists
in this pool after the dynamically allocated multi-queue buffer of "Support for
high-priority traffic in VLSI communication switches" (Tamir and Frazier),
section II.A. Each queue keeps one empty entry at its tail. An append writes
the message into that entry and links a fresh empty entry behind it in the same
write, so a link is written once and never changes while the entry is in use.
Entries 0 to ``QUEUES`` - 1 are the tails after reset.

.. list-table::
   :header-rows: 1

   * - pool bits
     - field
   * - ``[9:0]``
     - next entry
   * - ``[19:10]``
     - slot
   * - ``[20]``
     - rows
   * - ``[21]``
     - indexed, the message holds a way
   * - ``[23:22]``
     - way
   * - ``[31:24]``
     - bucket
   * - ``[63:32]``
     - written as 0

The entry holds the bucket instead of the key. The head register needs the
bucket and way to clear the valid bit at a decision, and taking the bucket from
the pool avoids hashing the macro output before the head register. A free
entry holds only its free-list link in bits ``[10:0]``.

Free list
---------

Fresh entries come from three places, in this order of use: a returning pop of
the pool free list, the queue of entries freed by decisions, and the never-used
counter, which starts at ``QUEUES`` and hands out every entry once. E3 takes
its fresh entry from a buffer of three, filled by at most one of these sources
a cycle.

A decided entry goes to the freed queue (four places) at the end of D1. When
the fresh buffer is full and at least two entries wait in the freed queue, the
head of the freed queue is pushed onto the pool free list, so one freed entry
is always kept back for the next fresh entry. The pool free list is a stack
linked through the free entries themselves. A push writes the old top into the
entry and makes the entry the top, and bit 10 of a link marks the end of the
list. A pop reads the top entry's link, which returns one cycle later, so no
push is made while a pop is in flight. Once the never-used counter is spent, a
pop starts whenever the fresh buffer will still have room for it when it
returns.

The fresh buffer holds three entries because a pop takes two cycles and can
lose its bank for a cycle, while E4 takes an entry at most every second cycle.
An operation that finds no fresh entry at E3 is dropped, so the buffer must not
run dry while entries are free. An entry freed by a decision reaches the buffer
three cycles after the decision at the earliest. With the tails counted, at
most 1024 − ``QUEUES`` messages wait in the partition at once.

A decision needs room in the freed queue for its entry: at most two entries may
be waiting there.

Pool banks
~~~~~~~~~~

Each pool bank does one access a cycle. The users, by priority:

.. list-table::
   :header-rows: 1

   * - user
     - access
   * - head refill (D0) or slipped write (E5)
     - read of the new head entry, or the write that lost its bank in E4,
       never both on one bank
   * - E4 write
     - hit or append, which slips to E5 when the refill takes its bank
   * - pop
     - read of the top free entry's link
   * - push
     - write of a freed entry's link

Per two cycles enqueue needs at most one write and one pop and dequeue at most
two refills and two pushes, against eight bank cycles. A pop or push that
finds its bank taken waits for the next cycle, and a push also waits for a
cycle without a decision, because the refill bank is known too late in the
cycle to arbitrate the push against it.

Dequeue
-------

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - D0
     - round robin among the queues that hold a landed message and are not
       paused. The chosen queue's head register gives the slot and rows, and
       its link addresses the refill read of the new head. Head pointer and count are updated and egress
       rows reserved
   * - D1
     - read request registered at the pins and taken by the top at the end of
       the cycle if ``rd_req_ready`` is high, head register loaded from the
       pool, way valid bit cleared and the decided entry queued for the free
       list
   * - D2
     - request held at the top, bank arbitration and access, plus a wait of
       up to 3 cycles
   * - D3
     - bank data through the crossbar into the top's return register
   * - D4
     - ``rd_rsp_*`` registered at the pins
   * - D5
     - row written to the egress buffer, and its first half loaded into the
       beat register when the row is next to be sent. The slot is released
       when this is the message's last row
   * - D6
     - first beat on ``eg_*``

A queue takes part in the round robin in D0 when it holds a message, its head
register has landed and its pause bit was low in the cycle before. The round
robin starts after the queue last decided, in a two-level search over groups
of eight queues, and queue 0 is first after reset. Every decision also needs
the decision rule, room in the freed queue, a reserved place in the release
queue, and three one-cycle holds to be clear for the chosen queue: no hit on
it at E4 or waiting at E5, and no slipped write on its refill bank. These
conditions gate the round robin's choice, not its requests, so they stay off
the path from the choice to the refill address. The round robin moves on only
when the decision is made, so a hold delays the queue's decision by one or two
cycles and never moves the round robin past it.

The rule gives one flag for a one-row message (``decision_open``) and one for
a two-row message (``two_rows_open``). Each queue picks the flag for its own
head from the rows bit of its head register, before the choice, so the row
count of the chosen message never passes through the choice multiplexer.
When the queue that the round robin picks may not be decided, no queue is
decided in that cycle. The pool is told of a possible decision whenever the
chosen queue is not held and a one-row message could be decided, and a push
waits in every such cycle.

Head register
~~~~~~~~~~~~~

Each queue has a head register with the head entry's next, slot, rows, bucket,
way and indexed flag, so D0 needs no pool read. A decision starts the refill of
the new head entry in D0, and the head register loads at the end of D1. The
queue takes no part in the round robin again until it has landed, which
allows one decision every two cycles on a single queue.

A pool write to the entry in a queue's head register updates the register in
the cycle of the write: a hit on the head message, or the append that fills the
empty tail of an empty queue. A write to the entry under refill in D1 replaces
the word that the refill returns. A write to it in D0 loses its bank to the
refill and lands in D1, so that case is the same. Because a decision and a hit
write on one queue never meet in a cycle, a decided message is sent with the
payload that its head register held.

Decision rule
~~~~~~~~~~~~~

The first beat must leave within 12 cycles of the decision while ``eg_ready``
is high. The rule rests on the way the top takes read requests (*Top level*,
section *Message buffer*). The top holds one request of the port and takes
the next one only in a cycle in which it holds none or serves the one it
holds. A row taken by the top in cycle T is therefore served by T + 4, and
``rd_req_ready`` is sure to be high again by T + 4. A row served in cycle S
has its first beat on ``eg_*`` in S + 4 when it is next to be sent, so with
no wait the first beat leaves 6 cycles after the decision.

The partition follows that state with two registers: whether the row it took
last can still be waiting at the top, and L, the number of cycles (0 to 3)
until ``rd_req_ready`` is sure to be high. A take sets L to 3. A cycle in
which ``rd_req_ready`` is high and no row is taken clears the waiting row,
and otherwise L counts down.

A message decided in cycle t has its first row taken by some cycle T, served
by T + 4, and its first beat by T + 8. Its own worst first beat, counted from
the decision, is F\ :sub:`own` = T − t + 8:

.. list-table::
   :header-rows: 1

   * - rows decided and not yet taken
     - top
     - F\ :sub:`own`
   * - none
     - no row waiting, or L ≤ 1
     - 9
   * - none
     - L = 2 or 3
     - 8 + L
   * - one, at the pins
     - no row waiting, or L = 0
     - 12
   * - any other case
     -
     - no decision

With one row at the pins and ``rd_req_ready`` sure to be high, that row is
taken in cycle t and the message's row by t + 4.

D is the worst number of cycles until every beat already decided is on
``eg_*``. Each row of the egress ring keeps the worst number of cycles until
its first beat can be on the output: F\ :sub:`own` for the first row of a
message and F\ :sub:`own` + 4 for the second row of a two-row message, whose
request is taken at the latest four cycles after the first. The count goes
down by one a cycle to a floor of 1. It drops to 7 when the row's request is
taken, because the row is then served within 4 cycles and its first beat can
leave 4 cycles later. It drops to 3 when ``rd_req_ready`` shows that the row
is served and to 1 when the row lands. D is the largest value,
over the reserved rows, of that count plus the beats from the row to the end
of the ring, less one.

A message is decided only when its worst first beat is at most 12::

    F = max(F_own, D + 1)

so F\ :sub:`own` ≤ 12 and D ≤ 11. A two-row message also needs
F\ :sub:`own` ≤ 11, because its last beat leaves by
max(F + 3, F\ :sub:`own` + 5), which must stay within 16 cycles for the pause
bound of the interface. That limit applies to the decision of a two-row
message only. A one-row message may still be decided at
F\ :sub:`own` = 12, and those decisions are what builds the reserve of beats
described below. Holding every decision to F\ :sub:`own` ≤ 11 while a
two-row message waits at some head would keep that reserve from building,
and the port would fall short of 128 bits a cycle in mixed traffic.

Every term of the rule follows from the top's guarantee, which holds for any
pattern of banks and any traffic of the other ports. The bound therefore
also holds when all four ports read rows of one bank sequence.

The rule is computed for the next cycle and registered as ``decision_open``
and ``two_rows_open``. Each case is worked out from flops, and
``rd_req_ready``, the move of a beat to the output and the decision only
select the result. Every count enters D with the value that it will hold in
the next cycle, so a row landing now counts as 1, and in the cases with
``rd_req_ready`` high the drops to 7 and 3 are already applied. Counts taken
from the current cycle would make the rule lag the rows by one cycle, and
the port would then fall short of 128 bits a cycle.

With backlogged one-row messages, a decision in cycle t has its row taken
in t + 1, so F\ :sub:`own` = 11 in t + 2 and the port can decide every
second cycle. When that row is served in t + 2, ``rd_req_ready`` shows it and the
port can also decide in t + 3 with F\ :sub:`own` = 12. The reserved beats
therefore grow until D holds decisions at 11. About 11 beats then wait ahead
of each new message, so its row can arrive as late as the rule allows without
leaving a gap on ``eg_*``. Note that the worst-case counts must be taken back
as rows are taken, served and land. A rule that kept them would pace
decisions at the drain rate while the real queue of beats stayed at the few
cycles built up by earlier gaps, and a single wait of 3 cycles could then
cost a beat.

Backlogged two-row messages are decided every four cycles. A decision in
cycle t with F\ :sub:`own` = 9 has its rows taken in t + 1 and t + 2, and
by t + 4 both counts have dropped far enough that the next decision is made
at D = 11. About 11 beats therefore wait ahead of each message here as well.
Without the drop to 7 at the take, the second row would keep
F\ :sub:`own` + 4 until it is served, D would stay at 12 for a cycle or two
after each two-row decision, and the reserve would shrink until a bank wait
left a gap. In mixed traffic a two-row message picked by the round robin
waits only for a cycle with F\ :sub:`own` ≤ 11, which comes once the row
ahead of it has been taken.

Egress buffer
~~~~~~~~~~~~~

The egress buffer is a ring of 8 rows of 256 bits with one record a row
(slot, row number, last row, queue, worst first-beat count). Rows are
reserved in D0, requested in ring order, filled in return order and sent in
ring order, so no tag travels with a request. A row that lands while it is
next to be sent gives its first half from the read return register straight
to the beat register. A row is freed when its second beat moves to the output
register. Since D ≤ 11 before a decision, at most 15 beats, 8 rows, are
reserved at once. A decision also needs two free rows, which the rule
checks, so read requests are never held back for room.

The read request register loads the next row in ring order, or the
decision's first row directly in D0 when no row waits, so the first request
is at the pins in D1. Both candidates are prepared from flops, and
``rd_req_ready`` only selects between them. ``rd_req_rows`` goes with every
request and gives the message's row count, taken from the decision or from
the row record (a second row, or a first row that is not the last, belongs
to a two-row message). The top needs it because it can serve the row of a
one-row message from either of two banks.

Releases
--------

Releases come from enqueue at E5 (the old slot of a hit, or the slot of a
drop) and from dequeue at D5 (the slot of a message whose last row has
returned). Each side has its own release queue, and the two take turns for the
``rel_*`` output register when both hold a release.

.. list-table::
   :header-rows: 1

   * - queue
     - places
     - reserved
     - size
   * - enqueue
     - 4
     - when an operation enters E0, and given back at E5 by an append
     - three operations in flight at E0 to E5, and one release waiting, because
       with ``rel_ready`` high this queue is served at least every second cycle
       and gains a release at most every second cycle
   * - dequeue
     - 8
     - at the decision
     - every message between decision and release holds an egress row

A full reservation holds back E0 or D0 only while ``rel_ready`` stays low.

Configuration registers
-----------------------

The request is registered at the pins. A request in cycle c is carried out in
cycle c + 1, where a write takes effect at the end of the cycle and a read
selects its register. ``cfg_ack`` and ``cfg_rdata`` are driven in cycle
c + 2, so the acknowledge follows the request by two cycles.

The drop counters share one incrementer. The operation at E4 reads its queue's
counter and the incremented value is written at E5 if the operation is
dropped. A write to a drop counter in a cycle in which a drop is counted is
held for one cycle, so its acknowledge comes three cycles after the request,
and it lands after the drop, which gives the written value when both concern
one queue.

Each 32-bit counter keeps a registered all-ones flag for each of its three
lower bytes, so an increment carries through eight bits at most in one cycle.

Counter events are counted in these cycles: ``enqueues`` at E0, ``hits``,
``full_buckets`` and ``drops`` at E5, and ``dequeues`` at D1. A write in cycle
c + 1 to a counter wins over its event in that cycle. ``occupancy`` is the
queue's count, which rises at the end of E5 for an append and falls at the end
of D0 for a decision.

The limit check reads the limit and the count at E2, so an operation uses a
new limit when its E2 is after the write cycle. The count is corrected for an
append committing at E5 but not for decisions in the two cycles before the
check, so a queue being drained can drop an update one or two messages below
its limit.

Reset
-----

``rst_n`` is registered once more inside, and that register drives the inner
reset unless ``test_mode`` is high. Control flops reset, and data registers
(pipeline data, head registers, egress rows, queue records) do not. In the
first cycle after the inner reset every queue is empty with head and tail at
entry q, every way valid bit is clear, the never-used counter is at
``QUEUES`` with the pool list, freed queue and fresh buffer empty, the egress
ring and both release queues are empty, the counters are 0 and every limit is
1024. SRAM contents are never cleared and no entry is read before it is
written.

During reset ``upd_ready``, ``rel_valid``, ``rd_req_valid``, ``eg_valid``
and ``cfg_ack`` are low, and ``eg_last``, ``eg_queue``, ``rel_slot``,
``rd_req_slot``, ``rd_req_row``, ``rd_req_rows`` and ``cfg_rdata`` are 0.
``upd_ready`` stays low in the first cycle after reset and rises in the
second. A register request in the first cycle after reset is carried out.

Clock gating
------------

Clock gates (``ceq_clock_gate``, test enable on ``scan_en``) drive the wide
groups that load rarely or in one place at a time: each egress row, the read
return register, the egress beat register, each queue's head register, each
32-bit counter and the bucket words at E3 and E4. Smaller groups, such as the
10- and 11-bit queue pointers, counts and limits, use enables.

Assertions
----------

The RTL carries immediate assertions, quiet while the inner reset is active.

.. list-table::
   :header-rows: 1

   * - unit
     - checks
   * - ``ceq_port_enqueue``
     - every operation commits within 7 cycles of entering E0
   * - ``ceq_port_egress``
     - every first beat leaves within 12 cycles of its decision while
       ``eg_ready`` has stayed high since the decision, no row lands later
       than its worst-case count, ``rd_req_ready`` is high at the latest four
       cycles after a take, no read returns without a request, and the row
       counts agree with the ring pointers
   * - ``ceq_port_queues``
     - no decision on an empty queue
   * - ``ceq_port_pool``
     - no pool write slips twice, and no fresh entry is taken from an empty
       buffer
   * - ``ceq_port_release``
     - no release without a reservation
   * - ``ceq_port_fifo``
     - no overflow or underflow
   * - ``ceq_port_intake``
     - no update with an empty mask

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - item
     - value
     - margin or reason
   * - acceptance to commit
     - 5 cycles
     - 2 cycles under the specification's 7
   * - decision to first beat, nothing ahead
     - 6 cycles, 9 with the longest bank wait
     - 3 cycles under 12, used by a row still waiting at the top, a row
       waiting for its request or beats ahead
   * - egress buffer
     - 8 rows of 256 bits
     - at most 15 beats reserved
   * - fresh buffer
     - 3 entries
     - a pop of 2 cycles that can wait 1, against one entry every 2 cycles
   * - freed queue
     - 4 entries
     - decisions stop at 3 waiting
   * - release queues
     - 4 and 8 places
     - see Releases
   * - pool
     - 1,024 entries, ``QUEUES`` of them tails
     - at most 1024 − ``QUEUES`` messages
