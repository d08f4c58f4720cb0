// Single-port 256-word by 64-bit SRAM built on the kit macro.
module sram_256x64 (
  input  logic        clk,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // Word bits [61:26] (token kind and key) go to data pins [63:28], the end of the macro that faces
  // the spine, so the compare logic there sees them over the shortest wires.
  logic [63:0] pin_din;
  logic [63:0] pin_dout;

  assign pin_din = {wdata[61:0], wdata[63:62]};
  assign rdata = {pin_dout[1:0], pin_dout[63:2]};

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(en),
    .A_WEN(en & we),
    .A_REN(en & ~we),
    .A_ADDR(addr),
    .A_DIN(pin_din),
    .A_DLY(1'b1),
    .A_DOUT(pin_dout),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR('0),
    .A_BIST_DIN('0),
    .A_BIST_BM('0)
  );

endmodule
