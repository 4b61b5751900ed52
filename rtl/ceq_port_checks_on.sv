// Start of a unit's own checks. Its assertions hold once it has been reset,
// since its state is not defined before. A level above may reset it through
// a pipeline whose registers start at random (the top's reset synchronizer
// and its pipeline register, three stages), which can give short false
// reset pulses in the first cycles. The checks therefore start only after
// reset has been held for four cycles in a row. The output has no load
// outside the assertions, which synthesis ignores, so synthesis removes
// these registers.
module ceq_port_checks_on (
  input  logic clk,
  input  logic reset,
  output logic on
);

  logic [3:0] held = '0;
  logic       armed = 1'b0;

  always_ff @(posedge clk) begin
    held <= {held[2:0], reset};
    if (&held) begin
      armed <= 1'b1;
    end
  end

  assign on = armed;

endmodule
