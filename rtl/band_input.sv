// Band sample input: port registers, shading coefficient read and complex premultiply.
module band_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        memory_enable,
  input  logic        scan_en,

  // band sample stream
  input  logic        smp_valid,
  input  logic        smp_first,
  input  logic        smp_ping_first,
  input  logic        smp_ping_last,
  input  logic        smp_set,
  input  logic [31:0] smp_data,

  // shading table access from the configuration bus
  input  logic        shading_req,
  input  logic        shading_write,
  input  logic        shading_set,
  input  logic [5:0]  shading_element,
  input  logic [31:0] shading_word,
  output logic        shading_grant,
  output logic [63:0] shading_rdata,

  // premultiplied element towards the element buffer
  output logic        element_valid,
  output logic [5:0]  element_index,
  output logic [31:0] element_data,
  output logic        element_ping_first,
  output logic        element_ping_last
);

  // PORT REGISTERS

  logic pipe_clk;

  logic        port_valid;
  logic        port_first;
  logic        port_ping_first;
  logic        port_ping_last;
  logic        port_set;
  logic [31:0] port_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid      <= 1'b0;
      port_first      <= 1'b0;
      port_ping_first <= 1'b0;
      port_ping_last  <= 1'b0;
      port_set        <= 1'b0;
    end else begin
      port_valid      <= smp_valid;
      port_first      <= smp_first;
      port_ping_first <= smp_ping_first;
      port_ping_last  <= smp_ping_last;
      port_set        <= smp_set;
    end
  end

  // The data register is on the stage clock, whose gate opens for smp_valid.
  always_ff @(posedge pipe_clk) begin
    port_data <= smp_data;
  end

  // ELEMENT COUNT
  // A range bin opens with smp_first and closes after element 63. A sample
  // outside an open range bin is dropped.

  logic [5:0] next_element;
  logic [5:0] port_index;
  logic       bin_open;
  logic       port_accepted;

  assign port_index    = port_first ? 6'd0 : next_element;
  assign port_accepted = port_valid && (port_first || bin_open);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_element <= 6'd0;
      bin_open     <= 1'b0;
    end else if (port_accepted) begin
      next_element <= port_index + 6'd1;
      bin_open     <= port_index != 6'd63;
    end
  end

  // SHADING TABLE
  // The coefficient is read in the cycle the sample is registered, never ahead,
  // so a table write or set swap made between pings is always seen.

  logic        shading_ce;
  logic        shading_we;
  logic [5:0]  shading_addr;
  logic [63:0] shading_mask;

  assign shading_grant = shading_req & ~port_accepted;
  assign shading_ce    = port_accepted | shading_req;
  assign shading_we    = shading_grant & shading_write;
  assign shading_addr  = port_accepted ? port_index : shading_element;
  assign shading_mask  = shading_set ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  // A read of the table, for a sample or for the bus, keeps the stage clock
  // open on the edge that registers its data.
  logic shading_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shading_read <= 1'b0;
    end else begin
      shading_read <= shading_ce & ~shading_we;
    end
  end

  sram_1p_64x64 u_shading (
    .clk    (clk),
    .read_clk (pipe_clk),
    .enable (memory_enable),
    .ce    (shading_ce),
    .we    (shading_we),
    .addr  (shading_addr),
    .wdata ({shading_word, shading_word}),
    .bmask (shading_mask),
    .rdata (shading_rdata)
  );

  // CLOCK GATE

  logic pipe_enable;
  logic read_valid;
  logic coef_valid;
  logic product_valid;
  logic sum_valid;

  // The gate stays open in reset, so every stage is cleared on a clock edge
  // even when the reset has no falling edge.
  assign pipe_enable = !rst_n | smp_valid | port_valid | shading_read | read_valid | coef_valid
                     | product_valid | sum_valid | element_valid;

  clock_gate u_gate (
    .clk     (clk),
    .enable  (pipe_enable),
    .scan_en (scan_en),
    .gclk    (pipe_clk)
  );

  // STAGE CONTROL

  logic       read_set;
  logic       coef_set;
  logic [5:0] read_index;
  logic [5:0] coef_index;
  logic [5:0] product_index;
  logic [5:0] sum_index;
  logic [1:0] read_marks;
  logic [1:0] coef_marks;
  logic [1:0] product_marks;
  logic [1:0] sum_marks;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid         <= 1'b0;
      coef_valid         <= 1'b0;
      product_valid      <= 1'b0;
      sum_valid          <= 1'b0;
      element_valid      <= 1'b0;
      read_set           <= 1'b0;
      coef_set           <= 1'b0;
      read_index         <= 6'd0;
      coef_index         <= 6'd0;
      product_index      <= 6'd0;
      sum_index          <= 6'd0;
      element_index      <= 6'd0;
      read_marks         <= 2'd0;
      coef_marks         <= 2'd0;
      product_marks      <= 2'd0;
      sum_marks          <= 2'd0;
      element_ping_first <= 1'b0;
      element_ping_last  <= 1'b0;
    end else begin
      read_valid         <= port_accepted;
      coef_valid         <= read_valid;
      product_valid      <= coef_valid;
      sum_valid          <= product_valid;
      element_valid      <= sum_valid;
      read_set           <= port_set;
      coef_set           <= read_set;
      read_index         <= port_index;
      coef_index         <= read_index;
      product_index      <= coef_index;
      sum_index          <= product_index;
      element_index      <= sum_index;
      read_marks         <= {port_ping_first, port_ping_last};
      coef_marks         <= read_marks;
      product_marks      <= coef_marks;
      sum_marks          <= product_marks;
      element_ping_first <= sum_marks[1];
      element_ping_last  <= sum_marks[0];
    end
  end

  // SAMPLE DELAY

  logic [31:0] read_data;
  logic [31:0] coef_data;

  always_ff @(posedge pipe_clk) begin
    read_data <= port_data;
    coef_data <= read_data;
  end

  // PARTIAL PRODUCTS
  // Each 16x16 product is split on the coefficient into a signed high byte and
  // an unsigned low byte, so each half fits the first of two stages.

  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic [31:0]        coef;
  logic signed [7:0]  coef_i_high;
  logic signed [8:0]  coef_i_low;
  logic signed [7:0]  coef_q_high;
  logic signed [8:0]  coef_q_low;

  assign sample_i    = coef_data[31:16];
  assign sample_q    = coef_data[15:0];
  assign coef        = coef_set ? shading_rdata[63:32] : shading_rdata[31:0];
  assign coef_i_high = coef[31:24];
  assign coef_i_low  = {1'b0, coef[23:16]};
  assign coef_q_high = coef[15:8];
  assign coef_q_low  = {1'b0, coef[7:0]};

  logic signed [23:0] ii_high;
  logic signed [23:0] ii_low;
  logic signed [23:0] qq_high;
  logic signed [23:0] qq_low;
  logic signed [23:0] iq_high;
  logic signed [23:0] iq_low;
  logic signed [23:0] qi_high;
  logic signed [23:0] qi_low;

  always_ff @(posedge pipe_clk) begin
    ii_high <= sample_i * coef_i_high;
    ii_low  <= sample_i * coef_i_low;
    qq_high <= sample_q * coef_q_high;
    qq_low  <= sample_q * coef_q_low;
    iq_high <= sample_i * coef_q_high;
    iq_low  <= sample_i * coef_q_low;
    qi_high <= sample_q * coef_i_high;
    qi_low  <= sample_q * coef_i_low;
  end

  // PRODUCT SUMS WITH ROUNDING CONSTANT

  localparam logic signed [32:0] HALF_LSB = 33'sd16384;

  logic signed [32:0] ii_high_wide;
  logic signed [32:0] ii_low_wide;
  logic signed [32:0] qq_high_wide;
  logic signed [32:0] qq_low_wide;
  logic signed [32:0] iq_high_wide;
  logic signed [32:0] iq_low_wide;
  logic signed [32:0] qi_high_wide;
  logic signed [32:0] qi_low_wide;
  logic signed [17:0] sum_i;   // product sum shifted right by 15
  logic signed [17:0] sum_q;

  assign ii_high_wide = {ii_high[23], ii_high, 8'd0};
  assign ii_low_wide  = {{9{ii_low[23]}}, ii_low};
  assign qq_high_wide = {qq_high[23], qq_high, 8'd0};
  assign qq_low_wide  = {{9{qq_low[23]}}, qq_low};
  assign iq_high_wide = {iq_high[23], iq_high, 8'd0};
  assign iq_low_wide  = {{9{iq_low[23]}}, iq_low};
  assign qi_high_wide = {qi_high[23], qi_high, 8'd0};
  assign qi_low_wide  = {{9{qi_low[23]}}, qi_low};

  always_ff @(posedge pipe_clk) begin
    sum_i <= 18'((ii_high_wide + ii_low_wide - qq_high_wide - qq_low_wide + HALF_LSB) >>> 15);
    sum_q <= 18'((iq_high_wide + iq_low_wide + qi_high_wide + qi_low_wide + HALF_LSB) >>> 15);
  end

  // SHIFT AND SATURATE

  logic [15:0] round_i;
  logic [15:0] round_q;

  always_comb begin
    if (sum_i[17:15] == 3'b000 || sum_i[17:15] == 3'b111) begin
      round_i = sum_i[15:0];
    end else begin
      round_i = sum_i[17] ? 16'h8000 : 16'h7fff;
    end
    if (sum_q[17:15] == 3'b000 || sum_q[17:15] == 3'b111) begin
      round_q = sum_q[15:0];
    end else begin
      round_q = sum_q[17] ? 16'h8000 : 16'h7fff;
    end
  end

  always_ff @(posedge pipe_clk) begin
    element_data <= {round_i, round_q};
  end

endmodule
