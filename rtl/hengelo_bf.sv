// Hengelo-BF top level: four band beamformer partitions, the sample distributor, compounder and APB configuration.
module hengelo_bf (
  // core clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // samples
  input  logic        smp_valid,
  input  logic [31:0] smp_data,

  // pixels
  output logic        pix_valid,
  output logic [15:0] pix_data,

  // APB3
  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [15:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // scan
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] scan_in,        // 3:0 are the top's own chains, stitched in layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0] scan_out
);

  // RESETS
  logic core_rst_n;
  logic memory_enable;
  logic apb_rst_n;

  reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_core_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .memory_enable (memory_enable),
    .rst_n_sync    (core_rst_n)
  );

  // The pclk domain holds no SRAM, so its enable output stays unused.
  /* verilator lint_off PINCONNECTEMPTY */
  reset_sync u_apb_reset (
    .clk           (pclk),
    .rst_n         (presetn),
    .memory_enable (),
    .rst_n_sync    (apb_rst_n)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // APB CROSSING
  logic        req;
  logic [13:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        hold_write;
  logic        ack;
  logic        core_alive;
  logic [31:0] core_rdata;
  logic        core_error;

  apb_slave u_apb_slave (
    .pclk       (pclk),
    .rst_n      (apb_rst_n),
    .core_rst_n (rst_n),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .req        (req),
    .hold_addr  (hold_addr),
    .hold_wdata (hold_wdata),
    .hold_write (hold_write),
    .ack        (ack),
    .core_alive (core_alive),
    .core_rdata (core_rdata),
    .core_error (core_error)
  );

  // CONFIGURATION
  logic                  reg_write;
  logic [9:0]            reg_addr;
  logic [31:0]           reg_wdata;
  logic [31:0]           reg_rdata;
  logic                  run;
  logic                  active_set;
  logic                  swap_pending;
  logic [11:0]           ping_length;
  logic [3:0][15:0][7:0] weight_map;
  logic                  ping_start;

  logic [3:0]            cfg_valid;
  logic                  cfg_write;
  logic [11:0]           cfg_addr;
  logic [7:0]            cfg_wdata;
  logic [3:0]            cfg_ready;
  logic [3:0]            cfg_rvalid;
  logic [3:0][7:0]       cfg_rdata;

  config_bridge u_config_bridge (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .req          (req),
    .hold_addr    (hold_addr),
    .hold_wdata   (hold_wdata),
    .hold_write   (hold_write),
    .ack          (ack),
    .core_alive   (core_alive),
    .core_rdata   (core_rdata),
    .core_error   (core_error),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .run          (run),
    .active_set   (active_set),
    .swap_pending (swap_pending),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ready    (cfg_ready),
    .cfg_rvalid   (cfg_rvalid),
    .cfg_rdata    (cfg_rdata)
  );

  top_registers u_top_registers (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .write        (reg_write),
    .addr         (reg_addr),
    .wdata        (reg_wdata),
    .rdata        (reg_rdata),
    .ping_start   (ping_start),
    .run          (run),
    .active_set   (active_set),
    .swap_pending (swap_pending),
    .ping_length  (ping_length),
    .weight       (weight_map)
  );

  // SAMPLE DISTRIBUTION
  logic             band_run;
  logic             band_valid;
  logic             band_first;
  logic             band_ping_first;
  logic             band_ping_last;
  logic             band_set;
  logic [3:0][31:0] band_data;

  sample_distributor u_sample_distributor (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .smp_valid       (smp_valid),
    .smp_data        (smp_data),
    .run             (run),
    .ping_length     (ping_length),
    .active_set      (active_set),
    .swap_pending    (swap_pending),
    .ping_start      (ping_start),
    .band_run        (band_run),
    .band_valid      (band_valid),
    .band_first      (band_first),
    .band_ping_first (band_ping_first),
    .band_ping_last  (band_ping_last),
    .band_set        (band_set),
    .band_data       (band_data)
  );

  // PARTITIONS
  logic [3:0]       beam_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]       beam_first;       // the compounder counts beams itself
  logic [3:0]       beam_ping_first;  // bands run in lockstep, band 0 marks the pings
  logic [3:0]       beam_ping_last;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][15:0] beam_data;

  band_beamformer u_band0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .smp_valid       (band_valid),
    .smp_first       (band_first),
    .smp_ping_first  (band_ping_first),
    .smp_ping_last   (band_ping_last),
    .smp_set         (band_set),
    .smp_data        (band_data[0]),
    .beam_valid      (beam_valid[0]),
    .beam_first      (beam_first[0]),
    .beam_ping_first (beam_ping_first[0]),
    .beam_ping_last  (beam_ping_last[0]),
    .beam_data       (beam_data[0]),
    .cfg_valid       (cfg_valid[0]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ready       (cfg_ready[0]),
    .cfg_rvalid      (cfg_rvalid[0]),
    .cfg_rdata       (cfg_rdata[0]),
    .run             (band_run)
  );

  band_beamformer u_band1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .smp_valid       (band_valid),
    .smp_first       (band_first),
    .smp_ping_first  (band_ping_first),
    .smp_ping_last   (band_ping_last),
    .smp_set         (band_set),
    .smp_data        (band_data[1]),
    .beam_valid      (beam_valid[1]),
    .beam_first      (beam_first[1]),
    .beam_ping_first (beam_ping_first[1]),
    .beam_ping_last  (beam_ping_last[1]),
    .beam_data       (beam_data[1]),
    .cfg_valid       (cfg_valid[1]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ready       (cfg_ready[1]),
    .cfg_rvalid      (cfg_rvalid[1]),
    .cfg_rdata       (cfg_rdata[1]),
    .run             (band_run)
  );

  band_beamformer u_band2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .smp_valid       (band_valid),
    .smp_first       (band_first),
    .smp_ping_first  (band_ping_first),
    .smp_ping_last   (band_ping_last),
    .smp_set         (band_set),
    .smp_data        (band_data[2]),
    .beam_valid      (beam_valid[2]),
    .beam_first      (beam_first[2]),
    .beam_ping_first (beam_ping_first[2]),
    .beam_ping_last  (beam_ping_last[2]),
    .beam_data       (beam_data[2]),
    .cfg_valid       (cfg_valid[2]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ready       (cfg_ready[2]),
    .cfg_rvalid      (cfg_rvalid[2]),
    .cfg_rdata       (cfg_rdata[2]),
    .run             (band_run)
  );

  band_beamformer u_band3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16]),
    .smp_valid       (band_valid),
    .smp_first       (band_first),
    .smp_ping_first  (band_ping_first),
    .smp_ping_last   (band_ping_last),
    .smp_set         (band_set),
    .smp_data        (band_data[3]),
    .beam_valid      (beam_valid[3]),
    .beam_first      (beam_first[3]),
    .beam_ping_first (beam_ping_first[3]),
    .beam_ping_last  (beam_ping_last[3]),
    .beam_data       (beam_data[3]),
    .cfg_valid       (cfg_valid[3]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ready       (cfg_ready[3]),
    .cfg_rvalid      (cfg_rvalid[3]),
    .cfg_rdata       (cfg_rdata[3]),
    .run             (band_run)
  );

  // COMPOUNDING
  compounder u_compounder (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .memory_enable   (memory_enable),
    .scan_en         (scan_en),
    .beam_valid      (beam_valid),
    .beam_ping_first (beam_ping_first[0]),
    .beam_ping_last  (beam_ping_last[0]),
    .beam_data       (beam_data),
    .weight_map      (weight_map),
    .pix_valid       (pix_valid),
    .pix_data        (pix_data)
  );

  // TOP SCAN CHAINS
  assign scan_out[3:0] = 4'd0;

endmodule
