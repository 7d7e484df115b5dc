--- a/tb/khoper_eq_tb.sv
+++ b/tb/khoper_eq_tb.sv
@@ -37,7 +37,7 @@
   localparam int PSK_SOFT_BITS = 348;
   localparam int MAX_BURSTS = 64;
   localparam int MAX_RECORDS = 64;
-  localparam int MAX_USF = 16;
+  localparam int MAX_USF = 32;
   localparam int MAX_REG_WRITES = 512;
   localparam int BURST_MEM_WORDS = 12288;
   localparam int EXPECT_MEM_WORDS = 4096;
@@ -60,7 +60,7 @@
   localparam logic [7:0] REG_USF_LEN = 8'h0C;
   localparam logic [7:0] REG_USF_RESULT0 = 8'h10;
   localparam logic [7:0] REG_TAPRF0 = 8'h20;
-  localparam logic [31:0] ID_VALUE = 32'h4B45_5130;
+  localparam logic [31:0] ID_VALUE = 32'h4B45_5131;
   localparam logic [31:0] CTRL_RESET = 32'h0000_0540;
   localparam logic [31:0] USF_LEN_RESET = 32'h0000_240C;
 
@@ -76,6 +76,7 @@
   localparam int INT_OVERRUN = 2;
   localparam int INT_DROP = 3;
   localparam int INT_DISCARD = 4;
+  localparam int INT_MIXED = 5;
 
   // Sample port modes
   localparam int SEND_NORMAL = 0;
@@ -270,8 +271,8 @@
   bit readback_on = 1'b1;
   bit usf_readback = 1'b1;
   int int_mode = 0;
-  logic [4:0] int_never = 5'd0;
-  logic [4:0] int_mask_shadow = 5'd0;
+  logic [5:0] int_never = 6'd0;
+  logic [5:0] int_mask_shadow = 6'd0;
 
   longint pushed_bursts = 0;
   longint done_count = 0;
@@ -285,6 +286,26 @@
   longint burst_start_cycle [MAX_BURSTS];
   longint burst_done_cycle [MAX_BURSTS];
 
+  // MIXED events and irq edges
+  bit usf_event_mixed = 1'b0;
+  bit last_usf_mixed = 1'b0;
+  int mixed_open = 0;
+  bit readback_paused = 1'b0;
+  bit irq_watch = 1'b0;
+  longint irq_edge_cycle [$];
+  logic irq_edge_level [$];
+
+  // Clears aimed at the MIXED event
+  localparam int CLEAR_BEFORE = 0;
+  localparam int CLEAR_SAME = 1;
+  localparam int CLEAR_AFTER = 2;
+  longint irq_delay = 1;
+  longint landing = 4;
+  longint landing_low = 1000;
+  longint landing_high = -1000;
+  longint usf_wait [2] = '{40, 40};
+  int distance_count [7] = '{0, 0, 0, 0, 0, 0, 0};
+
   // Fabric-side view of the buffers
   bit handover_pending [4];
   int handover_block [4][4];
@@ -858,7 +879,8 @@
         takeback_window[ts] = 1'b0;
       epoch++;
       regs_lost = 1'b1;
-      int_mask_shadow = 5'd0;
+      int_mask_shadow = 6'd0;
+      mixed_open = 0;
       overrun_pulses = 0;
       irq_deadline = -1;
       decoder_drop_blocks();
@@ -957,6 +979,8 @@
         return;
       end
       item = usf_queue.pop_front();
+      usf_event_mixed = usf_mixed(usf_value[item.usf]);
+      last_usf_mixed = usf_event_mixed;
       if (done_count < item.done_number)
         fail($sformatf("st_usf_valid for ts %0d before the last burst of its block was written", item.ts));
       handover_pending[item.ts] = 1'b1;
@@ -1024,7 +1048,8 @@
 
       // Interrupt follows every masked event
       event_now = (done === 1'b1 && int_mask_shadow[INT_BURST_DONE]) || (usf === 1'b1 && int_mask_shadow[INT_USF_VALID])
