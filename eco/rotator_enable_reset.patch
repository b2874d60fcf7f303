diff -ruN a/rtl/top/cnr_input_port.sv b/rtl/top/cnr_input_port.sv
--- a/rtl/top/cnr_input_port.sv	2026-12-26 03:05:39.584838129 +0000
+++ b/rtl/top/cnr_input_port.sv	2026-12-26 03:05:39.589246655 +0000
@@ -205,7 +205,7 @@
 
   always_ff @(posedge clk) begin
     if (reset) begin
-      rotator_enable <= 1'b1;
+      rotator_enable <= 1'b0;
     end else if (pop && placed_header && rotator_write) begin
       rotator_enable <= beat_data[0];
     end
