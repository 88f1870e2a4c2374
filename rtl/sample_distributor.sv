// Sample distributor: splits the input stream by band and presents each element to all four partitions at once.
module sample_distributor (
  input  logic             clk,
  input  logic             rst_n,

  // input stream
  input  logic             smp_valid,
  input  logic [31:0]      smp_data,

  // configuration
  input  logic             run,
  input  logic [11:0]      ping_length,
  input  logic             active_set,
  input  logic             swap_pending,
  output logic             ping_start,

  // band streams, common controls and one data word per band
  output logic             band_run,
  output logic             band_valid,
  output logic             band_first,
  output logic             band_ping_first,
  output logic             band_ping_last,
  output logic             band_set,
  output logic [3:0][31:0] band_data
);

  // INPUT REGISTER
  logic        input_valid;
  logic [31:0] input_data;
  logic        run_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      run_q       <= 1'b0;
    end else begin
      input_valid <= smp_valid;
      run_q       <= run;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= smp_data;
  end

  // COUNTERS
  logic        accept;
  logic [1:0]  band;
  logic [5:0]  element;
  logic        in_ping;
  logic        first_bin;
  logic [11:0] bins_left;      // range bins of the ping after the current one
  logic        ping_set;

  assign accept     = input_valid & run_q;
  assign ping_start = accept & ~in_ping;

  // Clearing RUN returns every counter to the start of a ping, which drops a
  // partial range bin. PING_LENGTH = 0 wraps to 4095 bins left, so 4096 bins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band      <= 2'd0;
      element   <= 6'd0;
      in_ping   <= 1'b0;
      first_bin <= 1'b0;
      bins_left <= 12'd0;
      ping_set  <= 1'b0;
    end else if (!run_q) begin
      band      <= 2'd0;
      element   <= 6'd0;
      in_ping   <= 1'b0;
    end else if (accept) begin
      band <= band + 2'd1;
      if (ping_start) begin
        in_ping   <= 1'b1;
        first_bin <= 1'b1;
        bins_left <= ping_length - 12'd1;
        ping_set  <= active_set ^ swap_pending;
      end
      if (band == 2'd3) begin
        element <= element + 6'd1;
        if (element == 6'd63) begin
          first_bin <= 1'b0;
          if (bins_left == 12'd0) begin
            in_ping <= 1'b0;
          end else begin
            bins_left <= bins_left - 12'd1;
          end
        end
      end
    end
  end

  // BAND DATA
  // Partitions 0 to 2 read their hold registers directly. Band 0 of the next
  // element can only overwrite them one cycle after band_valid, when the
  // partitions have taken the element.
  always_ff @(posedge clk) begin
    if (accept) begin
      band_data[band] <= input_data;
    end
  end

  // BAND OUTPUTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_run        <= 1'b0;
      band_valid      <= 1'b0;
      band_first      <= 1'b0;
      band_ping_first <= 1'b0;
      band_ping_last  <= 1'b0;
      band_set        <= 1'b0;
    end else begin
      band_run   <= run_q;
      band_valid <= accept && band == 2'd3;
      if (accept && band == 2'd3) begin
        band_first      <= element == 6'd0;
        band_ping_first <= first_bin;
        band_ping_last  <= bins_left == 12'd0;
        band_set        <= ping_set;
      end
    end
  end

endmodule
