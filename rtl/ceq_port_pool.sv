module ceq_port_pool
  import ceq_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // D0 head refill read and its data in D1
  input  logic        refill_valid,
  input  logic [7:0]  refill_address,
  input  logic [3:0]  refill_bank_now,
  input  logic [1:0]  refill_bank,
  output logic [31:0] refill_word,

  // E4 write, which slips to E5 when it loses its bank
  input  logic        write_valid,
  input  logic [4:0]  write_queue,
  input  logic        write_hit,
  input  logic [9:0]  write_entry,
  input  logic [31:0] write_word,
  output logic        slip_valid,
  output logic [4:0]  slip_queue,
  output logic        slip_hit,
  output logic [9:0]  slip_entry,
  output logic [31:0] slip_word,

  // free list
  input  logic        consume_fresh,
  output logic        fresh_valid,
  output logic [9:0]  fresh_entry,
  input  logic        freed_valid,
  input  logic [9:0]  freed_entry,
  output logic        freed_space
);

  localparam int FRESH_DEPTH = 3;

  logic [3:0]       bank_enable;
  logic [3:0]       bank_write;
  logic [31:0]      bank_address;
  logic [255:0]     bank_write_data;
  logic [255:0]     bank_read_data;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    ceq_sram_256x64 u_bank (
      .clk(clk),
      .enable(bank_enable[bank]),
      .write(bank_write[bank]),
      .address(bank_address[8*bank +: 8]),
      .write_data(bank_write_data[64*bank +: 64]),
      .read_data(bank_read_data[64*bank +: 64])
    );
  end

  // free list: a never-used counter, a queue of freed entries, a stack linked through the free
  // pool entries (bit 10 of a link marks its end) and a small buffer of fresh entries for E3
  logic [10:0] never_used;
  logic [10:0] free_top;
  logic        pop_want;
  logic        pop_go;
  logic        pop_pending;
  logic [9:0]  pop_entry;
  logic [1:0]  pop_read_bank;

  logic [FRESH_DEPTH-1:0][9:0] fresh;
  logic [1:0]  fresh_count;
  logic [1:0]  fresh_kept;
  logic        fresh_room;

  logic        freed_not_empty;
  logic [2:0]  freed_count;
  logic [9:0]  freed_head;
  logic        take_freed;
  logic        take_never_used;
  logic        push_want;
  logic        push_go;

  assign fresh_valid = fresh_count != '0;
  assign fresh_entry = fresh[0];
  assign fresh_kept = fresh_count - 2'(consume_fresh);
  assign fresh_room = fresh_kept != 2'(FRESH_DEPTH);

  assign take_freed = !pop_pending && fresh_room && freed_not_empty;
  assign take_never_used = !pop_pending && fresh_room && !freed_not_empty && never_used != 11'(ENTRIES);

  // a pop reads the top entry's link, so no push is made while one is in flight; a pop starts
  // only when the buffer will have room for it, and one freed entry is kept back from the stack
  assign pop_want = !pop_pending && never_used == 11'(ENTRIES) && !free_top[10] && fresh_count != 2'(FRESH_DEPTH) && !(fresh_count == 2'(FRESH_DEPTH - 1) && freed_not_empty);
  assign push_want = freed_count >= 3'd2 && !take_freed && !pop_pending;

  ceq_port_fifo #(
    .WIDTH(10),
    .INDEX_BITS(2)
  ) u_freed (
    .clk(clk),
    .reset(reset),
    .push(freed_valid),
    .push_data(freed_entry),
    .pop(take_freed || push_go),
    .head(freed_head),
    .not_empty(freed_not_empty),
    .count(freed_count)
  );

  // room for the entry of a decision made now, which arrives two cycles later behind the one in D1;
  // the flag is registered from the next count, so D0 starts from a flop
  logic [2:0] freed_count_next;

  assign freed_count_next = freed_count + 3'(freed_valid) - 3'(take_freed || push_go);

  always_ff @(posedge clk) begin
    if (reset) begin
      freed_space <= 1'b1;
    end else begin
      freed_space <= freed_count_next <= 3'd2;
    end
  end

  // bank arbitration: slipped write or refill (never on one bank), E4 write, pop, push; the refill
  // bank is known late in the cycle, so it is applied last and a push waits for a cycle without one
  logic [3:0] slip_here;
  logic [3:0] refill_here;
  logic [3:0] write_here;
  logic [3:0] pop_here;
  logic [3:0] push_here;
  logic [31:0] other_address;
  logic       write_lost;

  assign refill_here = refill_valid ? refill_bank_now : 4'd0;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      slip_here[bank] = slip_valid && slip_entry[1:0] == 2'(bank);
      write_here[bank] = write_valid && write_entry[1:0] == 2'(bank);
      pop_here[bank] = pop_want && free_top[1:0] == 2'(bank) && !slip_here[bank] && !write_here[bank];
      push_here[bank] = push_want && !refill_valid && freed_head[1:0] == 2'(bank) && !slip_here[bank] && !write_here[bank];
      if (slip_here[bank]) begin
        other_address[8*bank +: 8] = slip_entry[9:2];
      end else if (write_here[bank]) begin
        other_address[8*bank +: 8] = write_entry[9:2];
      end else if (pop_want && free_top[1:0] == 2'(bank)) begin
        other_address[8*bank +: 8] = free_top[9:2];
      end else begin
        other_address[8*bank +: 8] = freed_head[9:2];
      end
      if (slip_here[bank]) begin
        bank_write_data[64*bank +: 64] = {32'd0, slip_word};
      end else if (write_here[bank]) begin
        bank_write_data[64*bank +: 64] = {32'd0, write_word};
      end else begin
        bank_write_data[64*bank +: 64] = {53'd0, free_top};
      end
      bank_enable[bank] = refill_here[bank] || slip_here[bank] || write_here[bank] || pop_here[bank] || push_here[bank];
      bank_write[bank] = !refill_here[bank] && (slip_here[bank] || write_here[bank] || push_here[bank]);
      bank_address[8*bank +: 8] = refill_here[bank] ? refill_address : other_address[8*bank +: 8];
    end
  end

  assign write_lost = |(write_here & refill_here);
  assign pop_go = |(pop_here & ~refill_here);
  assign push_go = |push_here;
  assign refill_word = bank_read_data[64*refill_bank +: 32];

  always_ff @(posedge clk) begin
    if (reset) begin
      slip_valid <= 1'b0;
    end else begin
      slip_valid <= write_lost;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      slip_queue <= write_queue;
      slip_hit <= write_hit;
      slip_entry <= write_entry;
      slip_word <= write_word;
    end
  end

  // free list state
  logic [9:0] incoming;
  logic       arriving;

  assign arriving = pop_pending || take_freed || take_never_used;

  always_comb begin
    if (pop_pending) begin
      incoming = pop_entry;
    end else if (take_freed) begin
      incoming = freed_head;
    end else begin
      incoming = never_used[9:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      never_used <= 11'(QUEUES);
      free_top <= 11'h400;
      pop_pending <= 1'b0;
      fresh_count <= '0;
    end else begin
      pop_pending <= pop_go;
      fresh_count <= fresh_kept + 2'(arriving);
      if (take_never_used) begin
        never_used <= never_used + 11'd1;
      end
      if (push_go) begin
        free_top <= {1'b0, freed_head};
      end else if (pop_pending) begin
        free_top <= bank_read_data[64*pop_read_bank +: 11];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop_want) begin
      pop_entry <= free_top[9:0];
      pop_read_bank <= free_top[1:0];
    end
    for (int index = 0; index < FRESH_DEPTH; index++) begin
      if (arriving && 2'(index) == fresh_kept) begin
        fresh[index] <= incoming;
      end else if (consume_fresh && index < FRESH_DEPTH - 1) begin
        fresh[index] <= fresh[index + 1];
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
      assert (!(slip_valid && write_valid)) else $error("pool write slipped twice");
      assert (!(consume_fresh && fresh_count == '0)) else $error("fresh entry taken from an empty buffer");
    end
  end

endmodule
