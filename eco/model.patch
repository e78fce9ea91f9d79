Revision B reference model: MARGIN.K with the period's settings, the margin in each Doppler bin's running maximum and in the fold, ID revision 0x0B
diff -ru a/model/ddmc_model.sv b/model/ddmc_model.sv
--- a/model/ddmc_model.sv
+++ b/model/ddmc_model.sv
@@ -39,6 +39,7 @@
   localparam longint CHIP = 64'd4194304;
   localparam longint MAP_MAX = 64'hFFFF_FFFF;
   localparam int MAP_WORDS = 4 + 16 * L;
+  localparam bit [7:0] MODEL_REVISION = 8'h0B;
 
   typedef enum int {FREE, FILLING, READY, COARSE, WAITING, FINE} buffer_state_t;
 
@@ -203,6 +204,7 @@
   bit [15:0]   code_rate_reg;
   bit [7:0]    scale_reg;
   bit [4:0]    integration_reg;
+  bit [1:0]    margin_reg;
   bit [4:0]    irq_enable;
   bit [4:0]    irq_status;
   bit          pending;
@@ -257,6 +259,7 @@
   int          bank_fine_shift [2];
   int          bank_blocks [2];
   bit [4:0]    bank_integration [2];
+  int          bank_margin [2];
   bit [15:0]   bank_number [2];
   int          bank_pair_delay [2];
   int          bank_pair_doppler [2];
@@ -489,6 +492,11 @@
     end
   endtask
 
+  // A held sum raised by the period's margin: none, 1/8, 1/16 or 1/32.
+  function automatic longint with_margin(longint sum, int margin);
+    return margin == 0 ? sum : sum + (sum >> (margin + 2));
+  endfunction
+
   // Peak tracker over the coarse map as written by this block.
   task automatic track_block(input int bank, output int best_delay, output int best_doppler,
                              output bit best_upper, output longint best_sum);
@@ -496,6 +504,9 @@
     int     held_delay;
     bit     held_upper;
     longint sum;
+    int     margin;
+    bit     take;
+    margin = bank_margin[bank];
     best_sum = -1;
     best_delay = 0;
     best_doppler = 0;
@@ -506,13 +517,23 @@
       held_upper = 1'b0;
       for (int d = 0; d < BINS - 1; d++) begin
         sum = coarse_map[bank][m][d] + coarse_map[bank][m][d+1];
-        if (d == 0 || sum > held_sum) begin
+        if (d == 0 || sum > with_margin(held_sum, margin)) begin
           held_sum = sum;
           held_delay = d;
           held_upper = coarse_map[bank][m][d+1] > coarse_map[bank][m][d];
         end
       end
-      if (m == 0 || held_sum > best_sum || (held_sum == best_sum && held_delay < best_delay)) begin
+
+      // the pair later in delay needs the margin over the other
+      if (m == 0)
+        take = 1;
+      else if (held_delay > best_delay)
+        take = held_sum > with_margin(best_sum, margin);
+      else if (held_delay < best_delay)
+        take = !(best_sum > with_margin(held_sum, margin));
+      else
+        take = held_sum > best_sum;
+      if (take) begin
         best_sum = held_sum;
         best_delay = held_delay;
         best_doppler = m;
@@ -553,7 +574,7 @@
     bit [31:0] value;
     value = '0;
     case (index)
-      10'h000: value = {16'hDD3C, REVISION, 8'(L)};
+      10'h000: value = {16'hDD3C, MODEL_REVISION, 8'(L)};
       10'h001: value[0] = enable;
       10'h002: value[4:0] = prn_reg;
       10'h003: value = delay_reg;
@@ -562,7 +583,7 @@
       10'h006: value[15:0] = code_rate_reg;
       10'h007: value[7:0] = scale_reg;
       10'h008: value[4:0] = integration_reg;
-      10'h009: value = '0;
+      10'h009: value[1:0] = margin_reg;
       10'h00A: value[4:0] = irq_enable;
       10'h00B: value[4:0] = irq_status;
       10'h00C: value = {period_counter, 8'h00, status_low};
@@ -615,6 +636,7 @@
     code_rate_reg = '0;
     scale_reg = '0;
     integration_reg = 5'd1;
+    margin_reg = '0;
     irq_enable = '0;
     irq_status = '0;
     pending = 0;
@@ -858,6 +880,7 @@
               bank_fine_shift[bank] = int'(scale_reg[7:4]);
               bank_blocks[bank] = integration_reg == 0 ? 1 : int'(integration_reg);
               bank_integration[bank] = integration_reg;
+              bank_margin[bank] = int'(margin_reg);
               bank_number[bank] = period_counter;
               coarse_saturated[bank] = 0;
               fine_saturated[bank] = 0;
@@ -1121,6 +1144,10 @@
           integration_reg = ahb_hwdata[4:0];
           settings_write = 1;
         end
+        10'h009: begin
+          margin_reg = ahb_hwdata[1:0];
+          settings_write = 1;
+        end
         10'h00A: irq_enable = ahb_hwdata[4:0];
         10'h00B: irq_clear = ahb_hwdata[4:0];
         default: ;
