module ceq_port
  import ceq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         upd_valid,
  output logic         upd_ready,
  input  logic [9:0]   upd_slot,
  input  logic [31:0]  upd_key,
  input  logic         upd_rows,
  input  logic [31:0]  upd_mask,

  output logic         rel_valid,
  input  logic         rel_ready,
  output logic [9:0]   rel_slot,

  output logic         rd_req_valid,
  input  logic         rd_req_ready,
  output logic [9:0]   rd_req_slot,
  output logic         rd_req_row,
  input  logic         rd_rsp_valid,
  input  logic [255:0] rd_rsp_data,

  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [9:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  output logic         eg_valid,
  input  logic         eg_ready,
  output logic [127:0] eg_data,
  output logic         eg_last,
  output logic [4:0]   eg_queue,
  input  logic [31:0]  eg_pause,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  // ports-only placeholder until the partition units land
  assign upd_ready = 1'b0;
  assign rel_valid = 1'b0;
  assign rel_slot = '0;
  assign rd_req_valid = 1'b0;
  assign rd_req_slot = '0;
  assign rd_req_row = 1'b0;
  assign cfg_ack = 1'b0;
  assign cfg_rdata = '0;
  assign eg_valid = 1'b0;
  assign eg_data = '0;
  assign eg_last = 1'b0;
  assign eg_queue = '0;
  assign scan_out = '0;

endmodule
