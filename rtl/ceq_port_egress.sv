module ceq_port_egress
  import ceq_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // D0 decision
  input  logic         decision_valid,
  input  logic [4:0]   decision_queue,
  input  logic [9:0]   decision_slot,
  input  logic         decision_rows,
  output logic         decision_open,

  output logic         rd_req_valid,
  input  logic         rd_req_ready,
  output logic [9:0]   rd_req_slot,
  output logic         rd_req_row,
  input  logic         rd_rsp_valid,
  input  logic [255:0] rd_rsp_data,

  output logic         eg_valid,
  input  logic         eg_ready,
  output logic [127:0] eg_data,
  output logic         eg_last,
  output logic [4:0]   eg_queue,

  output logic         release_valid,
  output logic [9:0]   release_slot
);

  localparam int ROWS = 8;

  // ring of egress rows in decision order: allocated at D0, requested, landed, sent
  logic [3:0]   allocate_pointer;
  logic [3:0]   request_pointer;
  logic [3:0]   land_pointer;
  logic [3:0]   send_pointer;
  logic         send_half;

  logic [ROWS-1:0][9:0]   row_slot;
  logic [ROWS-1:0]        row_second;
  logic [ROWS-1:0]        row_last;
  logic [ROWS-1:0][4:0]   row_queue;
  logic [ROWS-1:0][255:0] row_data;

  logic [3:0]   rows_waiting;
  logic [3:0]   rows_used;
  logic [3:0]   drain;


  // decision rule: the first beat must leave within 12 cycles, so a message may be decided only
  // when its own worst latency (10 cycles plus one for each row still waiting for its request) and
  // the worst drain time of the beats already reserved both allow it
  logic [3:0] own_latency;
  logic [3:0] first_beat;
  logic [3:0] last_beat;
  logic       stall;
  logic       request_taken;
  logic       row_sent;

  // both terms are only used when the rule is open, so four bits are enough
  assign own_latency = 4'd10 + {2'd0, rows_waiting[1:0]};
  assign first_beat = (drain >= own_latency) ? drain + 4'd1 : own_latency;
  assign last_beat = decision_rows ? first_beat + 4'd3 : first_beat + 4'd1;
  assign stall = !eg_ready || (rows_waiting != '0 && !request_taken);

  // the counts take their decision-free value first, so the decision only selects
  logic [3:0] waiting_kept;
  logic [3:0] used_kept;
  logic [3:0] drain_kept;
  logic [3:0] waiting_next;
  logic [3:0] used_next;
  logic [3:0] drain_next;

  assign waiting_kept = rows_waiting - 4'(request_taken);
  assign used_kept = rows_used - 4'(row_sent);
  assign drain_kept = (!stall && drain != '0) ? drain - 4'd1 : drain;

  always_comb begin
    if (decision_valid) begin
      drain_next = stall ? last_beat : last_beat - 4'd1;
      waiting_next = decision_rows ? waiting_kept + 4'd2 : waiting_kept + 4'd1;
      used_next = decision_rows ? used_kept + 4'd2 : used_kept + 4'd1;
    end else begin
      drain_next = drain_kept;
      waiting_next = waiting_kept;
      used_next = used_kept;
    end
  end

  // the rule is evaluated on the next counts and registered, so D0 starts from a flop
  always_ff @(posedge clk) begin
    if (reset) begin
      drain <= '0;
      rows_waiting <= '0;
      rows_used <= '0;
      decision_open <= 1'b1;
    end else begin
      drain <= drain_next;
      rows_waiting <= waiting_next;
      rows_used <= used_next;
      decision_open <= waiting_next <= 4'd2 && drain_next <= 4'd11 && used_next <= 4'(ROWS - 2);
    end
  end

  // row records written at the decision
  logic [3:0] allocate_next;
  logic [2:0] second_index;

  assign allocate_next = decision_valid ? allocate_pointer + 4'd1 + 4'(decision_rows) : allocate_pointer;
  assign second_index = allocate_pointer[2:0] + 3'd1;

  always_ff @(posedge clk) begin
    for (int row = 0; row < ROWS; row++) begin
      if (decision_valid && allocate_pointer[2:0] == 3'(row)) begin
        row_slot[row] <= decision_slot;
        row_second[row] <= 1'b0;
        row_last[row] <= !decision_rows;
        row_queue[row] <= decision_queue;
      end else if (decision_valid && decision_rows && second_index == 3'(row)) begin
        row_slot[row] <= decision_slot;
        row_second[row] <= 1'b1;
        row_last[row] <= 1'b1;
        row_queue[row] <= decision_queue;
      end
    end
  end

  // D1 read request, one row a cycle in ring order
  logic [3:0] request_next;
  logic       request_load;

  assign request_taken = rd_req_valid && rd_req_ready;
  assign request_next = request_pointer + 4'(request_taken);
  assign request_load = !rd_req_valid || request_taken;

  always_ff @(posedge clk) begin
    if (reset) begin
      allocate_pointer <= '0;
      request_pointer <= '0;
      rd_req_valid <= 1'b0;
      rd_req_slot <= '0;
      rd_req_row <= 1'b0;
    end else begin
      allocate_pointer <= allocate_next;
      request_pointer <= request_next;
      if (request_load) begin
        rd_req_valid <= request_next != allocate_next;
        if (request_next == allocate_pointer) begin
          rd_req_slot <= decision_slot;
          rd_req_row <= 1'b0;
        end else begin
          rd_req_slot <= row_slot[request_next[2:0]];
          rd_req_row <= row_second[request_next[2:0]];
        end
      end
    end
  end

  // D5 read return registered at the pins
  logic         return_valid;
  logic [255:0] return_data;
  logic         return_clock;

  ceq_clock_gate u_return_gate (
    .clk(clk),
    .enable(rd_rsp_valid),
    .test_enable(scan_en),
    .gated_clk(return_clock)
  );

  always_ff @(posedge return_clock) begin
    return_data <= rd_rsp_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      return_valid <= 1'b0;
      land_pointer <= '0;
    end else begin
      return_valid <= rd_rsp_valid;
      if (return_valid) begin
        land_pointer <= land_pointer + 4'd1;
      end
    end
  end

  // D6 egress buffer, one clock gate a row
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic row_clock;

    ceq_clock_gate u_row_gate (
      .clk(clk),
      .enable(return_valid && land_pointer[2:0] == 3'(row)),
      .test_enable(scan_en),
      .gated_clk(row_clock)
    );

    logic [255:0] data;

    always_ff @(posedge row_clock) begin
      data <= return_data;
    end

    assign row_data[row] = data;
  end

  // the slot is released once the last row of its message has returned
  assign release_valid = return_valid && row_last[land_pointer[2:0]];
  assign release_slot = row_slot[land_pointer[2:0]];

  // D7 egress beat
  logic         beat_load;
  logic [127:0] beat_data;
  logic [255:0] send_row;
  logic         beat_clock;

  assign beat_load = (!eg_valid || eg_ready) && land_pointer != send_pointer;
  assign row_sent = beat_load && send_half;
  assign send_row = row_data[send_pointer[2:0]];
  assign beat_data = send_half ? send_row[255:128] : send_row[127:0];

  ceq_clock_gate u_beat_gate (
    .clk(clk),
    .enable(beat_load),
    .test_enable(scan_en),
    .gated_clk(beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    eg_data <= beat_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      eg_valid <= 1'b0;
      eg_last <= 1'b0;
      eg_queue <= '0;
      send_pointer <= '0;
      send_half <= 1'b0;
    end else begin
      if (beat_load) begin
        eg_valid <= 1'b1;
        eg_last <= send_half && row_last[send_pointer[2:0]];
        eg_queue <= row_queue[send_pointer[2:0]];
        send_half <= !send_half;
        if (send_half) begin
          send_pointer <= send_pointer + 4'd1;
        end
      end else if (eg_ready) begin
        eg_valid <= 1'b0;
      end
    end
  end

  // decision to first beat, checked while eg_ready has stayed high
  logic [ROWS-1:0][3:0] first_age;
  logic [ROWS-1:0]      first_waiting;
  logic [ROWS-1:0]      first_excused;
  logic [2:0] beat_row;
  logic       beat_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_first <= 1'b0;
      first_waiting <= '0;
    end else begin
      if (beat_load) begin
        beat_row <= send_pointer[2:0];
        beat_first <= !send_half && !row_second[send_pointer[2:0]];
      end
      for (int row = 0; row < ROWS; row++) begin
        if (decision_valid && allocate_pointer[2:0] == 3'(row)) begin
          first_waiting[row] <= 1'b1;
          first_age[row] <= 4'd1;
          first_excused[row] <= !eg_ready;
        end else begin
          if (eg_valid && eg_ready && beat_first && beat_row == 3'(row)) begin
            first_waiting[row] <= 1'b0;
          end
          if (first_age[row] != 4'd15) begin
            first_age[row] <= first_age[row] + 4'd1;
          end
          if (!eg_ready) begin
            first_excused[row] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int row = 0; row < ROWS; row++) begin
        assert (!(first_waiting[row] && !first_excused[row] && first_age[row] > 4'd12)) else $error("first beat later than 12 cycles after the decision");
      end
      assert (!(rd_rsp_valid && request_pointer - land_pointer == 4'(return_valid))) else $error("read return without a request");
      assert (rows_waiting == allocate_pointer - request_pointer && rows_used == allocate_pointer - send_pointer) else $error("egress row counts out of step");
    end
  end

endmodule
