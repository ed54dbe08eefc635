diff --git a/tb/rxu_tb.sv b/tb/rxu_tb.sv
index 6562b85..c11aa05 100644
--- a/tb/rxu_tb.sv
+++ b/tb/rxu_tb.sv
@@ -113,6 +113,7 @@ module rxu_tb;
   int pkt_state [PACKETS];
   bit [31:0] pkt_written [PACKETS];
   bit [31:0] pkt_shown [PACKETS];
+  int pkt_sent [PACKETS];
   int pkt_order [PACKETS];
   int pkt_epoch [PACKETS];
   bit pkt_next_enable [PACKETS];
@@ -133,6 +134,8 @@ module rxu_tb;
   // descriptor shadow and sender state per tag
   logic [13:0] shadow_base [256];
   logic [3:0] shadow_slots_log2 [256];
+  // the completion pipeline's copy of slots_log2
+  logic [3:0] shadow_copy [256];
   logic [3:0] shadow_pitch_log2 [256];
   logic [13:0] shadow_stride [256];
   logic [6:0] shadow_node [256];
@@ -166,6 +169,8 @@ module rxu_tb;
   int driver_gap [4];
   int link_credit [4];
   bit link_hold [4];
+  // held after the head flit of the packet in progress
+  bit link_pause [4];
   longint flits_sent [4];
   longint words_written [4];
   int link_order_count [4];
@@ -263,6 +268,7 @@ module rxu_tb;
       bank_percent[l] = 60;
       link_credit[l] = 0;
       link_hold[l] = 1'b0;
+      link_pause[l] = 1'b0;
       for (int b = 0; b < 4; b++)
         last_order[l][b] = -1;
     end
@@ -272,6 +278,7 @@ module rxu_tb;
     for (int t = 0; t < 256; t++) begin
       shadow_base[t] = '0;
       shadow_slots_log2[t] = 4'd6;
+      shadow_copy[t] = 4'd6;
       shadow_pitch_log2[t] = '0;
       shadow_stride[t] = '0;
       shadow_node[t] = '0;
@@ -318,14 +325,15 @@ module rxu_tb;
                      pkt_seq[id], pkt_length[id]);
   endfunction
 
-  // Oldest open packet of this tag and sequence whose flit is still to come, one that may be written first.
+  // Oldest open packet of this tag and sequence whose flit has been sent and is still to come, one that may be
+  // written first. A copy held on its link after its head flit so never takes the words of another copy.
   function automatic int find_open(input int tag, input int seq, input int index, input bit shown);
     int id;
     int dropped;
     dropped = -1;
     for (int i = 0; i < open_list.size(); i++) begin
       id = open_list[i];
-      if (pkt_tag[id] == tag && pkt_seq[id] == seq && index < pkt_flits[id] && index < 32) begin
+      if (pkt_tag[id] == tag && pkt_seq[id] == seq && index < pkt_flits[id] && index < pkt_sent[id] && index < 32) begin
         if (shown ? !pkt_shown[id][index] : !pkt_written[id][index]) begin
           if (pkt_expect[id] != EXPECT_DROP)
             return id;
@@ -532,6 +540,7 @@ module rxu_tb;
       driver_active[l] = 1'b0;
       driver_gap[l] = 0;
       link_credit[l] = 0;
+      link_pause[l] = 1'b0;
       for (int b = 0; b < 4; b++)
         last_order[l][b] = -1;
       for (int k = 0; k < 8; k++)
@@ -699,7 +708,7 @@ module rxu_tb;
             open_list.push_back(id);
           end
         end
-        if (driver_active[l] && link_credit[l] > 0) begin
+        if (driver_active[l] && link_credit[l] > 0 && !(link_pause[l] && driver_flit[l] > 0)) begin
           int id;
           id = driver_id[l];
           rtr_valid[l] <= 1'b1;
@@ -709,6 +718,7 @@ module rxu_tb;
           link_credit[l]--;
           flits_sent[l]++;
           driver_flit[l]++;
+          pkt_sent[id] = driver_flit[l];
           if (driver_flit[l] == pkt_flits[id])
             driver_active[l] = 1'b0;
           link_stall[l] = 0;
@@ -872,11 +882,14 @@ module rxu_tb;
       if (address < REG_DESC_HIGH) begin
         shadow_base[address[7:0]] = data[13:0];
         shadow_slots_log2[address[7:0]] = data[19:16];
+        shadow_copy[address[7:0]] = data[19:16];
         shadow_pitch_log2[address[7:0]] = data[27:24];
         shadow_stride[address[7:0]] = data[45:32];
       end else if (address < REG_DESC_CTRL) begin
         shadow_node[address[7:0]] = data[6:0];
         shadow_threshold[address[7:0]] = data[22:16];
+        if (planted("high_copy"))
+          shadow_copy[address[7:0]] = data[51:48];
       end else if (address < REG_DESC_BITMAP && data[0]) begin
         tag_enabled[address[7:0]] = 1'b1;
         tag_used[address[7:0]] = 1'b1;
@@ -987,6 +1000,7 @@ module rxu_tb;
     pkt_state[id] = STATE_QUEUED;
     pkt_written[id] = '0;
     pkt_shown[id] = '0;
+    pkt_sent[id] = 0;
     pkt_head_cycle[id] = 0;
     pkt_shown_cycle[id] = 0;
     pkt_write_cycle[id] = 0;
@@ -1342,6 +1356,19 @@ module rxu_tb;
     finish_test();
   endtask
 
+  // lowest of the highest count unused tags in a row at or below from
+  function automatic int free_run(input int from, input int count);
+    for (int t = from - count + 1; t >= 0; t--) begin
+      bit used;
+      used = 1'b0;
+      for (int i = 0; i < count; i++)
+        used |= tag_used[t + i];
+      if (!used)
+        return t;
+    end
+    return 0;
+  endfunction
+
   function automatic int free_tag(input int from);
     for (int t = from; t >= 0; t--)
       if (!tag_used[t])
@@ -1382,6 +1409,7 @@ module rxu_tb;
     end
     expect_head_valid[tag] = 1'b1;
     expect_head[tag] = 16'(1000 + 192);
+    arbiter_after_idle(free_run(tag - 1, 3), "ooo");
     finish_test();
   endtask
 
@@ -1645,17 +1673,17 @@ module rxu_tb;
     expect_head[54] = 16'd2;
 
     // Two copies of one sequence number on two links, both granted at the head. The short copy completes
