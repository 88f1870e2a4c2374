// Beam scaling and magnitude-squared detection over the lanes' hold registers.
module beam_detector #(
  parameter int LANES = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // finished group
  input  logic                   group_ready,
  input  logic                   group_first,
  input  logic                   group_ping_first,
  input  logic                   group_ping_last,
  input  logic [LANES-1:0][39:0] hold_i,
  input  logic [LANES-1:0][39:0] hold_q,

  // configuration
  input  logic [4:0]             beam_shift,
  input  logic [4:0]             det_shift,
  output logic                   overflow,

  // beam port
  output logic                   beam_valid,
  output logic                   beam_first,
  output logic                   beam_ping_first,
  output logic                   beam_ping_last,
  output logic [15:0]            beam_data
);

  // CLOCK GATE

  logic detect_clk;
  logic detect_enable;
  logic selecting;
  logic scaled_valid;
  logic clipped_valid;
  logic square_valid;
  logic power_valid;

  // Open in reset, so the beam port is cleared on a clock edge.
  assign detect_enable = !rst_n | group_ready | selecting | scaled_valid | clipped_valid | square_valid
                       | power_valid | beam_valid;

  clock_gate u_gate (
    .clk     (clk),
    .enable  (detect_enable),
    .scan_en (scan_en),
    .gclk    (detect_clk)
  );

  // LANE SELECT
  // A one-hot lane mask walks from lane 0 to lane LANES-1 after each group.

  logic [LANES-1:0] lane_mask;
  logic             lane_first;
  logic             ping_first;
  logic             ping_last;

  assign selecting = |lane_mask;

  always_ff @(posedge detect_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_mask  <= '0;
      lane_first <= 1'b0;
      ping_first <= 1'b0;
      ping_last  <= 1'b0;
    end else if (group_ready) begin
      lane_mask  <= LANES'(1);
      lane_first <= group_first;
      ping_first <= group_ping_first;
      ping_last  <= group_ping_last;
    end else begin
      lane_mask  <= lane_mask << 1;
      lane_first <= 1'b0;
    end
  end

  logic [39:0] selected_i;
  logic [39:0] selected_q;

  always_comb begin
    selected_i = '0;
    selected_q = '0;
    for (int index = 0; index < LANES; index++) begin
      selected_i = selected_i | (hold_i[index] & {40{lane_mask[index]}});
      selected_q = selected_q | (hold_q[index] & {40{lane_mask[index]}});
    end
  end

  // BEAM SCALE
  // (y + 2^(s-1)) >>> s is taken as ((2y >>> s) + 1) >>> 1, which also gives
  // y for s = 0, so no case is needed for a zero shift.

  logic signed [40:0] scaled_i;
  logic signed [40:0] scaled_q;
  logic               scaled_first;

  always_ff @(posedge detect_clk) begin
    scaled_i <= $signed({selected_i, 1'b0}) >>> beam_shift;
    scaled_q <= $signed({selected_q, 1'b0}) >>> beam_shift;
  end

  logic signed [39:0] rounded_i;
  logic signed [39:0] rounded_q;
  logic signed [15:0] clipped_i;
  logic signed [15:0] clipped_q;
  logic               clipped_first;
  logic               clip_i;
  logic               clip_q;
  logic               beam_clipped;

  assign rounded_i = 40'((scaled_i + 41'sd1) >>> 1);
  assign rounded_q = 40'((scaled_q + 41'sd1) >>> 1);
  assign clip_i    = rounded_i[39:15] != {25{rounded_i[39]}};
  assign clip_q    = rounded_q[39:15] != {25{rounded_q[39]}};

  always_ff @(posedge detect_clk) begin
    if (clip_i) begin
      clipped_i <= rounded_i[39] ? 16'sh8000 : 16'sh7fff;
    end else begin
      clipped_i <= rounded_i[15:0];
    end
    if (clip_q) begin
      clipped_q <= rounded_q[39] ? 16'sh8000 : 16'sh7fff;
    end else begin
      clipped_q <= rounded_q[15:0];
    end
  end

  // SQUARES
  // Split on the low byte like the other multipliers. Bit 1 of x times its own
  // low byte is always 0 and bit 0 is x[0], so only the bits above are kept.

  logic signed [23:0] ii_high;
  logic signed [21:0] ii_low;
  logic               ii_odd;
  logic signed [23:0] qq_high;
  logic signed [21:0] qq_low;
  logic               qq_odd;
  logic               square_first;

  always_ff @(posedge detect_clk) begin
    ii_high <= clipped_i * $signed(clipped_i[15:8]);
    ii_low  <= 22'((24'(clipped_i) * $signed({1'b0, clipped_i[7:0]})) >>> 2);
    ii_odd  <= clipped_i[0];
    qq_high <= clipped_q * $signed(clipped_q[15:8]);
    qq_low  <= 22'((24'(clipped_q) * $signed({1'b0, clipped_q[7:0]})) >>> 2);
    qq_odd  <= clipped_q[0];
  end

  // POWER WITH ROUNDING CONSTANT

  logic signed [32:0] ii_high_wide;
  logic signed [32:0] ii_low_wide;
  logic signed [32:0] qq_high_wide;
  logic signed [32:0] qq_low_wide;
  logic signed [32:0] round_bit;
  logic [31:0]        power;
  logic               power_first;

  assign ii_high_wide = {ii_high[23], ii_high, 8'd0};
  assign ii_low_wide  = {{9{ii_low[21]}}, ii_low, 1'b0, ii_odd};
  assign qq_high_wide = {qq_high[23], qq_high, 8'd0};
  assign qq_low_wide  = {{9{qq_low[21]}}, qq_low, 1'b0, qq_odd};
  assign round_bit    = (det_shift == 5'd0) ? 33'sd0 : 33'sd1 <<< (det_shift - 5'd1);

  // The shift is registered with the power it rounded, so a DET_SHIFT write that lands
  // between the two stages cannot round with one value and shift by the other.
  logic [4:0] power_shift;

  always_ff @(posedge detect_clk) begin
    power       <= 32'(ii_high_wide + ii_low_wide + qq_high_wide + qq_low_wide + round_bit);
    power_shift <= det_shift;
  end

  // DETECT SHIFT AND SATURATE

  logic [31:0] shifted;
  logic        power_clipped;

  assign shifted       = power >> power_shift;
  assign power_clipped = shifted[31:16] != 16'd0;

  // STAGE FLAGS AND BEAM PORT

  always_ff @(posedge detect_clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_valid    <= 1'b0;
      scaled_first    <= 1'b0;
      clipped_valid   <= 1'b0;
      clipped_first   <= 1'b0;
      beam_clipped    <= 1'b0;
      square_valid    <= 1'b0;
      square_first    <= 1'b0;
      power_valid     <= 1'b0;
      power_first     <= 1'b0;
      beam_valid      <= 1'b0;
      beam_first      <= 1'b0;
      beam_ping_first <= 1'b0;
      beam_ping_last  <= 1'b0;
      beam_data       <= 16'd0;
    end else begin
      scaled_valid  <= selecting;
      scaled_first  <= lane_first;
      clipped_valid <= scaled_valid;
      clipped_first <= scaled_first;
      beam_clipped  <= scaled_valid && (clip_i || clip_q);
      square_valid  <= clipped_valid;
      square_first  <= clipped_first;
      power_valid   <= square_valid;
      power_first   <= square_first;
      beam_valid    <= power_valid;
      if (power_valid) begin
        beam_first      <= power_first;
        beam_ping_first <= ping_first;
        beam_ping_last  <= ping_last;
        beam_data       <= power_clipped ? 16'hffff : shifted[15:0];
      end
    end
  end

  assign overflow = beam_clipped || (power_valid && power_clipped);

endmodule
