--- a/rtl/bva_analysis.sv
+++ b/rtl/bva_analysis.sv
@@ -212,7 +212,9 @@
   );
 
   // result beat
-  assign ratio_en = ~framing & ~label_overflow;
+  // from release 1.7 an overflowed tile reports void_count 127 and both ratios 1023,
+  // so that a host reading only the counts cannot pass it as void-free
+  assign ratio_en = ~framing;
 
   always_comb begin
     if (framing) begin
@@ -224,7 +226,7 @@
         contexts[half].edge_overflow,
         accepted,
         contexts[half].edge_count,
-        label_overflow ? 7'd0 : void_count,
+        label_overflow ? 7'd127 : void_count,
         diameter,
         contexts[half].ball_id
       };
--- a/rtl/bva_result_pack.sv
+++ b/rtl/bva_result_pack.sv
@@ -26,6 +26,7 @@
   logic                  finish;
   logic [41:0]           pending;
   logic                  pending_ratio_en;
+  logic                  pending_label_overflow;
   logic [11:0]           divisor;
   logic [11:0]           total_rem;
   logic [11:0]           largest_rem;
@@ -49,6 +50,9 @@
   assign in_ready = ~dividing & ~entry_valid[DEPTH-1];
   assign finish = dividing & (step == 4'd10);
 
+  // an overflowed tile's quotients fill with ones, the saturated ratio 1023
+  assign pending_label_overflow = pending[40];
+
   // restoring division of both ratios at once
   // a remainder equal to the divisor stays there and yields 1023, the saturated value
   assign total_fits = {total_rem, 1'b0} >= {1'b0, divisor};
@@ -80,8 +84,8 @@
     end else if (dividing && !finish) begin
       total_rem <= total_fits ? total_diff : {total_rem[10:0], 1'b0};
       largest_rem <= largest_fits ? largest_diff : {largest_rem[10:0], 1'b0};
-      total_quotient <= {total_quotient[8:0], total_fits};
-      largest_quotient <= {largest_quotient[8:0], largest_fits};
+      total_quotient <= {total_quotient[8:0], total_fits | pending_label_overflow};
+      largest_quotient <= {largest_quotient[8:0], largest_fits | pending_label_overflow};
     end
   end
 
