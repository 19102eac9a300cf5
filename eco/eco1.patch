ECO 1: a superframe that a rate change cuts ends with tlast and tuser 0.
The RTL change and the testbench checks of it, applied by make to a copy of the sources.

diff --git a/rtl/fid_frame_buffer.sv b/rtl/fid_frame_buffer.sv
--- a/rtl/fid_frame_buffer.sv
+++ b/rtl/fid_frame_buffer.sv
@@ -257,14 +257,35 @@
     m_axis_tdata <= word_pair[format_lane*16 +: 64];
   end
 
-  // output flags at the edge
+  // Output flags at the edge.
+  // A rate change clears the formatter on its clearing edge, so the word that
+  // leaves on that edge is the last one with the old flags. If that word, or the
+  // last word before it when none leaves on the edge, belongs to a superframe
+  // that has not ended, the superframe is cut: the first word that leaves on or
+  // after the clearing edge ends it with tlast and tuser 0.
+  logic flags_open;
+  logic cut_word;
+  logic cut_pending;
+
+  assign flags_open = m_axis_tuser[7] && !m_axis_tlast;
+  assign cut_word = cut_pending || (queue_clear && (format_tagged ? !format_last : flags_open));
+
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       m_axis_tlast <= 1'b0;
       m_axis_tuser <= '0;
+      cut_pending <= 1'b0;
     end else if (format_valid) begin
