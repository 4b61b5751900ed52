module ceq_ingress
  import ceq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         next_rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [31:0]  in_key,
  input  logic [7:0]   in_length,
  input  logic [127:0] in_mask,

  output logic         capture,
  output logic [2:0]   capture_bank,
  output logic [7:0]   capture_address,
  output logic [2:0]   capture_tag,
  output logic         capture_copy,
  input  logic [2:0]   free_entries,
  input  logic [7:0]   tag_pending,

  output logic         allocate,
  output logic [7:0]   allocate_references,
  input  logic [9:0]   spare_slot,
  input  logic         spare_available_next,

  output logic         update_event,
  output logic         error_event,

  output logic [PARTITIONS-1:0] upd_valid,
  input  logic [PARTITIONS-1:0] upd_ready,
  output logic [9:0]            upd_slot [PARTITIONS],
  output logic [31:0]           upd_key [PARTITIONS],
  output logic                  upd_rows [PARTITIONS],
  output logic [31:0]           upd_mask [PARTITIONS]
);

  localparam int RECORDS = 8;
  localparam int INDEX_BITS = $clog2(RECORDS);
  localparam int COUNT_BITS = $clog2(RECORDS + 1);
  localparam logic [31:0] QUEUE_MASK = 32'((64'd1 << QUEUES) - 64'd1);

  logic         header_clk;
  logic [31:0]  header_key;
  logic [7:0]   header_length;
  logic [127:0] header_mask;
  logic         header_pending;

  logic [1:0]   beats_left;
  logic [1:0]   beats_left_next;
  logic         next_is_data;
  logic         in_length_ok;
  logic         discard;
  logic [9:0]   current_slot;
  logic         current_rows;
  logic [2:0]   current_tag;
  logic [INDEX_BITS-1:0] current_record;
  logic [2:0]   next_tag;

  logic [127:0] cut_mask;
  logic [PARTITIONS-1:0] port_used;
  logic         length_ok;
  logic         two_rows;
  logic         well_formed;

  logic         accept;
  logic         expect_data;
  logic         header_capture;
  logic         data_accept;
  logic         last_beat;
  logic [9:0]   beat_slot;
  logic         beat_row;

  logic [COUNT_BITS-1:0] record_count;
  logic [INDEX_BITS-1:0] read_pointer;
  logic [INDEX_BITS-1:0] write_pointer;
  logic [RECORDS-1:0] record_clk;
  logic [RECORDS-1:0] record_complete;
  logic [PARTITIONS-1:0] record_ports [RECORDS];
  logic [2:0]   record_tag [RECORDS];
  logic [9:0]   record_slot [RECORDS];
  logic [31:0]  record_key [RECORDS];
  logic         record_rows [RECORDS];
  logic [127:0] record_mask [RECORDS];

  logic         head_ready;
  logic [PARTITIONS-1:0] head_ports;
  logic [PARTITIONS-1:0] load;
  logic         leave;
  logic [PARTITIONS-1:0] offer_clk;

  logic         entries_ok;
  logic         records_ok;

  // header register
  ceq_clock_gate u_header_gate (
    .clk(clk),
    .enable(header_capture),
    .test_enable(scan_en),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_key <= in_key;
    header_length <= in_length;
    header_mask <= in_mask;
  end

  // header parse
  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      cut_mask[32*p +: 32] = header_mask[32*p +: 32] & QUEUE_MASK;
      port_used[p] = |cut_mask[32*p +: 32];
    end
  end

  assign length_ok = header_length != 8'd0 && header_length <= 8'd64;
  assign two_rows = header_length > 8'd32;
  assign well_formed = length_ok && port_used != '0;

  assign allocate = header_pending & well_formed;
  assign update_event = allocate;
  assign error_event = header_pending & ~well_formed;

  // reference count
  logic [1:0] sum1 [64];
  logic [2:0] sum2 [32];
  logic [3:0] sum3 [16];
  logic [4:0] sum4 [8];
  logic [5:0] sum5 [4];
  logic [6:0] sum6 [2];

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      sum1[i] = {1'b0, cut_mask[2*i]} + {1'b0, cut_mask[2*i+1]};
    end
    for (int i = 0; i < 32; i++) begin
      sum2[i] = {1'b0, sum1[2*i]} + {1'b0, sum1[2*i+1]};
    end
    for (int i = 0; i < 16; i++) begin
      sum3[i] = {1'b0, sum2[2*i]} + {1'b0, sum2[2*i+1]};
    end
    for (int i = 0; i < 8; i++) begin
      sum4[i] = {1'b0, sum3[2*i]} + {1'b0, sum3[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      sum5[i] = {1'b0, sum4[2*i]} + {1'b0, sum4[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      sum6[i] = {1'b0, sum5[2*i]} + {1'b0, sum5[2*i+1]};
    end
    allocate_references = {1'b0, sum6[0]} + {1'b0, sum6[1]};
  end

  // beat steering
  // Each beat goes straight from in_data into the header register or a write
  // buffer entry, chosen from the parse state.
  assign accept = in_valid & in_ready;
  assign expect_data = header_pending ? length_ok : beats_left != 2'd0;
  assign header_capture = accept & ~expect_data;
  assign data_accept = accept & expect_data;
  assign capture = data_accept & (header_pending ? port_used != '0 : ~discard);
  assign last_beat = header_pending ? ~two_rows : beats_left == 2'd1;

  assign beat_slot = header_pending ? spare_slot : current_slot;
  assign beat_row = ~header_pending & current_rows & beats_left == 2'd1;
  assign capture_address = {beat_row, beat_slot[9:3]};
  assign capture_bank = {beat_slot[2] ^ beat_row, beat_slot[1:0]};
  assign capture_tag = header_pending ? next_tag : current_tag;

  // a one-row message is also written as row 1, four banks away
  assign capture_copy = header_pending ? ~two_rows : ~current_rows;

  always_comb begin
    if (header_pending && length_ok) begin
      beats_left_next = {1'b0, two_rows} + 2'd1 - {1'b0, data_accept};
    end else if (header_pending) begin
      beats_left_next = '0;
    end else begin
      beats_left_next = beats_left - {1'b0, data_accept};
    end
  end

  // the next beat is data when a header with a valid length was taken now or
  // data beats of the current update remain
  assign in_length_ok = in_length != 8'd0 && in_length <= 8'd64;
  assign next_is_data = header_capture ? in_length_ok : beats_left_next != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_pending <= 1'b0;
      beats_left <= '0;
      discard <= 1'b0;
      next_tag <= '0;
    end else begin
      header_pending <= header_capture;
      beats_left <= beats_left_next;
      if (header_pending) begin
        discard <= port_used == '0;
      end
      if (allocate) begin
        next_tag <= next_tag + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      current_slot <= spare_slot;
      current_rows <= two_rows;
      current_tag <= next_tag;
      current_record <= write_pointer;
    end
  end

  // update records
  for (genvar r = 0; r < RECORDS; r++) begin : g_record
    ceq_clock_gate u_gate (
      .clk(clk),
      .enable(allocate && write_pointer == INDEX_BITS'(r)),
      .test_enable(scan_en),
      .gated_clk(record_clk[r])
    );

    logic [2:0]   tag;
    logic [9:0]   slot;
    logic [31:0]  key;
    logic         rows;
    logic [127:0] mask;

    always_ff @(posedge record_clk[r]) begin
      tag <= next_tag;
      slot <= spare_slot;
      key <= header_key;
      rows <= two_rows;
      mask <= cut_mask;
    end

    assign record_tag[r] = tag;
    assign record_slot[r] = slot;
    assign record_key[r] = key;
    assign record_rows[r] = rows;
    assign record_mask[r] = mask;
  end

  assign head_ready = record_count != '0 && record_complete[read_pointer] && !tag_pending[record_tag[read_pointer]];
  assign head_ports = record_ports[read_pointer];

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      load[p] = head_ready && head_ports[p] && (!upd_valid[p] || upd_ready[p]);
    end
  end

  assign leave = head_ready && (head_ports & ~load) == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_count <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
      record_complete <= '0;
      for (int r = 0; r < RECORDS; r++) begin
        record_ports[r] <= '0;
      end
    end else begin
      record_count <= record_count + COUNT_BITS'(allocate) - COUNT_BITS'(leave);
      if (allocate) begin
        write_pointer <= write_pointer + 1'b1;
        record_complete[write_pointer] <= data_accept & ~two_rows;
        record_ports[write_pointer] <= port_used;
      end
      if (!header_pending && capture && last_beat) begin
        record_complete[current_record] <= 1'b1;
      end
      if (head_ready) begin
        record_ports[read_pointer] <= head_ports & ~load;
      end
      if (leave) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // offers to the ports
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_offer
    ceq_clock_gate u_gate (
      .clk(clk),
      .enable(load[p]),
      .test_enable(scan_en),
      .gated_clk(offer_clk[p])
    );

    logic [9:0]  slot;
    logic [31:0] key;
    logic        rows;
    logic [31:0] mask;

    always_ff @(posedge offer_clk[p]) begin
      slot <= record_slot[read_pointer];
      key <= record_key[read_pointer];
      rows <= record_rows[read_pointer];
      mask <= record_mask[read_pointer][32*p +: 32];
    end

    assign upd_slot[p] = slot;
    assign upd_key[p] = key;
    assign upd_rows[p] = rows;
    assign upd_mask[p] = mask;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_valid <= '0;
    end else begin
      upd_valid <= load | (upd_valid & ~upd_ready);
    end
  end

  // ready for the next beat
  // in_ready rises in the last reset cycle, so the port is ready in the first
  // cycle after reset. The checks assume the worst next beat. A record that
  // leaves now is counted as free: with every port taking one offer every two
  // cycles, a cycle lost here would cost the ingress an update for good.
  assign entries_ok = free_entries > {2'b00, capture};
  assign records_ok = record_count + COUNT_BITS'(allocate) - COUNT_BITS'(leave) < COUNT_BITS'(RECORDS);

  always_ff @(posedge clk) begin
    if (!next_rst_n) begin
      in_ready <= 1'b0;
    end else if (!rst_n) begin
      in_ready <= 1'b1;
    end else begin
      // only a header needs a spare slot, taken in the cycle after it, so the
      // data beats of an update that holds a slot are never held for one
      in_ready <= (spare_available_next | next_is_data) & entries_ok & records_ok;
    end
  end

endmodule
