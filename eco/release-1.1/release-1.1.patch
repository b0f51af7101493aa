diff -ru a/rtl/ammolite_fdr.sv b/rtl/ammolite_fdr.sv
--- a/rtl/ammolite_fdr.sv
+++ b/rtl/ammolite_fdr.sv
@@ -551,6 +551,7 @@
     .flag_recentre(flag_recentre),
     .flag_bound(flag_bound),
     .flag_overflow(flag_overflow),
+    .fe_in_reset(!fe_core_rst_n),
     .gd_est(gd_est),
     .gd_avg(gd_avg),
     .ph_est(ph_est),
diff -ru a/rtl/fdr_config_regs.sv b/rtl/fdr_config_regs.sv
--- a/rtl/fdr_config_regs.sv
+++ b/rtl/fdr_config_regs.sv
@@ -14,6 +14,7 @@
   input  logic [7:0]       flag_recentre,
   input  logic [7:0]       flag_bound,
   input  logic [7:0]       flag_overflow,
+  input  logic             fe_in_reset,
   input  logic [7:0][31:0] gd_est,
   input  logic [7:0][31:0] gd_avg,
   input  logic [7:0][31:0] ph_est,
@@ -80,6 +81,7 @@
   logic [63:0] read_value;
   logic [7:0] recentre_flags;
   logic [7:0] overflow_flags;
+  logic [7:0] fe_reset_flags;
   logic [7:0] bound_flags;
   logic bad_address;
 
@@ -173,6 +175,7 @@
         read_value[16] = lp_active;
         read_value[17] = bad_address;
         read_value[25:18] = overflow_flags;
+        read_value[33:26] = fe_reset_flags;
       end
       ADDRESS_EPOCH_TICKS: read_value[19:0] = cfg_epoch_ticks;
       ADDRESS_OCC_BOUNDS: begin
@@ -288,6 +291,12 @@
     end
   end
 
+  // Flag the bands that run while the front end is in reset
+  // Their FIFOs lose the write pointer, so each such band is out of step until software restarts it.
+  logic [7:0] flag_fe_reset;
+
+  assign flag_fe_reset = cfg_band_enable & {8{fe_in_reset}};
+
   // Keep the sticky flags
   // A flag raised in the cycle of its clearing write stays set, so no event is lost.
   always_ff @(posedge clk) begin
@@ -296,17 +305,20 @@
       bound_flags <= 8'h00;
       bad_address <= 1'b0;
       overflow_flags <= 8'h00;
+      fe_reset_flags <= 8'h00;
     end else begin
       if (write_strobe && access_address == ADDRESS_STATUS) begin
         recentre_flags <= (recentre_flags & ~access_data[7:0]) | flag_recentre;
         bound_flags <= (bound_flags & ~access_data[15:8]) | flag_bound;
         bad_address <= (bad_address & ~access_data[17]) | (state == EXECUTE && !mapped);
         overflow_flags <= (overflow_flags & ~access_data[25:18]) | flag_overflow;
+        fe_reset_flags <= (fe_reset_flags & ~access_data[33:26]) | flag_fe_reset;
       end else begin
         recentre_flags <= recentre_flags | flag_recentre;
         bound_flags <= bound_flags | flag_bound;
         bad_address <= bad_address | (state == EXECUTE && !mapped);
         overflow_flags <= overflow_flags | flag_overflow;
+        fe_reset_flags <= fe_reset_flags | flag_fe_reset;
       end
     end
   end
diff -ru a/rtl/fdr_scheduler.sv b/rtl/fdr_scheduler.sv
--- a/rtl/fdr_scheduler.sv
+++ b/rtl/fdr_scheduler.sv
@@ -52,6 +52,7 @@
   logic [19:0] epoch_count;
   logic [19:0] epoch_next;
   logic signed [9:0] recentre_due;
+  logic signed [9:0] recentre_due_next;
   logic step_forward;
   logic step_back;
 
@@ -197,15 +198,19 @@
     if (!rst_n) begin
       recentre_due <= 10'sd0;
     end else begin
