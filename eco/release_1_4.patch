diff --git a/rtl/band_beamformer.sv b/rtl/band_beamformer.sv
index 48752a3..8a646c6 100644
--- a/rtl/band_beamformer.sv
+++ b/rtl/band_beamformer.sv
@@ -67,6 +67,7 @@ module band_beamformer #(
   logic [4:0]  beam_shift;
   logic [4:0]  det_shift;
   logic        overflow_event;
+  logic        bin_dropped;
 
   band_config u_config (
     .clk             (clk),
@@ -93,7 +94,8 @@ module band_beamformer #(
     .kernel_rdata    (kernel_rdata),
     .beam_shift      (beam_shift),
     .det_shift       (det_shift),
-    .overflow_event  (overflow_event)
+    .overflow_event  (overflow_event),
+    .drop_event      (bin_dropped)
   );
 
   // SAMPLE INPUT AND ELEMENT BUFFER
@@ -130,6 +132,7 @@ module band_beamformer #(
   );
 
   logic        bin_done;
+  logic        slot_release;
   logic [3:0]  slot_ping_first;
   logic [3:0]  slot_ping_last;
   logic        read_enable;
@@ -147,11 +150,13 @@ module band_beamformer #(
     .element_ping_first (element_ping_first),
     .element_ping_last  (element_ping_last),
     .bin_done           (bin_done),
+    .bin_dropped        (bin_dropped),
     .slot_ping_first    (slot_ping_first),
     .slot_ping_last     (slot_ping_last),
     .read_enable        (read_enable),
     .read_slot          (read_slot),
     .read_element       (read_element),
+    .slot_release       (slot_release),
     .read_data          (read_data)
   );
 
@@ -182,6 +187,7 @@ module band_beamformer #(
     .read_enable      (read_enable),
     .read_slot        (read_slot),
     .read_element     (read_element),
+    .slot_release     (slot_release),
     .read_data        (read_data),
     .start_loaded     (start_loaded),
     .tap_valid        (tap_valid),
diff --git a/rtl/band_config.sv b/rtl/band_config.sv
index 8a836ca..899463b 100644
--- a/rtl/band_config.sv
+++ b/rtl/band_config.sv
@@ -32,7 +32,8 @@ module band_config (
   // partition registers
   output logic [4:0]  beam_shift,
   output logic [4:0]  det_shift,
-  input  logic        overflow_event
+  input  logic        overflow_event,
+  input  logic        drop_event
 );
 
   // PORT REGISTERS
