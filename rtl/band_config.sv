// Configuration bus decoder with table access arbitration and the partition registers.
module band_config (
  input  logic        clk,
  input  logic        rst_n,

  // configuration port
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [7:0]  cfg_wdata,
  output logic        cfg_ready,
  output logic        cfg_rvalid,
  output logic [7:0]  cfg_rdata,

  // shading table
  output logic        shading_req,
  output logic        shading_write,
  output logic        shading_set,
  output logic [5:0]  shading_element,
  output logic [31:0] shading_word,
  input  logic        shading_grant,
  input  logic [63:0] shading_rdata,

  // kernel table
  output logic        kernel_req,
  output logic        kernel_write,
  output logic [7:0]  kernel_index,
  output logic [31:0] kernel_word,
  input  logic        kernel_grant,
  input  logic [31:0] kernel_rdata,

  // partition registers
  output logic [4:0]  beam_shift,
  output logic [4:0]  det_shift,
  input  logic        overflow_event,
  input  logic        drop_event
);

  // PORT REGISTERS

  logic        port_valid;
  logic        port_write;
  logic [11:0] port_addr;
  logic [7:0]  port_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_write <= 1'b0;
      port_addr  <= 12'd0;
      port_wdata <= 8'd0;
    end else begin
      port_valid <= cfg_valid;
      port_write <= cfg_write;
      port_addr  <= cfg_addr;
      port_wdata <= cfg_wdata;
    end
  end

  // HELD REQUEST

  logic        request_write;
  logic [11:0] request_addr;
  logic [7:0]  request_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_write <= 1'b0;
      request_addr  <= 12'd0;
      request_wdata <= 8'd0;
    end else if (port_valid) begin
      request_write <= port_write;
      request_addr  <= port_addr;
      request_wdata <= port_wdata;
    end
  end

  // DECODE

  logic [1:0] byte_index;
  logic       is_shading;
  logic       is_kernel;
  logic       is_table;
  logic       is_beam_shift;
  logic       is_det_shift;
  logic       is_overflow;
  logic       needs_table;

  assign byte_index    = request_addr[1:0];
  assign is_shading    = request_addr[11:9] == 3'b000;
  assign is_kernel     = request_addr[11:10] == 2'b01;
  assign is_table      = is_shading || is_kernel;
  assign is_beam_shift = request_addr == 12'h800;
  assign is_det_shift  = request_addr == 12'h804;
  assign is_overflow   = request_addr == 12'h808;
  assign needs_table   = is_table && (!request_write || byte_index == 2'd3);

  // ACCESS STATE

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    TABLE,
    FETCH,
    REPLY
  } state_t;

  state_t state;
  logic   granted;

  assign granted = (is_shading && shading_grant) || (is_kernel && kernel_grant);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (port_valid) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          state <= needs_table ? TABLE : IDLE;
        end
        TABLE: begin
          if (granted) begin
            state <= request_write ? IDLE : FETCH;
          end
        end
        FETCH: begin
          state <= REPLY;
        end
        REPLY: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // TABLE REQUESTS
  // Bytes 0 to 2 of a table word are staged, and the byte-3 write commits the
  // whole word, so a table word is never left half written.

  logic [23:0] staging;

  logic staging_load;

  assign staging_load = state == DECODE && is_table && request_write;

  always_ff @(posedge clk) begin
    if (staging_load && byte_index == 2'd0) begin
      staging[7:0] <= request_wdata;
    end
    if (staging_load && byte_index == 2'd1) begin
      staging[15:8] <= request_wdata;
    end
    if (staging_load && byte_index == 2'd2) begin
      staging[23:16] <= request_wdata;
    end
  end

  assign shading_req     = state == TABLE && is_shading;
  assign shading_write   = request_write;
  assign shading_set     = request_addr[8];
  assign shading_element = request_addr[7:2];
  assign shading_word    = {request_wdata, staging};
  assign kernel_req      = state == TABLE && is_kernel;
  assign kernel_write    = request_write;
  assign kernel_index    = request_addr[9:2];
  assign kernel_word     = {request_wdata, staging};

  // PARTITION REGISTERS
  // An overflow or a drop in the same cycle as its clear is kept.

  logic register_write;
  logic overflow;
  logic dropped;

  assign register_write = state == DECODE && request_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_shift <= 5'd16;
      det_shift  <= 5'd16;
      overflow   <= 1'b0;
      dropped    <= 1'b0;
    end else begin
      if (register_write && is_beam_shift) begin
        beam_shift <= request_wdata[4:0];
      end
      if (register_write && is_det_shift) begin
        det_shift <= request_wdata[4:0];
      end
      if (register_write && is_overflow && request_wdata[0]) begin
        overflow <= 1'b0;
      end
      if (overflow_event) begin
        overflow <= 1'b1;
      end
      if (register_write && is_overflow && request_wdata[1]) begin
        dropped <= 1'b0;
      end
      if (drop_event) begin
        dropped <= 1'b1;
      end
    end
  end

  // REPLIES

  logic [7:0] register_data;
  logic [7:0] table_data;

  always_comb begin
    register_data = 8'd0;
    if (is_beam_shift) begin
      register_data = {3'd0, beam_shift};
    end
    if (is_det_shift) begin
      register_data = {3'd0, det_shift};
    end
    if (is_overflow) begin
      register_data = {6'd0, dropped, overflow};
    end
  end

  assign table_data = is_shading ? shading_rdata[{shading_set, byte_index, 3'd0} +: 8]
                                 : kernel_rdata[{byte_index, 3'd0} +: 8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ready  <= 1'b0;
      cfg_rvalid <= 1'b0;
      cfg_rdata  <= 8'd0;
    end else begin
      cfg_ready  <= request_write && ((state == DECODE && !needs_table) || (state == TABLE && granted));
      cfg_rvalid <= !request_write && ((state == DECODE && !needs_table) || state == REPLY);
      if (state == DECODE && !request_write && !needs_table) begin
        cfg_rdata <= register_data;
      end else if (state == REPLY) begin
        cfg_rdata <= table_data;
      end
    end
  end

endmodule
