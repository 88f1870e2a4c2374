// Single-port 64x64 SRAM with a bit mask and the read data registered at the macro pins.
module sram_1p_64x64 (
  input  logic        clk,
  input  logic        ce,     // access this cycle
  input  logic        we,     // write when set, else read
  input  logic [5:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] bmask,  // bits written when set
  output logic [63:0] rdata   // word read at edge k, valid after edge k+1
);

  logic [63:0] macro_dout;

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (ce),
    .A_WEN       (we),
    .A_REN       (~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (bmask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (6'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // Straight into the register because of the long clock-to-output.
  always_ff @(posedge clk) begin
    rdata <= macro_dout;
  end

endmodule
