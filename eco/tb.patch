--- a/tb/llr_ref_model.svh
+++ b/tb/llr_ref_model.svh
@@ -20,6 +20,8 @@
   localparam int INJECT_CONTROL = 3;
   localparam int INJECT_BAD_ACK = 4;
   localparam int INJECT_LOSE_CONTROL = 5;     // the trailer flit of the next control frame is lost
+  localparam int INJECT_LOSE_ACK = 6;         // the next trailer flit whose ACK would move acked is lost
+  localparam int INJECT_LOSE_NAK = 7;         // the next trailer flit that carries a NAK is lost
 
   localparam int KIND_CONTROL = 0;
   localparam int KIND_NEW = 1;
@@ -75,6 +77,7 @@
   int inject_mode [LINKS];
   int inject_seq [LINKS];
   int inject_skip [LINKS];
+  int lose_repeat [LINKS];                    // further trailers that INJECT_LOSE_ACK loses
   longint unsigned injected [LINKS];
   int rx_epoch [LINKS];
   int epoch [LINKS];
@@ -102,6 +105,9 @@
   longint last_replay_start [LINKS];
   longint last_nothing_outstanding [LINKS];
   longint liveness_from [LINKS];
+  longint timer_origin [LINKS];               // a timeout replay is due in cycle timer_origin + TIMEOUT
+  bit timer_exact [LINKS];
+  longint unsigned exact_replays [LINKS];
   bit rec_valid [LINKS][256];
   int rec_count [LINKS][256];
   logic [11:0] rec_tag [LINKS][256];
@@ -306,7 +312,10 @@
       inject_mode[link] = INJECT_NONE;
       inject_seq[link] = -1;
       inject_skip[link] = 0;
+      lose_repeat[link] = 0;
       injected[link] = 0;
+      timer_exact[link] = 0;
+      exact_replays[link] = 0;
       epoch[link] = 0;
       rx_epoch[link] = 0;
       link_off[link] = 0;
@@ -372,6 +381,7 @@
     last_replay_start[link] = cycle;
     last_nothing_outstanding[link] = cycle;
     liveness_from[link] = cycle;
+    timer_origin[link] = cycle;
     for (int seq = 0; seq < 256; seq++)
       rec_valid[link][seq] = 0;
     have_last_data[link] = 0;
@@ -626,6 +636,21 @@
           inject_mode[link] = INJECT_NONE;
           injected[link]++;
         end
+      end else if (frame_done_now[link] && inject_mode[link] == INJECT_LOSE_ACK) begin
+        if (trailer_ack(data) != ack_seen[route[link]]) begin
+          valid = 0;
+          if (lose_repeat[link] > 0)
+            lose_repeat[link]--;
+          else
+            inject_mode[link] = INJECT_NONE;
+          injected[link]++;
+        end
+      end else if (frame_done_now[link] && inject_mode[link] == INJECT_LOSE_NAK) begin
+        if (trailer_nak(data)) begin
+          valid = 0;
+          inject_mode[link] = INJECT_NONE;
+          injected[link]++;
+        end
       end else if (frame_done_now[link] && inject_mode[link] == INJECT_BAD_ACK) begin
         data = bad_ack_trailer(link);
         inject_mode[link] = INJECT_NONE;
@@ -829,6 +854,8 @@
       fail($sformatf("link %0d sent frame %0d after frame %0d with no gap", link, seq, last_data_seq[link]));
     if (distance == 0) begin
       frame_done_kind[link] = KIND_NEW;
+      if (seq == ack_seen[link])
+        timer_restart(link, tx_frame_start[link] + IDLE_TO_TIMEOUT_REPLAY);
       new_frame(link, frame, count, seq, tag, c);
     end else if (distance <= WINDOW) begin
       frame_done_kind[link] = KIND_REPLAY;
@@ -851,8 +878,10 @@
     end
     if (replay_start && !expect_seq_valid[link] && distance >= 1)
       timeout_replay(link, seq, c);
-    if (replay_start)
+    if (replay_start) begin
       last_replay_start[link] = tx_frame_start[link];
+      timer_restart(link, tx_frame_start[link] + REPLAY_TO_TIMEOUT_REPLAY);
+    end
     if (abort_pending[link] && !replay_start)
       fail($sformatf("link %0d aborted a frame without starting a replay", link));
     replay_active[link] = seq + 8'd1 != tx_next[link];
@@ -903,9 +932,21 @@
     end
   endfunction
 
