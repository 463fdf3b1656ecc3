diff -ruN a/tb/ecrins_spl_tb.sv b/tb/ecrins_spl_tb.sv
--- a/tb/ecrins_spl_tb.sv	2026-12-21 17:17:45.727486657 +0000
+++ b/tb/ecrins_spl_tb.sv	2026-12-21 17:17:45.731346230 +0000
@@ -681,6 +681,178 @@
   // Include the runs
   `include "bench_runs.svh"
 
+  // Link drops against host beats, and the outcomes of one drop
+  localparam int DROP_TAKEN     = 0;
+  localparam int DROP_DISCARDED = 1;
+  localparam int DROP_STEERED   = 2;
+
+  // Send a frame and hold the stream after the beat that starts one word, so that this beat travels alone
+  task automatic send_held(int lane, int length, int word, int gap);
+    int waited;
+    void'(host_frame(lane, PROTO_SSP, 16 * lane, length, 0));
+    waited = 0;
+    while (!(u_host_transmit.current[lane] != null && u_host_transmit.beat_index[lane] == 2 * word)
+           && waited < 100) begin
+      cycles(1);
+      #0.1;
+      waited++;
+    end
+    u_host_transmit.valid_percent = 0;
+    while (u_host_transmit.current[lane] != null && u_host_transmit.beat_index[lane] == 2 * word && waited < 200) begin
+      cycles(1);
+      #0.1;
+      waited++;
+    end
+    cycles(gap);
+    u_host_transmit.valid_percent = 100;
+  endtask
+
+  // Take the only live link down by clearing its enable near one word-start beat of a frame, then bring it back.
+  // The link falls a fixed number of cycles after the acknowledge of the enable clear, so shifting the write
+  // against the frame moves the fall across the beat one cycle at a time. The offset is the acknowledge edge
+  // less the beat's handshake edge, in core_clk cycles.
+  task automatic drop_case(int lane, int length, int word, int shift, string point, inout int discards,
+                           inout int drops, output int offset, output int outcome);
+    bit [31:0] value;
+    longint written;
+    int discard_rise;
+    int drop_rise;
+    int spent;
+    int waited;
+    string where;
+    clear_timing(lane);
+    u_host_transmit.timing[lane] = 1;
+    spent = u_host_transmit.words_spent[lane];
+    lane_lost(lane);
+
+    // Start the write and the frame from one edge, delaying one of them. The stream is held after the beat, so
+    // that the buffers can go idle right behind it.
+    @(posedge core_clk);
+    #0.1;
+    fork
+      begin
+        if (shift > 0) begin
+          cycles(shift);
+          #0.1;
+        end
+        reg_write(lane_reg(lane, LANE_CTRL), 32'h0);
+        written = u_register.ack_edge;
+      end
+      begin
+        if (shift < 0) begin
+          cycles(-shift);
+          #0.1;
+        end
+        send_held(lane, length, word, 8);
+      end
+    join
+    waited = 0;
+    while ((u_host_transmit.queue[lane].size() > 0 || u_host_transmit.current[lane] != null) && waited < 200) begin
+      cycles(1);
+      waited++;
+    end
+    offset = (u_host_transmit.word_edges[lane].size() > word) ?
+             int'(written - u_host_transmit.word_edges[lane][word]) : 9999;
+    where = $sformatf("lane %0d, drop at the %s, offset %0d", lane, point, offset);
+    check(u_host_transmit.current[lane] == null && u_host_transmit.word_edges[lane].size() > word,
+          $sformatf("%s: the frame's beats were not all taken", where));
+
+    // Wait for the credit, then read the counters, which leaves time for a repeated pulse to show
+    spent = u_host_transmit.words_spent[lane] - spent;
+    waited = 0;
+    while (u_host_transmit.credit_words[lane] < 256 && waited < 200) begin
+      cycles(1);
+      waited++;
+    end
+    lane_read(lane, LANE_TX_DISCARD, value);
+    discard_rise = int'(value[15:0]) - discards;
+    discards = int'(value[15:0]);
+    lane_read(lane, LANE_STEER_DROP, value);
+    drop_rise = int'(value[15:0]) - drops;
+    drops = int'(value[15:0]);
+
+    // Check that the frame counts once, as a buffer discard or a steering drop, or not at all when the lane took it
+    check(discard_rise >= 0 && drop_rise >= 0 && discard_rise + drop_rise <= 1,
+          $sformatf("%s: TX_DISCARD rose by %0d and STEER_DROP by %0d for one frame", where, discard_rise, drop_rise));
+    outcome = (discard_rise > 0) ? DROP_DISCARDED : (drop_rise > 0) ? DROP_STEERED : DROP_TAKEN;
+
+    // Check that every word spent came back once
+    for (int l = 0; l < 4; l++) begin
+      check(u_host_transmit.credit_words[l] == 256,
+            $sformatf("%s: host holds %0d credit words of lane %0d after a frame that spent %0d, expected 256",
+                      where, u_host_transmit.credit_words[l], l, spent));
+      // Resynchronize the host after a miscount, so that each case reports only its own
+      u_host_transmit.credit_words[l] = 256;
+    end
+
+    // Bring the link back
+    reg_write(lane_reg(lane, LANE_CTRL), 32'h1);
+    cycles(6);
+    lane_back(lane);
+    u_host_transmit.timing[lane] = 0;
+    clear_timing(lane);
+  endtask
+
+  // Sweep the drop across one beat on the only live lane; the fall must be seen on both sides of the beat
+  task automatic drop_sweep(int lane, int length, int word, int first, int last, string point);
+    int discards;
+    int drops;
+    int offset;
+    int outcome;
+    int counts[3];
+    string pattern;
+    bit [31:0] value;
+    lane_read(lane, LANE_TX_DISCARD, value);
+    discards = int'(value[15:0]);
+    lane_read(lane, LANE_STEER_DROP, value);
+    drops = int'(value[15:0]);
+    counts = '{0, 0, 0};
+    pattern = "";
+    for (int shift = first; shift <= last; shift++) begin
+      drop_case(lane, length, word, shift, point, discards, drops, offset, outcome);
+      counts[outcome]++;
+      pattern = {pattern, $sformatf(" %0d%s", offset,
+                                    (outcome == DROP_DISCARDED) ? "D" : (outcome == DROP_STEERED) ? "S" : "T")};
+    end
+    note($sformatf("link_drop: lane %0d at the %s:%s", lane, point, pattern));
+    check(counts[DROP_DISCARDED] >= 2 && counts[DROP_STEERED] >= 2,
+          $sformatf("lane %0d: %0d buffer discards and %0d steering drops at the %s, too few to span the fall", lane,
+                    counts[DROP_DISCARDED], counts[DROP_STEERED], point));
+  endtask
+
+  // The last live link falls around a descriptor and around a payload beat, on each lane in turn
+  task automatic run_link_drop();
+    for (int l = 0; l < 4; l++)
+      `REMOTE(l, remote_opens = 0)
+    note("link_drop: offsets count core_clk cycles from a beat to the enable clear's acknowledge");
+    note("link_drop: D discarded by the transmit buffer, S dropped by the steering, T taken by the lane");
+    for (int l = 0; l < 4; l++) begin
+      note($sformatf("link_drop: lane %0d up, the other three down and empty", l));
+      lane_setup(l, SAS_EXPANDER, 0);
+      add_device(l, 16 * l, PROTO_SSP, 0);
+      lane_back(l);
+
+      // Shift the write from well ahead of the descriptor to a few cycles past the swept beat
+      drop_sweep(l, 2, 0, -10, 0, "descriptor");
+      drop_sweep(l, 6, 1, -8, 2, "payload beat");
+
+      // Leave the lane down for the next lane's turn
+      reg_write(lane_reg(l, LANE_CTRL), 32'h0);
+      lane_lost(l);
+      wait_link(4'(1 << l), 0, 400);
+    end
+
+    note("link_drop: every lane up, one clean frame each");
+    for (int l = 0; l < 4; l++) begin
+      reg_write(lane_reg(l, LANE_CTRL), 32'h1);
+      lane_back(l);
+    end
+    for (int l = 0; l < 4; l++)
+      void'(host_frame(l, PROTO_SSP, 16 * l, 20, 0));
+    wait_drain(4000, "frames after the link drops");
+    check_credit_home(4'hF);
+  endtask
+
   // Verdict
   task automatic finish_run();
     $display("bench: %0d frames to the host and %0d to the remote ends checked, %0d aborted, %0d lost as allowed",
@@ -726,11 +898,12 @@
   `RUN_BLOCK("quarter_rate", run_quarter_rate)
   `RUN_BLOCK("reg_race", run_reg_race)
   `RUN_BLOCK("spread", run_spread)
+  `RUN_BLOCK("link_drop", run_link_drop)
 
   initial begin
     wait (run_started);
     if (!(test_name inside {"workload", "sata_hold", "stp", "smp", "errors", "link_updown", "resets", "stall",
-                             "quarter_rate", "reg_race", "spread"})) begin
+                             "quarter_rate", "reg_race", "spread", "link_drop"})) begin
       fail($sformatf("unknown run %s", test_name));
       run_done = 1;
     end
