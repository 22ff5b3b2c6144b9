diff --git a/tb/romblon_tb.sv b/tb/romblon_tb.sv
index 05c7e70..b7d0738 100644
--- a/tb/romblon_tb.sv
+++ b/tb/romblon_tb.sv
@@ -21,6 +21,12 @@ module romblon_tb;
   // run time-out, 400 us at 1.0 ns
   localparam int WATCHDOG_RING = 40000;
   localparam int WATCHDOG_CORE = 200000;
+  localparam int TABLE_QUEUE = 4;
+  localparam int TOKEN_GAP = 3;                    // pix_in_ready low per table word in gapless video
+  localparam int STALL_BURST = 12;
+  localparam int STALL_AFTER = 3;                  // last word of the stalled burst that enters before the stall
+  localparam int STOP_SLACK = 6;                   // pipeline stopped at most this long after pix_out_ready falls
+  localparam int RESTART_SLACK = 14;               // waiting tokens entered this long after pix_out_ready rises
 
   localparam logic [7:0] COMMAND_WRITE = 8'h01;
   localparam logic [7:0] COMMAND_READ = 8'h02;
@@ -173,15 +179,19 @@ module romblon_tb;
     logic        eol;
   } beat_t;
 
+  // what the decode entries that a beat reads hold when it leaves the input buffer
+  typedef enum logic [1:0] {ENTRIES_IMAGE, ENTRIES_STALE, ENTRIES_UNSETTLED} entries_t;
+
   typedef struct packed {
-    beat_t  beat;
-    longint edge_index;
-    longint time_ps;
+    beat_t    beat;
+    longint   edge_index;
+    longint   time_ps;
+    entries_t entries;
   } transfer_t;
 
   typedef enum int {VALID_ALWAYS, VALID_RANDOM, VALID_PERIODIC} valid_mode_t;
   typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM, READY_TOGGLE, READY_STALLS, READY_FRAME_STALL} ready_mode_t;
-  typedef enum int {CHECK_PRIMARY, CHECK_FRAMES, CHECK_RECORD} check_mode_t;
+  typedef enum int {CHECK_PRIMARY, CHECK_FRAMES, CHECK_RECORD, CHECK_ENTRIES} check_mode_t;
 
   beat_t       drive_queue[$];
   transfer_t   sent_queue[$];
@@ -272,6 +282,32 @@ module romblon_tb;
 
   longint     open_ps = -1;            // pix_in_ready seen to rise after a memory test
 
+  // TABLE TOKENS
+  typedef struct packed {
+    logic [1:0]  curve;
+    logic [7:0]  entry;
+    logic [39:0] word;
+    logic [15:0] frame;
+    logic [8:0]  slot;                  // word number in its burst
+  } token_t;
+
+  token_t token_queue[$];               // words whose token has not been seen to enter
+  bit     token_watch = 0;              // every fall of pix_in_ready is a token
+  bit     video_on = 0;
+  bit     gap_open = 0;
+  int     gap_cycles = 0;
+  int     gap_longest = 0;
+  longint gap_total = 0;
+  int     tokens_sent = 0;
+  int     tokens_seen = 0;
+  int     token_delay_min = 0;          // core edges from a word's last ring byte to the fall of pix_in_ready
+  int     token_delay_max = -1;
+  int     stale_beats = 0;
+  bit     entry_unsettled [256];
+  longint input_edges[$];
+  longint output_low_edge = -1;         // first edge that samples pix_out_ready low
+  longint output_high_edge = -1;
+
   // COMMITS
   int window_cursor = 0;
   string sweep_sets = "";   // per offset: n when frame X took the new set, o when the old one
@@ -496,6 +532,18 @@ module romblon_tb;
       return 0;
     endfunction
 
+    function automatic entries_t beat_entries(input int index);
+      entries_t state;
+      int entry;
+      state = ENTRIES_IMAGE;
+      for (int channel = 0; channel < 6; channel++) begin
+        entry = int'(input_beats[index][12 * channel + 4 +: 8]);
+        if (entry_unsettled[entry]) return ENTRIES_UNSETTLED;
+        if (table_loaded[CURVE_DECODE][entry] != table_image[CURVE_DECODE][entry]) state = ENTRIES_STALE;
+      end
+      return state;
+    endfunction
+
     // SCOREBOARD
     function automatic void statistics_reset();
       stat_inputs = 0;
