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
 
