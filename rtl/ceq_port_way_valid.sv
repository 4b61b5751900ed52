module ceq_port_way_valid
  import ceq_pkg::*;
(
  input  logic       clk,
  input  logic       reset,

  input  logic [7:0] read_bucket,
  output logic [2:0] read_valid,

  input  logic       set_valid,
  input  logic [7:0] set_bucket,
  input  logic [1:0] set_way,

  input  logic       clear_valid,
  input  logic [7:0] clear_bucket,
  input  logic [1:0] clear_way
);

  logic [3*BUCKETS-1:0] valid;
  logic [3*BUCKETS-1:0] valid_next;
  logic [BUCKETS-1:0]   set_row;
  logic [BUCKETS-1:0]   clear_row;
  logic [2:0]           set_column;
  logic [2:0]           clear_column;

  assign read_valid = valid[3*read_bucket +: 3];

  // shared row and column decoders
  always_comb begin
    for (int bucket = 0; bucket < BUCKETS; bucket++) begin
      set_row[bucket] = set_bucket == 8'(bucket);
      clear_row[bucket] = clear_bucket == 8'(bucket);
    end
    for (int way = 0; way < 3; way++) begin
      set_column[way] = set_valid && set_way == 2'(way);
      clear_column[way] = clear_valid && clear_way == 2'(way);
    end
  end

  // a set and a clear of one way in one cycle come from a new entry and a departing one, so the set wins
  always_comb begin
    for (int index = 0; index < 3 * BUCKETS; index++) begin
      valid_next[index] = (set_row[index / 3] && set_column[index % 3]) || (valid[index] && !(clear_row[index / 3] && clear_column[index % 3]));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= valid_next;
    end
  end

endmodule
