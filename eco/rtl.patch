diff -ruN a/rtl/ddmc.sv b/rtl/ddmc.sv
--- a/rtl/ddmc.sv
+++ b/rtl/ddmc.sv
@@ -52,6 +52,8 @@
   logic [3:0]  scale_coarse;
   logic [3:0]  scale_fine;
   logic [4:0]  integration;
+  logic [1:0]  margin;
+  logic [1:0]  coarse_margin;
   logic        coarse_busy;
   logic        fine_busy;
   logic        coarse_table_refilling;
@@ -416,6 +418,7 @@
     .scale_coarse           (scale_coarse),
     .scale_fine             (scale_fine),
     .integration            (integration),
+    .margin                 (margin),
     .ready_valid            (ready_valid),
     .ready_buffer           (ready_buffer),
     .ready_offset           (ready_offset),
@@ -456,6 +459,7 @@
     .fine_start_first       (fine_start_first),
     .fine_start_last        (fine_start_last),
     .fine_start_shift       (fine_start_shift),
+    .coarse_margin          (coarse_margin),
     .coarse_block_done      (coarse_block_done),
     .fine_block_done        (fine_block_done),
     .window_ready           (window_ready),
@@ -691,6 +695,7 @@
     .write_doppler  (coarse_write_doppler),
     .write_delay    (coarse_write_delay),
     .write_value    (coarse_write_value),
+    .margin         (coarse_margin),
     .result_valid   (result_valid),
     .result_delay   (result_delay),
     .result_doppler (result_doppler),
@@ -792,6 +797,7 @@
     .scale_coarse           (scale_coarse),
     .scale_fine             (scale_fine),
     .integration            (integration),
+    .margin                 (margin),
     .filling                (filling),
     .coarse_busy            (coarse_busy),
     .fine_busy              (fine_busy),
diff -ruN a/rtl/ddmc_peak_tracker.sv b/rtl/ddmc_peak_tracker.sv
--- a/rtl/ddmc_peak_tracker.sv
+++ b/rtl/ddmc_peak_tracker.sv
@@ -2,7 +2,9 @@
 // with the last value of its Doppler bin, each Doppler bin keeps a running
 // maximum of its pairs, and a Doppler bin's maximum is folded into the
 // block's best once its last pair is in. Doppler bins m and m + 4 never run
