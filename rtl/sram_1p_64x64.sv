// Single-port 64x64 SRAM with a bit mask and the read data registered at the macro pins.
module sram_1p_64x64 (
  input  logic        clk,
  input  logic        read_clk, // gated copy of clk, running on every edge after a read
  input  logic        enable, // held low around a reset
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
    .A_MEN       (ce && enable),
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
  always_ff @(posedge read_clk) begin
    rdata <= macro_dout;
  end

  // INPUT TIMING
  // Inputs must move only just after a rising clock edge. One that changes
  // while the clock is low, as an asynchronous clear would make it, can land
  // in the macro's setup window and disturb a stored word, so the check holds
  // while the macro is enabled. The enable itself comes straight from a flop on
  // the ungated clock and is left out of the inputs, since a line buffer's
  // gated clock can be low when it moves. A clock that is still unknown before
  // the first reset is not judged.
  // The check starts at the first clock edge. Its flag has an initial value,
  // so that a random start state cannot arm it before time moves.
  logic clocked = 1'b0;

  always_ff @(posedge clk) begin
    clocked <= 1'b1;
  end

  always @(ce or we or addr or wdata or bmask) begin
    assert (clk !== 1'b0 || !clocked || enable !== 1'b1);
  end

endmodule
