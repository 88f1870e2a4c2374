// Beamformer partition for one subband: shading, chirp-z lane array and detection.
module band_beamformer #(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,        // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out,

  input  logic        smp_valid,
  input  logic        smp_first,
  input  logic        smp_ping_first,
  input  logic        smp_ping_last,
  input  logic        smp_set,
  input  logic [31:0] smp_data,

  output logic        beam_valid,
  output logic        beam_first,
  output logic        beam_ping_first,
  output logic        beam_ping_last,
  output logic [15:0] beam_data,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [7:0]  cfg_wdata,
  output logic        cfg_ready,
  output logic        cfg_rvalid,
  output logic [7:0]  cfg_rdata,
  input  logic        run
);

  assign scan_out = 4'd0;

  // RESET

  logic reset_n;
  logic memory_enable;

  reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .memory_enable (memory_enable),
    .rst_n_sync    (reset_n)
  );

  // CONFIGURATION

  logic        shading_req;
  logic        shading_write;
  logic        shading_set;
  logic [5:0]  shading_element;
  logic [31:0] shading_word;
  logic        shading_grant;
  logic [63:0] shading_rdata;
  logic        kernel_req;
  logic        kernel_write;
  logic [7:0]  kernel_index;
  logic [31:0] kernel_word;
  logic        kernel_grant;
  logic [31:0] kernel_rdata;
  logic [4:0]  beam_shift;
  logic [4:0]  det_shift;
  logic        overflow_event;
  logic        bin_dropped;

  band_config u_config (
    .clk             (clk),
    .rst_n           (reset_n),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ready       (cfg_ready),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rdata       (cfg_rdata),
    .shading_req     (shading_req),
    .shading_write   (shading_write),
    .shading_set     (shading_set),
    .shading_element (shading_element),
    .shading_word    (shading_word),
    .shading_grant   (shading_grant),
    .shading_rdata   (shading_rdata),
    .kernel_req      (kernel_req),
    .kernel_write    (kernel_write),
    .kernel_index    (kernel_index),
    .kernel_word     (kernel_word),
    .kernel_grant    (kernel_grant),
    .kernel_rdata    (kernel_rdata),
    .beam_shift      (beam_shift),
    .det_shift       (det_shift),
    .overflow_event  (overflow_event),
    .drop_event      (bin_dropped)
  );

  // SAMPLE INPUT AND ELEMENT BUFFER

  logic        element_valid;
  logic [5:0]  element_index;
  logic [31:0] element_data;
  logic        element_ping_first;
  logic        element_ping_last;

  band_input u_input (
    .clk                (clk),
    .rst_n              (reset_n),
    .memory_enable      (memory_enable),
    .scan_en            (scan_en),
    .smp_valid          (smp_valid),
    .smp_first          (smp_first),
    .smp_ping_first     (smp_ping_first),
    .smp_ping_last      (smp_ping_last),
    .smp_set            (smp_set),
    .smp_data           (smp_data),
    .shading_req        (shading_req),
    .shading_write      (shading_write),
    .shading_set        (shading_set),
    .shading_element    (shading_element),
    .shading_word       (shading_word),
    .shading_grant      (shading_grant),
    .shading_rdata      (shading_rdata),
    .element_valid      (element_valid),
    .element_index      (element_index),
    .element_data       (element_data),
    .element_ping_first (element_ping_first),
    .element_ping_last  (element_ping_last)
  );

  logic        bin_done;
  logic        slot_release;
  logic [3:0]  slot_ping_first;
  logic [3:0]  slot_ping_last;
  logic        read_enable;
  logic [1:0]  read_slot;
  logic [5:0]  read_element;
  logic [31:0] read_data;

  element_queue u_queue (
    .clk                (clk),
    .rst_n              (reset_n),
    .memory_enable      (memory_enable),
    .element_valid      (element_valid),
    .element_index      (element_index),
    .element_data       (element_data),
    .element_ping_first (element_ping_first),
    .element_ping_last  (element_ping_last),
    .bin_done           (bin_done),
    .bin_dropped        (bin_dropped),
    .slot_ping_first    (slot_ping_first),
    .slot_ping_last     (slot_ping_last),
    .read_enable        (read_enable),
    .read_slot          (read_slot),
    .read_element       (read_element),
    .slot_release       (slot_release),
    .read_data          (read_data)
  );

  // SEQUENCER AND KERNEL FEED

  logic                   start_loaded;
  logic                   tap_valid;
  logic                   tap_group_first;
  logic [5:0]             tap_element;
  logic                   sequencer_idle;
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0]       lane_first;
  logic [LANES-1:0]       lane_last;
  logic [48:0]            lane_sample;
  logic                   group_ready;
  logic                   group_first;
  logic                   group_ping_first;
  logic                   group_ping_last;

  lane_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk              (clk),
    .rst_n            (reset_n),
    .bin_done         (bin_done),
    .slot_ping_first  (slot_ping_first),
    .slot_ping_last   (slot_ping_last),
    .read_enable      (read_enable),
    .read_slot        (read_slot),
    .read_element     (read_element),
    .slot_release     (slot_release),
    .read_data        (read_data),
    .start_loaded     (start_loaded),
    .tap_valid        (tap_valid),
    .tap_group_first  (tap_group_first),
    .tap_element      (tap_element),
    .sequencer_idle   (sequencer_idle),
    .lane_valid       (lane_valid),
    .lane_first       (lane_first),
    .lane_last        (lane_last),
    .lane_sample      (lane_sample),
    .group_ready      (group_ready),
    .group_first      (group_first),
    .group_ping_first (group_ping_first),
    .group_ping_last  (group_ping_last)
  );

  logic [LANES-1:0] chain_shift;
  logic [LANES-1:0] chain_load;
  logic [LANES-1:0] chain_from_start;
  logic [LANES-1:0] preload_shift;
  logic [LANES-1:0] start_shift;
  logic [49:0]      chain_word;

  kernel_feed #(
    .LANES (LANES)
  ) u_kernel (
    .clk              (clk),
    .rst_n            (reset_n),
    .memory_enable    (memory_enable),
    .run              (run),
    .tap_valid        (tap_valid),
    .tap_group_first  (tap_group_first),
    .tap_element      (tap_element),
    .sequencer_idle   (sequencer_idle),
    .start_loaded     (start_loaded),
    .kernel_req       (kernel_req),
    .kernel_write     (kernel_write),
    .kernel_index     (kernel_index),
    .kernel_word      (kernel_word),
    .kernel_grant     (kernel_grant),
    .kernel_rdata     (kernel_rdata),
    .chain_shift      (chain_shift),
    .chain_load       (chain_load),
    .chain_from_start (chain_from_start),
    .preload_shift    (preload_shift),
    .start_shift      (start_shift),
    .chain_word       (chain_word)
  );

  // LANE ARRAY
  // The chains enter at lane LANES-1, next to the kernel table, and move one
  // lane towards lane 0 per tap.

  // Link 0 is the end of each chain in lane 0 and has no reader.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES:0][49:0]   kernel_link;
  logic [LANES:0][49:0]   preload_link;
  logic [LANES:0][49:0]   start_link;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES-1:0][39:0] hold_i;
  logic [LANES-1:0][39:0] hold_q;

  assign kernel_link[LANES]  = chain_word;
  assign preload_link[LANES] = chain_word;
  assign start_link[LANES]   = chain_word;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    cmac_lane #(
      .CHAIN_HEAD (lane == LANES - 1)
    ) u_lane (
      .clk              (clk),
      .rst_n            (reset_n),
      .scan_en          (scan_en),
      .sample_valid     (lane_valid[lane]),
      .sample_first     (lane_first[lane]),
      .sample_last      (lane_last[lane]),
      .sample           (lane_sample),
      .chain_shift      (chain_shift[lane]),
      .chain_load       (chain_load[lane]),
      .chain_from_start (chain_from_start[lane]),
      .preload_shift    (preload_shift[lane]),
      .start_shift      (start_shift[lane]),
      .kernel_in        (kernel_link[lane+1]),
      .preload_in       (preload_link[lane+1]),
      .start_in         (start_link[lane+1]),
      .kernel_out       (kernel_link[lane]),
      .preload_out      (preload_link[lane]),
      .start_out        (start_link[lane]),
      .hold_i           (hold_i[lane]),
      .hold_q           (hold_q[lane])
    );
  end

  // DETECTION

  beam_detector #(
    .LANES (LANES)
  ) u_detector (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .group_ready      (group_ready),
    .group_first      (group_first),
    .group_ping_first (group_ping_first),
    .group_ping_last  (group_ping_last),
    .hold_i           (hold_i),
    .hold_q           (hold_q),
    .beam_shift       (beam_shift),
    .det_shift        (det_shift),
    .overflow         (overflow_event),
    .beam_valid       (beam_valid),
    .beam_first       (beam_first),
    .beam_ping_first  (beam_ping_first),
    .beam_ping_last   (beam_ping_last),
    .beam_data        (beam_data)
  );

endmodule
