// Element buffer holding four range bins of premultiplied samples.
module element_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        memory_enable,

  // write side from the band input
  input  logic        element_valid,
  input  logic [5:0]  element_index,
  input  logic [31:0] element_data,
  input  logic        element_ping_first,
  input  logic        element_ping_last,

  // completed range bins
  output logic        bin_done,
  output logic [3:0]  slot_ping_first,
  output logic [3:0]  slot_ping_last,

  // read side from the lane sequencer
  input  logic        read_enable,
  input  logic [1:0]  read_slot,
  input  logic [5:0]  read_element,
  output logic [31:0] read_data
);

  // WRITE SLOT
  // A range bin cut short keeps the slot, so the next first element overwrites it.

  logic [1:0] write_slot;
  logic       bin_complete;

  assign bin_complete = element_valid && element_index == 6'd63;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot      <= 2'd0;
      bin_done        <= 1'b0;
      slot_ping_first <= 4'd0;
      slot_ping_last  <= 4'd0;
    end else begin
      bin_done <= bin_complete;
      if (bin_complete) begin
        write_slot                  <= write_slot + 2'd1;
        slot_ping_first[write_slot] <= element_ping_first;
        slot_ping_last[write_slot]  <= element_ping_last;
      end
    end
  end

  // BUFFER

  sram_2p_256x32 u_buffer (
    .clk    (clk),
    .enable (memory_enable),
    .we    (element_valid),
    .waddr ({write_slot, element_index}),
    .wdata (element_data),
    .re    (read_enable),
    .raddr ({read_slot, read_element}),
    .rdata (read_data)
  );

endmodule