-    // first and moves the head past it, so the long one completes behind the head.
+    // first and moves the head past it, so the long one completes one behind the head. With 64 slots that is
+    // LAPPED, and WINDOW stays unchanged.
     $display("errors: a second copy completing behind the head, on every lane");
     desc_setup(55, 4, 6, 5, 4, 6, 1, 0);
     wait_credit(55, 2000);
     for (int l = 0; l < 4; l++) begin
       send((l + 1) % 4, 55, l, 4, 0, 1'b0, EXPECT_GRANT);
       send(l, 55, l, 32, 2, 1'b1, EXPECT_GRANT);
-      expect_error[l][ERR_WINDOW] += 1;
+      count_late(l, 16'd1, 6);
       drain(5000);
-      ring_read_check(REG_ERR_COUNT + 16'(8 * l + ERR_WINDOW), 64'(expect_error[l][ERR_WINDOW]),
-                      $sformatf("lane %0d WINDOW", l));
+      check_late_counts(l, "errors: a second copy one behind the head");
     end
     ring_read_check(REG_DESC_BITMAP + 16'd55, 64'd0, "tag 55 bitmap");
     expect_head_valid[55] = 1'b1;
@@ -1825,6 +1853,7 @@ module rxu_tb;
 
     for (int l = 0; l < 4; l++)
       desc_setup(40 + l, l, 6, 5, 4, 20 + l, 1, 0);
+    desc_setup(58, 8192, 6, 2, 1, 36, 1, 0);
     send(0, 60, 9, 4, 0, 1'b1, EXPECT_DROP);
     expect_error[0][ERR_DISABLED] += 1;
     for (int l = 0; l < 4; l++)
@@ -1870,6 +1899,7 @@ module rxu_tb;
         data !== desc_low(shadow_base[44], shadow_slots_log2[44], shadow_pitch_log2[44], shadow_stride[44]))
       fail($sformatf("read behind forwarded frames: %s %h", got ? status_name(status) : "no response", data));
     drain(40000);
+    static_copy_writes();
 
     // re-enable with a packet granted and waiting at a held bank
     $display("ring: re-enable with a packet waiting at a held bank");
@@ -1957,6 +1987,7 @@ module rxu_tb;
     drain(5000);
     ring_read_check(REG_DESC_BITMAP + 16'd74, 64'd1 << 5, "tag 74 bitmap before the reset");
     ring_read_check(REG_DESC_BITMAP + 16'd200, (64'd1 << 9) | (64'd1 << 63), "tag 200 bitmap before the reset");
+    lapped_before_reset();
 
     for (int l = 0; l < 4; l++)
       desc_setup(70 + l, l, 6, 5, 4, 40 + l, 1, 0);
@@ -1998,7 +2029,7 @@ module rxu_tb;
     if (!sweep_done || response_cycle < sweep_end_cycle)
       fail("UNIT_STATUS answered before the end of the sweep");
     $display("reset_main: sweep ended %0d cycles after the release", sweep_end_cycle - release_cycle);
-    check_after_main_reset(70, 74);
+    check_after_main_reset(70, 76);
     check_after_main_reset(200, 200);
     ring_read(REG_DESC_LOW + 16'd80, data);
     if (data === new_low) begin
@@ -2011,8 +2042,18 @@ module rxu_tb;
       fail($sformatf("tag 80 low word %h after a write caught by the reset, expected %h or %h", data, old_low, new_low));
     else
       $display("reset_main: the write caught by the reset did not take effect");
+    if (planted("reset_lapped"))
+      for (int l = 0; l < 4; l++)
+        expect_error[l][ERR_LAPPED] = 1;
     check_counters(1'b0);
 
+    // The copy of slots_log2 survives the reset with the static words. The head starts near the wrap of the
+    // sequence space.
+    $display("reset_main: 128 slots kept by the main reset");
+    ring_write(REG_DESC_CTRL + 16'd76, {32'd0, 16'd65500, 15'd0, 1'b1}, STATUS_OK);
+    wait_credit(76, 2000);
+    lag_probe(76, 0, 1, 1'b0, "reset_main: 128 slots kept by the main reset");
+
     // enable again and run
     $display("reset_main: enable again and traffic");
     for (int l = 0; l < 4; l++)
@@ -2107,6 +2148,7 @@ module rxu_tb;
                      REG_DESC_LOW + 16'd95, count + 8'd1));
     shadow_base[95] = value[13:0];
     shadow_slots_log2[95] = value[19:16];
+    shadow_copy[95] = value[19:16];
     shadow_pitch_log2[95] = value[27:24];
     shadow_stride[95] = value[45:32];
     ring_read_check(REG_DESC_LOW + 16'd95, value, "write completed across the ring reset");
@@ -2246,6 +2288,7 @@ module rxu_tb;
                                                       shadow_stride[t]), "static low word after the writes");
     drain(20000);
     post_due_credits(120, 123);
+    enable_open_sweep("review");
     finish_test();
   endtask
 
@@ -2346,6 +2389,7 @@ module rxu_tb;
     $display("posts: %0.3f flits per cycle with four-flit packets", rate);
     if (rate < 4.0)
       fail($sformatf("rate %0.3f flits per cycle with four-flit packets after the pending posts, four required", rate));
+    poll_sweep("posts");
     finish_test();
   endtask
 
@@ -2364,6 +2408,7 @@ module rxu_tb;
       expect_head[136 + l] = 16'd1;
     end
     drain(20000);
+    behind_sweep();
     finish_test();
   endtask
 
@@ -2679,10 +2724,14 @@ module rxu_tb;
       fail($sformatf("resend: DESC_CTRL %h and bitmap %h before the copy's words, expected head %0d and bit %0d",
                      ctrl_before, bitmap_before, seq + 1, (seq + 64) % 64));
 
-    // Released, the copy's words overwrite the next lap; its completion is counted under WINDOW on lane 3.
+    // Released, the copy's words overwrite the next lap. Its completion is one behind the head, so it is counted
+    // under LAPPED on lane 3.
     $display("resend: bank 2 released");
     bank_mode[2] = READY_ALWAYS;
-    expect_error[3][ERR_WINDOW] += 1;
+    if (planted("resend_window"))
+      expect_error[3][ERR_WINDOW] += 1;
+    else
+      count_late(3, 16'd1, 6);
     drain(5000);
     ring_read_check(REG_DESC_CTRL + 16'(tag), ctrl_before, "resend: DESC_CTRL after the copy's completion");
     ring_read_check(REG_DESC_BITMAP + 16'(tag), bitmap_before, "resend: bitmap after the copy's completion");
@@ -2736,6 +2785,682 @@ module rxu_tb;
     return 1'b0;
   endfunction
 
+  // ---------------------------------------------------------------------------
+  // Late copies behind the head: LAPPED and WINDOW
+
+  // Bad expectations under which a run must fail: +bad_expectation=NAME flips one check, and
+  // +lapped_bound_shift=N moves the bench's LAPPED bound by N.
+  string bad_expectation = "";
+  int lapped_bound_shift = 0;
+
+  function automatic bit planted(input string name);
+    return bad_expectation == name;
+  endfunction
+
+  // A completion behind the head is LAPPED when its lag (head - seq) mod 2^16 reaches 2^slots_log2 - 63.
+  function automatic int late_kind(input logic [15:0] lag, input int slots_log2);
+    return (int'(lag) + WINDOW - 1 - lapped_bound_shift >= (1 << slots_log2)) ? ERR_LAPPED : ERR_WINDOW;
+  endfunction
+
+  function automatic void count_late(input int lane, input logic [15:0] lag, input int slots_log2);
+    int kind;
+    kind = late_kind(lag, slots_log2);
+    expect_error[lane][kind] += 1;
+  endfunction
+
+  task automatic check_late_counts(input int lane, input string what);
+    ring_read_check(REG_ERR_COUNT + 16'(8 * lane + ERR_LAPPED), 64'(expect_error[lane][ERR_LAPPED]),
+                    $sformatf("%s: lane %0d LAPPED", what, lane));
+    ring_read_check(REG_ERR_COUNT + 16'(8 * lane + ERR_WINDOW), 64'(expect_error[lane][ERR_WINDOW]),
+                    $sformatf("%s: lane %0d WINDOW", what, lane));
+  endtask
+
+  task automatic wait_head(input int tag, input logic [15:0] head, input int limit, input string what);
+    int n;
+    n = 0;
+    while (message_head[tag] != head && n < limit) begin
+      @(negedge clk);
+      n++;
+    end
+    if (message_head[tag] != head)
+      fail($sformatf("%s: tag %0d head %0d after %0d cycles, expected %0d", what, tag, message_head[tag], limit, head));
+  endtask
+
+  task automatic wait_head_flit(input int id, input int limit);
+    int n;
+    n = 0;
+    while (pkt_head_cycle[id] == 0 && n < limit) begin
+      @(negedge clk);
+      n++;
+    end
+    if (pkt_head_cycle[id] == 0)
+      fail($sformatf("%s: head flit not sent after %0d cycles", packet_name(id), limit));
+  endtask
+
+  task automatic wait_complete(input int id, input int limit);
+    int n;
+    n = 0;
+    while (pkt_state[id] != STATE_COMPLETE && n < limit) begin
+      @(negedge clk);
+      n++;
+    end
+    if (pkt_state[id] != STATE_COMPLETE)
+      fail($sformatf("%s: not written %0d cycles after it was queued", packet_name(id), limit));
+  endtask
+
+  // Late copies of the head's seq h on lapped_lane and of h + 1 on window_lane, each held on its link after its head
+  // flit, are granted at the head. The other two links then move the head to h + 2^slots_log2 - 63, and the copies
+  // complete with lags of 2^slots_log2 - 63 (LAPPED) and one less (WINDOW). With next_lap, the next lap's packet
+  // h + 2^slots_log2 is granted and written first, and the copy on lapped_lane overwrites its words.
+  task automatic lag_probe(input int tag, input int lapped_lane, input int window_lane, input bit next_lap,
+                           input string what);
+    int slots_log2;
+    int advance;
+    int links [2];
+    int count;
+    int copy_lapped;
+    int copy_window;
+    int next_id;
+    logic [15:0] first;
+    logic [15:0] head;
+    logic [63:0] data;
+
+    slots_log2 = int'(shadow_slots_log2[tag]);
+    advance = (1 << slots_log2) - (WINDOW - 1);
+    first = message_head[tag];
+    head = first + 16'(advance);
+    count = 0;
+    for (int l = 0; l < 4; l++)
+      if (l != lapped_lane && l != window_lane)
+        links[count++] = l;
+    $display("%s: tag %0d, %0d slots, copies of seq %0d on lane %0d and %0d on lane %0d, head moved to %0d", what, tag,
+             1 << slots_log2, first, lapped_lane, first + 16'd1, window_lane, head);
+
+    link_pause[lapped_lane] = 1'b1;
+    link_pause[window_lane] = 1'b1;
+    copy_lapped = packet_count;
+    send(lapped_lane, tag, first, 4, 0, 1'b1, EXPECT_GRANT);
+    copy_window = packet_count;
+    send(window_lane, tag, first + 16'd1, 4, 0, 1'b1, EXPECT_GRANT);
+    wait_head_flit(copy_lapped, 2000);
+    wait_head_flit(copy_window, 2000);
+    wait_cycles(20);
+
+    for (int i = 0; i < advance; i++)
+      send_good(links[i % 2], tag, first + 16'(i), 4);
+    wait_head(tag, head, 16 * advance + 2000, what);
+
+    if (next_lap) begin
+      breach_allowed = 1'b1;
+      breach_copy.delete();
+      breach_victim.delete();
+      breach_words = 0;
+      next_id = packet_count;
+      $display("%s: the next lap's seq %0d written before the copies", what, first + 16'(1 << slots_log2));
+      send_good(links[0], tag, first + 16'(1 << slots_log2), 4);
+      wait_complete(next_id, 2000);
+    end
+
+    link_pause[lapped_lane] = 1'b0;
+    link_pause[window_lane] = 1'b0;
+    count_late(lapped_lane, head - first, int'(shadow_copy[tag]));
+    count_late(window_lane, head - first - 16'd1, int'(shadow_copy[tag]));
+    drain(5000);
+    check_late_counts(lapped_lane, what);
+    check_late_counts(window_lane, what);
+    ring_read(REG_DESC_CTRL + 16'(tag), data);
+    if (data[31:16] !== head)
+      fail($sformatf("%s: tag %0d head %0d after the late copies, expected %0d", what, tag, data[31:16], head));
+
+    if (next_lap) begin
+      if (breach_copy.size() != 1 || breach_copy[0] != copy_lapped || breach_victim[0] != next_id)
+        fail($sformatf("%s: %0d breaches flagged, expected the copy of seq %0d over the next lap's seq %0d", what,
+                       breach_copy.size(), first, first + 16'(1 << slots_log2)));
+      breach_allowed = 1'b0;
+      for (int i = advance; i < (1 << slots_log2); i++)
+        send_good(links[i % 2], tag, first + 16'(i), 4);
+      head = first + 16'((1 << slots_log2) + 1);
+      drain(20000);
+    end
+    expect_head_valid[tag] = 1'b1;
+    expect_head[tag] = head;
+  endtask
+
+  // The head that a late copy's completion sees is the one after the operation just ahead of it in the pipeline.
+  // The late copy of the head's seq h and a packet of seq h + 64 are both held after their head flits, and every
+  // packet between them completes. The packet of h + 64 is released one cycle before the copy. Both have three flits
+  // to go on lanes of equal latency, a cycle apart on each bank, so its completion enters the pipeline one cycle
+  // ahead of the copy's and moves the head to h + 65. The copy's lag is then 65, LAPPED with 128 slots, where the
+  // head before that completion would give 64 and WINDOW.
+  task automatic forwarded_head_case(input int tag, input int copy_lane, input int gap_lane, input string what);
+    int links [2];
+    int count;
+    int copy_id;
+    int gap_id;
+    logic [15:0] first;
+    first = message_head[tag];
+    count = 0;
+    for (int l = 0; l < 4; l++)
+      if (l != copy_lane && l != gap_lane)
+        links[count++] = l;
+    $display("%s: tag %0d, copy of seq %0d on lane %0d, seq %0d on lane %0d released a cycle before it", what, tag,
+             first, copy_lane, first + 16'd64, gap_lane);
+
+    link_pause[copy_lane] = 1'b1;
+    copy_id = packet_count;
+    send(copy_lane, tag, first, 4, 0, 1'b1, EXPECT_GRANT);
+    wait_head_flit(copy_id, 2000);
+    wait_cycles(20);
+    send_good(links[0], tag, first, 4);
+    wait_head(tag, first + 16'd1, 2000, what);
+
+    link_pause[gap_lane] = 1'b1;
+    gap_id = packet_count;
+    send_good(gap_lane, tag, first + 16'd64, 4);
+    wait_head_flit(gap_id, 2000);
+    wait_cycles(20);
+    for (int i = 1; i < 64; i++)
+      send_good(links[i % 2], tag, first + 16'(i), 4);
+    wait_head(tag, first + 16'd64, 4000, what);
+    wait_cycles(50);
+
+    link_pause[gap_lane] = 1'b0;
+    @(negedge clk);
+    link_pause[copy_lane] = 1'b0;
+    count_late(copy_lane, planted("forwarded_head") ? 16'd64 : 16'd65, int'(shadow_copy[tag]));
+    drain(5000);
+    check_late_counts(copy_lane, what);
+    expect_head_valid[tag] = 1'b1;
+    expect_head[tag] = first + 16'd65;
+  endtask
+
+  // Every lane's LAPPED counter cleared in turn, the others read after each clear.
+  task automatic lapped_clears(input string what);
+    int count;
+    for (int l = 0; l < 4; l++) begin
+      count = expect_error[l][ERR_LAPPED];
+      if (count == 0)
+        fail($sformatf("%s: lane %0d LAPPED is 0 before its clear", what, l));
+      ring_write(REG_ERR_COUNT + 16'(8 * l + ERR_LAPPED), 64'hFFFF_FFFF_FFFF_FFFF, STATUS_OK);
+      if (planted("lapped_clear"))
+        expect_error[l][ERR_LAPPED] = count;
+      for (int m = 0; m < 4; m++)
+        check_late_counts(m, $sformatf("%s, after the clear of lane %0d LAPPED", what, l));
+    end
+  endtask
+
+  // A LAPPED clear aimed at the cycle of a LAPPED event on the same lane. Each try first counts one event, then
+  // releases a late copy held on its link k cycles after a clk_ring rising edge, while the clear's request is taken
+  // at the rising edge 24 ns later. The ring node raises its request level at that edge, and 24 ns is 27 cycles
+  // less 3 ps, so both paths start at the same phase of clk and the distance from event to clear does not drift
+  // with the ring phase. The counter must then read 0 or 1, never the old count plus one, because the clear wins,
+  // and the tries must see both outcomes. The event meets the clear at k = 13, in the middle of the tries.
+  localparam int AIM_RING_EDGES = 5;
+  localparam int AIM_FIRST = 11;
+  localparam int AIM_TRIES = 5;
+
+  task automatic aimed_clears(input int tag, input int lane, input string what);
+    int other;
+    int copy_id;
+    logic [15:0] seq;
+    logic [1:0] status;
+    logic [63:0] data;
+    bit saw_zero;
+    bit saw_one;
+    int aim_first;
+    other = (lane + 1) % 4;
+    saw_zero = 1'b0;
+    saw_one = 1'b0;
+    aim_first = AIM_FIRST - (planted("lapped_aim") ? 10 : 0);
+    for (int k = aim_first; k < aim_first + AIM_TRIES; k++) begin
+      // one event by a long copy
+      seq = message_head[tag];
+      send(other, tag, seq, 4, 0, 1'b0, EXPECT_GRANT);
+      send(lane, tag, seq, 32, 2, 1'b1, EXPECT_GRANT);
+      count_late(lane, 16'd1, 6);
+      drain(5000);
+      ring_read_check(REG_ERR_COUNT + 16'(8 * lane + ERR_LAPPED), 64'(expect_error[lane][ERR_LAPPED]),
+                      $sformatf("%s: lane %0d LAPPED before try %0d", what, lane, k));
+
+      // the aimed event
+      link_pause[lane] = 1'b1;
+      copy_id = packet_count;
+      send(lane, tag, seq + 16'd1, 4, 0, 1'b1, EXPECT_GRANT);
+      wait_head_flit(copy_id, 2000);
+      wait_cycles(20);
+      send_good(other, tag, seq + 16'd1, 4);
+      wait_head(tag, seq + 16'd2, 2000, what);
+      @(negedge clk_ring);
+      fork
+        begin
+          repeat (AIM_RING_EDGES) @(negedge clk_ring);
+          ring_access(1'b1, REG_ERR_COUNT + 16'(8 * lane + ERR_LAPPED), 64'd0, status, data);
+          if (status !== STATUS_OK)
+            fail($sformatf("%s: clear of lane %0d LAPPED: %s", what, lane, status_name(status)));
+        end
+        begin
+          @(posedge clk_ring);
+          @(posedge clk);
+          repeat (k) @(negedge clk);
+          link_pause[lane] = 1'b0;
+        end
+      join
+      drain(5000);
+      ring_read(REG_ERR_COUNT + 16'(8 * lane + ERR_LAPPED), data);
+      $display("%s: try %0d, copy released %0d cycles after the ring edge, lane %0d LAPPED %0d after the clear", what,
+               k, k, lane, data);
+      if (data > 64'd1)
+        fail($sformatf("%s: lane %0d LAPPED %0d after a clear aimed at its event, expected 0 or 1", what, lane, data));
+      saw_zero |= data == 64'd0;
+      saw_one |= data == 64'd1;
+      expect_error[lane][ERR_LAPPED] = int'(data);
+    end
+    if (!saw_zero || !saw_one)
+      fail($sformatf("%s: the tries never put the event on both sides of the clear (0 seen %b, 1 seen %b)", what,
+                     saw_zero, saw_one));
+    expect_head_valid[tag] = 1'b1;
+    expect_head[tag] = message_head[tag];
+  endtask
+
+  // The third part of the errors run: both sides of the bound on every lane with 128 and 256 slots, the head forwarded
+  // from the completion ahead, 4096 slots on two pairs of lanes and across the wrap of the sequence space, a late copy
+  // over the next lap, and clears.
+  task automatic run_lapped();
+    desc_setup(180, 0, 7, 2, 1, 50, 1, 1000);
+    desc_setup(181, 2048, 8, 2, 1, 51, 1, 65300);
+    desc_setup(182, 0, 12, 2, 1, 52, 1, 63500);
+    desc_setup(183, 8192, 6, 2, 1, 53, 1, 0);
+    for (int t = 180; t < 184; t++)
+      wait_credit(t, 2000);
+
+    for (int l = 0; l < 4; l++)
+      lag_probe(180, l, (l + 1) % 4, 1'b0, "lapped: 128 slots");
+    forwarded_head_case(180, 0, 1, "lapped: head forwarded from the completion ahead");
+    for (int l = 0; l < 4; l++)
+      lag_probe(181, l, (l + 3) % 4, l == 3, "lapped: 256 slots");
+    lag_probe(182, 0, 1, 1'b0, "lapped: 4096 slots");
+    lag_probe(182, 3, 2, 1'b0, "lapped: 4096 slots");
+
+    $display("lapped: clears of every lane's LAPPED counter");
+    lapped_clears("lapped");
+    $display("lapped: a clear aimed at a LAPPED event on lane 2");
+    aimed_clears(183, 2, "lapped: aimed clear");
+    finish_test();
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Static writes and the copy of slots_log2, the ring and reset_main runs
+
+  task automatic static_write(input int tag, input bit high, input logic [63:0] data, input string what);
+    if (links_idle())
+      fail($sformatf("%s: no traffic at the write", what));
+    ring_write((high ? REG_DESC_HIGH : REG_DESC_LOW) + 16'(tag), data, STATUS_OK);
+  endtask
+
+  task automatic check_static(input int tag, input string what);
+    logic [63:0] high;
+    high = desc_high(shadow_node[tag], shadow_threshold[tag]);
+    if (planted("copy_bits"))
+      high[51:48] = shadow_slots_log2[tag];
+    ring_read_check(REG_DESC_LOW + 16'(tag), desc_low(shadow_base[tag], shadow_slots_log2[tag], shadow_pitch_log2[tag],
+                                                      shadow_stride[tag]), $sformatf("%s: DESC_LOW", what));
+    ring_read_check(REG_DESC_HIGH + 16'(tag), high, $sformatf("%s: DESC_HIGH", what));
+  endtask
+
+  // Tag 58 is enabled and idle while the other tags' traffic runs. Bits 51:48 of each write carry other values,
+  // which a write ignores.
+  task automatic static_copy_writes();
+    logic [63:0] data;
+    $display("ring: static writes of an idle tag in mid-traffic, 256 slots, then node and threshold");
+    for (int l = 0; l < 4; l++)
+      traffic(l, 40 + l, 100, 60, 4, 16, 0);
+    wait_cycles(100);
+    data = desc_low(14'd8192, 4'd8, 4'd2, 14'd1) | (64'hD << 48);
+    static_write(58, 1'b0, data, "ring: DESC_LOW of tag 58");
+    check_static(58, "ring: tag 58 after its DESC_LOW write in mid-traffic");
+    data = desc_high(7'd37, 7'd3) | (64'hB << 48);
+    static_write(58, 1'b1, data, "ring: DESC_HIGH of tag 58");
+    check_static(58, "ring: tag 58 after its DESC_HIGH write in mid-traffic");
+    drain(40000);
+    lag_probe(58, 0, 1, 1'b0, "ring: 256 slots after DESC_LOW and DESC_HIGH writes");
+
+    $display("ring: a DESC_LOW write of 128 slots in mid-traffic");
+    for (int l = 0; l < 4; l++)
+      traffic(l, 40 + l, 160, 40, 4, 16, 0);
+    wait_cycles(100);
+    data = desc_low(14'd8192, 4'd7, 4'd2, 14'd1) | (64'h5 << 48);
+    static_write(58, 1'b0, data, "ring: second DESC_LOW of tag 58");
+    if (planted("low_fields")) begin
+      shadow_node[58] = '0;
+      shadow_threshold[58] = '0;
+    end
+    check_static(58, "ring: tag 58 after a DESC_LOW write, node and threshold kept");
+    drain(40000);
+    lag_probe(58, 2, 3, 1'b0, "ring: 128 slots after a DESC_LOW write");
+  endtask
+
+  // A late copy one behind the head on every lane of tag 75 (64 slots), each counted under LAPPED.
+  task automatic lapped_before_reset();
+    desc_setup(75, 10240, 6, 2, 1, 46, 1, 0);
+    desc_setup(76, 12288, 7, 2, 1, 47, 1, 0);
+    wait_credit(75, 2000);
+    wait_credit(76, 2000);
+    for (int l = 0; l < 4; l++) begin
+      send((l + 1) % 4, 75, l, 4, 0, 1'b0, EXPECT_GRANT);
+      send(l, 75, l, 32, 2, 1'b1, EXPECT_GRANT);
+      count_late(l, 16'd1, 6);
+      drain(5000);
+      check_late_counts(l, "reset_main: before the reset");
+    end
+    expect_head_valid[75] = 1'b1;
+    expect_head[75] = 16'd4;
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Open grants, pending posts and allocation's BEHIND outcome on every tag
+
+  // Every tag in turn has a packet granted and held on its link after its head flit while its tag is disabled and
+  // enabled again. The enable must wait for that packet, so no response may come while the link is held, and the
+  // packet must be written and accepted under the old generation before the enable is answered. An enable that
+  // does not wait is answered within 15 ring cycles, so the link is held for 40.
+  localparam int OPEN_HOLD_RING_CYCLES = 40;
+
+  task automatic enable_open_sweep(input string what);
+    logic [1:0] status;
+    logic [63:0] data;
+    bit got;
+    int link;
+    int id;
+    logic [15:0] seq;
+
+    $display("%s: every tag re-enabled while a packet granted under the old generation is held on its link", what);
+    for (int t = 0; t < 256; t++) begin
+      if (!tag_used[t])
+        desc_setup(t, (64 * t) % 16384, 6, 2, 1, t % 128, 1, 0);
+      else if (!tag_enabled[t])
+        ring_write(REG_DESC_CTRL + 16'(t), {32'd0, message_head[t], 15'd0, 1'b1}, STATUS_OK);
+      wait_credit(t, 2000);
+
+      link = t % 4;
+      seq = message_head[t];
+      link_pause[link] = 1'b1;
+      id = packet_count;
+      send_good(link, t, seq, 4);
+      wait_head_flit(id, 2000);
+      wait_cycles(30);
+      desc_disable(t);
+
+      enable_pending[t] = 1'b1;
+      enable_head[t] = seq + 16'd1;
+      ring_drive(request_frame(1'b1, 7'd0, REG_DESC_CTRL + 16'(t), {32'd0, seq + 16'd1, 15'd0, 1'b1}));
+      ring_release();
+      ring_wait(1'b1, REG_DESC_CTRL + 16'(t), OPEN_HOLD_RING_CYCLES, status, data, got);
+      if (got != (planted("enable_open") && t == 146))
+        fail($sformatf("%s: tag %0d enable %s while its old packet was held after the head flit", what, t,
+                       got ? "answered" : "waited"));
+      link_pause[link] = 1'b0;
+      if (!got)
+        ring_wait(1'b1, REG_DESC_CTRL + 16'(t), 4000, status, data, got);
+      if (!got || status !== STATUS_OK) begin
+        fail($sformatf("%s: enable of tag %0d after its old packet: %s", what, t,
+                       got ? status_name(status) : "no response"));
+        enable_pending[t] = 1'b0;
+      end else begin
+        tag_enabled[t] = 1'b1;
+        tag_used[t] = 1'b1;
+        tag_generation[t] = !tag_generation[t];
+      end
+      if (pkt_state[id] != STATE_COMPLETE)
+        fail($sformatf("%s: the enable of tag %0d answered before %s was written", what, t, packet_name(id)));
+      wait_credit(t, 2000);
+      expect_head_valid[t] = 1'b1;
+      expect_head[t] = seq + 16'd1;
+    end
+    drain(5000);
+  endtask
+
+  // Tags first and second (0 for none) are left with a post pending behind a full posting queue. Tag 0 fills the
+  // queue, because its threshold of 1 makes each of its 24 completions post until a post is refused, so tag 0 is
+  // pending too. They come in order on one link, because completions out of order would post several credits at
+  // once. The poller last served tag 0, so it must post first, then second and then tag 0 again.
+  task automatic poll_round(input int first, input int second, input string what);
+    int expected [$];
+    int got [$];
+    int count;
+
+    // The held port shows the first message at once, so the heads are taken before any is sent.
+    expect_head[0] = message_head[0] + 16'd24;
+    if (first != 0)
+      expect_head[first] = message_head[first] + 16'd1;
+    if (second != 0)
+      expect_head[second] = message_head[second] + 16'd1;
+    cmsg_mode = READY_HELD;
+    wait_cycles(4);
+    for (int i = 0; i < 24; i++)
+      send_good(0, 0, expect_head[0] - 16'd24 + 16'(i), 4);
+    wait_written(5000);
+    if (first != 0)
+      send_good(first % 4, first, expect_head[first] - 16'd1, 4);
+    if (second != 0)
+      send_good(second % 4, second, expect_head[second] - 16'd1, 4);
+    wait_written(5000);
+
+    message_tags.delete();
+    record_messages = 1'b1;
+    cmsg_mode = READY_ALWAYS;
+    drain(20000);
+    record_messages = 1'b0;
+
+    if (first != 0)
+      expected.push_back(first);
+    if (second != 0)
+      expected.push_back(second);
+    expected.push_back(0);
+    if (planted("poll_order") && first == 24) begin
+      expected.delete();
+      expected.push_back(24);
+      expected.push_back(0);
+      expected.push_back(152);
+    end
+    count = 0;
+    while (count < message_tags.size() - 1 && message_tags[count] == 0)
+      count++;
+    for (int i = count; i < message_tags.size(); i++)
+      got.push_back(message_tags[i]);
+    if (!same_order(got, expected))
+      fail($sformatf("%s: pending posts in the order %s after %0d posts of tag 0, expected %s", what, tag_list(got),
+                     count, tag_list(expected)));
+  endtask
+
+  function automatic bit same_order(input int a [$], input int b [$]);
+    if (a.size() != b.size())
+      return 1'b0;
+    foreach (a[i])
+      if (a[i] != b[i])
+        return 1'b0;
+    return 1'b1;
+  endfunction
+
+  function automatic string tag_list(input int tags [$]);
+    string text;
+    text = "";
+    foreach (tags[i])
+      text = {text, (i > 0) ? " " : "", $sformatf("%0d", tags[i])};
+    return text;
+  endfunction
+
+  // Each tag from 1 to 127 is paired with the one 128 above it, so that every node of the poller's pass after its
+  // last tag finds the first tag with nothing beside it. Tags 64 and 128 alone cover the top node's two halves.
+  task automatic poll_sweep(input string what);
+    $display("%s: pending posts of single tags and pairs, each after a post of tag 0", what);
+    drain(20000);
+    for (int t = 0; t < 256; t++)
+      expect_head_valid[t] = 1'b1;
+    for (int t = 0; t < 256; t++)
+      expect_head[t] = message_head[t];
+    ring_write(REG_DESC_HIGH + 16'd0, desc_high(shadow_node[0], 7'd1), STATUS_OK);
+    poll_round(0, 0, what);
+    poll_round(64, 0, what);
+    poll_round(128, 0, what);
+    for (int t = 1; t < 128; t++)
+      poll_round(t, t + 128, what);
+  endtask
+
+  // Requests behind the head by lags whose highest differing bit is each of bits 0 to 14, with bit 15 of seq and
+  // head both 0 and both 1, the example of 1,030 behind 1,100, a wrap of the sequence space, and requests ahead of
+  // the head by 64 to 32767, which wait and are dropped under RETRY.
+  task automatic behind_case(input int lane, input int tag, input int seq, input bit behind, input bit planted_wait);
+    send(lane, tag, seq, 4, 0, 1'b1, EXPECT_DROP);
+    if (behind && !planted_wait)
+      expect_error[lane][ERR_BEHIND] += 1;
+    else
+      expect_error[lane][ERR_RETRY] += 1;
+  endtask
+
+  // A request ahead of the window asks 32 times, 16 cycles or more apart, so the RETRY drops are waited for.
+  task automatic check_behind(input string what);
+    drain(20000);
+    wait_cycles(6000);
+    for (int l = 0; l < 4; l++) begin
+      ring_read_check(REG_ERR_COUNT + 16'(8 * l + ERR_BEHIND), 64'(expect_error[l][ERR_BEHIND]),
+                      $sformatf("%s: lane %0d BEHIND", what, l));
+      ring_read_check(REG_ERR_COUNT + 16'(8 * l + ERR_RETRY), 64'(expect_error[l][ERR_RETRY]),
+                      $sformatf("%s: lane %0d RETRY", what, l));
+    end
+  endtask
+
+  task automatic behind_sweep();
+    desc_setup(140, 0, 6, 2, 1, 64, 1, 32767);
+    desc_setup(141, 1024, 6, 2, 1, 65, 1, 65535);
+    desc_setup(142, 2048, 6, 2, 1, 66, 1, 1100);
+    desc_setup(143, 3072, 6, 2, 1, 67, 1, 0);
+    for (int t = 140; t < 144; t++)
+      wait_credit(t, 2000);
+
+    $display("retries: requests behind heads 32767 and 65535 by 1 to 16384");
+    for (int k = 0; k < 15; k++) begin
+      behind_case(k % 4, 140, 32767 - (1 << k), 1'b1, planted("behind_lag") && k == 10);
+      behind_case((k + 1) % 4, 141, 65535 - (1 << k), 1'b1, 1'b0);
+    end
+    check_behind("retries: behind by powers of two");
+
+    $display("retries: 1,030 behind 1,100, across the wrap, and ahead by 64 to 32767");
+    behind_case(0, 142, 70, 1'b1, 1'b0);
+    behind_case(1, 142, 1100 - 1024, 1'b1, 1'b0);
+    behind_case(2, 142, 1100 - 1100, 1'b1, 1'b0);
+    behind_case(3, 142, 65535, 1'b1, 1'b0);
+    behind_case(0, 143, 32768, 1'b1, 1'b0);
+    behind_case(1, 143, 65535, 1'b1, 1'b0);
+    behind_case(2, 143, 32767, 1'b0, 1'b0);
+    for (int k = 6; k < 15; k++)
+      behind_case(k % 4, 143, 1 << k, 1'b0, 1'b0);
+    check_behind("retries: behind and ahead of the head");
+    for (int t = 140; t < 144; t++) begin
+      expect_head_valid[t] = 1'b1;
+      expect_head[t] = message_head[t];
+    end
+  endtask
+
+  // Completions on lanes first_lane and second_lane reach the completion pipeline in one cycle after it has idled,
+  // and the last operation that it took was a lone completion on lane last_lane. The round-robin pick must take the
+  // first of the two lanes after last_lane, and the posts of their tags (threshold 1) come out in that order. The
+  // two packets are held on their links after the head flit and released together, and each writes one bank of its
+  // own, so their last words must be written in one cycle, or the case cannot be judged.
+  task automatic arbiter_case(input int lone_tag, input int tags [2], input int last_lane, input int first_lane,
+                              input int second_lane, input string what);
+    int lanes [2];
+    int ids [2];
+    longint done [2];
+    int winner;
+    int expected;
+    int order [$];
+
+    lanes[0] = first_lane;
+    lanes[1] = second_lane;
+    expected = ((first_lane - last_lane + 3) % 4 <= (second_lane - last_lane + 3) % 4) ? 0 : 1;
+    if (planted("arbiter_order") && last_lane == 1 && first_lane == 1 && second_lane == 2)
+      expected = 0;
+
+    ids[0] = packet_count;
+    send_good(last_lane, lone_tag, message_head[lone_tag], 4);
+    wait_complete(ids[0], 2000);
+    wait_cycles(100);
+
+    for (int i = 0; i < 2; i++) begin
+      link_pause[lanes[i]] = 1'b1;
+      ids[i] = packet_count;
+      send_good(lanes[i], tags[i], message_head[tags[i]], 4);
+    end
+    for (int i = 0; i < 2; i++)
+      wait_head_flit(ids[i], 2000);
+    wait_cycles(30);
+    message_tags.delete();
+    record_messages = 1'b1;
+    link_pause[first_lane] = 1'b0;
+    link_pause[second_lane] = 1'b0;
+    done = '{0, 0};
+    for (int n = 0; n < 2000 && (done[0] == 0 || done[1] == 0); n++) begin
+      @(negedge clk);
+      for (int i = 0; i < 2; i++)
+        if (done[i] == 0 && pkt_state[ids[i]] == STATE_COMPLETE)
+          done[i] = cycle;
+    end
+    drain(5000);
+    record_messages = 1'b0;
+
+    foreach (message_tags[i])
+      if (message_tags[i] == tags[0] || message_tags[i] == tags[1])
+        order.push_back(message_tags[i]);
+    if (done[0] == 0 || done[0] != done[1])
+      fail($sformatf("%s: lanes %0d and %0d wrote their last words in cycles %0d and %0d, so the pick is not judged",
+                     what, first_lane, second_lane, done[0], done[1]));
+    else if (order.size() != 2)
+      fail($sformatf("%s: %0d credit messages for tags %0d and %0d, expected 2", what, order.size(), tags[0], tags[1]));
+    else begin
+      winner = (order[0] == tags[0]) ? 0 : 1;
+      if (winner != expected)
+        fail($sformatf("%s: after a lone completion on lane %0d, lane %0d was taken before lane %0d", what, last_lane,
+                       lanes[winner], lanes[1 - winner]));
+    end
+    expect_head_valid[lone_tag] = 1'b1;
+    expect_head[lone_tag] = message_head[lone_tag];
+    for (int i = 0; i < 2; i++) begin
+      expect_head_valid[tags[i]] = 1'b1;
+      expect_head[tags[i]] = message_head[tags[i]];
+    end
+  endtask
+
+  // Each lane as the last one taken, followed by the two lanes after it and by the two before it. Tag first's words
+  // go to bank 0 and tag first + 1's to bank 2, with a stride of 4.
+  task automatic arbiter_after_idle(input int first, input string what);
+    int tags [2];
+    int modes [4];
+    $display("%s: tags %0d to %0d, two completions in one cycle after an idle pipeline, each lane as the last one taken",
+             what, first, first + 2);
+    tags[0] = first;
+    tags[1] = first + 1;
+    desc_setup(first, 12288, 6, 5, 4, 70, 1, 0);
+    desc_setup(first + 1, 12290, 6, 5, 4, 71, 1, 0);
+    desc_setup(first + 2, 14336, 6, 2, 1, 72, 1, 0);
+    for (int t = first; t < first + 3; t++)
+      wait_credit(t, 2000);
+    for (int b = 0; b < 4; b++) begin
+      modes[b] = bank_mode[b];
+      bank_mode[b] = READY_ALWAYS;
+    end
+    drain(20000);
+    for (int c = 0; c < 4; c++) begin
+      if (c < 3)
+        arbiter_case(first + 2, tags, c, c, c + 1, what);
+      else
+        arbiter_case(first + 2, tags, c, 0, c, what);
+      arbiter_case(first + 2, tags, c, (c + 2) % 4 < (c + 3) % 4 ? (c + 2) % 4 : (c + 3) % 4,
+                   (c + 2) % 4 < (c + 3) % 4 ? (c + 3) % 4 : (c + 2) % 4, what);
+    end
+    for (int b = 0; b < 4; b++)
+      bank_mode[b] = modes[b];
+  endtask
+
   // watchdog
   initial begin : watchdog
     longint limit_ns;
@@ -2765,6 +3490,12 @@ module rxu_tb;
 
   initial begin : run
     trace = $test$plusargs("trace");
+    if (!$value$plusargs("bad_expectation=%s", bad_expectation))
+      bad_expectation = "";
+    if (!$value$plusargs("lapped_bound_shift=%d", lapped_bound_shift))
+      lapped_bound_shift = 0;
+    if (bad_expectation != "" || lapped_bound_shift != 0)
+      $display("bad expectation %s, LAPPED bound moved by %0d: the run must fail", bad_expectation, lapped_bound_shift);
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
     $display("test %s, IN_FLIGHT %0d, credit limit %0d", test_name, LANE_IN_FLIGHT, CREDIT_LIMIT);
@@ -2821,6 +3552,7 @@ module rxu_tb;
     if (test_name == "errors") begin
       run_errors();
       run_resend();
+      run_lapped();
       end_run();
     end
   end
@@ -2875,3 +3607,4 @@ module rxu_tb;
   end
 
 endmodule
+
diff --git a/tests/cases/bench_checks.txt b/tests/cases/bench_checks.txt
index 91ed6e9..c1d2a9c 100644
--- a/tests/cases/bench_checks.txt
+++ b/tests/cases/bench_checks.txt
@@ -5,3 +5,31 @@
 # The ring run's boundary around the enable moved by one cycle either way: the packets at the true boundary must fail the run.
 +test=ring +enable_boundary_shift=1 | granted; it must be dropped
 +test=ring +enable_boundary_shift=-1 | dropped; it must be granted
+# The bench's LAPPED bound moved by one either way: the late copies at the true bound must fail the errors, ring and reset_main runs.
++test=errors +lapped_bound_shift=1 | errors: a second copy one behind the head: lane 0 LAPPED
++test=errors +lapped_bound_shift=-1 | lapped: 128 slots: lane 1 WINDOW
++test=ring +lapped_bound_shift=1 | ring: 256 slots after DESC_LOW and DESC_HIGH writes: lane 0 LAPPED
++test=ring +lapped_bound_shift=-1 | ring: 128 slots after a DESC_LOW write: lane 3 WINDOW
++test=reset_main +lapped_bound_shift=1 | reset_main: 128 slots kept by the main reset: lane 0 LAPPED
++test=reset_main +lapped_bound_shift=-1 | reset_main: 128 slots kept by the main reset: lane 1 WINDOW
+# The errors run's copy over the next lap taken to count under WINDOW, as it did before LAPPED.
++test=errors +bad_expectation=resend_window | resend: lane 3 error counter 5
+# The late copy's lag taken from the head before the completion just ahead of it in the pipeline.
++test=errors +bad_expectation=forwarded_head | head forwarded from the completion ahead: lane 0 LAPPED
+# A LAPPED clear taken to keep the count, and the aimed clears all moved before the event.
++test=errors +bad_expectation=lapped_clear | after the clear of lane 0 LAPPED: lane 0 LAPPED
++test=errors +bad_expectation=lapped_aim | never put the event on both sides of the clear
+# LAPPED taken to survive the main reset.
++test=reset_main +bad_expectation=reset_lapped | lane 0 error counter 7
+# The copy's bits taken to read back in DESC_HIGH, the copy taken from a DESC_HIGH write's data, node and threshold taken to be cleared by a DESC_LOW write.
++test=ring +bad_expectation=copy_bits | DESC_HIGH: read
++test=ring +bad_expectation=high_copy | ring: 256 slots after DESC_LOW and DESC_HIGH writes: lane 0 LAPPED
++test=ring +bad_expectation=low_fields | node and threshold kept: DESC_HIGH: read
+# The enable of tag 146 taken to be answered while its old packet is still held on its link.
++test=review +bad_expectation=enable_open | review: tag 146 enable waited while its old packet was held
+# The pending posts of tags 24 and 152 taken to wrap to tag 0 before tag 152.
++test=posts +bad_expectation=poll_order | expected 24 0 152
+# The request 1,024 behind a head of 32767 taken to wait and be dropped under RETRY.
++test=retries +bad_expectation=behind_lag | retries: behind by powers of two: lane 2 BEHIND
+# Lane 1 taken to win over lane 2 right after a lone completion on lane 1, both arriving in one cycle.
++test=ooo +bad_expectation=arbiter_order | after a lone completion on lane 1, lane 2 was taken before lane 1
