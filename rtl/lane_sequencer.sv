// Range bin scheduler for the lane array, with the element reads and the sample broadcast.
module lane_sequencer #(
  parameter int LANES = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // element queue
  input  logic                   bin_done,
  input  logic [3:0]             slot_ping_first,
  input  logic [3:0]             slot_ping_last,
  output logic                   read_enable,
  output logic [1:0]             read_slot,
  output logic [5:0]             read_element,
  output logic                   slot_release,
  input  logic [31:0]            read_data,

  // kernel feed
  input  logic                   start_loaded,
  output logic                   tap_valid,
  output logic                   tap_group_first,
  output logic [5:0]             tap_element,
  output logic                   sequencer_idle,

  // sample broadcast: flags one copy per lane, the sample straight from the read data
  output logic [LANES-1:0]       lane_valid,
  output logic [LANES-1:0]       lane_first,
  output logic [LANES-1:0]       lane_last,
  output logic [48:0]            lane_sample,

  // finished groups towards the detector
  output logic                   group_ready,
  output logic                   group_first,
  output logic                   group_ping_first,
  output logic                   group_ping_last
);

  localparam int GROUPS     = 96 / LANES;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam logic [GROUP_BITS-1:0] LAST_GROUP = GROUP_BITS'(GROUPS - 1);

  // BIN STATE

  logic                  busy;
  logic [1:0]            slot;
  logic [5:0]            element;
  logic [GROUP_BITS-1:0] group;
  logic                  bin_ping_first;
  logic                  bin_ping_last;
  logic [2:0]            queued;
  logic                  available;
  logic                  bin_end;
  logic                  group_end;
  logic                  start;
  logic [1:0]            start_slot;

  assign available  = queued != 3'd0 || bin_done;
  assign group_end  = busy && element == 6'd0;
  assign bin_end    = group_end && group == LAST_GROUP;
  assign start      = available && start_loaded && (!busy || bin_end);
  assign start_slot = busy ? slot + 2'd1 : slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy           <= 1'b0;
      slot           <= 2'd0;
      element        <= 6'd0;
      group          <= '0;
      bin_ping_first <= 1'b0;
      bin_ping_last  <= 1'b0;
      queued         <= 3'd0;
    end else begin
      queued <= queued + {2'd0, bin_done} - {2'd0, start};
      if (busy) begin
        element <= element - 6'd1;
      end
      if (group_end) begin
        group <= group + 1'b1;
      end
      if (bin_end) begin
        slot <= slot + 2'd1;
        busy <= 1'b0;
      end
      if (start) begin
        busy           <= 1'b1;
        element        <= 6'd63;
        group          <= '0;
        bin_ping_first <= slot_ping_first[start_slot];
        bin_ping_last  <= slot_ping_last[start_slot];
      end
    end
  end

  assign tap_valid       = busy;
  assign tap_group_first = group == '0;
  assign tap_element     = element;
  assign sequencer_idle  = !busy && !available;

  // READ COMMAND
  // The element read is issued one edge after the tap, so the read data feed
  // the lanes' sample registers with no broadcast register between. A slot is
  // released with its last read command.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable  <= 1'b0;
      read_slot    <= 2'd0;
      read_element <= 6'd0;
      slot_release <= 1'b0;
    end else begin
      read_enable  <= busy;
      read_slot    <= slot;
      read_element <= element;
      slot_release <= bin_end;
    end
  end

  // TAP FLAGS ALIGNED WITH THE READ DATA

  logic [1:0] flag_valid;
  logic [1:0] flag_first;
  logic [1:0] flag_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_valid <= 2'd0;
      flag_first <= 2'd0;
      flag_last  <= 2'd0;
    end else begin
      flag_valid <= {flag_valid[0], busy};
      flag_first <= {flag_first[0], busy && element == 6'd63};
      flag_last  <= {flag_last[0], group_end};
    end
  end

  // SAMPLE BROADCAST

  logic signed [15:0] sample_a;
  logic signed [15:0] sample_b;
  logic signed [16:0] sample_sum;

  assign sample_a   = read_data[31:16];
  assign sample_b   = read_data[15:0];
  assign sample_sum = 17'(sample_a) + 17'(sample_b);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= '0;
      lane_first <= '0;
      lane_last  <= '0;
    end else begin
      lane_valid <= {LANES{flag_valid[1]}};
      lane_first <= {LANES{flag_first[1]}};
      lane_last  <= {LANES{flag_last[1]}};
    end
  end

  assign lane_sample = {sample_a, sample_b, sample_sum};

  // GROUP DELAY
  // Six cycles from the last tap to the hold registers, less one for the
  // detector to select lane 0 in the cycle the holds are loaded.

  localparam int GROUP_DELAY = 6;

  logic [GROUP_DELAY-1:0] delay_ready;
  logic [GROUP_DELAY-1:0] delay_first;
  logic [GROUP_DELAY-1:0] delay_ping_first;
  logic [GROUP_DELAY-1:0] delay_ping_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_ready      <= '0;
      delay_first      <= '0;
      delay_ping_first <= '0;
      delay_ping_last  <= '0;
    end else begin
      delay_ready      <= {delay_ready[GROUP_DELAY-2:0], group_end};
      delay_first      <= {delay_first[GROUP_DELAY-2:0], group == '0};
      delay_ping_first <= {delay_ping_first[GROUP_DELAY-2:0], bin_ping_first};
      delay_ping_last  <= {delay_ping_last[GROUP_DELAY-2:0], bin_ping_last};
    end
  end

  assign group_ready      = delay_ready[GROUP_DELAY-1];
  assign group_first      = delay_first[GROUP_DELAY-1];
  assign group_ping_first = delay_ping_first[GROUP_DELAY-1];
  assign group_ping_last  = delay_ping_last[GROUP_DELAY-1];

endmodule
