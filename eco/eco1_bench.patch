--- a/tb/pampero_tb.sv
+++ b/tb/pampero_tb.sv
@@ -36,10 +36,12 @@
 
   localparam int EXACT      = 0;           // valid and data as given
   localparam int VALID_ONLY = 1;           // valid set, data not predicted
+  localparam int UNCHECKED  = 2;           // only noted, for the run timing
 
   localparam int TRAFFIC_IDLE   = 0;
   localparam int TRAFFIC_CASE   = 1;
   localparam int TRAFFIC_RANDOM = 2;
+  localparam int TRAFFIC_SCRIPT = 3;
 
   function automatic logic [15:0] strip_register(int sector, int strip);
     return 16'h1000 + 16'(sector * 'h80 + strip);
@@ -197,6 +199,18 @@
   int frame_abort_count = 0;
   bit counts_known = 1'b1;
 
+  // A CTRL.run change placed at a known pin cycle, before its write is answered
+  int run_change_cycle = -1;
+  bit run_next = 1'b0;
+  bit run_unknown = 1'b0;                  // results of new frames are only noted
+  int run_seen_first = -1;                 // pin cycles of the first and last noted result
+  int run_seen_last = -1;
+  int run_seen_count = 0;
+
+  function automatic bit run_at(int at_cycle);
+    return run_change_cycle >= 0 && at_cycle >= run_change_cycle ? run_next : run_state;
+  endfunction
+
   // EXPECTED RESULTS
   int expect_kind [2][256];
   int expect_line [256];
@@ -225,7 +239,9 @@
   bit frame_predictable = 1'b0;
   int frame_base [6];                      // table address less ebin, or -1 when not predicted
   int frame_cluster_count = 0;
+  int frame_counted = 0;                   // clusters that an abort would count
   int frame_cluster_cycle [6];
+  bit frame_cluster_run [6];
   int frame_cluster_lane [6];
   logic [23:0] frame_cluster_word [6];
   int frame_cluster_base [6];
@@ -245,6 +261,7 @@
   function automatic void clear_frames();
     frame_active = 1'b0;
     frame_cluster_count = 0;
+    frame_counted = 0;
     for (int lane = 0; lane < 2; lane++) begin
       pending_cycle[lane].delete();
       pending_frame[lane].delete();
@@ -265,6 +282,13 @@
   int generator_position = -1;
   int idle_phase = 0;
 
+  // SCRIPTED FRAMES
+  int script_start = -1;
+  int script_length = 0;
+  bit script_first [16];
+  bit script_in_range [16];
+  logic [1:0] script_valid [16];
+
   // DIRECTED FRAME
   int directed_position = -1;
   logic [7:0] directed_tag = '0;
@@ -454,6 +478,17 @@
     clu_data = '0;
     clu_bx = '0;
     directed_start = 1'b0;
+    if (traffic == TRAFFIC_SCRIPT) begin
+      if (cycle >= script_start && cycle < script_start + script_length) begin
+        clu_first = script_first[cycle - script_start];
+        clu_valid = script_valid[cycle - script_start];
+        if (clu_first)
+          clu_bx = 8'(crossing - (script_in_range[cycle - script_start] ? 20 : 200));
+        clu_data[23:0] = 24'(random_word());
+        clu_data[47:24] = 24'(random_word());
+      end
+      return;
+    end
     if (traffic != TRAFFIC_RANDOM) begin
       generator_position = -1;
       if (directed_position >= 0) begin
@@ -485,14 +520,18 @@
   endfunction
 
   // RANGE_MISS counts an out-of-range cluster when it arrives, so the clusters of an aborted frame
-  // count too.
+  // count too. Both counts take only clusters that arrive with CTRL.run = 1.
   function automatic void record_clusters();
     for (int lane = 0; lane < 2; lane++) begin
       if (clu_valid[lane]) begin
-        if (!frame_predictable)
-          counts_known = 1'b0;
-        else if (!frame_in_range)
-          range_miss_count++;
+        if (run_at(cycle)) begin
+          frame_counted++;
+          if (!frame_predictable)
+            counts_known = 1'b0;
+          else if (!frame_in_range)
+            range_miss_count++;
+        end
+        frame_cluster_run[frame_cluster_count] = run_at(cycle);
         frame_cluster_cycle[frame_cluster_count] = cycle;
         frame_cluster_lane[frame_cluster_count] = lane;
         frame_cluster_word[frame_cluster_count] = clu_data[24 * lane +: 24];
@@ -508,6 +547,7 @@
     frame_active = 1'b1;
     frame_position = 0;
     frame_cluster_count = 0;
+    frame_counted = 0;
     frame_in_range = counter_running && lateness >= 2 && lateness <= 160 && lateness < written_count;
     foreach (frame_base[index])
       frame_base[index] = directed_start ? directed_base[index] : -1;
@@ -538,13 +578,15 @@
       ebin = frame_cluster_word[index][23:14] >= ebin_threshold;
       base = frame_in_range ? frame_cluster_base[index] : 0;
       address = 9'(base) | 9'(ebin);
-      if (run_state && measure) begin
+      if (frame_cluster_run[index] && measure) begin
         pending_cycle[lane].push_back(frame_cluster_cycle[index]);
         pending_frame[lane].push_back(frame_number);
       end
       if (traffic == TRAFFIC_CASE)
         continue;
-      if (!run_state)
+      if (run_unknown)
+        expect_result(target, lane, UNCHECKED, 1'b0, '0);
+      else if (!frame_cluster_run[index])
         expect_result(target, lane, EXACT, 1'b0, '0);
       else if (frame_predictable && base >= 0 && table_known[lane][address])
         expect_result(target, lane, EXACT, 1'b1, table_value[lane][address]);
@@ -553,6 +595,7 @@
     end
     frame_active = 1'b0;
     frame_cluster_count = 0;
+    frame_counted = 0;
   endfunction
 
   function automatic void follow_frames(bit accepted);
@@ -564,7 +607,7 @@
       return;
     if (clu_first) begin
       if (frame_active)
-        frame_abort_count += frame_cluster_count;
+        frame_abort_count += frame_counted;
       start_frame();
       record_clusters();
     end else if (frame_active) begin
@@ -619,6 +662,13 @@
             fail($sformatf("lane %0d during rst_n: expected 0/0000, got %b/%h", lane, valid, data));
         end else begin
           case (expect_kind[lane][slot])
+            UNCHECKED:
+              if (valid === 1'b1) begin
+                if (run_seen_first < 0)
+                  run_seen_first = cycle - LATENCY;
+                run_seen_last = cycle - LATENCY;
+                run_seen_count++;
+              end
             EXACT:
               if (valid !== expect_valid[lane][slot] || data !== expect_data[lane][slot])
                 fail($sformatf("%slane %0d: expected %b/%h, got %b/%h", where, lane,
@@ -714,6 +764,7 @@
   bit ring_frame_busy = 1'b0;
   int ring_frame_start = 0;
   int ring_frame_last = 0;
+  int ring_frame_clk = 0;                  // clk cycle of the start bit
   real ring_frame_last_ns = 0.0;
   real ring_reply_ns = 0.0;
   int ring_reply_delay = 0;
@@ -741,6 +792,7 @@
     ring_waiting = 1'b1;
     ring_frame_start = ring_cycle + 1;
     ring_frame_last = ring_frame_start + 43;
+    ring_frame_clk = cycle;
     ring_frame_busy = 1'b1;
     for (int bit_index = 43; bit_index >= 0 && !ring_abort; bit_index--) begin
       ring_di = frame[bit_index];
@@ -859,6 +911,7 @@
     range_miss_count = 0;
     frame_abort_count = 0;
     counts_known = 1'b1;
+    run_change_cycle = -1;
     flush_expectations();
     clear_frames();
   endfunction
@@ -1239,19 +1292,44 @@
     ring_read(RANGE_MISS, 16'h0000);
     ring_read(FRAME_ABORT, 16'h0000);
 
-    // RANGE_MISS saturates: 65,536 out-of-range clusters in full frames
+    // Both counts saturate on out-of-range frames, each aborted by the next in its cycle 1.
+    // Just short of the limit, clusters sent with run = 0 must leave both counts as they are.
     at_mid();
-    abort_rate = 0;
+    abort_rate = 16;
     full_frames = 1'b1;
     traffic = TRAFFIC_RANDOM;
-    wait_cycles(3 * 10923);
+    while (range_miss_count < 'hFFF0)
+      at_mid();
+    traffic = TRAFFIC_IDLE;
+    wait_cycles(LATENCY + 4);
+    ring_read(RANGE_MISS, 16'(range_miss_count));
+    ring_read(FRAME_ABORT, 16'(frame_abort_count));
+
+    ring_write(CTRL, 16'h0000);
+    at_mid();
+    traffic = TRAFFIC_RANDOM;
+    wait_cycles(300);
+    traffic = TRAFFIC_IDLE;
+    wait_cycles(LATENCY + 4);
+    ring_read(RANGE_MISS, 16'(range_miss_count));
+    ring_read(FRAME_ABORT, 16'(frame_abort_count));
+
+    ring_write(CTRL, 16'h0001);
+    at_mid();
+    traffic = TRAFFIC_RANDOM;
+    wait_cycles(100);
     traffic = TRAFFIC_IDLE;
     wait_cycles(LATENCY + 4);
     full_frames = 1'b0;
+    abort_rate = 0;
+    if (range_miss_count <= 'hFFFF || frame_abort_count <= 'hFFFF)
+      fail("the counts were not driven past saturation");
     ring_read(RANGE_MISS, 16'hFFFF);
-    ring_read(FRAME_ABORT, 16'h0000);
+    ring_read(FRAME_ABORT, 16'hFFFF);
     ring_write(RANGE_MISS, 16'h0000);
+    ring_write(FRAME_ABORT, 16'h0000);
     ring_read(RANGE_MISS, 16'h0000);
+    ring_read(FRAME_ABORT, 16'h0000);
 
     ring_write(CTRL, 16'h0000);
     ring_read(table_word(1, 511), 16'hC001);
@@ -1314,6 +1392,154 @@
       if (pass == 0)
         ring_write(sector_status(0), 16'h0001);
     end
+
+    run_counts();
+  endtask
+
+  // RUN AND THE STATUS COUNTS
+  localparam int FRAME_OUT    = 0;
+  localparam int FRAME_IN     = 1;
+  localparam int FRAME_ABORT1 = 2;         // aborted in its cycle 1
+  localparam int FRAME_ABORT2 = 3;         // aborted in its cycle 2
+
+  // The ring clock is set to six clk periods with its edges at 70% of the clk cycle, so that every
+  // write of CTRL changes run the same number of cycles after its start bit. Its next low phase is
+  // stretched by less than a clk period to reach that point.
+  task automatic lock_ring_phase();
+    longint fall_ps;
+    longint rise_ps;
+    longint phase_ps;
+    @(posedge ring_clk);
+    fall_ps = longint'($realtime * 1000.0) + longint'(ring_period_ns * 500.0);
+    rise_ps = fall_ps + longint'(ring_period_ns * 500.0);
+    phase_ps = (rise_ps - longint'(period_ps - period_ps / 2)) % longint'(period_ps);
+    rise_ps += (longint'(period_ps) * 7 / 10 - phase_ps + longint'(period_ps)) % longint'(period_ps);
+    ring_period_ns = 2.0 * real'(rise_ps - fall_ps) / 1000.0;
+    @(negedge ring_clk);
+    ring_period_ns = real'(6 * period_ps) / 1000.0;
+  endtask
+
+  // Full out-of-range frames around a write of CTRL. Their results give the first pin cycle with the
+  // new run value, counted from the start bit, and must form one unbroken block. The counts of this
+  // time are then cleared.
+  task automatic measure_run_delay(bit value, output int delay);
+    int traffic_start;
+    int traffic_end;
+    at_mid();
+    run_unknown = 1'b1;
+    run_seen_first = -1;
+    run_seen_last = -1;
+    run_seen_count = 0;
+    full_frames = 1'b1;
+    abort_rate = 0;
+    in_range_rate = 0;
+    traffic_start = cycle + 1;
+    traffic = TRAFFIC_RANDOM;
+    wait_cycles(12);
+    ring_write(CTRL, 16'(value));
+    wait_cycles(12);
+    traffic = TRAFFIC_IDLE;
+    traffic_end = cycle;
+    wait_cycles(LATENCY + 4);
+    run_unknown = 1'b0;
+    full_frames = 1'b0;
+    in_range_rate = 8;
+    delay = (value ? run_seen_first : run_seen_last + 1) - ring_frame_clk;
+    if (value && (run_seen_first <= traffic_start || run_seen_last < traffic_end - 2))
+      fail($sformatf("results from cycle %0d to %0d around a write of run = 1", run_seen_first, run_seen_last));
+    if (!value && (run_seen_first > traffic_start + 1 || run_seen_last < traffic_start || run_seen_last >= traffic_end - 2))
+      fail($sformatf("results from cycle %0d to %0d around a write of run = 0", run_seen_first, run_seen_last));
+    if (run_seen_count != 2 * (run_seen_last - run_seen_first + 1))
+      fail($sformatf("%0d results from cycle %0d to %0d around a write of CTRL", run_seen_count, run_seen_first,
+                     run_seen_last));
+    ring_write(RANGE_MISS, 16'h0000);
+    ring_write(FRAME_ABORT, 16'h0000);
+  endtask
+
+  // A frame of the given kind with CTRL.run changing in its cycle k, counted from its clu_first. Full
+  // out-of-range frames come before and after it, and their results show that the change fell where
+  // it was placed. An aborted frame is out of range and its aborting frame in range.
+  task automatic run_change_trial(int kind, int k, bit value, int delay);
+    int frame_cycles;
+    int position;
+    foreach (script_first[index]) begin
+      script_first[index] = 1'b0;
+      script_in_range[index] = 1'b0;
+      script_valid[index] = 2'b00;
+    end
+    frame_cycles = kind == FRAME_ABORT1 ? 1 : kind == FRAME_ABORT2 ? 2 : 3;
+    script_first[0] = 1'b1;
+    script_first[3] = 1'b1;
+    script_in_range[3] = kind == FRAME_IN;
+    for (int index = 0; index < 3; index++)
+      script_valid[index] = 2'b11;
+    for (int index = 0; index < frame_cycles; index++)
+      script_valid[3 + index] = 2'(1 + random_below(3));
+    position = 3 + frame_cycles;
+    if (frame_cycles < 3) begin
+      script_first[position] = 1'b1;
+      script_in_range[position] = 1'b1;
+      for (int index = 0; index < 3; index++)
+        script_valid[position + index] = 2'b11;
+      position += 3;
+    end
+    script_first[position] = 1'b1;
+    for (int index = 0; index < 3; index++)
+      script_valid[position + index] = 2'b11;
+    script_length = position + 3;
+
+    fork
+      ring_write(CTRL, 16'(value));
+      begin
+        wait (ring_frame_busy);
+        run_next = value;
+        run_change_cycle = ring_frame_clk + delay;
+        script_start = run_change_cycle - 3 - k;
+        if (script_start <= cycle + 1)
+          fail("a write of CTRL changes run too soon to place a frame around it");
+        traffic = TRAFFIC_SCRIPT;
+      end
+    join
+    while (cycle < script_start + script_length)
+      at_mid();
+    traffic = TRAFFIC_IDLE;
+    wait_cycles(LATENCY + 4);
+    run_change_cycle = -1;
+    if (!counts_known)
+      fail("bench lost the count of out-of-range clusters");
+    ring_read(RANGE_MISS, 16'(range_miss_count));
+    ring_read(FRAME_ABORT, 16'(frame_abort_count));
+  endtask
+
+  task automatic run_counts();
+    int delay [2];
+    lock_ring_phase();
+
+    // Frames in range, out of range and aborted while run is 0 are not counted
+    at_mid();
+    abort_rate = 6;
+    gap_rate = 3;
+    in_range_rate = 8;
+    traffic = TRAFFIC_RANDOM;
+    wait_cycles(600);
+    traffic = TRAFFIC_IDLE;
+    wait_cycles(LATENCY + 4);
+    abort_rate = 0;
+    ring_read(RANGE_MISS, 16'h0000);
+    ring_read(FRAME_ABORT, 16'h0000);
+
+    // Run set and cleared in each cycle of each kind of frame
+    measure_run_delay(1'b1, delay[1]);
+    measure_run_delay(1'b0, delay[0]);
+    $display("CTRL.run changes %0d cycles after the start bit of its write (%0d for run = 0)", delay[1], delay[0]);
+    for (int kind = FRAME_OUT; kind <= FRAME_ABORT2; kind++) begin
+      for (int k = 0; k < 3; k++) begin
+        run_change_trial(kind, k, 1'b1, delay[1]);
+        run_change_trial(kind, k, 1'b0, delay[0]);
+      end
+    end
+    $display("run counts: RANGE_MISS %0d, FRAME_ABORT %0d", range_miss_count, frame_abort_count);
+    ring_period_ns = 40.0;
   endtask
 
   // BIST RUN
--- a/model/pampero_model.py
+++ b/model/pampero_model.py
@@ -440,11 +440,14 @@
     def _cluster(self, lane, word):
         energy, xpos, ypos = split_cluster(word)
         frame = self.frame
-        frame.clusters += 1
         self.clusters += 1
 
-        # Frames are tracked and counted with run = 0 too. An out-of-range cluster is counted
-        # when it arrives, so it stays in RANGE_MISS if its frame is aborted later.
+        # Frames are tracked with run = 0 too, but a cluster is counted only with the run bit
+        # of its own cycle. An out-of-range cluster is counted when it arrives, so it stays in
+        # RANGE_MISS if its frame is aborted later.
+        if not self.run:
+            return
+        frame.clusters += 1
         if frame.in_range:
             x_window = cut_window(frame.planes[0], xpos)
             y_window = cut_window(frame.planes[1], ypos)
@@ -452,8 +455,6 @@
             self.range_miss = min(COUNT_MAX, self.range_miss + 1)
             x_window = [0] * WIN
             y_window = [0] * WIN
-        if not self.run:
-            return
 
         address = cluster_address(x_window, y_window, energy,
                                   self.peak_threshold, self.ebin_threshold)
--- a/model/test_pampero_model.py
+++ b/model/test_pampero_model.py
@@ -449,6 +449,36 @@
         model = loaded_model(run=0)
         self.assertEqual(results(run(model, case)), [])
 
+    def test_no_counts_with_run_0(self):
+        case = self.stream()
+        case.put_frame(30, 200, [MARK_CLUSTER] * 6)
+        case.put_frame(33, 8, [MARK_CLUSTER] * 2)
+        case.put_frame(34, 200, [MARK_CLUSTER] * 4)
+        case.put_frame(36, 8, [MARK_CLUSTER] * 6)
+        model = loaded_model(run=0)
+        self.assertEqual(results(run(model, case)), [])
+        self.assertEqual((model.range_miss, model.frame_abort), (0, 0))
+
+    def test_counts_follow_run_of_each_cycle(self):
+        # Out-of-range frame in cycles 30 to 31, aborted by the frame of cycle 32
+        case = self.stream()
+        case.put_frame(30, 200, [MARK_CLUSTER] * 4)
+        case.put_frame(32, 8, [MARK_CLUSTER] * 6)
+        for start, counts in ((30, (4, 4)), (31, (2, 2)), (32, (0, 0)), (33, (0, 0))):
+            model = loaded_model(run=0)
+            for cycle, inputs in enumerate(case.lines):
+                if cycle == start:
+                    model.ring_write(CTRL, 1)
+                model.step(inputs)
+            self.assertEqual((model.range_miss, model.frame_abort), counts, f"run from cycle {start}")
+            model = loaded_model(run=1)
+            for cycle, inputs in enumerate(case.lines):
+                if cycle == start:
+                    model.ring_write(CTRL, 0)
+                model.step(inputs)
+            self.assertEqual((model.range_miss, model.frame_abort), (4 - counts[0], 4 - counts[1]),
+                             f"run until cycle {start}")
+
     def test_counters_saturate_and_clear(self):
         case = Case("unit", 1)
         case.put_frame(2, 0, [MARK_CLUSTER] * 3)
