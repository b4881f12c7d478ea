--- a/model/npu_cluster_model_pkg.sv
+++ b/model/npu_cluster_model_pkg.sv
@@ -288,6 +288,7 @@
     int beats;
     int packets;
     int packet_errors;
+    int enable_clears;
     int dropped_beats;
     int discards [TILES];
     string last_error;
@@ -302,6 +303,7 @@
       beats = 0;
       packets = 0;
       packet_errors = 0;
+      enable_clears = 0;
       dropped_beats = 0;
       last_error = "";
       err_enable = 9'h1FF;
@@ -416,12 +418,20 @@
       return "";
     endfunction
 
+    // Count every packet error, because ERR_ENABLE bit 8 no longer gates the decoder source
     function void count_packet_error(string reason);
       packet_errors++;
       last_error = reason;
-      if (err_enable[DECODER_SOURCE]) begin
+      ledger.add_decoder_event();
+    endfunction
+
+    // Write ERR_ENABLE from an accepted CONFIG. Clearing a tile bit that was set counts one decoder event.
+    function void write_err_enable(bit [8:0] value);
+      if ((err_enable[TILES-1:0] & ~value[TILES-1:0]) != 0) begin
+        enable_clears++;
         ledger.add_decoder_event();
       end
+      err_enable = value;
     endfunction
 
     // Send one tile word to every selected tile and collect its discards
@@ -473,7 +483,7 @@
           packet_type = int'(data[67:64]);
           beat_index = 0;
           if (opcode == OPCODE_CONFIG) begin
-            err_enable = data[40:32];
+            write_err_enable(data[40:32]);
           end
           if (opcode == OPCODE_TILE) begin
             send_word(data, 1, last, 0);
