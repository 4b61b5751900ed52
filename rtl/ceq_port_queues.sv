module ceq_port_queues
  import ceq_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  // decision conditions
  input  logic [31:0]             eg_pause,
  input  logic                    dequeue_open,
  input  logic                    two_rows_open,
  input  logic                    block_valid,
  input  logic [4:0]              block_queue,
  input  logic                    slip_valid,
  input  logic                    slip_hit,
  input  logic [4:0]              slip_queue,
  input  logic [1:0]              slip_bank,

  // enqueue commit
  input  logic                    commit_append,
  input  logic [4:0]              commit_queue,
  input  logic [9:0]              commit_tail,

  // pool writes that can land on a head entry
  input  logic                    enqueue_write_valid,
  input  logic [4:0]              enqueue_write_queue,
  input  logic [9:0]              enqueue_write_entry,
  input  logic [31:0]             enqueue_write_word,
  input  logic [9:0]              slip_entry,
  input  logic [31:0]             slip_word,

  // head refill returned from the pool in D1
  input  logic [31:0]             refill_word,

  // D0 decision
  output logic                    decision_valid,
  output logic [4:0]              decision_queue,
  output logic [9:0]              decision_slot,
  output logic                    decision_rows,
  output logic [7:0]              decision_address,
  output logic [3:0]              decision_bank,
  output logic                    decision_possible,

  // D1 register
  output logic                    d1_valid,
  output logic [9:0]              d1_entry,
  output logic [1:0]              d1_bank,
  output logic                    d1_clear,
  output logic [7:0]              d1_bucket,
  output logic [1:0]              d1_way,

  output logic [QUEUES-1:0][9:0]  tail_entries,
  output logic [QUEUES-1:0][10:0] counts
);

  // head register word, as written to the pool
  localparam int NEXT_LSB = 0;
  localparam int SLOT_LSB = 10;
  localparam int ROWS_BIT = 20;
  localparam int INDEXED_BIT = 21;
  localparam int WAY_LSB = 22;
  localparam int BUCKET_LSB = 24;

  logic [QUEUES-1:0][9:0]  head_entries;
  logic [QUEUES-1:0][31:0] head_words;
  logic [QUEUES-1:0]       occupied;
  logic [QUEUES-1:0]       landed;
  logic [QUEUES-1:0]       ready;
  logic [QUEUES-1:0]       held;
  logic [4:0]              d1_queue;

  // D0 eligibility and round robin
  logic [31:0]       request;
  logic [QUEUES-1:0] grant;
  logic              grant_valid;
  logic [4:0]        grant_index;

  if (QUEUES < 32) begin : g_unused
    assign request[31:QUEUES] = '0;
  end

  // The decision rule and the one-cycle holds gate only the round robin's one-hot result, which
  // keeps decision_open off the path to the refill address. A held or refused candidate stops
  // every decision in that cycle and leaves the pointer where it is, so no queue is passed over.
  // Each queue's permission comes from flops: its head's row count picks the one-row or the
  // two-row flag, so the stricter limit holds back only a two-row message.
  logic [31:0]       grant_candidate;
  logic              candidate_valid;
  logic [QUEUES-1:0] two_rows;
  logic [QUEUES-1:0] allowed;
  logic [QUEUES-1:0] waiting;

  ceq_port_round_robin u_round_robin (
    .clk(clk),
    .reset(reset),
    .request(request),
    .enable(grant_valid),
    .grant_valid(candidate_valid),
    .grant(grant_candidate),
    .grant_index(grant_index)
  );

  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_rows
    assign two_rows[queue] = head_words[queue][ROWS_BIT];
    assign allowed[queue] = dequeue_open && (two_rows_open || !two_rows[queue]) && !waiting[queue];
  end

  assign grant = grant_candidate[QUEUES-1:0] & allowed;
  assign grant_valid = |grant;

  // a push waits in every cycle in which a decision can be made, because the refill bank is known late
  assign decision_possible = candidate_valid && dequeue_open && (grant_candidate[QUEUES-1:0] & waiting) == '0;

  logic [31:0] chosen_word;
  logic [9:0]  chosen_entry;
  logic [QUEUES-1:0][3:0] next_banks;

  // the refill bank is decoded per queue before the choice, so the pool sees it as early as the address
  always_comb begin
    chosen_word = '0;
    chosen_entry = '0;
    decision_bank = '0;
    for (int queue = 0; queue < QUEUES; queue++) begin
      chosen_word = chosen_word | ({32{grant_candidate[queue]}} & head_words[queue]);
      chosen_entry = chosen_entry | ({10{grant_candidate[queue]}} & head_entries[queue]);
      decision_bank = decision_bank | ({4{grant_candidate[queue] && allowed[queue]}} & next_banks[queue]);
    end
  end

  assign decision_valid = grant_valid;
  assign decision_queue = grant_index;
  assign decision_slot = chosen_word[SLOT_LSB +: 10];
  assign decision_rows = chosen_word[ROWS_BIT];
  assign decision_address = chosen_word[NEXT_LSB + 2 +: 8];

  always_ff @(posedge clk) begin
    if (reset) begin
      d1_valid <= 1'b0;
      d1_clear <= 1'b0;
    end else begin
      d1_valid <= grant_valid;
      d1_clear <= grant_valid && chosen_word[INDEXED_BIT];
    end
  end

  always_ff @(posedge clk) begin
    d1_queue <= grant_index;
    d1_entry <= chosen_entry;
    d1_bank <= chosen_word[NEXT_LSB +: 2];
    d1_bucket <= chosen_word[BUCKET_LSB +: 8];
    d1_way <= chosen_word[WAY_LSB +: 2];
  end

  // pool write to a head entry, including a refill landing in the same cycle
  logic [4:0]  head_write_queue;
  logic [9:0]  head_write_entry;
  logic [31:0] head_write_word;
  logic        head_write_valid;
  logic        head_write_match;

  assign head_write_valid = slip_valid || enqueue_write_valid;
  assign head_write_queue = slip_valid ? slip_queue : enqueue_write_queue;
  assign head_write_entry = slip_valid ? slip_entry : enqueue_write_entry;
  assign head_write_word = slip_valid ? slip_word : enqueue_write_word;
  assign head_write_match = head_write_valid && head_write_entry == head_entries[head_write_queue];

  // per-queue registers
  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_queue
    logic        granted;
    logic        landing;
    logic        written;
    logic        appended;
    logic [10:0] count_next;
    logic        count_above_one;
    logic        occupied_next;
    logic        landed_next;
    logic        head_clock;
    logic [31:0] head_word;

    // a queue waits while a hit on it is at E4 or slipped to E5, and while its refill bank is taken
    assign request[queue] = ready[queue];
    assign waiting[queue] = held[queue] || (slip_valid && slip_hit && slip_queue == 5'(queue)) || (slip_valid && head_word[NEXT_LSB +: 2] == slip_bank);
    assign granted = grant[queue];
    assign landing = d1_valid && d1_queue == 5'(queue);
    assign written = head_write_match && head_write_queue == 5'(queue);
    assign appended = commit_append && commit_queue == 5'(queue);

    assign count_above_one = counts[queue] > 11'd1;
    assign occupied_next = appended || (granted ? count_above_one : occupied[queue]);
    assign landed_next = !granted && (landed[queue] || landing);

    always_comb begin
      count_next = counts[queue];
      if (appended && !granted) begin
        count_next = counts[queue] + 11'd1;
      end else if (granted && !appended) begin
        count_next = counts[queue] - 11'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        head_entries[queue] <= 10'(queue);
        tail_entries[queue] <= 10'(queue);
        counts[queue] <= '0;
        occupied[queue] <= 1'b0;
        landed[queue] <= 1'b1;
        ready[queue] <= 1'b0;
        held[queue] <= 1'b0;
      end else begin
        held[queue] <= block_valid && block_queue == 5'(queue);
        counts[queue] <= count_next;
        occupied[queue] <= occupied_next;
        landed[queue] <= landed_next;
        ready[queue] <= occupied_next && landed_next && !eg_pause[queue];
        if (granted) begin
          head_entries[queue] <= head_words[queue][NEXT_LSB +: 10];
        end
        if (appended) begin
          tail_entries[queue] <= commit_tail;
        end
      end
    end

    ceq_clock_gate u_head_gate (
      .clk(clk),
      .enable(landing || written),
      .test_enable(scan_en),
      .gated_clk(head_clock)
    );

    // a write that lands with the refill replaces the returned word
    always_ff @(posedge head_clock) begin
      head_word <= (landing && !written) ? refill_word : head_write_word;
    end

    assign head_words[queue] = head_word;

    always_comb begin
      for (int bank = 0; bank < 4; bank++) begin
        next_banks[queue][bank] = head_word[NEXT_LSB +: 2] == 2'(bank);
      end
    end
  end

  // the unit's checks start once it has been reset (ceq_port_checks_on)
  logic checks_on;

  ceq_port_checks_on u_checks_on (
    .clk(clk),
    .reset(reset),
    .on(checks_on)
  );

  always_ff @(posedge clk) begin
    if (checks_on && !reset) begin
      assert (!(grant_valid && counts[grant_index] == '0)) else $error("decision on an empty queue");
    end
  end

endmodule
