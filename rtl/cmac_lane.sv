// Complex multiply-accumulator lane with its stage of the kernel, preload and start chains.
module cmac_lane #(
  parameter bit CHAIN_HEAD = 1'b0   // lane LANES-1, fed by the kernel table
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // broadcast sample: a, b and a+b
  input  logic               sample_valid,
  input  logic               sample_first,
  input  logic               sample_last,
  input  logic [48:0]        sample,

  // kernel chains: c, d-c and c+d
  input  logic               chain_shift,
  input  logic               chain_load,
  input  logic               chain_from_start,
  input  logic               preload_shift,
  input  logic               start_shift,
  input  logic [49:0]        kernel_in,
  input  logic [49:0]        preload_in,
  input  logic [49:0]        start_in,
  output logic [49:0]        kernel_out,
  output logic [49:0]        preload_out,
  output logic [49:0]        start_out,

  // finished beam
  output logic signed [39:0] hold_i,
  output logic signed [39:0] hold_q
);

  // CLOCK GATE

  logic lane_clk;
  logic lane_enable;
  logic tap_valid;
  logic tap_first;
  logic tap_last;
  logic shift_pending;
  logic load_pending;
  logic from_start;
  logic preload_pending;
  logic start_pending;
  logic product_valid;
  logic product_first;
  logic product_last;
  logic sum_last;

  // Open in reset, so the lane is cleared on a clock edge.
  assign lane_enable = !rst_n | sample_valid | chain_shift | chain_load | preload_shift | start_shift
                     | tap_valid | shift_pending | load_pending | preload_pending | start_pending
                     | product_valid | sum_last;

  clock_gate u_gate (
    .clk     (clk),
    .enable  (lane_enable),
    .scan_en (scan_en),
    .gclk    (lane_clk)
  );

  // LANE REGISTERS

  logic [48:0] tap_sample;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid       <= 1'b0;
      tap_first       <= 1'b0;
      tap_last        <= 1'b0;
      shift_pending   <= 1'b0;
      load_pending    <= 1'b0;
      from_start      <= 1'b0;
      preload_pending <= 1'b0;
      start_pending   <= 1'b0;
    end else begin
      tap_valid       <= sample_valid;
      tap_first       <= sample_first;
      tap_last        <= sample_last;
      shift_pending   <= chain_shift;
      load_pending    <= chain_load;
      from_start      <= chain_from_start;
      preload_pending <= preload_shift;
      start_pending   <= start_shift;
    end
  end

  always_ff @(posedge lane_clk) begin
    tap_sample <= sample;
  end

  // KERNEL CHAINS
  // The kernel register needs no hold because every tap of a range bin either
  // shifts or loads it. Preload and start registers hold for many taps, so they
  // get gates of their own. At the head of the chain their inputs are the table
  // word, which changes on every tap, so they are masked with their own pending
  // flag to keep those toggles off the register inputs.

  logic        preload_clk;
  logic        start_clk;
  logic [49:0] preload_word;
  logic [49:0] start_word;

  clock_gate u_preload_gate (
    .clk     (clk),
    .enable  (preload_pending),
    .scan_en (scan_en),
    .gclk    (preload_clk)
  );

  clock_gate u_start_gate (
    .clk     (clk),
    .enable  (start_pending),
    .scan_en (scan_en),
    .gclk    (start_clk)
  );

  if (CHAIN_HEAD) begin : g_chain_head
    assign preload_word = preload_in & {50{preload_pending}};
    assign start_word   = start_in & {50{start_pending}};
  end else begin : g_chain_link
    assign preload_word = preload_in;
    assign start_word   = start_in;
  end

  always_ff @(posedge lane_clk) begin
    if (load_pending) begin
      kernel_out <= from_start ? start_out : preload_out;
    end else begin
      kernel_out <= kernel_in;
    end
  end

  always_ff @(posedge preload_clk) begin
    preload_out <= preload_word;
  end

  always_ff @(posedge start_clk) begin
    start_out <= start_word;
  end

  // PRODUCTS
  // k1 = c(a+b), k2 = a(d-c), k3 = b(c+d), each a whole 16x17 product.

  logic signed [15:0] sample_a;
  logic signed [15:0] sample_b;
  logic signed [16:0] sample_sum;
  logic signed [15:0] kernel_c;
  logic signed [16:0] kernel_d_minus_c;
  logic signed [16:0] kernel_c_plus_d;

  assign sample_a         = tap_sample[48:33];
  assign sample_b         = tap_sample[32:17];
  assign sample_sum       = tap_sample[16:0];
  assign kernel_c         = kernel_out[49:34];
  assign kernel_d_minus_c = kernel_out[33:17];
  assign kernel_c_plus_d  = kernel_out[16:0];

  logic signed [32:0] k1;
  logic signed [32:0] k2;
  logic signed [32:0] k3;

  always_ff @(posedge lane_clk) begin
    k1 <= kernel_c * sample_sum;
    k2 <= sample_a * kernel_d_minus_c;
    k3 <= sample_b * kernel_c_plus_d;
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last  <= 1'b0;
      sum_last      <= 1'b0;
    end else begin
      product_valid <= tap_valid;
      product_first <= tap_first;
      product_last  <= tap_last;
      sum_last      <= product_valid && product_last;
    end
  end

  // ACCUMULATE
  // yI += k1 - k3 and yQ += k1 + k2. The first tap of a group restarts the
  // sums, and between groups the sums may take any value once the hold
  // registers have them.

  logic signed [39:0] sum_i;
  logic signed [39:0] sum_q;
  logic signed [39:0] base_i;
  logic signed [39:0] base_q;

  assign base_i = product_first ? 40'sd0 : sum_i;
  assign base_q = product_first ? 40'sd0 : sum_q;

  always_ff @(posedge lane_clk) begin
    sum_i <= base_i + 40'(k1) - 40'(k3);
    sum_q <= base_q + 40'(k1) + 40'(k2);
  end

  // HOLD
  // The hold registers take the finished sums while the accumulators already
  // start on the next group, so the lanes never idle between groups. Their
  // inputs are masked outside the loading cycle, since the sums change on
  // every tap.

  logic hold_clk;

  clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (sum_last),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_i <= sum_i & {40{sum_last}};
    hold_q <= sum_q & {40{sum_last}};
  end

endmodule
