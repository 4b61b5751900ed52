module ceq_port_release (
  input  logic       clk,
  input  logic       reset,

  // enqueue side: a place is reserved when an operation enters E0
  input  logic       enqueue_reserve,
  input  logic       enqueue_commit,
  input  logic       enqueue_release,
  input  logic [9:0] enqueue_slot,
  output logic       enqueue_space,

  // dequeue side: a place is reserved at the decision
  input  logic       dequeue_reserve,
  input  logic       dequeue_release,
  input  logic [9:0] dequeue_slot,
  output logic       dequeue_space,

  output logic       rel_valid,
  input  logic       rel_ready,
  output logic [9:0] rel_slot
);

  localparam int ENQUEUE_DEPTH = 4;
  localparam int DEQUEUE_DEPTH = 8;

  logic       enqueue_waiting;
  logic [9:0] enqueue_head;
  logic [2:0] enqueue_count;
  logic       dequeue_waiting;
  logic [9:0] dequeue_head;
  logic [3:0] dequeue_count;

  logic       output_free;
  logic       take_enqueue;
  logic       take_dequeue;
  logic       dequeue_turn;

  logic [2:0] enqueue_reserved;
  logic [3:0] dequeue_reserved;

  ceq_port_fifo #(
    .WIDTH(10),
    .INDEX_BITS(2)
  ) u_enqueue_fifo (
    .clk(clk),
    .reset(reset),
    .push(enqueue_release),
    .push_data(enqueue_slot),
    .pop(take_enqueue),
    .head(enqueue_head),
    .not_empty(enqueue_waiting),
    .count(enqueue_count)
  );

  ceq_port_fifo #(
    .WIDTH(10),
    .INDEX_BITS(3)
  ) u_dequeue_fifo (
    .clk(clk),
    .reset(reset),
    .push(dequeue_release),
    .push_data(dequeue_slot),
    .pop(take_dequeue),
    .head(dequeue_head),
    .not_empty(dequeue_waiting),
    .count(dequeue_count)
  );

  // the two queues take turns when both hold a release
  assign output_free = !rel_valid || rel_ready;
  assign take_dequeue = output_free && dequeue_waiting && (dequeue_turn || !enqueue_waiting);
  assign take_enqueue = output_free && enqueue_waiting && !take_dequeue;

  always_ff @(posedge clk) begin
    if (reset) begin
      rel_valid <= 1'b0;
      rel_slot <= '0;
      dequeue_turn <= 1'b0;
    end else begin
      if (take_dequeue || take_enqueue) begin
        rel_valid <= 1'b1;
        rel_slot <= take_dequeue ? dequeue_head : enqueue_head;
        dequeue_turn <= take_enqueue;
      end else if (rel_ready) begin
        rel_valid <= 1'b0;
      end
    end
  end

  // reservations cover every release that can still arrive, so neither queue overflows
  always_ff @(posedge clk) begin
    if (reset) begin
      enqueue_reserved <= '0;
      dequeue_reserved <= '0;
    end else begin
      enqueue_reserved <= enqueue_reserved + 3'(enqueue_reserve) - 3'(take_enqueue) - 3'(enqueue_commit && !enqueue_release);
      dequeue_reserved <= dequeue_reserved + 4'(dequeue_reserve) - 4'(take_dequeue);
    end
  end

  assign enqueue_space = enqueue_reserved < 3'(ENQUEUE_DEPTH);
  assign dequeue_space = dequeue_reserved < 4'(DEQUEUE_DEPTH);

  // the unit's checks start once it has been reset (ceq_port_checks_on)
  logic checks_on;

  ceq_port_checks_on u_checks_on (
    .clk(clk),
    .reset(reset),
    .on(checks_on)
  );

  always_ff @(posedge clk) begin
    if (checks_on && !reset) begin
      assert (enqueue_count <= enqueue_reserved) else $error("enqueue release without a reservation");
      assert (dequeue_count <= dequeue_reserved) else $error("dequeue release without a reservation");
    end
  end

endmodule
