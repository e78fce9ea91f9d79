diff -ruN a/rtl/ddmc.sv b/rtl/ddmc.sv
--- a/rtl/ddmc.sv
+++ b/rtl/ddmc.sv
@@ -208,6 +208,7 @@
   logic [31:0] peak_sum;
   logic [15:0] peak_count;
   logic [31:0] window_status;
+  logic        edge_event;
 
   // map stream
   logic        stream_read_bank;
@@ -731,7 +732,8 @@
     .peak_upper     (peak_upper),
     .peak_sum       (peak_sum),
     .peak_count     (peak_count),
-    .window_status  (window_status)
+    .window_status  (window_status),
+    .edge_event     (edge_event)
   );
 
   // map stream
@@ -825,6 +827,7 @@
     .peak_sum               (peak_sum),
     .peak_count             (peak_count),
     .window_status          (window_status),
+    .edge_event             (edge_event),
     .coarse_pass_done       (coarse_pass_done),
     .coarse_block_done      (coarse_block_done),
     .fine_pass_done         (fine_pass_done),
diff -ruN a/rtl/ddmc_pkg.sv b/rtl/ddmc_pkg.sv
--- a/rtl/ddmc_pkg.sv
+++ b/rtl/ddmc_pkg.sv
@@ -48,6 +48,6 @@
 
   // Revision, as the model reads it. The RTL's own revision byte is wired
   // in ddmc_revision's tie cells, which must agree with it.
-  localparam logic [7:0] REVISION = 8'h0B;
+  localparam logic [7:0] REVISION = 8'h0C;
 
 endpackage
diff -ruN a/rtl/ddmc_regfile.sv b/rtl/ddmc_regfile.sv
--- a/rtl/ddmc_regfile.sv
+++ b/rtl/ddmc_regfile.sv
@@ -67,6 +67,7 @@
   input  logic [31:0] peak_sum,
   input  logic [15:0] peak_count,
   input  logic [31:0] window_status,
+  input  logic        edge_event,
 
   // cycle figures of each array, valid with the last writes
   input  logic        coarse_pass_done,
@@ -81,7 +82,7 @@
   input  logic [15:0] handoff_figure
 );
 
-  localparam int IRQ_BITS = 5;
+  localparam int IRQ_BITS = 6;
 
   // Saturating counts, restarting from 0 at a clear. Each count is clocked
   // only in a cycle with its event or a clear, so there is no hold term.
@@ -280,7 +281,7 @@
   assign saturated_event = (coarse_map_done & coarse_map_saturated) | (fine_map_done & fine_map_saturated);
 
   // interrupt
-  assign irq_set = {sample_reset_event, saturated_event, overrun_event | busy_bank_event | early_event,
+  assign irq_set = {edge_event, sample_reset_event, saturated_event, overrun_event | busy_bank_event | early_event,
                     period_done_event, map_sent_event};
   assign irq_clear = (write_phase & (address == ADDRESS_IRQ_STATUS)) ? ahb_hwdata[IRQ_BITS-1:0] : '0;
 
@@ -483,8 +484,8 @@
       ADDRESS_SCALE: read_value = {24'd0, scale_fine, scale_coarse};
       ADDRESS_INTEGRATION: read_value = {27'd0, integration};
       ADDRESS_MARGIN: read_value = {30'd0, margin};
-      ADDRESS_IRQ_ENABLE: read_value = {27'd0, irq_enable};
-      ADDRESS_IRQ_STATUS: read_value = {27'd0, irq_status};
+      ADDRESS_IRQ_ENABLE: read_value = {26'd0, irq_enable};
+      ADDRESS_IRQ_STATUS: read_value = {26'd0, irq_status};
       ADDRESS_STATUS: read_value = {next_period, 8'd0, fine_table_busy, coarse_table_busy, sample_in_reset,
                                     pending, stream_busy, fine_busy, coarse_busy, filling};
       ADDRESS_PERIODS: read_value = cleared({maps_sent, periods_accepted});
diff -ruN a/rtl/ddmc_revision.sv b/rtl/ddmc_revision.sv
--- a/rtl/ddmc_revision.sv
+++ b/rtl/ddmc_revision.sv
@@ -3,11 +3,11 @@
   output logic [7:0] revision
 );
 
-  // Revision B, 0x0B. A later revision moves a bit's net to the other
+  // Revision C, 0x0C. A later revision moves a bit's net to the other
   // output of its cell, so the number can change in metal alone.
-  sky130_fd_sc_hd__conb_1 u_tie_0 (.HI(revision[0]), .LO());
-  sky130_fd_sc_hd__conb_1 u_tie_1 (.HI(revision[1]), .LO());
-  sky130_fd_sc_hd__conb_1 u_tie_2 (.HI(),            .LO(revision[2]));
+  sky130_fd_sc_hd__conb_1 u_tie_0 (.HI(),            .LO(revision[0]));
+  sky130_fd_sc_hd__conb_1 u_tie_1 (.HI(),            .LO(revision[1]));
+  sky130_fd_sc_hd__conb_1 u_tie_2 (.HI(revision[2]), .LO());
   sky130_fd_sc_hd__conb_1 u_tie_3 (.HI(revision[3]), .LO());
   sky130_fd_sc_hd__conb_1 u_tie_4 (.HI(),            .LO(revision[4]));
   sky130_fd_sc_hd__conb_1 u_tie_5 (.HI(),            .LO(revision[5]));
diff -ruN a/rtl/ddmc_window.sv b/rtl/ddmc_window.sv
--- a/rtl/ddmc_window.sv
+++ b/rtl/ddmc_window.sv
@@ -46,7 +46,10 @@
   output logic             peak_upper,
   output logic [31:0]      peak_sum,
   output logic [15:0]      peak_count,
-  output logic [31:0]      window_status
+  output logic [31:0]      window_status,
+
+  // the block's pair lies at an end of the delay range, with the result
+  output logic             edge_event
 );
 
   localparam logic signed [33:0] CODE_PERIOD = 34'(CODE_PERIOD_Q22);
@@ -205,4 +208,7 @@
 
   assign window_status = window_status_valid ? window_centre[window_newest] : 32'd0;
 
+  // pair at the first or last delay of the coarse map
+  assign edge_event = result_valid & ((result_delay == 5'd0) | (result_delay == 5'(DELAY_BINS - 2)));
+
 endmodule
