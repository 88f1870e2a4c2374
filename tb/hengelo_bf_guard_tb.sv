`timescale 1ns/1ps

module hengelo_bf_guard_tb;
  import hengelo_bf_guard_ref_pkg::*;

  // TIMING
  localparam real PCLK_PERIOD = 20.0;
  localparam int SAMPLE_INTERVAL = 24 / LANES;
  localparam int BIN_CYCLES = SAMPLE_INTERVAL * BIN_SAMPLES;
  localparam int GROUPS = BEAMS / LANES;
  localparam int GROUP_CYCLES = 64;
  localparam int LATENCY_LIMIT = 160;
  localparam int REPLAY_SPAN_LIMIT = 256;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RESET_ENTRY_EDGES = 3;
  localparam int APB_RESET_CYCLES = 4;
  localparam real CORE_ALIVE_NS = 140.0;
  localparam int RESET_READY_LIMIT = 3;
  localparam int TOP_READY_LIMIT = 16;
  localparam int PARTITION_READY_LIMIT = 48;
  localparam int APB_TIMEOUT = 3000;
  localparam int LANES_IDLE_CYCLES = 3 * BIN_CYCLES + 200;
  localparam int RATE_CREDIT = BIN_SAMPLES * SAMPLE_INTERVAL;  // 256 T, the rate rule's lead on its schedule
  localparam int RESTART_DELAY_LIMIT = 8;
  localparam int PAUSE_CYCLES = 5000;
  localparam int HOLD_CYCLES = 24;
  localparam int LAST_BURST_CYCLES = (GROUPS - 1) * GROUP_CYCLES;  // last beam burst of a range bin after burst 0
  localparam int LONG_IDLE_CYCLES = 2 * BIN_CYCLES;
  localparam int GATE_SETTLE_CYCLES = 64;
  localparam int GATE_IDLE_CYCLES = 256;
  localparam real DRIVE_DELAY = 1.0;  // inputs change this long after the clock edge
  localparam int ELEMENT_DELAY = 6;     // element at the partition's ports to its element buffer write
  localparam int FIRST_BEAM_DELAY = 75; // lanes take a range bin to its beam 0 at the partition's ports
  localparam int REGISTER_DELAY = 2;    // cfg_valid to the partition register write and the read's sample
  localparam int SLOT_FREE = BIN_CYCLES + 1 - ELEMENT_DELAY - FIRST_BEAM_DELAY;  // see GUARD MONITOR

  // REGISTER MAP
  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] PING_LENGTH = 16'h0008;
  localparam int BEAM_SHIFT = 'h800;
  localparam int DET_SHIFT = 'h804;
  localparam int OVERFLOW = 'h808;

  typedef enum {UNMAPPED, TOP_CTRL, TOP_STATUS, TOP_PING_LENGTH, TOP_WEIGHT, SHADING, KERNEL,
                PART_BEAM_SHIFT, PART_DET_SHIFT, PART_OVERFLOW} target_t;
  typedef enum {NOMINAL, SLOW, BURST, FASTEST, UNLIMITED} pace_t;
  typedef enum {CORE_RESET, CORE_UNKNOWN, CORE_ALIVE} core_view_t;

  typedef struct {
    logic [31:0] data;
    bit error;
    bit aborted;
    bit core_reset_at_setup;
    int wait_cycles;
    int setup_edge;     // pclk edges since rst_n last rose, the setup edge included
    real setup_time;
    real access_time;   // edge that starts the access phase
    real end_time;
  } apb_result_t;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic pclk = 1'b0;
  logic presetn = 1'b1;
  logic smp_valid = 1'b0;
  logic [31:0] smp_data = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [15:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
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

  // BENCH STATE
  hengelo_bf_model model;
  string test_name = "workload";
  int seed = 1;
  real clk_period = 6.666;
  longint cycle = 0;
  bit armed = 1'b0;
  bit failed = 1'b0;
  bit apb_busy = 1'b0;
  bit apb_started = 1'b0;
  bit ping_hold = 1'b0;
  longint last_drive = -1000;
  longint bucket_level = BIN_CYCLES;
  longint bucket_cycle = 0;
  real core_release_time = 0.0;
  int core_release_edges = 0;
  int bin_position = 0;
  logic [31:0] bin_words[BIN_SAMPLES];
  real signal_level = 2500.0;
  real noise_level = 300.0;
  bit random_samples = 1'b0;
  bit corner_samples = 1'b0;
  int silent_band = -1;  // band whose samples are all zero
  logic [31:0] kernel_plan[BANDS][KERNEL_WORDS];
  logic [31:0] shading_plan[BANDS][2][ELEMENTS];
  int accesses = 0;
  bit verbose = 1'b0;
  real traffic_start_ns = 0.0;
  real traffic_end_ns = 0.0;

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = !clk;
  end

  // The APB clock starts at a phase that depends on the seed, so runs see different edge alignments.
  initial begin
    int phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    #(1.9 + 0.731 * (phase_seed % 7));
    forever #(PCLK_PERIOD / 2.0) pclk = !pclk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge rst_n) begin
    core_release_time = $realtime;
    core_release_edges = 0;
  end

  always @(posedge pclk)
    core_release_edges <= core_release_edges + 1;

  // RANGE BIN TIMING
  // T(r) is the cycle that accepts the last sample of range bin r, and A(r) = max(T(r), A(r-1) + BIN_CYCLES) the
  // earliest cycle in which the lanes can take it. A RUN rise while the lanes hold a range bin reloads the kernel
  // start register before the next one, which may then start up to RESTART_DELAY_LIMIT cycles after A(r). The delay
  // carries over to range bins that follow back to back, so each bin keeps its own allowed start as well.
  typedef struct {
    longint arrival;   // T(r)
    longint earliest;  // A(r)
    longint start;     // A(r) with the restart allowance
  } bin_timing_t;

  bin_timing_t bin_timing[longint];  // by T(r), which the model gives each row as its trigger cycle
  longint recent_arrivals[$];
  longint last_earliest = -1;
  longint last_start = -1;
  bit restart_pending = 1'b0;

  // RATE RULE
  // e(0) is the first sample accepted after RUN is set, e(i+1) = max(e(i), t(i)) + T, and sample i must not be
  // accepted before e(i) - 256 T. A RUN rise while the lanes still hold range bins also keeps the first two range
  // bins to t(i) >= t(0) + i T.
  longint schedule = 0;
  longint run_first = 0;
  longint last_accept = -1;
  int run_samples = 0;
  bit restart_nominal = 1'b0;
  longint tightest_credit = RATE_CREDIT;  // least margin to the rule since it was last cleared
  bit exact_nominal = 1'b0;               // every accepted sample must follow the one before by exactly T
  bit rule_off = 1'b0;                    // the stream breaks the rule on purpose and is not judged
  longint rule_lead = 0;                  // cycles the stream may run ahead of the rule

  // FAILURE
  function automatic void fail(string text);
    if (!failed) begin
      failed = 1'b1;
      $display("ERROR %s (test %s, %0.3f ns, cycle %0d)", text, test_name, $realtime, cycle);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // PIXEL MONITOR
  longint row_start = 0;
  longint previous_row_start = 0;
  int previous_row = -1;
  int previous_ping = -1;
  longint last_pixel_cycle = 0;
  int row_bursts = 0;
  int fewest_bursts = 1000;
  longint worst_latency = 0;
  longint worst_replay_latency = 0;
  longint worst_start_latency = 0;         // first pixel after A(r)
  longint worst_replay_start_latency = 0;
  bit report_rows = 1'b0;
  longint first_row_latency = -1;
  longint last_row_latency = 0;
  longint least_row_latency = 0;
  longint most_row_latency = 0;
  int rows_checked = 0;
  longint widest_row_interval = 0;
  int pixels_checked = 0;

  function automatic void check_pixel();
    pixel_t expected;
    longint latency;
    string kind;

    if (model.expected.size() == 0) begin
      fail($sformatf("unexpected pixel %h", pix_data));
      return;
    end
    expected = model.expected.pop_front();
    kind = expected.replay ? "replayed row" : "row";
    replay_leaving = expected.replay && expected.beam != BEAMS - 1;
    if (pix_data !== expected.value)
      fail($sformatf("ping %0d %s %0d beam %0d: pixel %h, expected %h", expected.ping, kind, expected.row,
                     expected.beam, pix_data, expected.value));
    pixels_checked++;

    // row timing
    if (expected.beam == 0) begin
      bin_timing_t timing;
      longint start_latency;
      longint limit;

      row_start = cycle;
      row_bursts = 1;
      if (!bin_timing.exists(expected.trigger_cycle)) begin
        fail($sformatf("%s %0d of ping %0d has no range bin accepted at cycle %0d", kind, expected.row, expected.ping,
                       expected.trigger_cycle));
        return;
      end
      timing = bin_timing[expected.trigger_cycle];
      latency = cycle - timing.arrival;
      start_latency = cycle - timing.earliest;
      limit = LATENCY_LIMIT + (timing.start - timing.earliest) + (expected.replay ? BIN_CYCLES : 0);
      if (report_rows)
        $display("%s %0d of ping %0d: first pixel %0d cycles after T(r), %0d after A(r), limit %0d", kind, expected.row,
                 expected.ping, latency, start_latency, limit);
      if (start_latency > limit)
        fail($sformatf("%s %0d of ping %0d started %0d cycles after A(r) = %0d (T(r) = %0d), limit %0d", kind,
                       expected.row, expected.ping, start_latency, timing.earliest, timing.arrival, limit));
      if (!expected.replay) begin
        if (latency > worst_latency)
          worst_latency = latency;
        if (start_latency > worst_start_latency)
          worst_start_latency = start_latency;
        if (first_row_latency < 0 || start_latency < least_row_latency)
          least_row_latency = start_latency;
        if (first_row_latency < 0 || start_latency > most_row_latency)
          most_row_latency = start_latency;
        if (first_row_latency < 0)
          first_row_latency = start_latency;
        last_row_latency = start_latency;
        rows_checked++;
        if (previous_ping == expected.ping && previous_row == expected.row - 1) begin
          if (cycle - previous_row_start > widest_row_interval)
            widest_row_interval = cycle - previous_row_start;
        end
        previous_ping = expected.ping;
        previous_row = expected.row;
        previous_row_start = cycle;
      end else begin
        if (latency > worst_replay_latency)
          worst_replay_latency = latency;
        if (start_latency > worst_replay_start_latency)
          worst_replay_start_latency = start_latency;
      end
    end else if (cycle - last_pixel_cycle > 1) begin
      row_bursts++;
    end

    if (expected.beam == BEAMS - 1) begin
      if (expected.replay) begin
        if (cycle - row_start > REPLAY_SPAN_LIMIT)
          fail($sformatf("replayed row of ping %0d took %0d cycles", expected.ping, cycle - row_start));
      end else begin
        if (row_bursts < fewest_bursts)
          fewest_bursts = row_bursts;
        if (row_bursts != GROUPS)
          fail($sformatf("row %0d of ping %0d left in %0d bursts, expected %0d", expected.row, expected.ping, row_bursts,
                         GROUPS));
      end
    end
    last_pixel_cycle = cycle;
  endfunction

  // The core enters reset on the second or third clk edge after rst_n falls, so pixels already on their way can
  // still leave until then. The rest of the expected pixels are dropped after the third edge.
  int reset_edges = 0;

  always @(negedge rst_n)
    reset_edges = 0;

  always @(posedge clk) begin
    if (armed) begin
      if (!rst_n)
        reset_edges++;
      if ($isunknown(pix_valid))
        fail("pix_valid is unknown");
      else if (pix_valid && !rst_n && reset_edges > RESET_ENTRY_EDGES)
        fail($sformatf("pix_valid high %0d clk edges after rst_n fell", reset_edges));
      else if (pix_valid)
        check_pixel();
      if (!rst_n && reset_edges == RESET_ENTRY_EDGES)
        model.expected.delete();
    end
  end

  // APB MONITOR
  always @(posedge pclk) begin
    if (armed) begin
      if ($isunknown({pready, pslverr}))
        fail("pready or pslverr is unknown");
      else if (!presetn && (pready || pslverr))
        fail("pready or pslverr high while presetn is low");
      else if (pready && !(psel && penable))
        fail($sformatf("pready outside an access phase (psel %b, penable %b)", psel, penable));
      else if (pready && !pwrite && $isunknown(prdata))
        fail("prdata unknown at the end of a read");
    end
  end

  // GUARD MONITOR
  // The bench decides from the partitions' ports which range bins the guard drops. A kept range bin holds its slot
  // from its last element until the lanes have issued their last read of it. Beam 0 leaves FIRST_BEAM_DELAY cycles
  // after the lanes take the range bin and the last read is issued BIN_CYCLES after that, while an element is
  // written ELEMENT_DELAY cycles after it is at the ports. An element 0 at the ports therefore finds a slot free
  // SLOT_FREE cycles or more after beam 0 of the slot's range bin, and is dropped when four slots are held.
  // Only partition ports are probed, so the monitor runs with either netlist in place.
  wire [BANDS-1:0] part_smp_valid = {dut.u_band3.smp_valid, dut.u_band2.smp_valid, dut.u_band1.smp_valid,
                                     dut.u_band0.smp_valid};
  wire [BANDS-1:0] part_smp_first = {dut.u_band3.smp_first, dut.u_band2.smp_first, dut.u_band1.smp_first,
                                     dut.u_band0.smp_first};
  wire [BANDS-1:0] part_beam_valid = {dut.u_band3.beam_valid, dut.u_band2.beam_valid, dut.u_band1.beam_valid,
                                      dut.u_band0.beam_valid};
  wire [BANDS-1:0] part_beam_first = {dut.u_band3.beam_first, dut.u_band2.beam_first, dut.u_band1.beam_first,
                                      dut.u_band0.beam_first};
  wire [BANDS-1:0] part_beam_ping_first = {dut.u_band3.beam_ping_first, dut.u_band2.beam_ping_first,
                                           dut.u_band1.beam_ping_first, dut.u_band0.beam_ping_first};
  wire [BANDS-1:0] part_beam_ping_last = {dut.u_band3.beam_ping_last, dut.u_band2.beam_ping_last,
                                          dut.u_band1.beam_ping_last, dut.u_band0.beam_ping_last};
  wire [BANDS-1:0] part_run = {dut.u_band3.run, dut.u_band2.run, dut.u_band1.run, dut.u_band0.run};
  wire [BANDS-1:0] part_rst_n = {dut.u_band3.rst_n, dut.u_band2.rst_n, dut.u_band1.rst_n, dut.u_band0.rst_n};
  wire [BANDS-1:0] part_cfg_valid = {dut.u_band3.cfg_valid, dut.u_band2.cfg_valid, dut.u_band1.cfg_valid,
                                     dut.u_band0.cfg_valid};
  wire [BANDS-1:0] part_cfg_write = {dut.u_band3.cfg_write, dut.u_band2.cfg_write, dut.u_band1.cfg_write,
                                     dut.u_band0.cfg_write};
  wire [BANDS-1:0] part_cfg_rvalid = {dut.u_band3.cfg_rvalid, dut.u_band2.cfg_rvalid, dut.u_band1.cfg_rvalid,
                                      dut.u_band0.cfg_rvalid};
  wire [11:0] part_cfg_addr[BANDS];
  wire [7:0] part_cfg_wdata[BANDS];
  wire [7:0] part_cfg_rdata[BANDS];
  wire smp_ping_first_port = dut.u_band0.smp_ping_first;
  wire smp_ping_last_port = dut.u_band0.smp_ping_last;

  assign part_cfg_addr[0] = dut.u_band0.cfg_addr;
  assign part_cfg_addr[1] = dut.u_band1.cfg_addr;
  assign part_cfg_addr[2] = dut.u_band2.cfg_addr;
  assign part_cfg_addr[3] = dut.u_band3.cfg_addr;
  assign part_cfg_wdata[0] = dut.u_band0.cfg_wdata;
  assign part_cfg_wdata[1] = dut.u_band1.cfg_wdata;
  assign part_cfg_wdata[2] = dut.u_band2.cfg_wdata;
  assign part_cfg_wdata[3] = dut.u_band3.cfg_wdata;
  assign part_cfg_rdata[0] = dut.u_band0.cfg_rdata;
  assign part_cfg_rdata[1] = dut.u_band1.cfg_rdata;
  assign part_cfg_rdata[2] = dut.u_band2.cfg_rdata;
  assign part_cfg_rdata[3] = dut.u_band3.cfg_rdata;

  longint slot_beam[$];      // kept range bins since the last reset, by the cycle of beam 0, -1 until it leaves
  logic [1:0] slot_marks[$]; // their ping marks at the beam port
  int slots_released = 0;
  int next_beam = 0;
  bit writing_kept = 1'b0;
  int writing_elements = 0;
  logic [1:0] writing_marks = 2'b00;
  bit carried_first = 1'b0;
  int guard_drops = 0;
  int guard_kept = 0;
  longint least_slot_margin = -1;  // over kept element 0s with four range bins before them
  longint last_first_cycle = -1;   // cycle of the last element 0 at the ports, and its outcome
  bit last_first_dropped = 1'b0;
  int last_first_used = 0;
  longint last_first_oldest = -1;
  longint run_fall_cycle = -1;
  longint run_rise_cycle = -1;
  longint part_reset_cycle = -1;
  bit guard_watch = 1'b0;          // all four partitions must give the same beam flags in every cycle
  bit replay_leaving = 1'b0;
  int drops_in_replay = 0;
  int ping_first_drops = 0;
  int ping_last_drops = 0;

  // DROPPED register, as the partitions hold it
  bit dropped_now[BANDS];
  bit dropped_during[BANDS];
  bit dropped_before[BANDS];
  longint drop_due[$];
  longint clear_due[BANDS][$];
  bit dropped_read_pending[BANDS];
  bit dropped_read_seen[BANDS];
  bit dropped_read_bit[BANDS];
  longint clear_port_cycle[BANDS];
  longint overflow_write_cycle[BANDS];
  longint overflow_read_cycle[BANDS];

  function automatic void guard_reset();
    slot_beam.delete();
    slot_marks.delete();
    slots_released = 0;
    next_beam = 0;
    writing_kept = 1'b0;
    writing_elements = 0;
    carried_first = 1'b0;
    drop_due.delete();
    for (int band = 0; band < BANDS; band++) begin
      dropped_now[band] = 1'b0;
      dropped_during[band] = 1'b0;
      dropped_before[band] = 1'b0;
      clear_due[band].delete();
      dropped_read_pending[band] = 1'b0;
    end
  endfunction

  function automatic bit replay_due();
    foreach (model.expected[index])
      if (model.expected[index].replay)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int slots_used(longint at);
    while (slots_released < slot_beam.size() && slot_beam[slots_released] >= 0
           && at >= slot_beam[slots_released] + SLOT_FREE)
      slots_released++;
    return slot_beam.size() - slots_released;
  endfunction

  function automatic void element_arrives(longint at);
    int used;
    longint margin;
    if (!part_smp_first[0]) begin
      if (writing_kept)
        writing_elements++;
      if (writing_kept && writing_elements == ELEMENTS) begin
        slot_beam.push_back(-1);
        slot_marks.push_back(writing_marks);
        carried_first = 1'b0;
        writing_kept = 1'b0;
      end
      return;
    end

    used = slots_used(at);
    last_first_cycle = at;
    last_first_used = used;
    last_first_oldest = (used > 0) ? slot_beam[slots_released] : -1;
    last_first_dropped = used >= 4;
    if (used >= 4) begin
      guard_drops++;
      if (smp_ping_first_port)
        ping_first_drops++;
      if (smp_ping_last_port)
        ping_last_drops++;
      if (replay_leaving || replay_due())
        drops_in_replay++;
      carried_first |= smp_ping_first_port;
      writing_kept = 1'b0;
      drop_due.push_back(at + ELEMENT_DELAY);
      model.drop_bin();
      if (verbose)
        $display("range bin dropped at cycle %0d, oldest slot beam 0 at %0d", at, last_first_oldest);
    end else begin
      guard_kept++;
      writing_kept = 1'b1;
      writing_elements = 1;
      writing_marks = {smp_ping_first_port || carried_first, smp_ping_last_port};
      if (slot_beam.size() >= 4) begin
        margin = (slot_beam[slot_beam.size() - 4] < 0) ? -1 : at - slot_beam[slot_beam.size() - 4] - SLOT_FREE;
        if (least_slot_margin < 0 || margin < least_slot_margin)
          least_slot_margin = margin;
      end
    end
  endfunction

  function automatic void beam_leaves(longint at);
    if (next_beam >= slot_beam.size()) begin
      fail($sformatf("partition 0 gave beam 0 of a range bin the guard should have dropped (%0d kept)",
                     slot_beam.size()));
      return;
    end
    slot_beam[next_beam] = at;
    if ({part_beam_ping_first[0], part_beam_ping_last[0]} !== slot_marks[next_beam])
      fail($sformatf("kept range bin %0d left with ping marks %b%b, expected %b", next_beam, part_beam_ping_first[0],
                     part_beam_ping_last[0], slot_marks[next_beam]));
    next_beam++;
  endfunction

  function automatic void dropped_register(longint at);
    for (int band = 0; band < BANDS; band++) begin
      dropped_before[band] = dropped_during[band];
      dropped_during[band] = dropped_now[band];

      // a clear and a drop in the same cycle leave the bit set
      while (clear_due[band].size() > 0 && clear_due[band][0] <= at) begin
        void'(clear_due[band].pop_front());
        dropped_now[band] = 1'b0;
      end
      foreach (drop_due[index])
        if (drop_due[index] == at)
          dropped_now[band] = 1'b1;

      if (part_cfg_valid[band] && part_cfg_addr[band] == 12'(OVERFLOW)) begin
        if (part_cfg_write[band])
          overflow_write_cycle[band] = at;
        else
          overflow_read_cycle[band] = at;
        if (part_cfg_write[band] && part_cfg_wdata[band][1]) begin
          clear_due[band].push_back(at + REGISTER_DELAY);
          clear_port_cycle[band] = at;
        end
        dropped_read_pending[band] = !part_cfg_write[band];
      end
      if (part_cfg_rvalid[band] && dropped_read_pending[band]) begin
        dropped_read_pending[band] = 1'b0;
        dropped_read_seen[band] = 1'b1;
        dropped_read_bit[band] = part_cfg_rdata[band][1];
        if (part_cfg_rdata[band][1] !== dropped_before[band])
          fail($sformatf("partition %0d returned DROPPED %b, expected %b", band, part_cfg_rdata[band][1],
                         dropped_before[band]));
      end
      model.bands[band].dropped = dropped_now[band];
    end
    while (drop_due.size() > 0 && drop_due[0] <= at)
      void'(drop_due.pop_front());
  endfunction

  // Sampled between the edges, so the values are those the partitions take at the next edge.
  always @(negedge clk) begin
    if (armed) begin
      if (!rst_n || part_rst_n !== '1) begin
        if (part_rst_n !== '1 && part_reset_cycle < 0)
          part_reset_cycle = cycle;
        guard_reset();
      end else begin
        part_reset_cycle = -1;
        if (part_smp_valid[0] === 1'b1)
          element_arrives(cycle);
        if (part_beam_valid[0] === 1'b1 && part_beam_first[0] === 1'b1)
          beam_leaves(cycle);
        dropped_register(cycle);
        if (guard_watch && ({part_beam_valid, part_beam_first, part_beam_ping_first, part_beam_ping_last}
                            !== {{BANDS{part_beam_valid[0]}}, {BANDS{part_beam_first[0]}},
                                 {BANDS{part_beam_ping_first[0]}}, {BANDS{part_beam_ping_last[0]}}}))
          fail($sformatf("partitions differ at the beam port: valid %b first %b ping first %b ping last %b",
                         part_beam_valid, part_beam_first, part_beam_ping_first, part_beam_ping_last));
      end
      if (part_run[0] === 1'b0 && run_fall_cycle < run_rise_cycle)
        run_fall_cycle = cycle;
      if (part_run[0] === 1'b1 && run_rise_cycle <= run_fall_cycle)
        run_rise_cycle = cycle;
    end
  end

  // ADDRESSES
  function automatic logic [15:0] partition_address(int band, int offset);
    return 16'((band + 1) * 'h1000 + offset);
  endfunction

  function automatic logic [15:0] kernel_address(int band, int word);
    return partition_address(band, 'h400 + 4 * word);
  endfunction

  function automatic logic [15:0] shading_address(int band, int set, int element);
    return partition_address(band, 'h100 * set + 4 * element);
  endfunction

  function automatic logic [15:0] weight_address(int band, int word);
    return 16'('h100 + 'h10 * band + 4 * word);
  endfunction

  function automatic target_t decode(logic [15:0] address, output int band, output int index);
    logic [15:0] word_address = {address[15:2], 2'b00};
    int offset = word_address[11:0];
    band = 0;
    index = 0;
    if (word_address < 16'h1000) begin
      if (word_address == CTRL)
        return TOP_CTRL;
      if (word_address == STATUS)
        return TOP_STATUS;
      if (word_address == PING_LENGTH)
        return TOP_PING_LENGTH;
      if (word_address >= 16'h0100 && word_address < 16'h0140) begin
        band = (word_address - 16'h0100) / 16;
        index = word_address[3:2];
        return TOP_WEIGHT;
      end
      return UNMAPPED;
    end
    if (word_address >= 16'h5000)
      return UNMAPPED;
    band = word_address[15:12] - 1;
    if (offset < 'h200) begin
      index = offset / 4;  // set * 64 + element
      return SHADING;
    end
    if (offset >= 'h400 && offset < 'h800) begin
      index = (offset - 'h400) / 4;
      return KERNEL;
    end
    if (offset == BEAM_SHIFT)
      return PART_BEAM_SHIFT;
    if (offset == DET_SHIFT)
      return PART_DET_SHIFT;
    if (offset == OVERFLOW)
      return PART_OVERFLOW;
    return UNMAPPED;
  endfunction

  // EXPECTED REGISTER BEHAVIOUR
  // The lanes finish a range bin BIN_CYCLES after its start.
  function automatic bit lanes_idle();
    return last_start < 0 || cycle - last_start > BIN_CYCLES + LATENCY_LIMIT;
  endfunction

  function automatic bit lanes_hold_bins(longint at_cycle);
    return last_start >= 0 && last_start + BIN_CYCLES > at_cycle;
  endfunction

  function automatic bit error_expected(target_t target, int index);
    if (target == KERNEL)
      return model.run;
    if (target == SHADING)
      return model.swap_pending || (model.run && (index / ELEMENTS) == model.active_set);
    return 1'b0;
  endfunction

  // The mask leaves out OVERFLOW while range bins may still be saturating.
  function automatic logic [31:0] expected_read(target_t target, int band, int index, output logic [31:0] mask);
    mask = '1;
    case (target)
      TOP_CTRL:        return {30'd0, model.swap_pending, model.run};
      TOP_STATUS:      return {30'd0, model.swap_pending, model.active_set};
      TOP_PING_LENGTH: return {20'd0, 12'(model.ping_length)};
      TOP_WEIGHT:      return model.weight_word(band, index);
      SHADING:         return model.bands[band].shading[index / ELEMENTS][index % ELEMENTS];
      KERNEL:          return model.bands[band].kernel[index];
      PART_BEAM_SHIFT: return {27'd0, 5'(model.bands[band].beam_shift)};
      PART_DET_SHIFT:  return {27'd0, 5'(model.bands[band].det_shift)};
      PART_OVERFLOW: begin
        mask = 32'hFFFF_FFFD;
        if (!lanes_idle() || model.expected.size() != 0)
          mask = 32'hFFFF_FFFC;
        return {30'd0, model.bands[band].dropped, model.bands[band].overflow};
      end
      default:         return 32'd0;
    endcase
  endfunction

  function automatic void apply_write(target_t target, int band, int index, logic [31:0] data);
    case (target)
      TOP_CTRL: begin
        if (data[1])
          model.swap_pending = 1'b1;
        if (data[0] && !model.run) begin
          bucket_level = BIN_CYCLES;
          bucket_cycle = cycle;
          run_rise(transfer_start_cycle);
        end
        model.set_run(data[0]);
      end
      TOP_PING_LENGTH: model.ping_length = data[11:0];
      TOP_WEIGHT:      model.set_weight_word(band, index, data);
      SHADING:         model.bands[band].shading[index / ELEMENTS][index % ELEMENTS] = data;
      KERNEL:          model.bands[band].kernel[index] = data;
      PART_BEAM_SHIFT: model.bands[band].beam_shift = data[4:0];
      PART_DET_SHIFT:  model.bands[band].det_shift = data[4:0];
      PART_OVERFLOW: begin
        if (data[0])
          model.bands[band].overflow = 1'b0;
      end
      default: ;
    endcase
  endfunction

  function automatic int ready_limit(target_t target, logic [15:0] address);
    case (target)
      TOP_CTRL, TOP_STATUS, TOP_PING_LENGTH, TOP_WEIGHT: return TOP_READY_LIMIT;
      KERNEL: begin
        if (model.run || lanes_idle())
          return PARTITION_READY_LIMIT;
        return PARTITION_READY_LIMIT + int'(LANES_IDLE_CYCLES * clk_period / PCLK_PERIOD) + 2;
      end
      UNMAPPED: return (address < 16'h1000) ? TOP_READY_LIMIT : PARTITION_READY_LIMIT;
      default: return PARTITION_READY_LIMIT;
    endcase
  endfunction

  function automatic core_view_t core_view(apb_result_t result);
    if (result.core_reset_at_setup || result.setup_edge <= 2)
      return CORE_RESET;
    if (result.setup_time - core_release_time >= CORE_ALIVE_NS)
      return CORE_ALIVE;
    return CORE_UNKNOWN;
  endfunction

  // APB MASTER
  // One process performs every transfer, so that its checks are compiled once. A transfer ends at pready, or when
  // presetn is seen low at an edge. A checked transfer is judged against the model, which a write then updates.
  bit request_pending = 1'b0;
  bit request_write = 1'b0;
  logic [15:0] request_address = '0;
  logic [31:0] request_data = '0;
  bit request_checked = 1'b0;
  longint transfer_start_cycle = 0;
  apb_result_t reply;
  event reply_event;

  initial begin
    bit chained = 1'b0;  // the next setup phase follows the last access phase at once
    forever begin
      if (!chained)
        @(posedge pclk);
      if (request_pending) begin
        apb_result_t result;
        target_t target;
        int band;
        int index;
        logic [31:0] expected;
        logic [31:0] mask;
        bit error;
        int limit;
        core_view_t view;

        target = decode(request_address, band, index);
        expected = expected_read(target, band, index, mask);
        error = error_expected(target, index);
        limit = ready_limit(target, request_address);

        // setup phase
        result.data = '0;
        result.error = 1'b0;
        result.aborted = 1'b0;
        result.wait_cycles = 0;
        result.core_reset_at_setup = !rst_n;
        if (chained) begin
          result.setup_edge = core_release_edges;
          result.setup_time = $realtime - DRIVE_DELAY / 2.0;
        end else begin
          result.setup_edge = core_release_edges + 1;
          result.setup_time = $realtime;
          #(DRIVE_DELAY);
        end
        chained = 1'b0;
        transfer_start_cycle = cycle;
        apb_started = 1'b1;
        psel = 1'b1;
        penable = 1'b0;
        pwrite = request_write;
        paddr = request_address;
        pwdata = request_data;

        // access phase
        @(posedge pclk);
        result.access_time = $realtime;
        if (!presetn) begin
          result.aborted = 1'b1;
        end else begin
          #(DRIVE_DELAY);
          penable = 1'b1;
          forever begin
            @(posedge pclk);
            result.wait_cycles++;
            if (!presetn) begin
              result.aborted = 1'b1;
              break;
            end
            if (pready) begin
              result.data = prdata;
              result.error = pslverr;
              break;
            end
            if (result.wait_cycles > APB_TIMEOUT) begin
              fail($sformatf("no pready for the access to %h", request_address));
              break;
            end
          end
        end
        result.end_time = $realtime;
        apb_started = 1'b0;

        // checks
        if (request_checked) begin
          accesses++;
          view = core_view(result);
          if (result.aborted) begin
            fail($sformatf("access to %h ended by presetn", request_address));
          end else if (view == CORE_RESET) begin
            if (!result.error)
              fail($sformatf("access to %h in core reset ended without pslverr", request_address));
            else if (result.wait_cycles > RESET_READY_LIMIT)
              fail($sformatf("access to %h in core reset took %0d pclk cycles", request_address, result.wait_cycles));
          end else if (view == CORE_ALIVE && result.error != error) begin
            fail($sformatf("%s %h: pslverr %0d, expected %0d", request_write ? "write" : "read", request_address, result.error, error));
          end else if (result.wait_cycles > limit) begin
            fail($sformatf("access to %h took %0d pclk cycles, limit %0d", request_address, result.wait_cycles, limit));
          end
          if (result.error && !request_write && result.data !== 32'd0)
            fail($sformatf("read of %h with pslverr returned %h", request_address, result.data));
          if (!result.error && !request_write && ((result.data ^ expected) & mask) != 0)
            fail($sformatf("read of %h returned %h, expected %h", request_address, result.data, expected));
          if (!result.error && !request_write && target == PART_OVERFLOW) begin
            if (!dropped_read_seen[band])
              fail($sformatf("read of %h was never seen at the ports of partition %0d", request_address, band));
            else if (result.data[1] !== dropped_read_bit[band])
              fail($sformatf("read of %h returned DROPPED %b, partition %0d gave %b", request_address, result.data[1],
                             band, dropped_read_bit[band]));
          end
          if (target == PART_OVERFLOW)
            dropped_read_seen[band] = 1'b0;
          if (request_write && !result.error)
            apply_write(target, band, index, request_data);
        end

        if (verbose) begin
          string direction;
          string ending;
          direction = request_write ? "write" : "read";
          ending = result.aborted ? "aborted" : "";
          $display("%0.1f ns: %s %h data %h -> %h, pslverr %0d, %0d cycles %s", result.setup_time, direction,
                   request_address, request_data, result.data, result.error, result.wait_cycles, ending);
        end
        reply = result;
        request_pending = 1'b0;
        -> reply_event;

        // a request posted at once by the waiting caller starts its setup phase in the next cycle
        #(DRIVE_DELAY / 2.0);
        chained = request_pending && presetn && !result.aborted;
        if (!chained) begin
          #(DRIVE_DELAY / 2.0);
          psel = 1'b0;
          penable = 1'b0;
          pwrite = 1'($urandom);
          paddr = 16'($urandom);
          pwdata = $urandom;
        end
      end
    end
  end

  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data, input bit checked, output apb_result_t result);
    request_write = write;
    request_address = address;
    request_data = data;
    request_checked = checked;
    request_pending = 1'b1;
    @(reply_event);
    result = reply;
  endtask

  // A transfer with no checks, on a bus the caller holds.
  task automatic apb(input bit write, input logic [15:0] address, input logic [31:0] data, output apb_result_t result);
    transfer(write, address, data, 1'b0, result);
  endtask

  task automatic acquire_bus(bit respect_hold);
    while (apb_busy || (respect_hold && ping_hold))
      @(posedge pclk);
    apb_busy = 1'b1;
  endtask

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data, output logic [31:0] read_data);
    apb_result_t result;
    acquire_bus(1'b1);
    transfer(write, address, data, 1'b1, result);
    read_data = result.data;
    apb_busy = 1'b0;
  endtask

  task automatic write(logic [15:0] address, logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic read(logic [15:0] address);
    logic [31:0] ignored;
    access(1'b0, address, 32'd0, ignored);
  endtask

  task automatic read_value(logic [15:0] address, output logic [31:0] data);
    access(1'b0, address, 32'd0, data);
  endtask

  // Transfers whose outcome is judged here as well as by the register model.
  task automatic expect_refused(bit write_access, logic [15:0] address, logic [31:0] data, string situation);
    apb_result_t result;
    acquire_bus(1'b1);
    transfer(write_access, address, data, 1'b1, result);
    apb_busy = 1'b0;
    if (!result.error)
      fail($sformatf("%s %h %s ended without pslverr", write_access ? "write" : "read", address, situation));
    else if (!write_access && result.data !== 32'd0)
      fail($sformatf("refused read of %h %s returned %h", address, situation, result.data));
  endtask

  task automatic expect_accepted(bit write_access, logic [15:0] address, logic [31:0] data, string situation,
                                 output logic [31:0] read_data);
    apb_result_t result;
    acquire_bus(1'b1);
    transfer(write_access, address, data, 1'b1, result);
    apb_busy = 1'b0;
    read_data = result.data;
    if (result.error)
      fail($sformatf("%s %h %s ended with pslverr", write_access ? "write" : "read", address, situation));
  endtask

  // RESETS
  // Asserted on a falling clk edge, away from the edges where outputs are judged.
  task automatic core_reset_on();
    @(negedge clk);
    rst_n = 1'b0;
    reset_model();
  endtask

  task automatic wait_core_alive();
    while ($realtime - core_release_time < CORE_ALIVE_NS + PCLK_PERIOD)
      @(posedge pclk);
  endtask

  task automatic power_on();
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    model.core_reset();
    repeat (APB_RESET_CYCLES + 1) @(posedge pclk);
    armed = 1'b1;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(0.3 * clk_period);
    rst_n = 1'b1;
    #(0.29 * PCLK_PERIOD);
    presetn = 1'b1;
    wait_core_alive();
  endtask

  // TABLE CONTENTS
  function automatic real uniform(real low, real high);
    return low + (high - low) * (real'($urandom) / 4294967296.0);
  endfunction

  function automatic logic [15:0] quantize(real value);
    int rounded = $rtoi((value >= 0.0) ? value + 0.5 : value - 0.5);
    if (rounded > 32767)
      rounded = 32767;
    if (rounded < -32768)
      rounded = -32768;
    return 16'(rounded);
  endfunction

  function automatic logic [31:0] complex_word(real real_part, real imag_part);
    return {quantize(real_part), quantize(imag_part)};
  endfunction

  function automatic logic [31:0] random_word(int bits);
    logic [15:0] real_part = 16'($signed(16'($urandom)) >>> (16 - bits));
    logic [15:0] imag_part = 16'($signed(16'($urandom)) >>> (16 - bits));
    return {real_part, imag_part};
  endfunction

  function automatic void plan_chirp_kernel(int band, real rate, real amplitude);
    for (int word = 0; word < KERNEL_WORDS; word++) begin
      if (word < TAPS) begin
        real position = word - (ELEMENTS - 1);
        real phase = 3.14159265358979 * rate * position * position / TAPS;
        kernel_plan[band][word] = complex_word(amplitude * $cos(phase), amplitude * $sin(phase));
      end else begin
        kernel_plan[band][word] = $urandom;
      end
    end
  endfunction

  function automatic void plan_random_kernel(int band, int bits);
    for (int word = 0; word < KERNEL_WORDS; word++)
      kernel_plan[band][word] = random_word(bits);
  endfunction

  // Window 0 is Hamming, 1 is Hann, and each carries the conjugate input chirp.
  function automatic void plan_shading(int band, int set, real rate, int window);
    for (int element = 0; element < ELEMENTS; element++) begin
      real angle = 2.0 * 3.14159265358979 * (element + 0.5) / ELEMENTS;
      real taper = (window == 0) ? 0.54 - 0.46 * $cos(angle) : 0.5 - 0.5 * $cos(angle);
      real phase = -3.14159265358979 * rate * element * element / TAPS;
      shading_plan[band][set][element] = complex_word(32767.0 * taper * $cos(phase), 32767.0 * taper * $sin(phase));
    end
  endfunction

  function automatic void plan_random_shading(int band, int set, int bits);
    for (int element = 0; element < ELEMENTS; element++)
      shading_plan[band][set][element] = random_word(bits);
  endfunction

  function automatic void plan_standard_tables();
    for (int band = 0; band < BANDS; band++) begin
      real rate = 0.8 + 0.15 * band;
      plan_chirp_kernel(band, rate, 0.92 * 32768.0);
      plan_shading(band, 0, rate, 0);
      plan_shading(band, 1, rate, 1);
    end
  endfunction

  task automatic load_kernels(int first, int last);
    for (int band = 0; band < BANDS; band++)
      for (int word = first; word <= last; word++)
        write(kernel_address(band, word), kernel_plan[band][word]);
  endtask

  task automatic load_shading(int set, int first, int last);
    for (int band = 0; band < BANDS; band++)
      for (int element = first; element <= last; element++)
        write(shading_address(band, set, element), shading_plan[band][set][element]);
  endtask

  task automatic write_shifts(int beam_shift, int det_shift);
    for (int band = 0; band < BANDS; band++) begin
      write(partition_address(band, BEAM_SHIFT), beam_shift + (band == 2 ? 1 : 0));
      write(partition_address(band, DET_SHIFT), det_shift - (band == 2 ? 2 : 0));
    end
  endtask

  task automatic write_random_weights(int zero_percent);
    for (int band = 0; band < BANDS; band++)
      for (int word = 0; word < 4; word++) begin
        logic [31:0] data;
        for (int entry = 0; entry < 4; entry++)
          data[8 * entry +: 8] = ($urandom_range(99, 0) < zero_percent) ? 8'd0 : 8'($urandom_range(255, 1));
        write(weight_address(band, word), data);
      end
  endtask

  task automatic configure(int ping_length, bit both_sets);
    plan_standard_tables();
    load_kernels(0, TAPS - 1);
    load_shading(0, 0, ELEMENTS - 1);
    if (both_sets)
      load_shading(1, 0, ELEMENTS - 1);
    write_shifts(17, 14);
    write_random_weights(8);
    write(PING_LENGTH, ping_length);
  endtask

  // SAMPLE STREAM
  // Plane-wave echoes from three directions plus noise, element-major and band-minor.
  function automatic void make_bin();
    real direction[3];
    real strength[3];
    real phase[3];
    foreach (direction[target]) begin
      direction[target] = uniform(-0.45, 0.45);
      strength[target] = signal_level * uniform(0.3, 1.0);
      phase[target] = uniform(0.0, 6.2831853);
    end
    for (int element = 0; element < ELEMENTS; element++)
      for (int band = 0; band < BANDS; band++) begin
        real real_part = noise_level * (uniform(-1.0, 1.0) + uniform(-1.0, 1.0));
        real imag_part = noise_level * (uniform(-1.0, 1.0) + uniform(-1.0, 1.0));
        foreach (direction[target]) begin
          real angle = 6.2831853 * direction[target] * (0.9 + 0.1 * band) * element + phase[target];
          real_part += strength[target] * $cos(angle);
          imag_part += strength[target] * $sin(angle);
        end
        bin_words[BANDS * element + band] = random_samples ? $urandom : complex_word(real_part, imag_part);
        if (corner_samples && band == 0 && element < 4)
          bin_words[BANDS * element + band] = 32'h8000_8000;
        if (corner_samples && band == 2)
          bin_words[BANDS * element + band] = (element == 2) ? 32'h0001_0001 : (element == 3) ? 32'hFFFF_0000 : 32'd0;
        if (band == silent_band)
          bin_words[BANDS * element + band] = 32'd0;
      end
  endfunction

  // RATE AND LANE TIMING
  function automatic longint later(longint first, longint second);
    return (first > second) ? first : second;
  endfunction

  function automatic void check_rate(longint accepted);
    longint credit;
    if (run_samples == 0) begin
      schedule = accepted;
      run_first = accepted;
    end
    credit = accepted - (schedule - RATE_CREDIT);
    if (credit < -rule_lead)
      fail($sformatf("sample %0d of the run accepted at cycle %0d, %0d cycles before the rate rule allows", run_samples,
                     accepted, -credit));
    if (credit < tightest_credit)
      tightest_credit = credit;
    if (restart_nominal && run_samples < 2 * BIN_SAMPLES && accepted < run_first + SAMPLE_INTERVAL * run_samples)
      fail($sformatf("sample %0d after RUN was set again over busy lanes accepted at cycle %0d, before the nominal %0d",
                     run_samples, accepted, run_first + SAMPLE_INTERVAL * run_samples));
    if (exact_nominal && run_samples > 0 && accepted != last_accept + SAMPLE_INTERVAL)
      fail($sformatf("sample %0d of the run accepted %0d cycles after the one before, expected exactly %0d", run_samples,
                     accepted - last_accept, SAMPLE_INTERVAL));
    schedule = later(schedule, accepted) + SAMPLE_INTERVAL;
    last_accept = accepted;
    run_samples++;
  endfunction

  function automatic void note_bin(longint arrival);
    bin_timing_t timing;
    timing.arrival = arrival;
    timing.earliest = (last_earliest < 0) ? arrival : later(arrival, last_earliest + BIN_CYCLES);
    timing.start = (last_start < 0) ? arrival
                 : later(arrival, last_start + BIN_CYCLES + (restart_pending ? RESTART_DELAY_LIMIT : 0));
    restart_pending = 1'b0;
    bin_timing[arrival] = timing;
    recent_arrivals.push_back(arrival);
    if (recent_arrivals.size() > 8)
      void'(recent_arrivals.pop_front());
    last_earliest = timing.earliest;
    last_start = timing.start;
  endfunction

  // Range bins already queued when RUN rises take the reload delay at once, and a later one if none is queued.
  function automatic void run_rise(longint set_cycle);
    longint previous_start = -1;
    run_samples = 0;
    restart_nominal = lanes_hold_bins(set_cycle);
    if (!restart_nominal)
      return;
    restart_pending = 1'b1;
    foreach (recent_arrivals[index]) begin
      longint key = recent_arrivals[index];
      if (previous_start >= 0 && bin_timing[key].start > set_cycle) begin
        bin_timing[key].start = later(key, previous_start + BIN_CYCLES + (restart_pending ? RESTART_DELAY_LIMIT : 0));
        restart_pending = 1'b0;
      end
      previous_start = bin_timing[key].start;
    end
    last_start = previous_start;
  endfunction

  function automatic void reset_model();
    model.core_reset();
    last_earliest = -1;
    last_start = -1;
    restart_pending = 1'b0;
    recent_arrivals.delete();
    run_samples = 0;
    restart_nominal = 1'b0;
  endfunction

  function automatic void take_sample(logic [31:0] word);
    int bins_before = model.bins_done;
    if (model.run && !rule_off)
      check_rate(cycle + 1);
    model.take_sample(word, cycle + 1);
    last_drive = cycle;
    bucket_level += cycle - bucket_cycle;
    if (bucket_level > BIN_CYCLES)
      bucket_level = BIN_CYCLES;
    bucket_level -= SAMPLE_INTERVAL;
    bucket_cycle = cycle;
    if (model.bins_done != bins_before)
      note_bin(cycle + 1);
  endfunction

  task automatic release_hold();
    repeat (HOLD_CYCLES) @(posedge clk);
    ping_hold = 1'b0;
  endtask

  // SAMPLE DRIVER
  // Each sample goes out at the first edge its pace allows. The first sample of a ping waits until no APB transfer
  // is in flight, so that register writes never race the ping start.
  bit stream_pending = 1'b0;
  int stream_count = 0;
  pace_t stream_pace = NOMINAL;
  bit stream_from_case = 1'b0;
  bit first_gate = 1'b0;         // hold band 3 of element 0 of each range bin until first_release
  bit first_waiting = 1'b0;
  longint first_release = -1;
  event stream_event;
  logic [31:0] case_samples[4096];

  initial begin
    forever begin
      @(posedge clk);
      if (stream_pending) begin
        for (int index = 0; index < stream_count; index++) begin
          logic [31:0] word;
          longint earliest;
          bit starts_ping;

          if (stream_from_case) begin
            word = case_samples[index];
          end else begin
            if (bin_position == 0)
              make_bin();
            word = bin_words[bin_position];
            bin_position = (bin_position + 1) % BIN_SAMPLES;
          end

          if (index > 0)
            @(posedge clk);
          case (stream_pace)
            NOMINAL: earliest = last_drive + SAMPLE_INTERVAL;
            SLOW:    earliest = last_drive + SAMPLE_INTERVAL + $urandom_range(5, 0);
            BURST:   earliest = last_drive + 1 + (($urandom_range(9, 0) < 6) ? 0 : $urandom_range(12, 0));
            default: earliest = last_drive + 1;
          endcase
          forever begin
            bit ready;
            ready = cycle >= earliest;

            // The level is the credit left once the last sample paid its T, and the rule takes the next sample
            // while that credit, grown by the cycles since, is not negative.
            if (ready && stream_pace != UNLIMITED)
              ready = bucket_level + (cycle - bucket_cycle) + rule_lead >= 0;
            if (ready && model.run && restart_nominal && run_samples > 0 && run_samples < 2 * BIN_SAMPLES)
              ready = cycle + 1 >= run_first + SAMPLE_INTERVAL * run_samples;
            if (ready && first_gate && model.run && model.in_ping && model.sample_index == BANDS - 1) begin
              first_waiting = 1'b1;
              ready = first_release >= 0 && cycle >= first_release;
            end
            starts_ping = model.run && !model.in_ping;
            if (ready && starts_ping) begin
              ping_hold = 1'b1;
              ready = !apb_busy;
            end
            if (ready)
              break;
            #(DRIVE_DELAY);
            smp_valid = 1'b0;
            smp_data = $urandom;
            @(posedge clk);
          end
          if (first_waiting) begin
            first_waiting = 1'b0;
            first_release = -1;
          end
          take_sample(word);
          if (starts_ping)
            fork
              release_hold();
            join_none
          #(DRIVE_DELAY);
          smp_valid = 1'b1;
          smp_data = word;
        end

        @(posedge clk);
        #(DRIVE_DELAY);
        smp_valid = 1'b0;
        smp_data = $urandom;
        stream_pending = 1'b0;
        -> stream_event;
      end
    end
  end

  task automatic stream_samples(int count, pace_t pace);
    stream_count = count;
    stream_pace = pace;
    stream_from_case = 1'b0;
    stream_pending = 1'b1;
    @(stream_event);
  endtask

  task automatic stream_case(int count);
    stream_count = count;
    stream_pace = NOMINAL;
    stream_from_case = 1'b1;
    stream_pending = 1'b1;
    @(stream_event);
  endtask

  task automatic stream(int range_bins, pace_t pace);
    stream_samples(range_bins * BIN_SAMPLES, pace);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ping_count(int count);
    while (model.ping_count < count)
      @(posedge clk);
  endtask

  // Waits for every expected pixel, then for the lane arrays to be idle.
  task automatic drain();
    while (model.expected.size() != 0) begin
      @(posedge clk);
      if (cycle - last_drive > 5 * BIN_CYCLES) begin
        fail($sformatf("%0d pixels never left, next is ping %0d row %0d beam %0d", model.expected.size(),
                       model.expected[0].ping, model.expected[0].row, model.expected[0].beam));
        return;
      end
    end
    wait_cycles(300);
    while (!lanes_idle())
      @(posedge clk);
  endtask

  task automatic check_overflow_flags();
    for (int band = 0; band < BANDS; band++)
      read(partition_address(band, OVERFLOW));
  endtask

  // CLOCK GATES
  // With +gates, the cell of every clock_gate carries a bound monitor (tb/clock_gate_bind.sv, in the extra bench only,
  // because the sign-off bench must not reach inside the design). Over an idle stretch, with the lanes drained and no
  // samples or APB transfers, each gate must stay closed, and the list must name every monitored gate once.
  bit gate_check = 1'b0;
  int gate_checks = 0;

  function automatic void list_gates(ref string paths[$]);
    string lane_gates[4] = '{"u_gate", "u_preload_gate", "u_start_gate", "u_hold_gate"};
    for (int band = 0; band < BANDS; band++) begin
      paths.push_back($sformatf("u_band%0d.u_input.u_gate", band));
      paths.push_back($sformatf("u_band%0d.u_detector.u_gate", band));
      for (int lane = 0; lane < LANES; lane++)
        foreach (lane_gates[index])
          paths.push_back($sformatf("u_band%0d.g_lane[%0d].u_lane.%s", band, lane, lane_gates[index]));
    end
    paths.push_back("u_compounder.u_gate");
    for (int band = 0; band < BANDS; band++)
      for (int word = 0; word < 4; word++)
        paths.push_back($sformatf("u_top_registers.gen_weight_band[%0d].gen_weight_word[%0d].u_gate", band, word));
  endfunction

  task automatic check_gates_closed(string situation);
    string paths[$];

    if (!gate_check)
      return;
    acquire_bus(1'b0);
    if (stream_pending || model.expected.size() != 0 || !lanes_idle())
      fail($sformatf("clock gates checked %s while the datapath is busy", situation));
    wait_cycles(GATE_SETTLE_CYCLES);
    clock_gate_monitor_pkg::clear_counts();
    clock_gate_monitor_pkg::idle_window = 1'b1;
    wait_cycles(GATE_IDLE_CYCLES);
    clock_gate_monitor_pkg::idle_window = 1'b0;
    apb_busy = 1'b0;

    list_gates(paths);
    foreach (paths[index]) begin
      int found = clock_gate_monitor_pkg::gate_matches(paths[index]);
      if (found != 1)
        fail($sformatf("clock gate %s has %0d monitors, expected 1", paths[index], found));
    end
    if (clock_gate_monitor_pkg::gate_names.size() != paths.size())
      fail($sformatf("%0d clock gates monitored, %0d listed", clock_gate_monitor_pkg::gate_names.size(), paths.size()));
    foreach (clock_gate_monitor_pkg::gate_names[index])
      if (clock_gate_monitor_pkg::open_cycles[index] != 0 || clock_gate_monitor_pkg::gated_edges[index] != 0)
        fail($sformatf("%s enabled in %0d cycles and clocked %0d times over %0d idle cycles %s",
                       clock_gate_monitor_pkg::gate_names[index], clock_gate_monitor_pkg::open_cycles[index],
                       clock_gate_monitor_pkg::gated_edges[index], GATE_IDLE_CYCLES, situation));
    gate_checks++;
  endtask

  // APB TRAFFIC DURING A RUN
  // Only accesses whose outcome the specification fixes while range bins flow.
  task automatic random_access();
    int band = $urandom_range(BANDS - 1, 0);
    logic [1:0] low = 2'($urandom);
    int choice = $urandom_range(15, 0);
    int inactive = !model.active_set;
    int element = $urandom_range(ELEMENTS - 1, 0);
    case (choice)
      0:  read(CTRL | low);
      1:  read(STATUS | low);
      2:  read(PING_LENGTH | low);
      3:  read(weight_address(band, $urandom_range(3, 0)) | low);
      4: begin
        int word = $urandom_range(3, 0);
        write(weight_address(band, word) | low, model.weight_word(band, word));
      end
      5:  read(partition_address(band, $urandom_range(1, 0) ? BEAM_SHIFT : DET_SHIFT) | low);
      6:  read(partition_address(band, OVERFLOW) | low);
      7:  read(kernel_address(band, $urandom_range(KERNEL_WORDS - 1, 0)) | low);
      8:  write(kernel_address(band, $urandom_range(KERNEL_WORDS - 1, 0)) | low, $urandom);
      9:  read(shading_address(band, model.active_set, element) | low);
      10: write(shading_address(band, model.active_set, element) | low, $urandom);
      11: read(shading_address(band, inactive, element) | low);
      12: write(shading_address(band, inactive, element) | low, random_word(14));
      13: write(PING_LENGTH | low, $urandom_range(5, 1));
      14: write(CTRL | low, 32'h3);
      default: read(partition_address(band, 'h200 + 4 * $urandom_range(127, 0)));
    endcase
  endtask

  bit traffic_on = 1'b0;

  task automatic random_traffic();
    while (traffic_on) begin
      random_access();
      repeat ($urandom_range(40, 0)) @(posedge pclk);
    end
  endtask

  // GUARD TESTS
  // These streams break the rate rule on purpose. The monitor above decides which range bins are dropped, and the
  // model leaves them out of the expected pixels.
  localparam int GATE_LAG = 3;  // release cycle of a held sample to its element at the partition's ports
  localparam int RUN_GAP = 2 * BIN_CYCLES;

  task automatic expect_dropped(bit value, string situation);
    logic [31:0] data;
    for (int band = 0; band < BANDS; band++) begin
      read_value(partition_address(band, OVERFLOW), data);
      if (data[1] !== value)
        fail($sformatf("DROPPED of partition %0d reads %b %s, expected %b", band, data[1], situation, value));
    end
    $display("DROPPED %0d in all partitions %s, %0d range bins dropped so far", value, situation, guard_drops);
  endtask

  task automatic clear_dropped();
    for (int band = 0; band < BANDS; band++)
      write(partition_address(band, OVERFLOW), 32'h2);
  endtask

  task automatic wait_first_held();
    while (!first_waiting)
      @(posedge clk);
  endtask

  // Lets the held element 0 go at once and waits until it has left.
  task automatic pass_first();
    first_release = 0;
    while (first_waiting)
      @(posedge clk);
  endtask

  task automatic send_first_at(longint at);
    first_release = at - GATE_LAG;
    while (first_waiting)
      @(posedge clk);
    wait_cycles(GATE_LAG + 1);
    if (last_first_cycle != at)
      fail($sformatf("element 0 reached the partitions in cycle %0d, aimed at %0d", last_first_cycle, at));
  endtask

  // Holds element 0 until the element buffer holds the given number of range bins, the oldest of them in the lanes,
  // and sends it offset cycles after that slot frees.
  task automatic aim_first(int needed, int offset);
    longint oldest;
    int used;
    forever begin
      wait_first_held();
      used = slots_used(cycle);
      oldest = (used > 0) ? slot_beam[slots_released] : -1;
      if (used == needed && oldest < 0) begin
        @(posedge clk);
        continue;
      end
      if (used == needed && oldest + SLOT_FREE + offset > cycle + GATE_LAG + 4)
        break;
      pass_first();
    end
    send_first_at(oldest + SLOT_FREE + offset);
    $display("element 0 at the partitions %0d cycles after beam 0 of the oldest of %0d range bins held: %s", SLOT_FREE +
             offset, needed, last_first_dropped ? "dropped" : "kept");
  endtask

  // Holds element 0 until the buffer is full with margin cycles left before a slot frees.
  task automatic hold_first_full(int margin);
    longint oldest;
    forever begin
      wait_first_held();
      if (slots_used(cycle) == 4) begin
        oldest = slot_beam[slots_released];
        if (oldest >= 0 && oldest + SLOT_FREE > cycle + margin)
          return;
        if (oldest < 0) begin
          @(posedge clk);
          continue;
        end
      end
      pass_first();
    end
  endtask

  task automatic start_guard_test(int ping_length);
    configure(ping_length, 1'b1);
    rule_off = 1'b1;
    guard_watch = 1'b1;
    write(CTRL, 32'h1);
  endtask

  // Design review R18.
  task automatic test_r18_case();
    configure(5, 1'b0);
    rule_off = 1'b1;
    guard_watch = 1'b1;
    write(CTRL, 32'h1);
    stream(1, NOMINAL);
    wait_cycles(PAUSE_CYCLES);
    fork
      stream(4, FASTEST);
      begin
        wait_cycles(BIN_CYCLES);
        write(PING_LENGTH, 4);
      end
    join
    repeat (3) begin
      write(CTRL, 32'h0);
      write(CTRL, 32'h1);
      $display("RUN set again %0d cycles after it was cleared", run_rise_cycle - run_fall_cycle);
      stream(4, FASTEST);
    end
    drain();
    if (guard_drops == 0)
      fail("the guard never fired");
    expect_dropped(1'b1, "after the stream");
    clear_dropped();
    expect_dropped(1'b0, "after the clear");
  endtask

  // RUN set again at once, one cycle short of the rule and at the rule, over busy lanes. The rises at the rule keep
  // the stream nominal for two range bins and at the rule's limit after.
  task automatic test_run_gap();
    bit reached[2];
    int drops;
    int drops_at_clear;
    apb_result_t result;

    configure(5, 1'b0);
    guard_watch = 1'b1;
    write(CTRL, 32'h1);
    stream(5, FASTEST);
    rule_off = 1'b1;
    repeat (3) begin
      write(CTRL, 32'h0);
      write(CTRL, 32'h1);
      $display("RUN set again %0d cycles after it was cleared, lanes busy %0d", run_rise_cycle - run_fall_cycle,
               restart_nominal);
      stream(5, FASTEST);
    end
    if (guard_drops == 0)
      fail("the guard never fired with RUN set again at once");
    expect_dropped(1'b1, "after RUN was set again at once");
    clear_dropped();
    drops_at_clear = guard_drops;

    // The rounds follow at once, so the first rises find the lanes still behind. Each set starts 1,365 APB cycles
    // after its clear, which lands it 4,095 or 4,096 cycles later depending on the phase of the two clocks. The
    // phase drifts, so rounds are repeated until both have been seen.
    rule_off = 1'b0;
    for (int round = 0; round < 10 && !(reached[0] && reached[1]); round++) begin
      longint gap;
      real set_time;
      acquire_bus(1'b1);
      transfer(1'b1, CTRL, 32'h0, 1'b1, result);
      apb_busy = 1'b0;
      set_time = result.setup_time + $floor(RUN_GAP * clk_period / PCLK_PERIOD) * PCLK_PERIOD;
      while ($realtime < set_time - PCLK_PERIOD / 2.0)
        @(posedge pclk);
      drops = guard_drops;
      write(CTRL, 32'h1);
      gap = run_rise_cycle - run_fall_cycle;
      $display("RUN set again %0d cycles after it was cleared, lanes busy %0d", gap, restart_nominal);
      stream(5, FASTEST);
      if (gap == RUN_GAP - 1)
        reached[0] = 1'b1;
      if (gap == RUN_GAP) begin
        reached[1] = 1'b1;
        if (guard_drops != drops)
          fail($sformatf("%0d range bins dropped after RUN was set again at the rule", guard_drops - drops));
      end
      $display("%0d range bins dropped in the round, least slot margin %0d cycles", guard_drops - drops,
               least_slot_margin);
    end
    if (!(reached[0] && reached[1]))
      fail($sformatf("RUN never set again %0d and %0d cycles after the clear", RUN_GAP - 1, RUN_GAP));
    write(CTRL, 32'h0);
    drain();
    expect_dropped(guard_drops != drops_at_clear, "after the rises at and one cycle short of the rule");
  endtask

  // Inside one ping: a burst one sample ahead of the rule, then one that runs a range bin further ahead.
  task automatic test_rule_ahead();
    configure(0, 1'b0);
    guard_watch = 1'b1;
    write(CTRL, 32'h1);
    stream(1, NOMINAL);
    wait_cycles(PAUSE_CYCLES);
    rule_lead = SAMPLE_INTERVAL;
    tightest_credit = RATE_CREDIT;
    stream(4, FASTEST);
    if (tightest_credit != -SAMPLE_INTERVAL)
      fail($sformatf("the burst kept %0d cycles of credit, not one sample ahead of the rule", tightest_credit));
    $display("one sample ahead: %0d range bins dropped, least slot margin %0d cycles", guard_drops, least_slot_margin);
    if (guard_drops != 0)
      fail("the guard fired one sample ahead of the rule");
    expect_dropped(1'b0, "one sample ahead of the rule");

    stream(1, NOMINAL);
    wait_cycles(PAUSE_CYCLES);
    rule_lead = 2 * RATE_CREDIT;
    stream(5, FASTEST);
    write(CTRL, 32'h0);
    rule_lead = 0;
    drain();
    if (guard_drops == 0)
      fail("the guard never fired two range bins ahead of the rule");
    expect_dropped(1'b1, "two range bins ahead of the rule");
  endtask

  // Element 0 in the cycle the lanes issue the last read of the oldest slot (dropped), one cycle later (kept), and a
  // range bin that completes in the cycle a slot is released.
  task automatic test_guard_release();
    start_guard_test(0);
    first_gate = 1'b1;
    fork
      stream(24, UNLIMITED);
      begin
        aim_first(4, -1);
        if (!last_first_dropped)
          fail("element 0 in the last cycle of the oldest slot was kept");
        aim_first(4, 0);
        if (last_first_dropped)
          fail("element 0 in the first free cycle of the oldest slot was dropped");
        aim_first(3, -(ELEMENTS - 1) * BANDS - 1);
        first_gate = 1'b0;
        pass_first();
        wait_cycles(BANDS * ELEMENTS);
        if (last_first_dropped || last_first_used != 3)
          fail($sformatf("after a completion in the release cycle, element 0 found %0d slots held", last_first_used));
      end
    join
    write(CTRL, 32'h0);
    drain();
    expect_dropped(1'b1, "after the aimed range bins");
  endtask

  // Short pings in overload, so that first and last range bins are dropped, some while a replay is still to
  // leave or leaving.
  task automatic test_guard_ping_end();
    start_guard_test(3);
    for (int bin = 0; bin < 40; bin++) begin
      stream(1, UNLIMITED);
      case ($urandom_range(3, 0))
        0: wait_cycles(BIN_CYCLES);
        1: wait_cycles($urandom_range(BIN_CYCLES, 0));
        default: ;
      endcase
    end
    write(CTRL, 32'h0);
    drain();
    $display("%0d first and %0d last range bins of a ping dropped, %0d drops with a replay to leave", ping_first_drops,
             ping_last_drops, drops_in_replay);
    if (ping_first_drops == 0 || ping_last_drops == 0 || drops_in_replay == 0)
      fail("the stream never dropped a first range bin, a last one and one with a replay to leave");
    expect_dropped(1'b1, "after the short pings");
  endtask

  // Swaps that take effect at a ping whose first range bin is dropped.
  int swap_ping = -1;
  int swap_drops = 0;

  task automatic test_guard_swap();
    start_guard_test(2);
    fork
      stream(60, UNLIMITED);
      for (int request = 0; request < 12 && swap_drops < 2; request++) begin
        int ping = model.ping_count;
        wait_ping_count(ping + 1);
        write(CTRL, 32'h3);
        read(STATUS);
        while (model.swap_pending)
          @(posedge clk);
        swap_ping = model.ping_count;
        while (model.ping_count == swap_ping && model.range_bin == 0)
          @(posedge clk);
        if (model.ping_count == swap_ping && last_first_dropped)
          swap_drops++;
        read(STATUS);
      end
    join
    write(CTRL, 32'h0);
    drain();
    $display("%0d swaps took effect at a dropped first range bin", swap_drops);
    if (swap_drops < 2)
      fail("fewer than two swaps met a dropped range bin");
    read(STATUS);
    expect_dropped(1'b1, "after the swaps");
  endtask

  // Element 0 of a dropped range bin is the last sample accepted before RUN clears.
  task automatic test_guard_run_clear();
    int latency;
    bit hit = 1'b0;

    start_guard_test(0);
    write(CTRL, 32'h0);
    latency = int'(run_fall_cycle - transfer_start_cycle);
    for (int attempt = 0; attempt < 4 && !hit; attempt++) begin
      wait_cycles(4 * BIN_CYCLES);
      write(CTRL, 32'h1);
      first_gate = 1'b1;
      fork
        stream_samples(5 * BIN_SAMPLES + BANDS, UNLIMITED);
        begin
          while (!(first_waiting && model.range_bin == 5)) begin
            wait_first_held();
            if (model.range_bin != 5)
              pass_first();
          end
          if (slots_used(cycle) != 4)
            fail("the element buffer was not full before the clear");
          fork
            write(CTRL, 32'h0);
            begin
              while (!apb_started)
                @(posedge clk);
              first_release = transfer_start_cycle + latency - 1 - GATE_LAG;
            end
          join
        end
      join
      first_gate = 1'b0;
      hit = last_first_dropped && last_first_cycle == run_fall_cycle - 1;
      $display("element 0 at the partitions %0d cycles before run fell, %s", run_fall_cycle - last_first_cycle,
               last_first_dropped ? "dropped" : "kept");
      drain();
      if (attempt == 0)
        expect_dropped(1'b1, "after the first clear");
    end
    if (!hit)
      fail("element 0 of a dropped range bin never came last before RUN cleared");
    wait_cycles(4 * BIN_CYCLES);
    rule_off = 1'b0;
    write(PING_LENGTH, 2);
    write(CTRL, 32'h1);
    stream(2, FASTEST);
    drain();
  endtask

  // A core reset a few cycles before and after a drop. The reset clears DROPPED and the slot count, so a burst
  // within the rule after it must keep every range bin.
  task automatic test_guard_reset();
    start_guard_test(0);
    for (int point = 1; point < 5; point++) begin
      longint drop_cycle;
      if (point > 1) begin
        configure(0, 1'b0);
        rule_off = 1'b1;
        write(CTRL, 32'h1);
      end
      first_gate = 1'b1;
      fork
        stream_samples(5 * BIN_SAMPLES + BANDS, UNLIMITED);
        begin
          while (!(first_waiting && model.range_bin == 5)) begin
            wait_first_held();
            if (model.range_bin != 5)
              pass_first();
          end
          if (point == 1)
            expect_dropped(1'b1, "before the reset");
          hold_first_full(200);
          drop_cycle = cycle + 20;
          first_release = drop_cycle - GATE_LAG;
          while (cycle < drop_cycle + point - 3)
            @(posedge clk);
          core_reset_on();
        end
      join
      first_gate = 1'b0;
      while (part_reset_cycle < 0)
        @(posedge clk);
      $display("partitions' rst_n fell %0d cycles after element 0 was due at them, %0d range bins dropped", part_reset_cycle - drop_cycle,
               guard_drops);
      wait_cycles(CORE_RESET_CYCLES);
      #(0.41 * clk_period);
      rst_n = 1'b1;
      wait_core_alive();
      expect_dropped(1'b0, "after the reset");

      // a burst within the rule
      rule_off = 1'b0;
      write_shifts(17, 14);
      write_random_weights(8);
      write(PING_LENGTH, 4);
      write(CTRL, 32'h1);
      stream(4, FASTEST);
      drain();
      write(CTRL, 32'h0);
      expect_dropped(1'b0, "after a burst within the rule");
    end
  endtask

  // Heavy APB traffic to every partition while range bins are dropped. The monitor compares the partitions' beam
  // flags in every cycle.
  task automatic test_guard_alike();
    start_guard_test(3);
    traffic_on = 1'b1;
    fork
      random_traffic();
      begin
        for (int bin = 0; bin < 30; bin++) begin
          stream(1, UNLIMITED);
          if ($urandom_range(2, 0) == 0)
            wait_cycles($urandom_range(BIN_CYCLES, 0));
        end
        traffic_on = 1'b0;
      end
    join
    write(CTRL, 32'h0);
    drain();
    if (guard_drops == 0)
      fail("the guard never fired");
    $display("four partitions alike over %0d range bins dropped and %0d kept", guard_drops, guard_kept);
    expect_dropped(1'b1, "after the traffic");
  endtask

  // A clear of DROPPED one cycle before, in and one cycle after the cycle of a drop.
  task automatic test_dropped_clear();
    int latency;
    int reached[3];
    logic [31:0] data;

    start_guard_test(0);
    first_gate = 1'b1;
    write(partition_address(0, OVERFLOW), 32'h0);
    latency = int'(overflow_write_cycle[0] - transfer_start_cycle);
    fork
      stream(40, UNLIMITED);
      begin
        for (int attempt = 0; attempt < 12 && !(reached[0] > 0 && reached[1] > 0 && reached[2] > 0); attempt++) begin
          int band = attempt % BANDS;
          int aim = attempt % 3 - 1;
          int offset;
          hold_first_full(latency + 100);
          fork
            write(partition_address(band, OVERFLOW), 32'h2);
            begin
              while (!apb_started)
                @(posedge clk);
              first_release = transfer_start_cycle + latency + REGISTER_DELAY - ELEMENT_DELAY + aim - GATE_LAG;
            end
          join
          while (first_waiting)
            @(posedge clk);
          wait_cycles(GATE_LAG + 1);
          offset = int'(last_first_cycle + ELEMENT_DELAY - clear_port_cycle[band] - REGISTER_DELAY);
          $display("drop %0d cycles after the clear of partition %0d", offset, band);
          if (offset >= -1 && offset <= 1 && last_first_dropped)
            reached[offset + 1]++;
          read_value(partition_address(band, OVERFLOW), data);
          if (last_first_dropped && data[1] !== (offset >= 0))
            fail($sformatf("DROPPED reads %b with the drop %0d cycles after its clear", data[1], offset));
        end
        if (!(reached[0] > 0 && reached[1] > 0 && reached[2] > 0))
          fail($sformatf("clears one cycle before, in and after a drop reached %0d, %0d and %0d times", reached[0],
                         reached[1], reached[2]));

        // clears with the stream held, so no drop is near them
        wait_first_held();
        for (int band = 0; band < BANDS; band++) begin
          write(partition_address(band, OVERFLOW), 32'h1);
          read(partition_address(band, OVERFLOW));
          write(partition_address(band, OVERFLOW), 32'hFFFF_FFFD);
          read(partition_address(band, OVERFLOW));
          write(partition_address(band, OVERFLOW), 32'h2);
          read(partition_address(band, OVERFLOW));
          write(partition_address(band, OVERFLOW), 32'h2);
        end
        expect_dropped(1'b0, "after the clears");
        first_gate = 1'b0;
        pass_first();
      end
    join
    write(CTRL, 32'h0);
    drain();
    expect_dropped(1'b1, "after the stream");
  endtask

  // Reads of DROPPED from random partitions while range bins are dropped, each judged at the partition's ports
  // against the cycle it was sampled in and at the APB port against the partition's reply.
  task automatic test_dropped_read();
    int reads[2];
    int changed = 0;
    int aimed = 0;
    int latency;
    bit done = 1'b0;
    logic [31:0] data;

    start_guard_test(2);
    fork
      begin
        for (int bin = 0; bin < 36; bin++) begin
          stream(1, UNLIMITED);
          if ($urandom_range(2, 0) == 0)
            wait_cycles($urandom_range(BIN_CYCLES, 0));
        end
        done = 1'b1;
      end
      while (!done) begin
        int band = $urandom_range(BANDS - 1, 0);
        bit previous = model.bands[band].dropped;
        if ($urandom_range(5, 0) == 0) begin
          write(partition_address(band, OVERFLOW), 32'h2);
        end else begin
          read_value(partition_address(band, OVERFLOW), data);
          reads[data[1]]++;
          if (data[1] != previous)
            changed++;
        end
        repeat ($urandom_range(12, 0)) @(posedge pclk);
      end
    join

    // AIMED READS
    // Whether a random read meets a drop depends on the random sequence of the seed, which differs between
    // simulators. Each read below starts with the bit at 0 and has a drop placed about half way between its setup
    // phase and the cycle the partition samples the bit, so the new value must cross the bridge.
    read_value(partition_address(0, OVERFLOW), data);
    latency = int'(overflow_read_cycle[0] - transfer_start_cycle);
    first_gate = 1'b1;
    fork
      stream(24, UNLIMITED);
      begin
        for (int attempt = 0; attempt < 8 && aimed < 2; attempt++) begin
          int band = $urandom_range(BANDS - 1, 0);
          longint drop_cycle;
          longint sample_cycle;
          hold_first_full(latency + 200);
          write(partition_address(band, OVERFLOW), 32'h2);
          wait_cycles(REGISTER_DELAY + 1);
          if (model.bands[band].dropped)
            fail($sformatf("DROPPED of partition %0d still set after its clear", band));

          // The element is let go before the setup phase, since it takes longer to reach the element buffer than
          // the read takes to reach the partition.
          @(posedge pclk);
          drop_cycle = cycle + int'(PCLK_PERIOD / clk_period) + (latency + REGISTER_DELAY) / 2;
          first_release = drop_cycle - ELEMENT_DELAY - GATE_LAG;
          read_value(partition_address(band, OVERFLOW), data);
          drop_cycle = last_first_cycle + ELEMENT_DELAY;
          sample_cycle = overflow_read_cycle[band] + REGISTER_DELAY;
          $display("drop %0d cycles after the setup phase and %0d before partition %0d sampled DROPPED, read %b",
                   drop_cycle - transfer_start_cycle, sample_cycle - drop_cycle, band, data[1]);
          reads[data[1]]++;
          if (last_first_dropped && drop_cycle > transfer_start_cycle && drop_cycle < sample_cycle) begin
            if (data[1] !== 1'b1)
              fail($sformatf("DROPPED of partition %0d reads 0 with a drop %0d cycles before its sample", band,
                             sample_cycle - drop_cycle));
            changed++;
            aimed++;
          end
        end
        first_gate = 1'b0;
        pass_first();
      end
    join
    $display("DROPPED read %0d times as 0 and %0d as 1, %0d times changed during the read", reads[0], reads[1], changed);
    if (reads[0] == 0 || reads[1] == 0 || aimed < 2)
      fail("the reads never saw both values and a change during a transfer");
    write(CTRL, 32'h0);
    drain();
  endtask

  // SHIFT WRITES WHILE RUNNING
  // Band 3 carries zero samples, so its beams are 0 under any DET_SHIFT and the model needs no record of which
  // value a beam met. A write of 0 over 31 that lands while a beam is in the detector must still give 0, and any
  // other value reaches the pixels and OVERFLOW.
  localparam int TOGGLE_BAND = 3;
  localparam int TOGGLE_REACH = 12;  // a beam this many cycles after the write at the partition's port has the new value
  localparam int TOGGLE_BINS_LEAST = 24;
  localparam int TOGGLE_BINS_MOST = 48;

  bit toggle_watch = 1'b0;
  logic [4:0] toggle_shift = 5'd31;  // DET_SHIFT as last written at the partition's port
  longint toggle_write_cycle = -1;   // latest write of 0 over 31 there
  int toggle_hits[TOGGLE_REACH];     // by cycles from that write to a beam of the partition
  int toggle_writes = 0;

  always @(negedge clk) begin
    if (armed && toggle_watch && rst_n && part_rst_n[TOGGLE_BAND] === 1'b1) begin
      if (part_cfg_valid[TOGGLE_BAND] === 1'b1 && part_cfg_write[TOGGLE_BAND] === 1'b1
          && part_cfg_addr[TOGGLE_BAND] == 12'(DET_SHIFT)) begin
        toggle_write_cycle = (part_cfg_wdata[TOGGLE_BAND][4:0] == 5'd0 && toggle_shift == 5'd31) ? cycle : -1;
        toggle_shift = part_cfg_wdata[TOGGLE_BAND][4:0];
      end
      if (part_beam_valid[TOGGLE_BAND] === 1'b1 && toggle_write_cycle >= 0
          && cycle - toggle_write_cycle < TOGGLE_REACH)
        toggle_hits[int'(cycle - toggle_write_cycle)]++;
    end
  end

  function automatic bit toggle_covered();
    for (int reach = REGISTER_DELAY; reach < TOGGLE_REACH; reach++)
      if (toggle_hits[reach] == 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // The stream runs at the rate limit until writes of 0 have landed at every cycle before a beam of the partition
  // that the write can reach, and for at least TOGGLE_BINS_LEAST range bins.
  task automatic test_det_shift_toggle();
    int sent = 0;
    bit done = 1'b0;

    configure(4, 1'b0);
    silent_band = TOGGLE_BAND;
    write(partition_address(TOGGLE_BAND, DET_SHIFT), 31);
    toggle_watch = 1'b1;
    write(CTRL, 32'h1);
    fork
      begin
        while (sent < TOGGLE_BINS_LEAST || (!toggle_covered() && sent < TOGGLE_BINS_MOST)) begin
          stream(1, FASTEST);
          sent++;
        end
        done = 1'b1;
      end
      while (!done) begin
        write(partition_address(TOGGLE_BAND, DET_SHIFT), (toggle_writes % 2 == 0) ? 0 : 31);
        toggle_writes++;
        repeat ($urandom_range(6, 0)) @(posedge pclk);
      end
    join
    write(CTRL, 32'h0);
    drain();
    check_overflow_flags();
    toggle_watch = 1'b0;
    $display("%0d DET_SHIFT writes to partition %0d over %0d range bins, tightest credit %0d", toggle_writes,
             TOGGLE_BAND, sent, tightest_credit);
    if (tightest_credit > 0)
      fail($sformatf("the stream kept %0d cycles of credit, so it never ran at the rate limit", tightest_credit));
    for (int reach = REGISTER_DELAY; reach < TOGGLE_REACH; reach++) begin
      $display("beams %0d cycles after a write of 0 over 31: %0d", reach, toggle_hits[reach]);
      if (toggle_hits[reach] == 0)
        fail($sformatf("no write of 0 over 31 reached partition %0d %0d cycles before one of its beams", TOGGLE_BAND,
                       reach));
    end
  endtask

  // MAIN
  initial begin
    real watchdog_ns = 4.0e6;
    model = new();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    gate_check = $test$plusargs("gates");
    void'($urandom(seed));
    pwrite = 1'($urandom);
    paddr = 16'($urandom);
    pwdata = $urandom;
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: %0d range bins in, %0d pixels checked, %0d expected, stream %0d, APB %0d",
                       model.bins_done, pixels_checked, model.expected.size(), stream_pending, request_pending));
      end
    join_none

    power_on();
    case (test_name)
      "r18_case":      test_r18_case();
      "run_gap":       test_run_gap();
      "rule_ahead":    test_rule_ahead();
      "guard_release": test_guard_release();
      "guard_ping_end": test_guard_ping_end();
      "guard_swap":    test_guard_swap();
      "guard_run_clear": test_guard_run_clear();
      "guard_reset":   test_guard_reset();
      "guard_alike":   test_guard_alike();
      "dropped_clear": test_dropped_clear();
      "dropped_read":  test_dropped_read();
      "det_shift_toggle": test_det_shift_toggle();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    wait_cycles(400);
    check_gates_closed($sformatf("at the end of the test, RUN %0d", model.run));

    if (!failed) begin
      if (rows_checked > 0)
        $display("FIGURE lanes_latency_cycles %0d", worst_start_latency);
      $display("test %s seed %0d: %0d pixels and %0d APB transfers checked in %0d cycles, worst latency %0d, replay %0d",
               test_name, seed, pixels_checked, accesses, cycle, worst_latency, worst_replay_latency);
      $display("worst latency from A(r) %0d, replay %0d", worst_start_latency, worst_replay_start_latency);
      $display("guard: %0d range bins dropped, %0d kept, least slot margin %0d cycles", guard_drops, guard_kept,
               least_slot_margin);
      if (gate_check)
        $display("%0d clock gates closed in %0d idle checks", clock_gate_monitor_pkg::gate_names.size(), gate_checks);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
