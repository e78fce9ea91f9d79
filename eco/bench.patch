Revision B bench: ID 0x0B, narrow MARGIN writes in the background, the tracker rule with the margin checked on every map, a noise-free source for exact contest maps, and the margin and threshold runs
diff -ruN a/tb/ddmc_frontend.sv b/tb/ddmc_frontend.sv
--- a/tb/ddmc_frontend.sv
+++ b/tb/ddmc_frontend.sv
@@ -98,6 +98,8 @@
     real signal;
     real since_epoch;
     int  chip;
+    int  weight;
+    int  value;
     // a new scene starts a few samples before its epoch, so that no block
     // takes a sample of the scene before
     if (epoch_signal.size() > scene_epochs && epoch_signal[scene_epochs] <= capture_ns + 4.0 * sample_period_ns) begin
@@ -117,6 +119,21 @@
         chip = chip_at(reflection_prn[0], since_epoch * code_rate - reflection_delay[0]);
         return {(chip < 0) ^ code_negative, 1'b1};
       end
+      SOURCE_CLEAN: begin
+        // a block may start a sample or two before its epoch
+        if (epoch_signal.size() > 0 && epoch_signal[0] < capture_ns + 4.0 * sample_period_ns)
+          since_epoch = (capture_ns - epoch_signal[0]) / sample_period_ns;
+        value = 3;
+        for (int i = 0; i < reflections; i++) begin
+          weight = $rtoi(reflection_amplitude[i]);
+          chip = chip_at(reflection_prn[i], since_epoch * code_rate - reflection_delay[i]);
+          if (reflection_hertz[i] != 0.0
+              && $cos(6.283185307179586 * (reflection_hertz[i] / SAMPLE_RATE_HZ * since_epoch + 0.0625)) < 0.0)
+            chip = -chip;
+          value += weight * (chip - 1);
+        end
+        return {value < 0, value == 3 || value == -3};
+      end
       default: begin
         signal = noise * gaussian();
         for (int i = 0; i < reflections; i++) begin
diff -ruN a/tb/ddmc_tb.sv b/tb/ddmc_tb.sv
--- a/tb/ddmc_tb.sv
+++ b/tb/ddmc_tb.sv
@@ -335,7 +335,7 @@
       5: void'(bus_push(BUS_READ, 12'($urandom), 0));
       6: void'(bus_push(BUS_WRITE, 12'(4 * $urandom_range(2, 8)), $urandom, 3'($urandom_range(0, 1))));
       7: void'(bus_push(BUS_WRITE, 12'(4 * $urandom_range(12, 21)), $urandom));
-      8: void'(bus_push(BUS_WRITE, REG_MARGIN, $urandom));
+      8: void'(bus_push(BUS_WRITE, REG_MARGIN, $urandom, 3'($urandom_range(0, 1))));
       9: void'(bus_push(BUS_WRITE, 12'h800 | 12'($urandom), $urandom));
       10: void'(bus_push(BUS_OTHER, 12'($urandom), $urandom));
       default: void'(bus_push(BUS_IDLE, 12'($urandom), $urandom));
@@ -508,10 +508,14 @@
     bit        saturated;
     bit        clip_near;
     bit        margin;
+    int        peak_margin;
   } expectation_t;
 
   expectation_t expected [int];
   int           maps_checked = 0;
+  int           margin_decided [4];
+  int           threshold_kept [4];
+  int           threshold_taken [4];
   int           fine_peaks_checked = 0;
 
   function automatic void expect_period(int period, real tau, int doppler, bit [31:0] delay_reg,
@@ -527,6 +531,7 @@
     e.saturated = 0;
     e.clip_near = 0;
     e.margin = 0;
+    e.peak_margin = 0;
     expected[period] = e;
   endfunction
 
@@ -582,14 +587,24 @@
             $sformatf("period %0d coarse header delay %h, expected %h", map.period, map.header[1], e.delay_reg));
       check(map.header[2] == e.doppler_reg,
             $sformatf("period %0d coarse header Doppler %h, expected %h", map.period, map.header[2], e.doppler_reg));
