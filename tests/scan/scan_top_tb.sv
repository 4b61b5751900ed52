module scan_top_tb;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic [8:0] scan_in;
  logic [8:0] scan_out;
  logic [1:0] done;
  int passed [2];
  int failed [2];

  // both clocks shift at 100 MHz, reg_clk a quarter period behind
  always #5ns clk = ~clk;

  initial begin
    #2.5ns;
    forever #5ns reg_clk = ~reg_clk;
  end

  ceq dut (
    .clk(clk),
    .rst_n(1'b1),
    .reg_clk(reg_clk),
    .reg_rst_n(1'b1),
    .in_valid(1'b0),
    .in_ready(),
    .in_data('0),
    .eg0_valid(),
    .eg0_ready(1'b0),
    .eg0_data(),
    .eg0_last(),
    .eg0_queue(),
    .eg0_pause('0),
    .eg1_valid(),
    .eg1_ready(1'b0),
    .eg1_data(),
    .eg1_last(),
    .eg1_queue(),
    .eg1_pause('0),
    .eg2_valid(),
    .eg2_ready(1'b0),
    .eg2_data(),
    .eg2_last(),
    .eg2_queue(),
    .eg2_pause('0),
    .eg3_valid(),
    .eg3_ready(1'b0),
    .eg3_data(),
    .eg3_last(),
    .eg3_queue(),
    .eg3_pause('0),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr('0),
    .reg_wdata('0),
    .reg_ack(),
    .reg_rdata(),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // chains 0 to 7 on clk, chain 8 on reg_clk
  scan_shift #(.CHAINS(8), .FIRST(0)) u_core_shift (
    .clock(clk),
    .scan_in(scan_in[7:0]),
    .scan_out(scan_out[7:0]),
    .done(done[0]),
    .passed(passed[0]),
    .failed(failed[0])
  );

  scan_shift #(.CHAINS(1), .FIRST(8)) u_register_shift (
    .clock(reg_clk),
    .scan_in(scan_in[8]),
    .scan_out(scan_out[8]),
    .done(done[1]),
    .passed(passed[1]),
    .failed(failed[1])
  );

  initial begin
    fork
      @(posedge done[0]);
      @(posedge done[1]);
    join
    $display("scan: %0d passed, %0d failed", passed[0] + passed[1], failed[0] + failed[1]);
    $finish;
  end

  initial begin
    #1ms;
    $display("scan: 0 passed, 9 failed (watchdog)");
    $finish;
  end

endmodule
