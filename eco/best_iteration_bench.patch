diff -ruN a/tb/anc_core_tb.sv b/tb/anc_core_tb.sv
--- a/tb/anc_core_tb.sv
+++ b/tb/anc_core_tb.sv
@@ -14,6 +14,7 @@
   localparam logic [31:0] BEST_ENERGY_ADDRESS = 32'h020;
   localparam logic [31:0] ITER_COUNT_ADDRESS  = 32'h024;
   localparam logic [31:0] FLIP_COUNT_ADDRESS  = 32'h028;
+  localparam logic [31:0] BEST_ITER_ADDRESS   = 32'h02C;
   localparam logic [31:0] MEM_COMMIT_ADDRESS  = 32'h030;
   localparam logic [31:0] MEM_READ_ADDRESS    = 32'h034;
   localparam logic [31:0] STAGE_ADDRESS       = 32'h040;
@@ -22,7 +23,7 @@
   localparam logic [31:0] STATE_ADDRESS       = 32'h140;
   localparam logic [31:0] BEST_STATE_ADDRESS  = 32'h180;
 
-  localparam logic [31:0] ID_VALUE = 32'h414E4301;
+  localparam logic [31:0] ID_VALUE = 32'h414E4302;
 
   localparam logic [31:0] START = 32'h1;
   localparam logic [31:0] STOP  = 32'h2;
@@ -264,8 +265,13 @@
   bit          settings_held_known = 1'b0;
   bit          configuring = 1'b0;
 
-  always @(negedge rst_n)
+  // BEST_ITER as last read after a run
+  logic [31:0] best_iter_held = 32'b0;
+
+  always @(negedge rst_n) begin
     settings_held_known = 1'b0;
+    best_iter_held = 32'b0;
+  end
 
   // Called at a reg_clk falling edge
   function automatic void request_raise(bit write, logic [31:0] address, logic [31:0] data);
@@ -349,7 +355,12 @@
   logic        previous_ack = 1'b0;
   logic [31:0] previous_rdata = 32'b0;
 
+  // clk cycle count at the reg_clk edge that registers a new request
+  longint request_taken_cycle = 0;
+
   always @(posedge reg_clk) begin
+    if (reg_req && !request_at_edge)
+      request_taken_cycle = clk_cycles;
     request_at_edge = reg_req;
     core_reset_at_edge = !rst_n;
     reg_reset_edges = reg_rst_n ? 0 : reg_reset_edges + 1;
@@ -394,6 +405,8 @@
     bit          best_x [512];
     int          energy;
     int          best;
+    int          best_iteration;
+    int          best_iterations [$];  // every value that a capture loads, in order
     int          offset;
     int          iterations;
     int          flips;
@@ -445,6 +458,8 @@
 
     function void take_best();
       best = energy;
+      best_iteration = iterations & 32'hFFFFFF;
+      best_iterations.push_back(best_iteration);
       for (int i = 0; i < 512; i++)
         best_x[i] = x[i];
     endfunction
@@ -471,6 +486,7 @@
         end
       end
       advance();
+      iterations++;
       if (pick >= 0) begin
         flip(pick);
         offset = 0;
@@ -480,7 +496,6 @@
       end else begin
         offset = offset + offset_step > 4095 ? 4095 : offset + offset_step;
       end
-      iterations++;
     endfunction
 
     // Field load. It stays out of run() because Verilator folded the members
@@ -497,6 +512,9 @@
       unknown_row = -1;
       energy = 0;
       best = 0;
+      best_iteration = 0;
+      best_iterations.delete();
+      best_iterations.push_back(0);
       offset = 0;
       iterations = 0;
       flips = 0;
@@ -774,6 +792,7 @@
     logic [31:0]  case_schedule [SMALL_WORDS];
     logic [31:0]  case_config [19];
     logic [31:0]  case_expected [36];
+    logic [31:0]  case_best_iter [1];
     string        case_name = "";
 
     function string result_name(int index);
@@ -804,11 +823,13 @@
       foreach (case_schedule[a]) case_schedule[a] = MISSING[31:0];
       foreach (case_config[a]) case_config[a] = MISSING[31:0];
       foreach (case_expected[a]) case_expected[a] = MISSING[31:0];
