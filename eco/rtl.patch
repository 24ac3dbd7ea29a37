--- a/rtl/sic_sequencer.sv
+++ b/rtl/sic_sequencer.sv
@@ -166,7 +166,7 @@
       end else if (tap_accept && tap_count != 10'(TAP_WORDS)) begin
         tap_count <= tap_count + 10'd1;
       end
-      if (tap_end && !tap_good) begin
+      if (tap_end && !tap_good && stat_tap_err != 8'hFF) begin
         stat_tap_err <= stat_tap_err + 8'd1;
       end
     end
@@ -274,7 +274,9 @@
       case (state)
         IDLE: begin
           if (field_end && field_error) begin
-            stat_field_err <= stat_field_err + 8'd1;
+            if (stat_field_err != 8'hFF) begin
+              stat_field_err <= stat_field_err + 8'd1;
+            end
             special_index <= ERROR_INDEX;
             state <= SPECIAL;
           end else if (field_end) begin
