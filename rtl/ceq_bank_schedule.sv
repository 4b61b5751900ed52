module ceq_bank_schedule
  import ceq_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic [PARTITIONS-1:0] head_valid,
  input  logic [9:0]            head_slot [PARTITIONS],
  input  logic [PARTITIONS-1:0] head_row,
  input  logic [PARTITIONS-1:0] head_rows,
  input  logic [2:0]            head_bank [PARTITIONS],
  input  logic [PARTITIONS-1:0] next_head_valid,
  input  logic [9:0]            next_head_slot [PARTITIONS],
  input  logic [PARTITIONS-1:0] next_head_row,
  input  logic [PARTITIONS-1:0] next_head_rows,
  input  logic [2:0]            next_head_bank [PARTITIONS],
  input  logic [PARTITIONS-1:0] next_head_due,
  input  logic [PARTITIONS-1:0] taken,

  output logic [PARTITIONS-1:0] served,
  output logic [2:0]            served_bank [PARTITIONS],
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
  logic [PARTITIONS-1:0] own_served;
  logic [PARTITIONS-1:0] copy_request [8];
  logic [PARTITIONS-1:0] copy_grant [8];
  logic [PARTITIONS-1:0] copy_shared [8];
  logic [1:0]            copy_pointer [8];
  logic [PARTITIONS-1:0] copy_served;
  logic [7:0]            busy_next;

  // same slot and row
  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int q = 0; q < PARTITIONS; q++) begin
        same_row[p][q] = head_slot[p] == head_slot[q] && head_row[p] == head_row[q];
      end
    end
  end

  // round robin per bank over its own requests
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

  always_comb begin
    own_served = '0;
    for (int b = 0; b < 8; b++) begin
      own_served = own_served | shared[b];
    end
  end

  // A one-row message is also stored as row 1 of its slot, in bank b ^ 4. A bank with no request
  // of its own serves, by a second round robin, a one-row request that bank b ^ 4 left waiting.
  // The first round robin never sees these accesses, so its bound on the wait still holds.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        copy_request[b][p] = request[b ^ 4][p] && !head_rows[p] && !own_served[p] && request[b] == '0;
      end
      copy_grant[b] = '0;
      for (int k = PARTITIONS - 1; k >= 0; k--) begin
        if (copy_request[b][2'(copy_pointer[b] + 2'(k))]) begin
          copy_grant[b] = '0;
          copy_grant[b][2'(copy_pointer[b] + 2'(k))] = 1'b1;
        end
      end
      copy_shared[b] = '0;
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int g = 0; g < PARTITIONS; g++) begin
          if (copy_request[b][p] && copy_grant[b][g] && same_row[p][g]) begin
            copy_shared[b][p] = 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    copy_served = '0;
    for (int b = 0; b < 8; b++) begin
      copy_served = copy_served | copy_shared[b];
    end
  end

  assign served = own_served | copy_served;

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      served_bank[p] = {head_bank[p][2] ^ copy_served[p], head_bank[p][1:0]};
    end
  end

  // access address
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      read_enable[b] = |request[b] || |copy_request[b];
      read_address[b] = '0;
      for (int g = 0; g < PARTITIONS; g++) begin
        if (grant[b][g]) begin
          read_address[b] = read_address[b] | {head_row[g], head_slot[g][9:3]};
        end
        if (copy_grant[b][g]) begin
          read_address[b] = read_address[b] | {1'b1, head_slot[g][9:3]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 8; b++) begin
        pointer[b] <= '0;
        copy_pointer[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 8; b++) begin
        for (int g = 0; g < PARTITIONS; g++) begin
          if (grant[b][g]) begin
            pointer[b] <= 2'(g + 1);
          end
          if (copy_grant[b][g]) begin
            copy_pointer[b] <= 2'(g + 1);
          end
        end
      end
    end
  end

  // The forecast for the next cycle counts as a rival every head that may still be there, one
  // served now included, which keeps the late served flags out of it. Only the port's own head
  // is taken exactly.
  logic [PARTITIONS-1:0] possible;
  logic [PARTITIONS-1:0] same_next [PARTITIONS];
  logic [PARTITIONS-1:0] rival [PARTITIONS];
  logic [PARTITIONS-1:0] contested;
  logic [PARTITIONS-1:0] crowded;
  logic [PARTITIONS-1:0] copy_idle;

  assign possible = taken | head_valid;

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int q = 0; q < PARTITIONS; q++) begin
        same_next[p][q] = next_head_slot[q] == next_head_slot[p] && next_head_row[q] == next_head_row[p];
        rival[p][q] = q != p && possible[q] && next_head_bank[q] == next_head_bank[p] && !same_next[p][q];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      contested[p] = rival[p] != '0;
      crowded[p] = 1'b0;
      copy_idle[p] = 1'b1;
      for (int q = 0; q < PARTITIONS; q++) begin
        for (int r = 0; r < PARTITIONS; r++) begin
          if (rival[p][q] && rival[p][r] && !same_next[q][r]) begin
            crowded[p] = 1'b1;
          end
        end
        if (possible[q] && next_head_bank[q] == (next_head_bank[p] ^ 3'd4)) begin
          copy_idle[p] = 1'b0;
        end
      end
    end
  end

  // The busy flags are registered so that the write pick starts from flops. A bank is busy when a
  // head not served by its own bank now will be on it, and also when a one-row head on bank b ^ 4
  // may have a rival, which covers every cycle in which it can serve a copy.
  always_comb begin
    busy_next = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (taken[p] || (head_valid[p] && !own_served[p])) begin
        busy_next[next_head_bank[p]] = 1'b1;
      end
      if (possible[p] && !next_head_rows[p] && contested[p]) begin
        busy_next[next_head_bank[p] ^ 3'd4] = 1'b1;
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
  // That head has no rival on its bank, or has been passed over three times already, or is a
  // one-row head whose rivals all want one row while bank b ^ 4 has no head of its own. The bank
  // then serves either that row or this one, and bank b ^ 4 serves this one from the copy.
  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      accept_next[p] = !next_head_valid[p] || next_head_due[p] || !contested[p]
                       || (!next_head_rows[p] && !crowded[p] && copy_idle[p]);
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
      assert ((read_enable & ~bank_busy) == '0) else $error("bank read in a cycle marked free for writes");
    end
  end

endmodule
