// Compounder: line buffers, per-band window weights and the normalized weighted sum of the four bands.
module compounder (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  memory_enable,
  input  logic                  scan_en,

  // beams from the partitions, in lockstep
  input  logic [3:0]            beam_valid,
  input  logic                  beam_ping_first,
  input  logic                  beam_ping_last,
  input  logic [3:0][15:0]      beam_data,

  input  logic [3:0][15:0][7:0] weight_map,

  output logic                  pix_valid,
  output logic [15:0]           pix_data
);

  localparam logic [6:0] LAST_BEAM      = 7'd95;
  localparam logic [3:0] PREFETCH_DEPTH = 4'd8;   // a burst of up to eight beams

  // BEAM REGISTERS
  logic             beam_in_valid;
  logic             beam_in_ping_first;
  logic             beam_in_ping_last;
  logic [3:0][15:0] beam_in_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_in_valid <= 1'b0;
    end else begin
      beam_in_valid <= &beam_valid;
    end
  end

  always_ff @(posedge clk) begin
    beam_in_ping_first <= beam_ping_first;
    beam_in_ping_last  <= beam_ping_last;
    beam_in_data       <= beam_data;
  end

  // The column and write-back selects are registered once per band, so that
  // each drives one band's registers and not all four.
  (* keep *) logic [3:0] band_column;
  (* keep *) logic [3:0] band_ping_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_column <= 4'd0;
    end else begin
      band_column <= {4{&beam_valid & ~beam_ping_first}};
    end
  end

  always_ff @(posedge clk) begin
    band_ping_first <= {4{beam_ping_first}};
  end

  // CLOCK GATE
  // The gate stays open while a beam is registered, a prefetch or replay read
  // is due, a line-buffer access is in flight or any stage holds a column, so
  // it never stalls data.
  logic gclk;
  logic active;

  clock_gate u_gate (
    .clk     (clk),
    .enable  (active),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // LINE BUFFER PORT
  // One port serves beam write-backs, prefetch reads and the row R-1 replay,
  // in that order of priority. All four line buffers get the same command.
  logic [6:0]  beam_index;      // next beam to arrive
  logic [6:0]  fetch_index;     // next word to prefetch
  logic [3:0]  fetch_count;     // prefetched words not yet taken by a beam
  logic        replay_active;
  logic [6:0]  replay_index;
  logic        write_now;
  logic        fetch_now;
  logic        replay_now;

  assign write_now  = beam_in_valid;
  assign fetch_now  = !beam_in_valid && fetch_count != PREFETCH_DEPTH;
  assign replay_now = !beam_in_valid && fetch_count == PREFETCH_DEPTH && replay_active;

  logic [7:0][3:0][31:0]      slot;
  logic [2:0]                 slot_read;
  (* keep *) logic [3:0][2:0] band_slot_read;   // copies of slot_read, one per band
  logic [3:0][31:0]           head;

  for (genvar band = 0; band < 4; band++) begin : gen_head
    assign head[band] = slot[band_slot_read[band]][band];
  end

  logic             command_enable;
  logic             command_write;
  logic [6:0]       command_addr;
  logic [3:0][31:0] command_data;
  logic             command_fetch;
  logic             command_replay;

  // The replay starts after the write-back of beam 95 of the last range bin,
  // so it reads that bin's line. It finishes long before the next ping's
  // first range bin writes any word it still needs.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      beam_index     <= 7'd0;
      fetch_index    <= 7'd0;
      fetch_count    <= 4'd0;
      replay_active  <= 1'b0;
      replay_index   <= 7'd0;
      command_enable <= 1'b0;
      command_write  <= 1'b0;
      command_fetch  <= 1'b0;
      command_replay <= 1'b0;
    end else begin
      command_enable <= write_now | fetch_now | replay_now;
      command_write  <= write_now;
      command_fetch  <= fetch_now;
      command_replay <= replay_now;
      if (write_now) begin
        beam_index  <= (beam_index == LAST_BEAM) ? 7'd0 : beam_index + 7'd1;
        fetch_count <= fetch_count - 4'd1;
        if (beam_in_ping_last && beam_index == LAST_BEAM) begin
          replay_active <= 1'b1;
          replay_index  <= 7'd0;
        end
      end
      if (fetch_now) begin
        fetch_index <= (fetch_index == LAST_BEAM) ? 7'd0 : fetch_index + 7'd1;
        fetch_count <= fetch_count + 4'd1;
      end
      if (replay_now) begin
        replay_index <= replay_index + 7'd1;
        if (replay_index == LAST_BEAM) begin
          replay_active <= 1'b0;
        end
      end
    end
  end

  // Word k holds beam k of line r-2 in the upper half and line r-1 in the
  // lower half. The first range bin of a ping writes its line into both
  // halves, which repeats line 0 above the top edge of the ping.
  always_ff @(posedge gclk) begin
    if (write_now) begin
      command_addr <= beam_index;
    end else if (fetch_now) begin
      command_addr <= fetch_index;
    end else begin
      command_addr <= replay_index;
    end
    for (int band = 0; band < 4; band++) begin
      command_data[band][31:16] <= band_ping_first[band] ? beam_in_data[band] : head[band][15:0];
      command_data[band][15:0]  <= beam_in_data[band];
    end
  end

  // LINE BUFFERS
  logic [3:0][31:0] line_rdata;

  for (genvar band = 0; band < 4; band++) begin : gen_line_buffer
    sram_1p_256x32 u_line_buffer (
      .clk    (gclk),
      .enable (memory_enable),
      .ce    (command_enable),
      .we    (command_write),
      .addr  ({1'b0, command_addr}),
      .wdata (command_data[band]),
      .rdata (line_rdata[band])
    );
  end

  // READ RETURN
  logic       read_fetch_macro;
  logic       read_replay_macro;
  logic       read_fetch;
  logic       read_replay;
  logic [2:0] slot_write;
  logic [2:0] slot_write_next;

  assign slot_write_next = slot_write + 3'(read_fetch);

  // Each slot and band has its own registered load enable, decoded a cycle
  // ahead from the slot that the returning word will take.
  (* keep *) logic [3:0][7:0] slot_load;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_fetch_macro  <= 1'b0;
      read_replay_macro <= 1'b0;
      read_fetch        <= 1'b0;
      read_replay       <= 1'b0;
      slot_write        <= 3'd0;
      slot_read         <= 3'd0;
      band_slot_read    <= '0;
      slot_load         <= '0;
    end else begin
      read_fetch_macro  <= command_fetch;
      read_replay_macro <= command_replay;
      read_fetch        <= read_fetch_macro;
      read_replay       <= read_replay_macro;
      slot_write        <= slot_write_next;
      if (beam_in_valid) begin
        slot_read      <= slot_read + 3'd1;
        band_slot_read <= {4{slot_read + 3'd1}};
      end
      for (int band = 0; band < 4; band++) begin
        for (int index = 0; index < 8; index++) begin
          slot_load[band][index] <= read_fetch_macro && slot_write_next == 3'(index);
        end
      end
    end
  end

  // PREFETCH SLOTS
  always_ff @(posedge gclk) begin
    for (int band = 0; band < 4; band++) begin
      for (int index = 0; index < 8; index++) begin
        if (slot_load[band][index]) begin
          slot[index][band] <= line_rdata[band];
        end
      end
    end
  end

  // COLUMN
  // Beams of a ping's first range bin only write the line buffer. A replay
  // column repeats line R-1 below the bottom edge of the ping.
  logic             beam_column;
  logic             column_valid;
  logic [6:0]       column_index;
  logic             column_first;
  logic             column_second;
  logic             column_last;
  logic [3:0][15:0] column_older;
  logic [3:0][15:0] column_middle;
  logic [3:0][15:0] column_newer;

  assign beam_column = beam_in_valid & ~beam_in_ping_first;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      column_valid  <= 1'b0;
      column_index  <= 7'd0;
      column_first  <= 1'b0;
      column_second <= 1'b0;
      column_last   <= 1'b0;
    end else begin
      column_valid <= beam_column | read_replay;
      if (beam_column || read_replay) begin
        column_index  <= (column_index == LAST_BEAM) ? 7'd0 : column_index + 7'd1;
        column_first  <= column_index == 7'd0;
        column_second <= column_index == 7'd1;
        column_last   <= column_index == LAST_BEAM;
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int band = 0; band < 4; band++) begin
      if (band_column[band]) begin
        column_older[band]  <= head[band][31:16];
        column_middle[band] <= head[band][15:0];
        column_newer[band]  <= beam_in_data[band];
      end else begin
        column_older[band]  <= line_rdata[band][31:16];
        column_middle[band] <= line_rdata[band][15:0];
        column_newer[band]  <= line_rdata[band][15:0];
      end
    end
  end

  // WINDOW CONTROL
  // Pixel k leaves when column k+1 enters the window. Pixel 95 follows column
  // 95 by one cycle with the right column repeated.
  logic valid_2;
  logic valid_3;
  logic first_2;
  logic first_3;
  logic second_2;
  logic second_3;
  logic last_2;
  logic last_3;
  logic window_repeat;
  logic window_shift;
  logic clamp_left;
  logic pixel_4;

  assign window_shift = valid_3 | window_repeat;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2       <= 1'b0;
      valid_3       <= 1'b0;
      first_2       <= 1'b0;
      first_3       <= 1'b0;
      second_2      <= 1'b0;
      second_3      <= 1'b0;
      last_2        <= 1'b0;
      last_3        <= 1'b0;
      window_repeat <= 1'b0;
      clamp_left    <= 1'b0;
      pixel_4       <= 1'b0;
    end else begin
      valid_2       <= column_valid;
      valid_3       <= valid_2;
      first_2       <= column_first;
      first_3       <= first_2;
      second_2      <= column_second;
      second_3      <= second_2;
      last_2        <= column_last;
      last_3        <= last_2;
      window_repeat <= valid_3 & last_3;
      clamp_left    <= valid_3 & second_3;
      pixel_4       <= (valid_3 & ~first_3) | window_repeat;
    end
  end

  // BAND STATISTICS
  logic [3:0][7:0]  weight;
  logic [3:0][15:0] value;

  for (genvar band = 0; band < 4; band++) begin : gen_band
    window_statistics u_statistics (
      .clk           (gclk),
      .older         (column_older[band]),
      .middle        (column_middle[band]),
      .newer         (column_newer[band]),
      .window_shift  (window_shift),
      .window_repeat (window_repeat),
      .clamp_left    (clamp_left),
      .weight_map    (weight_map[band]),
      .weight        (weight[band]),
      .value         (value[band])
    );
  end

  logic [4:0] pixel_delay;   // window sums to weight lookup

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_delay <= 5'd0;
    end else begin
      pixel_delay <= {pixel_delay[3:0], pixel_4};
    end
  end

  // WEIGHTED SUM
  logic [3:0][23:0] product;
  logic [9:0]       weight_sum;
  logic             valid_10;
  logic [26:0]      numerator;
  logic [9:0]       total;
  logic             valid_11;

  always_ff @(posedge gclk) begin
    for (int band = 0; band < 4; band++) begin
      product[band] <= weight[band] * value[band];
    end
    weight_sum <= 10'(weight[0]) + 10'(weight[1]) + 10'(weight[2]) + 10'(weight[3]);
  end

  // The rounded quotient (2N + W) / 2W is N / W rounded half up.
  always_ff @(posedge gclk) begin
    numerator <= {26'(product[0]) + 26'(product[1]) + 26'(product[2]) + 26'(product[3]), 1'b0} + 27'(weight_sum);
    total     <= weight_sum;
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      valid_10 <= 1'b0;
      valid_11 <= 1'b0;
    end else begin
      valid_10 <= pixel_delay[4];
      valid_11 <= valid_10;
    end
  end

  // DIVISION
  logic divider_busy;

  pixel_divider u_divider (
    .clk       (gclk),
    .rst_n     (rst_n),
    .in_valid  (valid_11),
    .numerator (numerator),
    .total     (total),
    .busy      (divider_busy),
    .out_valid (pix_valid),
    .quotient  (pix_data)
  );

  // Open in reset, so the gated registers clear on a clock edge.
  assign active = !rst_n | beam_in_valid | fetch_now | replay_active | command_enable
                | read_fetch_macro | read_replay_macro | read_fetch | read_replay
                | column_valid | valid_2 | valid_3 | window_repeat | pixel_4
                | (|pixel_delay) | valid_10 | valid_11 | divider_busy;

endmodule