-      recentre_due <= recentre_due
-                      + (recentre && !recentre_back ? 10'sd1 : 10'sd0)
-                      - (recentre && recentre_back ? 10'sd1 : 10'sd0)
-                      - (step_forward ? 10'sd1 : 10'sd0)
-                      + (step_back ? 10'sd1 : 10'sd0);
+      recentre_due <= recentre_due_next;
     end
   end
 
+  assign recentre_due_next = recentre_due
+                             + (recentre && !recentre_back ? 10'sd1 : 10'sd0)
+                             - (recentre && recentre_back ? 10'sd1 : 10'sd0)
+                             - (step_forward ? 10'sd1 : 10'sd0)
+                             + (step_back ? 10'sd1 : 10'sd0);
+
   // Count the epoch
+  // No strobe is given while re-centre steps are still due. A step can pass the count through 0 at a tick on its way,
+  // which would otherwise split the epoch in two.
   always_comb begin
     epoch_next = epoch_count;
     if (tick || step_forward) begin
@@ -221,7 +226,7 @@
       epoch_start <= 1'b0;
     end else begin
       epoch_count <= epoch_next;
-      epoch_start <= (lead_offset == 4'd0) && (epoch_next == 20'd0);
+      epoch_start <= (lead_offset == 4'd0) && (epoch_next == 20'd0) && !recentre && (recentre_due_next == 10'sd0);
     end
   end
 
diff -ru a/rtl/fdr_sync_cell.sv b/rtl/fdr_sync_cell.sv
--- a/rtl/fdr_sync_cell.sv
+++ b/rtl/fdr_sync_cell.sv
@@ -7,8 +7,9 @@
 
   logic first_n;
 
-  // Keep both stages as plain cells so that they stay off the scan chains.
-  // Each stage inverts, so the pair passes the bit through unchanged.
+  // Instantiate both stages as cells so that synthesis keeps them as a pair. The scan step swaps
+  // them for scan flops like any other register; only the clock mux and reset synchronizers stay
+  // off the chains. Each stage inverts, so the pair passes the bit through unchanged.
   DFFHQNx1_ASAP7_75t_SL u_first (
     .CLK(clk),
     .D(data_in),
diff -ru a/tb/ammolite_fdr_tb.sv b/tb/ammolite_fdr_tb.sv
--- a/tb/ammolite_fdr_tb.sv
+++ b/tb/ammolite_fdr_tb.sv
@@ -28,6 +28,8 @@
   localparam logic [7:0] REG_OCC = 8'h40;
   localparam logic [63:0] ID_VALUE = 64'h0000_414D_4D4F_4644;
   localparam logic [63:0] OVERFLOW_MASK = 64'h0000_0000_03FC_0000;
+  localparam logic [63:0] FE_RESET_MASK = 64'h0000_0003_FC00_0000;
+  localparam int TICK_CYCLES_MAX = 11;
 
   // clock periods in fs
   longint sys_period = 939920;
@@ -145,12 +147,17 @@
   bit own_move_open [NUM_BANDS];
   int own_move [NUM_BANDS];
   int own_moves [NUM_BANDS];
+  int own_move_tick [NUM_BANDS];
   int own_drop_floor [NUM_BANDS];
   int own_dropped [NUM_BANDS];
   int own_first_drop [NUM_BANDS];
   int own_first_resume [NUM_BANDS];
   int own_checked [NUM_BANDS];
   int own_zero_reference = 0;
+  int epoch_wide_offset = 28;
+  int epoch_wide_tries = 8;
+  int epoch_lowpower_offset = 26;
+  int epoch_lowpower_tries = 8;
 
   // ring master state
   logic [63:0] shadow [256];
@@ -160,6 +167,7 @@
   bit ring_watch = 1'b0;
   int ring_accesses = 0;
   int answer_cycle = 0;
+  int request_end_cycle = 0;
 
   // Report progress and errors
   function automatic real now_us();
@@ -278,6 +286,7 @@
       ring_in_data = packet[8 * k +: 8];
     end
     @(negedge clk_ring);
+    request_end_cycle = core_cycles;
     ring_in_valid = 1'b0;
     ring_in_sop = 1'b0;
     ring_in_data = '0;
@@ -354,15 +363,21 @@
       error($sformatf("%s: register 0x%02h reads %h, expected %h (mask %h)", what, address, seen, value, mask));
   endtask
 
-  // Fail on any overflow flag
-  task automatic check_no_overflow(input string what);
+  // Fail on any overflow flag, and on a front-end reset flag other than those given
+  task automatic check_flags(input logic [7:0] fe_reset, input string what);
     logic [63:0] status;
     ring_read(REG_STATUS, status);
     if (status[25:18] !== 8'h00)
       error($sformatf("STATUS.overflow %02h %s, expected no band to have dropped a sample (STATUS %h)",
                       status[25:18], what, status));
-    else
-      note($sformatf("STATUS.overflow clear %s (STATUS %h)", what, status));
+    if (status[33:26] !== fe_reset)
+      error($sformatf("STATUS.fe_reset %02h %s, expected %02h (STATUS %h)", status[33:26], what, fe_reset, status));
+    if (status[25:18] === 8'h00 && status[33:26] === fe_reset)
+      note($sformatf("STATUS.overflow clear and STATUS.fe_reset %02h %s (STATUS %h)", fe_reset, what, status));
+  endtask
+
+  task automatic check_no_overflow(input string what);
+    check_flags(8'h00, what);
   endtask
 
   // Drive each band at its own rate
@@ -870,6 +885,7 @@
     if (own_move_open[band]) begin
       own_move_open[band] = 1'b0;
       own_move[band] = step;
+      own_move_tick[band] = tick;
       own_moves[band]++;
       note($sformatf("band %0d moved by %0d samples at tick %0d", band, step, tick));
     end
@@ -1083,31 +1099,66 @@
                         values[1]));
     end
 
-    // Check that a front-end reset leaves the flags as they are. The bands are stopped first, so that none can
-    // re-centre the others past their capacity once the FIFOs have lost their samples.
+    reset_after_drops(dropped_bands);
+  endtask
+
+  // Reset the front end while bands 0 and 1 drop samples at their full FIFOs
+  // The other bands are stopped first, so that none leaves the lower bound once the FIFOs have lost their samples.
+  // Bands 0 and 1 keep their enables and their samples through the reset. STATUS.overflow must stay as it is and
+  // STATUS.fe_reset must show these two bands alone. Their samples during the reset must raise no overflow flag, so
+  // the overflow flags are cleared there and must stay clear. The two bands are then restarted with a short COARSE,
+  // and their samples from the third clk_fe edge after release must come out in order from sample 0 with none
+  // dropped, while the flags stay as they are. A core reset clears every flag.
+  task automatic reset_after_drops(input logic [7:0] dropped_bands);
+    logic [63:0] status;
     monitor_on = 1'b0;
-    ring_write(REG_CONTROL, case_control & ~64'hFF);
-    note("front-end reset with STATUS.overflow set");
+    ring_write(REG_CONTROL, case_control & ~64'hFC);
+    note("front-end reset with STATUS.overflow set while bands 0 and 1 drop samples");
     @(posedge clk_fe);
     #(fe_period / 3);
     rst_fe_n = 1'b0;
     repeat (8) @(posedge clk_fe);
-    rst_fe_n = 1'b1;
-    repeat (16) @(posedge clk_fe);
     ring_read(REG_STATUS, status);
     if (status[25:18] !== dropped_bands)
-      error($sformatf("STATUS.overflow %02h after the front-end reset, expected %02h as before", status[25:18],
+      error($sformatf("STATUS.overflow %02h during the front-end reset, expected %02h as before", status[25:18],
                       dropped_bands));
+    if (status[33:26] !== 8'h03)
+      error($sformatf("STATUS.fe_reset %02h during the front-end reset, expected 03 for bands 0 and 1",
+                      status[33:26]));
+    ring_write(REG_STATUS, OVERFLOW_MASK);
+    check_flags(8'h03, "after clearing the overflow flags during the front-end reset");
 
-    // Check that a core reset clears them
-    note("core reset with STATUS.overflow set");
-    @(posedge clk_sys);
-    #(sys_period / 3);
-    rst_core_n = 1'b0;
-    repeat (8) @(posedge clk_fe);
-    @(negedge clk_ring);
-    rst_core_n = 1'b1;
-    repeat (8) @(posedge clk_ring);
+    // Restart bands 0 and 1 during the reset
+    note("restart bands 0 and 1 during the reset");
+    fe_period = 9775170;
+    case_control = case_control & ~64'hFC;
+    ring_write(REG_CONTROL, case_control & ~64'hFF);
+    for (int b = 0; b < 2; b++) begin
+      own_coarse[b] = 24;
+      ring_write(REG_COARSE + 8'(b), 64'(own_coarse[b]));
+    end
+    for (int b = 0; b < 2; b++)
+      own_drop_floor[b] = -1;
+    monitor_on = 1'b1;
+    start_bands_quiet();
+    @(posedge clk_fe);
+    #(fe_period / 3);
+    rst_fe_n = 1'b1;
+    fe_follow = case_control[7:0];
+    fe_forced = 2;
+    repeat (16) @(posedge clk_fe);
+    check_flags(8'h03, "after the front-end reset");
+    wait_tick(0, own_coarse[0] + 40);
+    check_flags(8'h03, "with the restarted bands running");
+    for (int b = 0; b < 2; b++)
+      if (own_checked[b] < 38)
+        error($sformatf("band %0d: only %0d samples compared after the restart", b, own_checked[b]));
+      else
+        note($sformatf("band %0d: %0d samples compared after the restart", b, own_checked[b]));
+
+    note("core reset with STATUS.fe_reset set");
+    monitor_on = 1'b0;
+    pulse_core_reset();
     ring_expect(REG_STATUS, 64'd0, '1, "STATUS after the core reset");
   endtask
 
@@ -1185,6 +1236,109 @@
     ring_expect(REG_STATUS, 64'd0, 64'hFFFF, $sformatf("STATUS after clearing the re-centre %s", what));
   endtask
 
+  // Step the epoch count back through 0 in re-centres
+  // Every running band is held back by the same number of samples, so band 6, which lies lowest after the first
+  // re-centre, leaves the lower bound and each move brings it back to its COARSE. The count steps back with the
+  // bands, so the epoch that holds a move lasts 60 ticks less the move, less a multiple of 60, and fewer than 60
+  // exactly when the count went through 0. The count takes its steps one a cycle while the move is built, over the
+  // ticks around band 0's move, so the hold starts one tick later each time and the count reaches 0 at another
+  // place among those ticks. No tick among them may show a strobe that the whole move does not explain, and a move
+  // that comes well inside the epoch's first |move| ticks must step the count through 0. The run fails when no move
+  // did. The steps begin at most lead ticks before band 0 applies the move (5 in wide mode, 7 in low-power mode), so
+  // the move's epoch is the one that ends with the first strobe after that tick.
+  task automatic sweep_epoch_zero(input int first_offset, input int tries, input int lead, input string what);
+    int pause;
+    int strobe;
+    int first_epoch;
+    int moves [$];
+    int move_ticks [$];
+    int move;
+    int waited;
+    int through_zero;
+    int interval;
+    int hold_tick;
+    int since;
+    int previous;
+    bit matched [$];
+    logic [7:0] running;
+    logic [63:0] occupancy;
+    running = '0;
+    for (int b = 0; b < band_total; b++)
+      running[b] = band_live[b];
+    ring_read(REG_OCC + 8'd6, occupancy);
+    pause = int'(occupancy[15:0]) - int'(shadow[REG_OCC_BOUNDS][8:0]) + 2;
+    note($sformatf("epoch sweep %s: every band gets no samples for %0d ticks, %0d times", what, pause, tries));
+    first_epoch = epoch_ticks.size();
+    for (int k = 0; k < tries; k++) begin
+      // Start the hold a set number of ticks after a strobe seen since the last move
+      waited = epoch_ticks.size();
+      while (epoch_ticks.size() == waited)
+        @(negedge clk_core_out);
+      strobe = epoch_ticks[epoch_ticks.size() - 1];
+      wait_tick(0, strobe + first_offset + k);
+      for (int b = 0; b < band_total; b++) begin
+        own_move_open[b] = running[b];
+        own_moves[b] = 0;
+        if (running[b])
+          fe_pause[b] = pause;
+      end
+      hold_tick = band_tick[0];
+      wait_tick(0, hold_tick + pause + 16);
+      move = own_move[6];
+      for (int b = 0; b < band_total; b++)
+        if (running[b] && !parked_mask[b] && (own_moves[b] != 1 || own_move[b] != move))
+          error($sformatf("epoch sweep %s, hold %0d: band %0d moved %0d times, last by %0d, band 6 by %0d", what, k,
+                          b, own_moves[b], own_move[b], move));
+      moves.push_back(move);
+      move_ticks.push_back(own_move_tick[0]);
+      note({$sformatf("epoch sweep %s, hold %0d: from band 0 tick %0d, %0d ticks after a strobe,", what, k, hold_tick,
+                      hold_tick - strobe), $sformatf(" band 0 moved by %0d at tick %0d", move, own_move_tick[0])});
+    end
+    // Let the last move's epoch end
+    waited = epoch_ticks.size();
+    while (epoch_ticks.size() < waited + 2)
+      @(negedge clk_core_out);
+
+    // Give each move the epoch that ends with the first strobe after its steps began
+    for (int k = first_epoch; k < epoch_ticks.size(); k++)
+      matched.push_back(1'b0);
+    through_zero = 0;
+    for (int m = 0; m < moves.size(); m++) begin
+      int found;
+      found = -1;
+      for (int k = first_epoch + 1; k < epoch_ticks.size() && found < 0; k++)
+        if (epoch_ticks[k - 1] <= move_ticks[m] - lead && epoch_ticks[k] > move_ticks[m] - lead)
+          found = k;
+      if (found < 0) begin
+        error($sformatf("epoch sweep %s: no epoch strobe around the move at band 0 tick %0d", what, move_ticks[m]));
+        continue;
+      end
+      matched[found - first_epoch] = 1'b1;
+      previous = epoch_ticks[found - 1];
+      interval = epoch_ticks[found] - previous;
+      since = move_ticks[m] - previous;
+      if ((interval + moves[m] + 600) % 60 != 0 || interval == 60)
+        error({$sformatf("epoch sweep %s: the epoch from band 0 tick %0d to %0d holds the move by %0d at tick %0d,",
+                         what, previous, epoch_ticks[found], moves[m], move_ticks[m]),
+               $sformatf(" but lasts %0d ticks, expected %0d less a multiple of 60", interval, -moves[m])});
+      else if (since >= 10 && since <= -moves[m] - 10 && interval > 60)
+        error($sformatf("epoch sweep %s: the move by %0d came %0d ticks into an epoch of %0d ticks, not through 0",
+                        what, moves[m], since, interval));
+      else if (interval < 60)
+        through_zero++;
+    end
+    for (int k = first_epoch + 1; k < epoch_ticks.size(); k++)
+      if (!matched[k - first_epoch] && epoch_ticks[k] - epoch_ticks[k - 1] != 60)
+        error($sformatf("epoch sweep %s: an epoch of %0d ticks from band 0 tick %0d to %0d holds no move", what,
+                        epoch_ticks[k] - epoch_ticks[k - 1], epoch_ticks[k - 1], epoch_ticks[k]));
+    note($sformatf("epoch sweep %s: %0d moves, %0d of them stepped the count through 0", what, moves.size(),
+                   through_zero));
+    if (through_zero == 0)
+      error($sformatf("epoch sweep %s: no move stepped the epoch count through 0", what));
+    ring_write(REG_STATUS, 64'hFFFF);
+    ring_expect(REG_STATUS, 64'd0, 64'hFFFF, $sformatf("STATUS after clearing the epoch sweep %s", what));
+  endtask
+
   // Re-centre in both modes
   // In low-power mode band 6 is issued last in its tick, so its move lands just before the next occupancy check.
   task automatic run_recentre();
@@ -1194,6 +1348,7 @@
     start_bands();
     wait_tick(0, 80);
     recentre_on(6, "in wide mode");
+    sweep_epoch_zero(epoch_wide_offset, epoch_wide_tries, 5, "in wide mode");
     sweep_stops(case_bands, 10, "wide");
 
     note("restart the bands in low-power mode");
@@ -1201,6 +1356,7 @@
     start_bands();
     wait_tick(0, 80);
     recentre_on(6, "in low-power mode");
+    sweep_epoch_zero(epoch_lowpower_offset, epoch_lowpower_tries, 7, "in low-power mode");
 
     // Lower the bound to 1, so that band 6 has too few samples for its window some ticks before its move applies.
     // Its window must then restart its fill and output zero, never a sample that it has already passed. The other
@@ -1293,25 +1449,26 @@
   // Every band falls in the same core cycle, so the bands out in the last tick place the fall. When the first c bands
   // of the order are out, the enables fell in the cycle after the slot of the next band was read, in which that
   // band's issue must be dropped. In wide mode the cycles without a slot hide the fall that drops band 0, so only
-  // low-power mode covers it. The write leaves a set number of core cycles after an output of band 0, and the sweep
-  // adjusts that number from the counts that it sees. The bands restart between two falls.
+  // low-power mode covers it. The write leaves a set number of core cycles after an output of band 0. A wide tick
+  // lasts 10 or 11 cycles, so that number runs from 0 to 10 there, and 10 waits for an 11-cycle tick. After each fall
+  // the sweep steps the number towards the first count not yet seen, by the difference of the counts the shorter way
+  // round the tick, so that it also passes from a fall after the last slot to one before the first. The bands restart
+  // between two falls.
   task automatic sweep_stops(input logic [7:0] order, input int tick_cycles, input string mode);
     int count;
     int needed;
+    int span;
     int phase;
-    int offset;
+    int step;
     int waited;
     int cut;
     logic [8:0] seen;
     count = $countones(order);
     needed = (count == tick_cycles) ? count : count - 1;
+    span = (count == tick_cycles) ? tick_cycles : tick_cycles + 1;
     seen = '0;
-    offset = -1;
+    phase = 0;
     for (int attempt = 0; attempt < 2 * tick_cycles && first_missing(seen, needed) <= needed; attempt++) begin
-      if (offset < 0)
-        phase = attempt % tick_cycles;
-      else
-        phase = (first_missing(seen, needed) - offset + tick_cycles) % tick_cycles;
       if (attempt > 0) begin
         start_bands();
         wait_tick(0, own_coarse[0] + 4);
@@ -1322,11 +1479,13 @@
       do begin
         @(posedge clk_ring);
         waited++;
-      end while (core_cycles - band_last_cycle[0] != phase && waited < 200);
+      end while (core_cycles - band_last_cycle[0] != phase && waited < 400);
       stop_bands(order, $sformatf("fall %0d in %s mode, %0d core cycles after band 0", attempt + 1, mode, phase), cut);
       seen[cut] = 1'b1;
-      if (cut >= 1 && cut < count)
-        offset = (cut - phase + tick_cycles) % tick_cycles;
+      step = (first_missing(seen, needed) - cut + count) % count;
+      if (step > count / 2)
+        step -= count;
+      phase = (phase + step + span) % span;
     end
     for (int c = 1; c <= needed; c++)
       if (!seen[c])
@@ -1388,6 +1547,10 @@
     void'($value$plusargs("cases=%s", case_folder));
     void'($value$plusargs("errors=%d", errors_shown));
     void'($value$plusargs("ring_period_fs=%d", ring_period));
+    void'($value$plusargs("epoch_wide_offset=%d", epoch_wide_offset));
+    void'($value$plusargs("epoch_wide_tries=%d", epoch_wide_tries));
+    void'($value$plusargs("epoch_lowpower_offset=%d", epoch_lowpower_offset));
+    void'($value$plusargs("epoch_lowpower_tries=%d", epoch_lowpower_tries));
     note($sformatf("run %s, clk_sys period %0d fs", test_name, sys_period));
     power_on();
     case (test_name)
@@ -1553,8 +1716,8 @@
     note("reset values");
     check_register(REG_ID, "reset value");
     ring_expect(REG_STATUS, 64'd0, '1, "STATUS after reset");
-    ring_write(REG_STATUS, OVERFLOW_MASK);
-    ring_expect(REG_STATUS, 64'd0, '1, "STATUS after writing 1 to the clear overflow bits");
+    ring_write(REG_STATUS, OVERFLOW_MASK | FE_RESET_MASK);
+    ring_expect(REG_STATUS, 64'd0, '1, "STATUS after writing 1 to the clear overflow and front-end reset bits");
     ring_expect(REG_LOG_PTR, 64'd0, '1, "LOG_PTR after reset");
     check_some_registers("reset value");
 
@@ -1806,6 +1969,7 @@
   endtask
 
   // Reset the core under traffic and send right after release
+  // Band 5 is stopped alone first, and the other bands must run on bit for bit until the reset.
   task automatic run_reset_core();
     logic [87:0] reply;
     bit received;
@@ -1813,7 +1977,10 @@
     load_case("wide_workload");
     configure(59);
     start_bands();
+    wait_tick(0, 150);
+    stop_alone(8'h20, "fall of band 5 alone");
     wait_tick(0, 300);
+    check_complete_until(300, "before the core reset");
 
     note("core reset under traffic");
     @(posedge clk_sys);
@@ -1861,14 +2028,20 @@
   endtask
 
   // Reset the front end under traffic and restart the bands
+  // Bands 2 and 5 are stopped before the reset, so that STATUS.fe_reset must show the six running bands alone. A
+  // clearing write during the reset must leave them set. Band 2 is restarted during the reset and must be flagged
+  // from then, while band 5 stays off and must stay clear. The flags must hold after release, clear with their
+  // write and clear with a core reset.
   task automatic run_reset_fe();
     check_ticks = 700;
     load_case("wide_workload");
     configure(59);
     start_bands();
+    wait_tick(0, 250);
+    stop_alone(8'h24, "fall of bands 2 and 5 before the front-end reset");
     wait_tick(0, 300);
 
-    note("front-end reset under traffic");
+    note("front-end reset under traffic, bands 2 and 5 off");
     @(posedge clk_fe);
     #(fe_period / 3);
     rst_fe_n = 1'b0;
@@ -1878,12 +2051,15 @@
     for (int b = 0; b < band_total; b++)
       fe_on[b] = 1'b0;
     check_some_registers("during the front-end reset");
-    check_no_overflow("during the front-end reset");
-
-    // Restart the bands while the front end is still in reset. The samples at the first two clk_fe edges after
-    // release must be ignored, so the case's first sample goes to the third.
-    note("restart every band during the reset");
+    check_flags(8'hDB, "during the front-end reset");
+    ring_write(REG_STATUS, FE_RESET_MASK);
+    check_flags(8'hDB, "after their clearing write during the front-end reset");
+
+    // Restart the bands that ran, and band 2, while the front end is still in reset. The samples at the first two
+    // clk_fe edges after release must be ignored, so the case's first sample goes to the third.
+    note("restart every band but band 5 during the reset");
     ring_write(REG_CONTROL, case_control & ~64'hFF);
+    case_control[5] = 1'b0;
     start_bands_quiet();
     @(posedge clk_fe);
     #(fe_period / 3);
@@ -1892,10 +2068,70 @@
     fe_forced = 2;
     note("samples from the first clk_fe edge after release, the first two to be ignored");
     repeat (16) @(posedge clk_fe);
-    check_no_overflow("after the front-end reset");
+    check_flags(8'hDF, "after the front-end reset");
+    ring_write(REG_STATUS, 64'(8'h0F) << 26);
+    check_flags(8'hD0, "after writing 1 to the flags of bands 0 to 3");
     wait_all_checked();
     check_complete();
-    check_no_overflow("at the end of the run");
+    check_flags(8'hD0, "at the end of the run");
+
+    note("core reset with STATUS.fe_reset set");
+    monitor_on = 1'b0;
+    pulse_core_reset();
+    ring_expect(REG_STATUS, 64'd0, '1, "STATUS after the core reset");
+  endtask
+
+  // Pulse the core reset while the bands are stopped or unwatched
+  task automatic pulse_core_reset();
+    @(posedge clk_sys);
+    #(sys_period / 3);
+    rst_core_n = 1'b0;
+    repeat (8) @(posedge clk_fe);
+    @(negedge clk_ring);
+    rst_core_n = 1'b1;
+    repeat (8) @(posedge clk_ring);
+    reset_shadow();
+  endtask
+
+  // Clear some band enables while the other bands run
+  // The write takes effect after the node has taken the packet's last byte and before the answer's first byte
+  // leaves. A stopped band must therefore keep issuing up to that last byte, and it may have no output more than 34
+  // core cycles after the answer began. The outputs that leave in between are still compared with the model, and
+  // so is every output of the other bands, which must run on without a lost or repeated tick.
+  task automatic stop_alone(input logic [7:0] bands, input string what);
+    int others [NUM_BANDS];
+    for (int b = 0; b < band_total; b++)
+      others[b] = band_matched[b];
+    ring_write(REG_CONTROL, shadow[REG_CONTROL] & ~64'(bands));
+    for (int b = 0; b < band_total; b++)
+      if (bands[b])
+        band_stop_cycle[b] = answer_cycle + OUTPUT_LATENCY;
+
+    // Watch for one more pipeline length and two more ticks
+    while (core_cycles <= answer_cycle + 2 * OUTPUT_LATENCY + 2 * TICK_CYCLES_MAX)
+      @(posedge clk_core_out);
+    for (int b = 0; b < band_total; b++) begin
+      if (bands[b]) begin
+        if (band_last_cycle[b] + TICK_CYCLES_MAX < request_end_cycle + OUTPUT_LATENCY)
+          error($sformatf("%s: band %0d out last %0d core cycles after the packet's last byte, so it stopped early",
+                          what, b, band_last_cycle[b] - request_end_cycle));
+        else
+          note($sformatf("%s: band %0d out last %0d core cycles after the packet's last byte, %0d after the answer",
+                         what, b, band_last_cycle[b] - request_end_cycle, band_last_cycle[b] - answer_cycle));
+        band_live[b] = 1'b0;
+        band_checked[b] = 1'b0;
+      end
+      else if (band_live[b] && band_matched[b] == others[b])
+        error($sformatf("%s: band %0d had no output compared since the write", what, b));
+    end
+  endtask
+
+  // Check that every line before a tick was compared
+  task automatic check_complete_until(input int tick, input string what);
+    for (int b = 0; b < band_total; b++)
+      if (band_checked[b] && band_matched[b] + band_skipped[b] + band_unchecked[b] < tick)
+        error($sformatf("%s: band %0d matched %0d of the %0d lines before tick %0d", what, b, band_matched[b], tick,
+                        tick));
   endtask
 
   // Hold the fill bounds with clk_fe off the grid
@@ -1918,7 +2154,8 @@
     check_fill("after the return");
     wait_all_checked();
     check_complete();
-    ring_expect(REG_STATUS, 64'd0, 64'hFFFF | OVERFLOW_MASK, "STATUS bound, re-centre and overflow flags");
+    ring_expect(REG_STATUS, 64'd0, 64'hFFFF | OVERFLOW_MASK | FE_RESET_MASK,
+                "STATUS bound, re-centre, overflow and front-end reset flags");
   endtask
 
   task automatic check_fill(input string what);