+  // The restart that the bench learns last may have happened first, so the latest origin wins.
+  function automatic void timer_restart(input int link, input longint origin);
+    if (origin > timer_origin[link])
+      timer_origin[link] = origin;
+  endfunction
+
   function automatic void timeout_replay(input int link, input logic [7:0] seq, input longint c);
     logic [7:0] acked_before;
     timeouts_model[link]++;
+    if (timer_exact[link] && timeout_value[link] != 0) begin
+      exact_replays[link]++;
+      if (tx_frame_start[link] != timer_origin[link] + timeout_value[link])
+        fail($sformatf("link %0d timeout replay of frame %0d began in cycle %0d, due in cycle %0d with TIMEOUT %0d", link, seq,
+                       tx_frame_start[link], timer_origin[link] + timeout_value[link], timeout_value[link]));
+    end
     if (timeout_value[link] == 0)
       fail($sformatf("link %0d replayed from frame %0d with no NAK and the timer stopped", link, seq));
     else begin
@@ -1039,6 +1080,7 @@
     if (moved > 0) begin
       ack_seen[link] = ack;
       last_ack_move[link] = c;
+      timer_restart(link, c + ACK_TO_TIMEOUT_REPLAY);
       if (bar_pending && bar_mask[link] && recorded_known[link] && !link_done[link] && ack == recorded[link]) begin
         link_done[link] = 1;
         done_cycle[link] = c;
--- a/tb/llr_ref_pkg.sv
+++ b/tb/llr_ref_pkg.sv
@@ -3,11 +3,19 @@
   // PROTOCOL CONSTANTS
   localparam int QUIET_CYCLES = 256;
   localparam int WINDOW = 32;
-  localparam int TIMEOUT_RESET = 512;
+  localparam int TIMEOUT_RESET = 320;
   localparam int NAK_TO_REPLAY = 7;
   localparam int ACK_TO_RELEASE = 6;
   localparam logic [31:0] CRC_POLY = 32'h04C11DB7;
 
+  // REPLAY TIMER
+  // A timeout replay's first flit is on phy_tx TIMEOUT cycles plus these after the last event that
+  // restarted the timer: the trailer that moved acked on phy_rx, the first flit of the last replay on
+  // phy_tx, or the first flit of a frame sent with nothing outstanding.
+  localparam int ACK_TO_TIMEOUT_REPLAY = 9;
+  localparam int REPLAY_TO_TIMEOUT_REPLAY = 2;
+  localparam int IDLE_TO_TIMEOUT_REPLAY = 4;
+
   // REGISTER MAP
   localparam logic [11:0] REG_LLR_ID = 12'h000;
   localparam logic [11:0] REG_LINK_ENABLE = 12'h004;
--- a/tb/llr_tests.svh
+++ b/tb/llr_tests.svh
@@ -254,6 +254,90 @@
     return real'(frames) * 1000.0 / real'(window);
   endfunction
 
