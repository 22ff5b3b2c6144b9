diff --git a/rtl/stream_out.sv b/rtl/stream_out.sv
--- a/rtl/stream_out.sv
+++ b/rtl/stream_out.sv
@@ -77,8 +77,10 @@
   end
 
   // BUFFER
+  // Every lane beat is written at the write pointer, which is always a free
+  // entry, so the data registers do not wait for pix_out_ready.
   always_ff @(posedge clk) begin
-    if (to_buffer) begin
+    if (arrive) begin
       buffer_data[write_pointer] <= lane_data;
       buffer_sof[write_pointer]  <= lane_sof;
       buffer_eol[write_pointer]  <= lane_eol;
