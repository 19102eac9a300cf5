diff --git a/constraints/eco2.sdc b/constraints/eco2.sdc
new file mode 100644
index 0000000..ce52e56
--- /dev/null
+++ b/constraints/eco2.sdc
@@ -0,0 +1,50 @@
+# Sacile-FID constraints, ECO 2
+# Times in ps. Read after each mode's own file.
+
+# Rate register and the mux enables
+# RATE_REGISTER names the register that the layout maps the rate register onto: a spare
+# flop of the base's fabric in ECO 2's layout. The sign-off configurations set it in their
+# modes' variables and the flow in the environment; the synthesized RTL's name is the default.
+if {[info exists ::RATE_REGISTER]} {
+    set rate_register_name $::RATE_REGISTER
+} elseif {[info exists ::env(RATE_REGISTER)]} {
+    set rate_register_name $::env(RATE_REGISTER)
+} else {
+    set rate_register_name u_registers.core_rate*
+}
+set rate_register [get_cells $rate_register_name]
+set enable_a [get_cells u_clock_mux.enable_a*]
+set enable_b [get_cells u_clock_mux.enable_b*]
+
+# Mode
+# The mode's own file sets which clock reaches the core tree: clk_a or clk_b through the
+# join's case analysis, or scan_clk through the scan mux.
+set rate_clock_pin [get_pins [get_full_name $rate_register]/CLK]
+set core_clocks [lsort [lmap clock [get_property $rate_clock_pin clocks] {get_name $clock}]]
+if {$core_clocks ni {clk_a clk_b scan_clk}} {
+    error "eco2.sdc: the rate register is clocked by {$core_clocks}, not by one of clk_a, clk_b and scan_clk"
+}
+
+if {$core_clocks eq "scan_clk"} {
+    # Both enables in scan shift
+    # The rate register is a scan flop, and scan_en selects its scan input here, so what
+    # the enables put on its data input is never taken. The paths are false for hold and
+    # keep the mode file's crossing bound of one clk_a cycle for setup, which sign-off
+    # asks of every crossing.
+    set clk_a_period [get_property [get_clocks clk_a] period]
+    set_max_delay $clk_a_period -ignore_clock_latency -from [list $enable_a $enable_b] -to $rate_register
+    set_false_path -hold -from [list $enable_a $enable_b] -to $rate_register
+} else {
+    # Same-clock enable in rate A or B
+    # The enable is launched at the pin and the rate register is clocked through the tree,
+    # so the hold check fails by most of the insertion delay. It is false for hold. The clock
+    # gate latched the enable low before the edge that raises it, so that edge never reaches
+    # the core, and on the last edge, which arrives after the enable falls, the register's
+    # input is the same for either value of the enable. The switch simulation asserts both
+    # at every edge of each source. Setup keeps a bound of one core cycle. The other side's
+    # enable is a crossing, bounded in the mode's own file.
+    set same_enable [expr {$core_clocks eq "clk_a" ? $enable_a : $enable_b}]
+    set core_period [get_property [get_clocks $core_clocks] period]
+    set_max_delay $core_period -ignore_clock_latency -from $same_enable -to $rate_register
+    set_false_path -hold -from $same_enable -to $rate_register
+}
diff --git a/rtl/fid_clock_mux.sv b/rtl/fid_clock_mux.sv
index 46f6d63..531e6bd 100644
--- a/rtl/fid_clock_mux.sv
+++ b/rtl/fid_clock_mux.sv
@@ -7,7 +7,9 @@ module fid_clock_mux (
   input  logic scan_mode,
   input  logic rate_select,
   input  logic power_on_reset_n,
-  output logic core_clk
+  output logic core_clk,
+  output logic enable_a,
+  output logic enable_b
 );
 
   logic reset_a_n;