-                  || (over === 1'b1 && int_mask_shadow[INT_OVERRUN]);
+                  || (over === 1'b1 && int_mask_shadow[INT_OVERRUN])
+                  || (usf === 1'b1 && usf_event_mixed && int_mask_shadow[INT_MIXED]);
       if (done === 1'b1 || usf === 1'b1 || over === 1'b1)
         last_event_cycle = core_cycle;
       if (event_now && irq_now !== 1'b1 && irq_deadline < 0)
@@ -1047,6 +1072,10 @@
         if (core_cycle - irq_rise_cycle <= 3)
           irq_short_pulses++;
       end
+      if (irq_watch && irq_now !== irq_last) begin
+        irq_edge_cycle.push_back(core_cycle);
+        irq_edge_level.push_back(irq_now);
+      end
       irq_high_run = (irq_now === 1'b1) ? irq_high_run + 1 : 0;
       if (hammer_on && irq_high_run == 200)
         fail("irq stayed high for 200 cycles while INT_STATUS was being cleared");
@@ -1126,7 +1155,7 @@
         ok = (fab_reset_count == resets);
         last_access_cycles = int'(fab_cycle - start);
         if (ok && write && addr == REG_INT_MASK) begin
-          int_mask_shadow = wdata[4:0];
+          int_mask_shadow = wdata[5:0];
           irq_free_after = core_cycle + 8;
         end
       end
@@ -1231,25 +1260,43 @@
         what = $sformatf("USF record %0d (ts %0d)", job.usf, job.ts);
         read_check(REG_USF_RESULT0 + 8'(job.ts), usf_value[job.usf], 32'hFFFF_FFFF, {what, " USF_RESULT"}, job.epoch);
         if (int_mode == 1)
-          int_event_check(INT_USF_VALID, what);
+          int_event_check(INT_USF_VALID, what, usf_mixed(usf_value[job.usf]));
       end
     endtask
 
-    task automatic int_event_check(int bit_index, string what);
+    // MIXED comes with USF_VALID exactly for a mixed block, and a burst's check may see it only
+    // while a mixed block is on its way or not yet cleared
+    task automatic int_event_check(int bit_index, string what, bit mixed = 1'b0);
       logic [31:0] status;
+      logic [31:0] clear;
       reg_read(REG_INT_STATUS, status);
       if (status[bit_index] !== 1'b1)
         fail($sformatf("%s: INT_STATUS %02h lacks bit %0d", what, status, bit_index));
-      if ((status[4:0] & int_never) != 5'd0)
+      if ((status[5:0] & int_never) != 6'd0)
         fail($sformatf("%s: INT_STATUS %02h has unexpected bits", what, status));
-      if (status[31:5] !== 27'd0)
-        fail($sformatf("%s: INT_STATUS %08h has bits above 4", what, status));
-      reg_write(REG_INT_STATUS, 32'd1 << bit_index);
+      if (status[31:6] !== 26'd0)
+        fail($sformatf("%s: INT_STATUS %08h has bits above 5", what, status));
+      if (bit_index == INT_USF_VALID && status[INT_MIXED] !== mixed)
+        fail($sformatf("%s: INT_STATUS.MIXED is %b with USF_VALID, expected %b", what, status[INT_MIXED], mixed));
+      if (bit_index != INT_USF_VALID && status[INT_MIXED] === 1'b1 && mixed_open == 0)
+        fail($sformatf("%s: INT_STATUS %02h has MIXED with no mixed block posted", what, status));
+      clear = 32'd1 << bit_index;
+      if (bit_index == INT_USF_VALID && mixed)
+        clear[INT_MIXED] = 1'b1;
+      reg_write(REG_INT_STATUS, clear);
+      if (bit_index == INT_USF_VALID && mixed && mixed_open > 0)
+        mixed_open--;
       reg_read(REG_INT_STATUS, status);
       if (status[bit_index] !== 1'b0)
         fail($sformatf("%s: INT_STATUS bit %0d still set after writing 1 to it", what, bit_index));
+      if (clear[INT_MIXED] && status[INT_MIXED] !== 1'b0)
+        fail($sformatf("%s: INT_STATUS.MIXED still set after writing 1 to it", what));
     endtask
 
+    function automatic bit usf_mixed(logic [31:0] word);
+      return word[20:17] != 4'h0 && word[20:17] != 4'hF;
+    endfunction
+
     function automatic bit readback_idle();
       return job_queue.size() == 0 && !job_active;
     endfunction
@@ -1659,6 +1706,8 @@
         usf_item.ts = burst_ts[idx];
         usf_item.done_number = done_count + done_queue.size();
         usf_queue.push_back(usf_item);
+        if (usf_mixed(usf_value[usf]))
+          mixed_open++;
       end
     endfunction
 
@@ -1743,7 +1792,7 @@
       if (addr == REG_CTRL)
         return 32'h0000_0FF1;
       if (addr == REG_INT_STATUS || addr == REG_INT_MASK)
-        return 32'h0000_001F;
+        return 32'h0000_003F;
       if (addr >= 8'h08 && addr <= 8'h0B)
         return 32'h03FF_FFFF;
       if (addr == REG_USF_LEN)
@@ -1813,23 +1862,23 @@
     endtask
 
     // INT_STATUS against the expected set bits, irq against the mask, then clear
-    task automatic check_interrupts(logic [4:0] expected, logic [4:0] care, string what);
+    task automatic check_interrupts(logic [5:0] expected, logic [5:0] care, string what);
       logic [31:0] status;
       reg_read(REG_INT_STATUS, status);
-      if ((status[4:0] & care) !== (expected & care) || status[31:5] !== 27'd0)
+      if ((status[5:0] & care) !== (expected & care) || status[31:6] !== 26'd0)
         fail($sformatf("%s: INT_STATUS %02h, expected %02h (bits %02h)", what, status, expected, care));
       repeat (4)
         @(posedge clk_core);
-      if (irq !== |(status[4:0] & int_mask_shadow))
-        fail($sformatf("%s: irq %b with INT_STATUS %02h and INT_MASK %02h", what, irq, status[4:0], int_mask_shadow));
-      if (status[4:0] != 5'd0) begin
-        reg_write(REG_INT_STATUS, {27'd0, status[4:0]});
+      if (irq !== |(status[5:0] & int_mask_shadow))
+        fail($sformatf("%s: irq %b with INT_STATUS %02h and INT_MASK %02h", what, irq, status[5:0], int_mask_shadow));
+      if (status[5:0] != 6'd0) begin
+        reg_write(REG_INT_STATUS, {26'd0, status[5:0]});
         reg_read(REG_INT_STATUS, status);
-        if ((status[4:0] & care) !== 5'd0)
+        if ((status[5:0] & care) !== 6'd0)
           fail($sformatf("%s: INT_STATUS %02h after clearing", what, status));
         repeat (4)
           @(posedge clk_core);
-        if (irq !== 1'b0 && (status[4:0] & int_mask_shadow) == 5'd0)
+        if (irq !== 1'b0 && (status[5:0] & int_mask_shadow) == 6'd0)
           fail($sformatf("%s: irq still high after INT_STATUS was cleared", what));
       end
     endtask
@@ -1917,7 +1966,7 @@
       case (name)
         "gmsk": begin
           int_mode = 1;
-          int_never = 5'b11100;
+          int_never = 6'b011100;
           read_order = 0;
         end
         "8psk": begin
@@ -1926,7 +1975,7 @@
         end
         default: begin
           int_mode = 1;
-          int_never = 5'b11100;
+          int_never = 6'b011100;
           read_order = 2;
           random_gaps = 1'b1;
         end
@@ -1940,7 +1989,7 @@
         read_check(REG_USF_LEN, {18'd0, 6'd63, 2'd0, usf_len_value[5:0]}, 32'hFFFF_FFFF, "USF_LEN read back");
       end
       if (int_mode == 1)
-        reg_write(REG_INT_MASK, 32'h0000_001F);
+        reg_write(REG_INT_MASK, 32'h0000_003F);
       else
         reg_write(REG_INT_MASK, 32'h0000_0007);
       irq_rise_checked = 1'b1;
@@ -1957,7 +2006,7 @@
       repeat (40)
         @(posedge clk_fab);
       check_status({name, " at the end"});
-      check_interrupts(5'd0, 5'h1F, {name, " at the end"});
+      check_interrupts(6'd0, 6'h3F, {name, " at the end"});
       check_taprf(last_idx, name);
       if (done_count - done_before != num_records || usf_count - usf_before != num_usf)
         fail($sformatf("%s: %0d of %0d bursts and %0d of %0d USF results seen", name, done_count - done_before,
@@ -2046,7 +2095,7 @@
       before_count = 0;
       for (int offset = -2; offset <= 3; offset++) begin
         wait_engine_idle();
-        reg_write(REG_INT_STATUS, 32'h0000_001F);
+        reg_write(REG_INT_STATUS, 32'h0000_003F);
         fork
           send_burst(0);
         join_none
@@ -2069,7 +2118,7 @@
         fail("the clear sweep did not cross the cycle of st_burst_done");
 
       // Write-one-to-clear per bit, and the mask
-      reg_write(REG_INT_STATUS, 32'h0000_001F);
+      reg_write(REG_INT_STATUS, 32'h0000_003F);
       send_burst(4, SEND_NORMAL, 40);
       send_burst(4, SEND_NORMAL, BURST_SAMPLES, 1'b0);
       wait_quiet("regs");
@@ -2081,7 +2130,7 @@
       check_irq(1'b1, "BURST_DONE set and unmasked");
       reg_write(REG_INT_MASK, 32'h0000_0000);
       check_irq(1'b0, "INT_MASK zero");
-      reg_write(REG_INT_MASK, 32'h0000_001E);
+      reg_write(REG_INT_MASK, 32'h0000_003E);
       check_irq(1'b0, "BURST_DONE masked");
       reg_write(REG_INT_MASK, 32'h0000_0001);
       check_irq(1'b1, "BURST_DONE unmasked again");
@@ -2105,7 +2154,7 @@
       int discards;
       longint dones;
       longint usfs;
-      logic [4:0] expected;
+      logic [5:0] expected;
       load_case("block_rules");
       power_up(40.0);
       load_registers();
@@ -2120,12 +2169,13 @@
         usfs = usf_queue.size() + usf_count;
         send_burst(i);
         wait_quiet($sformatf("block_rules burst %0d", i));
-        expected = 5'd0;
+        expected = 6'd0;
         expected[INT_DISCARD] = (discard_expected != discards);
         expected[INT_BURST_DONE] = (pushed_bursts != dones);
         expected[INT_USF_VALID] = (usf_count != usfs);
+        expected[INT_MIXED] = (usf_count != usfs) && last_usf_mixed;
         check_status($sformatf("after burst %0d (ts %0d bnum %0d)", i, burst_ts[i], burst_bnum[i]));
-        check_interrupts(expected, 5'h1F, $sformatf("after burst %0d (ts %0d bnum %0d)", i, burst_ts[i], burst_bnum[i]));
+        check_interrupts(expected, 6'h3F, $sformatf("after burst %0d (ts %0d bnum %0d)", i, burst_ts[i], burst_bnum[i]));
       end
       if (done_count != num_records || usf_count != num_usf)
         fail($sformatf("block_rules: %0d of %0d bursts and %0d of %0d USF results seen", done_count, num_records,
@@ -2157,11 +2207,11 @@
           reg_read(REG_STATUS, status);
           if (!((status[2:1] == 2'd3 && status[4:3] == 2'd2) || (status[2:1] == 2'd2 && status[4:3] == 2'd3)))
             fail($sformatf("drop: buffer states in STATUS %08h are not one equalized and one waiting", status));
-          check_interrupts(5'b01000, 5'b11100, "start with both buffers busy");
+          check_interrupts(6'b001000, 6'b111100, "start with both buffers busy");
         end else if (i == 8) begin
           send_burst(9, SEND_NORMAL, 60);
           send_burst(8, SEND_NORMAL, BURST_SAMPLES, 1'b0);
-          check_interrupts(5'b01000, 5'b11100, "start during an unfinished burst");
+          check_interrupts(6'b001000, 6'b111100, "start during an unfinished burst");
         end else if (i == 12) begin
           wait_engine_idle();
           reg_write(REG_CTRL, ctrl_value & ~32'd1);
@@ -2171,7 +2221,7 @@
           reg_read(REG_STATUS, status);
           if (status[4:0] !== 5'd0)
             fail($sformatf("start with CTRL.ENABLE low was not ignored (STATUS %08h)", status));
-          check_interrupts(5'b00000, 5'b11100, "start with CTRL.ENABLE low");
+          check_interrupts(6'b000000, 6'b111100, "start with CTRL.ENABLE low");
           reg_write(REG_CTRL, ctrl_value);
           send_burst(12);
         end else begin
@@ -2182,7 +2232,7 @@
       end
       wait_quiet("drop");
       check_status("drop at the end");
-      check_interrupts(5'b00011, 5'h1F, "drop at the end");
+      check_interrupts(6'b000011, 6'h3F, "drop at the end");
     endtask
 
     // Take-back: late decoder, back-to-back releases, and a release swept across the take-back
@@ -2225,14 +2275,14 @@
       check_status("after releasing ts 1 and 3");
 
       // Late decoder: ts 0 is taken back while it is being read
-      reg_write(REG_INT_STATUS, 32'h0000_001F);
+      reg_write(REG_INT_STATUS, 32'h0000_003F);
       hammer_ts = 0;
       send_burst(0);
       wait_quiet("take-back with overrun");
       hammer_ts = -1;
       delta = ready_fall_time[0] - last_sample_time;
       note($sformatf("sb_ready[0] fell %0.1f ns after the last sample of burst 0", delta));
-      check_interrupts(5'b00101, 5'h1F, "take-back of an unreleased block");
+      check_interrupts(6'b000101, 6'h3F, "take-back of an unreleased block");
 
       // Release swept across the take-back
       if (!$value$plusargs("points=%d", points))
@@ -2260,7 +2310,7 @@
       note($sformatf("release sweep across the take-back: %0d releases came first, %0d came late", accepted, ignored));
       if (accepted == 0 || ignored == 0)
         fail("the release sweep did not cross the take-back");
-      check_interrupts({2'b00, (ignored != 0), 2'b01}, 5'b11101, "after the release sweep");
+      check_interrupts({3'b000, (ignored != 0), 2'b01}, 6'b111101, "after the release sweep");
 
       // Released timeslots start new blocks with no overrun, a held one with an overrun
       send_burst(17);
@@ -2268,7 +2318,7 @@
       send_burst(2);
       wait_quiet("ownership end");
       check_status("ownership at the end");
-      check_interrupts(5'b00101, 5'h1F, "ownership at the end");
+      check_interrupts(6'b000101, 6'h3F, "ownership at the end");
       ownership_race();
     endtask
 
@@ -2335,7 +2385,7 @@
       note($sformatf("release race: %0d STATUS reads before burst 0 started", checked));
       if (checked == 0)
         fail("release race: no STATUS read came before burst 0 started");
-      check_interrupts(5'b00011, 5'h1F, "after the release race");
+      check_interrupts(6'b000011, 6'h3F, "after the release race");
     endtask
 
     // Each reset alone, with the other side busy
@@ -2408,7 +2458,7 @@
       send_burst(9);
       send_burst(13);
       wait_quiet("rest of the forgotten block");
-      check_interrupts(5'd0, 5'h1F, "bursts 2 and 3 after the core reset");
+      check_interrupts(6'd0, 6'h3F, "bursts 2 and 3 after the core reset");
       serial_pacing = 1'b0;
 
       // Full blocks afterwards, ts 0 with no overrun
@@ -2420,7 +2470,7 @@
         send_burst(i);
       wait_quiet("core reset part end");
       check_status("core reset part at the end");
-      check_interrupts(5'b00011, 5'h1F, "core reset part at the end");
+      check_interrupts(6'b000011, 6'h3F, "core reset part at the end");
     endtask
 
     // Fabric reset alone while blocks are held and a burst is being equalized
@@ -2475,7 +2525,7 @@
       send_burst(18);
       wait_quiet("fabric reset part end");
       check_status("fabric reset part at the end");
-      check_interrupts(5'b00011, 5'h1F, "fabric reset part at the end");
+      check_interrupts(6'b000011, 6'h3F, "fabric reset part at the end");
     endtask
 
     // Core resets in mid-half. A trellis that a core reset failed to stop would step on in every
@@ -2596,6 +2646,7 @@
         send_burst(i);
       wait_quiet("block after the core resets in mid-half");
       check_status("after the core resets in mid-half");
+      check_interrupts(6'd0, 6'b100000, "after the core resets in mid-half");
     endtask
 
     // GMSK backward taps are the forward taps reversed, so entry b holds forward entry b with its
@@ -2665,6 +2716,7 @@
         send_burst(i);
       wait_quiet("reset_min block");
       check_status("reset_min at the end");
+      check_interrupts(6'd0, 6'b100000, "reset_min at the end");
     endtask
 
     // Shortest resets swept over every cycle of a register transfer and of a release
@@ -2706,6 +2758,7 @@
       send_burst(0);
       wait_quiet("reset_xfer end");
       check_status("reset_xfer at the end");
+      check_interrupts(6'd0, 6'b100000, "reset_xfer at the end");
     endtask
 
     task automatic reset_then_access(bit core, bit fab, bit power_up = 1'b0);
@@ -2870,13 +2923,476 @@
         fail($sformatf("worst burst takes %0d cycles from its last sample to st_burst_done, the limit is %0d",
                        max_latency, BURST_CYCLE_LIMIT));
       check_status("workload at the end");
-      check_interrupts(5'b00011, 5'h1F, "workload at the end");
+      check_interrupts(6'b000011, 6'h3F, "workload at the end");
       check_taprf(num_bursts - 1, "workload");
       if (done_count != num_records || usf_count != num_usf)
         fail($sformatf("workload: %0d of %0d bursts and %0d of %0d USF results seen", done_count, num_records,
                        usf_count, num_usf));
     endtask
 
+    // USF results of blocks that the vectors do not hold
+
+    function automatic logic [31:0] reg_value(logic [7:0] addr);
+      logic [31:0] value;
+      value = reg_reset(addr);
+      for (int i = 0; i < num_reg_writes; i++)
+        if (reg_write_addr[i] == addr)
+          value = reg_write_data[i] & reg_mask(addr);
+      return value;
+    endfunction
+
+    // Family, correlation and margin of the design plan over the soft bits of the block's records
+    function automatic logic [31:0] block_usf_word(int u);
+      logic [31:0] head;
+      logic [31:0] word;
+      logic [31:0] low;
+      logic [31:0] high;
+      logic [35:0] codeword;
+      logic [3:0] mods;
+      logic [10:0] position;
+      longint gmsk_sum;
+      longint psk_sum;
+      longint score [8];
+      longint second;
+      int soft_bits [36];
+      int length;
+      int bnum;
+      int index;
+      int addr;
+      int best;
+      bit family;
+      // Plain sums of copied words: with the function results summed in place, Verilator 5.046 left
+      // the GMSK sum at zero
+      gmsk_sum = 0;
+      psk_sum = 0;
+      for (int b = 0; b < 4; b++) begin
+        head = record_word(burst_record[usf_block[u][b]], 0);
+        low = record_word(burst_record[usf_block[u][b]], 1);
+        high = record_word(burst_record[usf_block[u][b]], 2);
+        mods[b] = head[4];
+        gmsk_sum = gmsk_sum + longint'(low);
+        psk_sum = psk_sum + longint'(high);
+      end
+      family = (psk_sum < gmsk_sum);
+      word = reg_value(REG_USF_LEN);
+      length = family ? int'(word[13:8]) : int'(word[5:0]);
+      if (length > 36)
+        length = 36;
+      for (int i = 0; i < length; i++) begin
+        word = reg_value((family ? 8'hC0 : 8'h80) + 8'(i));
+        position = word[10:0];
+        bnum = int'(position[10:9]);
+        index = int'(position[8:0]);
+        addr = BURST_WORDS * bnum + index / 6;
+        if (mods[bnum] != family || addr >= BLOCK_WORDS) begin
+          soft_bits[i] = 0;
+        end else begin
+          word = record_word(burst_record[usf_block[u][addr / BURST_WORDS]], 4 + addr % BURST_WORDS);
+          soft_bits[i] = int'($signed(word[5 * (index % 6) +: 5]));
+        end
+      end
+      for (int c = 0; c < 8; c++) begin
+        low = reg_value(8'h40 + 8'(16 * family + 2 * c));
+        high = reg_value(8'h41 + 8'(16 * family + 2 * c));
+        codeword = {high[3:0], low};
+        score[c] = 0;
+        for (int i = 0; i < length; i++)
+          score[c] += codeword[i] ? -soft_bits[i] : soft_bits[i];
+      end
+      best = 0;
+      for (int c = 1; c < 8; c++)
+        if (score[c] > score[best])
+          best = c;
+      second = -(longint'(1) <<< 40);
+      for (int c = 0; c < 8; c++)
+        if (c != best && score[c] > second)
+          second = score[c];
+      return {1'b1, 10'd0, mods, family, 12'(score[best] - second), 1'b0, 3'(best)};
+    endfunction
+
+    function automatic void check_usf_words();
+      logic [31:0] word;
+      int mixed;
+      mixed = 0;
+      for (int u = 0; u < num_usf; u++) begin
+        word = block_usf_word(u);
+        if (word !== usf_value[u])
+          fail($sformatf("bench: USF record %0d of case %s is %08h, the bench's correlation gives %08h", u, case_name,
+                         usf_value[u], word));
+        if (usf_mixed(usf_value[u]))
+          mixed++;
+      end
+      note($sformatf("case %s: the bench's correlation gives all %0d USF results of the model, %0d of them mixed",
+                     case_name, num_usf, mixed));
+    endfunction
+
+    // Block of timeslot ts from the case's bursts of that timeslot, 8PSK where mods has a 1
+    function automatic int add_block(int ts, logic [3:0] mods);
+      logic [31:0] head;
+      int found;
+      int u;
+      u = num_usf;
+      if (u == MAX_USF) begin
+        fail("bench: no room for another block");
+        return 0;
+      end
+      for (int b = 0; b < 4; b++) begin
+        found = -1;
+        for (int i = 0; i < num_bursts && found < 0; i++) begin
+          head = (burst_record[i] >= 0) ? record_word(burst_record[i], 0) : 32'd0;
+          if (burst_ts[i] == ts && burst_bnum[i] == b && burst_record[i] >= 0 && head[4] == mods[b])
+            found = i;
+        end
+        if (found < 0) begin
+          fail($sformatf("bench: case %s has no burst %0d of ts %0d with modulation %0d", case_name, b, ts, mods[b]));
+          found = 0;
+        end
+        usf_block[u][b] = found;
+      end
+      for (int v = 0; v < num_usf; v++)
+        if (usf_ts[v] == ts && usf_block[v][0] == usf_block[u][0] && usf_block[v][1] == usf_block[u][1]
+            && usf_block[v][2] == usf_block[u][2] && usf_block[v][3] == usf_block[u][3])
+          return v;
+      usf_ts[u] = ts;
+      usf_value[u] = block_usf_word(u);
+      num_usf++;
+      return u;
+    endfunction
+
+    function automatic string block_name(int u);
+      return $sformatf("block of ts %0d with MODS %04b", usf_ts[u], usf_value[u][20:17]);
+    endfunction
+
+    task automatic send_block(int u);
+      for (int b = 0; b < 4; b++)
+        send_burst(usf_block[u][b]);
+    endtask
+
+    // Index of the first core clock edge after time t, as core_cycle names it at that edge
+    function automatic longint core_edge_after(real t);
+      real first;
+      first = core_period - $floor(core_period * 500.0) / 1000.0;
+      return longint'($floor((t - first) / core_period)) + 1;
+    endfunction
+
+    function automatic void watch_irq();
+      irq_edge_cycle.delete();
+      irq_edge_level.delete();
+      irq_watch = 1'b1;
+    endfunction
+
+    // An INT_STATUS write started at this fabric edge. The design takes reg_req at the second edge
+    // from here, and sampled is the first core edge after that one.
+    task automatic timed_clear(logic [31:0] data, output longint sampled);
+      longint edge_seen;
+      edge_seen = -1;
+      fork
+        reg_write(REG_INT_STATUS, data);
+        begin
+          @(posedge clk_fab);
+          @(posedge clk_fab);
+          if (pins.reg_req !== 1'b1 || pins.reg_we !== 1'b1 || pins.reg_addr !== REG_INT_STATUS)
+            fail("bench: the INT_STATUS write was not on the port at its aimed edge");
+          edge_seen = core_edge_after($realtime);
+        end
+      join
+      sampled = edge_seen;
+    endtask
+
+    function automatic void landing_seen(longint value);
+      landing = value;
+      if (value < landing_low)
+        landing_low = value;
+      if (value > landing_high)
+        landing_high = value;
+    endfunction
+
+    task automatic wait_usf_count(longint count_before, string what);
+      longint start;
+      start = core_cycle;
+      while (usf_count == count_before) begin
+        @(posedge clk_core);
+        if (core_cycle - start > 20000) begin
+          fail($sformatf("%s: no st_usf_valid", what));
+          finish_run();
+        end
+      end
+    endtask
+
+    // A mixed block, with BURST_DONE and MIXED unmasked and a clear of both aimed at offset cycles
+    // from its USF event, at or before it (at_most) or at or after it. BURST_DONE keeps irq high until
+    // the clear lands, so irq shows where it landed: a low gap before MIXED sets when it came first,
+    // no edge at all when it met the event, and a fall for good when it came later. Cycles are
+    // counted in the frame of the events, the clear's being its irq fall less the irq delay.
+    task automatic clear_point(input int u, input int offset, input bit at_most, output int outcome,
+                               output longint distance);
+      logic [31:0] expected;
+      longint done_before;
+      longint usf_before;
+      longint target;
+      longint here;
+      longint next;
+      longint sampled;
+      longint event_cycle;
+      longint clear_cycle;
+      real edge_time;
+      bit family;
+      string what;
+      string landed;
+      family = usf_value[u][16];
+      what = block_name(u);
+      for (int b = 0; b < 3; b++)
+        send_burst(usf_block[u][b]);
+      wait_engine_idle();
+      readback_on = 1'b0;
+      done_before = done_count;
+      usf_before = usf_count;
+      send_burst(usf_block[u][3]);
+      readback_paused = 1'b1;
+      while (done_count == done_before)
+        @(posedge clk_core);
+
+      // The request edge whose clear lands nearest the target
+      target = last_done_cycle + usf_wait[family] + offset;
+      forever begin
+        @(posedge clk_fab);
+        edge_time = $realtime + 2.0 * fab_period;
+        here = core_edge_after(edge_time) + landing;
+        next = core_edge_after(edge_time + fab_period) + landing;
+        if (here >= target || (at_most && next > target) || usf_count != usf_before)
+          break;
+      end
+      if (irq !== 1'b1)
+        fail($sformatf("%s: irq low before the clear, with BURST_DONE set and unmasked", what));
+      watch_irq();
+      timed_clear(32'h0000_0021, sampled);
+      wait_usf_count(usf_before, what);
+      repeat (12)
+        @(posedge clk_core);
+      irq_watch = 1'b0;
+      event_cycle = last_usf_cycle;
+      usf_wait[family] = event_cycle - last_done_cycle;
+
+      // Where the clear landed
+      outcome = CLEAR_SAME;
+      clear_cycle = event_cycle;
+      if (irq_edge_cycle.size() == 2 && irq_edge_level[0] === 1'b0 && irq_edge_level[1] === 1'b1) begin
+        outcome = CLEAR_BEFORE;
+        clear_cycle = irq_edge_cycle[0] - irq_delay;
+        if (irq_edge_cycle[1] - event_cycle != irq_delay)
+          fail($sformatf("%s: irq rose again %0d cycles after st_usf_valid (cycle %0d), USF_VALID takes %0d", what,
+                         irq_edge_cycle[1] - event_cycle, event_cycle, irq_delay));
+        if (clear_cycle >= event_cycle)
+          fail($sformatf("%s: irq fell in cycle %0d and rose again in %0d, though the clear landed at or after the MIXED event in cycle %0d",
+                         what, irq_edge_cycle[0], irq_edge_cycle[1], event_cycle));
+      end else if (irq_edge_cycle.size() == 1 && irq_edge_level[0] === 1'b0) begin
+        outcome = CLEAR_AFTER;
+        clear_cycle = irq_edge_cycle[0] - irq_delay;
+        if (clear_cycle == event_cycle)
+          fail($sformatf("%s: the clear of INT_STATUS 21 met the MIXED event in cycle %0d (st_usf_valid) and cleared MIXED: irq fell in cycle %0d and stayed low, expected high",
+                         what, event_cycle, irq_edge_cycle[0]));
+        else if (clear_cycle < event_cycle)
+          fail($sformatf("%s: the clear landed in cycle %0d, before the MIXED event in cycle %0d, and irq never rose again",
+                         what, clear_cycle, event_cycle));
+      end else if (irq_edge_cycle.size() != 0) begin
+        fail($sformatf("%s: %0d irq edges around the clear, the first in cycle %0d; the MIXED event was in cycle %0d",
+                       what, irq_edge_cycle.size(), irq_edge_cycle[0], event_cycle));
+      end
+      distance = clear_cycle - event_cycle;
+      if (outcome != CLEAR_SAME)
+        landing_seen(clear_cycle - sampled);
+      if (distance >= -3 && distance <= 3)
+        distance_count[distance + 3]++;
+      if (outcome == CLEAR_BEFORE)
+        landed = "before, irq gap";
+      else if (outcome == CLEAR_SAME)
+        landed = "same cycle, irq stays high";
+      else
+        landed = "after, irq falls";
+      note($sformatf("%s: clear aimed at %0d, landed %0d cycles from the MIXED event in cycle %0d (%s)", what, offset,
+                     distance, event_cycle, landed));
+
+      // USF_VALID stays, MIXED stays unless the clear came after its event
+      expected = (clear_cycle <= event_cycle) ? 32'h0000_0022 : 32'h0000_0002;
+      readback_paused = 1'b0;
+      readback_on = 1'b1;
+      read_check(REG_INT_STATUS, expected, 32'hFFFF_FFFF,
+                 $sformatf("%s, clear landed %0d cycles from the MIXED event in cycle %0d", what, distance, event_cycle));
+      wait_quiet(what);
+
+      // Clear all, which also gives a landing where MIXED was left set
+      watch_irq();
+      timed_clear(32'h0000_003F, sampled);
+      repeat (12)
+        @(posedge clk_core);
+      irq_watch = 1'b0;
+      if (irq_edge_cycle.size() == 1 && irq_edge_level[0] === 1'b0)
+        landing_seen(irq_edge_cycle[0] - irq_delay - sampled);
+      else if (irq_edge_cycle.size() != 0 || irq !== 1'b0)
+        fail($sformatf("%s: irq %b with %0d edges after INT_STATUS was cleared", what, irq, irq_edge_cycle.size()));
+      read_check(REG_INT_STATUS, 32'd0, 32'hFFFF_FFFF, {what, ", INT_STATUS cleared"});
+    endtask
+
+    // Revision 1: MIXED set and not set for every MODS value, its clear against its event, the
+    // mask and irq, and the ID
+    task automatic test_mixed();
+      logic [3:0] order [16];
+      int blocks [16];
+      int offsets [13];
+      int hidden [$];
+      int outcome;
+      int tries;
+      longint distance;
+      longint sampled;
+      longint event_cycle;
+      string what;
+
+      // The bench's correlation must give the model's results, mixed blocks included
+      load_case("channels");
+      check_usf_words();
+      load_case("workload");
+      check_usf_words();
+      order = '{4'h0, 4'hF, 4'h6, 4'h1, 4'h2, 4'h3, 4'h4, 4'h5, 4'h7, 4'h8, 4'h9, 4'hA, 4'hB, 4'hC, 4'hD, 4'hE};
+      for (int k = 0; k < 16; k++)
+        blocks[k] = add_block(k % 4, order[k]);
+      for (int k = 0; k < 16; k++)
+        if (usf_value[blocks[k]][20:17] !== order[k])
+          fail($sformatf("bench: block %0d has MODS %04b, expected %04b", k, usf_value[blocks[k]][20:17], order[k]));
+      if (error_count != 0)
+        finish_run();
+
+      power_up(40.0);
+      read_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
+      load_registers();
+      cadence = 1;
+      serial_pacing = 1'b1;
+      hold_last = 1'b1;
+      read_order = 2;
+      irq_rise_checked = 1'b1;
+
+      // MODS 0000 with USF_VALID alone unmasked gives the irq delay of an event
+      what = block_name(blocks[0]);
+      reg_write(REG_INT_MASK, 32'h0000_0002);
+      watch_irq();
+      send_block(blocks[0]);
+      wait_quiet(what);
+      irq_watch = 1'b0;
+      event_cycle = last_usf_cycle;
+      usf_wait[0] = event_cycle - last_done_cycle;
+      if (irq_edge_cycle.size() != 1 || irq_edge_level[0] !== 1'b1)
+        fail($sformatf("%s: %0d irq edges with USF_VALID alone unmasked, expected one rise", what,
+                       irq_edge_cycle.size()));
+      else
+        irq_delay = irq_edge_cycle[0] - event_cycle;
+      note($sformatf("%s: irq %0d cycles after st_usf_valid, which came %0d cycles after st_burst_done", what,
+                     irq_delay, usf_wait[0]));
+      check_interrupts(6'b000011, 6'h3F, what);
+
+      // MODS 1111 with MIXED alone unmasked: no irq at all
+      what = block_name(blocks[1]);
+      reg_write(REG_INT_MASK, 32'h0000_0020);
+      watch_irq();
+      send_block(blocks[1]);
+      wait_quiet(what);
+      irq_watch = 1'b0;
+      usf_wait[1] = last_usf_cycle - last_done_cycle;
+      if (irq_edge_cycle.size() != 0)
+        fail($sformatf("%s: irq rose in cycle %0d with MIXED alone unmasked (st_usf_valid in cycle %0d)", what,
+                       irq_edge_cycle[0], last_usf_cycle));
+      check_interrupts(6'b000011, 6'h3F, what);
+
+      // MODS 0110: MIXED with USF_VALID, so irq rises with the same delay
+      what = block_name(blocks[2]);
+      watch_irq();
+      send_block(blocks[2]);
+      wait_quiet(what);
+      irq_watch = 1'b0;
+      event_cycle = last_usf_cycle;
+      usf_wait[usf_value[blocks[2]][16]] = event_cycle - last_done_cycle;
+      if (irq_edge_cycle.size() != 1 || irq_edge_level[0] !== 1'b1)
+        fail($sformatf("%s: %0d irq edges with MIXED alone unmasked, expected one rise", what, irq_edge_cycle.size()));
+      else if (irq_edge_cycle[0] - event_cycle != irq_delay)
+        fail($sformatf("%s: irq rose in cycle %0d, %0d cycles after st_usf_valid in cycle %0d; USF_VALID takes %0d, so MIXED was not set in the cycle of USF_VALID",
+                       what, irq_edge_cycle[0], irq_edge_cycle[0] - event_cycle, event_cycle, irq_delay));
+      read_check(REG_INT_STATUS, 32'h0000_0023, 32'hFFFF_FFFF, {what, ", INT_STATUS"});
+
+      // Writes of zero, of bits 31:6 and of the other bits leave MIXED set
+      reg_write(REG_INT_STATUS, 32'h0000_0000);
+      read_check(REG_INT_STATUS, 32'h0000_0023, 32'hFFFF_FFFF, "INT_STATUS after writing zero");
+      reg_write(REG_INT_STATUS, 32'hFFFF_FFC0);
+      read_check(REG_INT_STATUS, 32'h0000_0023, 32'hFFFF_FFFF, "INT_STATUS after writing bits 31:6");
+      reg_write(REG_INT_STATUS, 32'h0000_001F);
+      read_check(REG_INT_STATUS, 32'h0000_0020, 32'hFFFF_FFFF, "INT_STATUS after clearing bits 4:0");
+      check_irq(1'b1, "MIXED set and unmasked");
+
+      // The mask: irq falls when MIXED is masked and rises when it is unmasked
+      irq_rise_checked = 1'b0;
+      reg_write(REG_INT_MASK, 32'h0000_001F);
+      read_check(REG_INT_MASK, 32'h0000_001F, 32'hFFFF_FFFF, "INT_MASK of bits 4:0");
+      check_irq(1'b0, "MIXED masked, the other bits unmasked");
+      reg_write(REG_INT_MASK, 32'hFFFF_FFDF);
+      read_check(REG_INT_MASK, 32'h0000_001F, 32'hFFFF_FFFF, "INT_MASK written with all but bit 5");
+      check_irq(1'b0, "MIXED masked by a write of all but bit 5");
+      reg_write(REG_INT_MASK, 32'hFFFF_FFFF);
+      read_check(REG_INT_MASK, 32'h0000_003F, 32'hFFFF_FFFF, "INT_MASK written with all ones");
+      check_irq(1'b1, "MIXED unmasked by a write of all ones");
+      reg_write(REG_INT_MASK, 32'h0000_0000);
+      check_irq(1'b0, "INT_MASK zero");
+      reg_write(REG_INT_MASK, 32'h0000_0020);
+      check_irq(1'b1, "MIXED alone unmasked");
+      irq_rise_checked = 1'b1;
+
+      // A write of 1 to bit 5 clears MIXED and drops irq. Its timing gives the cycle in which a
+      // clear lands, counted from the core edge that first sees the request.
+      watch_irq();
+      timed_clear(32'h0000_0020, sampled);
+      repeat (12)
+        @(posedge clk_core);
+      irq_watch = 1'b0;
+      if (irq_edge_cycle.size() != 1 || irq_edge_level[0] !== 1'b0)
+        fail($sformatf("%s: %0d irq edges after writing 1 to MIXED, expected one fall", what, irq_edge_cycle.size()));
+      else
+        landing_seen(irq_edge_cycle[0] - irq_delay - sampled);
+      read_check(REG_INT_STATUS, 32'd0, 32'hFFFF_FFFF, "INT_STATUS after clearing MIXED");
+      check_irq(1'b0, "MIXED cleared");
+
+      // Every other mixed value, with a clear aimed at or just before its event
+      offsets = '{0, -1, 0, -2, 0, -1, 0, -3, 0, -1, 0, -2, 0};
+      reg_write(REG_INT_MASK, 32'h0000_0021);
+      for (int k = 3; k < 16; k++) begin
+        clear_point(blocks[k], offsets[k - 3], 1'b1, outcome, distance);
+        if (outcome == CLEAR_AFTER)
+          hidden.push_back(k);
+      end
+
+      // A clear that landed after its event hides whether MIXED was set, so that block goes again
+      foreach (hidden[i]) begin
+        clear_point(blocks[hidden[i]], -2, 1'b1, outcome, distance);
+        if (outcome == CLEAR_AFTER)
+          fail($sformatf("%s: MIXED never seen, its clears landed after the event twice", block_name(blocks[hidden[i]])));
+      end
+
+      // Clears one cycle after the event must clear MIXED
+      for (tries = 0; tries < 4 && distance_count[4] == 0; tries++)
+        clear_point(blocks[3 + tries], 1, 1'b0, outcome, distance);
+
+      note($sformatf("clears from 3 cycles before to 3 after the MIXED event: %0d %0d %0d [%0d] %0d %0d %0d",
+                     distance_count[0], distance_count[1], distance_count[2], distance_count[3], distance_count[4],
+                     distance_count[5], distance_count[6]));
+      note($sformatf("a clear lands %0d to %0d core cycles after the first core edge that sees reg_req, irq %0d cycles after an event",
+                     landing_low, landing_high, irq_delay));
+      if (distance_count[3] == 0)
+        fail("no clear met the MIXED event in its own cycle");
+      if (distance_count[2] == 0)
+        fail("no clear landed one cycle before the MIXED event");
+      if (distance_count[4] == 0)
+        fail("no clear landed one cycle after the MIXED event");
+
+      read_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID at the end");
+      check_status("mixed at the end");
+      check_interrupts(6'd0, 6'h3F, "mixed at the end");
+    endtask
+
   endclass
 
   testbench bench = new(pins);
@@ -2944,7 +3460,7 @@
     job_t job;
     forever begin
       @(posedge clk_fab);
-      if (job_queue.size() != 0) begin
+      if (job_queue.size() != 0 && !readback_paused) begin
         job = job_queue.pop_front();
         job_active = 1'b1;
         bench.run_job(job);
@@ -2953,7 +3469,8 @@
     end
   end
 
-  // INT_STATUS clears at a random pace, for the event-wins rule
+  // INT_STATUS clears at a random pace, for the event-wins rule. MIXED is left alone, so a
+  // stray MIXED in the 8psk run, whose blocks are all 8PSK, stays set for the check at the end.
   initial begin : int_hammer
     logic [31:0] rdata;
     bit ok;
@@ -3033,6 +3550,8 @@
         bench.test_reset_xfer();
       "workload":
         bench.test_workload();
+      "mixed":
+        bench.test_mixed();
       default:
         bench.fail($sformatf("unknown test %s", test_name));
     endcase
