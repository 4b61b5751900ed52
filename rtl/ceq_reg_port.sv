module ceq_reg_port (
  input  logic        reg_clk,
  input  logic        reg_side_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        clk,
  output logic        request_synced,
  output logic        request_we,
  output logic [11:0] request_address,
  output logic [31:0] request_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  logic       request;
  logic       ack_synced;
  logic       start;
  logic [1:0] settle;

  ceq_sync u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_synced)
  );

  ceq_sync u_ack_sync (
    .clk(reg_clk),
    .d(core_ack),
    .q(ack_synced)
  );

  // A new request waits until the core has dropped the last acknowledge.
  // After a reset it also waits three cycles, so the core has seen the
  // request fall and an acknowledge of an abandoned access, still in the
  // synchronizer when the reset ended, is gone before the next request.
  assign start = reg_req & ~request & ~reg_ack & ~ack_synced & settle == 2'd0;

  always_ff @(posedge reg_clk) begin
    if (!reg_side_rst_n) begin
      settle <= 2'd3;
    end else if (settle != 2'd0) begin
      settle <= settle - 2'd1;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_side_rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      request <= start | (request & reg_req);
      reg_ack <= request & (reg_ack | ack_synced);
      if (request && ack_synced && !reg_ack) begin
        reg_rdata <= core_rdata;
      end
    end
  end

  // request fields
  always_ff @(posedge reg_clk) begin
    if (start) begin
      request_we <= reg_we;
      request_address <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

endmodule
