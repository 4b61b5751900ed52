Models
======

Two protocols carry the block's ordering and ownership rules: the slot
ownership messages between the ingress, the ports and the slot manager, and
the enqueue pipeline of a port, which reads the queue state at E1 to E3 and
writes it at E4 and E5. Each has a Murphi model checked with rumur at the
smallest size at which requests collide. A Python reference model of the
whole block follows *Interface* at transaction level and serves as the
expected-result source for the test cases.

``make model`` installs rumur when it is missing, generates each verifier,
compiles it with ``cc -O2 -mcx16``, runs it with 4 threads and fails on any
error, failed property or cover point that is never reached. It then runs the
Python model's own tests. It is not part of CI. Output goes to
``build/models``.

Slot ownership model
--------------------

``model/slot_ownership.m`` follows one update from allocation to the release
of its last reference. The ingress takes a free slot, sets its reference count
to the number of bits in the cut mask, writes the rows through the write
buffer and offers the update to every port with a non-zero share. A port
turns each mask bit into one operation, which hits a waiting message of the
same key and releases the old slot, appends, or is dropped and releases its
own slot. A dequeue decision reads every row, checks it, and queues the
release after the last row. Each port has a release queue in which E0 and
the decision each reserve a place. The slot manager takes one slot a cycle
from the port heads with every head of that slot combined, merges it into a
waiting entry behind the queue head or takes a new place, and issues the head
entry as a read-modify-write that reads in one cycle and writes the next,
with the count forwarded to a release of the same slot issued right behind.
Any cycle may be lent, in which case nothing issues. A count that reaches zero
frees the slot.

Every slot has a state (free, filling, held), and each message is checked
against it: a row write to a slot that is not filling, a read or a release of
a slot that is not held, an update with an empty mask and a release queue
overflow are errors.

.. list-table::
   :header-rows: 1

   * - parameter
     - value
   * - slots, all in one regfile bank
     - 2
   * - ports, with one queue each
     - 2
   * - keys
     - 2
   * - updates
     - 4, one or two rows, any non-zero mask
   * - entry limit and pool entries of a port
     - 1 and 1
   * - release queue of a port, bank release queue
     - 2 and 3 places
   * - decided messages in flight in a port
     - 2

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - ownership
     - the count of every held slot equals its holders: offers not taken,
       operations not yet made, queue entries, decided messages, releases in
       the ports and in the bank queue, and the decrement being written. A
       slot is freed only with no holder, and a drained block has every slot
       free
   * - data
     - every row read returns the rows written by the update that holds the
       slot
   * - order
     - messages of one key leave a queue in update order, and the last update
       of each key that was not dropped is sent
   * - deadlock
     - a state with no enabled rule is an error unless the block is drained

Enqueue pipeline model
----------------------

``model/enqueue_pipeline.m`` is one port, cycle by cycle. Each rule is one
clock cycle, in which the environment may offer an operation (on even cycles
only), decide any eligible queue and, once in the run, write the limit of
queue 0. The state holds the operations at E1 to E5 with their E0 marks, the
index bucket of three ways with its valid bits, the pool entries (next, slot,
key, indexed flag, way), the tail, count and head register of each queue, the
free list linked through the pool with its prefetch register, the entry freed
by the last decision, and a pool write that slipped behind a head refill.
Every stage reads the state as it stood at the start of the cycle, apart from
the bypasses the design states: E2 merges the way written at E4, E3 takes the
tail and count left by the operation committing at E5, and a marked operation
takes the older operation's final E4 result. The model follows the rules of
*Port partition*, sections *Hazards* and *Head register*, with the differences
listed under *What the models leave out*. Each constant below names one rule
and can be set to false to bring back the counterexample that the rule
prevents.

.. list-table::
   :header-rows: 1

   * - constant
     - rule
   * - ``TAIL_BYPASS``
     - E3 takes the tail and count written by E5 in the same cycle
   * - ``HIT_HOLD``
     - no decision on a queue while a hit on it is at E4, or while its
       slipped write waits at E5
   * - ``SLIP_HOLD``
     - no decision on a queue whose refill bank holds a slipped write
   * - ``TAG_REFILL``
     - a pool write to the entry under refill replaces the returned word
   * - ``RESOLVE_FINAL``
     - a marked operation resolves from the older operation's final result

