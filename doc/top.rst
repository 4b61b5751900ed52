Top level
=========

The top level ``ceq`` receives the ingress stream, stores each update once
in the shared message buffer, offers it to the four partitions and returns
buffer rows to them on request. It also keeps the reference count of every
buffer slot, carries register accesses from ``reg_clk`` into the core, and
distributes the core reset. The partitions are the four instances
``u_port0`` to ``u_port3`` of ``ceq_port``, with no parameter override.

.. list-table::
   :header-rows: 1

   * - unit
     - contents
   * - ``ceq_reset``
     - reset synchronizers and the two-stage core reset pipeline
   * - ``ceq_ingress``
     - header register and parse, update records, offers to the ports,
       ``in_ready``
   * - ``ceq_write_buffer``
     - six rows, and the copies of one-row messages, waiting for free banks
   * - ``ceq_read_queue``
     - held read request and ``rd_req_ready`` of one port (four instances)
   * - ``ceq_bank_schedule``
     - round-robin arbitration of the eight banks, copy reads, shared
       accesses and the forecast behind ``rd_req_ready``
   * - ``ceq_message_buffer``
     - the eight ``ceq_sram_256x256`` banks
   * - ``ceq_read_crossbar``
     - bank data to the four read-return registers
   * - ``ceq_slot_manager``
     - release holding and combining, spare slots, never-used counter,
       free slot count
   * - ``ceq_release_queue``
     - release queue, reference count update and free list of one
       ``ceq_regfile_128x64`` bank (eight instances)
   * - ``ceq_reg_port``
     - ``reg_clk`` side of the register port and both synchronizers
   * - ``ceq_reg_block``
     - core side of the register port, top registers, ``cfg_*`` requests

Ingress
-------

Every accepted beat goes from ``in_data`` straight into a register. The
ingress always knows the type of the next beat from its parse state, so a
header is loaded into the header register and a data beat into a free entry
of the write buffer, with its bank and address already attached. The header
is parsed in the cycle after it is accepted. The parse cuts each port's
share of the mask to bits below ``QUEUES``, checks the length, counts the
bits that are left and, for a well-formed update, takes the next spare slot.
A data beat that arrives in the parse cycle is written to that slot, row 0.

A well-formed update becomes one of eight update records (slot, key, rows,
cut mask and the ports still to be offered). A record is offered once all of
its data beats have arrived and none of its rows is still in the write
buffer. Each port has its own offer register driving ``upd_*``, which is
loaded when the port's previous offer has been taken, in the same cycle if
``upd_ready`` is high. A port with a zero share is never offered the update.
The record is freed when every port with a non-zero share has been loaded.

With a one-row update and idle banks, a header accepted in cycle h gives
``upd_valid`` in cycle h + 4. The ingress takes one two-beat update every
two cycles when each port takes one offer every two cycles, and one
three-beat update every three cycles.

Malformed updates take no slot and add one to ``ingress_errors`` in the
parse cycle. Their data beats are consumed without being written.

.. list-table::
   :header-rows: 1

   * - header
     - beats consumed
     - slot
     - counter
   * - length 1 to 64, cut mask not zero
     - header and 1 or 2 data beats
     - one
     - ``updates``
   * - length 0, or 65 to 255
     - header only
     - none
     - ``ingress_errors``
   * - length 1 to 64, cut mask zero
     - header and 1 or 2 data beats
     - none
     - ``ingress_errors``

``in_ready`` is a register. It is low during core reset. Otherwise it is high
only when the next beat, whatever its type, can be taken, which needs a
spare slot, a free write buffer entry and, for a header, a free update
record by the time the header is parsed. A record that leaves in the current
cycle is counted as free, and a write buffer entry freed in the current cycle
is not. ``in_ready`` also falls while no spare slot is left and a refill from
the free lists is still under way. The register loads one in the last cycle
of core reset, so ``in_ready`` is high in the first cycle after the reset
ends.

Message buffer
--------------

The buffer holds 1,024 slots of two 256-bit rows in eight
``ceq_sram_256x256`` banks. Slot s, row r is placed in bank
``(s + 4r) mod 8``, which is ``{s[2] ^ r, s[1:0]}``, at word
``{r, s[9:3]}``. Each bank therefore holds row 0 of the 128 slots with
``s mod 8`` equal to the bank number in words 0 to 127, and row 1 of the 128
slots four banks away in words 128 to 255, so the 2,048 rows fill the eight
banks exactly. One-row messages at consecutive slots use all eight banks,
and the two rows of a slot are four banks apart.

