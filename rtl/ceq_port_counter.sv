module ceq_port_counter (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        event_valid,
  input  logic        write,
  input  logic [31:0] write_data,
  output logic [31:0] value
);

  logic        gated_clock;
  logic [2:0]  byte_full;
  logic [3:0]  byte_carry;
  logic [31:0] incremented;
  logic [31:0] value_next;

  // the carries between bytes come from registered all-ones flags, so the increment is eight bits deep
  assign byte_carry = {&byte_full, &byte_full[1:0], byte_full[0], 1'b1};

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      incremented[8*index +: 8] = value[8*index +: 8] + 8'(byte_carry[index]);
    end
  end

  assign value_next = write ? write_data : incremented;

  ceq_clock_gate u_gate (
    .clk(clk),
    .enable(reset || write || event_valid),
    .test_enable(scan_en),
    .gated_clk(gated_clock)
  );

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      value <= '0;
      byte_full <= '0;
    end else begin
      value <= value_next;
      for (int index = 0; index < 3; index++) begin
        byte_full[index] <= &value_next[8*index +: 8];
      end
    end
  end

endmodule
