module scan_port_tb;

  logic clk = 1'b0;
  logic [1:0] scan_in;
  logic [1:0] scan_out;
  logic done;
  int passed;
  int failed;

  // shift at 100 MHz
  always #5ns clk = ~clk;

  ceq_port dut (
    .clk(clk),
    .rst_n(1'b1),
    .upd_valid(1'b0),
    .upd_ready(),
    .upd_slot('0),
    .upd_key('0),
    .upd_rows(1'b0),
    .upd_mask('0),
    .rel_valid(),
    .rel_ready(1'b0),
    .rel_slot(),
    .rd_req_valid(),
    .rd_req_ready(1'b0),
    .rd_req_slot(),
    .rd_req_row(),
    .rd_rsp_valid(1'b0),
    .rd_rsp_data('0),
    .cfg_req(1'b0),
    .cfg_we(1'b0),
    .cfg_addr('0),
    .cfg_wdata('0),
    .cfg_ack(),
    .cfg_rdata(),
    .eg_valid(),
    .eg_ready(1'b0),
    .eg_data(),
    .eg_last(),
    .eg_queue(),
    .eg_pause('0),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_shift #(.CHAINS(2), .FIRST(0)) u_shift (
    .clock(clk),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .done(done),
    .passed(passed),
    .failed(failed)
  );

  initial begin
    @(posedge done);
    $display("scan: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #1ms;
    $display("scan: 0 passed, 2 failed (watchdog)");
    $finish;
  end

endmodule