.. list-table::
   :header-rows: 1

   * - parameter
     - value
   * - queues
     - 2, each with its own tail entry
   * - keys
     - 2, every (queue, key) in one bucket of three ways
   * - pool entries, pool banks
     - 6 (entry e in bank e mod 2), 2
   * - operations
     - 5
   * - limits
     - 1 for queue 0, with one write to 0 or 2, and 6 for queue 1

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - ownership
     - in every cycle each pool entry is in exactly one place: the free list,
       the prefetch, one queue list, the freed-entry register, or an append
       between E3 and its commit. No pool write goes to a free entry or to
       the entry being freed. Every slot is released once, never while a
       decision holds it, and a drained pipeline has released every slot
   * - data
     - each queue list runs from the head through count entries to the tail.
       The head register equals the pool word of the head entry. A valid way
       equals its entry and names a waiting message of its queue and key, and
       no two valid ways hold one queue and key. A decided message is still
       waiting (neither replaced nor sent). A hit's target is unchanged from
       E2 to E4, an append writes only the tail, a marked operation's
       forwarded result equals the merged index lookup, and a slipped write
       never loses its bank twice
   * - order
     - per queue, messages leave in position order, per key in update order,
       and the last update of each key that was not dropped is sent
   * - deadlock
     - from every reachable state a drained state can be reached (rumur
       liveness)

Cover points make sure that the collisions occur: hits, conversions and
converted hits dropped, marks resolved from a hit, a conversion and a drop,
misses dropped at the limit and for want of an entry, full buckets, slipped
writes, writes that replace a refill in flight, decisions in consecutive
cycles, and decisions held back by a hit or a slipped write.

Results
-------

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time with 4 threads
     - result
   * - slot ownership
     - 5,920,855
     - 24,796,736
     - 71 to 98 s
     - no error, every cover point reached
   * - enqueue pipeline
     - 3,229,242
     - 8,832,544
     - 117 to 179 s
     - no error, every cover point reached, liveness proved

The times were taken on the shared 15-core machine and vary with its load.
An earlier slot ownership model with two queues in each port and three
updates passed 100 million states in 30 minutes without finishing, so the
model keeps one queue a port. An earlier enqueue pipeline model without the
limit write needed more than five operations to drop a converted hit and did
not reach it with six (11.8 million states, 217 s). The limit write reaches
that case with five.

What the models leave out
-------------------------

The slot ownership model makes each port operation, decision and row read one
step, so the cycle-level hazards inside a port are left to the pipeline
model. The ingress handles one update at a time (the top has eight update
records), allocation may take any free slot and writes the count at once, and
bucket fullness is a free choice at every miss. A port has one release queue
with both reservations, where the partition has separate enqueue and dequeue
queues that take turns. The holding registers in front of the bank, the
regfile banks other than one, pause, egress beats, registers and reset are
not modelled.

The enqueue pipeline model clears a way valid bit at the end of D0, where the
partition clears it at the end of D1 and compares the D1 register with the
operations at E1 to E4. The enqueue sees both alike. It checks the limit at E3
rather than E2. The free list gives a fresh entry whenever one is free, so the
fresh buffer, the freed queue and the never-used counter are left out, and
pops and pushes do not compete for pool banks. A decided slot counts as
released at the decision. The egress, the decision rule, the release queues
and the counters are not modelled. The E1 index read is not stored, because
the index is written only at E4, on the other cycle parity, so E2 sees the
same words at the start of its cycle.

Decisions for the specification
-------------------------------

1. E3 of an operation takes the tail and count that E5 of the operation two
   cycles older writes in the same cycle. The plan updated the queue
   registers at E5 with no bypass, and its own rules then let two appends to
   one queue in consecutive enqueue slots write the same tail entry. *Port
   partition*, section *Hazards*, carries the fix.
2. A hit that finds its way cleared at E4 becomes an append that reuses the
   same way. It needs a fresh entry and a count below the limit at E4, and is
   dropped otherwise. It counts as an enqueue and never as a hit, and its
   drop counts in ``drops``.
3. A marked operation resolves at E2 from the older operation's final
   result. In every reachable state this equals the index lookup with the
   older way merged, so the mark adds no outcome of its own.
4. A head register follows every pool write to its entry in the cycle of the
   write: a hit on the head, the append that fills the empty tail of an empty
   queue, a write in D1 to the entry under refill, and a write that slipped
   behind the refill and lands in D1.
5. A decision waits while a hit on its queue is at E4 or while that hit's
   slipped write waits at E5. The plan's narrower rule (wait only for an E4
   write on the head) sends a replaced message once the head register
   follows a write that slipped.
6. Decisions in consecutive cycles are allowed. A queue whose refill bank
   holds a slipped write is not decided in that cycle, so a write slips once
   at most.
7. An operation is dropped for want of an entry only when no entry is free,
   so the fresh buffer must not run dry while the free list holds entries,
   even when a conversion at E4 and a miss at E3 take entries in consecutive
   cycles.
8. An update is offered to the ports only after every one of its rows has
   left the write buffer for the message buffer.
