module ceq_port_enqueue
  import ceq_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // E0 operation from the intake
  input  logic                   op_valid,
  input  logic [4:0]             op_queue,
  input  logic [31:0]            op_key,
  input  logic [9:0]             op_slot,
  input  logic                   op_rows,

  // queue state read at E2
  input  logic [QUEUES-1:0][9:0]  tail_entries,
  input  logic [QUEUES-1:0][10:0] counts,
  input  logic [QUEUES-1:0][10:0] limits,

  // fresh entry from the free list
  input  logic                   fresh_valid,
  input  logic [9:0]             fresh_entry,

  // way clear of the decision one cycle back
  input  logic                   clear_valid,
  input  logic [7:0]             clear_bucket,
  input  logic [1:0]             clear_way,

  // E4 pool write
  output logic                   write_valid,
  output logic [4:0]             write_queue,
  output logic                   write_hit,
  output logic [9:0]             write_entry,
  output logic [31:0]            write_word,
  output logic                   consume_fresh,
  output logic                   block_valid,
  output logic [4:0]             block_queue,

  // E5 commit
  output logic                   commit_valid,
  output logic [4:0]             commit_queue,
  output logic                   commit_append,
  output logic [9:0]             commit_tail,
  output logic                   commit_release,
  output logic [9:0]             commit_release_slot,
  output logic                   commit_hit,
  output logic                   commit_drop,
  output logic                   commit_full
);

  localparam int WAY_BITS = 67;
  localparam int WORD_BITS = 3 * WAY_BITS;

  // E1
  logic        valid1;
  logic [4:0]  queue1;
  logic [31:0] key1;
  logic [9:0]  slot1;
  logic        rows1;
  logic [7:0]  bucket1;
  logic        mark1;
  logic        same_bucket1;
  logic [2:0]  ways_valid1;

  // E2
  logic        valid2;
  logic [4:0]  queue2;
  logic [31:0] key2;
  logic [9:0]  slot2;
  logic        rows2;
  logic [7:0]  bucket2;
  logic        mark2;
  logic        same_bucket2;
  logic [2:0]  ways_valid2;

  // E3
  logic                 valid3;
  logic [4:0]           queue3;
  logic [31:0]          key3;
  logic [9:0]           slot3;
  logic                 rows3;
  logic [7:0]           bucket3;
  logic                 hit3;
  logic [1:0]           way3;
  logic                 indexed3;
  logic                 full3;
  logic [9:0]           hit_entry3;
  logic [9:0]           hit_next3;
  logic [9:0]           old_slot3;
  logic [WORD_BITS-1:0] word3;
  logic [9:0]           tail3;
  logic [10:0]          count3;
  logic [10:0]          limit3;

  // E4
  logic                 valid4;
  logic [4:0]           queue4;
  logic [31:0]          key4;
  logic [9:0]           slot4;
  logic                 rows4;
  logic [7:0]           bucket4;
  logic                 hit4;
  logic                 still4;
  logic [1:0]           way4;
  logic                 indexed4;
  logic                 full4;
  logic [9:0]           hit_entry4;
  logic [9:0]           hit_next4;
  logic [9:0]           old_slot4;
  logic [WORD_BITS-1:0] word4;
  logic [9:0]           tail4;
  logic [9:0]           fresh4;
  logic                 can_append4;

  // E5
  logic        valid5;
  logic [4:0]  queue5;
  logic        append5;
  logic [9:0]  tail5;
  logic        release5;
  logic [9:0]  release_slot5;
  logic        hit5;
  logic        drop5;
  logic        full5;

  // E0 hash and compare with the operation at E2
  logic [7:0] bucket0;
  logic       mark0;

  assign bucket0 = bucket_of(op_queue, op_key);
  assign mark0 = valid2 && queue2 == op_queue && key2 == op_key;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
    end else begin
      valid1 <= op_valid;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
      valid5 <= valid4;
    end
  end

  always_ff @(posedge clk) begin
    queue1 <= op_queue;
    key1 <= op_key;
    slot1 <= op_slot;
    rows1 <= op_rows;
    bucket1 <= bucket0;
    mark1 <= mark0;
  end

  // E1 index read, way valid bits and bucket compare with the operation at E3
  logic [2:0]   ways_valid_read;
  logic [255:0] index_read;
  logic         index_write;
  logic [255:0] index_write_word;
  logic [7:0]   index_address;

  function automatic logic clear_hits(input logic [7:0] bucket, input logic [1:0] way);
    return clear_valid && clear_bucket == bucket && clear_way == way;
  endfunction

  assign index_address = index_write ? bucket4 : bucket1;

  ceq_sram_256x128 u_index_low (
    .clk(clk),
    .enable(valid1 || index_write),
    .write(index_write),
    .address(index_address),
    .write_data(index_write_word[127:0]),
    .read_data(index_read[127:0])
  );

  ceq_sram_256x128 u_index_high (
    .clk(clk),
    .enable(valid1 || index_write),
    .write(index_write),
    .address(index_address),
    .write_data(index_write_word[255:128]),
    .read_data(index_read[255:128])
  );

  logic        set_valid;

  ceq_port_way_valid u_way_valid (
    .clk(clk),
    .reset(reset),
    .read_bucket(bucket1),
    .read_valid(ways_valid_read),
    .set_valid(set_valid),
    .set_bucket(bucket4),
    .set_way(way4),
    .clear_valid(clear_valid),
    .clear_bucket(clear_bucket),
    .clear_way(clear_way)
  );

  always_comb begin
    for (int way = 0; way < 3; way++) begin
      ways_valid1[way] = ways_valid_read[way] && !clear_hits(bucket1, 2'(way));
    end
  end

  assign same_bucket1 = valid3 && bucket3 == bucket1;

  always_ff @(posedge clk) begin
    queue2 <= queue1;
    key2 <= key1;
    slot2 <= slot1;
    rows2 <= rows1;
    bucket2 <= bucket1;
    mark2 <= mark1;
    same_bucket2 <= same_bucket1;
    ways_valid2 <= ways_valid1;
  end

  // E4 outcome, also forwarded to the operation at E2
  logic                 still_final;
  logic                 hit_final;
  logic                 append_final;
  logic [9:0]           entry_final;
  logic [9:0]           next_final;
  logic [WAY_BITS-1:0]  way_final;

  assign still_final = still4 && !clear_hits(bucket4, way4);
  assign hit_final = valid4 && hit4 && still_final;
  assign append_final = valid4 && !hit_final && can_append4;
  assign entry_final = hit_final ? hit_entry4 : tail4;
  assign next_final = hit_final ? hit_next4 : fresh4;
  assign way_final = {key4, queue4, slot4, next_final, entry_final};
  assign index_write = (hit_final || append_final) && indexed4;
  assign set_valid = index_write;

  // Each way is picked at a constant offset. Yosys turns a write at offset WAY_BITS*way4 into
  // a part-select with a negative base, which Verilator reads wrongly in the flattened netlist.
  always_comb begin
    index_write_word = '0;
    for (int way = 0; way < 3; way++) begin
      index_write_word[WAY_BITS*way +: WAY_BITS] = way4 == 2'(way) ? way_final : word4[WAY_BITS*way +: WAY_BITS];
    end
  end

  // E2 way compare, merged with the write of the operation at E4
  logic [2:0]          older_way;
  logic [2:0]          ways_valid_now;
  logic [2:0]          merged_valid;
  logic [2:0]          match;
  logic [WAY_BITS-1:0] merged_way [3];
  logic                hit2;
  logic [1:0]          hit_way2;
  logic [1:0]          free_way2;
  logic                full2;
  logic [WORD_BITS-1:0] merged_word;

  always_comb begin
    for (int way = 0; way < 3; way++) begin
      older_way[way] = same_bucket2 && index_write && way4 == 2'(way);
      ways_valid_now[way] = ways_valid2[way] && !clear_hits(bucket2, 2'(way));
      merged_valid[way] = older_way[way] || ways_valid_now[way];
      merged_way[way] = older_way[way] ? way_final : index_read[WAY_BITS*way +: WAY_BITS];
      if (older_way[way]) begin
        match[way] = mark2;
      end else begin
        match[way] = ways_valid_now[way] && index_read[WAY_BITS*way + 30 +: 37] == {key2, queue2};
      end
    end
  end

  assign hit2 = |match;
  assign hit_way2 = match[0] ? 2'd0 : (match[1] ? 2'd1 : 2'd2);
  assign free_way2 = !merged_valid[0] ? 2'd0 : (!merged_valid[1] ? 2'd1 : 2'd2);
  assign full2 = &merged_valid;
  assign merged_word = {merged_way[2], merged_way[1], merged_way[0]};

  always_ff @(posedge clk) begin
    queue3 <= queue2;
    key3 <= key2;
    slot3 <= slot2;
    rows3 <= rows2;
    bucket3 <= bucket2;
    hit3 <= hit2;
    way3 <= hit2 ? hit_way2 : free_way2;
    indexed3 <= hit2 || !full2;
    full3 <= !hit2 && full2;
    hit_entry3 <= merged_way[hit_way2][9:0];
    hit_next3 <= merged_way[hit_way2][19:10];
    old_slot3 <= merged_way[hit_way2][29:20];
    tail3 <= tail_entries[queue2];
    count3 <= counts[queue2];
    limit3 <= limits[queue2];
  end

  // the bucket word is wide, so its two stages are clock gated
  logic word3_clock;
  logic word4_clock;

  ceq_clock_gate u_word3_gate (
    .clk(clk),
    .enable(valid2),
    .test_enable(scan_en),
    .gated_clk(word3_clock)
  );

  ceq_clock_gate u_word4_gate (
    .clk(clk),
    .enable(valid3),
    .test_enable(scan_en),
    .gated_clk(word4_clock)
  );

  always_ff @(posedge word3_clock) begin
    word3 <= merged_word;
  end

  always_ff @(posedge word4_clock) begin
    word4 <= word3;
  end

  // E3 tail and count, forwarded from the commit at E5
  logic        forward3;
  logic [9:0]  tail_now3;
  logic [10:0] count_now3;

  assign forward3 = valid5 && append5 && queue5 == queue3;
  assign tail_now3 = forward3 ? tail5 : tail3;
  assign count_now3 = forward3 ? count3 + 11'd1 : count3;

  always_ff @(posedge clk) begin
    queue4 <= queue3;
    key4 <= key3;
    slot4 <= slot3;
    rows4 <= rows3;
    bucket4 <= bucket3;
    hit4 <= hit3;
    still4 <= hit3 && !clear_hits(bucket3, way3);
    way4 <= way3;
    indexed4 <= indexed3;
    full4 <= full3;
    hit_entry4 <= hit_entry3;
    hit_next4 <= hit_next3;
    old_slot4 <= old_slot3;
    tail4 <= tail_now3;
    fresh4 <= fresh_entry;
    can_append4 <= fresh_valid && count_now3 < limit3;
  end

  // E4 pool write
  assign write_valid = hit_final || append_final;
  assign write_queue = queue4;
  assign write_hit = hit4;
  assign write_entry = entry_final;
  assign write_word = {bucket4, way4, indexed4, rows4, slot4, next_final};
  assign consume_fresh = append_final;
  assign block_valid = valid3 && hit3;
  assign block_queue = queue3;

  always_ff @(posedge clk) begin
    queue5 <= queue4;
    append5 <= append_final;
    tail5 <= fresh4;
    release5 <= !append_final;
    release_slot5 <= hit_final ? old_slot4 : slot4;
    hit5 <= hit_final;
    drop5 <= !hit_final && !append_final;
    full5 <= full4;
  end

  // E5 commit
  assign commit_valid = valid5;
  assign commit_queue = queue5;
  assign commit_append = valid5 && append5;
  assign commit_tail = tail5;
  assign commit_release = valid5 && release5;
  assign commit_release_slot = release_slot5;
  assign commit_hit = valid5 && hit5;
  assign commit_drop = valid5 && drop5;
  assign commit_full = valid5 && full5;

  // acceptance to commit
  logic [5:0] accept_history;
  logic [3:0] uncommitted;
  logic [3:0] uncommitted_next;
  logic [3:0] recent_accepts;

  assign uncommitted_next = uncommitted + 4'(op_valid) - 4'(valid5);

  always_comb begin
    recent_accepts = 4'(op_valid);
    for (int age = 0; age < 6; age++) begin
      recent_accepts = recent_accepts + 4'(accept_history[age]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      accept_history <= '0;
      uncommitted <= '0;
    end else begin
      accept_history <= {accept_history[4:0], op_valid};
      uncommitted <= uncommitted_next;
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
      assert (uncommitted_next <= recent_accepts) else $error("operation not committed within 7 cycles of acceptance");
    end
  end

endmodule
