--- a/rtl/top/spl_tx_buffer.sv
+++ b/rtl/top/spl_tx_buffer.sv
@@ -471,11 +471,13 @@
     end
   end
 
+  // Count a beat that arrives now as held, because the buffer region's enable reads this flag a cycle late
+  // and a beat taken now can raise the credit and discard pulses on the second edge after it.
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       empty <= 1'b1;
     end else begin
-      empty <= ~frame_open & ~discarding & (words_held == 9'd0) & (frames_held == 9'd0)
+      empty <= ~beat_valid & ~frame_open & ~discarding & (words_held == 9'd0) & (frames_held == 9'd0)
              & (credit_due == 9'd0) & ~credit_return & (discard_due == 9'd0) & ~discard_frame
              & ~txb_valid & (pending_count == 2'd0) & ~stage1_valid & ~stage2_valid & ~rewrite_pending;
     end
