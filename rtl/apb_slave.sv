// APB3 slave in the pclk domain, passing each access to the core through a request and acknowledge handshake.
module apb_slave (
  input  logic        pclk,
  input  logic        rst_n,          // presetn after its synchronizer
  input  logic        core_rst_n,     // rst_n straight from its port, asynchronous here

  // APB3
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] paddr,          // byte address, bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // towards the core domain
  output logic        req,
  output logic [13:0] hold_addr,      // word address, paddr[15:2]
  output logic [31:0] hold_wdata,
  output logic        hold_write,

  // from the core domain, unsynchronized
  input  logic        ack,
  input  logic        core_alive,
  input  logic [31:0] core_rdata,
  input  logic        core_error
);

  // SYNCHRONIZERS
  logic ack_seen;
  logic alive_seen;

  sync_2ff u_ack_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  // The core reset reaches the pclk side through two flops of its own, which have no
  // reset, and only their output clears the alive flag. The flag and every response
  // register behind it then change just after a pclk edge, never between the edges.
  logic core_running;

  sync_2ff u_core_reset_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_running)
  );

  // The APB reset leaves the alive flag alone, so an access in the first cycle after
  // that reset is served.
  sync_2ff u_alive_sync (
    .clk   (pclk),
    .rst_n (core_running),
    .d     (core_alive),
    .q     (alive_seen)
  );

  // ACCESS PHASE
  logic access;
  logic start;

  assign access = psel & penable & ~pready;
  assign start  = access & ~req & alive_seen & ~ack_seen;

  // HOLD REGISTERS
  // These have no reset, so a request that the core has already seen keeps its
  // address and data through an APB reset.
  always_ff @(posedge pclk) begin
    if (start) begin
      hold_addr  <= paddr[15:2];
      hold_wdata <= pwdata;
      hold_write <= pwrite;
    end
  end

  // HANDSHAKE AND RESPONSE
  // A core in reset wins over an acknowledge already seen, so every access that
  // meets a core reset ends with an error.
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      req     <= 1'b0;
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= 32'd0;
    end else begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= 32'd0;
      if (req) begin
        if (!alive_seen) begin
          req     <= 1'b0;
          pready  <= 1'b1;
          pslverr <= 1'b1;
        end else if (ack_seen) begin
          req     <= 1'b0;
          pready  <= 1'b1;
          pslverr <= core_error;
          prdata  <= core_rdata;
        end
      end else if (access && !alive_seen) begin
        pready  <= 1'b1;
        pslverr <= 1'b1;
      end else if (start) begin
        req <= 1'b1;
      end
    end
  end

endmodule
