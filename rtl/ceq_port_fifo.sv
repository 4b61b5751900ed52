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

  // The checks start with the first reset: before it the state is not
  // defined, and a top that resets through a pipeline reaches here late.
  // The flag has no load outside the checks and synthesis removes it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) checks_armed <= 1'b1;
    if (checks_armed && !reset) begin
      assert (!(push && !pop && count == DEPTH[INDEX_BITS:0])) else $error("fifo overflow");
      assert (!(pop && count == '0)) else $error("fifo underflow");
    end
  end

endmodule