+      case_best_iter[0] = MISSING[31:0];
       $readmemh({folder, "couplings.hex"}, case_couplings);
       $readmemh({folder, "bias.hex"}, case_bias);
       $readmemh({folder, "schedule.hex"}, case_schedule);
       $readmemh({folder, "config.hex"}, case_config);
       $readmemh({folder, "expected.hex"}, case_expected);
+      $readmemh({folder, "best_iter.hex"}, case_best_iter);
       if (case_couplings[0] === MISSING || case_couplings[COUPLING_WORDS - 1] === MISSING)
         fail({"case ", name, ": couplings.hex missing or short"});
       if (case_bias[0] === MISSING[31:0] || case_bias[SMALL_WORDS - 1] === MISSING[31:0])
@@ -819,6 +840,8 @@
         fail({"case ", name, ": config.hex missing or short"});
       if (case_expected[0] === MISSING[31:0] || case_expected[35] === MISSING[31:0])
         fail({"case ", name, ": expected.hex missing or short"});
+      if (case_best_iter[0] === MISSING[31:0])
+        fail({"case ", name, ": best_iter.hex missing"});
       case_name = name;
     endtask
 
@@ -917,6 +940,7 @@
 
     AnnealModel  model = new;
     logic [31:0] model_result [36];
+    logic [31:0] model_best_iter;
     logic [31:0] run_config [19];
 
     function void model_run(int stop_after);
@@ -941,10 +965,12 @@
         fail($sformatf("model: variable %0d flips, but the bench did not load its coupling row", model.unknown_row));
       for (int k = 0; k < 36; k++)
         model_result[k] = model.result[k];
+      model_best_iter = model.best_iteration;
     endfunction
 
     // RUNS
     logic [31:0] seen_result [36];
+    logic [31:0] seen_best_iter;
     longint      run_start_cycle;
     longint      run_end_cycle;
     real         run_start_ns;
@@ -971,7 +997,7 @@
       start_run();
       wait_done();
       read_results();
-      compare_results(what, model_result);
+      compare_results(what, model_result, model_best_iter);
     endtask
 
     // The case's problem and seed with a shorter schedule
@@ -1013,11 +1039,16 @@
     task read_results();
       for (int k = 0; k < 36; k++)
         reg_read(result_address(k), seen_result[k]);
+      reg_read(BEST_ITER_ADDRESS, seen_best_iter);
+      best_iter_held = seen_best_iter;
     endtask
 
-    task compare_results(string what, logic [31:0] expected [36]);
+    task compare_results(string what, logic [31:0] expected [36], logic [31:0] expected_best_iter);
       for (int k = 0; k < 36; k++)
         check_equal($sformatf("%s: %s", what, result_name(k)), expected[k], seen_result[k]);
+      check_equal($sformatf("%s: BEST_ITER", what), expected_best_iter, seen_best_iter);
+      if (seen_best_iter > seen_result[2])
+        fail($sformatf("%s: BEST_ITER %0d above ITER_COUNT %0d", what, seen_best_iter, seen_result[2]));
       if (seen_result[3] > seen_result[2])
         fail($sformatf("%s: FLIP_COUNT %0d above ITER_COUNT %0d", what, seen_result[3], seen_result[2]));
       if ($signed(seen_result[1]) > $signed(seen_result[0]))
@@ -1037,27 +1068,31 @@
         if (model_result[k] !== case_expected[k])
           fail($sformatf("case %s and the bench's model disagree on %s: case 0x%0h, model 0x%0h",
                          case_name, result_name(k), case_expected[k], model_result[k]));
+      if (model_best_iter !== case_best_iter[0])
+        fail($sformatf("case %s and the bench's model disagree on BEST_ITER: case 0x%0h, model 0x%0h",
+                       case_name, case_best_iter[0], model_best_iter));
     endtask
 
     task check_run(string what);
       read_results();
-      compare_results(what, case_expected);
+      compare_results(what, case_expected, case_best_iter[0]);
     endtask
 
     // A case's results are read while the next case's problem loads
     bit          case_pending = 1'b0;
     string       pending_name;
     logic [31:0] pending_expected [36];