@@ -173,10 +174,11 @@ module band_config (
   assign kernel_word     = {request_wdata, staging};
 
   // PARTITION REGISTERS
-  // An overflow in the same cycle as its clear is kept.
+  // An overflow or a drop in the same cycle as its clear is kept.
 
   logic register_write;
   logic overflow;
+  logic dropped;
 
   assign register_write = state == DECODE && request_write;
 
@@ -185,6 +187,7 @@ module band_config (
       beam_shift <= 5'd16;
       det_shift  <= 5'd16;
       overflow   <= 1'b0;
+      dropped    <= 1'b0;
     end else begin
       if (register_write && is_beam_shift) begin
         beam_shift <= request_wdata[4:0];
@@ -198,6 +201,12 @@ module band_config (
       if (overflow_event) begin
         overflow <= 1'b1;
       end
+      if (register_write && is_overflow && request_wdata[1]) begin
+        dropped <= 1'b0;
+      end
+      if (drop_event) begin
+        dropped <= 1'b1;
+      end
     end
   end
 
@@ -215,7 +224,7 @@ module band_config (
       register_data = {3'd0, det_shift};
     end
     if (is_overflow) begin
-      register_data = {7'd0, overflow};
+      register_data = {6'd0, dropped, overflow};
     end
   end
 
diff --git a/rtl/element_queue.sv b/rtl/element_queue.sv
index aa5d400..3e98897 100644
--- a/rtl/element_queue.sv
+++ b/rtl/element_queue.sv
@@ -11,8 +11,9 @@ module element_queue (
   input  logic        element_ping_first,
   input  logic        element_ping_last,
 
-  // completed range bins
+  // completed and dropped range bins
   output logic        bin_done,
+  output logic        bin_dropped,
   output logic [3:0]  slot_ping_first,
   output logic [3:0]  slot_ping_last,
 
@@ -20,16 +21,54 @@ module element_queue (
   input  logic        read_enable,
   input  logic [1:0]  read_slot,
   input  logic [5:0]  read_element,
+  input  logic        slot_release,
   output logic [31:0] read_data
 );
 
+  // SLOT GUARD
+  // A slot is used from the edge that completes its range bin until the lanes
+  // have issued its last read. With all four used, the write slot is the one
+  // the lanes read, so a range bin whose first element meets that is dropped
+  // whole, before any of its elements is written.
+
+  logic [2:0] used;
+  logic       dropping;
+  logic       carried_first;
+  logic       bin_start;
+  logic       slots_full;
+  logic       write_enable;
+  logic       bin_complete;
+
+  assign bin_start    = element_valid && element_index == 6'd0;
+  assign slots_full   = used == 3'd4;
+  assign bin_dropped  = bin_start && slots_full;
+  assign write_enable = element_valid && (bin_start ? !slots_full : !dropping);
+  assign bin_complete = write_enable && element_index == 6'd63;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      used          <= 3'd0;
+      dropping      <= 1'b0;
+      carried_first <= 1'b0;
+    end else begin
+      used <= used + {2'd0, bin_complete} - {2'd0, slot_release};
+      if (bin_start) begin
+        dropping <= slots_full;
+      end
+      if (bin_complete) begin
+        carried_first <= 1'b0;
+      end
+      if (bin_dropped && element_ping_first) begin
+        carried_first <= 1'b1;
+      end
+    end
+  end
+
   // WRITE SLOT
   // A range bin cut short keeps the slot, so the next first element overwrites it.
+  // A dropped range bin's ping-first mark goes to the next range bin kept.
 
   logic [1:0] write_slot;
-  logic       bin_complete;
-
-  assign bin_complete = element_valid && element_index == 6'd63;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -41,7 +80,7 @@ module element_queue (
       bin_done <= bin_complete;
       if (bin_complete) begin
         write_slot                  <= write_slot + 2'd1;
-        slot_ping_first[write_slot] <= element_ping_first;
+        slot_ping_first[write_slot] <= element_ping_first || carried_first;
         slot_ping_last[write_slot]  <= element_ping_last;
       end
     end
@@ -52,7 +91,7 @@ module element_queue (
   sram_2p_256x32 u_buffer (
     .clk    (clk),
     .enable (memory_enable),
-    .we    (element_valid),
+    .we    (write_enable),
     .waddr ({write_slot, element_index}),
     .wdata (element_data),
     .re    (read_enable),
diff --git a/rtl/lane_sequencer.sv b/rtl/lane_sequencer.sv
index 918891d..cdad52d 100644
--- a/rtl/lane_sequencer.sv
+++ b/rtl/lane_sequencer.sv
@@ -12,6 +12,7 @@ module lane_sequencer #(
   output logic                   read_enable,
   output logic [1:0]             read_slot,
   output logic [5:0]             read_element,
+  output logic                   slot_release,
   input  logic [31:0]            read_data,
 
   // kernel feed
@@ -97,17 +98,20 @@ module lane_sequencer #(
 
   // READ COMMAND
   // The element read is issued one edge after the tap, so the read data feed
-  // the lanes' sample registers with no broadcast register between.
+  // the lanes' sample registers with no broadcast register between. A slot is
+  // released with its last read command.
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       read_enable  <= 1'b0;
       read_slot    <= 2'd0;
       read_element <= 6'd0;
+      slot_release <= 1'b0;
     end else begin
       read_enable  <= busy;
       read_slot    <= slot;
       read_element <= element;
+      slot_release <= bin_end;
     end
   end
 