The row of a one-row message is written twice, as row 0 and as row 1 of its
slot, so it can be read from bank ``s mod 8`` or from bank ``(s + 4) mod 8``.
Row 1 of such a slot holds nothing else. Below, bank ``b ^ 4`` is the bank
four places from bank b, which holds the other copy of every one-row message
in b.

Each bank performs one access a cycle, and a read always has priority over
a write. The top holds one read request of each port, its head, registered
from the partition's pins with the message's row count (``rd_req_rows``) and
presented to the banks until it is served. The bank that holds the requested
row is the head's own bank. Each bank grants among the heads that it owns
round robin, starting after the port it granted last. The access serves the
granted head and every other head that asks for the same slot and row, and
the data are returned to each of those ports.

A bank that owns no head in a cycle can serve a one-row head of bank
``b ^ 4`` that bank ``b ^ 4`` does not serve in that cycle, reading the
copy. It chooses among such heads round robin with a second pointer of its
own, and every head of the same slot shares the access. The first pointer
moves only when a bank grants a head that it owns. With four ports reading
one-row messages whose slots share one value of ``s mod 8``, the two banks
then give the two rows a cycle that the ports need.

A head waits at most three cycles. It is passed over only when its own bank
grants a head of another port, of which there are at most three, and after
each grant the first round-robin pointer moves past the granted port, so the
waiting head is granted in its fourth cycle. A copy read never moves that
pointer and never adds a head to the bank's choice, so it can only serve a
head earlier. Writes never delay a read.

A port's next request is taken only in a cycle in which its head is served or
in which it has none. The request taken in cycle T is then the head in
T + 1 and is served by T + 4, so the waits of a port's successive rows never
add up, and the partition's decision rule relies on this (*Port partition*,
section *Decision rule*). ``rd_req_ready`` is a register, set for the next
cycle from the heads that the ports can have then. It is high when the port
will have no head, when no other port can have a head on the same bank with
a different slot or row, when the head has already been passed over three
times, or when it is a one-row head whose rivals on its bank all ask for one
slot and row while bank ``b ^ 4`` can own no head. In that last case the bank
grants either the rivals' row or this head, and bank ``b ^ 4`` then serves
this head from the copy. The heads of other ports count even when they are
served in the current cycle, which keeps the grants out of the forecast's
path. Each case is sure to serve the head in that cycle, so the forecast
errs only towards low, and ``rd_req_ready`` is high at the latest in the
fourth cycle after a take. A port whose rows meet free banks has one request
taken every cycle, which lets it make up for a row that had to wait.

Ingress rows wait in the six-entry write buffer. An entry holds one row,
and for a one-row message it also owes the copy. A bank is written only in a
cycle in which it is marked free, and then by the oldest entry with a write
for it. The buffer writes one entry a cycle over a data bus shared by the
eight banks. An entry whose two banks are both free writes its row and its
copy in the same cycle, each bank taking its own row bit of the word address,
and otherwise writes them in two cycles. It leaves when both are written, so
an update is never offered before its last write. The free flags are
registered from the next heads of the ports, so the choice of the row to
write starts from flip-flops. A bank is marked busy for the next cycle when
a request taken now, or a head that its own bank does not serve now, is on
it. It is also marked when a one-row head of bank ``b ^ 4`` can have a
rival, which covers every cycle in which it can read a copy.

Each head marks its own bank, and two or more heads on one bank mark at most
one bank more, so at most four banks are marked busy in a cycle. In the
one-row workload the ports read two rows a cycle and the ingress brings one
entry every two cycles, which needs two bank writes. An entry leaves in one
cycle when both of its banks are free and in two when one is read, which
keeps the bus below one entry a cycle. A write waits as long as reads hold
its bank. When ports keep reading one-row messages of bank b, banks b and
``b ^ 4`` both stay busy, and the rows of new slots in them wait. Slots are
handed out in rotation over the banks, so about two updates in eight are
held. Each port takes one offer every two cycles, as fast as the ingress
brings them, so an offer that a held write makes miss its cycle leaves the
offers one record further behind for as long as the ingress stays saturated.
Eight records and six entries absorb these waits, and ``in_ready`` stays high
in the one-row workload with queues drawn at random.

