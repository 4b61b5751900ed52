module ceq_port_intake
  import ceq_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        upd_valid,
  output logic        upd_ready,
  input  logic [9:0]  upd_slot,
  input  logic [31:0] upd_key,
  input  logic        upd_rows,
  input  logic [31:0] upd_mask,

  input  logic        release_space,

  output logic        op_valid,
  output logic [4:0]  op_queue,
  output logic [31:0] op_key,
  output logic [9:0]  op_slot,
  output logic        op_rows
);

  logic              hold_valid;
  logic [9:0]        hold_slot;
  logic [31:0]       hold_key;
  logic              hold_rows;
  logic [QUEUES-1:0] hold_mask;

  logic              work_valid;
  logic [9:0]        work_slot;
  logic [31:0]       work_key;
  logic              work_rows;
  logic [QUEUES-1:0] work_mask;

  logic              issue_phase;
  logic              accept;
  logic              issue;
  logic              issue_last;
  logic              work_load;
  logic              hold_valid_next;
  logic [QUEUES-1:0] lowest;
  logic [QUEUES-1:0] below;
  logic [4:0]        lowest_index;

  // lowest queue of the mask
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int queue = 0; queue < QUEUES; queue++) begin
      below[queue] = seen;
      seen = seen | work_mask[queue];
    end
  end

  assign lowest = work_mask & ~below;

  always_comb begin
    lowest_index = '0;
    for (int queue = 0; queue < QUEUES; queue++) begin
      lowest_index = lowest_index | ({5{lowest[queue]}} & 5'(queue));
    end
  end

  // one operation every two cycles
  assign accept = upd_valid && upd_ready;
  assign issue = work_valid && issue_phase && release_space;
  assign issue_last = issue && (work_mask & ~lowest) == '0;
  assign work_load = hold_valid && (!work_valid || issue_last);
  assign hold_valid_next = accept || (hold_valid && !work_load);

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_phase <= 1'b0;
      hold_valid <= 1'b0;
      work_valid <= 1'b0;
      upd_ready <= 1'b0;
      op_valid <= 1'b0;
    end else begin
      issue_phase <= !issue_phase;
      hold_valid <= hold_valid_next;
      upd_ready <= !hold_valid_next;
      op_valid <= issue;
      if (work_load) begin
        work_valid <= 1'b1;
      end else if (issue_last) begin
        work_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      hold_slot <= upd_slot;
      hold_key <= upd_key;
      hold_rows <= upd_rows;
      hold_mask <= upd_mask[QUEUES-1:0];
    end
    if (work_load) begin
      work_slot <= hold_slot;
      work_key <= hold_key;
      work_rows <= hold_rows;
      work_mask <= hold_mask;
    end else if (issue) begin
      work_mask <= work_mask & ~lowest;
    end
    if (issue) begin
      op_queue <= lowest_index;
      op_key <= work_key;
      op_slot <= work_slot;
      op_rows <= work_rows;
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
      assert (!(work_valid && work_mask == '0)) else $error("update with an empty mask");
    end
  end

endmodule