@@ -15,8 +17,6 @@ module fid_clock_mux (
   logic select_in_a;
   logic want_a;
   logic want_b;
-  logic enable_a;
-  logic enable_b;
   logic enable_b_seen_by_a;
   logic enable_a_seen_by_b;
   logic gated_a;
diff --git a/rtl/fid_registers.sv b/rtl/fid_registers.sv
index 00d5f20..34a6a98 100644
--- a/rtl/fid_registers.sv
+++ b/rtl/fid_registers.sv
@@ -11,7 +11,8 @@ module fid_registers
   input  logic [9:0]                 bus_address,
   input  logic [31:0]                bus_write_data,
   output logic [31:0]                bus_read_data,
-  input  logic                       rate_select,
+  input  logic                       mux_enable_a,
+  input  logic                       mux_enable_b,
   input  logic                       comb_lock,
   input  logic                       committed,
   input  logic [FORMAT_WIDTH-1:0]    committed_format,
@@ -69,7 +70,8 @@ module fid_registers
   logic [31:0] status;
   logic [31:0] pattern_word;
   logic [31:0] read_value;
-  logic        rate_synced;
+  logic        core_rate;
+  logic        core_rate_next;
   logic        rate_previous;
   logic [1:0]  rate_settle;
 
@@ -224,16 +226,18 @@ module fid_registers
     end
   end
 
-  // bring the rate select into the core clock
-  fid_sync u_rate_sync (
-    .clk      (clk),
-    .reset_n  (reset_n),
-    .data_in  (rate_select),
-    .data_out (rate_synced)
-  );
+  // Follow the clock mux for the core's own rate, 1 for B. The register moves only
+  // while one enable is high, so the old side's last edge leaves it as it was and
+  // the new side's first edge sets it. One enable is high on every core edge but
+  // that last one, so the register needs no reset.
+  assign core_rate_next = !mux_enable_a && (mux_enable_b || core_rate);
+
+  always_ff @(posedge clk) begin
+    core_rate <= core_rate_next;
+  end
 
-  // Let the synchronizer settle for three cycles after reset, so that a
-  // core reset alone under rate B raises no rate change.
+  // Hold off the rate change for three cycles after reset, so that a core reset
+  // alone under rate B raises none.
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       rate_settle <= '0;
@@ -243,8 +247,8 @@ module fid_registers
       if (rate_settle != 2'd3) begin
         rate_settle <= rate_settle + 2'd1;
       end
-      rate_previous <= rate_synced;
-      rate_change <= (rate_settle == 2'd3) && (rate_synced != rate_previous);
+      rate_previous <= core_rate;
+      rate_change <= (rate_settle == 2'd3) && (core_rate != rate_previous);
     end
   end
 
diff --git a/rtl/sacile_fid.sv b/rtl/sacile_fid.sv
index 3f2da08..cca4637 100644
--- a/rtl/sacile_fid.sv
+++ b/rtl/sacile_fid.sv
@@ -40,6 +40,8 @@ module sacile_fid
   logic reg_reset_n;
   logic reg_power_on_reset_n;
   logic rate_select;
+  logic enable_a;
+  logic enable_b;
 
   // chains are stitched after placement
   assign scan_out = '0;
@@ -55,7 +57,9 @@ module sacile_fid
     .scan_mode        (scan_mode),
     .rate_select      (rate_select),
     .power_on_reset_n (power_on_reset_n),
-    .core_clk         (core_clk)
+    .core_clk         (core_clk),
+    .enable_a         (enable_a),
+    .enable_b         (enable_b)
   );
 
   fid_clock_select u_reg_clock_select (
@@ -177,7 +181,8 @@ module sacile_fid
     .bus_address      (bus_address),
     .bus_write_data   (bus_write_data),
     .bus_read_data    (bus_read_data),
-    .rate_select      (rate_select),
+    .mux_enable_a     (enable_a),
+    .mux_enable_b     (enable_b),
     .comb_lock        (comb_lock),
     .committed        (committed),
     .committed_format (committed_format),
diff --git a/tb/sacile_fid_tb.sv b/tb/sacile_fid_tb.sv
index db68463..d335b7f 100644
--- a/tb/sacile_fid_tb.sv
+++ b/tb/sacile_fid_tb.sv
@@ -30,6 +30,9 @@ module sacile_fid_tb;
   localparam logic [9:0] ADDR_PATTERN = 10'h040;
   localparam logic [31:0] BLOCK_ID = 32'h5AC1_F1D0;
 
+  // A rate change clears on the new clock's edge 2, its first edge being edge 0.
+  localparam int CLEAR_EDGE = 2;
+
   // bench limits
   localparam int MAX_LINES = 1 << 16;
   localparam int MAX_WORDS = 1 << 17;
@@ -301,6 +304,7 @@ module sacile_fid_tb;
   bit      watch_to_b = 1'b0;
   realtime old_last_change = -1.0;
   realtime new_first_change = -1.0;
+  realtime clearing_change = -1.0;
   int      edge_word = -1;
   int      last_before = -1;
   int      watch_word = -1;
@@ -491,8 +495,12 @@ module sacile_fid_tb;
 
     // record the words on either side of the clearing edge
     if (edge_watch) begin
-      if (new_first_change >= 0 && (rate_b ? rise_b : rise_a) == new_first_change) edge_word = o;
-      else if (new_first_change < 0) last_before = o;
+      realtime rise;
+      realtime half;
+      rise = rate_b ? rise_b : rise_a;
+      half = (rate_b ? period_b : period_a) / 2.0;
+      if (clearing_change >= 0 && rise > clearing_change - half && rise < clearing_change + half) edge_word = o;
+      else if (clearing_change < 0 || rise < clearing_change) last_before = o;
       if (o == watch_word) begin
         watch_user = m_axis_tuser;
         watch_last = m_axis_tlast;
@@ -1145,7 +1153,9 @@ module sacile_fid_tb;
 
   // rate changes aimed at a superframe
 
-  localparam int HOLD_WORDS = 2;
+  // Words played up to an aimed target leave on the old clock's last two edges
+  // and on each edge of the new clock before the clearing edge.
+  localparam int HOLD_WORDS = 2 + CLEAR_EDGE;
   localparam int CUT_SCENARIOS = 16;
   localparam real EDGE_TOLERANCE = 0.0005;
 
@@ -1154,11 +1164,16 @@ module sacile_fid_tb;
   real last_old_delay [2] = '{-1.0, -1.0};
   real clear_delay [2] = '{-1.0, -1.0};
 
-  // the first change on an edge of the new clock is the clearing edge
+  // The first change on an edge of the new clock marks its first edge, and the
+  // clearing edge comes CLEAR_EDGE periods later.
   always @(m_axis_tdata or m_axis_tvalid or m_axis_tlast or m_axis_tuser) begin
     if (edge_watch && new_first_change < 0) begin
-      if ($realtime == (watch_to_b ? rise_b : rise_a)) new_first_change = $realtime;
-      else if ($realtime == (watch_to_b ? rise_a : rise_b)) old_last_change = $realtime;
+      if ($realtime == (watch_to_b ? rise_b : rise_a)) begin
+        new_first_change = $realtime;
+        clearing_change = $realtime + CLEAR_EDGE * (watch_to_b ? period_b : period_a);
+      end else if ($realtime == (watch_to_b ? rise_a : rise_b)) begin
+        old_last_change = $realtime;
+      end
     end
   end
 
@@ -1166,6 +1181,7 @@ module sacile_fid_tb;
     watch_to_b = to_b;
     old_last_change = -1.0;
     new_first_change = -1.0;
+    clearing_change = -1.0;
     edge_word = -1;
     last_before = -1;
     watch_word = -1;
@@ -1206,7 +1222,7 @@ module sacile_fid_tb;
                            old_last_change < 0 ? "old" : "new"));
           end
           last_old_delay[direction] = old_last_change - request_time;
-          clear_delay[direction] = new_first_change - request_time;
+          clear_delay[direction] = clearing_change - request_time;
           $display("[tb] change to %s: old clock's last edge %0.3f ns, clearing edge %0.3f ns after the RATE request",
                    direction ? "B" : "A", last_old_delay[direction], clear_delay[direction]);
         end
@@ -1287,7 +1303,7 @@ module sacile_fid_tb;
         end
 
         // the word that releases target goes latency edges ahead of the one it leaves on
-        last_valid = edges + (on_edge ? 1 : 0) - int'(latency);
+        last_valid = edges + (on_edge ? 1 : 0) + CLEAR_EDGE - int'(latency);
         first_valid = last_valid - HOLD_WORDS;
         if (first_valid < 1) fail($sformatf("only %0d old clock edges between the RATE request and the hand-over", edges));
         after = on_edge ? edges - last_valid : long_gap ? 0 : edges - last_valid - 1;
@@ -1310,7 +1326,7 @@ module sacile_fid_tb;
         s_axis_tvalid = 1'b0;
         #(period_old / 4.0);
         core_paused = 1'b1;
-        #(clearing - period_new / 4.0 - $realtime);
+        #(clearing - (CLEAR_EDGE + 0.25) * period_new - $realtime);
         rate_b = to_b;
         core_paused = 1'b0;
       end
@@ -1320,8 +1336,8 @@ module sacile_fid_tb;
     switching = 1'b0;
 
     // the change must have hit its target
-    if (new_first_change < 0 || (new_first_change - clearing > EDGE_TOLERANCE) || (clearing - new_first_change > EDGE_TOLERANCE)) begin
-      fail($sformatf("clearing edge at %0.3f ns, aimed at %0.3f ns", new_first_change, clearing));
+    if (clearing_change < 0 || (clearing_change - clearing > EDGE_TOLERANCE) || (clearing - clearing_change > EDGE_TOLERANCE)) begin
+      fail($sformatf("clearing edge at %0.3f ns, aimed at %0.3f ns", clearing_change, clearing));
     end
     if ((old_last_change - last_old > EDGE_TOLERANCE) || (last_old - old_last_change > EDGE_TOLERANCE)) begin
       fail($sformatf("old clock's last output change at %0.3f ns, aimed at %0.3f ns", old_last_change, last_old));
diff --git a/tests/switch/faults/clear_from_select.patch b/tests/switch/faults/clear_from_select.patch
new file mode 100644
index 0000000..ec0b23b
--- /dev/null
+++ b/tests/switch/faults/clear_from_select.patch
@@ -0,0 +1,54 @@
+deliberate test fault: the clear path of release 1.2, with the rate change from the core's own synchronizer of the select
+--- a/rtl/fid_registers.sv
++++ b/rtl/fid_registers.sv
+@@ -11,6 +11,7 @@
+   input  logic [9:0]                 bus_address,
+   input  logic [31:0]                bus_write_data,
+   output logic [31:0]                bus_read_data,
++  input  logic                       rate_select,
+   input  logic                       mux_enable_a,
+   input  logic                       mux_enable_b,
+   input  logic                       comb_lock,
+@@ -70,6 +71,7 @@
+   logic [31:0] status;
+   logic [31:0] pattern_word;
+   logic [31:0] read_value;
++  logic        rate_synced;
+   logic        core_rate;
+   logic        core_rate_next;
+   logic        rate_previous;
+@@ -236,6 +238,13 @@
+     core_rate <= core_rate_next;
+   end
+ 
++  fid_sync u_rate_sync (
++    .clk      (clk),
++    .reset_n  (reset_n),
++    .data_in  (rate_select),
++    .data_out (rate_synced)
++  );
++
+   // Hold off the rate change for three cycles after reset, so that a core reset
+   // alone under rate B raises none.
+   always_ff @(posedge clk) begin
+@@ -247,8 +256,8 @@
+       if (rate_settle != 2'd3) begin
+         rate_settle <= rate_settle + 2'd1;
+       end
+-      rate_previous <= core_rate;
+-      rate_change <= (rate_settle == 2'd3) && (core_rate != rate_previous);
++      rate_previous <= rate_synced;
++      rate_change <= (rate_settle == 2'd3) && (rate_synced != rate_previous);
+     end
+   end
+ 
+--- a/rtl/sacile_fid.sv
++++ b/rtl/sacile_fid.sv
+@@ -181,6 +181,7 @@
+     .bus_address      (bus_address),
+     .bus_write_data   (bus_write_data),
+     .bus_read_data    (bus_read_data),
++    .rate_select      (rate_select),
+     .mux_enable_a     (enable_a),
+     .mux_enable_b     (enable_b),
+     .comb_lock        (comb_lock),
diff --git a/tests/switch/faults/gate_a_early.patch b/tests/switch/faults/gate_a_early.patch
new file mode 100644
index 0000000..197248f
--- /dev/null
+++ b/tests/switch/faults/gate_a_early.patch
@@ -0,0 +1,12 @@
+deliberate test fault: the A clock gate takes enable_a's next value, so the edge that raises enable_a reaches the core
+--- a/rtl/fid_clock_mux.sv
++++ b/rtl/fid_clock_mux.sv
+@@ -86,7 +86,7 @@
+   // gate each source; the latch in the cell keeps every pulse whole
+   fid_clock_gate u_gate_a (
+     .clk       (clk_a),
+-    .enable    (enable_a),
++    .enable    (want_a && !enable_b_seen_by_a),
+     .scan_en   (1'b0),
+     .gated_clk (gated_a)
+   );
diff --git a/tests/switch/faults/rate_change_early.patch b/tests/switch/faults/rate_change_early.patch
index b80b2d8..8ca6182 100644
--- a/tests/switch/faults/rate_change_early.patch
+++ b/tests/switch/faults/rate_change_early.patch
@@ -1,14 +1,14 @@
-deliberate test fault: the rate change bypasses its synchronizer, so the clear comes on the old clock
+deliberate test fault: the rate change follows the rate register's input, so the clear comes one core cycle early
 --- a/rtl/fid_registers.sv
 +++ b/rtl/fid_registers.sv
-@@ -243,8 +243,8 @@
+@@ -247,8 +247,8 @@
        if (rate_settle != 2'd3) begin
          rate_settle <= rate_settle + 2'd1;
        end
--      rate_previous <= rate_synced;
--      rate_change <= (rate_settle == 2'd3) && (rate_synced != rate_previous);
-+      rate_previous <= rate_select;
-+      rate_change <= (rate_settle == 2'd3) && (rate_select != rate_previous);
+-      rate_previous <= core_rate;
+-      rate_change <= (rate_settle == 2'd3) && (core_rate != rate_previous);
++      rate_previous <= core_rate_next;
++      rate_change <= (rate_settle == 2'd3) && (core_rate_next != rate_previous);
      end
    end
  
diff --git a/tests/switch/faults/rate_change_late.patch b/tests/switch/faults/rate_change_late.patch
index 1db4ee6..223b112 100644
--- a/tests/switch/faults/rate_change_late.patch
+++ b/tests/switch/faults/rate_change_late.patch
@@ -1,15 +1,15 @@
 deliberate test fault: the rate change reaches the tag queue and the formatter two core cycles late
 --- a/rtl/fid_registers.sv
 +++ b/rtl/fid_registers.sv
-@@ -70,6 +70,7 @@
-   logic [31:0] pattern_word;
-   logic [31:0] read_value;
-   logic        rate_synced;
-+  logic [1:0]  rate_change_delay;
+@@ -73,6 +73,7 @@
+   logic        core_rate;
+   logic        core_rate_next;
    logic        rate_previous;
++  logic [1:0]  rate_change_delay;
    logic [1:0]  rate_settle;
  
-@@ -239,12 +240,14 @@
+   assign write = bus_access && bus_write;
+@@ -243,12 +244,14 @@
        rate_settle <= '0;
        rate_previous <= 1'b0;
        rate_change <= 1'b0;
@@ -18,9 +18,9 @@ deliberate test fault: the rate change reaches the tag queue and the formatter t
        if (rate_settle != 2'd3) begin
          rate_settle <= rate_settle + 2'd1;
        end
-       rate_previous <= rate_synced;
--      rate_change <= (rate_settle == 2'd3) && (rate_synced != rate_previous);
-+      rate_change_delay <= {rate_change_delay[0], (rate_settle == 2'd3) && (rate_synced != rate_previous)};
+       rate_previous <= core_rate;
+-      rate_change <= (rate_settle == 2'd3) && (core_rate != rate_previous);
++      rate_change_delay <= {rate_change_delay[0], (rate_settle == 2'd3) && (core_rate != rate_previous)};
 +      rate_change <= rate_change_delay[1];
      end
    end
diff --git a/tests/switch/faults/rate_hold_lost.patch b/tests/switch/faults/rate_hold_lost.patch
new file mode 100644
index 0000000..d0ac113
--- /dev/null
+++ b/tests/switch/faults/rate_hold_lost.patch
@@ -0,0 +1,12 @@
+deliberate test fault: the rate register copies enable_b, so the old side's last edge takes a different value if it sees enable_b fall
+--- a/rtl/fid_registers.sv
++++ b/rtl/fid_registers.sv
+@@ -230,7 +230,7 @@
+   // while one enable is high, so the old side's last edge leaves it as it was and
+   // the new side's first edge sets it. One enable is high on every core edge but
+   // that last one, so the register needs no reset.
+-  assign core_rate_next = !mux_enable_a && (mux_enable_b || core_rate);
++  assign core_rate_next = mux_enable_b;
+ 
+   always_ff @(posedge clk) begin
+     core_rate <= core_rate_next;
diff --git a/tests/switch/run.sh b/tests/switch/run.sh
index 470cedf..da346c1 100755
--- a/tests/switch/run.sh
+++ b/tests/switch/run.sh
@@ -23,7 +23,8 @@ delays=max
 period=1250
 seed=${SIM_SEED:-1}
 plan=full
-usage="usage: tests/switch/run.sh [--netlist FILE [--sdf FILE [--delays min|max]]] [--fault PATCH] [--clk-a-period PS] [--seed N] [--plan full|aimed|window]"
+rate_register='u_registers.core_rate$_DFF_P_'
+usage="usage: tests/switch/run.sh [--netlist FILE [--sdf FILE [--delays min|max]]] [--fault PATCH] [--clk-a-period PS] [--seed N] [--plan full|aimed|window] [--rate-register INSTANCE]"
 while [ $# -gt 0 ]; do
   case "$1" in
     --netlist) netlist=$(cd "$start" && realpath "$2"); shift 2 ;;
@@ -33,6 +34,7 @@ while [ $# -gt 0 ]; do
     --clk-a-period) period=$2; shift 2 ;;
     --seed) seed=$2; shift 2 ;;
     --plan) plan=$2; shift 2 ;;
+    --rate-register) rate_register=$2; shift 2 ;;
     *) echo "$usage"; exit 1 ;;
   esac
 done
@@ -70,6 +72,13 @@ if [ -n "$fault" ]; then
   echo "[switch] fault planted from $fault"
 fi
 
+# name the netlist's rate register
+# An ECO's layout can map it onto a spare flop of another name.
+printf '`define RATE_FLOP dut.\\%s \n' "$rate_register" > "$out/rate_register.svh"
+if [ -n "$netlist" ] && grep -q 'u_registers\.u_rate_sync\.first_stage' "$netlist"; then
+  echo '`define RATE_SYNC_KEPT' >> "$out/rate_register.svh"
+fi
+
 # write the file list
 {
   echo "$rtl/fid_pkg.sv"
@@ -79,6 +88,7 @@ fi
     done
   else
     echo "+define+GATE_LEVEL"
+    echo "+incdir+$out"
     echo "$netlist"
   fi
   echo "tb/models/fakeram_256x64.sv"
diff --git a/tests/switch/switch_tb.sv b/tests/switch/switch_tb.sv
index 10efe2b..f02ae9b 100644
--- a/tests/switch/switch_tb.sv
+++ b/tests/switch/switch_tb.sv
@@ -18,7 +18,7 @@ module switch_tb;
   localparam int ACK_TIMEOUT = 100;
   localparam int RANDOM_SWITCHES = 6;
   localparam int BUSY_CYCLES_AFTER = 64;
-  localparam int CLEAR_CYCLES = 2;
+  localparam int CLEAR_CYCLE = 2;
   localparam int AIM_LEAD_WORDS = 48;
   localparam int AIM_CANDIDATES = 40;
 
@@ -100,28 +100,36 @@ module switch_tb;
   wire core_clock = probe[1];
 
   // The clearing edge is the core clock edge that takes the registered rate
-  // change. The first stages of the three synchronizers of the select (the
-  // mux's clk_a and clk_b sides and the core's) show when the select reaches
-  // each of them and when each is clocked, which is all the aiming needs.
+  // change. The first stages of the mux's two synchronizers of the select show
+  // when the select reaches each side and when each is clocked, which is all the
+  // aiming needs. The core no longer reads the select, so the third pair only
+  // shows the core clock's delay at the rate register.
   wire       rate_change_seen;
   wire [2:0] sync_data;
   wire [2:0] sync_clock;
 
 `ifdef GATE_LEVEL
+`include "rate_register.svh"
   assign rate_change_seen = !dut.\u_registers.rate_change$_DFF_P_ .QN;
   assign sync_data[0] = dut.\u_clock_mux.u_sync_a.first_stage[1]$_DFF_PN0_ .D;
   assign sync_clock[0] = dut.\u_clock_mux.u_sync_a.first_stage[1]$_DFF_PN0_ .CLK;
   assign sync_data[1] = dut.\u_clock_mux.u_sync_b.first_stage[1]$_DFF_PN0_ .D;
   assign sync_clock[1] = dut.\u_clock_mux.u_sync_b.first_stage[1]$_DFF_PN0_ .CLK;
+`ifdef RATE_SYNC_KEPT
+  // A layout that keeps the release's core synchronizer still times the old window there
   assign sync_data[2] = dut.\u_registers.u_rate_sync.first_stage$_DFF_P_ .D;
   assign sync_clock[2] = dut.\u_registers.u_rate_sync.first_stage$_DFF_P_ .CLK;
+`else
+  assign sync_data[2] = sync_data[0];
+  assign sync_clock[2] = `RATE_FLOP .CLK;
+`endif
 `else
   assign rate_change_seen = dut.u_registers.rate_change;
   assign sync_data[0] = dut.u_clock_mux.rate_select;
   assign sync_clock[0] = dut.u_clock_mux.clk_a;
   assign sync_data[1] = dut.u_clock_mux.rate_select;
   assign sync_clock[1] = dut.u_clock_mux.clk_b;
-  assign sync_data[2] = dut.u_registers.rate_select;
+  assign sync_data[2] = sync_data[0];
   assign sync_clock[2] = dut.u_registers.clk;
 `endif
 
@@ -427,6 +435,63 @@ module switch_tb;
     end
   end
 
+  // The rate register's hold exception in rate_a and rate_b rests on two facts,
+  // checked at every edge of each source: an edge that raises its own side's
+  // enable makes no core clock edge, and across an edge that drops it and still
+  // makes one, the rate register, its data input and the other side's enable keep
+  // their values. Each is sampled at the source's falling edges, where the edge
+  // between them has settled.
+  wire [1:0] mux_enable;
+  wire       core_rate;
+  wire       core_rate_next;
+  wire [1:0] source_clock = {clk_b, clk_a};
+
+`ifdef GATE_LEVEL
+  assign mux_enable[0] = !dut.\u_clock_mux.enable_a$_DFF_PN0_ .QN;
+  assign mux_enable[1] = !dut.\u_clock_mux.enable_b$_DFF_PN0_ .QN;
+  assign core_rate = !`RATE_FLOP .QN;
+  assign core_rate_next = `RATE_FLOP .D;
+`else
+  assign mux_enable[0] = dut.u_clock_mux.enable_a;
+  assign mux_enable[1] = dut.u_clock_mux.enable_b;
+  assign core_rate = dut.u_registers.core_rate;
+  assign core_rate_next = dut.u_registers.core_rate_next;
+`endif
+
+  int enable_rises_checked = 0;
+  int enable_drops_checked = 0;
+  int hold_exception_errors = 0;
+
+  for (genvar n = 0; n < 2; n++) begin : g_hold_exception
+    logic [3:0] earlier = 4'bxxxx;
+
+    always @(negedge source_clock[n]) begin
+      logic [3:0] later;
+      bit         core_edge;
+      later = {mux_enable[1 - n], core_rate_next, core_rate, mux_enable[n]};
+      core_edge = n == 0 ? rise_a >= 0.0 && join_rise_a >= rise_a : rise_b >= 0.0 && join_rise_b >= rise_b;
+      if (pulse_watch && !$isunknown({earlier, later})) begin
+        if (!earlier[0] && later[0]) begin
+          enable_rises_checked++;
+          if (core_edge) begin
+            hold_exception_errors++;
+            $display("[switch] the clk_%s edge at %0.3f ns raised enable_%s and reached the core", n ? "b" : "a",
+                     n ? rise_b : rise_a, n ? "b" : "a");
+          end
+        end
+        if (earlier[0] && !later[0] && core_edge) begin
+          enable_drops_checked++;
+          if (later[3:1] != earlier[3:1]) begin
+            hold_exception_errors++;
+            $display("[switch] the clk_%s edge at %0.3f ns dropped enable_%s and moved the rate register's inputs (other enable, next, rate %b to %b)",
+                     n ? "b" : "a", n ? rise_b : rise_a, n ? "b" : "a", earlier[3:1], later[3:1]);
+          end
+        end
+      end
+      earlier = later;
+    end
+  end
+
   // core clock edges, the source of each and the hand-overs
   int      core_cycles = 0;
   realtime core_rise = -1.0;
@@ -725,15 +790,15 @@ module switch_tb;
     end
 
     // The flops take the rate change on this edge, so it is the clearing edge. It
-    // must come after the hand-over of the latest write, in the new clock's first
-    // two cycles.
+    // must be the new clock's third edge after the hand-over of the latest write,
+    // cycle CLEAR_CYCLE counted from the hand-over edge as 0.
     if (pulse_watch && rst_n === 1'b1 && rate_change_seen === 1'b1) begin
       clears++;
       clear_cycle = core_cycles;
       clear_write = rate_writes;
       clear_resolved = 1'b0;
       clear_new_cycle = handovers > write_handovers ? core_cycles - handover_cycle : -1;
-      if (clear_new_cycle < 0 || clear_new_cycle >= CLEAR_CYCLES) begin
+      if (clear_new_cycle != CLEAR_CYCLE) begin
         misplaced_clears++;
         if (misplaced_clears <= 5) begin
           $display("[switch] clearing edge at %0.3f ns, %s", $realtime,
@@ -1214,8 +1279,9 @@ module switch_tb;
   // Aim a rate change at the first tagged superframe of the running segment.
   // A word leaves four core edges after the word 1,869 behind it is taken. The
   // old clock gives two more edges after the one on which its mux side takes the
-  // select, and the clear comes three core edges after the one on which the core
-  // takes it, so the reg_clk edge of the request fixes the clearing edge. The
+  // select, the new clock's first edge follows, and the clear comes CLEAR_CYCLE
+  // core edges after that, so the reg_clk edge of the request fixes the clearing
+  // edge. The
   // stream is then held for a few cycles so that the release word is taken four
   // edges before that edge, or five with the edge after it left idle when no word
   // is to leave on the clearing edge. A request whose select would reach a first
@@ -1236,7 +1302,6 @@ module switch_tb;
     bit      found;
     int      old_side;
     int      side_edge;
-    int      core_edge;
     int      clear_offset;
     int      release_offset;
     realtime last_rise;
@@ -1244,13 +1309,12 @@ module switch_tb;
     realtime request_edge;
     realtime settle;
     realtime side_distance;
-    realtime core_distance;
     int      base_cycle;
     int      offset_in_frame;
 
     to_b = !rate_b;
     old_side = rate_b;
-    if (!select_measured[old_side][to_b] || !select_measured[2][to_b]) begin
+    if (!select_measured[old_side][to_b]) begin
       $display("[switch] no delay of the select measured for a change to %s yet", to_b ? "B" : "A");
       failed++;
       finish_run();
@@ -1327,10 +1391,8 @@ module switch_tb;
       settle = request_edge + 1.5 * (fall_reg - fall_reg_before);
       side_edge = sampling_edge(settle + select_delay[old_side][to_b], last_rise, period_old,
                                 sampling_delay[old_side][old_side], side_distance);
-      core_edge = sampling_edge(settle + select_delay[2][to_b], last_rise, period_old, sampling_delay[2][old_side],
-                                core_distance);
-      if (side_distance < aim_guard || core_distance < aim_guard || core_edge > side_edge + 2) continue;
-      clear_offset = core_edge + 3;
+      if (side_distance < aim_guard) continue;
+      clear_offset = side_edge + 3 + CLEAR_CYCLE;
       release_offset = clear_offset - (on_edge ? 4 : 5);
       if (release_offset < edges_to_release) continue;
       found = 1'b1;
@@ -1352,9 +1414,8 @@ module switch_tb;
     aim_place_found = -1;
     aim_seen_cycle = -1;
     aim_seen_word = -1;
-    $display("[switch] request at %0.3f ns: old side takes the select on its edge %0d (%0.3f ns clear), the core on edge %0d (%0.3f ns clear); clearing edge predicted at core cycle %0d, %0d idle cycles before",
-             request_edge, side_edge, side_distance, core_edge, core_distance, aim_clear_cycle,
-             release_offset - edges_to_release);
+    $display("[switch] request at %0.3f ns: old side takes the select on its edge %0d (%0.3f ns clear); clearing edge predicted at core cycle %0d, %0d idle cycles before",
+             request_edge, side_edge, side_distance, aim_clear_cycle, release_offset - edges_to_release);
 
     #(request_edge - period_reg / 4.0 - $realtime);
     aim_waiting = 1'b1;
@@ -1446,8 +1507,12 @@ module switch_tb;
                               sampling_delay[old_side][old_side], side_distance);
     core_edge = sampling_edge(launch + select_delay[2][to_b], old_edge - period_old, period_old,
                               sampling_delay[2][old_side], core_distance);
-    predicted = core_edge < side_edge ? -1 : core_edge - side_edge;
-    expected = predicted < 0 ? "on the old clock's last edge" : $sformatf("in cycle %0d of the new clock", predicted);
+    // The rate register puts the clearing edge in cycle 2 wherever the select falls; the
+    // release's synchronizer would have cleared where the two edges say.
+    predicted = 2;
+    expected = $sformatf("in cycle %0d of the new clock (the release's synchronizer: %s)", predicted,
+                         core_edge < side_edge ? "on the old clock's last edge"
+                                               : $sformatf("in cycle %0d", core_edge - side_edge));
     $display("[switch] window change %0d to %s: reg_clk edge at %0.4f ns launches the select, clk_%s edge at %0.4f ns, %0.4f ns after it (window %0.4f to %0.4f ns)",
              window_changes, to_b ? "B" : "A", launch, old_side ? "b" : "a", old_edge, offset, low, high);
     $display("[switch] the core takes the select on that clock's edge %0d (%0.4f ns clear), the mux's clk_%s side on edge %0d (%0.4f ns clear), so the clearing edge comes %s",
@@ -1746,8 +1811,11 @@ module switch_tb;
           $sformatf("tagged superframes start on a case superframe with its format, 1,792 words and tlast (%0d, %0d, %0d errors)",
                     start_errors, frame_errors, user_errors));
     check(clears == rate_writes && misplaced_clears == 0,
-          $sformatf("every RATE write gives one clearing edge, in the new clock's first %0d cycles (%0d writes, %0d clearing edges, %0d outside)",
-                    CLEAR_CYCLES, rate_writes, clears, misplaced_clears));
+          $sformatf("every RATE write gives one clearing edge, in cycle %0d of the new clock (%0d writes, %0d clearing edges, %0d elsewhere)",
+                    CLEAR_CYCLE, rate_writes, clears, misplaced_clears));
+    check(hold_exception_errors == 0 && enable_rises_checked > 0 && enable_drops_checked > 0,
+          $sformatf("no source edge that raises its own enable reaches the core, and the rate register's inputs hold across each that drops it (%0d rises, %0d drops, %0d did not)",
+                    enable_rises_checked, enable_drops_checked, hold_exception_errors));
     check(cut_errors == 0,
           $sformatf("the first word at or after each clearing edge has the cut rules' tlast and tuser (%0d did not)",
                     cut_errors));
@@ -1769,10 +1837,9 @@ module switch_tb;
     for (int p = 0; p < PLACES; p++) begin
       $display("[switch] clearing edges whose first word at or after them met %s: %0d", place_name[p], place_count[p]);
     end
-    $display("[switch] select delays from reg_clk (to A, to B): clk_a side %0.4f, %0.4f ns; clk_b side %0.4f, %0.4f ns; core %0.4f, %0.4f ns",
-             select_delay[0][0], select_delay[0][1], select_delay[1][0], select_delay[1][1], select_delay[2][0],
-             select_delay[2][1]);
-    $display("[switch] first-stage clock delays from the port: clk_a side %0.4f ns, clk_b side %0.4f ns, core %0.4f ns (A), %0.4f ns (B)",
+    $display("[switch] select delays from reg_clk (to A, to B): clk_a side %0.4f, %0.4f ns; clk_b side %0.4f, %0.4f ns",
+             select_delay[0][0], select_delay[0][1], select_delay[1][0], select_delay[1][1]);
+    $display("[switch] clock delays from the port: clk_a side %0.4f ns, clk_b side %0.4f ns, rate register %0.4f ns (A), %0.4f ns (B)",
              sampling_delay[0][0], sampling_delay[1][1], sampling_delay[2][0], sampling_delay[2][1]);
 
     // pulse summary
