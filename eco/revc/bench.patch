Revision C bench: ID 0x0C, and the edge run, which checks EDGE against the pair that each block's reflection must give, with the enable off and on and a clearing write in the cycle of the event
diff -ruN a/tb/ddmc_tb.sv b/tb/ddmc_tb.sv
--- a/tb/ddmc_tb.sv
+++ b/tb/ddmc_tb.sv
@@ -765,7 +765,7 @@
     #1ns;
     ahb_hresetn = 1'b1;
     release_now = 0;
-    read_expect(REG_ID, {16'hDD3C, 8'h0B, 8'(L)}, '1, "ID");
+    read_expect(REG_ID, {16'hDD3C, 8'h0C, 8'(L)}, '1, "ID");
     read_expect(REG_INTEGRATION, 32'd1, '1, "INTEGRATION after reset");
   endtask
 
@@ -1556,6 +1556,175 @@
     end
   endtask
 
+  // ---------------------------------------------------------------------
+  // revision C: the EDGE event
+
+  // One reflection a block, from the clean source with no carrier, so that
+  // Doppler bin 4 holds it. Its chips start EDGE_LAG samples past delay bin
+  // j, which gives the pair (j, j+1) 136/256 of full power and (j-1, j)
+  // 100/256, so the tracker must choose d = j with the lower bin greater.
+  localparam int EDGE_LAG = 6;
+  localparam int EDGE_DOPPLER_BIN = 4;
+  localparam int EDGE_SHIFT = 2;
+
+  int edge_bad_case = 0;
+
+  function automatic bit at_edge(int delay);
+    return delay == 0 || delay == BINS - 2;
+  endfunction
+
+  // Last coarse map write W of block k, in bench cycles. PEAK and EDGE of
+  // the block are updated at the end of W + 4.
+  task automatic block_end(int k, output longint last_write);
+    while (!(model.coarse_holding && model.blocks_mapped_coarse == k))
+      @(negedge clk);
+    last_write = model.coarse_block.last_write + (cycle - model.now);
+  endtask
+
+  // Four blocks, each its own period: d = 1, then d = 0 with EDGE disabled,
+  // then d = 2L-2 with EDGE enabled and a clearing write in the cycle of its
+  // event, then d = 2L-3. Each pair follows from where the reflection lies.
+  // Each bad input must fail the run:
+  //   +bad_input=1  every reflection in the bin meant for the other outcome
+  //   +bad_input=2  EDGE left enabled at the lower edge
+  //   +bad_input=3  the clearing write at the upper edge one cycle late
+  //   +bad_input=4  the read in W + 4 at the lower edge one cycle late
+  //   +bad_input=5  the clearing write after the lower edge without bit 5
+  task automatic test_edge();
+    int        reflection_bins [4];
+    int        placed [4];
+    int        pairs [4];
+    bit        events [4];
+    real       spacing [$];
+    contest_t  c;
+    longint    last_write;
+    longint    event_cycle;
+    bit        enabled;
+    bit        status;
+    bit        status_before;
+    bit        irq_before;
+    bit        irq_after;
+    bit        write_seen;
+    int        wrong;
+    int        tag;
+    bit [31:0] value;
+    bit [31:0] peak;
+
+    reflection_bins = '{1, 0, BINS - 2, BINS - 3};
+    if (edge_bad_case == 1)
+      placed = '{0, 1, BINS - 3, BINS - 2};
+    else
+      placed = reflection_bins;
+    for (int k = 0; k < 4; k++) begin
+      pairs[k] = row_pair(reflection_bins[k], EDGE_LAG, 0);
+      events[k] = at_edge(pairs[k]);
+      c.kind = CONTEST_ONE;
+      c.prn = CONTEST_PRN;
+      c.carrier = 0;
+      c.specular_bin = EDGE_DOPPLER_BIN;
+      c.specular_delay = placed[k];
+      c.specular_lag = EDGE_LAG;
+      c.far_lag = 0;
+      frontend.scene_plan.push_back(contest_scene(c));
+      expect_period(k, contest_tau(reflection_bins[k], EDGE_LAG), EDGE_DOPPLER_BIN, phase_of_chips(CONTEST_DELAY_REG), 0, 1);
+      if (k > 0)
+        spacing.push_back(CONTEST_SPACING);
+      $display("block %0d: reflection at bin %0d + %0d/16, pair %0d expected, EDGE %b", k, reflection_bins[k], EDGE_LAG,
+               pairs[k], events[k]);
+    end
+
+    bus_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
+    read_expect(REG_IRQ_ENABLE, 32'h3F, '1, "IRQ_ENABLE field width");
+
+    write_settings(CONTEST_PRN, CONTEST_DELAY_REG, 0.0, 0.0, EDGE_SHIFT, CONTEST_FINE_SHIFT, 1);
+    bus_write(REG_IRQ_ENABLE, 32'h20);
+    bus_write(REG_CTRL, 32'h1);
+    enabled = 1;
+    status = 0;
+    poll_enable = 1;
+    plan_word_epochs(spacing);
+
+    for (int k = 0; k < 4; k++) begin
+      block_end(k, last_write);
+      event_cycle = last_write + 4;
+      while (cycle < last_write - 40)
+        @(negedge clk);
+      quiet_bus();
+
+      // lower edge with EDGE disabled
+      if (k == 1) begin
+        bus_write(REG_IRQ_ENABLE, edge_bad_case == 2 ? 32'h20 : 32'h00);
+        enabled = 0;
+      end
+      irq_before = enabled && status;
+      status_before = status;
+
+      // A clearing write whose data phase is in the cycle of the event: the
+      // event wins, so the bit sets and irq rises in W + 6 as without it.
+      if (k == 2) begin
+        void'(bus_push(BUS_WRITE, REG_IRQ_STATUS, 32'h20, 3'd2, event_cycle - (edge_bad_case == 3 ? 0 : 1)));
+        status = 0;
+      end
+
+      // IRQ_STATUS in W + 4 at the lower edge, where EDGE must not be set
+      // yet, else in W + 5, the first cycle of the new PEAK
+      if (k == 1)
+        tag = bus_push(BUS_READ, REG_IRQ_STATUS, 0, 3'd2, event_cycle - (edge_bad_case == 4 ? 0 : 1));
+      else if (k != 2)
+        tag = bus_push(BUS_READ, REG_IRQ_STATUS, 0, 3'd2, event_cycle);
+      status = status || events[k];
+      irq_after = enabled && status;
+
+      // irq from W to W + 12; it follows the bit one cycle later
+      wrong = 0;
+      write_seen = 0;
+      while (cycle < event_cycle + 8) begin
+        @(negedge clk);
+        if (cycle >= last_write)
+          wrong += int'(dut_irq !== (cycle <= event_cycle + 1 ? irq_before : irq_after));
+        if (cycle == event_cycle)
+          write_seen = model.write_pending && model.write_index == REG_IRQ_STATUS[11:2];
+      end
+      check(wrong == 0, $sformatf("block %0d: irq not %b up to W + 5 and %b from W + 6, in %0d cycles",
+                                  k, irq_before, irq_after, wrong));
+      if (k == 2)
+        check(write_seen, "clearing write not in the cycle of the EDGE event");
+
+      if (k != 2) begin
+        bus_wait(tag, value);
+        check(value[5] == (k == 1 ? status_before : status),
+              $sformatf("block %0d: IRQ_STATUS.EDGE is %b in W + %0d", k, value[5], k == 1 ? 4 : 5));
+      end
+      bus_read(REG_IRQ_STATUS, value);
+      check(value[5] == status, $sformatf("block %0d: IRQ_STATUS.EDGE is %b, expected %b for pair %0d",
+                                           k, value[5], status, pairs[k]));
+      bus_read(REG_PEAK, peak);
+      $display("block %0d: PEAK d %0d M %0d upper %b, IRQ_STATUS.EDGE %b", k, peak[4:0], peak[10:8],
+               peak[12], value[5]);
+      check(peak == {16'(k + 1), 3'b000, 1'b0, 1'b0, 3'(EDGE_DOPPLER_BIN), 3'b000, 5'(pairs[k])},
+            $sformatf("block %0d: PEAK is %h, expected pair %0d/%0d", k, peak, pairs[k], EDGE_DOPPLER_BIN));
+
+      // irq follows the enable, then the clear
+      if (k == 1) begin
+        bus_write(REG_IRQ_ENABLE, 32'h20);
+        enabled = 1;
+        repeat (3) @(posedge clk);
+        check(dut_irq === (enabled && status), "irq does not follow IRQ_ENABLE.EDGE");
+      end
+      if (k == 1 || k == 2) begin
+        bus_write(REG_IRQ_STATUS, k == 1 && edge_bad_case == 5 ? 32'h1F : 32'h20);
+        status = 0;
+        read_expect(REG_IRQ_STATUS, 0, 32'h20, $sformatf("block %0d: IRQ_STATUS.EDGE after a clearing write", k));
+        check(dut_irq === 1'b0, $sformatf("block %0d: irq high after EDGE is cleared", k));
+      end
+      poll_enable = 1;
+    end
+
+    wait_maps(7);
+    quiet_bus();
+    check(maps_checked == 7, "maps not all checked");
+  endtask
+
   // A core reset two cycles after a word is received, asserted in the data
   // phase of a CODE_RATE write, which must not land. ENABLE is written in
   // the first cycle after the release and an epoch comes before the next
@@ -1723,10 +1892,13 @@
     if (!$value$plusargs("period_ns=%f", period_ns))
       period_ns = 9.4339;
     bad_input = $test$plusargs("bad_input");
+    if (!$value$plusargs("bad_input=%d", edge_bad_case))
+      edge_bad_case = int'(bad_input);
 
     // The contest runs use a slower clock, so that a block can wait for the
-    // coarse array to finish the one before.
-    if (test_name == "margin" || test_name == "threshold")
+    // coarse array to finish the one before. The edge run takes it too,
+    // because its blocks then cost fewer cycles.
+    if (test_name == "margin" || test_name == "threshold" || test_name == "edge")
       period_ns = CONTEST_PERIOD_NS;
     void'($urandom(seed));
     clock_period_ps = 2 * longint'(period_ns * 500.0 + 0.5);
@@ -1751,6 +1923,7 @@
       "sweep":        test_sweep();
       "margin":       test_margin();
       "threshold":    test_threshold();
+      "edge":         test_edge();
       default:        check(0, {"unknown test ", test_name});
     endcase
     finish_run();
--- a/design.json
+++ b/design.json
@@ -62,7 +62,7 @@
     "inc": [],
     "data": [],
     "timescale": "1ns/1ps",
-    "seconds": 35,
+    "seconds": 37,
     "plusargs": [
       "+test=workload +seed=1",
       "+test=window +seed=2",
@@ -74,7 +74,8 @@
       "+test=reset_sample +seed=8",
       "+test=reset_both +seed=9",
       "+test=margin +seed=12",
-      "+test=threshold +seed=11"
+      "+test=threshold +seed=11",
+      "+test=edge +seed=13"
     ]
   },
   "spec": "doc/specification.rst",