-// at once, so the per-row registers are shared between them.
+// at once, so the per-row registers are shared between them. A margin makes
+// a later pair beat the held one only above a threshold, which is kept
+// beside each held sum so that the loop compares against a register.
 module ddmc_peak_tracker
   import ddmc_pkg::*;
 (
@@ -16,6 +18,9 @@
   input  logic [4:0]  write_delay,
   input  logic [31:0] write_value,
 
+  // MARGIN.K of the block's period
+  input  logic [1:0]  margin,
+
   // best pair of the block, held until the next block's first fold
   output logic        result_valid,
   output logic [4:0]  result_delay,
@@ -26,6 +31,19 @@
 
   localparam logic [4:0] LAST_DELAY = 5'(DELAY_BINS - 1);
 
+  // v + (v >> k) for k = 3, 4, 5, or v alone for K = 0. A 33-bit sum plus
+  // an eighth of it stays below 2^34, so 34 bits never wrap.
+  function automatic logic [33:0] threshold(input logic [32:0] sum, input logic [1:0] k);
+    logic [32:0] part;
+    case (k)
+      2'd1: part = sum >> 3;
+      2'd2: part = sum >> 4;
+      2'd3: part = sum >> 5;
+      default: part = 33'd0;
+    endcase
+    threshold = 34'(sum) + 34'(part);
+  endfunction
+
   logic        input_valid;
   logic [2:0]  input_doppler;
   logic [4:0]  input_delay;
@@ -42,7 +60,10 @@
   logic        pair_upper;
   logic [32:0] pair_sum;
 
+  logic [33:0] pair_threshold;
+
   logic [32:0] row_sum [DOPPLER_ROWS];
+  logic [33:0] row_threshold [DOPPLER_ROWS];
   logic [4:0]  row_delay [DOPPLER_ROWS];
   logic        row_upper [DOPPLER_ROWS];
 
@@ -54,8 +75,12 @@
   logic        fold_valid;
   logic [2:0]  fold_doppler;
   (* keep *) logic [32:0] fold_sum;
+  logic [33:0] fold_threshold;
   (* keep *) logic [4:0] fold_delay;
   (* keep *) logic fold_take;
+  logic [33:0] result_threshold;
+  logic        fold_earlier;
+  logic        fold_later;
 
   // input register
   always_ff @(posedge clk or negedge core_rst_n) begin
@@ -104,12 +129,19 @@
     pair_sum <= 33'(input_value) + 33'(lower_value);
   end
 
+  // Threshold of the new pair. It depends on the pair alone, so its adder
+  // runs beside the loop and not in it. The next period's margin can arrive
+  // two cycles after a block's last write, in time for that write's pair
+  // only, and the threshold of a pair at the last delay is never compared.
+  assign pair_threshold = threshold(pair_sum, margin);
+
   // running maximum of the Doppler bin; this compare and select is the loop
-  assign row_take = (pair_delay == 5'd0) | (pair_sum > row_sum[pair_doppler[1:0]]);
+  assign row_take = (pair_delay == 5'd0) | (34'(pair_sum) > row_threshold[pair_doppler[1:0]]);
 
   always_ff @(posedge clk) begin
     if (pair_valid & row_take) begin
       row_sum[pair_doppler[1:0]] <= pair_sum;
+      row_threshold[pair_doppler[1:0]] <= pair_threshold;
       row_delay[pair_doppler[1:0]] <= pair_delay;
       row_upper[pair_doppler[1:0]] <= pair_upper;
     end
@@ -127,16 +159,28 @@
     fold_doppler <= pair_doppler;
   end
 
-  // fold into the block's best, in Doppler order
+  // Fold into the block's best, in Doppler order. Of two delays the later
+  // one needs the margin, and equal delays take the larger sum. With K = 0
+  // this is the larger sum, ties going to the earlier delay. An earlier
+  // delay wins when its threshold reaches the best's sum, a later one when
+  // its sum passes the best's threshold, and an equal one when its sum
+  // passes the best's sum. The three compares run side by side and the
+  // delay order picks one at the end, so that the order's compare and its
+  // fan-out stay off the sums' path.
   assign fold_sum = row_sum[fold_doppler[1:0]];
+  assign fold_threshold = row_threshold[fold_doppler[1:0]];
   assign fold_delay = row_delay[fold_doppler[1:0]];
+  assign fold_earlier = fold_delay < result_delay;
+  assign fold_later = fold_delay > result_delay;
   assign fold_take = (fold_doppler == 3'd0)
-                   | (fold_sum > result_sum)
-                   | ((fold_sum == result_sum) & (fold_delay < result_delay));
+                   | (fold_earlier ? (fold_threshold >= 34'(result_sum))
+                    : fold_later ? (34'(fold_sum) > result_threshold)
+                    : (fold_sum > result_sum));
 
   always_ff @(posedge clk) begin
     if (fold_valid & fold_take) begin
       result_sum <= fold_sum;
+      result_threshold <= fold_threshold;
       result_delay <= fold_delay;
       result_doppler <= fold_doppler;
       result_upper <= row_upper[fold_doppler[1:0]];
diff -ruN a/rtl/ddmc_pkg.sv b/rtl/ddmc_pkg.sv
--- a/rtl/ddmc_pkg.sv
+++ b/rtl/ddmc_pkg.sv
@@ -48,6 +48,6 @@
 
   // Revision, as the model reads it. The RTL's own revision byte is wired
   // in ddmc_revision's tie cells, which must agree with it.
-  localparam logic [7:0] REVISION = 8'h0A;
+  localparam logic [7:0] REVISION = 8'h0B;
 
 endpackage
diff -ruN a/rtl/ddmc_regfile.sv b/rtl/ddmc_regfile.sv
--- a/rtl/ddmc_regfile.sv
+++ b/rtl/ddmc_regfile.sv
@@ -33,6 +33,7 @@
   output logic [3:0]  scale_coarse,
   output logic [3:0]  scale_fine,
   output logic [4:0]  integration,
+  output logic [1:0]  margin,
 
   // status
   input  logic        filling,
@@ -128,6 +129,7 @@
   localparam logic [9:0] ADDRESS_CODE_RATE = 10'h006;
   localparam logic [9:0] ADDRESS_SCALE = 10'h007;
   localparam logic [9:0] ADDRESS_INTEGRATION = 10'h008;
+  localparam logic [9:0] ADDRESS_MARGIN = 10'h009;
   localparam logic [9:0] ADDRESS_IRQ_ENABLE = 10'h00A;
   localparam logic [9:0] ADDRESS_IRQ_STATUS = 10'h00B;
   localparam logic [9:0] ADDRESS_STATUS = 10'h00C;
@@ -227,7 +229,7 @@
                         & ((address == ADDRESS_PRN) | (address == ADDRESS_DELAY)
                          | (address == ADDRESS_DOPPLER) | (address == ADDRESS_IF)
                          | (address == ADDRESS_CODE_RATE) | (address == ADDRESS_SCALE)
-                         | (address == ADDRESS_INTEGRATION));
+                         | (address == ADDRESS_INTEGRATION) | (address == ADDRESS_MARGIN));
 
   always_ff @(posedge clk or negedge ahb_hresetn) begin
     if (!ahb_hresetn) begin
@@ -240,6 +242,7 @@
       scale_coarse <= 4'd0;
       scale_fine <= 4'd0;
       integration <= 5'd1;
+      margin <= 2'd0;
       irq_enable <= '0;
     end else if (write_phase) begin
       case (address)
@@ -254,6 +257,7 @@
           scale_fine <= ahb_hwdata[7:4];
         end
         ADDRESS_INTEGRATION: integration <= ahb_hwdata[4:0];
+        ADDRESS_MARGIN: margin <= ahb_hwdata[1:0];
         ADDRESS_IRQ_ENABLE: irq_enable <= ahb_hwdata[IRQ_BITS-1:0];
         default: ;
       endcase
@@ -478,6 +482,7 @@
       ADDRESS_CODE_RATE: read_value = {16'd0, code_rate};
       ADDRESS_SCALE: read_value = {24'd0, scale_fine, scale_coarse};
       ADDRESS_INTEGRATION: read_value = {27'd0, integration};
+      ADDRESS_MARGIN: read_value = {30'd0, margin};
       ADDRESS_IRQ_ENABLE: read_value = {27'd0, irq_enable};
       ADDRESS_IRQ_STATUS: read_value = {27'd0, irq_status};
       ADDRESS_STATUS: read_value = {next_period, 8'd0, fine_table_busy, coarse_table_busy, sample_in_reset,
diff -ruN a/rtl/ddmc_revision.sv b/rtl/ddmc_revision.sv
--- a/rtl/ddmc_revision.sv
+++ b/rtl/ddmc_revision.sv
@@ -3,9 +3,9 @@
   output logic [7:0] revision
 );
 
-  // Revision A, 0x0A. A later revision moves a bit's net to the other
+  // Revision B, 0x0B. A later revision moves a bit's net to the other
   // output of its cell, so the number can change in metal alone.
-  sky130_fd_sc_hd__conb_1 u_tie_0 (.HI(),            .LO(revision[0]));
+  sky130_fd_sc_hd__conb_1 u_tie_0 (.HI(revision[0]), .LO());
   sky130_fd_sc_hd__conb_1 u_tie_1 (.HI(revision[1]), .LO());
   sky130_fd_sc_hd__conb_1 u_tie_2 (.HI(),            .LO(revision[2]));
   sky130_fd_sc_hd__conb_1 u_tie_3 (.HI(revision[3]), .LO());
diff -ruN a/rtl/ddmc_sequencer.sv b/rtl/ddmc_sequencer.sv
--- a/rtl/ddmc_sequencer.sv
+++ b/rtl/ddmc_sequencer.sv
@@ -21,6 +21,7 @@
   input  logic [3:0]           scale_coarse,
   input  logic [3:0]           scale_fine,
   input  logic [4:0]           integration,
+  input  logic [1:0]           margin,
 
   // buffer manager
   input  logic                 ready_valid,
@@ -69,6 +70,7 @@
   output logic                 fine_start_first,
   output logic                 fine_start_last,
   output logic [3:0]           fine_start_shift,
+  output logic [1:0]           coarse_margin,
 
   // last map writes of a block
   input  logic                 coarse_block_done,
@@ -277,6 +279,16 @@
     end
   end
 
+  // The block in the coarse array always belongs to the newest period, so
+  // one copy of the margin serves the tracker without a bank index. It is a
+  // plain enable register on the free clock, outside the bank gates, so that
+  // the netlist of the change clocks it as the RTL does.
+  always_ff @(posedge clk) begin
+    if (period_accepted) begin
+      coarse_margin <= margin;
+    end
+  end
+
   // coarse block. A refill pulse in the cycle after acceptance keeps the
   // table busy for the 1,023 cycles after it, so the start waits for both.
   assign coarse_start = coarse_pending & ~coarse_refill & ~coarse_table_busy;
