module ceq_bank_schedule
  import ceq_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic [PARTITIONS-1:0] head_valid,
  input  logic [9:0]            head_slot [PARTITIONS],
  input  logic [PARTITIONS-1:0] head_row,
  input  logic [2:0]            head_bank [PARTITIONS],
  input  logic [PARTITIONS-1:0] next_head_valid,
  input  logic [9:0]            next_head_slot [PARTITIONS],
  input  logic [PARTITIONS-1:0] next_head_row,
  input  logic [2:0]            next_head_bank [PARTITIONS],
  input  logic [PARTITIONS-1:0] next_head_due,

  output logic [PARTITIONS-1:0] served,
  output logic [PARTITIONS-1:0] accept_next,
  output logic [7:0]            read_enable,
  output logic [7:0]            read_address [8],
  output logic [7:0]            bank_busy
);

  logic [PARTITIONS-1:0] request [8];
  logic [PARTITIONS-1:0] grant [8];
  logic [PARTITIONS-1:0] shared [8];
  logic [1:0]            pointer [8];
  logic [PARTITIONS-1:0] same_row [PARTITIONS];
  logic [7:0]            busy_next;

  // same slot and row
  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int q = 0; q < PARTITIONS; q++) begin
        same_row[p][q] = head_slot[p] == head_slot[q] && head_row[p] == head_row[q];
      end
    end
  end

  // round robin per bank
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        request[b][p] = head_valid[p] && head_bank[p] == 3'(b);
      end
      grant[b] = '0;
      for (int k = PARTITIONS - 1; k >= 0; k--) begin
        if (request[b][2'(pointer[b] + 2'(k))]) begin
          grant[b] = '0;
          grant[b][2'(pointer[b] + 2'(k))] = 1'b1;
        end
      end
      shared[b] = '0;
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int g = 0; g < PARTITIONS; g++) begin
          if (request[b][p] && grant[b][g] && same_row[p][g]) begin
            shared[b][p] = 1'b1;
          end
        end
      end
    end
  end

  // access address
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      read_enable[b] = |request[b];
      read_address[b] = '0;
      for (int g = 0; g < PARTITIONS; g++) begin
        if (grant[b][g]) begin
          read_address[b] = read_address[b] | {head_row[g], head_slot[g][9:3]};
        end
      end
    end
  end

  always_comb begin
    served = '0;
    for (int b = 0; b < 8; b++) begin
      served = served | shared[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 8; b++) begin
        pointer[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 8; b++) begin
        for (int g = 0; g < PARTITIONS; g++) begin
          if (grant[b][g]) begin
            pointer[b] <= 2'(g + 1);
          end
        end
      end
    end
  end

  // The busy flags are registered from the next heads so that the write
  // pick starts from flops.
  always_comb begin
    busy_next = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (next_head_valid[p]) begin
        busy_next[next_head_bank[p]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_busy <= '0;
    end else begin
      bank_busy <= busy_next;
    end
  end

  // A port takes its next request only when its head of the next cycle is sure to be served then,
  // so a taken request waits for its bank alone and the waits of successive rows never add up.
  // That head has no rival on its bank, or has been passed over three times already.
  logic [PARTITIONS-1:0] contested;

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      contested[p] = 1'b0;
      for (int q = 0; q < PARTITIONS; q++) begin
        if (q != p && next_head_valid[q] && next_head_bank[q] == next_head_bank[p]
            && !(next_head_slot[q] == next_head_slot[p] && next_head_row[q] == next_head_row[p])) begin
          contested[p] = 1'b1;
        end
      end
      accept_next[p] = !next_head_valid[p] || next_head_due[p] || !contested[p];
    end
  end

endmodule