+  // LOST TRAILERS
+  // Each link sends a single frame and loses the trailers that would acknowledge it, first a control frame
+  // and then the trailer of each replay, until it has lost the given number. Only the timer recovers, and
+  // the model checks the cycle of every timeout replay.
+  task automatic lose_acknowledgments(input int losses);
+    longint unsigned replays_before [LINKS];
+    int longest;
+    longest = 0;
+    for (int link = 0; link < link_count; link++) begin
+      replays_before[link] = exact_replays[link];
+      timer_exact[link] = 1;
+      lose_repeat[link] = losses - 1;
+      inject_mode[link] = INJECT_LOSE_ACK;
+      source_mode[link] = SOURCE_ONE;
+      source_one_cycle[link] = cycle + 2 + link;
+      if (timeout_value[link] > longest)
+        longest = timeout_value[link];
+    end
+    wait_cycles(losses * (longest + 20) + 400);
+    for (int link = 0; link < link_count; link++) begin
+      if (inject_mode[link] != INJECT_NONE)
+        fail($sformatf("link %0d lost fewer than %0d trailers that acknowledge its single frame", link, losses));
+      inject_mode[link] = INJECT_NONE;
+      lose_repeat[link] = 0;
+    end
+    drain(1500);
+    for (int link = 0; link < link_count; link++) begin
+      if (exact_replays[link] != replays_before[link] + losses)
+        fail($sformatf("link %0d made %0d timeout replays after losing %0d acknowledgments", link,
+                       exact_replays[link] - replays_before[link], losses));
+      timer_exact[link] = 0;
+    end
+  endtask
+
+  // Each saturated link sends a frame with a bad CRC and loses the trailer that carries the NAK for it.
+  // The receiver drops every later frame until the timer replays from the frame that it expects.
+  task automatic lose_nak();
+    longint unsigned replays_before [LINKS];
+    bit nak_armed [LINKS];
+    bit pending;
+    int waited;
+    int longest;
+    longest = 0;
+    all_sources(SOURCE_FULL);
+    wait_cycles(300);
+    for (int link = 0; link < link_count; link++) begin
+      replays_before[link] = exact_replays[link];
+      timer_exact[link] = 1;
+      nak_armed[link] = 0;
+      inject_seq[link] = -1;
+      inject_skip[link] = 0;
+      inject_mode[link] = INJECT_NEW;
+      if (timeout_value[link] > longest)
+        longest = timeout_value[link];
+    end
+    pending = 1;
+    waited = 0;
+    while (pending && waited < 600) begin
+      wait_cycles(1);
+      waited++;
+      pending = 0;
+      for (int link = 0; link < link_count; link++) begin
+        if (!nak_armed[link] && inject_mode[link] == INJECT_NONE) begin
+          nak_armed[link] = 1;
+          inject_mode[link] = INJECT_LOSE_NAK;
+        end
+        if (!nak_armed[link] || inject_mode[link] != INJECT_NONE)
+          pending = 1;
+      end
+    end
+    for (int link = 0; link < link_count; link++) begin
+      if (inject_mode[link] != INJECT_NONE)
+        fail($sformatf("link %0d lost no trailer with a NAK", link));
+      inject_mode[link] = INJECT_NONE;
+    end
+    wait_cycles(longest + 300);
+    drain(2000);
+    for (int link = 0; link < link_count; link++) begin
+      if (exact_replays[link] != replays_before[link] + 1)
+        fail($sformatf("link %0d made %0d timeout replays after losing a NAK", link, exact_replays[link] - replays_before[link]));
+      timer_exact[link] = 0;
+    end
+  endtask
+
   // WORKLOAD
   task automatic run_workload();
     longint window_start;
@@ -282,6 +366,7 @@
 
   // ERRORS
   task automatic run_errors();
+    longint unsigned replays_before [LINKS];
     loopback(108);
     for (int link = 0; link < link_count; link++) begin
       channel_delay[link] = 8 + ($urandom % 101);
@@ -312,6 +397,8 @@
     // The control frame that acknowledges a single frame loses its trailer. The timer replays the frame,
     // and the receiver drops the duplicate and acknowledges it again without a NAK.
     for (int link = 0; link < link_count; link++) begin
+      replays_before[link] = exact_replays[link];
+      timer_exact[link] = 1;
       inject_mode[link] = INJECT_LOSE_CONTROL;
       source_mode[link] = SOURCE_ONE;
       source_one_cycle[link] = cycle + 2 + link;
@@ -323,6 +410,15 @@
       inject_mode[link] = INJECT_NONE;
     end
     drain(1500);
+    for (int link = 0; link < link_count; link++) begin
+      if (exact_replays[link] != replays_before[link] + 1)
+        fail($sformatf("link %0d made %0d timeout replays after losing an acknowledgment", link,
+                       exact_replays[link] - replays_before[link]));
+      timer_exact[link] = 0;
+    end
+
+    // a lost NAK, at the TIMEOUT written above
+    lose_nak();
     check_all_links(1);
     for (int link = 0; link < link_count; link++) begin
       if (injected[link] > 0 && crc_errors_model[link] == 0 && seq_drops_model[link] == 0)
@@ -575,7 +671,7 @@
 
     // reset values, read during the quiet period
     reg_expect(link_reg(0, OFF_STATUS), 32'h0200_0000, 32'h03FF_FFFF, "link 0 STATUS in the quiet period");
