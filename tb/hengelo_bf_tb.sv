`timescale 1ns/1ps

module hengelo_bf_tb;
  import hengelo_bf_ref_pkg::*;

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
  localparam int RESET_SEEN_EDGES = 2;  // pclk edges before the pclk side must see a falling rst_n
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

  // REGISTER MAP
  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] PING_LENGTH = 16'h0008;
  localparam int BEAM_SHIFT = 'h800;
  localparam int DET_SHIFT = 'h804;
  localparam int OVERFLOW = 'h808;

  typedef enum {UNMAPPED, TOP_CTRL, TOP_STATUS, TOP_PING_LENGTH, TOP_WEIGHT, SHADING, KERNEL,
                PART_BEAM_SHIFT, PART_DET_SHIFT, PART_OVERFLOW} target_t;
  typedef enum {NOMINAL, SLOW, BURST, FASTEST} pace_t;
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
        if (!lanes_idle() || model.expected.size() != 0)
          mask = 32'hFFFF_FFFE;
        return {31'd0, model.bands[band].overflow};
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
    if (credit < 0)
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
    if (model.run)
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
            if (ready)
              ready = bucket_level + (cycle - bucket_cycle) >= 0;
            if (ready && model.run && restart_nominal && run_samples > 0 && run_samples < 2 * BIN_SAMPLES)
              ready = cycle + 1 >= run_first + SAMPLE_INTERVAL * run_samples;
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

  // TESTS
  task automatic test_workload();
    configure(3, 1'b1);
    write(CTRL, 32'h1);
    traffic_start_ns = $realtime;
    fork
      stream(9, NOMINAL);
      begin
        // background rewrite of the inactive set and a swap for the third ping
        wait_ping_count(2);
        for (int band = 0; band < BANDS; band++) begin
          plan_shading(band, 1, 0.85 + 0.15 * band, 1);
          for (int element = 0; element < 8; element++)
            write(shading_address(band, 1, element), shading_plan[band][1][element]);
        end
        write(CTRL, 32'h3);
        read(STATUS);
        wait_ping_count(3);
        wait_cycles(HOLD_CYCLES + 40);
        read(STATUS);
      end
    join
    drain();
    traffic_end_ns = $realtime;
    check_overflow_flags();
  endtask

  // Part one runs a stored case, which also checks this model against the reference model's own vectors.
  logic [31:0] case_params[64];
  logic [31:0] case_shading[2 * BANDS * ELEMENTS];
  logic [31:0] case_kernel[BANDS * KERNEL_WORDS];
  logic [31:0] case_weights[16];
  logic [15:0] case_pixels[4096];

  task automatic check_stored_case();
    hengelo_bf_model reference = new();
    int samples;
    int pixels;
    $readmemh("tests/cases/basic/params.hex", case_params);
    $readmemh("tests/cases/basic/shading.hex", case_shading);
    $readmemh("tests/cases/basic/kernel.hex", case_kernel);
    $readmemh("tests/cases/basic/weights.hex", case_weights);
    $readmemh("tests/cases/basic/samples.hex", case_samples);
    $readmemh("tests/cases/basic/pixels.hex", case_pixels);
    samples = case_params[1];
    pixels = case_params[2];
    if (case_params[0] != 1 || samples == 0 || samples > 4096 || pixels == 0 || pixels > 4096 || samples != 256 * case_params[18]) begin
      fail("stored case tests/cases/basic is missing or not a single ping");
      return;
    end

    for (int band = 0; band < BANDS; band++) begin
      reference.bands[band].beam_shift = case_params[4 + band];
      reference.bands[band].det_shift = case_params[8 + band];
      for (int set = 0; set < 2; set++)
        for (int element = 0; element < ELEMENTS; element++)
          reference.bands[band].shading[set][element] = case_shading[128 * band + 64 * set + element];
      for (int word = 0; word < KERNEL_WORDS; word++)
        reference.bands[band].kernel[word] = case_kernel[256 * band + word];
      for (int word = 0; word < 4; word++)
        reference.set_weight_word(band, word, case_weights[4 * band + word]);
    end
    reference.ping_length = case_params[16];
    reference.active_set = case_params[17];
    reference.run = 1'b1;
    for (int index = 0; index < samples; index++)
      reference.take_sample(case_samples[index], 0);
    if (reference.expected.size() != pixels)
      fail($sformatf("model gives %0d pixels for the stored case, which holds %0d", reference.expected.size(), pixels));
    for (int index = 0; index < pixels && index < reference.expected.size(); index++)
      if (reference.expected[index].value !== case_pixels[index])
        fail($sformatf("model pixel %0d is %h, the stored case holds %h", index, reference.expected[index].value, case_pixels[index]));
    for (int band = 0; band < BANDS; band++)
      if (reference.bands[band].overflow != case_params[12 + band][0])
        fail($sformatf("model OVERFLOW of band %0d disagrees with the stored case", band));

    // load the case into the design
    for (int band = 0; band < BANDS; band++) begin
      for (int word = 0; word < TAPS; word++)
        kernel_plan[band][word] = case_kernel[256 * band + word];
      for (int set = 0; set < 2; set++)
        for (int element = 0; element < ELEMENTS; element++)
          shading_plan[band][set][element] = case_shading[128 * band + 64 * set + element];
      write(partition_address(band, BEAM_SHIFT), case_params[4 + band]);
      write(partition_address(band, DET_SHIFT), case_params[8 + band]);
      for (int word = 0; word < 4; word++)
        write(weight_address(band, word), case_weights[4 * band + word]);
    end
    load_kernels(0, TAPS - 1);
    load_shading(case_params[17], 0, ELEMENTS - 1);
    write(PING_LENGTH, case_params[16]);
    write(CTRL, 32'h1);
    stream_case(samples);
  endtask

  task automatic test_kernel_reload();
    longint last_sample;
    longint first_write;
    apb_result_t result;

    check_stored_case();

    // RUN is cleared while the case's last range bin is still in the lanes, so the reload waits for idle lanes.
    // The last words go first, so that a write landing early would reach the last beam group.
    last_sample = last_drive + 1;
    wait_cycles(50);
    write(CTRL, 32'h0);
    for (int band = 0; band < BANDS; band++)
      plan_chirp_kernel(band, 1.1 + 0.1 * band, 0.8 * 32768.0);
    while (cycle < last_sample + 100)
      @(posedge clk);
    first_write = cycle;
    if (first_write - last_sample >= LAST_BURST_CYCLES)
      fail($sformatf("first kernel write started %0d cycles after the last sample, too late to meet busy lanes",
                     first_write - last_sample));
    acquire_bus(1'b1);
    transfer(1'b1, kernel_address(0, TAPS - 1), kernel_plan[0][TAPS - 1], 1'b1, result);
    apb_busy = 1'b0;
    if (cycle - last_sample < LAST_BURST_CYCLES)
      fail($sformatf("kernel write ended %0d cycles after the last sample, before the lanes can be idle",
                     cycle - last_sample));
    $display("kernel write started %0d and ended %0d cycles after the last sample", first_write - last_sample,
             cycle - last_sample);
    for (int word = TAPS - 1; word >= 0; word--)
      for (int band = 0; band < BANDS; band++)
        if (band != 0 || word != TAPS - 1)
          write(kernel_address(band, word), kernel_plan[band][word]);
    drain();
    check_overflow_flags();

    // new kernel, first sample right after RUN
    write(PING_LENGTH, 2);
    write(CTRL, 32'h1);
    stream(2, NOMINAL);
    drain();

    // only the start-register words change
    write(CTRL, 32'h0);
    for (int band = 0; band < BANDS; band++)
      for (int word = 0; word < 8; word++)
        kernel_plan[band][word] = random_word(15);
    load_kernels(0, 7);
    write(PING_LENGTH, 1);
    write(CTRL, 32'h1);
    stream(2, NOMINAL);
    drain();
  endtask

  task automatic test_drain();
    configure(2, 1'b0);
    write(CTRL, 32'h1);
    stream(2, NOMINAL);
    drain();

    // single range bin, replay only
    write(PING_LENGTH, 1);
    stream(1, NOMINAL);
    drain();

    // slower than nominal, RUN cleared right after the last sample
    write(PING_LENGTH, 3);
    stream(3, SLOW);
    wait_cycles(80);
    write(CTRL, 32'h0);
    drain();
    wait_cycles(LONG_IDLE_CYCLES);
    check_gates_closed("with RUN clear");

    // a ping after a long idle time
    write(CTRL, 32'h1);
    stream(3, NOMINAL);
    drain();
  endtask

  task automatic test_back_to_back();
    configure(2, 1'b0);
    write(CTRL, 32'h1);
    fork
      stream(8, NOMINAL);
      begin
        wait_ping_count(3);
        write(PING_LENGTH, 1);
      end
    join

    // RUN cleared after the last sample and set again while the lanes still hold range bins
    wait_cycles(60);
    write(CTRL, 32'h0);
    write(PING_LENGTH, 2);
    write(CTRL, 32'h1);
    stream(2, NOMINAL);
    drain();

    // bursts within the rate rule, every ping starting as early as the rule allows
    write(PING_LENGTH, 2);
    fork
      stream(6, BURST);
      begin
        wait_ping_count(model.ping_count + 2);
        write(PING_LENGTH, 1);
      end
    join
    drain();
  endtask

  // Polls STATUS until the pending swap has taken effect.
  task automatic wait_swap(bit set);
    logic [31:0] status;
    longint start = cycle;
    do begin
      read_value(STATUS, status);
      if (cycle - start > 4 * BIN_CYCLES) begin
        fail("SWAP_PENDING never cleared");
        return;
      end
    end while (status[1]);
    if (status[0] !== set)
      fail($sformatf("ACTIVE_SET is %0d after the swap, expected %0d", status[0], set));
  endtask

  task automatic test_swap();
    logic [31:0] value;

    // tables loaded right after reset, first sample right after RUN
    plan_standard_tables();
    load_shading(0, 0, ELEMENTS - 1);
    load_kernels(0, TAPS - 1);
    write_shifts(17, 14);
    write_random_weights(5);
    write(PING_LENGTH, 2);
    write(CTRL, 32'h1);
    stream(2, NOMINAL);
    drain();

    // inactive set written between pings, then a swap
    for (int band = 0; band < BANDS; band++)
      plan_shading(band, 1, 0.8 + 0.15 * band, 1);
    load_shading(1, 0, ELEMENTS - 1);
    write(CTRL, 32'h3);
    read(CTRL);
    read(STATUS);

    // both sets refuse every access while the swap is pending
    for (int band = 0; band < BANDS; band++) begin
      expect_refused(1'b1, shading_address(band, 1, 0), 32'h7FFF_0000, "during a pending swap");
      expect_refused(1'b1, shading_address(band, 0, 0), 32'h8001_7FFF, "during a pending swap");
    end
    expect_refused(1'b0, shading_address(1, 0, 5), 32'd0, "during a pending swap");
    expect_refused(1'b1, shading_address(2, 0, 0), 32'h1234_5678, "during a pending swap");
    expect_refused(1'b0, shading_address(3, 1, 0), 32'd0, "during a pending swap");

    fork
      stream(4, NOMINAL);
      begin
        // set 0 kept its words through the refused writes and takes writes again
        wait_swap(1'b1);
        for (int band = 0; band < BANDS; band++) begin
          read_value(shading_address(band, 0, 0), value);
          if (value !== shading_plan[band][0][0])
            fail($sformatf("shading set 0 element 0 of partition %0d is %h after a refused write, loaded %h", band,
                           value, shading_plan[band][0][0]));
        end

        // swap requested in the middle of the second ping after rewriting the now inactive set
        for (int band = 0; band < BANDS; band++) begin
          plan_random_shading(band, 0, 14);
          for (int element = 0; element < 6; element++)
            expect_accepted(1'b1, shading_address(band, 0, element), shading_plan[band][0][element],
                            "to the inactive set after the swap", value);
        end
        write(CTRL, 32'h3);
        read(STATUS);
        expect_refused(1'b1, shading_address(0, 0, 0), 32'h7FFF_0000, "during a pending swap in a ping");
      end
    join
    drain();
    read(STATUS);

    // set 1 kept its words through the refused writes
    write(CTRL, 32'h0);
    for (int band = 0; band < BANDS; band++) begin
      read_value(shading_address(band, 1, 0), value);
      if (value !== shading_plan[band][1][0])
        fail($sformatf("shading set 1 element 0 of partition %0d is %h after a refused write, loaded %h", band,
                       value, shading_plan[band][1][0]));
    end

    // active set written while RUN is clear, then a swap requested with RUN clear
    expect_accepted(1'b1, shading_address(0, 0, 1), random_word(15), "to the active set with RUN clear", value);
    expect_accepted(1'b1, shading_address(1, 1, 0), random_word(15), "to the inactive set with RUN clear", value);
    write(CTRL, 32'h2);
    read(CTRL);
    read(STATUS);
    expect_refused(1'b1, shading_address(0, 0, 1), random_word(15), "during a pending swap with RUN clear");
    expect_refused(1'b1, shading_address(1, 1, 0), random_word(15), "during a pending swap with RUN clear");
    expect_refused(1'b0, shading_address(2, 1, 3), 32'd0, "during a pending swap with RUN clear");
    write(CTRL, 32'h1);
    read(CTRL);
    stream(2, NOMINAL);
    drain();
    read(STATUS);

    // two requests, one swap
    write(CTRL, 32'h3);
    write(CTRL, 32'h3);
    read(STATUS);
    stream(2, NOMINAL);
    drain();
    read(STATUS);
    read(CTRL);
  endtask

  task automatic test_ping_stop();
    configure(4, 1'b0);
    write(CTRL, 32'h1);

    // stream stops inside range bin 2, between the bands of an element, then RUN is cleared
    stream_samples(2 * BIN_SAMPLES + 101, NOMINAL);
    wait_cycles(200);
    write(CTRL, 32'h0);
    stream_samples(300, NOMINAL);
    drain();

    // a PING_LENGTH write in mid-ping applies from the next ping
    write(CTRL, 32'h1);
    fork
      stream(4 + 2 + 3, NOMINAL);
      begin
        wait_cycles(BIN_CYCLES + 300);
        write(PING_LENGTH, 2);
        read(PING_LENGTH);
        wait_ping_count(model.ping_count + 1);
        wait_cycles(HOLD_CYCLES + 100);
        write(PING_LENGTH, 3);
      end
    join
    drain();

    // RUN cleared while the stream goes on, and the rest of the stream is ignored
    write(PING_LENGTH, 3);
    write(CTRL, 32'h1);
    fork
      stream_samples(2 * BIN_SAMPLES + 100 + 400, NOMINAL);
      begin
        while (!(model.in_ping && model.range_bin >= 2 && model.sample_index >= 100))
          @(posedge clk);
        write(CTRL, 32'h0);
      end
    join
    drain();

    // RUN cleared at a range-bin boundary, with no replay
    write(CTRL, 32'h1);
    stream(2, NOMINAL);
    wait_cycles(100);
    write(CTRL, 32'h0);
    drain();

    // PING_LENGTH 0 stands for 4,096 range bins, so a ping stopped after three has no replay
    write(PING_LENGTH, 0);
    write(CTRL, 32'h1);
    stream(3, NOMINAL);
    wait_cycles(100);
    write(CTRL, 32'h0);
    drain();

    // the next ping after all of this
    write(PING_LENGTH, 2);
    write(CTRL, 32'h1);
    stream(2, NOMINAL);
    drain();
  endtask

  task automatic check_all_registers();
    read(CTRL);
    read(STATUS);
    read(PING_LENGTH);
    for (int band = 0; band < BANDS; band++) begin
      for (int word = 0; word < 4; word++)
        read(weight_address(band, word));
      read(partition_address(band, BEAM_SHIFT));
      read(partition_address(band, DET_SHIFT));
      read(partition_address(band, OVERFLOW));
    end
  endtask

  task automatic test_registers();
    logic [15:0] unmapped[$];
    logic [31:0] patterns[$];
    int band_words[$];

    // reset values
    check_all_registers();

    // top registers
    write(STATUS, '1);
    read(STATUS);
    write(CTRL, 32'hFFFF_FFFC);
    read(CTRL);
    write(CTRL, 32'h1);
    read(CTRL);
    write(CTRL, 32'h0);
    read(CTRL);
    patterns = '{32'hFFFF_FFFF, 32'h0, 32'h5A5, 32'hFFFF_FA5A, 32'h3};
    foreach (patterns[index]) begin
      write(PING_LENGTH, patterns[index]);
      read(PING_LENGTH);
    end
    write(PING_LENGTH | 16'h3, 32'h7);
    read(PING_LENGTH | 16'h1);
    for (int band = 0; band < BANDS; band++)
      for (int word = 0; word < 4; word++) begin
        write(weight_address(band, word), 32'hFFFF_FFFF);
        read(weight_address(band, word));
        write(weight_address(band, word) | 16'h2, $urandom);
        read(weight_address(band, word));
      end

    // partition registers
    for (int band = 0; band < BANDS; band++) begin
      foreach (patterns[index]) begin
        write(partition_address(band, BEAM_SHIFT), patterns[index]);
        read(partition_address(band, BEAM_SHIFT));
        write(partition_address(band, DET_SHIFT), ~patterns[index]);
        read(partition_address(band, DET_SHIFT));
      end
      write(partition_address(band, OVERFLOW), 32'hFFFF_FFFF);
      read(partition_address(band, OVERFLOW));
    end

    // tables
    for (int band = 0; band < BANDS; band++) begin
      plan_random_kernel(band, 13);
      plan_random_shading(band, 0, 15);
      plan_random_shading(band, 1, 15);
    end
    load_kernels(0, TAPS - 1);
    band_words = '{TAPS, 200, KERNEL_WORDS - 1};
    for (int band = 0; band < BANDS; band++)
      foreach (band_words[index])
        write(kernel_address(band, band_words[index]), $urandom);
    load_shading(0, 0, ELEMENTS - 1);
    load_shading(1, 0, ELEMENTS - 1);
    for (int band = 0; band < BANDS; band++) begin
      foreach (band_words[index])
        read(kernel_address(band, band_words[index]));
      for (int check = 0; check < 6; check++)
        read(kernel_address(band, $urandom_range(TAPS - 1, 0)) | 16'($urandom_range(3, 0)));
      read(kernel_address(band, 0));
      read(kernel_address(band, TAPS - 1));
      for (int check = 0; check < 4; check++) begin
        read(shading_address(band, 0, $urandom_range(ELEMENTS - 1, 0)));
        read(shading_address(band, 1, $urandom_range(ELEMENTS - 1, 0)));
      end
      read(shading_address(band, 0, ELEMENTS - 1));
      read(shading_address(band, 1, 0));
    end

    // unmapped addresses read 0, ignore writes and give no error
    unmapped = '{16'h000C, 16'h0010, 16'h00FC, 16'h0140, 16'h0200, 16'h0404, 16'h0808, 16'h0FFC,
                 16'h1200, 16'h23FC, 16'h380C, 16'h4810, 16'h1C00, 16'h2FFC, 16'h5000, 16'h9004, 16'hFFFC};
    foreach (unmapped[index]) begin
      read(unmapped[index]);
      write(unmapped[index], 32'hFFFF_FFFF);
      read(unmapped[index]);
    end
    check_all_registers();
    for (int band = 0; band < BANDS; band++) begin
      read(shading_address(band, 0, 0));
      read(shading_address(band, 1, 0));
      read(kernel_address(band, 0));
    end

    // errors while RUN is 1
    write(CTRL, 32'h1);
    for (int band = 0; band < BANDS; band++) begin
      read(kernel_address(band, 3));
      write(kernel_address(band, 3), 32'h0BAD_0BAD);
      read(shading_address(band, 0, 7));
      write(shading_address(band, 0, 7), 32'h0BAD_0BAD);
      write(shading_address(band, 1, 7), random_word(15));
      read(shading_address(band, 1, 7));
    end
    read(PING_LENGTH);
    write(CTRL, 32'h0);
    for (int band = 0; band < BANDS; band++) begin
      read(kernel_address(band, 3));
      read(shading_address(band, 0, 7));
    end

    // A short ping with swap and per-band OVERFLOW. Band 0 saturates the shading product in both components and
    // both directions, and band 3 saturates the detection. Band 2 alone sets the pixels, from two elements whose
    // shading products are exact rounding ties, with no shift.
    write(shading_address(0, 1, 0), 32'h8000_8000);
    write(shading_address(0, 1, 1), 32'h7FFF_8000);
    write(shading_address(0, 1, 2), 32'h8000_7FFF);
    write(shading_address(0, 1, 3), 32'h7FFF_7FFF);
    write(shading_address(2, 1, 2), 32'h4000_0000);
    write(shading_address(2, 1, 3), 32'h4000_0000);
    plan_random_kernel(2, 4);
    for (int word = 0; word < TAPS; word++)
      write(kernel_address(2, word), kernel_plan[2][word]);
    for (int band = 0; band < BANDS; band++)
      for (int word = 0; word < 4; word++)
        write(weight_address(band, word), (band == 2) ? 32'hFFFF_FFFF : 32'd0);
    corner_samples = 1'b1;
    bin_position = 0;
    write(partition_address(0, BEAM_SHIFT), 4);
    write(partition_address(0, DET_SHIFT), 16);
    write(partition_address(1, BEAM_SHIFT), 31);
    write(partition_address(1, DET_SHIFT), 0);
    write(partition_address(2, BEAM_SHIFT), 0);
    write(partition_address(2, DET_SHIFT), 0);
    write(partition_address(3, BEAM_SHIFT), 12);
    write(partition_address(3, DET_SHIFT), 0);
    write(PING_LENGTH, 1);
    write(CTRL, 32'h2);
    read(CTRL);
    read(STATUS);
    write(CTRL, 32'h0);
    read(CTRL);
    write(CTRL, 32'h1);
    read(CTRL);
    stream(1, NOMINAL);
    wait_cycles(HOLD_CYCLES);
    read(STATUS);
    read(CTRL);
    drain();
    check_overflow_flags();
    for (int band = 0; band < BANDS; band++) begin
      write(partition_address(band, OVERFLOW), 32'hFFFF_FFFE);
      read(partition_address(band, OVERFLOW));
      write(partition_address(band, OVERFLOW), 32'h1);
      read(partition_address(band, OVERFLOW));
    end
    write(CTRL, 32'h0);

    // every access fails while the core is in reset, and the registers come back at their reset values
    core_reset_on();
    wait_cycles(4);
    read(CTRL);
    write(PING_LENGTH, 32'h5);
    read(kernel_address(1, 0));
    write(kernel_address(1, 0), 32'h0BAD_0BAD);
    wait_cycles(CORE_RESET_CYCLES);
    #(0.41 * clk_period);
    rst_n = 1'b1;
    write(CTRL, 32'h1);
    wait_core_alive();
    check_all_registers();
    read(kernel_address(1, 0));
  endtask

  // Reset sweeps over one APB transfer. Each point starts from a known word, asserts the reset at a given clk edge
  // after the setup phase, and judges the outcome from the reset tables of the interface specification.
  int sweep_point = 0;

  function automatic int sweep_word();
    return TAPS + (sweep_point % (KERNEL_WORDS - TAPS));
  endfunction

  task automatic assert_after_setup(int edges, bit core, bit apb_side, output real assert_time);
    while (!apb_started)
      @(posedge clk);
    repeat (edges) @(posedge clk);
    @(negedge clk);
    assert_time = $realtime;
    if (core) begin
      rst_n = 1'b0;
      reset_model();
    end
    if (apb_side)
      presetn = 1'b0;
  endtask

  task automatic release_resets(bit core, bit apb_side);
    if (core) begin
      repeat (CORE_RESET_CYCLES) @(posedge clk);
      #(0.41 * clk_period);
      rst_n = 1'b1;
    end
    if (apb_side) begin
      repeat (APB_RESET_CYCLES) @(posedge pclk);
      #(0.37 * PCLK_PERIOD);
      presetn = 1'b1;
    end
  endtask

  // Measures one uninterrupted kernel transfer in clk cycles, so the sweep covers all of it.
  task automatic measure_transfer(bit write_access, output int length);
    apb_result_t result;
    longint start;
    int band = sweep_point % BANDS;
    acquire_bus(1'b0);
    start = cycle;
    apb(write_access, kernel_address(band, sweep_word()), model.bands[band].kernel[sweep_word()], result);
    length = int'(cycle - start);
    apb_busy = 1'b0;
  endtask

  task automatic sweep_write(int edges, bit core, bit apb_side);
    int band = sweep_point % BANDS;
    int word = sweep_word();
    logic [15:0] address = kernel_address(band, word);
    logic [31:0] old_value = $urandom;
    logic [31:0] new_value = ~old_value;
    logic [31:0] stray_value = old_value ^ 32'h00FF_FF00;
    logic [31:0] value;
    logic [31:0] other_value;
    logic [15:0] other_address = kernel_address((band + 1) % BANDS, word);
    apb_result_t result;
    apb_result_t first;
    real assert_time;

    write(address, old_value);
    write(PING_LENGTH, 32'h5);
    acquire_bus(1'b0);
    fork
      apb(1'b1, address, new_value, result);
      assert_after_setup(edges, core, apb_side, assert_time);
    join
    if (!apb_side && result.end_time < assert_time && result.error)
      fail($sformatf("write completed before the reset with pslverr (point %0d)", sweep_point));
    // pready is raised one pclk edge before the master sees it, and a response raised before the reset stands.
    // The pclk side sees a falling rst_n through a synchronizer, so a response raised at one of the first
    // RESET_SEEN_EDGES pclk edges after it may still be a normal one, which the word checks below hold to a
    // performed write.
    if (core && !apb_side && result.end_time - PCLK_PERIOD > assert_time) begin
      if (!result.error && result.end_time - (RESET_SEEN_EDGES + 1) * PCLK_PERIOD > assert_time)
        fail($sformatf("write cut by rst_n ended without pslverr (point %0d, reset at %0.3f ns, pready at %0.3f ns)", sweep_point, assert_time, result.end_time));
      if (result.end_time - assert_time > (RESET_READY_LIMIT + 1) * PCLK_PERIOD)
        fail($sformatf("write cut by rst_n ended %0.1f ns after it (point %0d)", result.end_time - assert_time, sweep_point));
    end
    if (apb_side && result.end_time > assert_time && !result.aborted)
      fail($sformatf("write continued through presetn (point %0d)", sweep_point));

    // access in the first cycle after the reset ends
    if (core) begin
      release_resets(1'b1, 1'b0);
      if (apb_side)
        presetn = 1'b1;
      apb(1'b1, address, stray_value, first);
      if (first.setup_edge <= 2 && !first.error)
        fail($sformatf("write in the first pclk cycle after rst_n gave pslverr %0d (point %0d)", first.error, sweep_point));
      apb_busy = 1'b0;
      wait_core_alive();
      read(PING_LENGTH);
    end else begin
      release_resets(1'b0, 1'b1);
      other_value = $urandom;
      apb(1'b1, other_address, other_value, first);
      if (first.error || first.aborted)
        fail($sformatf("write in the first pclk cycle after presetn gave pslverr %0d (point %0d)", first.error, sweep_point));
      apb_busy = 1'b0;
      model.bands[(band + 1) % BANDS].kernel[word] = other_value;
      read(other_address);
      read(PING_LENGTH);
    end

    // the word is whole, old or new
    read_value_unchecked(address, value);
    if (value !== old_value && value !== new_value)
      fail($sformatf("word %h is %h after a reset in its write, old %h, new %h (point %0d)", address, value, old_value, new_value, sweep_point));
    if (!result.aborted && !result.error && value !== new_value)
      fail($sformatf("write completed without error but the word kept %h (point %0d)", value, sweep_point));
    if (apb_side && assert_time < result.access_time && value !== old_value)
      fail($sformatf("write cut in its setup phase landed (point %0d)", sweep_point));
    model.bands[band].kernel[word] = value;
    sweep_point++;
  endtask

  task automatic sweep_read(int edges, bit core, bit apb_side);
    int band = sweep_point % BANDS;
    int word = sweep_word();
    logic [15:0] address = kernel_address(band, word);
    logic [15:0] other_address = kernel_address((band + 2) % BANDS, word);
    logic [31:0] value = $urandom;
    apb_result_t result;
    apb_result_t first;
    real assert_time;

    write(address, value);
    write(other_address, ~value);
    acquire_bus(1'b0);
    fork
      apb(1'b0, address, $urandom, result);
      assert_after_setup(edges, core, apb_side, assert_time);
    join
    if (!result.aborted && !result.error && result.data !== value)
      fail($sformatf("read cut by a reset returned %h, expected %h (point %0d)", result.data, value, sweep_point));
    if (result.error && result.data !== 32'd0)
      fail($sformatf("read with pslverr returned %h (point %0d)", result.data, sweep_point));
    if (core && !apb_side && result.end_time - (RESET_SEEN_EDGES + 1) * PCLK_PERIOD > assert_time && !result.error)
      fail($sformatf("read cut by rst_n ended without pslverr (point %0d, reset at %0.3f ns, pready at %0.3f ns)", sweep_point, assert_time, result.end_time));

    if (core) begin
      release_resets(1'b1, 1'b0);
      if (apb_side)
        presetn = 1'b1;
      apb(1'b0, other_address, 32'd0, first);
      if (first.setup_edge <= 2 && (!first.error || first.data !== 32'd0))
        fail($sformatf("read in the first pclk cycle after rst_n gave pslverr %0d, prdata %h (point %0d)", first.error, first.data, sweep_point));
      apb_busy = 1'b0;
      wait_core_alive();
    end else begin
      release_resets(1'b0, 1'b1);
      apb(1'b0, other_address, 32'd0, first);
      if (first.error || first.aborted || first.data !== ~value)
        fail($sformatf("read in the first pclk cycle after presetn returned %h, pslverr %0d, expected %h (point %0d)", first.data, first.error, ~value, sweep_point));
      apb_busy = 1'b0;
    end
    read(address);
    read(other_address);
    sweep_point++;
  endtask

  // A read whose value the caller judges.
  task automatic read_value_unchecked(logic [15:0] address, output logic [31:0] data);
    apb_result_t result;
    acquire_bus(1'b0);
    apb(1'b0, address, 32'd0, result);
    apb_busy = 1'b0;
    data = result.data;
    if (result.error || result.aborted)
      fail($sformatf("read of %h failed after the reset", address));
  endtask

  // Asserts rst_n for the minimum time, lead ns before a rising clk edge, once the stream has reached the given
  // sample of range bin 2, or the first pixel after it, and a few cycles more.
  task automatic late_reset(int sample, bit on_pixel, int delay, real lead);
    longint start = cycle;
    while (!(model.in_ping && model.range_bin == 2 && model.sample_index >= sample && (pix_valid || !on_pixel))) begin
      @(posedge clk);
      if (cycle - start > 4 * BIN_CYCLES) begin
        fail($sformatf("stream never reached sample %0d of range bin 2", sample));
        return;
      end
    end
    repeat (delay) @(posedge clk);
    #(clk_period - lead);
    if (on_pixel && !pix_valid)
      fail($sformatf("rst_n at sample %0d of range bin 2 missed the pixel burst", sample));
    rst_n = 1'b0;
    reset_model();
    #(CORE_RESET_CYCLES * clk_period);
    rst_n = 1'b1;
  endtask

  // Reads back every partition's kernel and shading set 0, whole or in part, and compares them with what was loaded.
  task automatic check_tables(bit whole);
    int words[$];
    int elements[$];
    logic [31:0] value;
    for (int band = 0; band < BANDS; band++) begin
      if (whole) begin
        words.delete();
        elements.delete();
        for (int word = 0; word < TAPS; word++)
          words.push_back(word);
        for (int element = 0; element < ELEMENTS; element++)
          elements.push_back(element);
      end else begin
        words = '{0, 5, 6, TAPS - 1};
        elements = '{0, ELEMENTS - 1};
        repeat (4) begin
          words.push_back($urandom_range(TAPS - 2, 7));
          elements.push_back($urandom_range(ELEMENTS - 2, 1));
        end
      end
      foreach (words[index]) begin
        read_value(kernel_address(band, words[index]), value);
        if (value !== kernel_plan[band][words[index]])
          fail($sformatf("kernel word %0d of partition %0d is %h after the reset, loaded %h", words[index], band,
                         value, kernel_plan[band][words[index]]));
      end
      foreach (elements[index]) begin
        read_value(shading_address(band, 0, elements[index]), value);
        if (value !== shading_plan[band][0][elements[index]])
          fail($sformatf("shading set 0 element %0d of partition %0d is %h after the reset, loaded %h",
                         elements[index], band, value, shading_plan[band][0][elements[index]]));
      end
    end
  endtask

  task automatic test_resets();
    int write_length;
    int read_length;
    int late_samples[$];
    int late_delays[$];
    apb_result_t result;

    configure(3, 1'b0);
    write(CTRL, 32'h1);

    // presetn alone in mid-traffic and in a read, which the datapath does not notice
    fork
      stream(3, NOMINAL);
      begin
        wait_cycles(BIN_CYCLES + 500);
        acquire_bus(1'b0);
        fork
          apb(1'b0, STATUS, 32'd0, result);
          begin
            while (!apb_started)
              @(posedge pclk);
            @(posedge pclk);
            #3.3;
            presetn = 1'b0;
          end
        join
        release_resets(1'b0, 1'b1);
        apb_busy = 1'b0;
        read(PING_LENGTH);
        read(STATUS);
      end
    join
    drain();

    // rst_n alone in mid-traffic stops the pixels, and the tables survive it
    fork
      stream(3, NOMINAL);
      begin
        wait_cycles(2 * BIN_CYCLES + 300);
        core_reset_on();
        wait_cycles(5);
        read(STATUS);
        write(CTRL, 32'h1);
        wait_cycles(CORE_RESET_CYCLES);
        #(0.41 * clk_period);
        rst_n = 1'b1;
        write(CTRL, 32'h1);
        wait_core_alive();
        check_all_registers();
      end
    join
    wait_cycles(BIN_CYCLES);
    write_shifts(17, 14);
    write_random_weights(8);
    write(PING_LENGTH, 2);
    write(CTRL, 32'h1);
    stream(2, NOMINAL);
    drain();

    // both resets in mid-traffic, released apart
    write(PING_LENGTH, 2);
    fork
      stream(2, NOMINAL);
      begin
        wait_cycles(BIN_CYCLES + 400);
        core_reset_on();
        presetn = 1'b0;
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        #(0.37 * PCLK_PERIOD);
        presetn = 1'b1;
        write(CTRL, 32'h1);
        wait_cycles(CORE_RESET_CYCLES);
        #(0.41 * clk_period);
        rst_n = 1'b1;
        wait_core_alive();
        check_all_registers();
      end
    join
    write_shifts(16, 15);
    write_random_weights(0);
    write(PING_LENGTH, 1);
    write(CTRL, 32'h1);
    stream(1, NOMINAL);
    drain();

    // rst_n asserted late in a clk cycle while the lanes read the kernel and row 0 leaves, at five points of a range
    // bin, two of them in a pixel burst of LANES pixels
    late_samples = '{2, 70, 151, 203, 254};
    late_delays = '{0, 1, 0, LANES - 2, 3};
    foreach (late_samples[point]) begin
      write(PING_LENGTH, 3);
      write(CTRL, 32'h1);
      fork
        stream_samples(2 * BIN_SAMPLES + late_samples[point] + 32, NOMINAL);
        late_reset(late_samples[point], point == 2 || point == 3, late_delays[point], (point % 2 == 0) ? 0.3 : 1.5);
      join
      wait_core_alive();
      check_tables(point == 0);

      // a short ping on reconfigured registers
      write_shifts(17 - point % 2, 14 + point % 2);
      write_random_weights(4 * point);
      write(PING_LENGTH, 1);
      write(CTRL, 32'h1);
      stream(1, NOMINAL);
      drain();
    end
    write(CTRL, 32'h0);

    // sweeps over a kernel word transfer
    measure_transfer(1'b1, write_length);
    measure_transfer(1'b0, read_length);
    for (int edges = 0; edges <= write_length + 2; edges++)
      sweep_write(edges, 1'b1, 1'b0);
    for (int edges = 0; edges <= read_length + 2; edges++)
      sweep_read(edges, 1'b1, 1'b0);
    for (int edges = 0; edges <= write_length + 2; edges++)
      sweep_write(edges, 1'b0, 1'b1);
    for (int edges = 0; edges <= read_length + 2; edges++)
      sweep_read(edges, 1'b0, 1'b1);
    for (int edges = 0; edges <= write_length + 2; edges += 2)
      sweep_write(edges, 1'b1, 1'b1);
    for (int edges = 1; edges <= read_length + 2; edges += 3)
      sweep_read(edges, 1'b1, 1'b1);

    // a ping after all the resets
    for (int band = 0; band < BANDS; band++)
      read(kernel_address(band, 0));
    write_shifts(17, 14);
    write_random_weights(8);
    write(PING_LENGTH, 2);
    write(CTRL, 32'h1);
    stream(2, NOMINAL);
    drain();
  endtask

  task automatic test_pause_burst();
    bin_timing_t burst_bins[$];
    bin_timing_t in_lanes;
    bin_timing_t queued;
    longint lanes_end;
    longint set_start;

    configure(5, 1'b0);
    report_rows = 1'b1;
    write(CTRL, 32'h1);

    // one range bin at the nominal rate, then a long pause
    stream(1, NOMINAL);
    wait_cycles(PAUSE_CYCLES);

    // the rest of the ping as fast as the rule allows, with the next ping set to two range bins
    tightest_credit = RATE_CREDIT;
    fork
      stream(4, FASTEST);
      begin
        wait_cycles(BIN_CYCLES);
        write(PING_LENGTH, 2);
      end
    join
    if (tightest_credit != 0)
      fail($sformatf("the burst kept %0d cycles of credit, so it never reached the rate rule", tightest_credit));

    // The first burst bin finds the lanes idle. The later ones come exactly BIN_CYCLES apart but wait for the lanes,
    // so their rows are over LATENCY_LIMIT late from T(r) and judged from A(r).
    foreach (recent_arrivals[index])
      if (index >= recent_arrivals.size() - 4)
        burst_bins.push_back(bin_timing[recent_arrivals[index]]);
    if (burst_bins.size() != 4 || burst_bins[0].earliest != burst_bins[0].arrival)
      fail("the first burst range bin did not find the lanes idle");
    for (int index = 2; index < burst_bins.size(); index++)
      if (burst_bins[index].arrival - burst_bins[index - 1].arrival != BIN_CYCLES
          || burst_bins[index].earliest - burst_bins[index].arrival <= LATENCY_LIMIT)
        fail($sformatf("burst range bin %0d came %0d cycles after the one before and waited %0d for the lanes", index,
                       burst_bins[index].arrival - burst_bins[index - 1].arrival,
                       burst_bins[index].earliest - burst_bins[index].arrival));

    // RUN cleared after the last range bin of the ping, with one range bin in the lanes and one queued, and set
    // again within the last three groups of the one in the lanes
    in_lanes = burst_bins[2];
    queued = burst_bins[3];
    lanes_end = in_lanes.start + BIN_CYCLES;
    if (queued.start <= queued.arrival || queued.start != lanes_end)
      fail("no range bin queued behind the one in the lanes");
    write(CTRL, 32'h0);
    while (cycle < lanes_end - 3 * GROUP_CYCLES + 16)
      @(posedge clk);
    set_start = cycle;
    write(CTRL, 32'h1);
    $display("RUN set from %0d to %0d cycles before the range bin in the lanes ends", lanes_end - set_start,
             lanes_end - cycle);
    if (set_start < lanes_end - 3 * GROUP_CYCLES || cycle >= lanes_end)
      fail($sformatf("RUN set from cycle %0d to %0d, outside the last three groups (%0d to %0d)", set_start, cycle,
                     lanes_end - 3 * GROUP_CYCLES, lanes_end));
    if (!restart_nominal || bin_timing[queued.arrival].start != queued.earliest + RESTART_DELAY_LIMIT)
      fail("the RUN rise was not taken as one over busy lanes");
    stream(2, NOMINAL);
    drain();
    report_rows = 1'b0;
  endtask

  task automatic test_sustained();
    int range_bins = 3 * 14;
    configure(14, 1'b0);
    write(CTRL, 32'h1);
    exact_nominal = 1'b1;
    stream(range_bins, NOMINAL);
    exact_nominal = 1'b0;
    drain();
    if (rows_checked != range_bins - 3)
      fail($sformatf("%0d rows checked in %0d range bins, expected %0d", rows_checked, range_bins, range_bins - 3));

    // Lanes that lose cycles fall further behind with every range bin, which the bound alone catches only after
    // many, so the last row must leave no later after A(r) than the first.
    if (last_row_latency > first_row_latency)
      fail($sformatf("the lanes fell behind: the last row left %0d cycles after A(r), the first %0d", last_row_latency,
                     first_row_latency));
    $display("%0d range bins at one sample every %0d cycles: first pixel %0d to %0d cycles after A(r), first row %0d, last %0d",
             range_bins, SAMPLE_INTERVAL, least_row_latency, most_row_latency, first_row_latency, last_row_latency);
  endtask

  task automatic test_random();
    // random configuration
    for (int band = 0; band < BANDS; band++) begin
      if ($urandom_range(1, 0))
        plan_chirp_kernel(band, uniform(0.5, 1.5), uniform(0.3, 0.99) * 32768.0);
      else
        plan_random_kernel(band, $urandom_range(16, 11));
      for (int set = 0; set < 2; set++) begin
        if ($urandom_range(1, 0))
          plan_shading(band, set, uniform(0.5, 1.5), $urandom_range(1, 0));
        else
          plan_random_shading(band, set, $urandom_range(16, 12));
      end
    end
    load_kernels(0, TAPS - 1);
    load_shading(0, 0, ELEMENTS - 1);
    load_shading(1, 0, ELEMENTS - 1);
    for (int band = 0; band < BANDS; band++) begin
      int beam_shift = ($urandom_range(9, 0) == 0) ? 31 * $urandom_range(1, 0) : $urandom_range(22, 12);
      int det_shift = ($urandom_range(9, 0) == 0) ? 31 * $urandom_range(1, 0) : $urandom_range(20, 8);
      write(partition_address(band, BEAM_SHIFT), beam_shift);
      write(partition_address(band, DET_SHIFT), det_shift);
    end
    write_random_weights($urandom_range(40, 0));
    if ($urandom_range(3, 0) == 0)
      for (int word = 0; word < 4; word++)
        write(weight_address($urandom_range(BANDS - 1, 0), word), 32'd0);
    signal_level = uniform(200.0, 6000.0);
    noise_level = uniform(20.0, 800.0);
    random_samples = ($urandom_range(5, 0) == 0);
    write(PING_LENGTH, $urandom_range(3, 1));
    write(CTRL, 32'h1);

    // bursty stream with APB traffic
    traffic_on = 1'b1;
    fork
      random_traffic();
      begin
        stream_samples($urandom_range(5 * BIN_SAMPLES, 2 * BIN_SAMPLES), BURST);
        traffic_on = 1'b0;
      end
    join
    drain();
    check_overflow_flags();
    write(CTRL, 32'h0);
    for (int band = 0; band < BANDS; band++)
      write(partition_address(band, OVERFLOW), 32'h1);
    check_overflow_flags();
    write(PING_LENGTH, $urandom_range(5, 1));
    write(CTRL, 32'h1);
    traffic_on = 1'b1;
    fork
      random_traffic();
      begin
        stream_samples($urandom_range(6 * BIN_SAMPLES, 3 * BIN_SAMPLES), BURST);
        wait_cycles(60);
        traffic_on = 1'b0;
      end
    join
    wait_cycles(100);
    write(CTRL, 32'h0);
    drain();
    check_overflow_flags();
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
      "workload":      test_workload();
      "kernel_reload": test_kernel_reload();
      "drain":         test_drain();
      "back_to_back":  test_back_to_back();
      "swap":          test_swap();
      "resets":        test_resets();
      "ping_stop":     test_ping_stop();
      "registers":     test_registers();
      "random":        test_random();
      "pause_burst":   test_pause_burst();
      "sustained":     test_sustained();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    wait_cycles(400);
    check_gates_closed($sformatf("at the end of the test, RUN %0d", model.run));

    if (!failed) begin
      if (test_name == "workload") begin
        $display("FIGURE range_bin_cycles %0d", widest_row_interval);
        $display("FIGURE lanes %0d", (fewest_bursts > 0 && fewest_bursts < 1000) ? BEAMS / fewest_bursts : 0);
        $display("FIGURE latency_cycles %0d", worst_latency);
        $display("FIGURE cycles %0d", cycle);
        $display("FIGURE traffic_start_ns %0.1f", traffic_start_ns);
        $display("FIGURE traffic_end_ns %0.1f", traffic_end_ns);
      end
      if (rows_checked > 0)
        $display("FIGURE lanes_latency_cycles %0d", worst_start_latency);
      $display("test %s seed %0d: %0d pixels and %0d APB transfers checked in %0d cycles, worst latency %0d, replay %0d",
               test_name, seed, pixels_checked, accesses, cycle, worst_latency, worst_replay_latency);
      $display("worst latency from A(r) %0d, replay %0d", worst_start_latency, worst_replay_start_latency);
      if (gate_check)
        $display("%0d clock gates closed in %0d idle checks", clock_gate_monitor_pkg::gate_names.size(), gate_checks);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
