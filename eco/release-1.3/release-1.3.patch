--- pristine/rtl/fdr_config_regs.sv
+++ work/rtl/fdr_config_regs.sv
@@ -59,7 +59,7 @@
   localparam logic [4:0] GROUP_GD_EST = 5'h06;
   localparam logic [4:0] GROUP_PH_EST = 5'h07;
   localparam logic [4:0] GROUP_OCC = 5'h08;
-  localparam logic [63:0] ID_VALUE = 64'h0000_414D_4D4F_4644;
+  localparam logic [63:0] ID_VALUE = 64'h0001_414D_4D4F_4644;
   localparam logic [39:0] RATE_RESET = 40'h01_0000_0000;
 
   typedef enum logic [1:0] {
@@ -237,6 +237,7 @@
         read_value[17] = bad_address;
         read_value[25:18] = overflow_flags;
         read_value[33:26] = fe_reset_flags;
+        read_value[34] = mode_switch;
       end
       ADDRESS_EPOCH_TICKS: read_value[19:0] = cfg_epoch_ticks;
       ADDRESS_OCC_BOUNDS: begin
@@ -466,10 +467,23 @@
 
   assign flag_fe_reset = cfg_band_enable & {8{fe_in_reset}};
 
+  // Note each change of the core's mode
+  // The edge register has no reset, like the synchronizer before it, so a core reset in either mode sets no flag.
+  logic lp_active_previous;
+  logic mode_switch;
+  logic mode_changed;
+
+  always_ff @(posedge clk) begin
+    lp_active_previous <= lp_active;
+  end
+
+  assign mode_changed = lp_active ^ lp_active_previous;
+
   // Keep the sticky flags
   // A flag raised in the cycle of its clearing write stays set, so no event is lost.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
+      mode_switch <= 1'b0;
       recentre_flags <= 8'h00;
       bound_flags <= 8'h00;
       bad_address <= 1'b0;
@@ -482,12 +496,14 @@
         bad_address <= (bad_address & ~access_data[17]) | (state == EXECUTE && !mapped);
         overflow_flags <= (overflow_flags & ~access_data[25:18]) | flag_overflow;
         fe_reset_flags <= (fe_reset_flags & ~access_data[33:26]) | flag_fe_reset;
+        mode_switch <= (mode_switch & ~access_data[34]) | mode_changed;
       end else begin
         recentre_flags <= recentre_flags | flag_recentre;
         bound_flags <= bound_flags | flag_bound;
         bad_address <= bad_address | (state == EXECUTE && !mapped);
         overflow_flags <= overflow_flags | flag_overflow;
         fe_reset_flags <= fe_reset_flags | flag_fe_reset;
+        mode_switch <= mode_switch | mode_changed;
       end
     end
   end
--- pristine/tb/ammolite_fdr_tb.sv
+++ work/tb/ammolite_fdr_tb.sv
@@ -26,9 +26,10 @@
   localparam logic [7:0] REG_GD_EST = 8'h30;
   localparam logic [7:0] REG_PH_EST = 8'h38;
   localparam logic [7:0] REG_OCC = 8'h40;
-  localparam logic [63:0] ID_VALUE = 64'h0000_414D_4D4F_4644;
+  localparam logic [63:0] ID_VALUE = 64'h0001_414D_4D4F_4644;
   localparam logic [63:0] OVERFLOW_MASK = 64'h0000_0000_03FC_0000;
   localparam logic [63:0] FE_RESET_MASK = 64'h0000_0003_FC00_0000;
+  localparam logic [63:0] MODE_SWITCH_MASK = 64'h0000_0004_0000_0000;
   localparam int TICK_CYCLES_MAX = 11;
 
   // clock periods in fs
@@ -344,20 +345,30 @@
     logic [63:0] unused;
     logic [7:0] status;
     ring_access(1'b1, address, value, unused, status);
-    if (status == 8'h01)
+    if (status == 8'h01 && address == REG_STATUS)
+      shadow[address] = shadow[address] & ~value;
+    else if (status == 8'h01)
       shadow[address] = value;
   endtask
 
+  // Every read of STATUS compares mode_switch with the bench's copy in shadow[REG_STATUS], which the mode switches
+  // set and the clearing writes and core resets clear.
   task automatic ring_read(input logic [7:0] address, output logic [63:0] value);
     logic [7:0] status;
     ring_access(1'b0, address, '0, value, status);
     if ($isunknown(value))
       error($sformatf("ring: read of 0x%02h returned unknown bits %h", address, value));
+    else if (address == REG_STATUS && status == 8'h01 && value[34] !== shadow[REG_STATUS][34])
+      error($sformatf("STATUS.mode_switch reads %b, expected %b (STATUS %h)", value[34], shadow[REG_STATUS][34],
+                      value));
   endtask
 
   task automatic ring_expect(input logic [7:0] address, input logic [63:0] value, input logic [63:0] mask,
                              input string what);
     logic [63:0] seen;
+    // Leave mode_switch to ring_read
+    if (address == REG_STATUS)
+      mask = mask & ~MODE_SWITCH_MASK;
     ring_read(address, seen);
     if ((seen & mask) !== (value & mask))
       error($sformatf("%s: register 0x%02h reads %h, expected %h (mask %h)", what, address, seen, value, mask));
@@ -380,6 +391,26 @@
     check_flags(8'h00, what);
   endtask
 
+  // Read STATUS for its mode_switch
+  task automatic read_mode_switch(input string what);
+    logic [63:0] status;
+    ring_read(REG_STATUS, status);
+    note($sformatf("STATUS %h %s, mode_switch expected %b", status, what, shadow[REG_STATUS][34]));
+  endtask
+
+  // Clear STATUS.mode_switch alone
+  // ring_read checks the bit before and after the write, and every other bit must read as before it.
+  task automatic clear_mode_switch(input string what, output logic [63:0] kept);
+    logic [63:0] after;
+    ring_read(REG_STATUS, kept);
+    ring_write(REG_STATUS, MODE_SWITCH_MASK);
+    ring_read(REG_STATUS, after);
+    if (((after ^ kept) & ~MODE_SWITCH_MASK) != 64'd0)
+      error($sformatf("STATUS %h before and %h after writing 1 to mode_switch alone %s", kept, after, what));
+    else
+      note($sformatf("STATUS %h before and %h after writing 1 to mode_switch alone %s", kept, after, what));
+  endtask
+
   // Drive each band at its own rate
   always @(negedge clk_fe) begin
     if (fe_forced > 0) begin
@@ -706,6 +737,7 @@
     pwr_lp_sel = 1'b1;
     wait (pwr_lp_active === 1'b1);
     switch_edge_count = core_cycles;
+    shadow[REG_STATUS] = shadow[REG_STATUS] | MODE_SWITCH_MASK;
     sys_running = 1'b0;
     note("clk_lp drives the core, system PLL stopped");
   endtask
@@ -716,6 +748,7 @@
     pwr_lp_sel = 1'b0;
     wait (pwr_lp_active === 1'b0);
     switch_edge_count = core_cycles;
+    shadow[REG_STATUS] = shadow[REG_STATUS] | MODE_SWITCH_MASK;
     note("clk_sys drives the core again");
   endtask
 
@@ -1262,6 +1295,7 @@
     bit matched [$];
     logic [7:0] running;
     logic [63:0] occupancy;
+    logic [63:0] kept;
     running = '0;
     for (int b = 0; b < band_total; b++)
       running[b] = band_live[b];
@@ -1335,6 +1369,13 @@
                    through_zero));
     if (through_zero == 0)
       error($sformatf("epoch sweep %s: no move stepped the epoch count through 0", what));
+
+    // Clear mode_switch alone while the re-centre flag is set, once after the switch into low-power mode
+    if (shadow[REG_STATUS][34]) begin
+      clear_mode_switch($sformatf("after the epoch sweep %s", what), kept);
+      if (kept[7:0] === 8'h00)
+        error($sformatf("no re-centre flag set after the epoch sweep %s (STATUS %h)", what, kept));
+    end
     ring_write(REG_STATUS, 64'hFFFF);
     ring_expect(REG_STATUS, 64'd0, 64'hFFFF, $sformatf("STATUS after clearing the epoch sweep %s", what));
   endtask
@@ -1596,8 +1637,9 @@
     enter_lowpower();
     ring_expect(REG_STATUS, 64'h1_0000, 64'h1_0000, "STATUS.lp_active in low-power mode");
     start_bands();
+    // Read fewer bands on a slower ring, as in the wide run.
     wait_tick(0, last_checked_tick(0) - 300);
-    for (int b = 0; b < band_total; b++)
+    for (int b = 0; b < (ring_period > 5000000 ? 2 : band_total); b++)
       check_estimates(b, "late in the workload");
     wait_all_checked();
     check_complete();
@@ -1612,6 +1654,7 @@
   task automatic run_switch();
     int enter_tick;
     int leave_tick;
+    logic [63:0] kept;
     load_case("parked_bands");
     configure(59);
     start_bands();
@@ -1621,8 +1664,10 @@
     for (int b = 0; b < band_total; b++)
       if (parked_mask[b] || b == 0)
         check_estimates(b, "before the switch");
+    read_mode_switch("before the switch");
     wait_tick(0, enter_tick - 6);
     enter_lowpower();
+    clear_mode_switch("in low-power mode", kept);
     wait_tick(0, leave_tick - 8);
     leave_lowpower();
     align_pending = wide_set;
@@ -1636,6 +1681,7 @@
     for (int b = 0; b < band_total; b++)
       if (parked_mask[b] || b == 0)
         check_estimates(b, "after the return");
+    clear_mode_switch("after the return", kept);
     if (lowpower_from_tick < int'(params[7]) || lowpower_from_tick > int'(params[8]))
       error($sformatf("low-power mode took effect at tick %0d, outside %0d to %0d", lowpower_from_tick, params[7],
                       params[8]));
@@ -1969,10 +2015,9 @@
   endtask
 
   // Reset the core under traffic and send right after release
-  // Band 5 is stopped alone first, and the other bands must run on bit for bit until the reset.
+  // Band 5 is stopped alone first, and the other bands must run on bit for bit until the reset. After the restart
+  // the core is reset once more in low-power mode.
   task automatic run_reset_core();
-    logic [87:0] reply;
-    bit received;
     check_ticks = 700;
     load_case("wide_workload");
     configure(59);
@@ -1981,10 +2026,41 @@
     stop_alone(8'h20, "fall of band 5 alone");
     wait_tick(0, 300);
     check_complete_until(300, "before the core reset");
+    reset_core_under_traffic(1'b0);
+
+    note("restart every band from its first sample");
+    configure(59);
+    start_bands();
+    wait_all_checked();
+    check_complete();
+    check_no_overflow("after the restart");
 
-    note("core reset under traffic");
-    @(posedge clk_sys);
-    #(sys_period / 3);
+    note("switch to low-power mode under traffic");
+    enter_lowpower();
+    read_mode_switch("in low-power mode before the core reset");
+    if (!stream_lowpower)
+      error("no low-power tick seen before the core reset in low-power mode");
+    reset_core_under_traffic(1'b1);
+  endtask
+
+  // Reset the core, send a packet during the reset and one from the first ring cycle after release
+  // The mode's synchronizer and edge register have no reset and keep the mode, so STATUS must read its reset value
+  // after release, lp_active aside, and mode_switch must stay clear in either mode. The STATUS read comes at least
+  // ten core cycles after release, by which a flag raised by the release would be set.
+  task automatic reset_core_under_traffic(input bit lowpower);
+    logic [87:0] reply;
+    bit received;
+    int release_cycle;
+    if (lowpower) begin
+      note("core reset under traffic in low-power mode");
+      @(posedge clk_lp);
+      #(lp_period / 3);
+    end
+    else begin
+      note("core reset under traffic in wide mode");
+      @(posedge clk_sys);
+      #(sys_period / 3);
+    end
     rst_core_n = 1'b0;
     @(posedge clk_core_out);
     for (int b = 0; b < band_total; b++)
@@ -2005,6 +2081,7 @@
     @(negedge clk_ring);
     #(ring_period / 8);
     rst_core_n = 1'b1;
+    release_cycle = core_cycles;
     reset_shadow();
     ring_send_from({8'h00, 64'd59, REG_EPOCH_TICKS, 1'b1, 7'd0}, 1'b1);
     ring_wait_quiet(reply, received);
@@ -2015,16 +2092,14 @@
                       reply[87:80]));
     else
       shadow[REG_EPOCH_TICKS] = 64'd59;
-    ring_expect(REG_STATUS, 64'd0, '1, "STATUS after the core reset");
+    ring_expect(REG_STATUS, lowpower ? 64'h1_0000 : 64'd0, '1, "STATUS after the core reset");
+    if (request_end_cycle - release_cycle < 10)
+      error($sformatf("STATUS read %0d core cycles after the core reset, expected ten or more",
+                      request_end_cycle - release_cycle));
+    else
+      note($sformatf("STATUS read %0d core cycles after the core reset", request_end_cycle - release_cycle));
     ring_expect(REG_LOG_PTR, 64'd0, '1, "LOG_PTR after the core reset");
     check_some_registers("after the core reset");
-
-    note("restart every band from its first sample");
-    configure(59);
-    start_bands();
-    wait_all_checked();
-    check_complete();
-    check_no_overflow("at the end of the run");
   endtask
 
   // Reset the front end under traffic and restart the bands
