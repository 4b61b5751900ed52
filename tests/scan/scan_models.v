// The kit's Liberty gives the clock gate no function. Every drive strength
// that synthesis, the clock tree stage or the repair after routing can pick
// has the same model.
`define CLOCK_GATE_MODEL(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA; \
  input SE; \
  input CLK; \
  reg enable_latch; \
  always_latch begin \
    if (!CLK) begin \
      enable_latch = ENA | SE; \
    end \
  end \
  assign GCLK = CLK & enable_latch; \
endmodule

`CLOCK_GATE_MODEL(ICGx1_ASAP7_75t_L)
`CLOCK_GATE_MODEL(ICGx3_ASAP7_75t_L)
`CLOCK_GATE_MODEL(ICGx4_ASAP7_75t_L)
`CLOCK_GATE_MODEL(ICGx5_ASAP7_75t_L)

// memories hold no chain, so their outputs stay low
module fakeram_256x64 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [63:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [63:0] wd_in;
  input clk;
  input ce_in;

  assign rd_out = '0;

endmodule

module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [127:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [127:0] wd_in;
  input clk;
  input ce_in;

  assign rd_out = '0;

endmodule

module fakeram7_256x256 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [255:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [255:0] wd_in;
  input clk;
  input ce_in;

  assign rd_out = '0;

endmodule

module fakeregfile_128x64 (rclk, wclk, ren_in, raddr_in, rdata_out, wen_in, waddr_in, wdata_in, wmask_in);
  input rclk;
  input wclk;
  input ren_in;
  input [6:0] raddr_in;
  output [63:0] rdata_out;
  input wen_in;
  input [6:0] waddr_in;
  input [63:0] wdata_in;
  input [63:0] wmask_in;

  assign rdata_out = '0;

endmodule