Read return
-----------

The crossbar registers, at the end of the bank cycle, a one-hot copy of the
bank that served each port, which for a one-row head is its own bank or bank
``b ^ 4``. In the next cycle the bank outputs pass an AND-OR selection of
eight inputs per bit into a 256-bit register per port, which drives
``rd_rsp_data`` and ``rd_rsp_valid``. The bank outputs are not
registered at the macro and the return bus has no register near the
partition, because the longest path (about 430 um from the far bank) fits
in one cycle at the slow corner.

.. list-table::
   :header-rows: 1

   * - cycle
     - action
   * - c
     - ``rd_req_valid`` and ``rd_req_ready`` high, request taken by the top
   * - c + 1
     - request at the head, arbitration, bank clocked at the end
   * - c + 2
     - bank data through the crossbar into the return register
   * - c + 3
     - ``rd_rsp_valid`` high with the row

A request that waits w cycles for its bank, at most three, returns w cycles
later. Returns of one port are always in request order, one per cycle at
most, and are never held back.

Slot manager
------------

Each port's releases enter two holding registers of slot and amount, which
let one release a cycle through with a registered ``rel_ready``.
``rel_ready`` falls only when both are full, and it only limits the release
queue of the partition. A release of the slot in the last register adds one
to its amount instead of taking a register, unless that register is the
head and leaves in the same cycle. A port that sends one message from
several of its queues in a row therefore holds one register for all those
releases.

Each regfile bank takes at most one slot a cycle from the heads of the
holding registers. Among heads of different slots for one bank, the port
with the rotating priority is taken, and the priority moves on every cycle.
Every head that holds the same slot as the one taken leaves in the same
cycle, so same-cycle releases of one slot become one decrement, the sum of
their amounts.

Each regfile bank has a release queue of four entries (slot and decrement).
A slot that is already waiting in the queue, other than at its head, takes
the new decrement into its entry. The head entry is issued every cycle
unless the bank's read port is lent that cycle. Its word is read in the
issue cycle and written, with the count reduced, in the next. When the
previous cycle wrote the same slot, the new count comes from that write
instead of the read, because the regfile returns the old word for a word
written in the same cycle.

The queue depth follows from the release rate. A partition releases at most
one slot a cycle (a hit or a drop every two cycles and a dequeue every two
cycles), so four releases a cycle can arrive, and a bank retires one update
a cycle. Slots are handed out in rotation over the eight banks, so at full
rate a bank sees about half a release a cycle. Four entries hold the slot
about to be issued and three more, for example a release from each of three
other ports that arrived behind a blocked cycle. Beyond that the holding
registers wait and ``rel_ready`` falls.

.. list-table::
   :header-rows: 1

   * - regfile word bits
     - contents
   * - ``[7:0]``
     - reference count
   * - ``[14:8]``
     - next free slot of the same bank (bits 9 to 3)
   * - ``[15]``
     - next link valid
   * - ``[63:16]``
     - written as 0

A count that reaches zero pushes the slot onto its bank's free list, which
is a stack linked through the word, with its head in flip-flops. The new
link is written with the count. Slot 0 upwards are first handed out from
the never-used counter, so every slot is free one cycle after reset without
touching the regfiles.

The ingress draws slots from two spare registers. A spare slot is refilled
from the never-used counter while it lasts, then from the free lists, picked
round robin over the banks. Taking a list head lends the bank's read port for
one cycle to fetch the next link. A bank with an update in flight is blocked
for one cycle first and taken in the next. A new slot's reference count is
written in the cycle after its allocation, and the bank's read port is lent
in the allocation cycle so that no update collides with that write.

``free_slots`` is the exact number of never-used, listed and spare slots. It
drops in the allocation cycle, and it rises one cycle after a count reaches
zero.

Register port
-------------

