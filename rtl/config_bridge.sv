// Core side of the APB crossing, serving top registers and the partitions' byte-wide configuration bus.
module config_bridge (
  input  logic             clk,
  input  logic             rst_n,

  // from the pclk domain, unsynchronized
  input  logic             req,
  input  logic [13:0]      hold_addr,
  input  logic [31:0]      hold_wdata,
  input  logic             hold_write,

  // towards the pclk domain
  output logic             ack,
  output logic             core_alive,
  output logic [31:0]      core_rdata,
  output logic             core_error,

  // top registers
  output logic             reg_write,
  output logic [9:0]       reg_addr,     // word address inside 0x0000 to 0x0FFF
  output logic [31:0]      reg_wdata,
  input  logic [31:0]      reg_rdata,
  input  logic             run,
  input  logic             active_set,
  input  logic             swap_pending,

  // partition configuration buses
  output logic [3:0]       cfg_valid,
  output logic             cfg_write,
  output logic [11:0]      cfg_addr,
  output logic [7:0]       cfg_wdata,
  input  logic [3:0]       cfg_ready,
  input  logic [3:0]       cfg_rvalid,
  input  logic [3:0][7:0]  cfg_rdata
);

  // REQUEST SYNCHRONIZER
  logic req_seen;

  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_seen)
  );

  // CORE ALIVE FLAG
  // The flag rises 8 cycles after reset, so an APB access in the first pclk
  // cycles after rst_n always sees the core as still in reset.
  logic [2:0] alive_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alive_count <= 3'd0;
      core_alive  <= 1'b0;
    end else if (!core_alive) begin
      alive_count <= alive_count + 3'd1;
      core_alive  <= alive_count == 3'd7;
    end
  end

  // STATE
  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    SEND,
    WAIT,
    FINISH,
    ACKNOWLEDGE
  } state_t;

  state_t state;

  logic        lost;           // request dropped by an APB reset while in service
  logic [1:0]  band;
  logic [1:0]  byte_index;
  logic        error;
  logic        completion;
  logic [7:0]  completion_data;

  // ACCESS REGISTERS
  // Copied from the pclk hold registers while the request is stable. They and
  // the result registers have no reset, so a transfer never mixes old and
  // cleared bits.
  logic [13:0] addr;
  logic [31:0] wdata;
  logic        write;
  logic [31:0] rdata;

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      addr  <= hold_addr;
      wdata <= hold_wdata;
      write <= hold_write;
    end
  end

  // ADDRESS DECODE
  // The partition offset is addr[9:0] in words. Kernel words sit at 0x400 to
  // 0x7FF and shading set s at 0x100*s to 0x100*s + 0xFF.
  logic [3:0]  region;
  logic        kernel_access;
  logic        shading_access;
  logic        active_shading_access;
  logic        refused;

  assign region                = addr[13:10];
  assign kernel_access         = addr[9:8] == 2'b01;
  assign shading_access        = addr[9:7] == 3'b000;
  assign active_shading_access = shading_access && (addr[6] == active_set);

  // A pending swap refuses both sets, so that the set it makes active cannot
  // change between the request and the ping start.
  assign refused = run && (kernel_access || active_shading_access) || swap_pending && shading_access;

  // COMPLETIONS FROM THE PARTITIONS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      completion <= 1'b0;
    end else begin
      completion <= cfg_ready[band] | cfg_rvalid[band];
    end
  end

  always_ff @(posedge clk) begin
    completion_data <= cfg_rdata[band];
  end

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      ack        <= 1'b0;
      lost       <= 1'b0;
      band       <= 2'd0;
      byte_index <= 2'd0;
      error      <= 1'b0;
      reg_write  <= 1'b0;
      cfg_valid  <= 4'd0;
    end else begin
      reg_write <= 1'b0;
      cfg_valid <= 4'd0;
      if (state != IDLE && !req_seen) begin
        lost <= 1'b1;
      end
      case (state)
        IDLE: begin
          lost <= 1'b0;
          if (req_seen) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          error      <= 1'b0;
          byte_index <= 2'd0;
          if (region == 4'd0) begin
            reg_write <= write;
            state     <= FINISH;
          end else if (region <= 4'd4) begin
            band <= 2'(region - 4'd1);
            if (refused) begin
              error <= 1'b1;
              state <= FINISH;
            end else begin
              state <= SEND;
            end
          end else begin
            state <= FINISH;
          end
        end
        SEND: begin
          cfg_valid[band] <= 1'b1;
          state           <= WAIT;
        end
        WAIT: begin
          if (completion) begin
            byte_index <= byte_index + 2'd1;
            state      <= (byte_index == 2'd3) ? FINISH : SEND;
          end
        end
        FINISH: begin
          // A request dropped by an APB reset gets no acknowledge. Otherwise
          // the next request, raised after that reset, would complete with
          // this transfer's result.
          if (lost || !req_seen) begin
            state <= IDLE;
          end else begin
            ack   <= 1'b1;
            state <= ACKNOWLEDGE;
          end
        end
        default: begin
          // ACKNOWLEDGE
          if (!req_seen) begin
            ack   <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // READ DATA
  logic byte_done;

  assign byte_done = state == WAIT && completion && !write;

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      rdata <= (region == 4'd0 && !write) ? reg_rdata : 32'd0;
    end else begin
      if (byte_done && byte_index == 2'd0) begin
        rdata[7:0] <= completion_data;
      end
      if (byte_done && byte_index == 2'd1) begin
        rdata[15:8] <= completion_data;
      end
      if (byte_done && byte_index == 2'd2) begin
        rdata[23:16] <= completion_data;
      end
      if (byte_done && byte_index == 2'd3) begin
        rdata[31:24] <= completion_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == FINISH) begin
      core_rdata <= rdata;
      core_error <= error;
    end
  end

  // TOP REGISTER ACCESS
  assign reg_addr  = addr[9:0];
  assign reg_wdata = wdata;

  // BYTE TRANSFERS
  always_ff @(posedge clk) begin
    if (state == SEND) begin
      cfg_write <= write;
      cfg_addr  <= {addr[9:0], byte_index};
      cfg_wdata <= wdata[8*byte_index +: 8];
    end
  end

endmodule
