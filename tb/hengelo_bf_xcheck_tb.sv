`timescale 1ns/1ps

module hengelo_bf_xcheck_tb;
  import hengelo_bf_ref_pkg::*;

  localparam real CLK_PERIOD = 6.666;
  localparam real PCLK_PERIOD = 20.0;
  localparam int BIN_CYCLES = 6144 / LANES;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic smp_valid = 1'b0;
  logic [31:0] smp_data = 'x;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'bx;
  logic [15:0] paddr = 'x;
  logic [31:0] pwdata = 'x;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = 'x;
  wire pix_valid;
  wire [15:0] pix_data;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  wire [19:0] scan_out;

  hengelo_bf dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .smp_valid (smp_valid),
    .smp_data  (smp_data),
    .pix_valid (pix_valid),
    .pix_data  (pix_data),
    .pclk      (pclk),
    .presetn   (presetn),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .paddr     (paddr),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(CLK_PERIOD / 2.0) clk = !clk;

  initial begin
    #3.1;
    forever #(PCLK_PERIOD / 2.0) pclk = !pclk;
  end

  // CHECKS
  bit armed = 1'b0;
  int unknowns = 0;
  int clk_checks = 0;
  int pclk_checks = 0;
  int pixels = 0;
  int beams = 0;
  int unknown_beams = 0;

  task automatic report(string name);
    unknowns++;
    if (unknowns <= 10)
      $error("%s is unknown at %0.3f ns", name, $realtime);
  endtask

  always @(posedge clk) begin
    if (armed) begin
      clk_checks++;
      if (pix_valid === 1'b1)
        pixels++;
      if (dut.u_band0.beam_valid === 1'b1) begin
        beams++;
        if ($isunknown(dut.u_band0.beam_data))
          unknown_beams++;
      end
      if ($isunknown(pix_valid))
        report("pix_valid");
      if ($isunknown(dut.u_band0.beam_valid))
        report("u_band0.beam_valid");
      if ($isunknown(dut.u_band1.beam_valid))
        report("u_band1.beam_valid");
      if ($isunknown(dut.u_band2.beam_valid))
        report("u_band2.beam_valid");
      if ($isunknown(dut.u_band3.beam_valid))
        report("u_band3.beam_valid");
      if ($isunknown(dut.u_band0.cfg_ready))
        report("u_band0.cfg_ready");
      if ($isunknown(dut.u_band1.cfg_ready))
        report("u_band1.cfg_ready");
      if ($isunknown(dut.u_band2.cfg_ready))
        report("u_band2.cfg_ready");
      if ($isunknown(dut.u_band3.cfg_ready))
        report("u_band3.cfg_ready");
      if ($isunknown(dut.u_band0.cfg_rvalid))
        report("u_band0.cfg_rvalid");
      if ($isunknown(dut.u_band1.cfg_rvalid))
        report("u_band1.cfg_rvalid");
      if ($isunknown(dut.u_band2.cfg_rvalid))
        report("u_band2.cfg_rvalid");
      if ($isunknown(dut.u_band3.cfg_rvalid))
        report("u_band3.cfg_rvalid");
    end
  end

  always @(posedge pclk) begin
    if (armed) begin
      pclk_checks++;
      if ($isunknown(pready))
        report("pready");
      if ($isunknown(pslverr))
        report("pslverr");
    end
  end

  // STIMULUS
  // Data inputs stay unknown outside their valid cycles, so no control output may depend on them.
  task automatic apb(bit write, logic [15:0] address, logic [31:0] data);
    int waited = 0;
    @(posedge pclk);
    psel <= 1'b1;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;
    @(posedge pclk);
    penable <= 1'b1;
    do begin
      @(posedge pclk);
      waited++;
    end while (pready !== 1'b1 && waited < 2000);
    if (waited >= 2000)
      report("pready (never high)");
    psel <= 1'b0;
    penable <= 1'b0;
    pwrite <= 1'bx;
    paddr <= 'x;
    pwdata <= 'x;
  endtask

  task automatic send_samples(int count);
    for (int index = 0; index < count; index++) begin
      @(posedge clk);
      smp_valid <= 1'b1;
      smp_data <= {16'(index * 37), 16'(index * 11 + 5)};
      @(posedge clk);
      smp_valid <= 1'b0;
      smp_data <= 'x;
      repeat (2) @(posedge clk);
    end
  endtask

  initial begin
    repeat (4) @(posedge pclk);
    armed = 1'b1;
    repeat (20) @(posedge clk);
    #1.7 rst_n = 1'b1;
    #2.9 presetn = 1'b1;
    #200;

    // registers, partition registers and tables
    apb(1'b1, 16'h0008, 32'h1);
    apb(1'b0, 16'h0004, 32'h0);
    apb(1'b1, 16'h1800, 32'h11);
    apb(1'b0, 16'h2804, 32'h0);
    apb(1'b1, 16'h3400, 32'h1234_5678);
    apb(1'b0, 16'h3400, 32'h0);
    apb(1'b0, 16'h4104, 32'h0);
    apb(1'b0, 16'h1400, 32'h0);

    if ($test$plusargs("plant_x")) begin
      force dut.u_band2.cfg_ready = 1'bx;
      @(posedge clk);
      #1 release dut.u_band2.cfg_ready;
    end

    // one range bin of a one-bin ping, from unwritten tables
    apb(1'b1, 16'h0000, 32'h1);
    send_samples(256);
    repeat (BIN_CYCLES + 500) @(posedge clk);
    apb(1'b1, 16'h0000, 32'h0);
    repeat (50) @(posedge clk);

    $display("%0d beams of band 0 (%0d unknown, from unwritten tables) and %0d pixels", beams, unknown_beams, pixels);
    if (unknowns == 0 && clk_checks > 1000 && pclk_checks > 300 && beams == 96 && pixels == 96)
      $display("FOUR-STATE PASS: %0d clk and %0d pclk edges with every control output known", clk_checks, pclk_checks);
    else
      $error("FOUR-STATE FAIL: %0d unknown control outputs", unknowns);
    $finish;
  end

  initial begin
    #200000;
    $error("FOUR-STATE FAIL: watchdog");
    $finish;
  end

endmodule
