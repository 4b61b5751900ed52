module ceq_read_queue (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       rd_req_valid,
  output logic       rd_req_ready,
  input  logic [9:0] rd_req_slot,
  input  logic       rd_req_row,
  input  logic       rd_req_rows,

  input  logic       served,
  input  logic       accept_next,
  output logic       head_valid,
  output logic [9:0] head_slot,
  output logic       head_row,
  output logic       head_rows,
  output logic [2:0] head_bank,
  output logic       next_head_valid,
  output logic [9:0] next_head_slot,
  output logic       next_head_row,
  output logic       next_head_rows,
  output logic [2:0] next_head_bank,
  output logic       next_head_due,
  output logic       taken
);

  logic       push;
  logic       pop;
  logic [1:0] waits;
  logic [2:0] incoming_bank;

  assign push = rd_req_valid && rd_req_ready;
  assign pop = served && head_valid;

  // bank (s + 4r) mod 8
  assign incoming_bank = {rd_req_slot[2] ^ rd_req_row, rd_req_slot[1:0]};

  // a request is only taken when the head leaves in the same cycle, so one entry is enough
  always_ff @(posedge clk) begin
    if (push) begin
      head_slot <= rd_req_slot;
      head_row <= rd_req_row;
      head_rows <= rd_req_rows;
      head_bank <= incoming_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      waits <= '0;
    end else begin
      head_valid <= next_head_valid;
      if (push || pop) begin
        waits <= '0;
      end else if (head_valid) begin
        waits <= waits + 2'd1;
      end
    end
  end

  // the head of the next cycle, for the grant forecast and the write pick
  assign next_head_valid = push || (head_valid && !pop);
  assign next_head_slot = push ? rd_req_slot : head_slot;
  assign next_head_row = push ? rd_req_row : head_row;
  assign next_head_rows = push ? rd_req_rows : head_rows;
  assign next_head_bank = push ? incoming_bank : head_bank;

  // A head passed over three times has every other port behind it in the bank's round robin,
  // so it is granted in its fourth cycle. A head served now needs no forecast, so the late
  // served flag is left out here.
  assign next_head_due = !push && head_valid && waits == 2'd2;
  assign taken = push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_req_ready <= 1'b1;
    end else begin
      rd_req_ready <= accept_next;
    end
  end

  // the unit's checks start once it has been reset (ceq_port_checks_on)
  logic checks_on;

  ceq_port_checks_on u_checks_on (
    .clk(clk),
    .reset(!rst_n),
    .on(checks_on)
  );

  always_ff @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (!(rd_req_ready && head_valid && !served)) else $error("rd_req_ready high while the held request waits");
      assert (!(head_valid && !served && waits == 2'd3)) else $error("held request not served in its fourth cycle");
    end
  end

endmodule
