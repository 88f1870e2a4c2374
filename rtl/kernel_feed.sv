// Kernel table reads, pre-sums and chain control for the lane array.
module kernel_feed #(
  parameter int LANES = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             memory_enable,
  input  logic             run,

  // lane sequencer
  input  logic             tap_valid,
  input  logic             tap_group_first,
  input  logic [5:0]       tap_element,
  input  logic             sequencer_idle,
  output logic             start_loaded,

  // kernel table access from the configuration bus
  input  logic             kernel_req,
  input  logic             kernel_write,
  input  logic [7:0]       kernel_index,
  input  logic [31:0]      kernel_word,
  output logic             kernel_grant,
  output logic [31:0]      kernel_rdata,

  // chain control, one copy per lane, and the word entering lane LANES-1
  output logic [LANES-1:0] chain_shift,
  output logic [LANES-1:0] chain_load,
  output logic [LANES-1:0] chain_from_start,
  output logic [LANES-1:0] preload_shift,
  output logic [LANES-1:0] start_shift,
  output logic [49:0]      chain_word
);

  localparam int COUNT_BITS = $clog2(LANES);
  localparam logic [COUNT_BITS-1:0] LAST_LOAD = COUNT_BITS'(LANES - 1);

  // RUN EDGE

  logic run_port;
  logic run_last;
  logic run_rise;

  assign run_rise = run_port && !run_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_port <= 1'b0;
      run_last <= 1'b0;
    end else begin
      run_port <= run;
      run_last <= run_port;
    end
  end

  // START REGISTER LOAD
  // h[0] to h[LANES-1] are read again at every rise of run, once the sequencer
  // is between range bins, and no range bin starts before they are in place.

  logic                  load_pending;
  logic                  loading;
  logic [COUNT_BITS-1:0] load_count;
  logic                  load_last;

  assign load_last = loading && load_count == LAST_LOAD;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pending <= 1'b0;
      loading      <= 1'b0;
      load_count   <= '0;
      start_loaded <= 1'b0;
    end else begin
      if (loading) begin
        load_count <= load_count + 1'b1;
      end
      if (load_last) begin
        loading      <= 1'b0;
        start_loaded <= !load_pending;
      end
      if (load_pending && !loading && !tap_valid) begin
        loading      <= 1'b1;
        load_count   <= '0;
        load_pending <= 1'b0;
      end
      if (run_rise) begin
        load_pending <= 1'b1;
        start_loaded <= 1'b0;
      end
    end
  end

  // READ ADDRESS AND CHAIN CONTROL
  // Tap t of group g reads h[LANES*g + LANES-1 + t] for t = 1 to 63, and the
  // first LANES of them also go into the preload chain for group g+1.

  logic [5:0] tap_index;
  logic [7:0] group_start;
  logic [7:0] next_group_start;
  logic       read_enable;
  logic [7:0] read_addr;
  logic       ctrl_shift;
  logic       ctrl_load;
  logic       ctrl_from_start;
  logic       ctrl_preload;
  logic       ctrl_start;

  assign tap_index        = ~tap_element;
  assign next_group_start = tap_group_first ? 8'(LANES - 1) : group_start + 8'(LANES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable     <= 1'b0;
      read_addr       <= 8'd0;
      group_start     <= 8'd0;
      ctrl_shift      <= 1'b0;
      ctrl_load       <= 1'b0;
      ctrl_from_start <= 1'b0;
      ctrl_preload    <= 1'b0;
      ctrl_start      <= 1'b0;
    end else begin
      read_enable     <= loading || (tap_valid && tap_index != 6'd0);
      ctrl_shift      <= tap_valid && tap_index != 6'd0;
      ctrl_load       <= tap_valid && tap_index == 6'd0;
      ctrl_from_start <= tap_group_first;
      ctrl_preload    <= tap_valid && tap_index != 6'd0 && tap_index <= 6'(LANES);
      ctrl_start      <= loading;
      if (loading) begin
        read_addr <= 8'(load_count);
      end else if (tap_valid && tap_index == 6'd0) begin
        read_addr   <= next_group_start;
        group_start <= next_group_start;
      end else if (tap_valid) begin
        read_addr <= read_addr + 8'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_shift      <= '0;
      chain_load       <= '0;
      chain_from_start <= '0;
      preload_shift    <= '0;
      start_shift      <= '0;
    end else begin
      chain_shift      <= {LANES{ctrl_shift}};
      chain_load       <= {LANES{ctrl_load}};
      chain_from_start <= {LANES{ctrl_from_start}};
      preload_shift    <= {LANES{ctrl_preload}};
      start_shift      <= {LANES{ctrl_start}};
    end
  end

  // KERNEL TABLE
  // The datapath owns the port while any range bin is queued or running, and
  // a configuration access takes a free cycle only when the array is idle.

  logic kernel_ce;
  logic kernel_we;

  assign kernel_grant = kernel_req && !read_enable && sequencer_idle && !load_pending && !loading;
  assign kernel_ce    = read_enable || kernel_grant;
  assign kernel_we    = kernel_grant && kernel_write;

  sram_1p_256x32 u_kernel (
    .clk    (clk),
    .enable (memory_enable),
    .ce    (kernel_ce),
    .we    (kernel_we),
    .addr  (read_enable ? read_addr : kernel_index),
    .wdata (kernel_word),
    .rdata (kernel_rdata)
  );

  // PRE-SUMS

  logic signed [15:0] kernel_c;
  logic signed [15:0] kernel_d;
  logic signed [16:0] kernel_d_minus_c;
  logic signed [16:0] kernel_c_plus_d;

  assign kernel_c         = kernel_rdata[31:16];
  assign kernel_d         = kernel_rdata[15:0];
  assign kernel_d_minus_c = 17'(kernel_d) - 17'(kernel_c);
  assign kernel_c_plus_d  = 17'(kernel_c) + 17'(kernel_d);
  assign chain_word       = {kernel_c, kernel_d_minus_c, kernel_c_plus_d};

endmodule
