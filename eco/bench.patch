Revision B bench: ID 0x0B, narrow MARGIN writes in the background, the tracker rule with the margin checked on every map, and the margin and threshold runs
diff -ru a/tb/ddmc_tb.sv b/tb/ddmc_tb.sv
--- a/tb/ddmc_tb.sv
+++ b/tb/ddmc_tb.sv
@@ -11,6 +11,9 @@
   localparam real IF_HERTZ = 4.092e6;
   localparam real STRONG_AMPLITUDE = 1.2;
   localparam int  STRONG_FINE_SHIFT = 9;
+  localparam int  THRESHOLD_BLOCKS = 2;
+  localparam int  THRESHOLD_SHIFT [4] = '{12, 11, 10, 10};
+  localparam int  CASE_ONE_SHIFT = 2;
 
   // ---------------------------------------------------------------------
   // run options
@@ -335,7 +338,7 @@
       5: void'(bus_push(BUS_READ, 12'($urandom), 0));
       6: void'(bus_push(BUS_WRITE, 12'(4 * $urandom_range(2, 8)), $urandom, 3'($urandom_range(0, 1))));
       7: void'(bus_push(BUS_WRITE, 12'(4 * $urandom_range(12, 21)), $urandom));
-      8: void'(bus_push(BUS_WRITE, REG_MARGIN, $urandom));
+      8: void'(bus_push(BUS_WRITE, REG_MARGIN, $urandom, 3'($urandom_range(0, 1))));
       9: void'(bus_push(BUS_WRITE, 12'h800 | 12'($urandom), $urandom));
       10: void'(bus_push(BUS_OTHER, 12'($urandom), $urandom));
       default: void'(bus_push(BUS_IDLE, 12'($urandom), $urandom));
@@ -508,10 +511,14 @@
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
@@ -527,6 +534,7 @@
     e.saturated = 0;
     e.clip_near = 0;
     e.margin = 0;
+    e.peak_margin = 0;
     expected[period] = e;
   endfunction
 