The ``reg_clk`` side registers ``reg_req``, together with ``reg_we``,
``reg_addr`` and ``reg_wdata``, when the master raises it and the core's
acknowledge is low. The request crosses into ``clk`` through a two-flop
synchronizer. The core side loads the held request fields when it first sees
the request, which is at least two ``clk`` cycles after they were loaded,
and carries out the access in the next cycle. A top register (``0x300`` to
``0x302``) is read or written there. For ``reg_addr[9:8]`` equal to 0 the
core sends a one-cycle ``cfg_req`` to port ``reg_addr[11:10]``, with
``cfg_addr`` equal to ``reg_addr[9:0]``, and waits for ``cfg_ack``. Every
other address reads 0 and ignores writes. ``cfg_we``, ``cfg_addr`` and
``cfg_wdata`` are shared by the four ports and stay stable from the cycle
before ``cfg_req`` until the next access.

The core then raises its acknowledge, a flip-flop, which crosses back through
a two-flop synchronizer. ``reg_ack`` rises one ``reg_clk`` cycle after the
synchronizer output, and ``reg_rdata`` is loaded on the same edge and held
until the next access. After a write ``reg_rdata`` is 0. The edges on which
``reg_ack`` rises and falls are given in *Interface*, section *Register port
handshake*. A new request is registered only once the core's acknowledge has
fallen, which is about three more ``reg_clk`` cycles.

A request made during core reset is held by the ``reg_clk`` side and carried
out once the core leaves reset. A core reset during an access restarts it
after the reset. A core reset after the acknowledge has risen keeps the
acknowledge flop and the done state while the synchronized request is high,
so the access is not repeated and ``reg_ack`` does not fall until
``reg_req`` does. Neither the flop nor the request synchronizer is cleared
by the reset while the request is high. A register port reset alone clears the request and
``reg_ack``. An access that has already crossed is completed by the core,
which drops its acknowledge because the request has gone. A request made in
the first ``reg_clk`` cycle after the reset is registered as soon as the old
acknowledge has fallen, and is then carried out normally.

Reset
-----

Each reset input passes a ``ceq_sync`` in its own clock domain. The core
reset then passes stage A, which drives the ``rst_n`` pins of the four
partitions, and stage B, which resets the top's own logic. Each partition
registers its ``rst_n`` once more as its own stage B, so every core flop of
the top and the partitions enters and leaves reset on the same edge, four
``clk`` cycles after ``rst_n`` changes. ``in_ready`` alone is loaded from
stage A, so it is low in every reset cycle and high in the first cycle
after. ``test_mode`` holds the synchronized ``reg_clk`` reset and the top's
stage B inactive, and each partition does the same with its inner stage.

.. list-table::
   :header-rows: 1

   * - signal
     - source
     - used by
   * - ``port_rst_n``
     - stage A
     - ``rst_n`` of ``u_port0`` to ``u_port3``
   * - ``core_next_rst_n``
     - stage A or ``test_mode``
     - ``in_ready``
   * - ``core_rst_n``
     - stage B or ``test_mode``
     - every other core flop of the top
   * - ``reg_side_rst_n``
     - ``reg_clk`` synchronizer or ``test_mode``
     - ``reg_clk`` side of the register port

Only control flops are reset. Data registers, the message buffer and the
regfiles keep their contents and are never read before they are written
again.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - source
   * - ``0x300``
     - ``ingress_errors``
     - RW
     - 0
     - malformed headers, counted in their parse cycle
   * - ``0x301``
     - ``free_slots``
     - RO
     - 1024
     - slot manager count
   * - ``0x302``
     - ``updates``
     - RW
     - 0
     - well-formed headers, counted in their parse cycle

Scan and clock gating
---------------------

``scan_out`` is tied low in the RTL and ``scan_in`` bits ``2p`` and
``2p + 1`` feed the scan inputs of port p. Scan insertion in the flow
stitches the top's chains, including chain 8 for ``reg_clk``. Sixteen
``ceq_clock_gate`` cells, with their test enable on ``scan_en``, clock the
large registers that load only on an event.

.. list-table::
   :header-rows: 1

   * - registers
     - gates
     - enable
   * - header register (168 bits)
     - 1
     - header accepted
   * - update records (174 bits each)
     - 8
     - record allocated
   * - offer registers (75 bits each)
     - 4
     - offer loaded
   * - write buffer entries (270 bits each)
     - 6
     - data beat captured
   * - read-return registers (256 bits each)
     - 4
     - row served in the previous cycle