@@ -621,6 +669,15 @@ module romblon_tb;
           end
           open_beats++;
         end
+        CHECK_ENTRIES: begin
+          if (sent.entries == ENTRIES_IMAGE && pix_out_data !== primary)
+            fail($sformatf("beat %0d of %s: data %h, expected %h (its decode entries hold their image words)",
+                           sent.beat.index, primary_case, pix_out_data, primary));
+          if (sent.entries == ENTRIES_STALE && pix_out_data === primary)
+            fail($sformatf("beat %0d of %s matches expected.hex, yet it left the input before a decode word it reads",
+                           sent.beat.index, primary_case));
+          if (sent.entries == ENTRIES_STALE) stale_beats++;
+        end
         default: begin
           if (pix_out_data !== primary) mismatch_seen[sent.beat.index] = 1;
         end
@@ -643,7 +700,9 @@ module romblon_tb;
       sent.beat = beat;
       sent.edge_index = core_cycle + 1;
       sent.time_ps = now_ps() + longint'(core_period * 500.0);
+      sent.entries = beat_entries(beat.index);
       sent_queue.push_back(sent);
+      if (token_watch) input_edges.push_back(sent.edge_index);
       if (beat.sof) begin
         frame_sof_ps[beat.frame % RECORDS] = sent.time_ps;
         frame_sof_edge[beat.frame % RECORDS] = sent.edge_index;
@@ -727,24 +786,6 @@ module romblon_tb;
       end
     endtask
 
-    // Beats of input.hex, with their own flags, that read none of count decode entries from first on.
-    task automatic queue_beats_avoiding(input int first, input int count);
-      beat_t beat;
-      bit reads_entry;
-      for (int i = 0; i < BEATS; i++) begin
-        if (input_beats[i][73] || i == 0) next_frame++;
-        reads_entry = 0;
-        for (int k = 0; k < count; k++) reads_entry |= beat_uses_decode_entry(i, (first + k) % 256);
-        if (reads_entry) continue;
-        beat.frame = 16'(next_frame);
-        beat.index = 10'(i);
-        beat.swap = 0;
-        beat.sof = input_beats[i][73];
-        beat.eol = input_beats[i][72];
-        drive_queue.push_back(beat);
-      end
-    endtask
-
     task automatic wait_drained(input int limit, input string what);
       int waited;
       waited = 0;
