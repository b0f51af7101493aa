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