-    reg_expect(REG_LLR_ID, {16'h4C52, 8'h01, 8'(LINKS)}, '1, "LLR_ID");
+    reg_expect(REG_LLR_ID, {16'h4C52, 8'h02, 8'(LINKS)}, '1, "LLR_ID");
     reg_expect(REG_LINK_ENABLE, everything, everything, "LINK_ENABLE");
     reg_expect(REG_BAR_STATUS, 0, 32'h0001_0FFF, "BAR_STATUS");
     reg_expect(REG_BAR_EARLY, 0, '1, "BAR_EARLY");
@@ -602,7 +698,7 @@
     reg_write(REG_BAR_MASK, 32'h0000_0000);
     reg_write(link_reg(1, OFF_STATUS), 32'hFFFF_FFFF);
     reg_write(link_reg(1, OFF_RX_TAG), 32'hFFFF_FFFF);
-    reg_expect(REG_LLR_ID, {16'h4C52, 8'h01, 8'(LINKS)}, '1, "LLR_ID after a write");
+    reg_expect(REG_LLR_ID, {16'h4C52, 8'h02, 8'(LINKS)}, '1, "LLR_ID after a write");
     reg_expect(REG_BAR_STATUS, 0, 32'h0001_0FFF, "BAR_STATUS after a write");
     reg_expect(link_reg(1, OFF_STATUS), 0, 32'h03FF_FFFF, "link 1 STATUS after a write");
     reg_expect(link_reg(1, OFF_RX_TAG), 0, 32'h0000_0FFF, "link 1 RX_TAG after a write");
@@ -740,6 +836,11 @@
     longint unsigned releases_before;
     loopback(108);
     all_sources(SOURCE_FULL);
+
+    // TIMEOUT away from its reset value, which the reset must restore
+    wait_cycles(20);
+    for (int link = 0; link < link_count; link++)
+      write_timeout(link, 16'h0400 + 16'h0010 * link);
     wait_quiet_end();
 
     // old frames on the board after the reset
@@ -759,7 +860,7 @@
     late = ahb_submit(0, REG_LLR_ID, '0, SIZE_WORD, 0);
     releases_before = releases;
     ahb_wait(late, data, error, aborted);
-    if (!error && data !== {16'h4C52, 8'h01, 8'(LINKS)})
+    if (!error && data !== {16'h4C52, 8'h02, 8'(LINKS)})
       fail($sformatf("an access in the first cycle after the link reset returned %h with OKAY", data));
     wait_cycles(40);
     if (bar_hold_until_ready)
@@ -768,6 +869,9 @@
       fail("the close taken after the reset was not released");
     wait_quiet_end();
     wait_cycles(600);
+    reg_expect(REG_LLR_ID, {16'h4C52, 8'h02, 8'(LINKS)}, '1, "LLR_ID after the link reset");
+    for (int link = 0; link < link_count; link++)
+      reg_expect(link_reg(link, OFF_TIMEOUT), TIMEOUT_RESET, 32'h0000_FFFF, $sformatf("link %0d TIMEOUT after the link reset", link));
 
     // mid traffic, with an access in flight
     for (int round = 0; round < 2; round++) begin
@@ -786,6 +890,12 @@
     drain(1500);
     for (int link = 0; link < link_count; link += 3)
       check_link_registers(link, 1);
+
+    // lost trailers at the reset TIMEOUT
+    // The second lost acknowledgment makes the timer run from a replay rather than from a frame.
+    lose_acknowledgments(2);
+    lose_nak();
+    check_all_links(1);
   endtask
 
   // AHB RESET
@@ -844,6 +954,22 @@
     end
     for (int link = 0; link < 6; link++)
       check_link_registers(link, 1);
+    for (int link = 6; link < link_count; link++)
+      reg_expect(link_reg(link, OFF_TIMEOUT), TIMEOUT_RESET, 32'h0000_FFFF, $sformatf("link %0d TIMEOUT after the AHB resets", link));
+    reg_expect(REG_LLR_ID, {16'h4C52, 8'h02, 8'(LINKS)}, '1, "LLR_ID after the AHB resets");
+
+    // both resets together
+    for (int link = 6; link < link_count; link++)
+      write_timeout(link, 16'h0400 + 16'h0010 * link);
+    ahb_reset_edge(1'b0);
+    link_reset_edge(1'b0);
+    wait_cycles(20);
+    link_reset_edge(1'b1);
+    ahb_reset_edge(1'b1);
+    wait_quiet_end();
+    reg_expect(REG_LLR_ID, {16'h4C52, 8'h02, 8'(LINKS)}, '1, "LLR_ID after both resets");
+    for (int link = 0; link < link_count; link++)
+      reg_expect(link_reg(link, OFF_TIMEOUT), TIMEOUT_RESET, 32'h0000_FFFF, $sformatf("link %0d TIMEOUT after both resets", link));
   endtask
 
   // TRACE
