package hengelo_bf_guard_ref_pkg;

  // SIZES
  localparam int ELEMENTS = 64;
  localparam int BANDS = 4;
  localparam int BEAMS = 96;
  localparam int TAPS = 159;
  localparam int KERNEL_WORDS = 256;
  localparam int BIN_SAMPLES = ELEMENTS * BANDS;
  localparam int WEIGHT_ENTRIES = 16;
  localparam int LANES = 3;  // lanes of band_beamformer, which the benches cannot read from the RTL

  // RESET VALUES
  localparam int PING_LENGTH_RESET = 16;
  localparam int SHIFT_RESET = 16;

  typedef struct {
    logic [15:0] value;
    int ping;
    int row;
    int beam;
    bit replay;
    longint trigger_cycle;  // capture cycle of the sample that completed the row's lower line
  } pixel_t;

  // ARITHMETIC
  function automatic longint limit(longint value, longint low, longint high, ref bit saturated);
    if (value < low) begin
      saturated = 1'b1;
      return low;
    end
    if (value > high) begin
      saturated = 1'b1;
      return high;
    end
    return value;
  endfunction

  function automatic longint upper_half(logic [31:0] word);
    return longint'($signed(word[31:16]));
  endfunction

  function automatic longint lower_half(logic [31:0] word);
    return longint'($signed(word[15:0]));
  endfunction

  function automatic longint round_shift(longint value, int shift);
    if (shift == 0)
      return value;
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic int floor_log2(longint value);
    int position = -1;
    for (int bit_index = 0; bit_index < 63; bit_index++)
      if (value[bit_index])
        position = bit_index;
    return position;
  endfunction

  function automatic logic [31:0] shade(logic [31:0] sample, logic [31:0] coefficient);
    longint sample_real = upper_half(sample);
    longint sample_imag = lower_half(sample);
    longint coefficient_real = upper_half(coefficient);
    longint coefficient_imag = lower_half(coefficient);
    longint product_real = sample_real * coefficient_real - sample_imag * coefficient_imag;
    longint product_imag = sample_real * coefficient_imag + sample_imag * coefficient_real;
    bit ignored = 1'b0;
    longint rounded_real = limit((product_real + 16384) >>> 15, -32768, 32767, ignored);
    longint rounded_imag = limit((product_imag + 16384) >>> 15, -32768, 32767, ignored);
    return {rounded_real[15:0], rounded_imag[15:0]};
  endfunction

  function automatic int weight_index(longint sum, longint sum_of_squares);
    longint variance = 9 * sum_of_squares - sum * sum;
    int index;
    if (variance == 0)
      return 0;
    index = floor_log2(variance) - floor_log2(sum * sum) + 12;
    if (index < 0)
      index = 0;
    if (index > 15)
      index = 15;
    return index;
  endfunction

  function automatic logic [15:0] compound(longint numerator, longint total);
    longint pixel;
    if (total == 0)
      return 16'd0;
    pixel = (2 * numerator + total) / (2 * total);
    return pixel[15:0];
  endfunction

  // ONE BAND
  class band_model;
    logic [31:0] kernel[KERNEL_WORDS];
    logic [31:0] shading[2][ELEMENTS];
    int beam_shift;
    int det_shift;
    bit overflow;
    bit dropped;
    logic [31:0] shaded[ELEMENTS];
    logic [15:0] values[BEAMS];

    function new();
      foreach (kernel[index])
        kernel[index] = '0;
      foreach (shading[set, element])
        shading[set][element] = '0;
      clear_registers();
    endfunction

    function void clear_registers();
      beam_shift = SHIFT_RESET;
      det_shift = SHIFT_RESET;
      overflow = 1'b0;
      dropped = 1'b0;
    endfunction

    function void take_element(int element, logic [31:0] sample, int set);
      shaded[element] = shade(sample, shading[set][element]);
    endfunction

    function void form_beams();
      for (int beam = 0; beam < BEAMS; beam++) begin
        longint sum_real = 0;
        longint sum_imag = 0;
        longint scaled_real;
        longint scaled_imag;
        longint power;
        bit saturated = 1'b0;

        for (int element = 0; element < ELEMENTS; element++) begin
          longint a = upper_half(shaded[element]);
          longint b = lower_half(shaded[element]);
          longint c = upper_half(kernel[beam - element + ELEMENTS - 1]);
          longint d = lower_half(kernel[beam - element + ELEMENTS - 1]);
          sum_real += a * c - b * d;
          sum_imag += a * d + b * c;
        end

        scaled_real = limit(round_shift(sum_real, beam_shift), -32768, 32767, saturated);
        scaled_imag = limit(round_shift(sum_imag, beam_shift), -32768, 32767, saturated);
        power = scaled_real * scaled_real + scaled_imag * scaled_imag;
        power = limit(round_shift(power, det_shift), 0, 65535, saturated);
        overflow |= saturated;
        values[beam] = power[15:0];
      end
    endfunction
  endclass

  // WHOLE DESIGN
  class hengelo_bf_model;
    band_model bands[BANDS];
    logic [7:0] weights[BANDS][WEIGHT_ENTRIES];

    // core registers
    bit run;
    bit active_set;
    bit swap_pending;
    int ping_length;

    // ping in progress
    bit in_ping;
    int ping_count;
    int ping_bins;
    int ping_set;
    int range_bin;
    int kept_bins;      // range bins of the ping that reached the lanes, which number its rows
    bit bin_dropped;    // the range bin being taken was dropped by the partitions' guard
    int sample_index;
    logic [31:0] bin_samples[BIN_SAMPLES];
    logic [15:0] lines[BANDS][3][BEAMS];

    // output
    pixel_t expected[$];
    int bins_done;
    int bins_dropped;

    function new();
      foreach (bands[band])
        bands[band] = new();
      ping_count = 0;
      bins_done = 0;
      bins_dropped = 0;
      clear_registers();
    endfunction

    function void clear_registers();
      foreach (bands[band])
        bands[band].clear_registers();
      foreach (weights[band, entry])
        weights[band][entry] = 8'd0;
      run = 1'b0;
      active_set = 1'b0;
      swap_pending = 1'b0;
      ping_length = PING_LENGTH_RESET;
      in_ping = 1'b0;
      bin_dropped = 1'b0;
      sample_index = 0;
    endfunction

    // A core reset clears the registers and the work in flight, and the tables keep their contents. Pixels that
    // can still leave before the core enters reset stay expected until the bench drops them.
    function void core_reset();
      clear_registers();
    endfunction

    function void set_run(bit value);
      if (!value) begin
        in_ping = 1'b0;
        bin_dropped = 1'b0;
        sample_index = 0;
      end
      run = value;
    endfunction

    function logic [31:0] weight_word(int band, int word);
      return {weights[band][4 * word + 3], weights[band][4 * word + 2], weights[band][4 * word + 1], weights[band][4 * word]};
    endfunction

    function void set_weight_word(int band, int word, logic [31:0] data);
      for (int entry = 0; entry < 4; entry++)
        weights[band][4 * word + entry] = data[8 * entry +: 8];
    endfunction

    function bit overflow_of(int band);
      return bands[band].overflow;
    endfunction

    // The range bin being taken is dropped whole in every partition. It gives no beams and no row, and the ping's
    // rows are those of its kept range bins. A ping whose last range bin is dropped gets no replay.
    function void drop_bin();
      bin_dropped = 1'b1;
      foreach (bands[band])
        bands[band].dropped = 1'b1;
    endfunction

    function void take_sample(logic [31:0] word, longint cycle);
      if (!run)
        return;
      if (!in_ping) begin
        if (swap_pending) begin
          active_set = !active_set;
          swap_pending = 1'b0;
        end
        in_ping = 1'b1;
        ping_count++;
        ping_set = active_set;
        ping_bins = (ping_length == 0) ? 4096 : ping_length;
        range_bin = 0;
        kept_bins = 0;
        bin_dropped = 1'b0;
        sample_index = 0;
      end
      bin_samples[sample_index] = word;
      sample_index++;
      if (sample_index == BIN_SAMPLES)
        finish_bin(cycle);
    endfunction

    function void finish_bin(longint cycle);
      int slot = kept_bins % 3;
      bit ping_end = range_bin == ping_bins - 1;

      if (bin_dropped) begin
        bin_dropped = 1'b0;
        bins_dropped++;
        if (ping_end)
          in_ping = 1'b0;
        range_bin++;
        sample_index = 0;
        return;
      end

      for (int band = 0; band < BANDS; band++) begin
        for (int element = 0; element < ELEMENTS; element++)
          bands[band].take_element(element, bin_samples[BANDS * element + band], ping_set);
        bands[band].form_beams();
        for (int beam = 0; beam < BEAMS; beam++)
          lines[band][slot][beam] = bands[band].values[beam];
      end
      bins_done++;

      if (kept_bins >= 1)
        emit_row(kept_bins - 1, (kept_bins >= 2) ? kept_bins - 2 : 0, kept_bins, 1'b0, cycle);
      if (ping_end) begin
        emit_row(kept_bins, (kept_bins >= 1) ? kept_bins - 1 : 0, kept_bins, 1'b1, cycle);
        in_ping = 1'b0;
      end
      kept_bins++;
      range_bin++;
      sample_index = 0;
    endfunction

    function void emit_row(int row, int line_above, int line_below, bit replay, longint cycle);
      int window_lines[3];
      window_lines[0] = line_above % 3;
      window_lines[1] = row % 3;
      window_lines[2] = line_below % 3;

      for (int beam = 0; beam < BEAMS; beam++) begin
        longint numerator = 0;
        longint total = 0;
        pixel_t pixel;
        for (int band = 0; band < BANDS; band++) begin
          longint sum = 0;
          longint sum_of_squares = 0;
          int weight;
          foreach (window_lines[line]) begin
            for (int offset = -1; offset <= 1; offset++) begin
              int column = beam + offset;
              longint value;
              if (column < 0)
                column = 0;
              if (column > BEAMS - 1)
                column = BEAMS - 1;
              value = longint'(lines[band][window_lines[line]][column]);
              sum += value;
              sum_of_squares += value * value;
            end
          end
          weight = weights[band][weight_index(sum, sum_of_squares)];
          numerator += longint'(weight) * longint'(lines[band][window_lines[1]][beam]);
          total += longint'(weight);
        end
        pixel.value = compound(numerator, total);
        pixel.ping = ping_count;
        pixel.row = row;
        pixel.beam = beam;
        pixel.replay = replay;
        pixel.trigger_cycle = cycle;
        expected.push_back(pixel);
      end
    endfunction
  endclass

endpackage
