// Partition testbench for the sample rate rule with RUN set again over busy lanes.
module rate_rule_tb;
  import hengelo_bf_guard_ref_pkg::*;

  // SIZES
  localparam int GROUP_CYCLES = 64;
  localparam int SLOTS = 4;           // range bins the element buffer holds
  localparam int PING_BINS = 4;
  localparam int RISES = 5;           // RUN set again as early as the rule allows
  localparam int ROUND_BINS = 5;      // range bins sent after each rise
  localparam int MESSAGES = 40;       // failures printed in full
  localparam int ELEMENT_DELAY = 6;       // element at the ports to its buffer write
  localparam int FIRST_BEAM_DELAY = 75;   // lanes take a range bin to its beam 0 at the ports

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

  // LANE TIMING
  // Measured on the first range bin, from its beam bursts, since the bench
  // cannot read LANES from the design.
  int lanes = 0;
  int bin_cycles = 0;   // 6,144/LANES
  int interval = 0;     // T = 24/LANES

  function automatic longint later(longint first, longint second);
    return (first > second) ? first : second;
  endfunction

  // DRIVE TASKS
  // Inputs change 1 ns after the rising edge, so the design samples them at the next one.
  task automatic next_edge();
    @(posedge clk);
    #1;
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

  // REFERENCE
  band_model   model;
  logic [15:0] expected_beams[$];
  logic [1:0]  expected_marks[$];
  longint      first_element_cycle[$];   // by kept range bin, counted over the whole test
  longint      first_beam_cycle[$];
  longint      last_beam_cycle[$];
  int          bins_sent = 0;
  int          bins_kept = 0;
  int          full_scale = 0;          // reference beams at 16'hffff

  function automatic logic [31:0] random_word(int magnitude);
    int real_part = $urandom_range(2 * magnitude, 0) - magnitude;
    int imag_part = $urandom_range(2 * magnitude, 0) - magnitude;
    return {16'(real_part), 16'(imag_part)};
  endfunction

  task automatic load_tables();
    int beam_shift = 13;
    int det_shift = 12;
    void'($value$plusargs("beam_shift=%d", beam_shift));
    void'($value$plusargs("det_shift=%d", det_shift));

    for (int set = 0; set < 2; set++) begin
      for (int element = 0; element < ELEMENTS; element++) begin
        model.shading[set][element] = random_word(16000);
        table_write(12'(256 * set + 4 * element), model.shading[set][element]);
      end
    end
    for (int tap = 0; tap < TAPS; tap++) begin
      model.kernel[tap] = random_word(2000);
      table_write(12'h400 + 12'(4 * tap), model.kernel[tap]);
    end
    model.beam_shift = beam_shift;
    model.det_shift = det_shift;
    table_write(12'h800, 32'(beam_shift));
    table_write(12'h804, 32'(det_shift));
  endtask

  // BEAM MONITOR
  // Beams are compared in order with the reference. The first range bin gives
  // the lane count, and from then on every burst is LANES beams on consecutive
  // cycles, one burst per group.
  int     beams_seen = 0;
  int     bins_out = 0;
  int     mismatches = 0;
  logic [1:0] beam_marks = 2'b00;
  longint last_beam = -1;
  longint burst_start = -1;
  int     position;
  logic [15:0] expected;

  always @(posedge clk) begin
    if (rst_n && beam_valid) begin
      position = beams_seen % BEAMS;

      if (lanes == 0 && beams_seen > 0 && cycle != last_beam + 1) begin
        lanes = beams_seen;
      end
      if (lanes > 0 && position % lanes != 0 && cycle != last_beam + 1) begin
        fail($sformatf("beam %0d of range bin %0d came %0d cycles after the one before, inside a burst", position,
                       bins_out, cycle - last_beam));
      end
      if (lanes > 0 && position % lanes == 0 && position != 0 && cycle != burst_start + GROUP_CYCLES) begin
        fail($sformatf("beam burst at beam %0d of range bin %0d came %0d cycles after the one before", position,
                       bins_out, cycle - burst_start));
      end
      if (lanes == 0 ? position == 0 : position % lanes == 0) begin
        burst_start = cycle;
      end
      last_beam = cycle;

      if (beam_first !== (position == 0)) begin
        fail($sformatf("beam_first is %b with beam %0d of range bin %0d", beam_first, position, bins_out));
      end
      if (position == 0) begin
        first_beam_cycle.push_back(cycle);
        if (expected_marks.size() == 0) begin
          fail("beam 0 of a range bin that was never sent whole");
          beam_marks = 2'bxx;
        end else begin
          beam_marks = expected_marks.pop_front();
        end
      end
      if ({beam_ping_first, beam_ping_last} !== beam_marks) begin
        fail($sformatf("ping marks %b%b with beam %0d of range bin %0d, expected %b", beam_ping_first, beam_ping_last,
                       position, bins_out, beam_marks));
      end
      if (expected_beams.size() > 0) begin
        expected = expected_beams.pop_front();
        if (beam_data !== expected) begin
          mismatches++;
          fail($sformatf("beam %0d of range bin %0d is %04x, expected %04x", position, bins_out, beam_data, expected));
        end
      end

      if (position == BEAMS - 1) begin
        last_beam_cycle.push_back(cycle);
        bins_out++;
      end
      beams_seen++;
    end
    if (rst_n && !beam_valid && beam_first !== 1'b0) begin
      fail("beam_first high without beam_valid");
    end
  end

  // RATE RULE MONITOR
  // Judges the stream of the top's samples that the partition's element
  // stream stands for, with the interface specification's rate rule, apart
  // from the driver below. Events before the lane count is known wait in a
  // queue and are judged once it is.
  typedef enum {RISE, CLEAR, SAMPLE} event_kind_t;

  bit          rule_broken = 1'b0;   // the stream breaks the rate rule on purpose
  event_kind_t pending_kinds[$];
  longint      pending_cycles[$];
  int          pending_left[$];
  longint      rule_clear = -1;       // first cycle with RUN low
  bit          rule_busy = 1'b0;      // RUN rose while range bins were still to leave
  longint      rule_first = 0;        // t(0)
  longint      rule_schedule = 0;     // e(i) of the next sample
  int          rule_samples = 0;
  longint      least_credit = 0;      // since the rise, outside the nominal range bins
  int          busy_in_a_row = 0;
  int          busy_most_in_a_row = 0;
  int          idle_bursts = 0;
  longint      rise_cycles[$];
  int          rise_bins[$];          // range bins sent whole before each rise

  // left is the number of range bins sent whole that have not all left the lanes
  function automatic void rule_event(event_kind_t kind, longint at, int left);
    if (interval == 0) begin
      pending_kinds.push_back(kind);
      pending_cycles.push_back(at);
      pending_left.push_back(left);
      return;
    end
    case (kind)
      RISE:   rule_on_rise(at, left);
      CLEAR:  rule_clear = at;
      SAMPLE: rule_on_sample(at);
      default: ;
    endcase
  endfunction

  function automatic void rule_on_rise(longint at, int left);
    longint gap = (rule_clear < 0) ? -1 : at - rule_clear;
    rule_busy = left > 0;
    rule_samples = 0;
    least_credit = 256 * interval;
    if (gap >= 0 && gap < 2 * bin_cycles) begin
      if (rule_broken) begin
        $display("RUN set again %0d cycles after it was cleared, %0d inside the rate rule", gap, 2 * bin_cycles - gap);
      end else begin
        fail($sformatf("RUN set again %0d cycles after it was cleared, the rate rule asks for %0d", gap,
                       2 * bin_cycles));
      end
    end
    if (rule_busy && gap == 2 * bin_cycles) begin
      busy_in_a_row++;
    end else begin
      busy_in_a_row = 0;
    end
    if (busy_in_a_row > busy_most_in_a_row) begin
      busy_most_in_a_row = busy_in_a_row;
    end
    $display("RUN set at cycle %0d, %0d cycles after it was cleared, %0d range bins still to leave", at, gap, left);
  endfunction

  function automatic void rule_on_sample(longint at);
    longint credit;
    bit nominal = rule_busy && rule_samples < 2 * BIN_SAMPLES;
    if (rule_samples == 0) begin
      rule_first = at;
      rule_schedule = at;
    end
    credit = at - (rule_schedule - 256 * interval);
    if (credit < 0) begin
      fail($sformatf("sample %0d after RUN was set came at cycle %0d, %0d cycles before the rate rule allows",
                     rule_samples, at, -credit));
    end
    if (nominal && at < rule_first + interval * rule_samples) begin
      fail($sformatf("sample %0d after RUN was set over busy lanes came at cycle %0d, before the nominal %0d",
                     rule_samples, at, rule_first + interval * rule_samples));
    end
    if (!nominal && credit < least_credit) begin
      least_credit = credit;
    end
    rule_schedule = later(rule_schedule, at) + interval;
    rule_samples++;
  endfunction

  function automatic void rule_catch_up();
    while (pending_kinds.size() > 0) begin
      event_kind_t kind = pending_kinds.pop_front();
      longint at = pending_cycles.pop_front();
      rule_event(kind, at, pending_left.pop_front());
    end
  endfunction

  // GUARD MONITOR
  // A kept range bin holds its element-buffer slot from its completion until
  // the lanes issue its last read. Seen from the ports, the slot is free for an
  // element 0 from slot_free cycles after the range bin's beam 0 has left, and
  // an element 0 that finds four slots held is dropped with its whole range bin.
  int     bins_released = 0;
  int     bins_dropped = 0;
  bit     carried_first = 1'b0;     // ping-first mark of a dropped range bin
  longint least_drop_lead = 64'sh7fff_ffff_ffff_ffff;

  function automatic int slot_free();
    return bin_cycles + 1 - ELEMENT_DELAY - FIRST_BEAM_DELAY;
  endfunction

  function automatic bit drop_due(longint at);
    longint lead;
    while (bins_released < first_beam_cycle.size() && first_beam_cycle[bins_released] + slot_free() <= at) begin
      bins_released++;
    end
    if (bins_kept - bins_released < SLOTS) begin
      return 1'b0;
    end

    if (bins_released < first_beam_cycle.size()) begin
      lead = first_beam_cycle[bins_released] + slot_free() - at;
      $display("range bin %0d dropped at cycle %0d, %0d cycles before the oldest of %0d held slots is free", bins_sent,
               at, lead, bins_kept - bins_released);
    end else begin
      lead = slot_free();
      $display("range bin %0d dropped at cycle %0d, %0d slots held, the oldest before its beam 0", bins_sent, at,
               bins_kept - bins_released);
    end
    if (lead < least_drop_lead) begin
      least_drop_lead = lead;
    end
    return 1'b1;
  endfunction

  // SAMPLE DRIVER
  // The bench keeps the cycle of every top sample that an element stands for.
  // Element n of a range bin reaches the partition in the cycle of band 3 of
  // element n, and run and the samples pass the same two registers of the
  // distributor, so the top's cycle numbers hold at the partition's ports.
  typedef enum {BURST, NOMINAL, LIMIT} pace_t;

  longint last_sample = -1;
  longint drive_first = 0;        // t(0) of the run, for the driver
  longint drive_due = 0;          // e(i) of the next sample, for the driver
  int     drive_samples = 0;
  bit     drive_nominal = 1'b0;   // first two range bins at the nominal pace
  longint clear_cycle = -1;
  bit     ping_open = 1'b0;
  int     ping_bin = 0;
  logic   ping_set = 1'b1;

  task automatic advance_to(longint target);
    while (cycle < target) begin
      next_edge();
      smp_valid = 1'b0;
      smp_first = 1'b0;
    end
  endtask

  task automatic set_run(longint at);
    advance_to(at);
    run = 1'b1;
    drive_samples = 0;
    drive_nominal = clear_cycle >= 0 && at - clear_cycle < 4 * bin_cycles;
    rise_cycles.push_back(at);
    rise_bins.push_back(bins_kept);
    rule_event(RISE, at, bins_kept - bins_out);
  endtask

  task automatic clear_run();
    advance_to(last_sample + 1);
    run = 1'b0;
    clear_cycle = cycle;
    ping_open = 1'b0;
    rule_event(CLEAR, cycle, bins_kept - bins_out);
  endtask

  task automatic send_bins(int count, pace_t pace);
    for (int bin = 0; bin < count; bin++) begin
      logic [31:0] words[ELEMENTS];
      logic [1:0]  marks;
      bit          dropped = 1'b0;

      if (!ping_open) begin
        ping_open = 1'b1;
        ping_bin = 0;
        ping_set = !ping_set;
      end
      marks = {ping_bin == 0, ping_bin == PING_BINS - 1};
      foreach (words[element]) begin
        words[element] = random_word(8000);
      end

      for (int index = 0; index < BIN_SAMPLES; index++) begin
        longint earliest = later(cycle, last_sample + 1);
        if (drive_samples > 0) begin
          if (pace == NOMINAL) begin
            earliest = later(earliest, last_sample + interval);
          end
          if (pace != BURST) begin
            earliest = later(earliest, drive_due - 256 * interval);
          end
          if (drive_nominal && drive_samples < 2 * BIN_SAMPLES) begin
            earliest = later(earliest, drive_first + interval * drive_samples);
          end
        end
        advance_to(earliest);

        if (drive_samples == 0) begin
          drive_first = cycle;
          drive_due = cycle;
        end
        drive_due = later(drive_due, cycle) + interval;
        drive_samples++;
        last_sample = cycle;
        rule_event(SAMPLE, cycle, bins_kept - bins_out);

        if (index % BANDS == BANDS - 1) begin
          int element = index / BANDS;
          smp_valid      = 1'b1;
          smp_first      = element == 0;
          smp_ping_first = marks[1];
          smp_ping_last  = marks[0];
          smp_set        = ping_set;
          smp_data       = words[element];
          if (element == 0) begin
            dropped = drop_due(cycle);
            if (!dropped) begin
              first_element_cycle.push_back(cycle);
            end
          end
        end
      end

      // A dropped range bin gives no beams and loses its ping-last mark.
      if (dropped) begin
        bins_dropped++;
        carried_first |= marks[1];
      end else begin
        foreach (words[element]) begin
          model.take_element(element, words[element], int'(ping_set));
        end
        model.form_beams();
        foreach (model.values[beam]) begin
          expected_beams.push_back(model.values[beam]);
          full_scale += int'(model.values[beam] == 16'hffff);
        end
        expected_marks.push_back({marks[1] | carried_first, marks[0]});
        carried_first = 1'b0;
        bins_kept++;
      end
      bins_sent++;
      ping_bin++;
      if (ping_bin == PING_BINS) begin
        ping_open = 1'b0;
      end
    end
  endtask

  task automatic wait_for_beams(string stage, int limit);
    int waited = 0;
    while (bins_out < bins_kept && waited < limit) begin
      next_edge();
      waited++;
    end
    if (bins_out < bins_kept) begin
      fail($sformatf("%0d of %0d kept range bins left the lanes %s", bins_out, bins_kept, stage));
    end
  endtask

  // TEST
  int   rise_early = 0;
  logic dropped_read = 1'bx;

  task automatic check_limit_reached(string stage);
    if (least_credit != 0) begin
      fail($sformatf("the stream kept %0d cycles of credit %s, so it never reached the rate rule", least_credit,
                     stage));
    end
  endtask

  task automatic rate_rule();
    logic [7:0] flags;
    logic [7:0] ignored;
    longint     gap;
    longint     rise;

    // First range bin, with RUN set over idle lanes, gives the lane count
    set_run(cycle + 1);
    send_bins(1, BURST);
    clear_run();
    while (lanes == 0 && cycle < clear_cycle + 4 * 6144) begin
      next_edge();
    end
    if (lanes == 0 || BEAMS % lanes != 0 || 24 % lanes != 0) begin
      fail($sformatf("no lane count from the first range bin (%0d)", lanes));
      return;
    end
    bin_cycles = GROUP_CYCLES * BEAMS / lanes;
    interval = 24 / lanes;
    rule_catch_up();
    $display("LANES %0d from the beam bursts: range bin %0d cycles, sample interval %0d", lanes, bin_cycles,
             interval);

    // One range bin at the nominal rate, a long pause, then range bins as fast as the rule allows
    set_run(clear_cycle + 4 * bin_cycles);
    send_bins(1, NOMINAL);
    advance_to(cycle + 5 * bin_cycles / 2);
    send_bins(ROUND_BINS, LIMIT);
    check_limit_reached("in the burst after the pause");

    // RUN cleared after the last sample and set again as early as the rule allows
    gap = later(1, 2 * bin_cycles - rise_early);
    for (int round = 0; round < RISES; round++) begin
      clear_run();
      set_run(clear_cycle + gap);
      send_bins(ROUND_BINS, LIMIT);
      check_limit_reached($sformatf("after rise %0d over busy lanes", round + 1));
    end

    // The lanes must be idle 4 * 6,144/LANES cycles after a clear, and a burst may start there
    clear_run();
    rise = clear_cycle + 4 * bin_cycles;
    set_run(rise);
    if (bins_out != bins_kept) begin
      fail($sformatf("%0d range bins still in the partition %0d cycles after RUN was cleared",
                     bins_kept - bins_out, 4 * bin_cycles));
    end
    send_bins(ROUND_BINS, LIMIT);
    check_limit_reached("in the burst after the lanes went idle");
    if (rule_first == rise && least_credit == 0) begin
      idle_bursts++;
    end

    clear_run();
    wait_for_beams("at the end", 6 * bin_cycles);
    repeat (64) next_edge();

    config_access(1'b0, 12'h808, 8'd0, flags);
    if (flags[0] !== model.overflow) begin
      fail($sformatf("OVERFLOW reads %b, the reference gives %b", flags[0], model.overflow));
    end
    if (flags[1] !== (bins_dropped > 0)) begin
      fail($sformatf("DROPPED reads %b after %0d dropped range bins", flags[1], bins_dropped));
    end
    dropped_read = flags[1];

    // DROPPED cleared alone
    config_access(1'b1, 12'h808, 8'h02, ignored);
    config_access(1'b0, 12'h808, 8'd0, flags);
    if (flags[1] !== 1'b0) begin
      fail($sformatf("DROPPED reads %b after a write of 1", flags[1]));
    end
    if (flags[0] !== model.overflow) begin
      fail($sformatf("OVERFLOW reads %b after DROPPED was cleared, the reference gives %b", flags[0], model.overflow));
    end
  endtask

  // ELEMENT BUFFER SLOTS
  // Every kept range bin is sent whole, so kept range bin r+4 writes the slot
  // of kept range bin r. Its element 0 enters the partition six cycles before
  // it is written, and the lanes read the slot for the last time before the
  // last beam of range bin r leaves. A stream within the rule keeps element 0
  // after that beam. The guard frees the slot 18 cycles before it, so a stream
  // that breaks the rule is checked against the guard's release instead.
  longint least_margin = 0;
  longint least_release_margin = 0;

  task automatic check_slots();
    least_margin = 64'sh7fff_ffff_ffff_ffff;
    least_release_margin = 64'sh7fff_ffff_ffff_ffff;
    for (int bin = 0; bin + SLOTS < first_element_cycle.size() && bin < last_beam_cycle.size(); bin++) begin
      longint margin = first_element_cycle[bin + SLOTS] - last_beam_cycle[bin];
      longint release_margin = first_element_cycle[bin + SLOTS] - (first_beam_cycle[bin] + slot_free());
      if (margin < least_margin) begin
        least_margin = margin;
      end
      if (release_margin < least_release_margin) begin
        least_release_margin = release_margin;
      end
      if (!rule_broken && margin <= 0) begin
        fail($sformatf("element 0 of kept range bin %0d entered %0d cycles before the last beam of range bin %0d left",
                       bin + SLOTS, -margin, bin));
      end
      if (rule_broken && release_margin < 0) begin
        fail($sformatf("element 0 of kept range bin %0d entered %0d cycles before the slot of range bin %0d was free",
                       bin + SLOTS, -release_margin, bin));
      end
    end
  endtask

  // MAIN
  string test_name = "rate_rule";
  int    seed = 1;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rise_early=%d", rise_early));
    rule_broken = rise_early > 0;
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
    load_tables();

    if (test_name == "rate_rule") begin
      rate_rule();
    end else begin
      fail($sformatf("unknown test %s", test_name));
    end
    check_slots();

    if (!rule_broken && busy_most_in_a_row < 3) begin
      fail($sformatf("%0d rises over busy lanes at exactly %0d cycles in a row, expected at least 3",
                     busy_most_in_a_row, 2 * bin_cycles));
    end
    if (idle_bursts < 1) begin
      fail($sformatf("no burst at the rate rule's limit %0d cycles after a clear", 4 * bin_cycles));
    end
    if (bins_out != bins_kept || expected_beams.size() != 0) begin
      fail($sformatf("%0d range bins kept, %0d left the lanes", bins_kept, bins_out));
    end
    if (!rule_broken && bins_dropped > 0) begin
      fail($sformatf("%0d range bins dropped from a stream within the rate rule", bins_dropped));
    end

    $display("test %s: %0d range bins, %0d beams at full scale, %0d beam mismatches", test_name, bins_sent, full_scale,
             mismatches);
    $display("%0d rises over busy lanes in a row, %0d bursts at the limit after idle lanes", busy_most_in_a_row,
             idle_bursts);
    $display("guard: %0d range bins dropped, %0d kept, DROPPED read %b", bins_dropped, bins_kept, dropped_read);
    if (bins_dropped > 0) begin
      $display("guard: least lead of a drop %0d cycles, least margin of a kept range bin past its slot %0d cycles",
               least_drop_lead, least_release_margin);
    end
    foreach (rise_cycles[index]) begin
      if (rise_bins[index] > 0 && rise_bins[index] <= last_beam_cycle.size()) begin
        $display("RUN set at cycle %0d: the last beam of the range bins before it left %0d cycles later",
                 rise_cycles[index], last_beam_cycle[rise_bins[index] - 1] - rise_cycles[index]);
      end
    end
    $display("least slot margin %0d cycles, %0d failures in %0d cycles", least_margin, failures, cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
