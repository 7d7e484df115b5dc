--- a/tests/reset/power_up_tb.sv
+++ b/tests/reset/power_up_tb.sv
@@ -81,7 +81,7 @@
   // Reset values
   function automatic logic [31:0] reset_value(logic [7:0] address);
     case (address)
-      8'h00:   return 32'h4B45_5130;
+      8'h00:   return 32'h4B45_5131;
       8'h01:   return 32'h0000_0540;
       8'h0C:   return 32'h0000_240C;
       default: return 32'h0000_0000;
