`timescale 1ns/1ps

module ceq_xprop_tb;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [255:0] in_data = '0;

  logic [3:0]   eg_valid;
  logic [3:0]   eg_last;
  logic [4:0]   eg_queue [4];

  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [8:0]   scan_out;

  always #0.6 clk = ~clk;
  always #4.0 reg_clk = ~reg_clk;

  ceq dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .eg0_valid(eg_valid[0]),
    .eg0_ready(1'b1),
    .eg0_data(),
    .eg0_last(eg_last[0]),
    .eg0_queue(eg_queue[0]),
    .eg0_pause(32'h0),
    .eg1_valid(eg_valid[1]),
    .eg1_ready(1'b1),
    .eg1_data(),
    .eg1_last(eg_last[1]),
    .eg1_queue(eg_queue[1]),
    .eg1_pause(32'h0),
    .eg2_valid(eg_valid[2]),
    .eg2_ready(1'b1),
    .eg2_data(),
    .eg2_last(eg_last[2]),
    .eg2_queue(eg_queue[2]),
    .eg2_pause(32'h0),
    .eg3_valid(eg_valid[3]),
    .eg3_ready(1'b1),
    .eg3_data(),
    .eg3_last(eg_last[3]),
    .eg3_queue(eg_queue[3]),
    .eg3_pause(32'h0),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(9'h0),
    .scan_out(scan_out)
  );

  integer errors = 0;
  integer cycle;

  task automatic check_controls(input string phase);
    if ($isunknown(in_ready) || $isunknown(eg_valid) || $isunknown(eg_last) || $isunknown(reg_ack)) begin
      errors = errors + 1;
      if (errors < 10) begin
        $display("%s: unknown control output at %0t: in_ready=%b eg_valid=%b eg_last=%b reg_ack=%b",
                 phase, $time, in_ready, eg_valid, eg_last, reg_ack);
      end
    end
  endtask

  // reset held for 20 core cycles, then both domains run idle
  initial begin
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (12) @(posedge clk);
    for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
      @(negedge clk);
      check_controls("after reset");
    end

    // one register read, so the acknowledge path leaves reset known too
    @(posedge reg_clk);
    reg_addr = 12'h301;
    reg_req = 1'b1;
    for (cycle = 0; cycle < 400 && reg_ack !== 1'b1; cycle = cycle + 1) begin
      @(negedge clk);
      check_controls("register read");
    end
    if (reg_ack !== 1'b1) begin
      errors = errors + 1;
      $display("register read: no acknowledge");
    end
    else if ($isunknown(reg_rdata)) begin
      errors = errors + 1;
      $display("register read: unknown data %h", reg_rdata);
    end

    if (errors == 0) begin
      $display("xprop: 1 passed, 0 failed");
    end
    else begin
      $display("xprop: 0 passed, 1 failed (%0d unknown samples)", errors);
    end
    $finish;
  end

endmodule