@@ -1058,6 +1099,7 @@ module romblon_tb;
         prepare_words(curve, firsts[count], table_size(curve), kind);
         build_burst(8'h00, curve, firsts[count]);
         ring_send(ids[count]);
+        if (token_watch) expect_tokens(ids[count], curve, firsts[count]);
         curves[count] = curve;
         count++;
       end
@@ -1066,7 +1108,7 @@ module romblon_tb;
         check_echo(ids[k], frame_length[ids[k] % RECORDS], 99, 99);
         check_close($sformatf("burst of curve %0d from entry %0d", curves[k], firsts[k]),
                     reply_bytes[frame_length[ids[k] % RECORDS] - 1], CLOSE_ACK, 8'h00);
-        mark_loaded(curves[k]);
+        if (!token_watch) mark_loaded(curves[k]);
       end
       if (count > 0) note($sformatf("loaded %0d curves of %s", count, primary_case));
     endtask
@@ -1075,12 +1117,197 @@ module romblon_tb;
       int id;
       build_burst(8'h00, curve, first);
       ring_send(id);
+      if (token_watch) expect_tokens(id, curve, first);
       ring_reply(id, frame_bytes.size());
       check_echo(id, frame_bytes.size(), 99, 99);
       check_close($sformatf("burst of %0d words to curve %0d from entry %0d", burst_words.size(), curve, first),
                   reply_bytes[frame_bytes.size() - 1], expected, ignore);
     endtask
 
+    // TABLE TOKENS
+    // Words of a burst sent while tokens are watched, in the order in which their tokens must enter.
+    function automatic void expect_tokens(input int id, input int curve, input int first);
+      token_t token;
+      foreach (burst_words[k]) begin
+        token.curve = 2'(curve);
+        token.entry = 8'((first + k) % table_size(curve));
+        token.word = burst_words[k] & table_mask(curve);
+        token.frame = 16'(id);
+        token.slot = 9'(k);
+        token_queue.push_back(token);
+        tokens_sent++;
+      end
+    endfunction
+
+    // ring capture of the last byte of the word
+    function automatic longint word_arrival_ps(input int id, input int slot);
+      return ring_capture_ps(frame_start[id % RECORDS] + 10 + 8 * longint'(slot));
+    endfunction
+
+    // core edges at or before a time
+    function automatic longint edges_by(input longint time_ps);
+      longint period_ps;
+      period_ps = longint'(core_period * 1000.0);
+      return (time_ps + period_ps / 2) / period_ps;
+    endfunction
+
+    function automatic void watch_start();
+      token_watch = 1;
+      gap_open = 0;
+    endfunction
+
+    function automatic void watch_reset();
+      token_queue.delete();
+      input_edges.delete();
+      tokens_sent = 0;
+      tokens_seen = 0;
+      token_delay_min = 0;
+      token_delay_max = -1;
+      gap_total = 0;
+      gap_longest = 0;
+      stale_beats = 0;
+    endfunction
+
+    // A fall of pix_in_ready places the next token after the beat taken at that edge and before the next one,
+    // because the beat at the input head keeps its slot.
+    function automatic void place_token();
+      token_t token;
+      int delay;
+      if (token_queue.size() == 0) begin
+        fail("pix_in_ready fell in gapless video with no table word outstanding");
+        return;
+      end
+      token = token_queue.pop_front();
+      tokens_seen++;
+      table_loaded[token.curve][token.entry] = token.word;
+      delay = int'(core_cycle - edges_by(word_arrival_ps(int'(token.frame), int'(token.slot))));
+      if (token_delay_max < 0 || delay < token_delay_min) token_delay_min = delay;
+      if (delay > token_delay_max) token_delay_max = delay;
+    endfunction
+
+    function automatic void watch_tokens();
+      if (pix_in_ready === 1'b1) begin
+        gap_open = 0;
+        return;
+      end
+      if (!gap_open) begin
+        gap_open = 1;
+        gap_cycles = 0;
+        place_token();
+      end
+      gap_total++;
+      gap_cycles++;
+      if (gap_cycles > gap_longest) gap_longest = gap_cycles;
+      if (gap_cycles == TOKEN_GAP + 1)
+        fail($sformatf("pix_in_ready low for more than %0d cycles for one table word", TOKEN_GAP));
+    endfunction
+
+    task automatic wait_tokens_seen(input int count, input int limit, input string what);
+      int waited;
+      waited = 0;
+      while (tokens_seen < count && waited < limit) begin
+        @(posedge core_clk);
+        waited++;
+      end
+      if (tokens_seen < count)
+        fail($sformatf("%s: %0d table words took no input slot within %0d cycles", what, count - tokens_seen, limit));
+    endtask
+
+    task automatic wait_tokens(input int limit, input string what);
+      int waited;
+      waited = 0;
+      while (token_queue.size() > 0 && waited < limit) begin
+        @(posedge core_clk);
+        waited++;
+      end
+      if (token_queue.size() > 0)
+        fail($sformatf("%s: %0d table words took no input slot within %0d cycles", what, token_queue.size(), limit));
+    endtask
+
+    // Fate of the words left in the token queue after a stall, from the rule that a word is dropped when it
+    // arrives with every queue slot held. Decode words only: a slot is held from the word's arrival until its
+    // token enters, which cannot happen while the pipeline is stopped. The ports do not show exactly when the
+    // pipeline stops and restarts, so a word near either end of the stall fails as open. Returns the words dropped.
+    function automatic int settle_stalled(input longint stall_low, input longint stall_high, output string fates);
+      longint release_early[$];
+      longint release_late[$];
+      longint store_early;
+      longint store_late;
+      int held_least;
+      int held_most;
+      int dropped;
+      token_t token;
+      dropped = 0;
+      fates = "";
+      while (token_queue.size() > 0) begin
+        token = token_queue.pop_front();
+        entry_unsettled[token.entry] = 0;
+        if (token.curve != CURVE_DECODE) fail("a stalled burst of another curve than decode cannot be settled");
+        store_late = edges_by(word_arrival_ps(int'(token.frame), int'(token.slot))) + token_delay_max - 1;
+        store_early = store_late - (token_delay_max - token_delay_min);
+        held_least = 0;
+        held_most = 0;
+        foreach (release_early[i]) begin
+          if (release_early[i] >= store_late) held_least++;
+          if (release_late[i] >= store_early) held_most++;
+        end
+        fates = {fates, $sformatf(" %0d", store_early - stall_low)};
+        if (held_least >= TABLE_QUEUE) begin
+          fates = {fates, " dropped,"};
+          dropped++;
+          continue;
+        end
+        if (held_most >= TABLE_QUEUE) begin
+          fail($sformatf("the stall leaves the fate of decode word %0d open", token.entry));
+          fates = {fates, " open,"};
+          continue;
+        end
+        fates = {fates, " stored,"};
+        table_loaded[CURVE_DECODE][token.entry] = token.word;
+        if (store_early + TOKEN_GAP < stall_low + STOP_SLACK || store_early + TOKEN_GAP > stall_high)
+          release_early.push_back(store_early + TOKEN_GAP);
+        else
+          release_early.push_back(stall_high);
+        if (store_late + TOKEN_GAP < stall_low || store_late + TOKEN_GAP > stall_high + RESTART_SLACK)
+          release_late.push_back(store_late + TOKEN_GAP);
+        else
+          release_late.push_back(stall_high + RESTART_SLACK);
+      end
+      return dropped;
+    endfunction
+
+    task automatic video_start();
+      video_on = 1;
+      fork
+        while (video_on) begin
+          if (drive_queue.size() < 256) queue_case_stream();
+          core_wait(50);
+        end
+      join_none
+    endtask
+
+    task automatic video_stop(input string what);
+      video_on = 0;
+      core_wait(60);
+      wait_drained(4000, what);
+    endtask
+
+    // returns between the negedge after the edge and the next posedge
+    task automatic wait_edge(input longint edge_index);
+      do begin
+        @(negedge core_clk);
+        #(core_period / 4.0);
+      end while (core_cycle < edge_index);
+    endtask
+
+    // pix_out_ready sampled low from edge low_edge up to the edge before high_edge
+    task automatic output_stall(input longint low_edge, input longint high_edge);
+      wait_edge(low_edge - 2);
+      ready_mode = READY_LOW;
+      wait_edge(high_edge - 2);
+      ready_mode = READY_HIGH;
+    endtask
+
     // RESET CONTROL
     task automatic core_reset(input int cycles);
       @(negedge core_clk);
@@ -1176,8 +1403,8 @@ module romblon_tb;
       logic [31:0] value;
       initial_resets();
       register_read(REGISTER_ID, value);
-      if (value[31:8] !== 24'h5248_01 || value[7:0] < 14 || value[7:0] > 18)
-        fail($sformatf("ID reads %h, expected 524801MM with MM from 14 to 18", value));
+      if (value[31:8] !== 24'h5248_02 || value[7:0] < 14 || value[7:0] > 18)
+        fail($sformatf("ID reads %h, expected 524802MM with MM from 14 to 18", value));
       register_expect(REGISTER_STATUS, STATUS_LOST, ~STATUS_BIST_DONE, "STATUS after reset");
       register_expect(REGISTER_CONTROL, 32'h0, 32'hffff_ffff, "CONTROL after reset");
       clear_flags(STICKY_FLAGS);
@@ -1414,8 +1641,6 @@ module romblon_tb;
       int first;
       int entry;
       bit rewriting;
-      bit used;
-      bit missed;
       bring_up();
       read_case("hlg_to_pq");
 
@@ -1455,49 +1680,12 @@ module romblon_tb;
       ready_mode = READY_HIGH;
       wait_drained(4000, "stream across a stalled burst");
 
-      // burst during gapless video: tokens wait, the last two words are dropped
-      first = 60 + random_below(120);
-      check_mode = CHECK_PRIMARY;
-      latency_check = 1;
-      statistics_reset();
-      queue_case_stream();
-      wait_inputs(1);
-      prepare_words(CURVE_DECODE, first, 6, WORDS_CORRUPT);
-      burst(CURVE_DECODE, first, CLOSE_ACK | CLOSE_OVERRUN, 8'h00);
-      wait_drained(4000, "gapless video during a burst");
-      latency_check = 0;
-      if (stat_last_output_edge - stat_first_output_edge + 1 != stat_outputs)
-        fail("a table token took a slot while beats were waiting");
-      clear_flags(STATUS_OVERRUN);
-      table_loaded_valid[CURVE_DECODE] = 0;
+      // table loads at the fastest slot rate during gapless video
+      burst_load();
 
-      // the first four words were written after the video, the last two never
+      // rewritten while the stream has gaps, with one log2 entry written twice on the way
+      first = 60 + random_below(120);
       check_mode = CHECK_RECORD;
-      foreach (mismatch_seen[i]) mismatch_seen[i] = 0;
-      queue_case_stream();
-      wait_drained(4000, "stream after the corrupt burst");
-      for (int k = 0; k < 6; k++) begin
-        used = 0;
-        missed = 0;
-        for (int i = 0; i < BEATS; i++) begin
-          if (!beat_uses_decode_entry(i, first + k)) continue;
-          used = 1;
-          if (mismatch_seen[i]) missed = 1;
-        end
-        if (!used) fail($sformatf("decode entry %0d is used by no beat of %s", first + k, primary_case));
-        if (k < 4 && !missed) fail($sformatf("queued decode word %0d was never written after the video", first + k));
-      end
-      for (int i = 0; i < BEATS; i++) begin
-        used = 0;
-        for (int k = 0; k < 4; k++) used |= beat_uses_decode_entry(i, first + k);
-        if (!used && mismatch_seen[i]) begin
-          fail($sformatf("beat %0d changed although it uses no written entry (dropped words %0d and %0d were written?)",
-                         i, first + 4, first + 5));
-          break;
-        end
-      end
-
-      // restore while the stream has gaps, with one log2 entry written twice on the way
       prepare_words(CURVE_DECODE, (first + 6) % 256, 26, WORDS_CORRUPT);
       burst(CURVE_DECODE, (first + 6) % 256, CLOSE_ACK, 8'h00);
       set_pattern(VALID_RANDOM, 60, READY_RANDOM, 70);
@@ -1520,7 +1708,7 @@ module romblon_tb;
       wait_drained(8000, "stream while tables were rewritten");
       mark_loaded(CURVE_DECODE);
 
-      // every log2 entry written twice, corrupt and then right, while tokens wait for gaps and stalls
+      // every log2 entry written twice, corrupt and then right, while the stream has gaps and stalls
       rewriting = 1;
       fork
         begin
@@ -1556,6 +1744,7 @@ module romblon_tb;
         join
         wait_drained(8000, "stream while log2 tokens met arriving words");
       end
+      stalls_against_words(random_below(256));
       set_pattern(VALID_ALWAYS, 100, READY_HIGH, 100);
       check_mode = CHECK_PRIMARY;
       latency_check = 1;
@@ -1564,63 +1753,191 @@ module romblon_tb;
       wait_drained(4000, "stream after the tables were restored");
       latency_check = 0;
 
-      // Four words queued behind gapless video and written once it stops. The first placement is where the
-      // segment scale falls below 8, so the second word differs from the later ones in its scale field.
+      // stalls in the middle of a burst during gapless video
+      burst_stalls();
+    endtask
+
+    // BURSTS
+    // All four curves at the fastest slot rate during gapless video. Decode words of another image go first, so
+    // that every decode word of the load changes what the beats behind its token read.
+    task automatic burst_load();
+      int load_frame;
+      int load_tokens;
+      int load_words;
+      int lost;
+      int word_cycles;
+      longint window_first;
+      longint window_last;
+      longint taken;
+      check_mode = CHECK_ENTRIES;
+      latency_check = 1;
+      set_pattern(VALID_ALWAYS, 100, READY_HIGH, 100);
+      statistics_reset();
+      watch_reset();
+      video_start();
+      watch_start();
+
+      prepare_words(CURVE_DECODE, 0, 256, WORDS_CORRUPT);
+      burst(CURVE_DECODE, 0, CLOSE_ACK, 8'h00);
+      load_frame = frame_count;
+      load_tokens = tokens_sent;
+      load_tables(WORDS_IMAGE, 1);
+      load_words = tokens_sent - load_tokens;
+      wait_tokens(25 * word_slot(), "table load during video");
+      register_expect(REGISTER_STATUS, 32'h0, STATUS_OVERRUN, "OVERRUN after the table load during video");
+      video_stop("video during the table load");
+      token_watch = 0;
+      latency_check = 0;
+
+      // words lost, from the tokens seen to take an input slot
+      lost = load_words - ((tokens_seen > load_tokens) ? tokens_seen - load_tokens : 0);
+      if (lost != 0) fail($sformatf("%0d of %0d words of the load never took an input slot", lost, load_words));
+      $display("FIGURE burst_words_lost %0d", lost);
+
+      // input rate between the arrivals of the first and last words, a whole number of word periods
+      word_cycles = word_slot();
+      window_first = edges_by(word_arrival_ps(load_frame, 0));
+      window_last = edges_by(word_arrival_ps(load_frame + 3, (frame_length[(load_frame + 3) % RECORDS] - 7) / 8 - 1));
+      taken = 0;
+      foreach (input_edges[i]) if (input_edges[i] > window_first && input_edges[i] <= window_last) taken++;
+      note($sformatf("%0d words in %0d cycles (%0d word periods of %0d cycles), %0d beats taken in them", load_words,
+                     window_last - window_first, (window_last - window_first) / word_cycles, word_cycles, taken));
+      $display("FIGURE burst_pixels_per_kcycle %0d", 2000 * taken / (window_last - window_first));
+      note($sformatf("%0d tokens took an input slot, with pix_in_ready low for %0d cycles in all and %0d at most",
+                     tokens_seen, gap_total, gap_longest));
+      note($sformatf("pix_in_ready fell %0d to %0d cycles after the last byte of a word",
+                     token_delay_min, token_delay_max));
+      note($sformatf("%0d beats left the input before the token of a decode word that they read", stale_beats));
+      if (stale_beats == 0) fail("no beat read a decode entry before its word, so the token places went unchecked");
+    endtask
+
+    // Output stalls of 2.5 and 5 word slots (100 and 200 cycles at 1.0 ns) in the middle of a decode burst during
+    // gapless video. The short stall spans at most three arrivals, so it drops no word; the long one spans five,
+    // so the fifth finds every queue slot held. The long stall queues four words where the segment scale falls
+    // below 8, so that the second differs from the later ones in its scale field.
+    task automatic burst_stalls();
+      int lengths[2];
+      int first;
+      int dropped;
+      int serial;
+      bit stalled;
+      bit used;
+      string fates;
+      lengths[0] = (5 * word_slot() + 1) / 2;
+      lengths[1] = 5 * word_slot();
+      check_mode = CHECK_ENTRIES;
+      set_pattern(VALID_ALWAYS, 100, READY_HIGH, 100);
+      statistics_reset();
+      watch_reset();
+      video_start();
       for (int round = 0; round < 2; round++) begin
-        first = -1;
         if (round == 0) begin
+          first = random_below(256);
+        end else begin
+          first = -1;
           for (int k = 0; k + 3 < 256 && first < 0; k++)
-            if (table_image[CURVE_DECODE][k + 1][33:29] >= 8 && table_image[CURVE_DECODE][k + 3][33:29] < 8) first = k;
+            if (table_image[CURVE_DECODE][k + 1][33:29] >= 8 && table_image[CURVE_DECODE][k + 3][33:29] < 8)
+              first = (k + 256 - STALL_AFTER - 1) % 256;
           if (first < 0) begin
             fail("no decode segment scale falls below 8");
             first = 0;
           end
-        end else begin
-          first = 40 + random_below(180);
         end
-        for (int k = 0; k < 4; k++) begin
+        for (int k = 0; k < STALL_BURST; k++) begin
           used = 0;
-          for (int i = 0; i < BEATS; i++) used |= beat_uses_decode_entry(i, first + k);
-          if (!used) fail($sformatf("decode entry %0d is used by no beat of %s", first + k, primary_case));
+          for (int i = 0; i < BEATS && !used; i++) used = beat_uses_decode_entry(i, (first + k) % 256);
+          if (!used) fail($sformatf("decode entry %0d is used by no beat of %s", (first + k) % 256, primary_case));
         end
-        prepare_words(CURVE_DECODE, first, 4, WORDS_CORRUPT);
+
+        // the burst's entries hold other words first
+        watch_start();
+        prepare_words(CURVE_DECODE, first, STALL_BURST, WORDS_CORRUPT);
         burst(CURVE_DECODE, first, CLOSE_ACK, 8'h00);
+        wait_tokens(5 * word_slot(), "words before a stalled burst");
 
-        // video that reads none of the four entries, with the image words queued behind it
-        check_mode = CHECK_PRIMARY;
-        latency_check = 1;
-        statistics_reset();
-        @(posedge core_clk);
-        queue_beats_avoiding(first, 4);
-        wait_inputs(1);
-        rewriting = 1;
+        // pix_out_ready low from half a slot after word STALL_AFTER took its slot, half way to the next word
+        serial = tokens_seen + STALL_AFTER + 1;
+        stalled = 0;
+        prepare_words(CURVE_DECODE, first, STALL_BURST, WORDS_IMAGE);
         fork
+          burst(CURVE_DECODE, first, CLOSE_ACK, CLOSE_OVERRUN);
           begin
-            prepare_words(CURVE_DECODE, first, 4, WORDS_IMAGE);
-            burst(CURVE_DECODE, first, CLOSE_ACK, 8'h00);
-            if (drive_queue.size() == 0) fail("the video ran dry before the queued burst had closed");
-            rewriting = 0;
-          end
-          while (rewriting) begin
-            if (drive_queue.size() < 64) queue_beats_avoiding(first, 4);
-            core_wait(50);
+            wait_tokens_seen(serial, 25 * word_slot(), $sformatf("burst before the %0d-cycle stall", lengths[round]));
+            if (tokens_seen >= serial) begin
+              core_wait(word_slot() / 2);
+              token_watch = 0;
+              foreach (token_queue[i]) entry_unsettled[token_queue[i].entry] = 1;
+              ready_mode = READY_LOW;
+              core_wait(lengths[round]);
+              ready_mode = READY_HIGH;
+              stalled = 1;
+            end
           end
         join
-        wait_drained(4000, "gapless video while four words were queued");
-        latency_check = 0;
-        if (stat_last_output_edge - stat_first_output_edge + 1 != stat_outputs)
-          fail("the video behind the queued burst had a gap, so the words may not have waited");
-        register_expect(REGISTER_STATUS, 32'h0, STATUS_OVERRUN, "OVERRUN after four queued words");
-        note($sformatf("decode words %0d to %0d queued behind %0d beats of gapless video", first, first + 3,
-                       stat_outputs));
+        if (!stalled) break;
+        core_wait(20);
+        dropped = settle_stalled(output_low_edge, output_high_edge, fates);
+        note($sformatf("%0d-cycle stall: words %0d to %0d arrive at cycles%s from its start",
+                       output_high_edge - output_low_edge, STALL_AFTER + 1, STALL_BURST - 1,
+                       fates.substr(0, fates.len() - 2)));
+        if ((round == 0) != (dropped == 0))
+          fail($sformatf("%0d words dropped by a %0d-cycle stall", dropped, lengths[round]));
+        check_close($sformatf("decode burst with a %0d-cycle stall", lengths[round]),
+                    reply_bytes[frame_bytes.size() - 1], (dropped > 0) ? CLOSE_ACK | CLOSE_OVERRUN : CLOSE_ACK, 8'h00);
+        register_expect(REGISTER_STATUS, (dropped > 0) ? STATUS_OVERRUN : 32'h0, STATUS_OVERRUN,
+                        $sformatf("OVERRUN after a %0d-cycle stall", lengths[round]));
+
+        // every entry read with the words as they settled
+        watch_start();
+        wait_inputs(BEATS + 64);
+        if (dropped == 0) continue;
+
+        // the ring master repeats a burst that closed with OVERRUN
+        clear_flags(STATUS_OVERRUN);
+        prepare_words(CURVE_DECODE, first, STALL_BURST, WORDS_IMAGE);
+        burst(CURVE_DECODE, first, CLOSE_ACK, 8'h00);
+        wait_tokens(5 * word_slot(), "repeated burst");
+        wait_inputs(BEATS + 64);
+      end
+      video_stop("video across the stalled bursts");
+      token_watch = 0;
+      note($sformatf("%0d beats left the input before the token of a decode word that they read", stale_beats));
+    endtask
 
-        // every beat, those that read the four entries included, against expected.hex
-        statistics_reset();
-        queue_case_stream();
-        wait_drained(4000, "stream after the queued words were written");
-        if (stat_outputs != BEATS)
-          fail($sformatf("stream after the queued words: %0d beats out of %0d", stat_outputs, BEATS));
+    // Tokens that meet arriving words. The entries first get other words, four of them queued behind a stall,
+    // so that every queue slot is left holding an old word. The image words then come while stalls trap the
+    // token of every second word and end one cycle earlier each time, so that the trapped token enters in the
+    // cycle in which the next word arrives. No old word may be written again.
+    task automatic stalls_against_words(input int first);
+      int id;
+      longint stored [32];
+      set_pattern(VALID_ALWAYS, 100, READY_HIGH, 100);
+      video_start();
+      for (int pass = 0; pass < 2; pass++) begin
+        watch_reset();
+        watch_start();
+        prepare_words(CURVE_DECODE, first, 32, (pass == 0) ? WORDS_CORRUPT : WORDS_IMAGE);
+        build_burst(8'h00, CURVE_DECODE, first);
+        ring_send(id);
+        expect_tokens(id, CURVE_DECODE, first);
+        wait_tokens_seen(1, 25 * word_slot(), "burst against stalls");
+        token_watch = 0;
+        for (int k = 0; k < 32; k++) stored[k] = edges_by(word_arrival_ps(id, k)) + token_delay_max - 1;
+        if (pass == 0) output_stall(stored[0] + word_slot() / 2, stored[4] + word_slot() / 2);
+        else for (int j = 0; 2 * j + 2 < 32; j++) output_stall(stored[2 * j] + word_slot() / 2, stored[2 * j + 2] - j);
+        ring_reply(id, frame_bytes.size());
+        check_echo(id, frame_bytes.size(), 99, 99);
+        check_close("decode burst against stalls", reply_bytes[frame_bytes.size() - 1], CLOSE_ACK, 8'h00);
+        token_queue.delete();
       end
+      video_stop("stream while trapped tokens met arriving words");
+    endtask
+
+    task automatic test_burst();
+      bring_up();
+      start_case("hlg_to_pq", 1);
+      burst_load();
+      burst_stalls();
     endtask
 
     // RESETS
@@ -2757,6 +3074,8 @@ module romblon_tb;
       if (core_cycle == core_reset_assert + 3) bench.scoreboard_flush();
       if (input_closed && pix_in_ready !== 1'b0) bench.fail("pix_in_ready high while RUN is 0 or the memory test owns the macros");
 
+      if (token_watch) bench.watch_tokens();
+
       // input
       offer = 0;
       if (drive_queue.size() > 0 && !driver_paused)
@@ -2794,6 +3113,8 @@ module romblon_tb;
                          {pix_out_sof, pix_out_eol, pix_out_data}));
       end
       ready = bench.decide_ready();
+      if (ready && pix_out_ready === 1'b0) output_high_edge = core_cycle + 1;
+      if (!ready && pix_out_ready === 1'b1) output_low_edge = core_cycle + 1;
       pix_out_ready = ready;
       if (pix_out_valid === 1'b1 && ready && !bench.in_core_reset(core_cycle)) bench.take_output();
       if (pix_out_valid === 1'b1 && ready) output_edge = core_cycle + 1;
@@ -2845,6 +3166,7 @@ module romblon_tb;
     foreach (frame_sof_ps[i]) frame_sof_ps[i] = -1;
     foreach (frame_sof_edge[i]) frame_sof_edge[i] = -1;
     foreach (table_loaded_valid[i]) table_loaded_valid[i] = 0;
+    foreach (entry_unsettled[i]) entry_unsettled[i] = 0;
     bench.note($sformatf("test %s, seed %0d, core period %0.3f ns, ring period %0.3f ns, ring phase %0.3f ns",
                    test_name, seed, core_period, ring_period, ring_phase));
     // The time step is 1 ps, so a period with no whole half (0.833 ns) is split into a low phase of its larger
@@ -2868,6 +3190,7 @@ module romblon_tb;
       "backpressure": bench.test_backpressure();
       "commits": bench.test_commits();
       "tables": bench.test_tables();
+      "burst": bench.test_burst();
       "resets": bench.test_resets();
       "handshakes": bench.test_handshakes();
       "mbist": bench.test_mbist();
