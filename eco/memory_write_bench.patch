diff -ruN a/tb/anc_core_tb.sv b/tb/anc_core_tb.sv
--- a/tb/anc_core_tb.sv
+++ b/tb/anc_core_tb.sv
@@ -218,6 +218,7 @@
   logic [127:0] idle_data = '0;
   logic [129:0] stream_history [4];
   int           stream_captures = 0;
+  longint       stream_header_cycle = 0;  // clk_cycles when the last header was driven
 
   always @(posedge clk) begin
     clk_cycles = clk_cycles + 1;
@@ -248,8 +249,11 @@
         word.valid = 1'b0;
         word.last = stream_frame_open ? 1'b0 : coin[7];
       end
-      if (word.valid)
+      if (word.valid) begin
+        if (!stream_frame_open)
+          stream_header_cycle = clk_cycles;
         stream_frame_open = !word.last;
+      end
       stream_in_data = word.data;
       stream_in_valid = word.valid;
       stream_in_last = word.last;
@@ -1662,6 +1666,249 @@
       check_touched("memory after frames once the core number is written again");
     endtask
 
+    // TEST: COMMITS DURING FRAMES
+    // A commit registered by the reg_clk edge at clk cycle count q writes its
+    // memory at clk edge q + 5, and a bias or schedule word driven on stream_in
+    // at count n is written at edge n + 4. A commit therefore meets data word
+    // q - h of a frame whose header was driven at count h, which is taken as
+    // its offset. Offsets are met from COMMIT_MARGIN words before the frame to
+    // COMMIT_MARGIN words after it, so that every data word is still met if
+    // either latency is off by up to the margin.
+    localparam logic [31:0] STAGE0_VALUE = 32'h655E094B;
+    localparam int FRAME_WORDS = 200;
+    localparam int FRAME_FIRST = 16;
+    localparam int FIRST_COMMIT_ADDRESS = 8'h6A;
+    localparam int COMMIT_MARGIN = 2;
+    localparam int OFFSETS = FRAME_WORDS + 2 * COMMIT_MARGIN;
+    localparam int COMMIT_CYCLES = 9;   // reg_clk cycles from one commit's reg_req to the next
+    localparam int COMMIT_SLOTS = 56;   // reg_clk cycles in which a frame's commits may start
+    localparam int FRAME_COMMITS = (COMMIT_SLOTS + COMMIT_CYCLES - 1) / COMMIT_CYCLES;
+    localparam int HEADER_DELAYS = 10;
+    localparam int FRAME_LIMIT = 60;
+
+    real reg_period_ns;
+    bit  offset_met [OFFSETS];
+    int  offsets_left;
+    int  commits_since_fill;
+    int  frames_sent;
+    int  commits_sent;
+    int  plan_delay;
+    int  plan_slots [$];
+
+    function string memory_name(int target);
+      return target == BIAS ? "bias" : "schedule";
+    endfunction
+
+    function logic [31:0] small_shadow(int target, int address);
+      return target == BIAS ? bias_shadow[address % SMALL_WORDS] : schedule_shadow[address % SMALL_WORDS];
+    endfunction
+
+    function bit offset_open(int offset);
+      return offset >= -COMMIT_MARGIN && offset < FRAME_WORDS + COMMIT_MARGIN && !offset_met[offset + COMMIT_MARGIN];
+    endfunction
+
+    function string frame_word_name(logic [31:0] value);
+      foreach (frame_words[i])
+        if (frame_words[i][31:0] === value)
+          return $sformatf(", data word %0d of the frame", i);
+      return "";
+    endfunction
+
+    // Whole memory of words other than STAGE0, so that every commit changes its word
+    task fill_small_memory(int target);
+      logic [127:0] word;
+      frame_words.delete();
+      for (int i = 0; i < SMALL_WORDS; i++) begin
+        do begin
+          word = random_data();
+        end while (word[31:0] == STAGE0_VALUE);
+        frame_words.push_back(word);
+      end
+      push_frame(frame_header(core_number, 1'b0, target, 0), 0);
+      frame_effect(target, 0, 1'b1);
+      touched_target.delete();
+      touched_address.delete();
+      stream_drain();
+      commits_since_fill = 0;
+    endtask
+
+    // Bits 31:0 differ from each other, from STAGE0 and from the word each replaces
+    function void commit_frame_words(int target);
+      bit used [int];
+      logic [127:0] word;
+      frame_words.delete();
+      for (int i = 0; i < FRAME_WORDS; i++) begin
+        do begin
+          word = random_data();
+        end while (word[31:0] == STAGE0_VALUE || used.exists(int'(word[31:0])) || word[31:0] === small_shadow(target, FRAME_FIRST + i));
+        used[int'(word[31:0])] = 1'b1;
+        frame_words.push_back(word);
+      end
+    endfunction
+
+    // Header delay and commit slots that meet the most open offsets. Slot j
+    // raises reg_req at the (j + 1)th reg_clk falling edge after reg_edge_ns,
+    // and the header follows the clk falling edge at clk_edge_ns by delay + 1
+    // cycles. The offsets are those predicted from both clock periods.
+    function void plan_commits(real reg_edge_ns, real clk_edge_ns);
+      int offset [COMMIT_SLOTS];
+      int value [COMMIT_SLOTS + COMMIT_CYCLES];
+      bit take [COMMIT_SLOTS];
+      int slots [$];
+      int j;
+      real taken_ns;
+      plan_slots.delete();
+      plan_delay = 0;
+      for (int delay = 0; delay < HEADER_DELAYS; delay++) begin
+        for (j = 0; j < COMMIT_SLOTS; j++) begin
+          taken_ns = reg_edge_ns + reg_period_ns * (real'(j) + 1.5);
+          offset[j] = int'($floor((taken_ns - clk_edge_ns + clk_period_ns / 2.0) / clk_period_ns)) - 1 - delay;
+        end
+        foreach (value[v])
+          value[v] = 0;
+        for (j = COMMIT_SLOTS - 1; j >= 0; j--) begin
+          take[j] = offset_open(offset[j]) && 1 + value[j + COMMIT_CYCLES] >= value[j + 1];
+          value[j] = take[j] ? 1 + value[j + COMMIT_CYCLES] : value[j + 1];
+        end
+        slots.delete();
+        j = 0;
+        while (j < COMMIT_SLOTS) begin
+          if (take[j]) begin
+            slots.push_back(j);
+            j += COMMIT_CYCLES;
+          end else begin
+            j++;
+          end
+        end
+        if (slots.size() > plan_slots.size()) begin
+          plan_slots = slots;
+          plan_delay = delay;
+        end
+      end
+    endfunction
+
+    // One frame with the commits of a plan, then every committed word and one
+    // data word of the frame read back. The data word is one met by a commit,
+    // a different commit of the frame in turn.
+    task commit_frame(int commit_target, int frame_target);
+      real          reg_edge_ns;
+      real          clk_edge_ns;
+      longint       clk_count;
+      longint       header_cycle;
+      int           addresses [$];
+      longint       taken [$];
+      int           offsets [$];
+      int           met_words [$];
+      int           word;
+      logic [31:0]  seen;
+      string        direction;
+      direction = $sformatf("%s commit during a %s frame", memory_name(commit_target), memory_name(frame_target));
+      if (commits_since_fill + FRAME_COMMITS > SMALL_WORDS)
+        fill_small_memory(commit_target);
+      commit_frame_words(frame_target);
+
+      if ($realtime != request_free_ns)
+        @(negedge reg_clk);
+      reg_edge_ns = $realtime;
+      @(negedge clk);
+      clk_edge_ns = $realtime;
+      clk_count = clk_cycles;
+      plan_commits(reg_edge_ns, clk_edge_ns);
+      if (plan_slots.size() == 0)
+        fail($sformatf("%s: no commit slot meets an open offset", direction));
+
+      fork
+        begin
+          while (clk_cycles < clk_count + plan_delay)
+            @(negedge clk);
+          @(posedge clk);
+          push_frame(frame_header(core_number, 1'b0, frame_target, FRAME_FIRST), 0);
+        end
+        foreach (plan_slots[k]) begin
+          while ($realtime < reg_edge_ns + reg_period_ns * (plan_slots[k] + 1) - reg_period_ns / 4.0)
+            @(negedge reg_clk);
+          addresses.push_back((FIRST_COMMIT_ADDRESS + commits_since_fill) % SMALL_WORDS);
+          commits_since_fill++;
+          request_raise(1'b1, MEM_COMMIT_ADDRESS, (commit_target << 16) | addresses[k]);
+          request_wait_ack();
+          taken.push_back(request_taken_cycle);
+          request_finish();
+        end
+      join
+      stream_drain();
+      header_cycle = stream_header_cycle;
+      frame_effect(frame_target, FRAME_FIRST, 1'b1);
+      touched_target.delete();
+      touched_address.delete();
+
+      // offsets met
+      foreach (taken[k]) begin
+        offsets.push_back(int'(taken[k] - header_cycle));
+        if (offset_open(offsets[k])) begin
+          offset_met[offsets[k] + COMMIT_MARGIN] = 1'b1;
+          offsets_left--;
+        end
+        if (offsets[k] >= 0 && offsets[k] < FRAME_WORDS)
+          met_words.push_back(offsets[k]);
+        shadow_write(commit_target, addresses[k], STAGE0_VALUE);
+      end
+
+      // committed words
+      foreach (addresses[k]) begin
+        reg_write(MEM_READ_ADDRESS, (commit_target << 16) | addresses[k]);
+        reg_read(READ_DATA_ADDRESS, seen);
+        if (seen !== STAGE0_VALUE)
+          fail($sformatf("%s at offset %0d: %s word 0x%0h reads 0x%0h, expected STAGE0 0x%0h%s",
+                         direction, offsets[k], memory_name(commit_target), addresses[k], seen, STAGE0_VALUE,
+                         frame_word_name(seen)));
+      end
+
+      // one data word of the frame
+      word = met_words.size() != 0 ? met_words[frames_sent % met_words.size()] : frames_sent % FRAME_WORDS;
+      mem_expect(frame_target, FRAME_FIRST + word, $sformatf("%s: data word %0d of the frame", direction, word));
+      frames_sent++;
+      commits_sent += addresses.size();
+    endtask
+
+    task commits_during_frames(int commit_target, int frame_target);
+      int first_open;
+      foreach (offset_met[p])
+        offset_met[p] = 1'b0;
+      offsets_left = OFFSETS;
+      frames_sent = 0;
+      commits_sent = 0;
+      fill_small_memory(commit_target);
+      while (offsets_left > 0) begin
+        if (frames_sent == FRAME_LIMIT) begin
+          first_open = 0;
+          while (!offset_open(first_open - COMMIT_MARGIN))
+            first_open++;
+          fail($sformatf("%s commits during %s frames: %0d of %0d offsets left open after %0d frames, the first at offset %0d",
+                         memory_name(commit_target), memory_name(frame_target), offsets_left, OFFSETS,
+                         FRAME_LIMIT, first_open - COMMIT_MARGIN));
+        end
+        commit_frame(commit_target, frame_target);
+      end
+      reg_expect(STAGE_ADDRESS, STAGE0_VALUE, '1, "STAGE0 after the commits");
+      $display("memory_write: %s commits during %s frames met offsets %0d to %0d with %0d commits in %0d frames",
+               memory_name(commit_target), memory_name(frame_target), -COMMIT_MARGIN,
+               FRAME_WORDS + COMMIT_MARGIN - 1, commits_sent, frames_sent);
+    endtask
+
+    task test_memory_write();
+      real edge_ns;
+      power_up();
+      set_core(5, 1'b1);
+      reg_write(STAGE_ADDRESS, STAGE0_VALUE);
+      @(negedge reg_clk);
+      edge_ns = $realtime;
+      @(negedge reg_clk);
+      reg_period_ns = $realtime - edge_ns;
+      commits_during_frames(SCHEDULE, BIAS);
+      commits_during_frames(BIAS, SCHEDULE);
+      reg_expect(STATUS_ADDRESS, 32'b0, '1, "STATUS after the commits");
+    endtask
+
     // TEST: REGISTERS AND MEMORY ACCESS
     // These touch neither the memories nor CORE, so they run while a problem
     // loads
@@ -2269,6 +2516,7 @@
       "control":      watchdog_ns = 110000.0;
       "stream":       watchdog_ns = 20000.0;
       "scan":         watchdog_ns = 12000.0;
+      "memory_write": watchdog_ns = 105000.0;
       default:        watchdog_ns = 5000.0;
     endcase
 
@@ -2280,6 +2528,7 @@
       "control":        bench.test_control();
       "stream":         bench.test_stream();
       "scan":           bench.test_scan();
+      "memory_write":   bench.test_memory_write();
       default:          fail({"unknown test ", test_name});
     endcase
     if (!failed)
