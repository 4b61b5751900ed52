module ceq_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic test_mode,
  output logic port_rst_n,
  output logic core_next_rst_n,
  output logic core_rst_n,
  output logic reg_side_rst_n
);

  logic core_synced;
  logic reg_synced;
  logic stage_a;
  logic stage_b;

  ceq_sync u_core_sync (
    .clk(clk),
    .d(rst_n),
    .q(core_synced)
  );

  ceq_sync u_reg_sync (
    .clk(reg_clk),
    .d(reg_rst_n),
    .q(reg_synced)
  );

  // core reset pipeline
  always_ff @(posedge clk) begin
    stage_a <= core_synced;
    stage_b <= stage_a;
  end

  assign port_rst_n = stage_a;
  assign core_next_rst_n = stage_a | test_mode;
  assign core_rst_n = stage_b | test_mode;
  assign reg_side_rst_n = reg_synced | test_mode;

endmodule
