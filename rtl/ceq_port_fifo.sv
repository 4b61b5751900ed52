module ceq_port_fifo #(
  parameter int WIDTH = 10,
  parameter int INDEX_BITS = 2
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic [WIDTH-1:0]      head,
  output logic                  not_empty,
  output logic [INDEX_BITS:0]   count
);

  localparam int DEPTH = 1 << INDEX_BITS;

  logic [WIDTH-1:0]      entries [DEPTH];
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS-1:0] write_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_index <= '0;
      write_index <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_index] <= push_data;
    end
  end

  assign head = entries[read_index];
  assign not_empty = count != '0;

  // the unit's checks start once it has been reset (ceq_port_checks_on)
  logic checks_on;

  ceq_port_checks_on u_checks_on (
    .clk(clk),
    .reset(reset),
    .on(checks_on)
  );

  always_ff @(posedge clk) begin
    if (checks_on && !reset) begin
      assert (!(push && !pop && count == DEPTH[INDEX_BITS:0])) else $error("fifo overflow");
      assert (!(pop && count == '0)) else $error("fifo underflow");
    end
  end

endmodule
