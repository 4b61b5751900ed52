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
  output logic         two_rows_open,

  output logic         rd_req_valid,
  input  logic         rd_req_ready,
  output logic [9:0]   rd_req_slot,
  output logic         rd_req_row,
  output logic         rd_req_rows,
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
  logic [ROWS-1:0][3:0]   row_ready;

  logic [3:0]   rows_waiting;
  logic [3:0]   rows_used;
  logic         request_taken;
  logic         beat_load;
  logic         return_valid;
  logic [255:0] return_data;

  assign rows_waiting = allocate_pointer - request_pointer;
  assign rows_used = allocate_pointer - send_pointer;
  assign request_taken = rd_req_valid && rd_req_ready;

  // The top takes a request only in a cycle in which it serves or holds none of this port's,
  // so rd_req_ready is high at the latest four cycles after a take. top_left counts down to it.
  logic       top_pending;
  logic [1:0] top_left;

  always_ff @(posedge clk) begin
    if (reset) begin
      top_pending <= 1'b0;
      top_left <= '0;
    end else if (rd_req_ready) begin
      top_pending <= rd_req_valid;
      top_left <= rd_req_valid ? 2'd3 : 2'd0;
    end else if (top_left != '0) begin
      top_left <= top_left - 2'd1;
    end
  end

  // Worst first beat of a message decided now, or 31 when none may be decided. Its row is taken
  // by cycle T, served by T + 4 and on the output by T + 8.
  function automatic logic [4:0] own_latency(input logic [3:0] waiting, input logic pending, input logic [1:0] left);
    if (waiting == 4'd0) begin
      return (pending && left > 2'd1) ? 5'd8 + 5'(left) : 5'd9;
    end else if (waiting == 4'd1 && (!pending || left == 2'd0)) begin
      return 5'd12;
    end else begin
      return 5'd31;
    end
  endfunction

  logic [4:0] own_now;

  assign own_now = own_latency(rows_waiting, top_pending, top_left);

  // Worst drain time of the reserved beats in the next cycle, plus one: for each row its worst
  // first beat plus the beats from that row to the end of the ring. The send row is kept apart
  // because a beat that moves now shortens only its own term. Each count is the value that the
  // row will hold in the next cycle, so a landing, a take or a served row counts at once and the
  // rule does not lag the rows by a cycle.
  logic [2:0] last_taken;
  logic [ROWS-1:0][3:0] ready_held;
  logic [ROWS-1:0][3:0] ready_served;
  logic [1:0][ROWS-1:0][5:0] row_term;
  logic [1:0][ROWS-1:0][5:0] other_term;
  logic [1:0][5:0] send_term;
  logic [1:0][5:0] other_drain;
  logic       sent;

  assign sent = beat_load;
  assign last_taken = request_pointer[2:0] - 3'd1;

  always_comb begin
    logic [2:0] offset;
    logic [2:0] distance;
    logic [5:0] beats_after;
    for (int row = 0; row < ROWS; row++) begin
      offset = 3'(row) - send_pointer[2:0];
      distance = allocate_pointer[2:0] - 3'(row);
      ready_held[row] = (row_ready[row] > 4'd1) ? row_ready[row] - 4'd1 : 4'd1;
      ready_served[row] = ready_held[row];
      if (return_valid && land_pointer[2:0] == 3'(row)) begin
        ready_held[row] = 4'd1;
        ready_served[row] = 4'd1;
      end else if (top_pending && last_taken == 3'(row) && row_ready[row] > 4'd4) begin
        ready_served[row] = 4'd3;
      end else if (rd_req_valid && request_pointer[2:0] == 3'(row) && row_ready[row] > 4'd8) begin
        ready_served[row] = 4'd7;
      end
      beats_after = {1'b0, distance == '0, distance, 1'b0} - ((offset == '0) ? 6'(send_half) : 6'd0);
      row_term[0][row] = '0;
      row_term[1][row] = '0;
      if (4'(offset) < rows_used) begin
        row_term[0][row] = 6'(ready_held[row]) + beats_after;
        row_term[1][row] = 6'(ready_served[row]) + beats_after;
      end
      other_term[0][row] = (offset == '0) ? 6'd0 : row_term[0][row];
      other_term[1][row] = (offset == '0) ? 6'd0 : row_term[1][row];
    end
  end

  // balanced trees, one for each value of rd_req_ready, so the rule stays a few gates deep
  for (genvar served = 0; served < 2; served++) begin : g_drain
    logic [3:0][5:0] other_pairs;
    logic [1:0][5:0] other_quads;

    always_comb begin
      for (int pair = 0; pair < 4; pair++) begin
        other_pairs[pair] = (other_term[served][2 * pair] > other_term[served][2 * pair + 1]) ? other_term[served][2 * pair] : other_term[served][2 * pair + 1];
      end
      for (int quad = 0; quad < 2; quad++) begin
        other_quads[quad] = (other_pairs[2 * quad] > other_pairs[2 * quad + 1]) ? other_pairs[2 * quad] : other_pairs[2 * quad + 1];
      end
    end

    assign other_drain[served] = (other_quads[0] > other_quads[1]) ? other_quads[0] : other_quads[1];
    assign send_term[served] = row_term[served][send_pointer[2:0]];
  end

  // Each case of the next cycle's rule is worked out from flops, and rd_req_ready, the beat move
  // and the decision, which all arrive late, only select the result. A two-row message needs an
  // own latency of at most 11 so that its second row still leaves within 16 cycles.
  logic [3:0] new_rows;
  logic       freed;
  logic [1:0] left_held;
  logic [4:0] own_idle_taken;
  logic [4:0] own_idle_held;
  logic [4:0] own_decided_taken;
  logic [4:0] own_decided_held;
  logic [1:0] drain_idle_ok;
  logic [1:0] drain_decided_ok;
  logic       used_idle_ok;
  logic       used_decided_ok;

  assign new_rows = decision_valid ? (decision_rows ? 4'd2 : 4'd1) : 4'd0;
  assign freed = sent && send_half;
  assign left_held = (top_left != '0) ? top_left - 2'd1 : 2'd0;

  assign own_idle_taken = own_latency(rows_waiting - 4'(rd_req_valid), rd_req_valid, rd_req_valid ? 2'd3 : 2'd0);
  assign own_idle_held = own_latency(rows_waiting, top_pending, left_held);
  assign own_decided_taken = own_latency(rows_waiting + 4'd1 - 4'(rd_req_valid), rd_req_valid, rd_req_valid ? 2'd3 : 2'd0);
  assign own_decided_held = own_latency(rows_waiting + 4'd1, top_pending, left_held);

  // a one-row decision adds two beats to every term and its own row's term of own_now + 1
  assign drain_idle_ok[0] = other_drain[0] <= 6'd12 && (sent ? send_term[0] <= 6'd13 : send_term[0] <= 6'd12);
  assign drain_idle_ok[1] = other_drain[1] <= 6'd12 && (sent ? send_term[1] <= 6'd13 : send_term[1] <= 6'd12);
  assign drain_decided_ok[0] = own_now <= 5'd11 && other_drain[0] <= 6'd10 && (sent ? send_term[0] <= 6'd11 : send_term[0] <= 6'd10);
  assign drain_decided_ok[1] = own_now <= 5'd11 && other_drain[1] <= 6'd10 && (sent ? send_term[1] <= 6'd11 : send_term[1] <= 6'd10);

  assign used_idle_ok = freed ? rows_used <= 4'(ROWS - 1) : rows_used <= 4'(ROWS - 2);
  assign used_decided_ok = freed ? rows_used <= 4'(ROWS - 2) : rows_used <= 4'(ROWS - 3);

  // one flag for each case of the next cycle, indexed by the decision and rd_req_ready; a
  // two-row decision leaves two rows waiting, so the next cycle is closed
  logic [3:0] room;
  logic [3:0] open_case;
  logic [3:0] two_rows_case;

  assign room[0] = drain_idle_ok[0] && used_idle_ok;
  assign room[1] = drain_idle_ok[1] && used_idle_ok;
  assign room[2] = drain_decided_ok[0] && used_decided_ok && !decision_rows;
  assign room[3] = drain_decided_ok[1] && used_decided_ok && !decision_rows;

  assign open_case[0] = room[0] && own_idle_held <= 5'd12;
  assign open_case[1] = room[1] && own_idle_taken <= 5'd12;
  assign open_case[2] = room[2] && own_decided_held <= 5'd12;
  assign open_case[3] = room[3] && own_decided_taken <= 5'd12;
  assign two_rows_case[0] = room[0] && own_idle_held <= 5'd11;
  assign two_rows_case[1] = room[1] && own_idle_taken <= 5'd11;
  assign two_rows_case[2] = room[2] && own_decided_held <= 5'd11;
  assign two_rows_case[3] = room[3] && own_decided_taken <= 5'd11;

  always_ff @(posedge clk) begin
    if (reset) begin
      decision_open <= 1'b1;
      two_rows_open <= 1'b1;
    end else begin
      decision_open <= open_case[{decision_valid, rd_req_ready}];
      two_rows_open <= two_rows_case[{decision_valid, rd_req_ready}];
    end
  end

  // row records written at the decision
  logic [3:0] allocate_next;
  logic [2:0] second_index;

  assign allocate_next = allocate_pointer + new_rows;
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

  // worst first beat of each row, counted down and cut short once the row is taken, served or lands
  always_ff @(posedge clk) begin
    for (int row = 0; row < ROWS; row++) begin
      if (decision_valid && allocate_pointer[2:0] == 3'(row)) begin
        row_ready[row] <= 4'(own_now - 5'd1);
      end else if (decision_valid && decision_rows && second_index == 3'(row)) begin
        row_ready[row] <= 4'(own_now + 5'd3);
      end else if (return_valid && land_pointer[2:0] == 3'(row)) begin
        row_ready[row] <= 4'd1;
      end else if (rd_req_ready && top_pending && last_taken == 3'(row) && row_ready[row] > 4'd4) begin
        row_ready[row] <= 4'd3;
      end else if (request_taken && request_pointer[2:0] == 3'(row) && row_ready[row] > 4'd8) begin
        row_ready[row] <= 4'd7;
      end else if (row_ready[row] > 4'd1) begin
        row_ready[row] <= row_ready[row] - 4'd1;
      end
    end
  end

  // D1 read request, one row a cycle in ring order; rd_req_ready only selects the next value
  logic [3:0] after_index;
  logic       after_valid;
  logic [9:0] after_slot;
  logic       after_row;
  logic       after_rows;
  logic       first_valid;
  logic [9:0] first_slot;
  logic       first_row;
  logic       first_rows;

  // a message has two rows when its row is the second or not the last
  assign after_index = request_pointer + 4'd1;
  assign after_valid = after_index != allocate_pointer || decision_valid;
  assign after_slot = (after_index != allocate_pointer) ? row_slot[after_index[2:0]] : decision_slot;
  assign after_row = (after_index != allocate_pointer) && row_second[after_index[2:0]];
  assign after_rows = (after_index != allocate_pointer) ? row_second[after_index[2:0]] || !row_last[after_index[2:0]] : decision_rows;
  assign first_valid = request_pointer != allocate_pointer || decision_valid;
  assign first_slot = (request_pointer != allocate_pointer) ? row_slot[request_pointer[2:0]] : decision_slot;
  assign first_row = (request_pointer != allocate_pointer) && row_second[request_pointer[2:0]];
  assign first_rows = (request_pointer != allocate_pointer) ? row_second[request_pointer[2:0]] || !row_last[request_pointer[2:0]] : decision_rows;

  always_ff @(posedge clk) begin
    if (reset) begin
      allocate_pointer <= '0;
      request_pointer <= '0;
      rd_req_valid <= 1'b0;
      rd_req_slot <= '0;
      rd_req_row <= 1'b0;
      rd_req_rows <= 1'b0;
    end else begin
      allocate_pointer <= allocate_next;
      if (request_taken) begin
        request_pointer <= after_index;
      end
      if (!rd_req_valid) begin
        rd_req_valid <= first_valid;
        rd_req_slot <= first_slot;
        rd_req_row <= first_row;
        rd_req_rows <= first_rows;
      end else if (rd_req_ready) begin
        rd_req_valid <= after_valid;
        rd_req_slot <= after_slot;
        rd_req_row <= after_row;
        rd_req_rows <= after_rows;
      end
    end
  end

  // D5 read return registered at the pins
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

  // Egress beat. A row that returns while it is next to be sent gives its first half straight
  // from the return register, which saves the cycle through the egress buffer.
  logic         landed_ahead;
  logic         bypass;
  logic [127:0] beat_data;
  logic [255:0] send_row;
  logic         beat_clock;

  assign landed_ahead = land_pointer != send_pointer;
  assign bypass = !landed_ahead && return_valid;
  assign beat_load = (!eg_valid || eg_ready) && (landed_ahead || return_valid);
  assign send_row = row_data[send_pointer[2:0]];

  always_comb begin
    if (bypass) begin
      beat_data = return_data[127:0];
    end else if (send_half) begin
      beat_data = send_row[255:128];
    end else begin
      beat_data = send_row[127:0];
    end
  end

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

  // the unit's checks start once it has been reset (ceq_port_checks_on)
  logic checks_on;

  ceq_port_checks_on u_checks_on (
    .clk(clk),
    .reset(reset),
    .on(checks_on)
  );

  always_ff @(posedge clk) begin
    if (checks_on && !reset) begin
      for (int row = 0; row < ROWS; row++) begin
        assert (!(first_waiting[row] && !first_excused[row] && first_age[row] > 4'd12)) else $error("first beat later than 12 cycles after the decision");
      end
      assert (!(rd_rsp_valid && request_pointer - land_pointer == 4'(return_valid))) else $error("read return without a request");
      assert (!(top_pending && top_left == '0 && !rd_req_ready)) else $error("read request not taken four cycles after the previous one");
      assert (rows_waiting <= rows_used && rows_used <= 4'(ROWS)) else $error("egress row counts out of step");
      for (int row = 0; row < ROWS; row++) begin
        assert (!(4'(3'(row) - land_pointer[2:0]) < allocate_pointer - land_pointer && !(return_valid && land_pointer[2:0] == 3'(row)) && row_ready[row] <= 4'd1)) else $error("egress row later than its worst case");
      end
    end
  end

endmodule
