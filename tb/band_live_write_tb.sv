// Partition testbench for BEAM_SHIFT and DET_SHIFT writes and run rises while range bins are in the lanes.
module band_live_write_tb;
  import hengelo_bf_guard_ref_pkg::*;

  // SIZES
  localparam int GROUP_CYCLES = 64;
  localparam int STEPS = 8;                       // shift values a sweep cycles through
  localparam int ELEMENT_GAP = 4 * 24 / LANES;    // element samples at the nominal rate
  localparam int BURST_GAP = 4;                   // element samples of the first range bin
  localparam int REGISTER_DELAY = 2;              // cfg_valid to the register write
  localparam int SCALE_TO_PORT = 9;               // beam scale, detection and port stages of the latency budget
  localparam int NEW_BY = REGISTER_DELAY + SCALE_TO_PORT + 1;
  localparam int MESSAGES = 40;

  // CLOCK AND RESET
  real    clk_period = 6.666;
  logic   clk = 1'b0;
  logic   rst_n = 1'b0;
  longint cycle = 0;
  int     failures = 0;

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

  // DRIVE TASKS
  // Inputs change 1 ns after the rising edge, so the design samples them at the next one.
  task automatic next_edge();
    @(posedge clk);
    #1;
  endtask

  task automatic wait_until(longint target);
    while (cycle < target) begin
      next_edge();
    end
  endtask

  function automatic void fail(string message);
    if (failures < MESSAGES) begin
      $error("ERROR %s (cycle %0d)", message, cycle);
    end
    failures++;
  endfunction

  task automatic config_access(logic write, logic [11:0] address, logic [7:0] data, output logic [7:0] read_back);
    int waited = 0;
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr  = address;
    cfg_wdata = data;
    next_edge();
    cfg_valid = 1'b0;
    while (!(write ? cfg_ready : cfg_rvalid) && waited < 4 * 6144) begin
      next_edge();
      waited++;
    end
    read_back = cfg_rdata;
    if (!(write ? cfg_ready : cfg_rvalid)) begin
      fail($sformatf("access to %03x got no completion", address));
    end
  endtask

  task automatic table_write(logic [11:0] word_address, logic [31:0] word);
    logic [7:0] ignored;
    for (int index = 0; index < 4; index++) begin
      config_access(1'b1, word_address + 12'(index), word[8*index +: 8], ignored);
    end
  endtask

  // SWEEP SETTINGS
  // One register is written while the other stays fixed. Each value in the list is
  // followed by the next, the last by the first, and old and new values are far
  // enough apart that most beams tell them apart.
  string       test_name = "det_shift";
  logic [11:0] sweep_address = 12'h804;
  int          fixed_shift = 19;
  int          steps[STEPS] = '{31, 4, 12, 1, 31, 0, 8, 3};

  // REFERENCE
  // Every range bin is modelled under each value of the sweep, as expected_beams
  // [(bin * STEPS + step) * BEAMS + beam].
  band_model   model;
  logic [15:0] expected_beams[$];
  int          bins_sent = 0;
  int          differing[STEPS];      // beams whose value changes with the write to step s

  function automatic void set_shift(int step);
    if (sweep_address == 12'h804) begin
      model.beam_shift = fixed_shift;
      model.det_shift = steps[step];
    end else begin
      model.beam_shift = steps[step];
      model.det_shift = fixed_shift;
    end
  endfunction

  function automatic logic [31:0] random_word(int magnitude);
    int real_part = $urandom_range(2 * magnitude, 0) - magnitude;
    int imag_part = $urandom_range(2 * magnitude, 0) - magnitude;
    return {16'(real_part), 16'(imag_part)};
  endfunction

  task automatic load_tables();
    for (int element = 0; element < ELEMENTS; element++) begin
      model.shading[0][element] = random_word(16000);
      table_write(12'(4 * element), model.shading[0][element]);
    end
    for (int tap = 0; tap < TAPS; tap++) begin
      model.kernel[tap] = random_word(2000);
      table_write(12'h400 + 12'(4 * tap), model.kernel[tap]);
    end
    if (sweep_address == 12'h804) begin
      table_write(12'h800, 32'(fixed_shift));
    end else begin
      table_write(12'h804, 32'(fixed_shift));
    end
    table_write(sweep_address, 32'(steps[0]));
  endtask

  function automatic void model_bin(logic [31:0] words[ELEMENTS]);
    foreach (words[element]) begin
      model.take_element(element, words[element], 0);
    end
    for (int step = 0; step < STEPS; step++) begin
      set_shift(step);
      model.form_beams();
      foreach (model.values[beam]) begin
        expected_beams.push_back(model.values[beam]);
      end
    end
    for (int step = 0; step < STEPS; step++) begin
      int old_base = (bins_sent * STEPS + (step + STEPS - 1) % STEPS) * BEAMS;
      int new_base = (bins_sent * STEPS + step) * BEAMS;
      for (int beam = 0; beam < BEAMS; beam++) begin
        differing[step] += int'(expected_beams[old_base + beam] != expected_beams[new_base + beam]);
      end
    end
  endfunction

  // SAMPLE DRIVER
  // The first range bin goes in a burst and the rest at the nominal rate, so one
  // range bin always waits behind the lanes and they never idle.
  bit writes_done = 1'b0;

  // Element e goes in cycle due + e * gap, and due is left one gap after the last.
  task automatic send_bin(ref longint due, input int gap);
    logic [31:0] words[ELEMENTS];
    foreach (words[element]) begin
      words[element] = random_word(8000);
    end
    for (int element = 0; element < ELEMENTS; element++) begin
      wait_until(due);
      smp_valid      = 1'b1;
      smp_first      = element == 0;
      smp_ping_first = bins_sent == 0;
      smp_ping_last  = 1'b0;
      smp_set        = 1'b0;
      smp_data       = words[element];
      next_edge();
      smp_valid = 1'b0;
      smp_first = 1'b0;
      due += gap;
    end
    model_bin(words);
    bins_sent++;
  endtask

  task automatic stream();
    longint due = cycle + 1;
    while (!writes_done) begin
      send_bin(due, (bins_sent == 0) ? BURST_GAP : ELEMENT_GAP);
    end
  endtask

  // WRITES
  // write_cycles holds the cfg_valid cycle of every sweep write. Write w moves the
  // register from steps[w % STEPS] to steps[(w + 1) % STEPS].
  longint write_cycles[$];
  int     bursts = 0;                // beam bursts seen at the port
  longint burst_cycle = -1;          // start of the latest one
  int     phase_write = -1;          // write waiting for the next beam burst
  bit     covered[STEPS][GROUP_CYCLES];

  // Each write goes offset cycles after the start of a beam burst, so cfg_valid
  // lands 64 - offset cycles before the next one. Offsets 1 to 64 cover every
  // cycle of the group period, for every step of the sequence.
  task automatic sweep();
    logic [7:0] ignored;
    bit         found;
    longint     window_end = 0;
    for (int offset = 1; offset <= GROUP_CYCLES; offset++) begin
      for (int step = 1; step <= STEPS; step++) begin
        next_burst(window_end, found);
        if (!found) begin
          fail("no beam burst to aim a write at");
          writes_done = 1'b1;
          return;
        end
        wait_until(burst_cycle + offset);
        write_cycles.push_back(cycle);
        phase_write = write_cycles.size() - 1;
        config_access(1'b1, sweep_address, 8'(steps[step % STEPS]), ignored);
        window_end = write_cycles[phase_write] + NEW_BY;
      end
    end
    writes_done = 1'b1;
  endtask

  task automatic next_burst(longint window_end, output bit found);
    int seen = bursts;
    int waited = 0;
    found = 1'b0;
    while (!found && waited < 8 * 6144) begin
      next_edge();
      waited++;
      found = bursts != seen && burst_cycle > window_end;
    end
  endtask

  // BEAM MONITOR
  // A beam that leaves within a cycle of cfg_valid cannot see the write, and one
  // that leaves NEW_BY cycles or more after it must. Between the two it may carry
  // either value, but once a beam has shown the new value no later beam may show
  // the old one.
  int          beams_seen = 0;
  int          idle_gaps = 0;        // bursts more than a group period apart
  bit          last_valid = 1'b0;
  int          write_seen = -1;      // latest write a beam could see
  int          switched = -1;        // latest write whose new value has left
  int          old_in_window = 0;
  int          new_in_window = 0;
  int          latest_old = -1;      // cycles from cfg_valid
  int          earliest_new = -1;
  int          mismatches = 0;
  longint      first_beams[$];       // beam_first cycle of each range bin
  int          position;
  int          bin;
  int          lead;

  function automatic void check_beam();
    int          old_step = 0;
    int          new_step = 0;
    int          since = 0;
    logic [15:0] old_value;
    logic [15:0] new_value;
    bit          is_old;
    bit          is_new;

    while (write_seen + 1 < write_cycles.size() && write_cycles[write_seen + 1] + 1 < cycle) begin
      write_seen++;
    end
    if (write_seen >= 0) begin
      old_step = write_seen % STEPS;
      new_step = (write_seen + 1) % STEPS;
      since = int'(cycle - write_cycles[write_seen]);
    end
    if ((bin * STEPS + STEPS) * BEAMS > expected_beams.size()) begin
      fail($sformatf("beam %0d of range bin %0d, which was never sent whole", position, bin));
      return;
    end
    old_value = expected_beams[(bin * STEPS + old_step) * BEAMS + position];
    new_value = expected_beams[(bin * STEPS + new_step) * BEAMS + position];
    is_old = beam_data === old_value;
    is_new = beam_data === new_value;

    if (write_seen < 0 || since >= NEW_BY) begin
      if (!is_new) begin
        mismatches++;
        fail($sformatf("beam %0d of range bin %0d is %04x, expected %04x with the shift at %0d", position, bin,
                       beam_data, new_value, steps[new_step]));
      end
      return;
    end

    if (!is_old && !is_new) begin
      mismatches++;
      fail($sformatf("beam %0d of range bin %0d is %04x %0d cycles after %0d was written over %0d, not %04x or %04x",
                     position, bin, beam_data, since, steps[new_step], steps[old_step], old_value, new_value));
    end else if (is_old && !is_new) begin
      old_in_window++;
      if (since > latest_old) begin
        latest_old = since;
      end
      if (switched == write_seen) begin
        mismatches++;
        fail($sformatf("beam %0d of range bin %0d has the old shift %0d after an earlier beam had the new %0d",
                       position, bin, steps[old_step], steps[new_step]));
      end
    end else if (is_new && !is_old) begin
      new_in_window++;
      if (earliest_new < 0 || since < earliest_new) begin
        earliest_new = since;
      end
      switched = write_seen;
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n && beam_valid) begin
      position = beams_seen % BEAMS;
      bin = beams_seen / BEAMS;
      if (!last_valid) begin
        if (burst_cycle >= 0 && cycle - burst_cycle > GROUP_CYCLES) begin
          idle_gaps++;
        end
        burst_cycle = cycle;
        bursts++;
        if (phase_write >= 0) begin
          lead = int'(cycle - write_cycles[phase_write]);
          if (lead < GROUP_CYCLES) begin
            covered[phase_write % STEPS][lead] = 1'b1;
          end
          phase_write = -1;
        end
      end
      if (position == 0) begin
        first_beams.push_back(cycle);
      end
      if (beam_first !== (position == 0)) begin
        fail($sformatf("beam_first is %b with beam %0d of range bin %0d", beam_first, position, bin));
      end
      check_beam();
      beams_seen++;
    end
    last_valid = rst_n && beam_valid;
  end

  // TEST
  task automatic live_writes();
    logic [7:0] read_back;
    int         missing = 0;
    int         waited = 0;

    run = 1'b1;
    repeat (16) next_edge();
    fork
      stream();
      sweep();
    join
    while (beams_seen < bins_sent * BEAMS && waited < 4 * 6144) begin
      next_edge();
      waited++;
    end
    repeat (64) next_edge();
    if (beams_seen != bins_sent * BEAMS) begin
      fail($sformatf("%0d beams left for %0d range bins sent", beams_seen, bins_sent));
    end

    config_access(1'b0, sweep_address, 8'd0, read_back);
    if (read_back !== 8'(steps[write_cycles.size() % STEPS])) begin
      fail($sformatf("the register reads %0d after the sweep, expected %0d", read_back,
                     steps[write_cycles.size() % STEPS]));
    end

    // every step at every cycle of the group period
    for (int step = 0; step < STEPS; step++) begin
      for (int phase = 0; phase < GROUP_CYCLES; phase++) begin
        if (!covered[step][phase]) begin
          missing++;
          if (missing <= 4) begin
            fail($sformatf("no write of %0d over %0d landed %0d cycles before a beam burst", steps[(step + 1) % STEPS],
                           steps[step], phase));
          end
        end
      end
      if (differing[(step + 1) % STEPS] == 0) begin
        fail($sformatf("no beam tells %0d from %0d", steps[step], steps[(step + 1) % STEPS]));
      end
    end
    if (missing > 0 || idle_gaps > 0) begin
      fail($sformatf("%0d write phases not reached, the lanes idled %0d times", missing, idle_gaps));
    end
    if (old_in_window == 0 || new_in_window == 0) begin
      fail($sformatf("beams near a write showed the old value %0d times and the new %0d times", old_in_window,
                     new_in_window));
    end
  endtask

  // RUN RISES
  // run rises a second time while the kernel start register may still be loading
  // after the first, with a complete range bin waiting for the load. The kernel
  // table stays as it is, so every range bin must give exact beams whatever the
  // timing. Each trial also keeps when its range bin started, which shows at the
  // ports whether the second rise hit the load.
  localparam int TAKE_TO_BEAM = 75;              // lanes taking a range bin to its beam_first
  localparam int BIN_CYCLES = 64 * BEAMS / LANES;

  task automatic wait_for_beams();
    int waited = 0;
    while (beams_seen < bins_sent * BEAMS && waited < 4 * 6144) begin
      next_edge();
      waited++;
    end
    repeat (16) next_edge();
  endtask

  task automatic pulse_run();
    run = 1'b1;
    next_edge();
    run = 1'b0;
  endtask

  // Lanes idle. The last element goes 3 cycles before the first rise, so the range
  // bin is queued during the load and waits only for it. The second rise comes
  // offset cycles after the first, and delay counts from the first to the start.
  task automatic rise_twice_idle(int offset, output longint delay);
    longint due;
    longint first_rise;
    int     first_bin = bins_sent;

    run = 1'b0;
    next_edge();
    due = cycle + 1;
    send_bin(due, BURST_GAP);
    wait_until(due - BURST_GAP + 3);
    first_rise = cycle;
    pulse_run();
    wait_until(first_rise + offset);
    run = 1'b1;
    wait_for_beams();
    delay = first_beams.size() > first_bin ? first_beams[first_bin] - TAKE_TO_BEAM - first_rise : -1;
  endtask

  // Lanes busy. Range bin X is in the lanes and Y waits behind it. run rises once
  // while X runs and again offset cycles from the first cycle after X, when the
  // load can begin. delay is how much later Y starts than straight after X.
  task automatic rise_twice_busy(int offset, output longint delay);
    longint due = cycle + 1;
    longint lanes_free;
    int     first_bin = bins_sent;

    run = 1'b0;
    send_bin(due, BURST_GAP);
    send_bin(due, BURST_GAP);
    if (first_beams.size() <= first_bin) begin
      fail($sformatf("range bin %0d gave no beam_first before its successor was sent", first_bin));
      delay = -1;
      return;
    end
    lanes_free = first_beams[first_bin] - TAKE_TO_BEAM + BIN_CYCLES;
    pulse_run();
    wait_until(lanes_free + offset);
    run = 1'b1;
    wait_for_beams();
    delay = -1;
    if (first_beams.size() > first_bin + 1) begin
      delay = first_beams[first_bin + 1] - first_beams[first_bin] - BIN_CYCLES;
    end
  endtask

  // Some offset in the sweep must delay the range bin more than the rest, and the
  // offsets at the ends of the sweep must not, or it missed or did not cross the load.
  function automatic void check_window(string lanes, int offsets[$], longint delays[$], bit check_start);
    longint shortest = delays[0];
    int     longer = 0;
    bit     crossed;
    string  listing = "";

    foreach (delays[index]) begin
      if (delays[index] < shortest) begin
        shortest = delays[index];
      end
      listing = {listing, $sformatf(" %0d:%0d", offsets[index], delays[index])};
    end
    foreach (delays[index]) begin
      longer += int'(delays[index] > shortest);
    end
    $display("%s lanes, second rise offset:start delay%s", lanes, listing);
    crossed = shortest >= 0 && longer > 0 && delays[delays.size() - 1] == shortest;
    if (!crossed || (check_start && delays[0] != shortest)) begin
      fail($sformatf("the second rise did not sweep across the load with %s lanes (offset:delay%s)", lanes, listing));
    end
  endfunction

  task automatic run_twice();
    int     idle_offsets[$];
    int     busy_offsets[$];
    longint idle_delays[$];
    longint busy_delays[$];
    longint delay;
    int     at_limit = 0;

    run = 1'b1;
    repeat (16) next_edge();
    for (int offset = 2; offset <= 12; offset++) begin
      rise_twice_idle(offset, delay);
      idle_offsets.push_back(offset);
      idle_delays.push_back(delay);
    end
    for (int offset = -6; offset <= 8; offset++) begin
      rise_twice_busy(offset, delay);
      busy_offsets.push_back(offset);
      busy_delays.push_back(delay);
    end
    repeat (64) next_edge();
    if (beams_seen != bins_sent * BEAMS) begin
      fail($sformatf("%0d beams left for %0d range bins sent", beams_seen, bins_sent));
    end
    check_window("idle", idle_offsets, idle_delays, 1'b0);
    check_window("busy", busy_offsets, busy_delays, 1'b1);

    // A beam at 0 or full scale hides a wrong kernel word.
    for (int sent = 0; sent < bins_sent; sent++) begin
      for (int beam = 0; beam < BEAMS; beam++) begin
        logic [15:0] value = expected_beams[sent * STEPS * BEAMS + beam];
        at_limit += int'(value == 16'h0000 || value == 16'hffff);
      end
    end
    $display("%0d of %0d beams at 0 or full scale", at_limit, bins_sent * BEAMS);
    if (at_limit * 10 > bins_sent * BEAMS) begin
      fail($sformatf("%0d of %0d beams at 0 or full scale", at_limit, bins_sent * BEAMS));
    end
  endtask

  // MAIN
  int seed = 1;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model = new();

    fork
      begin
        #5ms;
        $error("ERROR watchdog");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    repeat (16) next_edge();
    rst_n = 1'b1;
    repeat (8) next_edge();

    if (test_name == "det_shift") begin
      load_tables();
      live_writes();
    end else if (test_name == "run_twice") begin
      fixed_shift = 12;                  // keeps most beams off 0 and full scale
      steps = '{default: 12};
      load_tables();
      run_twice();
    end else if (test_name == "beam_shift") begin
      sweep_address = 12'h800;
      fixed_shift = 8;
      steps = '{31, 17, 23, 12, 20, 15, 26, 18};
      load_tables();
      live_writes();
    end else begin
      fail($sformatf("unknown test %s", test_name));
    end

    $display("test %s: %0d range bins, %0d writes, %0d beam mismatches", test_name, bins_sent, write_cycles.size(),
             mismatches);
    if (write_cycles.size() > 0) begin
      for (int step = 0; step < STEPS; step++) begin
        $display("write of %0d over %0d: %0d beams tell the values apart", steps[(step + 1) % STEPS], steps[step],
                 differing[(step + 1) % STEPS]);
      end
    end
    $display("near a write: old value %0d times, latest %0d cycles after cfg_valid, new value %0d times, earliest %0d",
             old_in_window, latest_old, new_in_window, earliest_new);
    $display("%0d failures in %0d cycles", failures, cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
