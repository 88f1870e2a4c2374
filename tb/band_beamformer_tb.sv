// Partition-level testbench for the band_beamformer port rules that the top level cannot see.
module band_beamformer_tb;
  import hengelo_bf_ref_pkg::*;

  // SIZES
  localparam int BIN_CYCLES = 6144 / LANES;  // range-bin period of the lanes
  localparam int GROUP_CYCLES = 64;
  localparam int ELEMENT_GAP = 4;            // closest element spacing the top gives

  // CLOCK AND RESET
  real         clk_period = 6.666;
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  int unsigned cycle = 0;
  int          failures = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0) clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DUT
  logic        smp_valid = 1'b0;
  logic        smp_first = 1'b0;
  logic        smp_ping_first = 1'b0;
  logic        smp_ping_last = 1'b0;
  logic        smp_set = 1'b0;
  logic [31:0] smp_data = 32'd0;
  logic        cfg_valid = 1'b0;
  logic        cfg_write = 1'b0;
  logic [11:0] cfg_addr = 12'd0;
  logic [7:0]  cfg_wdata = 8'd0;
  logic        run = 1'b0;
  logic        beam_valid;
  logic        beam_first;
  logic        beam_ping_first;
  logic        beam_ping_last;
  logic [15:0] beam_data;
  logic        cfg_ready;
  logic        cfg_rvalid;
  logic [7:0]  cfg_rdata;
  logic [3:0]  scan_out;

  band_beamformer dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .scan_in         (4'd0),
    .scan_out        (scan_out),
    .smp_valid       (smp_valid),
    .smp_first       (smp_first),
    .smp_ping_first  (smp_ping_first),
    .smp_ping_last   (smp_ping_last),
    .smp_set         (smp_set),
    .smp_data        (smp_data),
    .beam_valid      (beam_valid),
    .beam_first      (beam_first),
    .beam_ping_first (beam_ping_first),
    .beam_ping_last  (beam_ping_last),
    .beam_data       (beam_data),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ready       (cfg_ready),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rdata       (cfg_rdata),
    .run             (run)
  );

  // HELPERS
  // Inputs change 1 ns after the rising edge, so the design samples them at the next one.
  task automatic next_edge();
    @(posedge clk);
    #1;
  endtask

  task automatic fail(string message);
    $error("ERROR %s (cycle %0d)", message, cycle);
    failures++;
  endtask

  task automatic config_write(logic [11:0] address, logic [7:0] data);
    int waited;
    cfg_valid = 1'b1;
    cfg_write = 1'b1;
    cfg_addr  = address;
    cfg_wdata = data;
    next_edge();
    cfg_valid = 1'b0;
    waited = 0;
    while (!cfg_ready && waited < 2000) begin
      next_edge();
      waited++;
    end
    if (!cfg_ready) begin
      fail($sformatf("write to %03x got no completion", address));
    end
  endtask

  task automatic config_read(logic [11:0] address, output logic [7:0] data);
    int waited;
    cfg_valid = 1'b1;
    cfg_write = 1'b0;
    cfg_addr  = address;
    next_edge();
    cfg_valid = 1'b0;
    waited = 0;
    while (!cfg_rvalid && waited < 2000) begin
      next_edge();
      waited++;
    end
    data = cfg_rdata;
    if (!cfg_rvalid) begin
      fail($sformatf("read of %03x got no completion", address));
    end
  endtask

  task automatic table_write(logic [11:0] word_address, logic [31:0] word);
    for (int index = 0; index < 4; index++) begin
      config_write(word_address + 12'(index), word[8*index +: 8]);
    end
  endtask

  // BEAM MONITOR
  // Every range bin sent whole queues its ping marks, and its beam 0 takes them.
  // Beams leave in bursts of LANES on consecutive cycles, one burst per group.
  int          beams_seen = 0;
  int          firsts_seen = 0;
  logic [1:0]  bin_marks[$];
  logic [1:0]  beam_marks = 2'b00;
  int unsigned last_beam_cycle = 0;
  int unsigned burst_cycle = 0;

  always @(posedge clk) begin
    if (rst_n && beam_valid) begin
      if (beam_first !== (beams_seen % BEAMS == 0)) begin
        fail($sformatf("beam_first is %b with beam %0d of its range bin", beam_first, beams_seen % BEAMS));
      end
      if (beams_seen % LANES != 0 && cycle != last_beam_cycle + 1) begin
        fail($sformatf("beam %0d of its range bin came %0d cycles after the one before, inside a burst of %0d",
                       beams_seen % BEAMS, cycle - last_beam_cycle, LANES));
      end
      if (beams_seen % LANES == 0 && beams_seen % BEAMS != 0 && cycle != burst_cycle + GROUP_CYCLES) begin
        fail($sformatf("beam burst at beam %0d came %0d cycles after the one before, expected %0d",
                       beams_seen % BEAMS, cycle - burst_cycle, GROUP_CYCLES));
      end
      if (beams_seen % LANES == 0) begin
        burst_cycle = cycle;
      end
      last_beam_cycle = cycle;
      if (beam_first) begin
        if (bin_marks.size() == 0) begin
          fail("beam 0 of a range bin that was never sent whole");
          beam_marks = {beam_ping_first, beam_ping_last};
        end else begin
          beam_marks = bin_marks.pop_front();
        end
        firsts_seen <= firsts_seen + 1;
      end
      if ({beam_ping_first, beam_ping_last} !== beam_marks) begin
        fail($sformatf("ping marks %b%b with beam %0d, expected %b", beam_ping_first, beam_ping_last,
                       beams_seen % 96, beam_marks));
      end
      beams_seen <= beams_seen + 1;
    end
    if (rst_n && !beam_valid && beam_first !== 1'b0) begin
      fail("beam_first high without beam_valid");
    end
  end

  // SAMPLE STREAM
  task automatic send_elements(int count, bit with_first, logic ping_first, logic ping_last, int tag);
    for (int element = 0; element < count; element++) begin
      smp_valid      = 1'b1;
      smp_first      = with_first && element == 0;
      smp_ping_first = ping_first;
      smp_ping_last  = ping_last;
      smp_set        = 1'b0;
      smp_data       = {16'(1000 + 17 * element + tag), 16'(-300 + 5 * element)};
      next_edge();
      smp_valid = 1'b0;
      smp_first = 1'b0;
      repeat (ELEMENT_GAP - 1) next_edge();
    end
  endtask

  task automatic send_bin(logic ping_first, logic ping_last, int tag);
    bin_marks.push_back({ping_first, ping_last});
    send_elements(64, 1'b1, ping_first, ping_last, tag);
  endtask

  task automatic expect_bins(string stimulus, int beams_before, int firsts_before, int expected);
    if (beams_seen - beams_before != BEAMS * expected) begin
      fail($sformatf("%0d beams after %s, expected %0d", beams_seen - beams_before, stimulus, BEAMS * expected));
    end
    if (firsts_seen - firsts_before != expected) begin
      fail($sformatf("beam_first seen %0d times after %s, expected %0d", firsts_seen - firsts_before, stimulus,
                     expected));
    end
  endtask

  // CLOCK GATES
  // The cell of every clock_gate carries a bound monitor. Over an idle stretch
  // each gate must stay closed, and the list must name every monitored gate once.
  localparam int GATE_SETTLE_CYCLES = 64;
  localparam int GATE_IDLE_CYCLES = 256;

  function automatic void list_gates(ref string paths[$]);
    string lane_gates[4] = '{"u_gate", "u_preload_gate", "u_start_gate", "u_hold_gate"};
    paths.push_back("u_input.u_gate");
    paths.push_back("u_detector.u_gate");
    for (int lane = 0; lane < LANES; lane++)
      foreach (lane_gates[index])
        paths.push_back($sformatf("g_lane[%0d].u_lane.%s", lane, lane_gates[index]));
  endfunction

  task automatic check_gates_closed(string situation);
    string paths[$];

    repeat (GATE_SETTLE_CYCLES) next_edge();
    clock_gate_monitor_pkg::clear_counts();
    clock_gate_monitor_pkg::idle_window = 1'b1;
    repeat (GATE_IDLE_CYCLES) next_edge();
    clock_gate_monitor_pkg::idle_window = 1'b0;

    list_gates(paths);
    foreach (paths[index]) begin
      int found = clock_gate_monitor_pkg::gate_matches(paths[index]);
      if (found != 1) begin
        fail($sformatf("clock gate %s has %0d monitors, expected 1", paths[index], found));
      end
    end
    if (clock_gate_monitor_pkg::gate_names.size() != paths.size()) begin
      fail($sformatf("%0d clock gates monitored, %0d listed", clock_gate_monitor_pkg::gate_names.size(),
                     paths.size()));
    end
    foreach (clock_gate_monitor_pkg::gate_names[index]) begin
      if (clock_gate_monitor_pkg::open_cycles[index] != 0 || clock_gate_monitor_pkg::gated_edges[index] != 0) begin
        fail($sformatf("%s enabled in %0d cycles and clocked %0d times over %0d idle cycles %s",
                       clock_gate_monitor_pkg::gate_names[index], clock_gate_monitor_pkg::open_cycles[index],
                       clock_gate_monitor_pkg::gated_edges[index], GATE_IDLE_CYCLES, situation));
      end
    end
  endtask

  // TESTS
  task automatic request_after_reset();
    logic [7:0] value;

    // A write whose request reaches the partition in the second cycle after
    // rst_n rises falls in the release of its reset synchronizer, so it is
    // ignored and gets no completion.
    // The partition first runs out of reset, so that the synchronizer holds
    // ones when the reset under test is asserted.
    rst_n = 1'b0;
    repeat (16) next_edge();
    rst_n = 1'b1;
    repeat (20) next_edge();
    rst_n = 1'b0;
    repeat (16) next_edge();
    rst_n = 1'b1;
    next_edge();
    cfg_valid = 1'b1;
    cfg_write = 1'b1;
    cfg_addr  = 12'h800;
    cfg_wdata = 8'd5;
    next_edge();
    cfg_valid = 1'b0;
    repeat (30) begin
      if (cfg_ready) begin
        fail("a request in the reset release got a completion");
      end
      next_edge();
    end
    config_read(12'h800, value);
    if (value !== 8'd16) begin
      fail($sformatf("BEAM_SHIFT is %0d after an ignored write, expected the reset value 16", value));
    end
  endtask

  // A read whose completion is due at the edge on which the partition enters
  // reset must either complete with its data or not at all. The offsets walk
  // the reset entry across the completion edge.
  task automatic read_across_reset_entry();
    for (int offset = 0; offset < 4; offset++) begin
      config_write(12'h800, 8'd9);
      cfg_valid   = 1'b1;
      cfg_write   = 1'b0;
      cfg_addr    = 12'h800;
      for (int step = 0; step < 40; step++) begin
        if (step == offset) begin
          rst_n = 1'b0;
        end
        next_edge();
        cfg_valid = 1'b0;
        if (cfg_rvalid && cfg_rdata !== 8'd9) begin
          fail($sformatf("read caught by a reset completed with %02x, expected 09, offset %0d", cfg_rdata, offset));
        end
      end

      rst_n = 1'b1;
      repeat (8) next_edge();
    end
  endtask

  task automatic one_bin_pings(int bin_count);
    // Unit shading on set 0 and a single-tap kernel give a plain beam pattern.
    for (int element = 0; element < 64; element++) begin
      table_write(12'h000 + 12'(4 * element), {16'h4000, 16'h0000});
    end
    for (int tap = 0; tap < 159; tap++) begin
      table_write(12'h400 + 12'(4 * tap), (tap == 63) ? {16'h4000, 16'h0000} : 32'd0);
    end
    run = 1'b1;
    repeat (40) next_edge();

    for (int bin = 0; bin < bin_count; bin++) begin
      send_bin(1'b1, 1'b1, bin);
    end
    repeat (bin_count * BIN_CYCLES + 512) next_edge();
    check_gates_closed("with run high");
    run = 1'b0;

    expect_bins($sformatf("%0d single-bin pings", bin_count), 0, 0, bin_count);
  endtask

  // Samples that follow no smp_first must be dropped, after a reset and after
  // element 63 alike. Each wait covers three range-bin periods, so that a bin
  // wrongly made of such samples has left the lanes behind any bin before it.
  task automatic samples_without_first();
    int beams_before;
    int firsts_before;

    // Reset with run low, so that its rise loads the start register again
    rst_n = 1'b0;
    repeat (16) next_edge();
    rst_n = 1'b1;
    repeat (8) next_edge();
    run = 1'b1;
    repeat (40) next_edge();

    // Two bins' worth with no smp_first
    beams_before  = beams_seen;
    firsts_before = firsts_seen;
    send_elements(128, 1'b0, 1'b1, 1'b1, 7);
    repeat (3 * BIN_CYCLES + 256) next_edge();
    expect_bins("128 samples with no smp_first since reset", beams_before, firsts_before, 0);

    // Whole bin, then 64 samples past its element 63
    beams_before  = beams_seen;
    firsts_before = firsts_seen;
    send_bin(1'b1, 1'b0, 11);
    send_elements(64, 1'b0, 1'b0, 1'b1, 13);
    repeat (3 * BIN_CYCLES + 256) next_edge();
    expect_bins("a range bin and 64 samples past its element 63", beams_before, firsts_before, 1);

    // Proper bin after the dropped samples
    beams_before  = beams_seen;
    firsts_before = firsts_seen;
    send_bin(1'b0, 1'b1, 17);
    repeat (2 * BIN_CYCLES) next_edge();
    expect_bins("the range bin that follows the dropped samples", beams_before, firsts_before, 1);
    run = 1'b0;
    check_gates_closed("with run low");
  endtask

  // MAIN
  initial begin
    string test_name;
    test_name = "ports";
    void'($value$plusargs("test=%s", test_name));

    fork
      begin
        #5ms;
        $error("ERROR watchdog");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    request_after_reset();
    read_across_reset_entry();
    one_bin_pings(3);
    samples_without_first();

    $display("test %s: %0d beams, %0d failures in %0d cycles", test_name, beams_seen, failures, cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
