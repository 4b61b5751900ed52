module ceq_port_round_robin (
  input  logic        clk,
  input  logic        reset,
  input  logic [31:0] request,
  input  logic        enable,
  output logic        grant_valid,
  output logic [31:0] grant,
  output logic [4:0]  grant_index
);

  logic [4:0]  last_index;
  logic [31:0] above;
  logic [31:0] request_above;
  logic [31:0] first_above;
  logic [31:0] first_any;

  // lowest set bit, found per group of eight and then across the groups
  function automatic logic [31:0] lowest_first(input logic [31:0] vector);
    logic [3:0]  group_any;
    logic [3:0]  group_first;
    logic [31:0] local_first;
    logic        seen;
    for (int group = 0; group < 4; group++) begin
      group_any[group] = |vector[8*group +: 8];
      seen = 1'b0;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        local_first[8*group + bit_index] = vector[8*group + bit_index] & !seen;
        seen = seen | vector[8*group + bit_index];
      end
    end
    seen = 1'b0;
    for (int group = 0; group < 4; group++) begin
      group_first[group] = group_any[group] & !seen;
      seen = seen | group_any[group];
    end
    for (int index = 0; index < 32; index++) begin
      lowest_first[index] = local_first[index] & group_first[index / 8];
    end
  endfunction

  always_comb begin
    for (int index = 0; index < 32; index++) begin
      above[index] = index > last_index;
    end
  end

  assign request_above = request & above;
  assign first_above = lowest_first(request_above);
  assign first_any = lowest_first(request);
  assign grant = (|request_above) ? first_above : first_any;
  assign grant_valid = |request;

  always_comb begin
    grant_index = '0;
    for (int index = 0; index < 32; index++) begin
      grant_index = grant_index | ({5{grant[index]}} & 5'(index));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_index <= 5'd31;
    end else if (grant_valid && enable) begin
      last_index <= grant_index;
    end
  end

endmodule
