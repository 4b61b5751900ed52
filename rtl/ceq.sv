module ceq
  import ceq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,

  output logic         eg0_valid,
  input  logic         eg0_ready,
  output logic [127:0] eg0_data,
  output logic         eg0_last,
  output logic [4:0]   eg0_queue,
  input  logic [31:0]  eg0_pause,

  output logic         eg1_valid,
  input  logic         eg1_ready,
  output logic [127:0] eg1_data,
  output logic         eg1_last,
  output logic [4:0]   eg1_queue,
  input  logic [31:0]  eg1_pause,

  output logic         eg2_valid,
  input  logic         eg2_ready,
  output logic [127:0] eg2_data,
  output logic         eg2_last,
  output logic [4:0]   eg2_queue,
  input  logic [31:0]  eg2_pause,

  output logic         eg3_valid,
  input  logic         eg3_ready,
  output logic [127:0] eg3_data,
  output logic         eg3_last,
  output logic [4:0]   eg3_queue,
  input  logic [31:0]  eg3_pause,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out
);

  logic port_rst_n;
  logic core_next_rst_n;
  logic core_rst_n;
  logic reg_side_rst_n;

  logic [PARTITIONS-1:0] upd_valid;
  logic [PARTITIONS-1:0] upd_ready;
  logic [9:0]            upd_slot [PARTITIONS];
  logic [31:0]           upd_key [PARTITIONS];
  logic                  upd_rows [PARTITIONS];
  logic [31:0]           upd_mask [PARTITIONS];

  logic [PARTITIONS-1:0] rel_valid;
  logic [PARTITIONS-1:0] rel_ready;
  logic [9:0]            rel_slot [PARTITIONS];

  logic [PARTITIONS-1:0] rd_req_valid;
  logic [PARTITIONS-1:0] rd_req_ready;
  logic [9:0]            rd_req_slot [PARTITIONS];
  logic [PARTITIONS-1:0] rd_req_row;
  logic [PARTITIONS-1:0] rd_req_rows;
  logic [PARTITIONS-1:0] rd_rsp_valid;
  logic [255:0]          rd_rsp_data [PARTITIONS];

  logic [PARTITIONS-1:0] cfg_req;
  logic                  cfg_we;
  logic [9:0]            cfg_addr;
  logic [31:0]           cfg_wdata;
  logic [PARTITIONS-1:0] cfg_ack;
  logic [31:0]           cfg_rdata [PARTITIONS];

  logic [PARTITIONS-1:0] head_valid;
  logic [9:0]            head_slot [PARTITIONS];
  logic [PARTITIONS-1:0] head_row;
  logic [PARTITIONS-1:0] head_rows;
  logic [2:0]            head_bank [PARTITIONS];
  logic [PARTITIONS-1:0] next_head_valid;
  logic [9:0]            next_head_slot [PARTITIONS];
  logic [PARTITIONS-1:0] next_head_row;
  logic [PARTITIONS-1:0] next_head_rows;
  logic [2:0]            next_head_bank [PARTITIONS];
  logic [PARTITIONS-1:0] next_head_due;
  logic [PARTITIONS-1:0] taken;
  logic [PARTITIONS-1:0] served;
  logic [2:0]            served_bank [PARTITIONS];
  logic [PARTITIONS-1:0] accept_next;
  logic [7:0]            read_enable;
  logic [7:0]            read_address [8];
  logic [7:0]            bank_busy;
  logic [255:0]          bank_data [8];

  logic                  capture;
  logic [2:0]            capture_bank;
  logic [7:0]            capture_address;
  logic [2:0]            capture_tag;
  logic                  capture_copy;
  logic [2:0]            free_entries;
  logic [7:0]            tag_pending;
  logic [7:0]            write_enable;
  logic [7:0]            write_row;
  logic [6:0]            write_address;
  logic [255:0]          write_data;

  logic                  allocate;
  logic [7:0]            allocate_references;
  logic [9:0]            spare_slot;
  logic                  spare_available_next;
  logic [10:0]           free_slots;
  logic                  update_event;
  logic                  error_event;

  logic                  request_synced;
  logic                  request_we;
  logic [11:0]           request_address;
  logic [31:0]           request_wdata;
  logic                  core_ack;
  logic [31:0]           core_rdata;

  // The chains, scan_in[8] and the partition chain ends included, are
  // stitched by scan insertion in the flow.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] port_scan_out [PARTITIONS];
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = '0;

  ceq_reset u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .test_mode(test_mode),
    .port_rst_n(port_rst_n),
    .core_next_rst_n(core_next_rst_n),
    .core_rst_n(core_rst_n),
    .reg_side_rst_n(reg_side_rst_n)
  );

  ceq_ingress u_ingress (
    .clk(clk),
    .rst_n(core_rst_n),
    .next_rst_n(core_next_rst_n),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_key(in_data[31:0]),
    .in_length(in_data[39:32]),
    .in_mask(in_data[191:64]),
    .capture(capture),
    .capture_bank(capture_bank),
    .capture_address(capture_address),
    .capture_tag(capture_tag),
    .capture_copy(capture_copy),
    .free_entries(free_entries),
    .tag_pending(tag_pending),
    .allocate(allocate),
    .allocate_references(allocate_references),
    .spare_slot(spare_slot),
    .spare_available_next(spare_available_next),
    .update_event(update_event),
    .error_event(error_event),
    .upd_valid(upd_valid),
    .upd_ready(upd_ready),
    .upd_slot(upd_slot),
    .upd_key(upd_key),
    .upd_rows(upd_rows),
    .upd_mask(upd_mask)
  );

  ceq_write_buffer u_write_buffer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .capture(capture),
    .capture_bank(capture_bank),
    .capture_address(capture_address),
    .capture_tag(capture_tag),
    .capture_copy(capture_copy),
    .capture_data(in_data),
    .bank_busy(bank_busy),
    .write_enable(write_enable),
    .write_row(write_row),
    .write_address(write_address),
    .write_data(write_data),
    .free_entries(free_entries),
    .tag_pending(tag_pending)
  );

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_read
    ceq_read_queue u_queue (
      .clk(clk),
      .rst_n(core_rst_n),
      .rd_req_valid(rd_req_valid[p]),
      .rd_req_ready(rd_req_ready[p]),
      .rd_req_slot(rd_req_slot[p]),
      .rd_req_row(rd_req_row[p]),
      .rd_req_rows(rd_req_rows[p]),
      .served(served[p]),
      .accept_next(accept_next[p]),
      .head_valid(head_valid[p]),
      .head_slot(head_slot[p]),
      .head_row(head_row[p]),
      .head_rows(head_rows[p]),
      .head_bank(head_bank[p]),
      .next_head_valid(next_head_valid[p]),
      .next_head_slot(next_head_slot[p]),
      .next_head_row(next_head_row[p]),
      .next_head_rows(next_head_rows[p]),
      .next_head_bank(next_head_bank[p]),
      .next_head_due(next_head_due[p]),
      .taken(taken[p])
    );
  end

  ceq_bank_schedule u_bank_schedule (
    .clk(clk),
    .rst_n(core_rst_n),
    .head_valid(head_valid),
    .head_slot(head_slot),
    .head_row(head_row),
    .head_rows(head_rows),
    .head_bank(head_bank),
    .next_head_valid(next_head_valid),
    .next_head_slot(next_head_slot),
    .next_head_row(next_head_row),
    .next_head_rows(next_head_rows),
    .next_head_bank(next_head_bank),
    .next_head_due(next_head_due),
    .taken(taken),
    .served(served),
    .served_bank(served_bank),
    .accept_next(accept_next),
    .read_enable(read_enable),
    .read_address(read_address),
    .bank_busy(bank_busy)
  );

  ceq_message_buffer u_message_buffer (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .write_enable(write_enable),
    .write_row(write_row),
    .write_address(write_address),
    .write_data(write_data),
    .read_data(bank_data)
  );

  ceq_read_crossbar u_read_crossbar (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .served(served),
    .served_bank(served_bank),
    .bank_data(bank_data),
    .rd_rsp_valid(rd_rsp_valid),
    .rd_rsp_data(rd_rsp_data)
  );

  ceq_slot_manager u_slot_manager (
    .clk(clk),
    .rst_n(core_rst_n),
    .rel_valid(rel_valid),
    .rel_ready(rel_ready),
    .rel_slot(rel_slot),
    .allocate(allocate),
    .allocate_references(allocate_references),
    .spare_slot(spare_slot),
    .spare_available_next(spare_available_next),
    .free_slots(free_slots)
  );

  ceq_reg_port u_reg_port (
    .reg_clk(reg_clk),
    .reg_side_rst_n(reg_side_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk(clk),
    .request_synced(request_synced),
    .request_we(request_we),
    .request_address(request_address),
    .request_wdata(request_wdata),
    .core_ack(core_ack),
    .core_rdata(core_rdata)
  );

  ceq_reg_block u_reg_block (
    .clk(clk),
    .rst_n(core_rst_n),
    .request_synced(request_synced),
    .request_we(request_we),
    .request_address(request_address),
    .request_wdata(request_wdata),
    .core_ack(core_ack),
    .core_rdata(core_rdata),
    .update_event(update_event),
    .error_event(error_event),
    .free_slots(free_slots),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata)
  );

  ceq_port u_port0 (
    .clk(clk),
    .rst_n(port_rst_n),
    .upd_valid(upd_valid[0]),
    .upd_ready(upd_ready[0]),
    .upd_slot(upd_slot[0]),
    .upd_key(upd_key[0]),
    .upd_rows(upd_rows[0]),
    .upd_mask(upd_mask[0]),
    .rel_valid(rel_valid[0]),
    .rel_ready(rel_ready[0]),
    .rel_slot(rel_slot[0]),
    .rd_req_valid(rd_req_valid[0]),
    .rd_req_ready(rd_req_ready[0]),
    .rd_req_slot(rd_req_slot[0]),
    .rd_req_row(rd_req_row[0]),
    .rd_req_rows(rd_req_rows[0]),
    .rd_rsp_valid(rd_rsp_valid[0]),
    .rd_rsp_data(rd_rsp_data[0]),
    .cfg_req(cfg_req[0]),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack[0]),
    .cfg_rdata(cfg_rdata[0]),
    .eg_valid(eg0_valid),
    .eg_ready(eg0_ready),
    .eg_data(eg0_data),
    .eg_last(eg0_last),
    .eg_queue(eg0_queue),
    .eg_pause(eg0_pause),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(port_scan_out[0])
  );

  ceq_port u_port1 (
    .clk(clk),
    .rst_n(port_rst_n),
    .upd_valid(upd_valid[1]),
    .upd_ready(upd_ready[1]),
    .upd_slot(upd_slot[1]),
    .upd_key(upd_key[1]),
    .upd_rows(upd_rows[1]),
    .upd_mask(upd_mask[1]),
    .rel_valid(rel_valid[1]),
    .rel_ready(rel_ready[1]),
    .rel_slot(rel_slot[1]),
    .rd_req_valid(rd_req_valid[1]),
    .rd_req_ready(rd_req_ready[1]),
    .rd_req_slot(rd_req_slot[1]),
    .rd_req_row(rd_req_row[1]),
    .rd_req_rows(rd_req_rows[1]),
    .rd_rsp_valid(rd_rsp_valid[1]),
    .rd_rsp_data(rd_rsp_data[1]),
    .cfg_req(cfg_req[1]),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack[1]),
    .cfg_rdata(cfg_rdata[1]),
    .eg_valid(eg1_valid),
    .eg_ready(eg1_ready),
    .eg_data(eg1_data),
    .eg_last(eg1_last),
    .eg_queue(eg1_queue),
    .eg_pause(eg1_pause),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(port_scan_out[1])
  );

  ceq_port u_port2 (
    .clk(clk),
    .rst_n(port_rst_n),
    .upd_valid(upd_valid[2]),
    .upd_ready(upd_ready[2]),
    .upd_slot(upd_slot[2]),
    .upd_key(upd_key[2]),
    .upd_rows(upd_rows[2]),
    .upd_mask(upd_mask[2]),
    .rel_valid(rel_valid[2]),
    .rel_ready(rel_ready[2]),
    .rel_slot(rel_slot[2]),
    .rd_req_valid(rd_req_valid[2]),
    .rd_req_ready(rd_req_ready[2]),
    .rd_req_slot(rd_req_slot[2]),
    .rd_req_row(rd_req_row[2]),
    .rd_req_rows(rd_req_rows[2]),
    .rd_rsp_valid(rd_rsp_valid[2]),
    .rd_rsp_data(rd_rsp_data[2]),
    .cfg_req(cfg_req[2]),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack[2]),
    .cfg_rdata(cfg_rdata[2]),
    .eg_valid(eg2_valid),
    .eg_ready(eg2_ready),
    .eg_data(eg2_data),
    .eg_last(eg2_last),
    .eg_queue(eg2_queue),
    .eg_pause(eg2_pause),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(port_scan_out[2])
  );

  ceq_port u_port3 (
    .clk(clk),
    .rst_n(port_rst_n),
    .upd_valid(upd_valid[3]),
    .upd_ready(upd_ready[3]),
    .upd_slot(upd_slot[3]),
    .upd_key(upd_key[3]),
    .upd_rows(upd_rows[3]),
    .upd_mask(upd_mask[3]),
    .rel_valid(rel_valid[3]),
    .rel_ready(rel_ready[3]),
    .rel_slot(rel_slot[3]),
    .rd_req_valid(rd_req_valid[3]),
    .rd_req_ready(rd_req_ready[3]),
    .rd_req_slot(rd_req_slot[3]),
    .rd_req_row(rd_req_row[3]),
    .rd_req_rows(rd_req_rows[3]),
    .rd_rsp_valid(rd_rsp_valid[3]),
    .rd_rsp_data(rd_rsp_data[3]),
    .cfg_req(cfg_req[3]),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack[3]),
    .cfg_rdata(cfg_rdata[3]),
    .eg_valid(eg3_valid),
    .eg_ready(eg3_ready),
    .eg_data(eg3_data),
    .eg_last(eg3_last),
    .eg_queue(eg3_queue),
    .eg_pause(eg3_pause),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(port_scan_out[3])
  );

endmodule
