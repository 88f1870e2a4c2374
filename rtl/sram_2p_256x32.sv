// Two-port 256x32 SRAM, port A writing and port B reading, both on one clock.
module sram_2p_256x32 (
  input  logic        clk,
  input  logic        enable, // held low around a reset
  input  logic        we,     // write port
  input  logic [7:0]  waddr,
  input  logic [31:0] wdata,
  input  logic        re,     // read port
  input  logic [7:0]  raddr,
  output logic [31:0] rdata   // word read at edge k, valid after edge k+1
);

  logic [31:0] macro_dout;
  logic [31:0] unused_write_dout;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (we && enable),
    .A_WEN       (we),
    .A_REN       (1'b0),
    .A_ADDR      (waddr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (unused_write_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (re && enable),
    .B_WEN       (1'b0),
    .B_REN       (re),
    .B_ADDR      (raddr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_dout),
    .B_BM        (32'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // Straight into the register because of the long clock-to-output.
  always_ff @(posedge clk) begin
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

  always @(we or waddr or wdata or re or raddr) begin
    assert (clk !== 1'b0 || !clocked || enable !== 1'b1);
  end

endmodule
