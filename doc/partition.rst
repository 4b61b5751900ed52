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