@@ -582,11 +590,20 @@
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
         check(pair.doppler == e.doppler && position > pair.delay - 0.15 && position < pair.delay + 1.15,
@@ -745,7 +762,7 @@
     #1ns;
     ahb_hresetn = 1'b1;
     release_now = 0;
-    read_expect(REG_ID, {16'hDD3C, 8'h0A, 8'(L)}, '1, "ID");
+    read_expect(REG_ID, {16'hDD3C, 8'h0B, 8'(L)}, '1, "ID");
     read_expect(REG_INTEGRATION, 32'd1, '1, "INTEGRATION after reset");
   endtask
 
@@ -1184,6 +1201,206 @@
     check(maps_checked == 2 * POINTS && fine_peaks_checked == POINTS, "maps not all checked");
   endtask
 
+  // ---------------------------------------------------------------------
+  // revision B: the peak margin
+
+  typedef struct {
+    int  margin;
+    int  shift;
+    int  specular_bin;
+    real specular_delay;
+    int  glistening_bin;
+    real glistening_delay;
+    real ratio;
+  } contest_t;
+
+  localparam int  CONTEST_PRN = 21;
+  localparam real CONTEST_DELAY = 517.4;
+  localparam real CONTEST_DOPPLER = 1500.0;
+  localparam real CONTEST_AMPLITUDE = 0.5;
+  localparam real CONTEST_NOISE = 0.25;
+
+  contest_t contests [$];
+
+  // A specular reflection and a later glistening one, whose power is the
+  // given ratio of the specular's. Delays are in coarse bins.
+  function automatic void add_contest(int margin, int shift, int specular_bin, real specular_delay,
+                                      int glistening_bin, real glistening_delay, real ratio);
+    contest_t c;
+    c.margin = margin;
+    c.shift = shift;
+    c.specular_bin = specular_bin;
+    c.specular_delay = specular_delay;
+    c.glistening_bin = glistening_bin;
+    c.glistening_delay = glistening_delay;
+    c.ratio = ratio;
+    contests.push_back(c);
+  endfunction
+
+  function automatic scene_t contest_scene(contest_t c);
+    scene_t scene;
+    scene = scene_one(CONTEST_PRN, CONTEST_DELAY + c.specular_delay - L,
+                      doppler_bin_hertz(CONTEST_DOPPLER, c.specular_bin), CONTEST_AMPLITUDE);
+    if (c.ratio > 0.0)
+      scene = scene_add(scene, CONTEST_PRN, CONTEST_DELAY + c.glistening_delay - L,
+                        doppler_bin_hertz(CONTEST_DOPPLER, c.glistening_bin),
+                        CONTEST_AMPLITUDE * $sqrt(c.ratio));
+    return scene;
+  endfunction
+
+  // One block a period for every contest. MARGIN and SCALE are written while
+  // the arrays work on the block before, so a tracker that used the live
+  // register instead of the period's copy would show on the next map.
+  task automatic run_contests();
+    int count;
+    count = contests.size();
+    for (int k = 0; k < count; k++) begin
+      frontend.scene_plan.push_back(contest_scene(contests[k]));
+      expect_period(k, CONTEST_DELAY + contests[k].specular_delay - L, contests[k].specular_bin,
+                    phase_of_chips(CONTEST_DELAY), increment_of(CONTEST_DOPPLER), 1, contests[k].ratio == 0.0);
+      expected[k].peak_margin = contests[k].margin;
+      expected[k].margin = contests[k].ratio == 0.0;
+    end
+    frontend.scene_plan.push_back(contest_scene(contests[count - 1]));
+
+    // Low noise keeps the ratio of the pair sums near the ratio of powers.
+    frontend.noise = CONTEST_NOISE;
+    write_settings(CONTEST_PRN, CONTEST_DELAY, CONTEST_DOPPLER, IF_HERTZ, contests[0].shift, 6, 1);
+    bus_write(REG_MARGIN, 32'(contests[0].margin));
+    enable(5'h1F);
+    poll_enable = 1;
+    plan_epochs(count + 1, 3000.0);
+    for (int k = 1; k < count; k++) begin
+      wait_epochs(k + 1);
+      repeat ($urandom_range(500, 95000)) @(posedge clk);
+      bus_write(REG_MARGIN, 32'(contests[k].margin));
+      bus_write(REG_SCALE, 32'((6 << 4) | contests[k].shift));
+    end
+    wait_maps(2 * count);
+    quiet_bus();
+    check(maps_checked == 2 * count, "maps not all checked");
+  endtask
+
+  // sums of the two contest pairs in a coarse map, and which one won
+  function automatic int contest_winner(int index, output longint specular_sum,
+                                        output longint glistening_sum);
+    contest_t    c;
+    map_record_t map;
+    int          specular_pair;
+    int          glistening_pair;
+    int          d;
+    int          m;
+    c = contests[index];
+    map = maps[2 * index];
+    specular_pair = $rtoi(c.specular_delay);
+    glistening_pair = $rtoi(c.glistening_delay);
+    specular_sum = longint'(map.power[c.specular_bin][specular_pair])
+                   + longint'(map.power[c.specular_bin][specular_pair + 1]);
+    glistening_sum = longint'(map.power[c.glistening_bin][glistening_pair])
+                     + longint'(map.power[c.glistening_bin][glistening_pair + 1]);
+    d = int'(map.header[3][12:8]);
+    m = int'(map.header[3][18:16]);
+    if (d == specular_pair && m == c.specular_bin)
+      return 0;
+    if (d == glistening_pair && m == c.glistening_bin)
+      return 1;
+    return 2;
+  endfunction
+
+  function automatic void report_contests();
+    longint specular_sum;
+    longint glistening_sum;
+    int     winner;
+    string  names [3] = '{"specular", "glistening", "neither"};
+    for (int k = 0; k < contests.size(); k++) begin
+      winner = contest_winner(k, specular_sum, glistening_sum);
+      $display("period %0d margin %0d: specular %0d/%0d sum %0d, glistening %0d/%0d sum %0d (%.2f%%), %s kept",
+               k, contests[k].margin, $rtoi(contests[k].specular_delay), contests[k].specular_bin,
+               specular_sum, $rtoi(contests[k].glistening_delay), contests[k].glistening_bin,
+               glistening_sum, 100.0 * (real'(glistening_sum) / real'(specular_sum) - 1.0), names[winner]);
+      if (contests[k].ratio > 0.0)
+        check(winner != 2, $sformatf("period %0d keeps neither contest pair", k));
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
+  // Specular and glistening pairs on each side of the pass boundary in one
+  // Doppler bin, of the Doppler halves either way round, and of a row
+  // boundary inside a half, at every margin. The glistening power lies
+  // either inside the margin or well past it. Then a reflection at 10.25
+  // bins with a margin of 1/8.
+  task automatic test_margin();
+    real keep;
+    real take;
+    margin_register();
+    for (int margin = 1; margin <= 3; margin++) begin
+      keep = 1.0 + 0.5 / real'(1 << (margin + 2));
+      take = 1.0 + 2.0 / real'(1 << (margin + 2));
+      add_contest(margin, 1, 6, 9.5, 6, 13.5, margin == 2 ? take : keep);
+      add_contest(margin, 1, 2, 4.5, 5, 9.5, margin == 2 ? keep : take);
+      add_contest(margin, 1, 5, 4.5, 2, 9.5, margin == 2 ? take : keep);
+      add_contest(margin, 1, 3, 14.5, 1, 17.5, margin == 2 ? keep : take);
+    end
+    add_contest(1, 1, 4, 10.25, 4, 10.25, 0.0);
+    add_contest(1, 1, 4, 10.15, 4, 10.15, 0.0);
+    run_contests();
+    report_contests();
+    for (int margin = 1; margin <= 3; margin++)
+      check(margin_decided[margin] > 0, $sformatf("no map at margin %0d where the margin decides", margin));
+
+    // A reflection at 10.25 bins puts pair (10, 11) 11% above pair (9, 10),
+    // but the chip edges fall on whole samples, so the map shows 5% to 21%
+    // depending on where they fall: either pair may win, and either way
+    // the fine maximum must stay three bins inside the edges. At 10.15 bins
+    // the margin must keep (9, 10) with the upper bin greater, which
+    // centres the window at 9.875 bins.
+    for (int k = 12; k < 14; k++)
+      $display("%.2f bins at margin 1: pair %0d/%0d upper %b", contests[k].specular_delay,
+               maps[2 * k].header[3][12:8], maps[2 * k].header[3][18:16], maps[2 * k].header[3][20]);
+    check(maps[2 * 13].header[3][12:8] == 9 && maps[2 * 13].header[3][20]
+          && maps[2 * 13].header[3][18:16] == 4,
+          $sformatf("reflection at 10.15 bins gives pair %0d/%0d upper %b", maps[2 * 13].header[3][12:8],
+                    maps[2 * 13].header[3][18:16], maps[2 * 13].header[3][20]));
+  endtask
+
+  // Near the threshold: one Doppler bin with two reflections whose pair
+  // sums differ by about the margin, at a coarse shift that leaves sums of
+  // 10 to 200, so that some maps decide on a pair exactly at
+  // v + (v >> k) or one above it. Then the case of a margin of 1/8 with bin
+  // 2's pair at delay 4 against bin 5's at delay 9, about 1% stronger.
+  task automatic test_threshold();
+    longint specular_sum;
+    longint glistening_sum;
+    for (int margin = 0; margin <= 3; margin++)
+      for (int k = 0; k < THRESHOLD_BLOCKS; k++)
+        add_contest(margin, THRESHOLD_SHIFT[margin], 3, 6.5, 3, 16.5,
+                    margin == 0 ? 1.0 : 1.0 + 1.0 / real'(1 << (margin + 2)));
+    add_contest(1, CASE_ONE_SHIFT, 2, 4.5, 5, 9.5, 1.0125);
+    run_contests();
+    report_contests();
+    for (int margin = 0; margin <= 3; margin++) begin
+      $display("margin %0d: %0d maps decided by the margin, %0d by a pair at the threshold, %0d by one above it",
+               margin, margin_decided[margin], threshold_kept[margin], threshold_taken[margin]);
+      check(threshold_kept[margin] > 0 && threshold_taken[margin] > 0,
+            $sformatf("margin %0d: no map decided at the threshold and one above", margin));
+    end
+    check(contest_winner(contests.size() - 1, specular_sum, glistening_sum) == 0,
+          "margin 1/8 does not keep bin 2's pair at delay 4");
+  endtask
+
   // A core reset two cycles after a word is received, asserted in the data
   // phase of a CODE_RATE write, which must not land. ENABLE is written in
   // the first cycle after the release and an epoch comes before the next
@@ -1323,6 +1540,8 @@
       "reset_both":   test_resets(2);
       "strong":       test_strong();
       "sweep":        test_sweep();
+      "margin":       test_margin();
+      "threshold":    test_threshold();
       default:        check(0, {"unknown test ", test_name});
     endcase
     finish_run();
diff -ru a/tb/ddmc_tb_pkg.sv b/tb/ddmc_tb_pkg.sv
--- a/tb/ddmc_tb_pkg.sv
+++ b/tb/ddmc_tb_pkg.sv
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
@@ -71,7 +71,9 @@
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