+    logic [31:0] pending_best_iter;
 
     task finish_case();
       if (case_pending) begin
         case_pending = 1'b0;
         read_results();
-        compare_results({"case ", pending_name}, pending_expected);
+        compare_results({"case ", pending_name}, pending_expected, pending_best_iter);
       end
     endtask
 
-    task run_case(string name);
+    task run_case(string name, bit capture_reads = 1'b0);
       send_case(name, 1'b0);
       fork
         stream_drain();
@@ -1068,12 +1103,83 @@
       join
       check_model_against_case();
       start_run();
+      if (capture_reads)
+        capture_cycle_reads();
       wait_done();
       pending_name = name;
       pending_expected = case_expected;
+      pending_best_iter = case_best_iter[0];
       case_pending = 1'b1;
     endtask
 
+    // BEST_ITER READS DURING A RUN
+    // A read between two ITER_COUNT reads returns the last capture of the
+    // model's run up to some count between them. ITER_COUNT clears at START
+    // and BEST_ITER only at the end of the field load, so a read before the
+    // first evaluation can still return the last run's value.
+    task best_iter_during_run(string what, logic [31:0] count_before, output logic [31:0] seen, output logic [31:0] count_after);
+      int captures [$];
+      reg_read(BEST_ITER_ADDRESS, seen);
+      reg_read(ITER_COUNT_ADDRESS, count_after);
+      check_equal({what, ": BEST_ITER bits 31:24"}, 8'h00, seen[31:24]);
+      if (count_before == 0 && seen == best_iter_held)
+        return;
+      captures = model.best_iterations.find(v) with (v == int'(seen));
+      if (captures.size() == 0)
+        fail($sformatf("%s: BEST_ITER %0d is no capture of the run (ITER_COUNT %0d after it)", what, seen, count_after));
+      if (seen > count_after)
+        fail($sformatf("%s: BEST_ITER %0d above ITER_COUNT %0d read after it", what, seen, count_after));
+      captures = model.best_iterations.find(v) with (v > int'(seen) && v <= int'(count_before));
+      if (captures.size() != 0)
+        fail($sformatf("%s: BEST_ITER %0d, but evaluation %0d set a best before ITER_COUNT read %0d",
+                       what, seen, captures[0], count_before));
+    endtask
+
+    // TEST: READS IN THE CAPTURE CYCLE
+    // boundary_chain sets a best in every evaluation, one every 7 clk cycles,
+    // with BEST_ITER n and BEST_ENERGY -n. Take q as the clk cycle count at
+    // the reg_clk edge that registers a read and y as the grid's offset, so
+    // that reads see capture n from q = y + 7n + 1 on. A read returning n puts
+    // y in [q - 7n - 7, q - 7n - 1]. Reads at every phase fix y for each
+    // register, and the two must agree: both read their old value in the
+    // cycle of a capture.
+    task capture_cycle_reads();
+      logic [31:0] seen;
+      longint      low [2];
+      longint      high [2];
+      longint      count;
+      string       names [2];
+      names = '{"BEST_ITER", "BEST_ENERGY"};
+      low = '{-64'sd1 <<< 62, -64'sd1 <<< 62};
+      high = '{64'sd1 <<< 62, 64'sd1 <<< 62};
+      for (int k = 0; k < 400; k++) begin
+        repeat (random_below(3)) @(negedge reg_clk);
+        reg_read(k % 2 == 0 ? BEST_ITER_ADDRESS : BEST_ENERGY_ADDRESS, seen);
+        if (k % 2 == 0) begin
+          check_equal("BEST_ITER bits 31:24 during the chain", 8'h00, seen[31:24]);
+          count = longint'(seen);
+        end else begin
+          count = -longint'($signed(seen));
+        end
+        if (k % 2 == 0 && count == 512)
+          break;
+        if (count >= 1 && count < 512) begin
+          if (request_taken_cycle - 7 * count - 7 > low[k % 2])
+            low[k % 2] = request_taken_cycle - 7 * count - 7;
+          if (request_taken_cycle - 7 * count - 1 < high[k % 2])
+            high[k % 2] = request_taken_cycle - 7 * count - 1;
+        end
+      end
+      for (int r = 0; r < 2; r++) begin
+        if (low[r] > high[r])
+          fail($sformatf("boundary_chain: %s read during the run fits no capture every 7 clk cycles", names[r]));
+        if (low[r] != high[r])
+          fail($sformatf("boundary_chain: %s reads left the capture cycle open between %0d and %0d", names[r], low[r], high[r]));
+      end
+      if (low[0] != low[1])
+        fail($sformatf("boundary_chain: BEST_ITER reads see a capture %0d clk cycles after BEST_ENERGY reads", low[0] - low[1]));
+    endtask
+
     task set_core(int number, bit valid);
       reg_write(CORE_ADDRESS, (valid << 8) | number);
       core_number = number;
@@ -1115,6 +1221,7 @@
       reg_expect(ITERATIONS_ADDRESS, 32'b0, 32'hFFFF, what);
       for (int k = 0; k < 4; k++)
         reg_expect(result_address(k), 32'b0, '1, what);
+      reg_expect(BEST_ITER_ADDRESS, 32'b0, '1, what);
       for (int k = 0; k < 4; k++) begin
         reg_expect(STAGE_ADDRESS + 4 * k, 32'b0, '1, what);
         reg_expect(READ_DATA_ADDRESS + 4 * k, 32'b0, '1, what);
@@ -1194,7 +1301,7 @@
     // chain every lane is accepted once at dE = -1, and in the others every
     // lane sits on or 1 above its highest threshold of the run.
     task boundary_cases();
-      run_case("boundary_chain");
+      run_case("boundary_chain", 1'b1);
       run_case("boundary_equal");
       run_case("boundary_above");
       run_case("boundary_offset_a");
@@ -1209,6 +1316,7 @@
       logic [31:0] earlier;
       logic [31:0] later;
       logic [31:0] stopped_at;
+      logic [31:0] best_seen;
       set_core(6, 1'b1);
       load_case(CONTROL_CASE);
       shorter_settings(settings, 2, 100);
@@ -1226,9 +1334,11 @@
       run_start_cycle = last_request_cycle;
       reg_expect(STATUS_ADDRESS, BUSY, '1, "STATUS after DONE clear then START");
 
-      // STOP during a run
+      // STOP during a run, BEST_ITER read on the way
+      reg_read(ITER_COUNT_ADDRESS, earlier);
       for (int n = 0; n < 200; n++) begin
-        reg_read(ITER_COUNT_ADDRESS, earlier);
+        best_iter_during_run("BEST_ITER during a run", earlier, best_seen, later);
+        earlier = later;
         if (earlier >= 40)
           break;
       end
@@ -1239,7 +1349,7 @@
       if (stopped_at >= model_result[2] || stopped_at < 40)
         fail($sformatf("STOP after ITER_COUNT %0d: the run ended at %0d iterations out of %0d", earlier, stopped_at, model_result[2]));
       model_run(int'(stopped_at));
-      compare_results($sformatf("run stopped after %0d iterations", stopped_at), model_result);
+      compare_results($sformatf("run stopped after %0d iterations", stopped_at), model_result, model_best_iter);
       model_run(-1);
 
       // START then DONE clear, a whole run after the stopped one
@@ -1264,7 +1374,7 @@
       reg_expect(STATUS_ADDRESS, BUSY, BUSY, "STATUS BUSY after START while busy");
       wait_done();
       read_results();
-      compare_results("whole run after a stopped one, with START while busy", model_result);
+      compare_results("whole run after a stopped one, with START while busy", model_result, model_best_iter);
 
       // every schedule word, one iteration each
       settings[0] = random_word();
@@ -1275,7 +1385,7 @@
       start_run();
       wait_done();
       read_results();
-      compare_results("256 steps of 1 iteration", model_result);
+      compare_results("256 steps of 1 iteration", model_result, model_best_iter);
 
       // no schedule steps, no iterations with forced flips
       settings[1] = 0;
@@ -1285,7 +1395,7 @@
       start_run();
       wait_done();
       read_results();
-      compare_results("STEPS 0", model_result);
+      compare_results("STEPS 0", model_result, model_best_iter);
       settings[1] = 3;
       settings[2] = 0;
       for (int k = 0; k < 16; k++)
@@ -1295,7 +1405,7 @@
       start_run();
       wait_done();
       read_results();
-      compare_results("ITERATIONS 0 with forced flips", model_result);
+      compare_results("ITERATIONS 0 with forced flips", model_result, model_best_iter);
       reg_expect(STATUS_ADDRESS, DONE, '1, "STATUS at the end");
     endtask
 
@@ -1418,7 +1528,7 @@
       frame_effect(SCHEDULE, schedule_address, 1'b0);
       reg_expect(STATUS_ADDRESS, DONE | STREAM_DROP, '1, "STATUS after the frame across the run's end");
       read_results();
-      compare_results("run with writes during it", model_result);
+      compare_results("run with writes during it", model_result, model_best_iter);
       check_touched("memory after writes during a run");
       reg_expect(SEED_ADDRESS, settings[0], '1, "SEED after the run");
 
@@ -1592,6 +1702,8 @@
         reg_write(result_address(k), random_word());
         reg_expect(result_address(k), 32'b0, '1, "read-only register after a write");
       end
+      reg_write(BEST_ITER_ADDRESS | (random_word() & 32'hFFFFFE03), random_word());
+      reg_expect(BEST_ITER_ADDRESS, 32'b0, '1, "BEST_ITER after a write");
       address = random_below(16);
       reg_write(STATE_ADDRESS + 4 * address, random_word());
       reg_expect(STATE_ADDRESS + 4 * address, 32'b0, '1, "STATE after a write");
@@ -1600,7 +1712,7 @@
       address = random_below(4);
       reg_write(READ_DATA_ADDRESS + 4 * address, random_word());
       reg_expect(READ_DATA_ADDRESS + 4 * address, 32'b0, '1, "READ_DATA after a write");
-      unmapped = '{32'h02C, 32'h038, 32'h03C, 32'h060, 32'h0FC, 32'h1C0, 32'h1FC};
+      unmapped = '{32'h0A8, 32'h038, 32'h03C, 32'h060, 32'h0FC, 32'h1C0, 32'h1FC};
       foreach (unmapped[k]) begin
         reg_write(unmapped[k], random_word());
         reg_expect(unmapped[k], 32'b0, '1, "unmapped address");
@@ -1724,6 +1836,8 @@
       logic [31:0] settings [19];
       logic [31:0] seen;
       logic [31:0] held;
+      logic [31:0] best_seen;
+      logic [31:0] count;
       int probe;
       set_core(7, 1'b1);
       load_case(CONTROL_CASE);
@@ -1850,14 +1964,25 @@
         reg_expect(result_address(k), 32'b0, '1, "result of the run started by a START raised with rst_n");
       reg_write(STATUS_ADDRESS, DONE);
 
-      // rst_n during a run, a read raised with it
+      // rst_n during a run once BEST_ITER is above 0, a read raised with it
       set_core(7, 1'b1);
       load_case(CONTROL_CASE);
-      shorter_settings(settings, 1, 64);
+      shorter_settings(settings, 1, 160);
       configure(settings);
+      model_run(-1);
       reg_write(STAGE_ADDRESS, 32'h7777);
       start_run();
       reg_expect(STATUS_ADDRESS, BUSY, '1, "STATUS during a run");
+      count = 0;
+      for (int n = 0; n <= 40; n++) begin
+        best_iter_during_run("BEST_ITER before rst_n", count, best_seen, count);
+        if (best_seen != 0)
+          break;
+        if (n == 40)
+          fail("BEST_ITER still 0 after 40 reads during a run");
+      end
+      if (count + 20 > model_result[2])
+        fail($sformatf("rst_n during a run: the run is at %0d of %0d iterations", count, model_result[2]));
       @(negedge reg_clk);
       drive_rst_n = 1'b0;
       request_raise(1'b0, ITER_COUNT_ADDRESS, 32'b0);
@@ -1943,7 +2068,7 @@
       hold_reg_reset(6);
       wait_done();
       read_results();
-      compare_results("run with reg_rst_n during it", model_result);
+      compare_results("run with reg_rst_n during it", model_result, model_best_iter);
 
       // both resets, reg_rst_n ends first: a request waits for rst_n
       reg_write(SEED_ADDRESS, 32'h5EED_5EED);
