// Pipelined rounding divider for the pixel, two quotient bits per stage, zero when the weight total is zero.
module pixel_divider (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [26:0] numerator,   // 2N + W, below 2W * 2^16
  input  logic [9:0]  total,       // W, the divisor is 2W

  output logic        busy,
  output logic        out_valid,
  output logic [15:0] quotient
);

  localparam int STAGES = 8;

  // STAGE REGISTERS
  // Each stage holds the partial remainder, the weight total and a word whose
  // upper part is the numerator bits still to come and whose lower part is the
  // quotient so far.
  logic [STAGES-2:0] valid;
  logic [10:0]       remainder [STAGES-1];
  logic [9:0]        total_q   [STAGES-1];
  logic [15:0]       work      [STAGES-1];

  // TWO STEPS A STAGE
  logic [10:0] step_remainder [STAGES];
  logic [9:0]  step_total     [STAGES];
  logic [15:0] step_work      [STAGES];

  always_comb begin
    for (int stage = 0; stage < STAGES; stage++) begin
      logic [10:0] partial;
      logic [15:0] bits;
      logic [11:0] trial;

      if (stage == 0) begin
        partial             = numerator[26:16];
        bits                = numerator[15:0];
        step_total[stage]   = total;
      end else begin
        partial             = remainder[stage-1];
        bits                = work[stage-1];
        step_total[stage]   = total_q[stage-1];
      end

      for (int step = 0; step < 2; step++) begin
        trial = {partial, bits[15]};
        if (trial >= {1'b0, step_total[stage], 1'b0}) begin
          partial = 11'(trial - {1'b0, step_total[stage], 1'b0});
          bits    = {bits[14:0], 1'b1};
        end else begin
          partial = trial[10:0];
          bits    = {bits[14:0], 1'b0};
        end
      end

      step_remainder[stage] = partial;
      step_work[stage]      = bits;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-3:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    for (int stage = 0; stage < STAGES - 1; stage++) begin
      remainder[stage] <= step_remainder[stage];
      total_q[stage]   <= step_total[stage];
      work[stage]      <= step_work[stage];
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      quotient  <= 16'd0;
    end else begin
      out_valid <= valid[STAGES-2];
      if (valid[STAGES-2]) begin
        quotient <= (step_total[STAGES-1] == 10'd0) ? 16'd0 : step_work[STAGES-1];
      end
    end
  end

  assign busy = in_valid | (|valid) | out_valid;

endmodule
