# =============================================================================
# eco2_saturation_flag.patch : ECO 2, saturation flag on the spare result bit
# =============================================================================
--- a/rtl/rls_result_stage.sv
+++ b/rtl/rls_result_stage.sv
@@ -7,7 +7,7 @@
   input  logic         rst_n,
 
   input  logic         push,
-  input  logic [161:0] push_word,
+  input  logic [162:0] push_word,
   output logic         full,
   output logic         send,
 
@@ -18,7 +18,7 @@
 
   logic         credit_in;
   logic [1:0]   credits;
-  logic [161:0] word;
+  logic [162:0] word;
 
   // --------------------------------------------------------------------------
   // Return credits
@@ -72,7 +72,6 @@
     end
   end
 
-  // Bit 162 is the spare saturation flag, held low in this revision.
-  assign res_data = {1'b0, word};
+  assign res_data = word;
 
 endmodule
--- a/rtl/rls_sequencer.sv
+++ b/rtl/rls_sequencer.sv
@@ -52,7 +52,7 @@
   input  logic [79:0]        config_read_data,
 
   output logic               result_push,
-  output logic [161:0]       result_word,
+  output logic [162:0]       result_word,
   input  logic               result_full,
   input  logic               result_send
 );
@@ -319,6 +319,24 @@
   end
 
   // --------------------------------------------------------------------------
+  // Saturation flag
+  // --------------------------------------------------------------------------
+
+  // Set in the slot of a SAMPLE whose update is counted above, and cleared
+  // when the slot starts its next operation.
+  logic [1:0] saturation_flag;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      saturation_flag <= '0;
+    end else if (threshold_step) begin
+      saturation_flag[first_slot] <= 1'b0;
+    end else if (count_saturation && second_kind == KIND_SAMPLE) begin
+      saturation_flag[second_slot] <= 1'b1;
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // Configuration result data
   // --------------------------------------------------------------------------
 
@@ -342,6 +360,7 @@
   logic       token_updated;
   logic       token_below;
   logic       token_sample;
+  logic       token_saturation;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -359,10 +378,11 @@
 
   always_ff @(posedge clk) begin
     if (frame_last && slot_valid[second_slot]) begin
-      token_entry   <= second_entry;
-      token_sample  <= second_kind == KIND_SAMPLE;
-      token_updated <= writeback_enable[second_slot];
-      token_below   <= below_threshold[second_slot];
+      token_entry      <= second_entry;
+      token_sample     <= second_kind == KIND_SAMPLE;
+      token_updated    <= writeback_enable[second_slot];
+      token_below      <= below_threshold[second_slot];
+      token_saturation <= saturation_flag[second_slot];
     end
   end
 
@@ -371,6 +391,7 @@
   assign release_entry = token_entry;
 
   assign result_word = {
+    token_saturation,
     token_sample && token_updated,
     token_sample && token_below,
     token_sample ? entry_snr[token_entry] : 16'd0,
--- a/rtl/rls_slice.sv
+++ b/rtl/rls_slice.sv
@@ -126,7 +126,7 @@
   logic [79:0]   config_read_data;
 
   logic          result_push;
-  logic [161:0]  result_word;
+  logic [162:0]  result_word;
   logic          result_full;
   logic          result_send;
 
