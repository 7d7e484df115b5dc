--- a/rtl/eq_regs.sv
+++ b/rtl/eq_regs.sv
@@ -63,7 +63,7 @@
   output logic [5:0]   usf_len_8psk
 );
 
-  localparam logic [31:0] Identifier = 32'h4B45_5130;
+  localparam logic [31:0] Identifier = 32'h4B45_5131;
   localparam int UsfBits = 36;
   localparam logic [5:0] MaxUsfLen = 6'd36;
 
@@ -122,8 +122,8 @@
   // flops with a reset is also open while rst_n is low. The reset needs no clock in
   // silicon, but a simulation that starts with rst_n already low sees no falling edge and
   // applies the reset only at a clock edge.
-  logic [4:0]  int_status;
-  logic [4:0]  int_mask;
+  logic [5:0]  int_status;
+  logic [5:0]  int_mask;
   logic [5:0]  usf_len_field [2];
   logic [35:0] codeword [2][8];
   logic [10:0] position [2][UsfBits];
@@ -153,7 +153,7 @@
     if (!rst_n) begin
       int_mask <= '0;
     end else if (write && addr == 8'h04) begin
-      int_mask <= wdata[4:0];
+      int_mask <= wdata[5:0];
     end
   end
 
@@ -271,11 +271,13 @@
   assign usf_len_8psk = (usf_len_field[1] > MaxUsfLen) ? MaxUsfLen : usf_len_field[1];
 
   // Interrupts, a new event wins over a clear
-  logic [4:0] int_clear;
-  logic [4:0] int_status_next;
+  logic       mixed;
+  logic [5:0] int_clear;
+  logic [5:0] int_status_next;
 
-  assign int_clear = (write && addr == 8'h03) ? wdata[4:0] : 5'd0;
-  assign int_status_next = (int_status & ~int_clear) | events;
+  assign mixed = events[1] && (result_value[20:17] != 4'b0000) && (result_value[20:17] != 4'b1111);
+  assign int_clear = (write && addr == 8'h03) ? wdata[5:0] : 6'd0;
+  assign int_status_next = (int_status & ~int_clear) | {mixed, events};
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -385,8 +387,8 @@
         8'h00: read_value = Identifier;
         8'h01: read_value = {20'd0, soft_shift, bm_shift, 3'd0, enable};
         8'h02: read_value = {8'd0, expect_bnum, collect, owner, 3'd0, buf_state, st_busy};
-        8'h03: read_value = {27'd0, int_status};
-        8'h04: read_value = {27'd0, int_mask};
+        8'h03: read_value = {26'd0, int_status};
+        8'h04: read_value = {26'd0, int_mask};
         8'h05: read_value = {23'd0, last_valid, last_offset, last_mod_8psk, last_bnum, last_ts};
         8'h06: read_value = {4'd0, resid_gmsk & {28{last_valid}}};
         8'h07: read_value = {4'd0, resid_8psk & {28{last_valid}}};
