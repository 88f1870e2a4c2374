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

  // completed and dropped range bins
  output logic        bin_done,
  output logic        bin_dropped,
  output logic [3:0]  slot_ping_first,
  output logic [3:0]  slot_ping_last,

  // read side from the lane sequencer
  input  logic        read_enable,
  input  logic [1:0]  read_slot,
  input  logic [5:0]  read_element,
  input  logic        slot_release,
  output logic [31:0] read_data
);

  // SLOT GUARD
  // A slot is used from the edge that completes its range bin until the lanes
  // have issued its last read. With all four used, the write slot is the one
  // the lanes read, so a range bin whose first element meets that is dropped
  // whole, before any of its elements is written.

  logic [2:0] used;
  logic       dropping;
  logic       carried_first;
  logic       bin_start;
  logic       slots_full;
  logic       write_enable;
  logic       bin_complete;

  assign bin_start    = element_valid && element_index == 6'd0;
  assign slots_full   = used == 3'd4;
  assign bin_dropped  = bin_start && slots_full;
  assign write_enable = element_valid && (bin_start ? !slots_full : !dropping);
  assign bin_complete = write_enable && element_index == 6'd63;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used          <= 3'd0;
      dropping      <= 1'b0;
      carried_first <= 1'b0;
    end else begin
      used <= used + {2'd0, bin_complete} - {2'd0, slot_release};
      if (bin_start) begin
        dropping <= slots_full;
      end
      if (bin_complete) begin
        carried_first <= 1'b0;
      end
      if (bin_dropped && element_ping_first) begin
        carried_first <= 1'b1;
      end
    end
  end

  // WRITE SLOT
  // A range bin cut short keeps the slot, so the next first element overwrites it.
  // A dropped range bin's ping-first mark goes to the next range bin kept.

  logic [1:0] write_slot;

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
        slot_ping_first[write_slot] <= element_ping_first || carried_first;
        slot_ping_last[write_slot]  <= element_ping_last;
      end
    end
  end

  // BUFFER

  sram_2p_256x32 u_buffer (
    .clk    (clk),
    .enable (memory_enable),
    .we    (write_enable),
    .waddr ({write_slot, element_index}),
    .wdata (element_data),
    .re    (read_enable),
    .raddr ({read_slot, read_element}),
    .rdata (read_data)
  );

endmodule
