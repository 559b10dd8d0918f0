# =============================================================================
# eco1_update_skip.patch : ECO 1, no write-back below the SNR threshold
# =============================================================================
--- a/rtl/rls_sequencer.sv
+++ b/rtl/rls_sequencer.sv
@@ -230,7 +230,7 @@
       writeback_enable <= '0;
       below_threshold  <= '0;
     end else if (threshold_step) begin
-      writeback_enable[first_slot] <= first_kind == KIND_SAMPLE || first_kind == KIND_RESET_MATRIX;
+      writeback_enable[first_slot] <= (first_kind == KIND_SAMPLE && !snr_below_threshold) || first_kind == KIND_RESET_MATRIX;
       below_threshold[first_slot]  <= snr_below_threshold;
     end
   end