9. A release issued right behind a release of the same slot takes the count
   from the write stage, not from the regfile. A release merges only into an
   entry behind the head of the bank queue. A merged decrement is not limited
   to four and can reach the slot's full count of 128, so the decrement field
   is as wide as the count.
10. A decision reserves a place for its release, as E0 does for an operation.
11. ``full_buckets`` counts a miss in a full bucket whether it is appended or
    dropped.
12. The pool holds at most 1024 − ``QUEUES`` waiting messages in a port. The
    round robin starts at queue 0 after reset. ``in_ready`` is low for every
    beat, a data beat included, while no slot is spare, so a header that
    takes the last slot holds its own data beats until a slot is freed.

Counterexamples and test cases
------------------------------

Each counterexample found while the models were written is kept as a test
case in ``tests/cases`` (``NAME.case``), named after what it shows. The case gives the
stimulus, the cycle window that the testbench must sweep, and the outcome in
the order in which the Python model runs it.

.. list-table::
   :header-rows: 1

   * - test case
     - model, rule left out
     - report
   * - ``back_to_back_appends_one_queue``
     - pipeline, ``TAIL_BYPASS`` (the plan's own rules)
     - append wrote an entry that is not the tail, 6 cycles after the first
       of two appends to one queue
   * - ``conversion_into_tail_under_refill``
     - pipeline, ``TAG_REFILL``, with the head register written at E4
     - head register left with the unwritten word of the empty tail after a
       conversion into the tail of a queue whose last message was just
       decided
   * - ``append_meets_refill_of_its_entry``
     - pipeline, ``TAG_REFILL``
     - head register undefined after a decision in the cycle of the
       append's pool write, which slipped behind the refill
   * - ``decision_meets_head_hit``
     - pipeline, ``HIT_HOLD``, and the plan's narrower hold
     - replaced message sent, with the hit's write slipped behind the
       refill of the decision
   * - ``marked_update_after_conversion``
     - pipeline, ``RESOLVE_FINAL``
     - hit target changed after E2, the third update writing the freed entry
   * - ``marked_update_after_converted_drop``
     - pipeline, ``RESOLVE_FINAL``
     - as above, with the second update dropped at a limit written to 0
   * - ``decisions_back_to_back_slipped_write``
     - pipeline, ``SLIP_HOLD``
     - slipped pool write loses its bank again
   * - ``offer_before_rows_written``
     - ownership, ``OFFER_AFTER_WRITE``
     - read of a slot that is not held, its row still in the write buffer
   * - ``release_back_to_back_one_slot``
     - ownership, ``FORWARD_COUNT``
     - reference count no longer matches the holders, and the slot is never
       freed, after a drop release and a dequeue release of one slot in
       consecutive cycles

A case file is plain text, one command a line, with ``#`` starting a comment.
The Python model runs it with ``python3 model/ceq_model.py FILE...``.

.. list-table::
   :header-rows: 1

   * - command
     - meaning
   * - ``update KEY LENGTH MASK TAG``
     - one update. MASK is a list of ``port.queue`` or a 128-bit hex mask.
       Every 16-bit word of row r carries TAG × 16 + r
   * - ``pause PORT MASK``
     - set ``egP_pause``
   * - ``decide PORT``
     - one dequeue decision on the port
   * - ``drain``
     - decide on every port until no queue is eligible
   * - ``write ADDRESS DATA``
     - register write
   * - ``read ADDRESS VALUE``
     - register read, which must return VALUE
   * - ``expect PORT QUEUE TAG...``
     - the tags sent so far by the queue, in order, each with its payload
       intact (``-`` for none)

Python reference model
----------------------

``model/ceq_model.py`` uses only the Python 3.11 standard library. ``Ceq``
takes ``queues`` (``QUEUES``) and offers ``push_beat`` and ``send_update``
for the ingress, ``in_ready``, ``set_pause``, ``decide`` and ``drain`` for
the ports, ``reg_read`` and ``reg_write`` for the register map, and
``reset`` for a core reset. A sent message gives its egress beats with
``beats``. The model covers the mask cut, malformed updates and the beats
they consume, slots and reference counts, conflation by queue and key, index
buckets of three ways with full-bucket appends, entry limits and drops, pool
exhaustion, pause, round robin and every register.

It is not cycle-exact. An update and a decision take effect in the order in
which they are called, while in the block the outcome of an update that meets
a decision on the same message depends on the cycle. Releases take effect at
once, so ``free_slots`` reads higher than in the block while releases are in
flight. A testbench that compares with it therefore checks exact sequences
only where the queues are paused while they fill, and rules elsewhere.

``python3 model/test_ceq_model.py`` runs its tests, which also run every
``.case`` file in ``tests/cases``. ``python3 -m pytest model`` collects the same tests where
pytest is installed.
