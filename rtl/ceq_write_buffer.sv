module ceq_write_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         capture,
  input  logic [2:0]   capture_bank,
  input  logic [7:0]   capture_address,
  input  logic [2:0]   capture_tag,
  input  logic         capture_copy,
  input  logic [255:0] capture_data,

  input  logic [7:0]   bank_busy,
  output logic [7:0]   write_enable,
  output logic [7:0]   write_row,
  output logic [6:0]   write_address,
  output logic [255:0] write_data,

  output logic [2:0]   free_entries,
  output logic [7:0]   tag_pending
);

  localparam int ENTRIES = 6;

  logic [ENTRIES-1:0] own_left;
  logic [ENTRIES-1:0] copy_left;
  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] older [ENTRIES];
  logic [ENTRIES-1:0] fill;
  logic [ENTRIES-1:0] own_ready;
  logic [ENTRIES-1:0] copy_ready;
  logic [ENTRIES-1:0] ready;
  logic [ENTRIES-1:0] pick;
  logic [ENTRIES-1:0] own_written;
  logic [ENTRIES-1:0] copy_written;
  logic [ENTRIES-1:0] stays;
  logic [ENTRIES-1:0] gated_clk;
  logic [2:0]         entry_bank [ENTRIES];
  logic [2:0]         copy_bank [ENTRIES];
  logic [7:0]         entry_address [ENTRIES];
  logic [2:0]         entry_tag [ENTRIES];
  logic [255:0]       entry_data [ENTRIES];

  // An entry is valid until its row and, for a one-row message, the copy in row 1 are both
  // written, so the update is never offered before its last write.
  assign valid = own_left | copy_left;

  // lowest free entry
  always_comb begin
    fill = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!valid[e]) begin
        fill = '0;
        fill[e] = capture;
      end
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    ceq_clock_gate u_gate (
      .clk(clk),
      .enable(fill[e]),
      .test_enable(scan_en),
      .gated_clk(gated_clk[e])
    );

    logic [2:0]   bank;
    logic [7:0]   address;
    logic [2:0]   tag;
    logic [255:0] data;

    always_ff @(posedge gated_clk[e]) begin
      bank <= capture_bank;
      address <= capture_address;
      tag <= capture_tag;
      data <= capture_data;
    end

    assign entry_bank[e] = bank;
    assign copy_bank[e] = bank ^ 3'd4;
    assign entry_address[e] = address;
    assign entry_tag[e] = tag;
    assign entry_data[e] = data;
  end

  // oldest entry with a free bank, row and copy in one cycle when both banks are free
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      own_ready[e] = own_left[e] && !bank_busy[entry_bank[e]];
      copy_ready[e] = copy_left[e] && !bank_busy[copy_bank[e]];
      ready[e] = own_ready[e] || copy_ready[e];
    end
    for (int e = 0; e < ENTRIES; e++) begin
      pick[e] = ready[e];
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != e && ready[j] && older[j][e]) begin
          pick[e] = 1'b0;
        end
      end
    end
    own_written = pick & own_ready;
    copy_written = pick & copy_ready;
    stays = (own_left & ~own_written) | (copy_left & ~copy_written);
  end

  always_comb begin
    write_enable = '0;
    write_row = '0;
    write_address = '0;
    write_data = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (own_written[e]) begin
        write_enable[entry_bank[e]] = 1'b1;
        write_row[entry_bank[e]] = entry_address[e][7];
      end
      if (copy_written[e]) begin
        write_enable[copy_bank[e]] = 1'b1;
        write_row[copy_bank[e]] = 1'b1;
      end
      if (pick[e]) begin
        write_address = write_address | entry_address[e][6:0];
        write_data = write_data | entry_data[e];
      end
    end
  end

  // age matrix, older[j][e] set while entry j is the older
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_left <= '0;
      copy_left <= '0;
      for (int e = 0; e < ENTRIES; e++) begin
        older[e] <= '0;
      end
    end else begin
      own_left <= (own_left & ~own_written) | fill;
      copy_left <= (copy_left & ~copy_written) | (fill & {ENTRIES{capture_copy}});
      for (int e = 0; e < ENTRIES; e++) begin
        if (fill[e]) begin
          for (int j = 0; j < ENTRIES; j++) begin
            older[j][e] <= stays[j];
            older[e][j] <= 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    free_entries = '0;
    tag_pending = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      free_entries = free_entries + {2'b00, !valid[e]};
      if (valid[e]) begin
        tag_pending[entry_tag[e]] = 1'b1;
      end
    end
  end

endmodule
