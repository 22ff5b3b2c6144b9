diff --git a/rtl/ring_node.sv b/rtl/ring_node.sv
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -45,7 +45,7 @@ module ring_node #(
   localparam logic [7:0] ADDRESS_BIST = 8'h08;
   localparam logic [7:0] ADDRESS_BIST_FAIL = 8'h09;
 
-  localparam logic [31:0] ID_VALUE = {24'h5248_01, 8'(MANTISSA_WIDTH)};
+  localparam logic [31:0] ID_VALUE = {24'h5248_02, 8'(MANTISSA_WIDTH)};
 
   // CORE LEVELS
   logic commit_ack_sync;
diff --git a/rtl/romblon.sv b/rtl/romblon.sv
--- a/rtl/romblon.sv
+++ b/rtl/romblon.sv
@@ -166,6 +166,7 @@ module romblon #(
   logic        head_eol;
   logic        input_idle;
   logic        advance;
+  logic        token_request;
 
   assign accept_enable = run_core & ~bist_active;
 
@@ -179,6 +180,7 @@ module romblon #(
     .pix_in_eol    (pix_in_eol),
     .pix_in_ready  (pix_in_ready),
     .accept_enable (accept_enable),
+    .token_request (token_request),
     .advance       (advance),
     .head_data     (head_data),
     .head_valid    (head_valid),
@@ -198,7 +200,6 @@ module romblon #(
   logic       load_rescale;
   logic       load_gain_options;
   logic       load_encode_options;
-  logic       token_request;
   logic [1:0] token_slot;
   logic [1:0] token_curve;
   logic       token_taken;
diff --git a/rtl/stream_in.sv b/rtl/stream_in.sv
--- a/rtl/stream_in.sv
+++ b/rtl/stream_in.sv
@@ -9,6 +9,7 @@ module stream_in (
   input  logic        pix_in_eol,
   output logic        pix_in_ready,
   input  logic        accept_enable,    // run as the core sees it, and no memory test
+  input  logic        token_request,    // a table token waits for an input slot
   input  logic        advance,
   output logic [71:0] head_data,
   output logic        head_valid,
@@ -107,7 +108,8 @@ module stream_in (
   // READY
   // Ready is a register, so it must leave room for a beat taken at the next
   // edge while nothing leaves. bound counts the beats held after this edge if
-  // one is taken now.
+  // one is taken now. Ready stays low while a table token waits, so the head
+  // empties and the token takes the next slot even in gapless video.
   assign held  = skid_count + {1'b0, port_valid};
   assign bound = held + {1'b0, pix_in_ready} - {1'b0, leave};
 
@@ -117,7 +119,7 @@ module stream_in (
     if (rst | port_rst) begin
       pix_in_ready <= 1'b0;
     end else begin
-      pix_in_ready <= accept_enable & (bound <= 2'd1);
+      pix_in_ready <= accept_enable & (bound <= 2'd1) & ~token_request;
     end
   end
 
