Revision C reference model: the EDGE event (IRQ bit 5) in the cycle that PEAK takes a block's pair at either end of the delay range, and ID revision 0x0C
diff -ruN a/model/ddmc_model.sv b/model/ddmc_model.sv
--- a/model/ddmc_model.sv
+++ b/model/ddmc_model.sv
@@ -39,7 +39,7 @@
   localparam longint CHIP = 64'd4194304;
   localparam longint MAP_MAX = 64'hFFFF_FFFF;
   localparam int MAP_WORDS = 4 + 16 * L;
-  localparam bit [7:0] MODEL_REVISION = 8'h0B;
+  localparam bit [7:0] MODEL_REVISION = 8'h0C;
 
   typedef enum int {FREE, FILLING, READY, COARSE, WAITING, FINE} buffer_state_t;
 
@@ -205,8 +205,8 @@
   bit [7:0]    scale_reg;
   bit [4:0]    integration_reg;
   bit [1:0]    margin_reg;
-  bit [4:0]    irq_enable;
-  bit [4:0]    irq_status;
+  bit [5:0]    irq_enable;
+  bit [5:0]    irq_status;
   bit          pending;
   bit [15:0]   period_counter;
   bit [15:0]   periods_accepted;
@@ -584,8 +584,8 @@
       10'h007: value[7:0] = scale_reg;
       10'h008: value[4:0] = integration_reg;
       10'h009: value[1:0] = margin_reg;
-      10'h00A: value[4:0] = irq_enable;
-      10'h00B: value[4:0] = irq_status;
+      10'h00A: value[5:0] = irq_enable;
+      10'h00B: value[5:0] = irq_status;
       10'h00C: value = {period_counter, 8'h00, status_low};
       10'h00D: value = {maps_sent, periods_accepted};
       10'h00E: value = {sample_resets, early_epochs, busy_banks, overruns};
@@ -734,6 +734,7 @@
     bit        period_done_event;
     bit        saturated_event;
     bit        peak_event;
+    bit        edge_event;
     bit        window_event;
     bit        fine_starting;
     longint    pass_record;
@@ -750,7 +751,7 @@
     // write side of the AHB slave
     bit        settings_write;
     bit        clear;
-    bit [4:0]  irq_clear;
+    bit [5:0]  irq_clear;
 
     core_in_reset = !reset_pipe[2];
     overrun_event = 0;
@@ -763,6 +764,7 @@
     period_done_event = 0;
     saturated_event = 0;
     peak_event = 0;
+    edge_event = 0;
     window_event = 0;
     fine_starting = 0;
     pass_record = -1;
@@ -1092,6 +1094,7 @@
       if (peak_scheduled && now == peak_cycle) begin
         peak_scheduled = 0;
         peak_event = 1;
+        edge_event = peak_next_delay == 0 || peak_next_delay == BINS - 2;
       end
       if (window_scheduled && now == window_cycle) begin
         window_scheduled = 0;
@@ -1148,8 +1151,8 @@
           margin_reg = ahb_hwdata[1:0];
           settings_write = 1;
         end
-        10'h00A: irq_enable = ahb_hwdata[4:0];
-        10'h00B: irq_clear = ahb_hwdata[4:0];
+        10'h00A: irq_enable = ahb_hwdata[5:0];
+        10'h00B: irq_clear = ahb_hwdata[5:0];
         default: ;
       endcase
     end
@@ -1197,7 +1200,7 @@
     if (window_event)
       window_reg = window_next;
     irq_status = (irq_status & ~irq_clear)
-                 | {reset_event, saturated_event, overrun_event || busy_event || early_event,
+                 | {edge_event, reset_event, saturated_event, overrun_event || busy_event || early_event,
                     period_done_event, map_sent_event};
     if (settings_write)
       pending = 1;