-      pair = strongest_pair(map);
-      if (e.blocks <= 1)
+      pair = tracked_pair(map, e.peak_margin);
+      if (e.blocks <= 1) begin
         check(pair.delay == d && pair.doppler == m && pair.upper == upper,
-              $sformatf("period %0d header pair %0d/%0d/%b, map gives %0d/%0d/%b",
-                        map.period, d, m, upper, pair.delay, pair.doppler, pair.upper));
+              $sformatf("period %0d header pair %0d/%0d/%b, map gives %0d/%0d/%b at margin %0d",
+                        map.period, d, m, upper, pair.delay, pair.doppler, pair.upper, e.peak_margin));
+
+        // maps on which the margin, or a threshold one off, changes the pair
+        if (!same_pair(pair, tracked_pair(map, 0)))
+          margin_decided[e.peak_margin]++;
+        if (!same_pair(pair, tracked_pair(map, e.peak_margin, 1)))
+          threshold_kept[e.peak_margin]++;
+        if (!same_pair(pair, tracked_pair(map, e.peak_margin, 2)))
+          threshold_taken[e.peak_margin]++;
+      end
       if (e.peak) begin
         position = chip_difference(e.tau, real'(e.delay_reg) / CHIP_Q22) + L;
-        check(pair.doppler == e.doppler && position > pair.delay - 0.15 && position < pair.delay + 1.15,
+        check(pair.doppler == e.doppler && position > pair.delay - 0.15
+              && position < pair.delay + (e.peak_margin > 0 ? 1.3 : 1.15),
               $sformatf("period %0d coarse peak at pair %0d Doppler %0d, reflection at bin %.3f Doppler %0d",
                         map.period, pair.delay, pair.doppler, position, e.doppler));
       end
@@ -750,7 +765,7 @@
     #1ns;
     ahb_hresetn = 1'b1;
     release_now = 0;
-    read_expect(REG_ID, {16'hDD3C, 8'h0A, 8'(L)}, '1, "ID");
+    read_expect(REG_ID, {16'hDD3C, 8'h0B, 8'(L)}, '1, "ID");
     read_expect(REG_INTEGRATION, 32'd1, '1, "INTEGRATION after reset");
   endtask
 
@@ -1189,6 +1204,358 @@
     check(maps_checked == 2 * POINTS && fine_peaks_checked == POINTS, "maps not all checked");
   endtask
 
+  // ---------------------------------------------------------------------
+  // revision B: the peak margin
+
+  // Contest blocks come from the clean source, with no noise, from epochs
+  // 2.5 samples after a word's toggle and with a predicted delay 1/256 chip
+  // past a sample, so each coarse map is the same whatever the seed: the
+  // epoch fraction then moves no replica chip edge across a sample.
+  localparam int  CONTEST_PRN = 12;
+  localparam real CONTEST_DELAY = 517.0;
+  localparam real CONTEST_DELAY_REG = CONTEST_DELAY + 1.0 / 256.0;
+  localparam real CONTEST_DOPPLER = 20000.0;
+  localparam real CONTEST_PERIOD_NS = 16.0;
+  localparam int  CONTEST_FINE_SHIFT = 9;
+  localparam real CONTEST_SPACING = 19200.0;
+  localparam int  EXACT_BIN = 11;
+
+  typedef enum int {CONTEST_KEEP, CONTEST_TAKE, CONTEST_ONE} contest_kind_t;
+
+  // A specular reflection and, for KEEP and TAKE, a later glistening one.
+  // Positions are in coarse bins and sixteenths of one (samples), and a
+  // reflection whose chips start s samples past bin j has the pair (j, j+1)
+  // at ((16 - s)^2 + s^2) / 256 of its full power.
+  typedef struct {
+    contest_kind_t kind;
+    int  margin;
+    int  shift;
+    int  prn;
+    bit  carrier;
+    int  specular_bin;
+    int  specular_delay;
+    int  specular_lag;
+    int  glistening_bin;
+    int  glistening_delay;
+    int  glistening_lag;
+    int  far_lag;
+    bit  back_to_back;
+    int  winner_delay;
+    int  winner_bin;
+    string name;
+  } contest_t;
+
+  contest_t contests [$];
+  int       exact_kept [4];
+  int       exact_taken [4];
+  int       switches_seen = 0;
+
+  // The blocks start 1.5 samples before their epochs, so a reflection whose
+  // chips start s samples past bin j is placed s - 1 samples past it.
+  function automatic real contest_tau(int delay, int lag);
+    return CONTEST_DELAY + real'(delay - L) + real'(lag - 1) / 16.0;
+  endfunction
+
+  function automatic scene_t contest_scene(contest_t c);
+    scene_t scene;
+    real    hertz;
+    scene.source = SOURCE_CLEAN;
+    scene.count = 0;
+    if (c.kind == CONTEST_ONE) begin
+      hertz = c.carrier ? doppler_bin_hertz(CONTEST_DOPPLER, c.specular_bin) : 0.0;
+      scene = scene_add(scene, c.prn, contest_tau(c.specular_delay, c.specular_lag), hertz,
+                        c.far_lag > 0 ? 2.0 : 3.0);
+      if (c.far_lag > 0)
+        scene = scene_add(scene, c.prn, contest_tau(c.specular_delay, c.far_lag), 0.0, 1.0);
+    end else begin
+      scene = scene_add(scene, c.prn, contest_tau(c.specular_delay, c.specular_lag),
+                        doppler_bin_hertz(CONTEST_DOPPLER, c.specular_bin), 1.0);
+      scene = scene_add(scene, c.prn, contest_tau(c.glistening_delay, c.glistening_lag),
+                        doppler_bin_hertz(CONTEST_DOPPLER, c.glistening_bin), 1.0);
+    end
+    return scene;
+  endfunction
+
+  function automatic void add_contest(contest_t c);
+    c.back_to_back = 0;
+    contests.push_back(c);
+  endfunction
+
+  // Pair kept in a reflection's own row: (j, j+1) if it beats (j-1, j) by
+  // the margin, where their ratio is 1 + (s / (16 - s))^2.
+  function automatic int row_pair(int delay, int lag, int margin);
+    real ratio;
+    ratio = (real'(lag) / real'(16 - lag)) ** 2;
+    return lag > 0 && ratio > (margin == 0 ? 0.0 : 1.0 / real'(1 << (margin + 2))) ? delay : delay - 1;
+  endfunction
+
+  // fold contests: the specular pair at delay d with lag s, the glistening
+  // one later; the expected winner follows from the kind
+  function automatic void add_fold(int margin, contest_kind_t kind, int specular_bin, int specular_delay,
+                                   int specular_lag, int glistening_bin, int glistening_delay,
+                                   int glistening_lag, string name);
+    contest_t c;
+    c.kind = kind;
+    c.margin = margin;
+    c.shift = 1;
+    c.prn = CONTEST_PRN;
+    c.carrier = 1;
+    c.specular_bin = specular_bin;
+    c.specular_delay = specular_delay;
+    c.specular_lag = specular_lag;
+    c.glistening_bin = glistening_bin;
+    c.glistening_delay = glistening_delay;
+    c.glistening_lag = glistening_lag;
+    c.far_lag = 0;
+    c.winner_delay = kind == CONTEST_KEEP ? row_pair(specular_delay, specular_lag, margin)
+                                          : row_pair(glistening_delay, glistening_lag, margin);
+    c.winner_bin = kind == CONTEST_KEEP ? specular_bin : glistening_bin;
+    c.name = name;
+    add_contest(c);
+  endfunction
+
+  // one reflection, with the pair that must win
+  function automatic void add_single(int margin, int shift, int prn, bit carrier, int bin, int delay,
+                                     int lag, int far_lag, int winner_delay, string name);
+    contest_t c;
+    c.kind = CONTEST_ONE;
+    c.margin = margin;
+    c.shift = shift;
+    c.prn = prn;
+    c.carrier = carrier;
+    c.specular_bin = bin;
+    c.specular_delay = delay;
+    c.specular_lag = lag;
+    c.glistening_bin = bin;
+    c.glistening_delay = delay;
+    c.glistening_lag = lag;
+    c.far_lag = far_lag;
+    c.winner_delay = winner_delay;
+    c.winner_bin = bin;
+    c.name = name;
+    add_contest(c);
+  endfunction
+
+  // Epochs a whole number of words apart, each 2.5 samples after the edge
+  // that flips the word toggle, so that every block starts at the same
+  // offset and fraction within a sample.
+  task automatic plan_word_epochs(real spacing [$]);
+    real at;
+    @(model.toggle);
+    at = $realtime + (2.5 + 16.0 * 8.0) * frontend.sample_period_ns;
+    frontend.plan_epoch(at);
+    foreach (spacing[k]) begin
+      at += spacing[k] * frontend.sample_period_ns;
+      frontend.plan_epoch(at);
+    end
+  endtask
+
+  // Settings of contest k are written while the coarse array works on the
+  // block before, at a random cycle, so a tracker that used the live
+  // MARGIN would show on the next map. PRN and SCALE change with it.
+  task automatic write_contest(int k);
+    bus_write(REG_MARGIN, 32'(contests[k].margin));
+    bus_write(REG_SCALE, 32'((CONTEST_FINE_SHIFT << 4) | contests[k].shift));
+    bus_write(REG_PRN, 32'(contests[k].prn - 1));
+    bus_write(REG_IF, contests[k].carrier ? increment_of(IF_HERTZ) : 0);
+    bus_write(REG_DOPPLER, contests[k].carrier ? increment_of(CONTEST_DOPPLER) : 0);
+  endtask
+
+  // Acceptances straight after the last map write of the block before,
+  // with the margin changed, counted from the model's schedule.
+  task automatic watch_switches();
+    longint last_write;
+    int     last_margin;
+    bit     holding;
+    last_write = -10;
+    last_margin = -1;
+    holding = 0;
+    forever begin
+      @(negedge clk);
+      if (model.coarse_holding && !holding) begin
+        if (model.now - last_write <= 2 && model.bank_margin[model.coarse_block.bank] != last_margin) begin
+          $display("period %0d accepted %0d cycle after the last map write of the block before, margin %0d to %0d",
+                   model.bank_number[model.coarse_block.bank], model.now - last_write, last_margin,
+                   model.bank_margin[model.coarse_block.bank]);
+          switches_seen++;
+        end
+        last_margin = model.bank_margin[model.coarse_block.bank];
+      end
+      if (model.coarse_holding)
+        last_write = model.coarse_block.last_write;
+      holding = model.coarse_holding;
+    end
+  endtask
+
+  task automatic run_contests();
+    int  count;
+    real spacing [$];
+    count = contests.size();
+    for (int k = 0; k < count; k++) begin
+      frontend.scene_plan.push_back(contest_scene(contests[k]));
+      expect_period(k, contest_tau(contests[k].specular_delay, contests[k].specular_lag), contests[k].specular_bin, phase_of_chips(CONTEST_DELAY_REG),
+                    contests[k].carrier ? increment_of(CONTEST_DOPPLER) : 0, 1,
+                    contests[k].kind == CONTEST_ONE);
+      expected[k].peak_margin = contests[k].margin;
+      expected[k].margin = contests[k].kind == CONTEST_ONE;
+      if (k > 0)
+        spacing.push_back(contests[k].back_to_back ? 16368.0 : CONTEST_SPACING);
+    end
+
+    write_settings(contests[0].prn, CONTEST_DELAY_REG, contests[0].carrier ? CONTEST_DOPPLER : 0.0,
+                   contests[0].carrier ? IF_HERTZ : 0.0, contests[0].shift, CONTEST_FINE_SHIFT, 1);
+    bus_write(REG_MARGIN, 32'(contests[0].margin));
+    enable(5'h1F);
+    poll_enable = 1;
+    fork
+      watch_switches();
+    join_none
+    plan_word_epochs(spacing);
+    for (int k = 1; k < count; k++) begin
+      while (model.bank_number[model.coarse_block.bank] != k - 1 || !model.coarse_holding)
+        @(posedge clk);
+      repeat ($urandom_range(200, 40000)) @(posedge clk);
+      write_contest(k);
+    end
+    wait_maps(2 * count);
+    quiet_bus();
+    check(maps_checked == 2 * count, "maps not all checked");
+  endtask
+
+  function automatic longint pair_sum(map_record_t map, int bin, int delay);
+    return longint'(map.power[bin][delay]) + longint'(map.power[bin][delay + 1]);
+  endfunction
+
+  // The winner of every contest, and the sums of both pairs.
+  function automatic void check_contests();
+    contest_t c;
+    longint   specular;
+    longint   glistening;
+    int       d;
+    int       m;
+    for (int k = 0; k < contests.size(); k++) begin
+      c = contests[k];
+      d = int'(maps[2 * k].header[3][12:8]);
+      m = int'(maps[2 * k].header[3][18:16]);
+      specular = pair_sum(maps[2 * k], c.specular_bin, c.specular_delay);
+      glistening = pair_sum(maps[2 * k], c.glistening_bin, c.kind == CONTEST_ONE ? c.specular_delay + 1
+                                                                                : c.glistening_delay);
+      $display("period %0d %s, margin %0d: pair %0d/%0d sum %0d, pair %0d/%0d sum %0d (ratio %.4f), pair %0d/%0d upper %b kept",
+               k, c.name, c.margin, c.specular_delay, c.specular_bin, specular,
+               c.kind == CONTEST_ONE ? c.specular_delay + 1 : c.glistening_delay, c.glistening_bin, glistening,
+               real'(glistening) / real'(specular), d, m, maps[2 * k].header[3][20]);
+      check(d == c.winner_delay && m == c.winner_bin,
+            $sformatf("period %0d %s: pair %0d/%0d kept, expected %0d/%0d", k, c.name, d, m,
+                      c.winner_delay, c.winner_bin));
+    end
+  endfunction
+
+  // MARGIN: reset value, narrow writes ignored, field width, PENDING
+  task automatic margin_register();
+    read_expect(REG_MARGIN, 0, '1, "MARGIN after reset");
+    read_expect(REG_STATUS, 0, 32'h10, "STATUS pending after reset");
+    bus_write(REG_MARGIN, 32'h3, 3'd1);
+    read_expect(REG_MARGIN, 0, '1, "MARGIN after a narrow write");
+    read_expect(REG_STATUS, 0, 32'h10, "STATUS pending after a narrow MARGIN write");
+    bus_write(REG_MARGIN, 32'hFFFF_FFFE);
+    read_expect(REG_MARGIN, 2, '1, "MARGIN");
+    read_expect(REG_STATUS, 32'h10, 32'h10, "STATUS pending after a MARGIN write");
+    bus_write(REG_MARGIN, 32'h1);
+    read_expect(REG_MARGIN, 1, '1, "MARGIN");
+  endtask
+
+  // Fold contests across the Doppler halves either way round and across a
+  // row boundary inside a half, at every margin, one kept and one taken
+  // for each, and a reflection at 10.25 bins. Twice a period is accepted
+  // straight after a block with another margin.
+  task automatic test_margin();
+    margin_register();
+
+    // Glistening against specular pair sums of 1.0156 (lags 7 and 8),
+    // 1.046 (6 and 7), 1.0625 (6 and 8), 1.14 (5 and 8) and 1.32 (3 and 8,
+    // where the row keeps the pair below). The gains of the Doppler bins
+    // differ by up to 3%, which the printed ratios show. With +bad_input
+    // every contest gets a lag meant for the other outcome.
+    add_fold(1, CONTEST_KEEP, 2, 4, 8, 5, 9, bad_input ? 3 : 7, "halves");
+    add_fold(1, CONTEST_KEEP, 3, 14, 8, 1, 17, bad_input ? 3 : 6, "row boundary");
+    add_fold(2, CONTEST_KEEP, 5, 4, 8, 2, 9, bad_input ? 5 : 7, "halves swapped");
+    add_fold(2, CONTEST_TAKE, 3, 14, 8, 1, 17, bad_input ? 7 : 5, "row boundary");
+
+    // Bin 7 at 22 3/16, where pair (22, 23) is 1.053 times (21, 22): a
+    // margin of 1/16 keeps (21, 22) and one of 1/32 takes (22, 23). The
+    // next period, with the other margin, is accepted straight after the
+    // block's last map write, two cycles after that pair is compared.
+    add_fold(2, CONTEST_TAKE, 2, 4, 8, 7, 22, bad_input ? 8 : 3, "halves, before a switch");
+    add_fold(3, CONTEST_KEEP, 5, 4, 8, 2, 9, bad_input ? 6 : 7, "halves swapped");
+    add_fold(3, CONTEST_KEEP, 3, 14, 7, 1, 17, bad_input ? 5 : 6, "row boundary");
+    add_fold(3, CONTEST_TAKE, 2, 4, 8, 7, 22, bad_input ? 8 : 3, "halves, before a switch");
+    add_fold(1, CONTEST_TAKE, 5, 4, 8, 2, 9, bad_input ? 7 : 3, "halves swapped");
+
+    // 10.25 bins: the pairs (9, 10) and (10, 11) are at 9/16 and 10/16 of
+    // full power, 1.111, so a margin of 1/8 keeps (9, 10)
+    add_single(1, 2, CONTEST_PRN, 0, 4, 10, 4, 0, 9, "10.25 bins");
+    if (!bad_input) begin
+      contests[5].back_to_back = 1;
+      contests[8].back_to_back = 1;
+    end
+
+    run_contests();
+    check_contests();
+    for (int margin = 1; margin <= 3; margin++)
+      check(margin_decided[margin] > 0, $sformatf("no map at margin %0d where the margin decides", margin));
+
+    // the window keeps the reflection at 10.25 bins
+    check(maps[2 * 9].header[3][20] && maps[2 * 9 + 1].header[1] == phase_of_chips(CONTEST_DELAY_REG + 9.875 - L),
+          $sformatf("window at 10.25 bins is %h", maps[2 * 9 + 1].header[1]));
+    $display("%0d acceptances straight after a block with another margin", switches_seen);
+    check(switches_seen == 2, $sformatf("%0d acceptances straight after a block with another margin, expected 2",
+                                        switches_seen));
+  endtask
+
+  // A later pair exactly at v + (v >> k) and one at v + (v >> k) + 1, for
+  // each margin. Reflection A (weight 2, chips s samples past bin 11) and a
+  // far reflection B (weight 1, outside the map) with no carrier make the
+  // sums, which were found by search: pair (11, 12) against (10, 11), across
+  // the pass boundary. +bad_input moves A by one sample.
+  task automatic test_threshold();
+    int lag;
+    int margins [8] = '{0, 0, 1, 1, 2, 2, 3, 3};
+    int prns [8] = '{22, 32, 24, 32, 28, 24, 22, 19};
+    int lags [8] = '{0, 0, 4, 4, 3, 3, 3, 3};
+    int far_lags [8] = '{8656, 13918, 13459, 4703, 14007, 13926, 2140, 5039};
+    int shifts [8] = '{2, 7, 6, 8, 6, 8, 7, 7};
+    for (int k = 0; k < 8; k++) begin
+      lag = lags[k] + int'(bad_input);
+      add_single(margins[k], shifts[k], prns[k], 0, 4, EXACT_BIN, lag, far_lags[k],
+                 k % 2 == 0 ? EXACT_BIN - 1 : EXACT_BIN, k % 2 == 0 ? "at the threshold" : "one above it");
+    end
+    run_contests();
+    check_contests();
+    for (int k = 0; k < 8; k++) begin
+      longint held;
+      longint later;
+      longint threshold;
+      int     d;
+      held = pair_sum(maps[2 * k], 4, EXACT_BIN - 1);
+      later = pair_sum(maps[2 * k], 4, EXACT_BIN);
+      threshold = margins[k] == 0 ? held : held + (held >> (margins[k] + 2));
+      d = int'(maps[2 * k].header[3][12:8]);
+      $display("period %0d margin %0d: threshold %0d, later pair %0d, pair %0d kept", k, margins[k],
+               threshold, later, d);
+      if (later == threshold && d == EXACT_BIN - 1)
+        exact_kept[margins[k]]++;
+      if (later == threshold + 1 && d == EXACT_BIN)
+        exact_taken[margins[k]]++;
+    end
+    for (int margin = 0; margin <= 3; margin++) begin
+      $display("margin %0d: %0d maps with a pair exactly at the threshold (kept), %0d one above it (taken); %0d maps decided by the margin",
+               margin, exact_kept[margin], exact_taken[margin], margin_decided[margin]);
+      check(exact_kept[margin] > 0 && exact_taken[margin] > 0 && threshold_kept[margin] > 0
+            && threshold_taken[margin] > 0,
+            $sformatf("margin %0d: no map decided at the threshold and one above", margin));
+    end
+  endtask
+
   // A core reset two cycles after a word is received, asserted in the data
   // phase of a CODE_RATE write, which must not land. ENABLE is written in
   // the first cycle after the release and an epoch comes before the next
@@ -1356,6 +1723,11 @@
     if (!$value$plusargs("period_ns=%f", period_ns))
       period_ns = 9.4339;
     bad_input = $test$plusargs("bad_input");
+
+    // The contest runs use a slower clock, so that a block can wait for the
+    // coarse array to finish the one before.
+    if (test_name == "margin" || test_name == "threshold")
+      period_ns = CONTEST_PERIOD_NS;
     void'($urandom(seed));
     clock_period_ps = 2 * longint'(period_ns * 500.0 + 0.5);
     clock_start_ps = 2 * longint'($urandom_range(1000, 4000)) + 1;
@@ -1377,6 +1749,8 @@
       "reset_both":   test_resets(2);
       "strong":       test_strong();
       "sweep":        test_sweep();
+      "margin":       test_margin();
+      "threshold":    test_threshold();
       default:        check(0, {"unknown test ", test_name});
     endcase
     finish_run();
diff -ruN a/tb/ddmc_tb_pkg.sv b/tb/ddmc_tb_pkg.sv
--- a/tb/ddmc_tb_pkg.sv
+++ b/tb/ddmc_tb_pkg.sv
@@ -42,7 +42,7 @@
     longint    end_cycle;
   } map_record_t;
 
-  typedef enum int {SOURCE_SIGNAL, SOURCE_ALTERNATE, SOURCE_CODE} source_t;
+  typedef enum int {SOURCE_SIGNAL, SOURCE_ALTERNATE, SOURCE_CODE, SOURCE_CLEAN} source_t;
 
   // what the front end sends from an epoch on
   typedef struct {
@@ -133,6 +133,57 @@
     return best;
   endfunction
 
+  // Revision B: a later pair must beat a held sum by more than sum / 2^(K+2)
+  // (none for K = 0). A variant moves the threshold by one to show whether a
+  // map decides on a pair exactly at it (1: taken there) or one above it
+  // (2: kept there); the variant applies only where the margin is at least 1.
+  function automatic bit beats(longint later, longint held, int margin, int variant = 0);
+    longint step;
+    longint threshold;
+    step = margin == 0 ? 0 : held / (longint'(1) << (margin + 2));
+    threshold = held + step;
+    if (variant == 1 && (margin == 0 || step > 0))
+      threshold--;
+    if (variant == 2 && (margin == 0 || step > 0))
+      threshold++;
+    return later > threshold;
+  endfunction
+
+  // pair that the tracker must report: best of each Doppler bin by rising
+  // delay, then the Doppler bins in order, the later delay needing the margin
+  function automatic pair_t tracked_pair(map_record_t map, int margin, int variant = 0);
+    pair_t  best;
+    pair_t  row;
+    longint sum;
+    bit     take;
+    for (int m = 0; m < 8; m++) begin
+      for (int d = 0; d < BINS - 1; d++) begin
+        sum = longint'(map.power[m][d]) + longint'(map.power[m][d+1]);
+        if (d == 0 || beats(sum, row.sum, margin, variant)) begin
+          row.sum = sum;
+          row.delay = d;
+          row.doppler = m;
+          row.upper = map.power[m][d+1] > map.power[m][d];
+        end
+      end
+      if (m == 0)
+        take = 1;
+      else if (row.delay == best.delay)
+        take = row.sum > best.sum;
+      else if (row.delay > best.delay)
+        take = beats(row.sum, best.sum, margin, variant);
+      else
+        take = !beats(best.sum, row.sum, margin, variant);
+      if (take)
+        best = row;
+    end
+    return best;
+  endfunction
+
+  function automatic bit same_pair(pair_t a, pair_t b);
+    return a.delay == b.delay && a.doppler == b.doppler && a.upper == b.upper;
+  endfunction
+
   function automatic void largest_bin(map_record_t map, output int delay, output int doppler,
                                       output bit [31:0] value);
     value = 0;
--- a/design.json
+++ b/design.json
@@ -62,7 +62,7 @@
     "inc": [],
     "data": [],
     "timescale": "1ns/1ps",
-    "seconds": 25,
+    "seconds": 35,
     "plusargs": [
       "+test=workload +seed=1",
       "+test=window +seed=2",
@@ -72,7 +72,9 @@
       "+test=saturation +seed=6",
       "+test=reset_core +seed=7",
       "+test=reset_sample +seed=8",
-      "+test=reset_both +seed=9"
+      "+test=reset_both +seed=9",
+      "+test=margin +seed=12",
+      "+test=threshold +seed=11"
     ]
   },
   "spec": "doc/specification.rst",
