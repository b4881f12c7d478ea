--- a/rtl/cluster/error_collector.sv
+++ b/rtl/cluster/error_collector.sv
@@ -24,8 +24,9 @@
   logic        launch;
   logic        record_clk;
 
-  // Drop disabled sources
-  assign enabled = events & err_enable;
+  // Drop disabled tile sources
+  // The decoder's own source is never dropped, so that a write that disables reporting is itself reported.
+  assign enabled = events & {1'b1, err_enable[7:0]};
 
   // Bring the acknowledge into the core clock
   sync_bit u_acknowledge_sync (
--- a/rtl/cluster/packet_decoder.sv
+++ b/rtl/cluster/packet_decoder.sv
@@ -50,6 +50,7 @@
   logic        consume;
   logic        header_taken;
   logic        config_write;
+  logic        enable_cleared;
   logic        header_clk;
   logic        count_clk;
   logic        enable_clk;
@@ -83,6 +84,9 @@
   assign word_last = in_payload ? (at_end || payload_error) : length_zero;
   assign word_abort = in_payload && payload_error;
 
+  // Find a write that clears the enable of a tile source
+  assign enable_cleared = (err_enable[7:0] & ~beat_data[39:32]) != 8'd0;
+
   // Follow the packet framing
   always_ff @(posedge clk) begin
     if (!reset_n) begin
@@ -99,7 +103,7 @@
           dropping <= payload_error && !beat_last;
           in_payload <= !(at_end || payload_error);
         end else begin
-          error_event <= beat_header_error;
+          error_event <= beat_header_error || ((opcode == OPCODE_CONFIG) && enable_cleared);
           dropping <= beat_header_error && !beat_last;
           in_payload <= !beat_header_error && !length_zero;
         end
