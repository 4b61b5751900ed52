module ceq_read_queue (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       rd_req_valid,
  output logic       rd_req_ready,
  input  logic [9:0] rd_req_slot,
  input  logic       rd_req_row,

  input  logic       served,
  output logic       head_valid,
  output logic [9:0] head_slot,
  output logic       head_row,
  output logic [2:0] head_bank,
  output logic       next_head_valid,
  output logic [2:0] next_head_bank
);

  localparam int DEPTH = 4;

  logic [2:0] count;
  logic [9:0] entry_slot [DEPTH];
  logic       entry_row [DEPTH];
  logic [2:0] entry_bank [DEPTH];
  logic [9:0] next_slot [DEPTH];
  logic       next_row [DEPTH];
  logic [2:0] next_bank [DEPTH];
  logic [2:0] incoming_bank;
  logic       push;
  logic       pop;
  logic [2:0] kept;

  assign push = rd_req_valid & rd_req_ready;
  assign pop = served & head_valid;
  assign kept = count - {2'b00, pop};

  // bank (s + 4r) mod 8
  assign incoming_bank = {rd_req_slot[2] ^ rd_req_row, rd_req_slot[1:0]};

  // shift queue
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop && i < DEPTH - 1) begin
        next_slot[i] = entry_slot[i + 1];
        next_row[i] = entry_row[i + 1];
        next_bank[i] = entry_bank[i + 1];
      end else begin
        next_slot[i] = entry_slot[i];
        next_row[i] = entry_row[i];
        next_bank[i] = entry_bank[i];
      end
      if (push && kept == 3'(i)) begin
        next_slot[i] = rd_req_slot;
        next_row[i] = rd_req_row;
        next_bank[i] = incoming_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_slot[i] <= next_slot[i];
      entry_row[i] <= next_row[i];
      entry_bank[i] <= next_bank[i];
    end
  end

  // Ready leaves out this cycle's grant to keep the arbiter off its path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      rd_req_ready <= 1'b1;
    end else begin
      count <= kept + {2'b00, push};
      rd_req_ready <= (count + {2'b00, push}) < 3'(DEPTH);
    end
  end

  assign head_valid = count != 3'd0;
  assign head_slot = entry_slot[0];
  assign head_row = entry_row[0];
  assign head_bank = entry_bank[0];
  assign next_head_valid = (kept + {2'b00, push}) != 3'd0;
  assign next_head_bank = next_bank[0];

endmodule
