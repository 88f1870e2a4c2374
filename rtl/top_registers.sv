// Top configuration registers: control, status, ping length and the band weight maps.
module top_registers (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // register access from the bridge
  input  logic                  write,
  input  logic [9:0]            addr,          // word address
  input  logic [31:0]           wdata,
  output logic [31:0]           rdata,

  // ping start from the distributor
  input  logic                  ping_start,

  output logic                  run,
  output logic                  active_set,
  output logic                  swap_pending,
  output logic [11:0]           ping_length,
  output logic [3:0][15:0][7:0] weight         // weight[band][q]
);

  // DECODE
  logic ctrl_select;
  logic status_select;
  logic length_select;
  logic weight_select;

  assign ctrl_select   = addr == 10'h000;
  assign status_select = addr == 10'h001;
  assign length_select = addr == 10'h002;
  assign weight_select = addr[9:4] == 6'h04;

  // CONTROL AND STATUS
  // A swap request written in the cycle of a ping start is kept for the next
  // ping, while the ping start takes any request that was pending before.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run          <= 1'b0;
      active_set   <= 1'b0;
      swap_pending <= 1'b0;
    end else begin
      if (write && ctrl_select) begin
        run <= wdata[0];
      end
      if (ping_start && swap_pending) begin
        active_set <= ~active_set;
      end
      if (write && ctrl_select && wdata[1]) begin
        swap_pending <= 1'b1;
      end else if (ping_start) begin
        swap_pending <= 1'b0;
      end
    end
  end

  // PING LENGTH
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ping_length <= 12'd16;
    end else if (write && length_select) begin
      ping_length <= wdata[11:0];
    end
  end

  // WEIGHT MAPS
  // One clock gate per 32-bit word, opened by a write to that word. The gate is
  // also open in reset, so the word is cleared on a clock edge even when the
  // reset was already low at power-up and never fell.
  for (genvar band = 0; band < 4; band++) begin : gen_weight_band
    for (genvar word = 0; word < 4; word++) begin : gen_weight_word
      logic        word_write;
      logic        word_clk;
      logic [31:0] word_q;

      assign word_write = write && weight_select && addr[3:2] == 2'(band) && addr[1:0] == 2'(word);

      clock_gate u_gate (
        .clk     (clk),
        .enable  (word_write | !rst_n),
        .scan_en (scan_en),
        .gclk    (word_clk)
      );

      always_ff @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
          word_q <= 32'd0;
        end else begin
          word_q <= wdata;
        end
      end

      assign weight[band][4*word +: 4] = word_q;
    end
  end

  // READ DATA
  always_comb begin
    rdata = 32'd0;
    if (ctrl_select) begin
      rdata[1:0] = {swap_pending, run};
    end else if (status_select) begin
      rdata[1:0] = {swap_pending, active_set};
    end else if (length_select) begin
      rdata[11:0] = ping_length;
    end else if (weight_select) begin
      rdata = weight[addr[3:2]][4*addr[1:0] +: 4];
    end
  end

endmodule