-      m_axis_tlast <= format_last;
-      m_axis_tuser <= format_tagged ? {1'b1, format_code} : 8'd0;
+      cut_pending <= 1'b0;
+      if (cut_word) begin
+        m_axis_tlast <= 1'b1;
+        m_axis_tuser <= 8'd0;
+      end else begin
+        m_axis_tlast <= format_last;
+        m_axis_tuser <= format_tagged ? {1'b1, format_code} : 8'd0;
+      end
+    end else if (queue_clear && flags_open) begin
+      cut_pending <= 1'b1;
     end
   end
 
diff --git a/design.json b/design.json
index 1d1a479..6d21b54 100644
--- a/design.json
+++ b/design.json
@@ -74,7 +74,7 @@
     "plusargs": [
       "+test=workload_a +cases=rate_a_workload",
       "+test=throughput_b +cases=corrupted_header",
-      "+test=rate_switch +cases=rate_switch",
+      "+test=rate_switch +cases=rate_switch +watchdog_us=300",
       "+test=resets_a +cases=phase_beyond_100",
       "+test=resets_b +cases=format_change",
       "+test=sequence +cases=lane1_start,lane2_start,lane3_start,kept_expiry",
diff --git a/tb/faults/clear_marks_tlast.patch b/tb/faults/clear_marks_tlast.patch
new file mode 100644
index 0000000..b2e1864
--- /dev/null
+++ b/tb/faults/clear_marks_tlast.patch
@@ -0,0 +1,38 @@
+Fault: every rate change puts tlast on the next untagged word read after it, whether or not a superframe was cut
+--- a/rtl/fid_frame_buffer.sv
++++ b/rtl/fid_frame_buffer.sv
+@@ -49,6 +49,7 @@
+   logic                        format_output;
+   logic                        format_tagged;
+   logic                        format_last;
++  logic                        clear_last;
+   logic [1:0]                  format_lane;
+   logic [FORMAT_WIDTH-1:0]     format_code;
+   logic [63:0]                 previous_word;
+@@ -206,6 +207,7 @@
+       format_last <= 1'b0;
+       format_lane <= '0;
+       format_code <= '0;
++      clear_last <= 1'b0;
+     end else begin
+       format_valid <= read_valid;
+       format_output <= read_output;
+@@ -214,7 +216,9 @@
+         format_tagged <= 1'b0;
+         format_last <= 1'b0;
+         format_lane <= frame_lane;
++        clear_last <= 1'b1;
+       end else if (read_valid) begin
++        clear_last <= 1'b0;
+         if (start) begin
+           active <= 1'b1;
+           frame_count <= WORD_INDEX_WIDTH'(1);
+@@ -235,7 +239,7 @@
+           end
+         end else begin
+           format_tagged <= 1'b0;
+-          format_last <= 1'b0;
++          format_last <= clear_last;
+           format_lane <= frame_lane;
+         end
+       end
diff --git a/tb/runs.txt b/tb/runs.txt
index 15f2cdd..758d18d 100644
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -1,6 +1,6 @@
 +test=workload_a +cases=rate_a_workload
 +test=throughput_b +cases=corrupted_header
-+test=rate_switch +cases=rate_switch
++test=rate_switch +cases=rate_switch +watchdog_us=300
 +test=resets_a +cases=phase_beyond_100
 +test=resets_b +cases=format_change
 +test=sequence +cases=lane1_start,lane2_start,lane3_start,kept_expiry
diff --git a/tb/sacile_fid_tb.sv b/tb/sacile_fid_tb.sv
index 136d61c..db68463 100644
--- a/tb/sacile_fid_tb.sv
+++ b/tb/sacile_fid_tb.sv
@@ -291,6 +291,22 @@ module sacile_fid_tb;
   int   active_window = -1;
   int   current_lane = 0;
 
+  // word that ends a superframe cut by a rate change, and its lane when it
+  // is the superframe's first word
+  int   cut_word = -1;
+  int   cut_lane = -1;
+
+  // output words and changes seen around an aimed rate change
+  bit      edge_watch = 1'b0;
+  bit      watch_to_b = 1'b0;
+  realtime old_last_change = -1.0;
+  realtime new_first_change = -1.0;
+  int      edge_word = -1;
+  int      last_before = -1;
+  int      watch_word = -1;
+  logic [7:0] watch_user = '0;
+  logic    watch_last = 1'b0;
+
   // acquisition
   bit   acquisition_pending = 1'b0;
   int   acquisition_start = 0;
@@ -313,6 +329,8 @@ module sacile_fid_tb;
     next_window = 0;
     active_window = -1;
     current_lane = 0;
+    cut_word = -1;
+    cut_lane = -1;
     acquisition_pending = 1'b0;
   endfunction
 
@@ -330,18 +348,48 @@ module sacile_fid_tb;
     end
   endfunction
 
-  // a rate change clears the tag queue, so words written before it that
-  // leave after it are untagged
-  function automatic void cut_windows(input int change_word);
+  // A rate change clears the tag queue, so superframes written before it
+  // leave untagged from the clearing edge on. The word on that edge, or the
+  // last one before it when none leaves on it, decides the cut. Inside a
+  // tagged superframe and short of its last word, the superframe ends with
+  // tlast and tuser 0 on the first word at or after the edge. Both arguments
+  // count output words since the last core reset.
+  function automatic void clear_tags(input int first_after, input bit word_on_edge, input int written);
+    int reference;
+    int kept;
+    reference = word_on_edge ? first_after : first_after - 1;
+    kept = -1;
+    cut_word = -1;
+    cut_lane = -1;
+
+    // find the superframe that the reference word belongs to
+    for (int i = 0; i < window_count; i++) begin
+      if (window_start[i] < written && window_start[i] < window_cut[i] && reference >= window_start[i]
+          && reference < window_cut[i] && reference < window_start[i] + FRAME_WORDS) begin
+        if (reference == window_start[i] + FRAME_WORDS - 1) begin
+          if (word_on_edge) kept = i;
+        end else begin
+          cut_word = first_after;
+          if (reference == window_start[i]) cut_lane = window_lane[i];
+        end
+      end
+    end
+
+    // untag the rest of every superframe written before the change
     for (int i = 0; i < window_count; i++) begin
-      if (window_start[i] < change_word && window_cut[i] > change_word - DELAY_WORDS) begin
-        window_cut[i] = change_word - DELAY_WORDS;
+      if (window_start[i] < written && window_cut[i] > first_after) begin
+        window_cut[i] = i == kept ? first_after + 1 : first_after;
       end
     end
   endfunction
 
+  // The core clock is stopped between the old clock's last edge and the new
+  // clock's first, so an aimed change pauses the cycle count there.
+  bit core_paused = 1'b0;
+
   // sample inputs on the selected rate clock
   task automatic take_input();
+    if (core_paused) return;
     cycle++;
     if (counting && rst_n && s_axis_tvalid === 1'b1) begin
       if (in_count == MAX_WORDS) fail("run longer than the bench's word table");
@@ -402,9 +450,14 @@ module sacile_fid_tb;
       end
       next_window++;
     end
+    if (o == cut_word && cut_lane >= 0) current_lane = cut_lane;
     in_frame = active_window >= 0 && o < window_start[active_window] + FRAME_WORDS && o < window_cut[active_window];
     expected_user = in_frame ? {1'b1, 7'(window_format[active_window])} : 8'h00;
     expected_last = in_frame && o == window_start[active_window] + FRAME_WORDS - 1;
+    if (o == cut_word) begin
+      expected_user = 8'h00;
+      expected_last = 1'b1;
+    end
     for (int lane = 0; lane < 4; lane++) begin
       int symbol;
       logic [63:0] word;
@@ -436,9 +489,19 @@ module sacile_fid_tb;
                o, elapsed, ACQUISITION_WORDS);
     end
 
+    // record the words on either side of the clearing edge
+    if (edge_watch) begin
+      if (new_first_change >= 0 && (rate_b ? rise_b : rise_a) == new_first_change) edge_word = o;
+      else if (new_first_change < 0) last_before = o;
+      if (o == watch_word) begin
+        watch_user = m_axis_tuser;
+        watch_last = m_axis_tlast;
+      end
+    end
+
     // whole superframes for the throughput figure
     if (in_frame) locked_words++;
-    if (m_axis_tlast) begin
+    if (in_frame && m_axis_tlast) begin
       tagged_frames_out++;
       if (last_count == 0) first_last_cycle = cycle;
       final_last_cycle = cycle;
@@ -452,7 +515,7 @@ module sacile_fid_tb;
   bit data_unchecked = 1'b0;
 
   task automatic watch_output();
-    if (!checks_on || data_unchecked) return;
+    if (!checks_on || data_unchecked || core_paused) return;
     if (m_axis_tvalid === 1'b1) check_output();
     else if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid unknown after reset");
   endtask
@@ -526,6 +589,7 @@ module sacile_fid_tb;
 
   bit register_busy = 1'b0;
   realtime register_release = 0;
+  realtime request_time = 0;
 
   // the port's reset synchronizer delays the first access after a register reset
   always @(posedge reg_rst_n) register_release = $realtime;
@@ -549,6 +613,7 @@ module sacile_fid_tb;
     reg_addr = address;
     reg_wdata = data;
     reg_req = 1'b1;
+    request_time = $realtime;
 
     // wait for the acknowledge
     waited = 0;
@@ -775,12 +840,12 @@ module sacile_fid_tb;
     int change_word;
     $display("[tb] rate change to %s at valid word %0d", to_b ? "B" : "A", in_count);
     idle(24);
-    change_word = in_count;
+    change_word = in_count - input_base;
     switching = 1'b1;
     register_write(ADDR_RATE, {31'b0, to_b});
     #200;
     rate_b = to_b;
-    cut_windows(change_word);
+    clear_tags(change_word - DELAY_WORDS, 1'b0, change_word);
     acquisition_start = in_count;
     acquisition_pending = 1'b1;
     idle(24);
@@ -1078,6 +1143,262 @@ module sacile_fid_tb;
     join
   endtask
 
+  // rate changes aimed at a superframe
+
+  localparam int HOLD_WORDS = 2;
+  localparam int CUT_SCENARIOS = 16;
+  localparam real EDGE_TOLERANCE = 0.0005;
+
+  // old clock's last edge and the clearing edge after a RATE request, for a
+  // change to A (0) and to B (1)
+  real last_old_delay [2] = '{-1.0, -1.0};
+  real clear_delay [2] = '{-1.0, -1.0};
+
+  // the first change on an edge of the new clock is the clearing edge
+  always @(m_axis_tdata or m_axis_tvalid or m_axis_tlast or m_axis_tuser) begin
+    if (edge_watch && new_first_change < 0) begin
+      if ($realtime == (watch_to_b ? rise_b : rise_a)) new_first_change = $realtime;
+      else if ($realtime == (watch_to_b ? rise_a : rise_b)) old_last_change = $realtime;
+    end
+  end
+
+  function automatic void start_edge_watch(input bit to_b);
+    watch_to_b = to_b;
+    old_last_change = -1.0;
+    new_first_change = -1.0;
+    edge_word = -1;
+    last_before = -1;
+    watch_word = -1;
+    edge_watch = 1'b1;
+  endfunction
+
+  // Raise every RATE request of the test at one phase of the register clock,
+  // which also fixes its phase against both rate clocks, so that each
+  // hand-over takes the same time to the picosecond.
+  task automatic align_request();
+    do @(negedge reg_clk); while (reg_edges % 4 != 0);
+  endtask
+
+  // Measure the old clock's last edge and the clearing edge once each way.
+  // Random words on every edge make each core clock edge show at the output.
+  // Words offered while the core clock is stopped are lost, so a core reset
+  // follows.
+  task automatic measure_clearing_edges();
+    stream_abort = 1'b0;
+    segment_words = 0;
+    data_unchecked = 1'b1;
+    fork
+      stream_random();
+      begin
+        for (int direction = 1; direction >= 0; direction--) begin
+          wait_words(segment_words + DELAY_WORDS + 64);
+          align_request();
+          switching = 1'b1;
+          start_edge_watch(1'(direction));
+          register_write(ADDR_RATE, 32'(direction));
+          #200;
+          rate_b = 1'(direction);
+          wait_words(segment_words + 64);
+          edge_watch = 1'b0;
+          switching = 1'b0;
+          if (old_last_change < 0 || new_first_change < 0) begin
+            fail($sformatf("no output change on the %s clock's edges through a change under traffic",
+                           old_last_change < 0 ? "old" : "new"));
+          end
+          last_old_delay[direction] = old_last_change - request_time;
+          clear_delay[direction] = new_first_change - request_time;
+          $display("[tb] change to %s: old clock's last edge %0.3f ns, clearing edge %0.3f ns after the RATE request",
+                   direction ? "B" : "A", last_old_delay[direction], clear_delay[direction]);
+        end
+        core_reset_alone(1'b0);
+        data_unchecked = 1'b0;
+      end
+    join
+  endtask
+
+  // drive the case's next valid word, passing over its idle lines
+  function automatic void drive_next_word();
+    while (play_line < case_lines && case_stream[play_line][64] !== 1'b1) play_line++;
+    if (play_line >= case_lines) fail($sformatf("case %s ended inside an aimed rate change", case_name));
+    s_axis_tvalid = 1'b1;
+    s_axis_tdata = case_stream[play_line][63:0];
+    segment_words++;
+    play_line++;
+  endfunction
+
+  // Change the rate so that output word target leaves on the clearing edge,
+  // or, with on_edge 0, on the old clock's last edge with none on the
+  // clearing edge. A word leaves a fixed number of core cycles after the
+  // input word that releases it, so the case is played up to two words short
+  // of that word and held while RATE is requested. The request fixes both
+  // edges, and the remaining words then go on the old clock's last edges.
+  // With long_gap the words after target wait for the new clock.
+  task automatic aimed_change(input bit to_b, input int target, input bit on_edge, input bit long_gap);
+    int      release_word;
+    int      edges;
+    int      first_valid;
+    int      last_valid;
+    int      after;
+    int      written;
+    real     period_old;
+    real     period_new;
+    realtime hold_start;
+    realtime last_old;
+    realtime clearing;
+    release_word = target + DELAY_WORDS + input_base;
+    period_old = to_b ? period_a : period_b;
+    period_new = to_b ? period_b : period_a;
+
+    // play up to the hold
+    forever begin
+      next_drive_edge();
+      if (in_count >= release_word - HOLD_WORDS || play_line >= case_lines) break;
+      s_axis_tvalid = case_stream[play_line][64];
+      s_axis_tdata = case_stream[play_line][63:0];
+      if (case_stream[play_line][64]) segment_words++;
+      play_line++;
+    end
+    s_axis_tvalid = 1'b0;
+    if (latency < 1) fail("no output word before an aimed change, so no latency to aim with");
+    if (in_count != release_word - HOLD_WORDS) fail($sformatf("case %s ended %0d words short of an aimed change", case_name, release_word - in_count));
+    hold_start = $realtime;
+    switching = 1'b1;
+    start_edge_watch(to_b);
+
+    fork
+      begin
+        align_request();
+        register_write(ADDR_RATE, {31'b0, to_b});
+      end
+      begin
+        // hold until the request rises
+        do begin
+          next_drive_edge();
+          s_axis_tvalid = 1'b0;
+        end while (request_time <= hold_start);
+        last_old = request_time + last_old_delay[to_b];
+        clearing = request_time + clear_delay[to_b];
+
+        // old clock edges from the coming one to its last
+        edges = 0;
+        while ($realtime + period_old * (edges + 0.5) < last_old + EDGE_TOLERANCE) edges++;
+        if (edges == 0 || $realtime + period_old * (edges - 0.5) < last_old - EDGE_TOLERANCE) begin
+          fail($sformatf("measured last edge %0.3f ns is not an edge of the old clock", last_old));
+        end
+
+        // the word that releases target goes latency edges ahead of the one it leaves on
+        last_valid = edges + (on_edge ? 1 : 0) - int'(latency);
+        first_valid = last_valid - HOLD_WORDS;
+        if (first_valid < 1) fail($sformatf("only %0d old clock edges between the RATE request and the hand-over", edges));
+        after = on_edge ? edges - last_valid : long_gap ? 0 : edges - last_valid - 1;
+        written = release_word + 1 + after - input_base;
+        clear_tags(on_edge ? target : target + 1, on_edge, written);
+        watch_word = on_edge ? target : target + 1;
+
+        // drop the superframes of the case that are never played
+        while (window_count > next_window && window_start[window_count - 1] >= written) window_count--;
+
+        for (int position = 1; position <= edges; position++) begin
+          if (position > 1) next_drive_edge();
+          if (position >= first_valid && position <= last_valid) drive_next_word();
+          else if (position > last_valid && (on_edge || !long_gap && position > last_valid + 1)) drive_next_word();
+          else s_axis_tvalid = 1'b0;
+        end
+
+        // count no edges while the core clock is stopped
+        next_drive_edge();
+        s_axis_tvalid = 1'b0;
+        #(period_old / 4.0);
+        core_paused = 1'b1;
+        #(clearing - period_new / 4.0 - $realtime);
+        rate_b = to_b;
+        core_paused = 1'b0;
+      end
+    join
+    idle(24);
+    edge_watch = 1'b0;
+    switching = 1'b0;
+
+    // the change must have hit its target
+    if (new_first_change < 0 || (new_first_change - clearing > EDGE_TOLERANCE) || (clearing - new_first_change > EDGE_TOLERANCE)) begin
+      fail($sformatf("clearing edge at %0.3f ns, aimed at %0.3f ns", new_first_change, clearing));
+    end
+    if ((old_last_change - last_old > EDGE_TOLERANCE) || (last_old - old_last_change > EDGE_TOLERANCE)) begin
+      fail($sformatf("old clock's last output change at %0.3f ns, aimed at %0.3f ns", old_last_change, last_old));
+    end
+    if (on_edge && edge_word != target) begin
+      fail($sformatf("aimed output word %0d on the clearing edge, but word %0d left on it and word %0d before it",
+                     target, edge_word, last_before));
+    end
+    if (!on_edge && (last_before != target || edge_word >= 0)) begin
+      fail($sformatf("aimed output word %0d before the clearing edge, but word %0d left on it and word %0d before it",
+                     target, edge_word, last_before));
+    end
+  endtask
+
+  function automatic string place_name(input int place);
+    case (place)
+      0: return "the word before the superframe";
+      1: return "its first word";
+      2: return "its middle word";
+      default: return "its last word";
+    endcase
+  endfunction
+
+  // RATE writes timed so that the clearing edge falls before, on the first,
+  // the middle and the last word of the first tagged superframe, each with
+  // and without a word leaving on it, both ways. The rate_switch run goes on
+  // with these, test=rate_cut runs them alone and +scenario=N runs one.
+  task automatic run_rate_cut();
+    int only;
+    int frame;
+    int target;
+    int offsets [4] = '{-1, 0, FRAME_WORDS / 2 - 1, FRAME_WORDS - 1};
+    bit to_b;
+    bit on_edge;
+    only = -1;
+    void'($value$plusargs("scenario=%d", only));
+    need_cases(1);
+    load_case(cases[0]);
+    load_patterns(1'b1);
+    enable_block();
+    counting = 1'b1;
+    idle(8);
+    measure_clearing_edges();
+
+    for (int scenario = 0; scenario < CUT_SCENARIOS; scenario++) begin
+      if (only >= 0 && scenario != only) continue;
+      to_b = scenario % 2 == 0;
+      on_edge = (scenario / 2) % 2 == 0;
+      if (rate_b == to_b) change_rate(!to_b);
+
+      // the case's first tagged superframe is the target
+      frame = window_count;
+      start_segment();
+      if (window_count == frame) fail($sformatf("case %s tags no superframe", case_name));
+      target = window_start[frame] + offsets[scenario / 4];
+      if (on_edge) begin
+        $display("[tb] scenario %0d: %s, %s on the clearing edge (output word %0d)", scenario,
+                 to_b ? "A to B" : "B to A", place_name(scenario / 4), target);
+      end else begin
+        $display("[tb] scenario %0d: %s, %s last before the clearing edge (output word %0d)", scenario,
+                 to_b ? "A to B" : "B to A", place_name(scenario / 4), target);
+      end
+      aimed_change(to_b, target, on_edge, !to_b);
+      $display("[tb] scenario %0d: clearing edge %0.3f ns after the request; superframe words counted from 1 around it: %0d before, %s on it",
+               scenario, clear_delay[to_b], last_before - window_start[frame] + 1,
+               edge_word < 0 ? "none" : $sformatf("%0d", edge_word - window_start[frame] + 1));
+      $display("[tb] scenario %0d: first word at or after the clearing edge: output word %0d, tuser %02x, tlast %0d",
+               scenario, watch_word, watch_user, watch_last);
+    end
+
+    // let the last words of the old stream leave
+    start_segment();
+    play(DELAY_WORDS + 64);
+    idle(32);
+    expect_register(ADDR_RATE, {31'b0, rate_b}, "RATE after the aimed changes");
+  endtask
+
   // one case after another, each after a core reset, cut short after some tagged superframes
   task automatic run_sequence();
     int frames;
@@ -1414,7 +1735,10 @@ module sacile_fid_tb;
     case (test_name)
       "workload_a": run_workload(1'b0);
       "throughput_b": run_workload(1'b1);
-      "rate_switch": run_rate_switch();
+      "rate_switch": begin
+        run_rate_switch();
+        run_rate_cut();
+      end
       "resets_a": run_resets(1'b0);
       "resets_b": run_resets(1'b1);
       "sequence": run_sequence();
@@ -1422,6 +1746,7 @@ module sacile_fid_tb;
       "both_resets": run_both_resets();
       "exact": run_exact();
       "cut_read": run_cut_read();
+      "rate_cut": run_rate_cut();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
diff --git a/tests/switch/switch_tb.sv b/tests/switch/switch_tb.sv
index a758138..8187969 100644
--- a/tests/switch/switch_tb.sv
+++ b/tests/switch/switch_tb.sv
@@ -609,12 +609,25 @@ module switch_tb;
     if (pulse_watch && rst_n === 1'b1 && m_axis_tvalid === 1'b1) check_output();
   end
 
+  // lane of a superframe that the case tags and that starts at output word j, or -1
+  function automatic int tagged_start_lane(input int j);
+    int frame;
+    if (taken_case[j] < 0) return -1;
+    for (int l = 0; l < 4; l++) begin
+      frame = find_frame(taken_case[j], taken_word[j], l);
+      if (frame >= 0 && frames[frame][14:8] != 0) return l;
+    end
+    return -1;
+  endfunction
+
   function automatic void check_output();
     int  j;
     int  gap;
     int  found;
     int  frame;
     bit  locked;
+    bit  in_window;
+    bit  ends_cut;
     j = words_out;
     words_out++;
     if (j + OUTPUT_DELAY >= words_taken || j + OUTPUT_DELAY + 1 >= MAX_WORDS) begin
@@ -634,10 +647,23 @@ module switch_tb;
 
     locked = m_axis_tuser[7] === 1'b1;
 
-    // The tag queue is cleared within two core cycles of a switch, so a word
-    // taken before it may leave locked only in the new clock's first two cycles.
-    if (locked && taken_epoch[j] != handovers) begin
-      if (taken_epoch[j] == handovers - 1 && core_cycles - handover_cycle < CLEAR_CYCLES) begin
+    // The clearing edge comes within the new clock's first two cycles. A tagged
+    // superframe that the word on it continues or starts ends there with tlast
+    // and tuser 0, unless the word is the superframe's last, which leaves tagged.
+    in_window = handover_cycle >= 0 && core_cycles - handover_cycle < CLEAR_CYCLES;
+    ends_cut = 1'b0;
+    if (in_window && m_axis_tlast === 1'b1 && m_axis_tuser === 8'h00) begin
+      if (in_frame && frame_count + 1 < SUPERFRAME_WORDS) ends_cut = 1'b1;
+      if (!in_frame && tagged_start_lane(j) >= 0) begin
+        ends_cut = 1'b1;
+        lane = tagged_start_lane(j);
+        frame_count = 0;
+      end
+    end
+
+    // words taken before a switch leave unlocked once the clearing edge has passed
+    if (locked && taken_epoch[j] != handovers && !ends_cut) begin
+      if (in_window) begin
         early_locked++;
         $display("[switch] output word %0d, taken before the switch, leaves locked in its cycle %0d", j,
                  core_cycles - handover_cycle);
@@ -651,7 +677,13 @@ module switch_tb;
       end
     end
 
-    if (locked) begin
+    if (ends_cut) begin
+      total_cuts++;
+      if (segment >= 0) cuts[segment]++;
+      $display("[switch] tagged superframe cut after %0d words: output word %0d in cycle %0d of the new clock has tlast, tuser 00",
+               frame_count, j, core_cycles - handover_cycle);
+      in_frame = 1'b0;
+    end else if (locked) begin
       if (!in_frame) begin
         // start of a tagged superframe: find its lane from the data
         found = -1;
@@ -701,16 +733,11 @@ module switch_tb;
       end
     end else begin
       if (in_frame) begin
-        // a tagged superframe ends early only at a switch
+        // a tagged superframe ends early only with tlast and tuser 0 at a switch
         total_cuts++;
         if (segment >= 0) cuts[segment]++;
-        if (handover_cycle < 0 || core_cycles - handover_cycle > CLEAR_CYCLES) begin
-          report(bad_cuts, $sformatf("tagged superframe cut after %0d words at output word %0d, %0d cycles after the last switch",
-                                     frame_count, j, core_cycles - handover_cycle));
-        end else begin
-          $display("[switch] tagged superframe cut after %0d words, in cycle %0d of the new clock", frame_count,
-                   core_cycles - handover_cycle);
-        end
+        report(bad_cuts, $sformatf("tagged superframe ends early after %0d words at output word %0d (tuser %02x, tlast %b), %0d cycles after the last switch",
+                                   frame_count, j, m_axis_tuser, m_axis_tlast, core_cycles - handover_cycle));
         in_frame = 1'b0;
       end
       if (m_axis_tuser !== 8'h00 || m_axis_tlast !== 1'b0) begin
@@ -1053,10 +1080,12 @@ module switch_tb;
     check(user_errors == 0 && frame_errors == 0 && start_errors == 0,
           $sformatf("tagged superframes start on a case superframe with its format, 1,792 words and tlast (%0d, %0d, %0d errors)",
                     start_errors, frame_errors, user_errors));
-    check(bad_cuts == 0, $sformatf("a tagged superframe ends early only within %0d cycles of a switch (%0d did not)",
-                                   CLEAR_CYCLES, bad_cuts));
+    check(bad_cuts == 0,
+          $sformatf("a tagged superframe ends early only with tlast and tuser 00 in the first %0d cycles of a switch (%0d did not)",
+                    CLEAR_CYCLES,
+                    bad_cuts));
     check(total_stale == 0,
-          $sformatf("no word taken before a switch leaves locked after the clear (%0d did; %0d in the first %0d cycles)",
+          $sformatf("no word taken before a switch leaves locked after the clearing edge (%0d did; %0d in the first %0d cycles)",
                     total_stale, early_locked, CLEAR_CYCLES));
     check(idle_in_switch == 0 && late_swaps == 0,
           $sformatf("s_axis_tvalid high on every core clock edge through each switch under traffic (%0d were not, %0d late)",
