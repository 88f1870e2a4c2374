// Window statistics of one band: 3x3 sums, speckle contrast index and weight lookup.
module window_statistics (
  input  logic            clk,

  // column of beam k for lines r-2, r-1 and r
  input  logic [15:0]     older,
  input  logic [15:0]     middle,
  input  logic [15:0]     newer,

  // window control, aligned with the window registers
  input  logic            window_shift,
  input  logic            window_repeat,  // shift in a copy of the right column
  input  logic            clamp_left,     // pixel 0 takes its centre column as left

  input  logic [15:0][7:0] weight_map,
  output logic [7:0]      weight,
  output logic [15:0]     value
);

  // COLUMN SQUARES
  logic [31:0] square_older;
  logic [31:0] square_middle;
  logic [31:0] square_newer;
  logic [17:0] column_sum_2;
  logic [15:0] centre_2;

  always_ff @(posedge clk) begin
    square_older  <= older * older;
    square_middle <= middle * middle;
    square_newer  <= newer * newer;
    column_sum_2  <= 18'(older) + 18'(middle) + 18'(newer);
    centre_2      <= middle;
  end

  // COLUMN SUM OF SQUARES
  logic [33:0] column_squares_3;
  logic [17:0] column_sum_3;
  logic [15:0] centre_3;

  always_ff @(posedge clk) begin
    column_squares_3 <= 34'(square_older) + 34'(square_middle) + 34'(square_newer);
    column_sum_3     <= column_sum_2;
    centre_3         <= centre_2;
  end

  // WINDOW
  logic [17:0] left_sum;
  logic [33:0] left_squares;
  logic [17:0] mid_sum;
  logic [33:0] mid_squares;
  logic [15:0] mid_value;
  logic [17:0] right_sum;
  logic [33:0] right_squares;
  logic [15:0] right_value;

  always_ff @(posedge clk) begin
    if (window_shift) begin
      left_sum     <= mid_sum;
      left_squares <= mid_squares;
      mid_sum      <= right_sum;
      mid_squares  <= right_squares;
      mid_value    <= right_value;
      if (!window_repeat) begin
        right_sum     <= column_sum_3;
        right_squares <= column_squares_3;
        right_value   <= centre_3;
      end
    end
  end

  // WINDOW SUMS
  logic [19:0] sum_5;
  logic [35:0] squares_5;
  logic [15:0] centre_5;

  always_ff @(posedge clk) begin
    sum_5     <= 20'(clamp_left ? mid_sum : left_sum) + 20'(mid_sum) + 20'(right_sum);
    squares_5 <= 36'(clamp_left ? mid_squares : left_squares) + 36'(mid_squares) + 36'(right_squares);
    centre_5  <= mid_value;
  end

  // SUM SQUARED IN PARTS, NINE TIMES SUM OF SQUARES
  logic [19:0] high_high_6;
  logic [19:0] high_low_6;
  logic [19:0] low_low_6;
  logic [38:0] squares_nine_6;
  logic [15:0] centre_6;

  always_ff @(posedge clk) begin
    high_high_6    <= sum_5[19:10] * sum_5[19:10];
    high_low_6     <= sum_5[19:10] * sum_5[9:0];
    low_low_6      <= sum_5[9:0] * sum_5[9:0];
    squares_nine_6 <= {squares_5, 3'b000} + 39'(squares_5);
    centre_6       <= centre_5;
  end

  // VARIANCE AND MEAN SQUARED
  // 81 times the variance is 9*S2 - S1^2, which is never negative.
  logic [39:0] sum_squared;
  logic [39:0] sum_squared_7;
  logic [39:0] variance_7;
  logic [15:0] centre_7;

  assign sum_squared = {high_high_6, 20'd0} + {9'd0, high_low_6, 11'd0} + 40'(low_low_6);

  always_ff @(posedge clk) begin
    sum_squared_7 <= sum_squared;
    variance_7    <= 40'(squares_nine_6) - sum_squared;
    centre_7      <= centre_6;
  end

  // WEIGHT INDEX
  function automatic logic [5:0] highest_bit(input logic [39:0] word);
    highest_bit = 6'd0;
    for (int i = 1; i < 40; i++) begin
      if (word[i]) begin
        highest_bit = 6'(i);
      end
    end
  endfunction

  logic [6:0]  variance_exponent;
  logic [6:0]  mean_exponent;
  logic [6:0]  contrast;
  logic [3:0]  index_8;
  logic [15:0] centre_8;

  // The index is msb(D) - msb(P) + 12, clamped to 0 to 15, and 0 when D is 0.
  assign variance_exponent = 7'(highest_bit(variance_7)) + 7'd12;
  assign mean_exponent     = 7'(highest_bit(sum_squared_7));
  assign contrast          = variance_exponent - mean_exponent;

  always_ff @(posedge clk) begin
    if (variance_7 == 40'd0 || variance_exponent < mean_exponent) begin
      index_8 <= 4'd0;
    end else if (contrast > 7'd15) begin
      index_8 <= 4'd15;
    end else begin
      index_8 <= contrast[3:0];
    end
    centre_8 <= centre_7;
  end

  // WEIGHT LOOKUP
  always_ff @(posedge clk) begin
    weight <= weight_map[index_8];
    value  <= centre_8;
  end

endmodule
