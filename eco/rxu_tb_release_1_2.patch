diff --git a/tb/rxu_tb.sv b/tb/rxu_tb.sv
index 6562b85..02e688d 100644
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
@@ -1645,17 +1659,17 @@ module rxu_tb;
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
@@ -1825,6 +1839,7 @@ module rxu_tb;
 
     for (int l = 0; l < 4; l++)
       desc_setup(40 + l, l, 6, 5, 4, 20 + l, 1, 0);
+    desc_setup(58, 8192, 6, 2, 1, 36, 1, 0);
     send(0, 60, 9, 4, 0, 1'b1, EXPECT_DROP);
     expect_error[0][ERR_DISABLED] += 1;
     for (int l = 0; l < 4; l++)
@@ -1870,6 +1885,7 @@ module rxu_tb;
         data !== desc_low(shadow_base[44], shadow_slots_log2[44], shadow_pitch_log2[44], shadow_stride[44]))
       fail($sformatf("read behind forwarded frames: %s %h", got ? status_name(status) : "no response", data));
     drain(40000);
+    static_copy_writes();
 
     // re-enable with a packet granted and waiting at a held bank
     $display("ring: re-enable with a packet waiting at a held bank");
@@ -1957,6 +1973,7 @@ module rxu_tb;
     drain(5000);
     ring_read_check(REG_DESC_BITMAP + 16'd74, 64'd1 << 5, "tag 74 bitmap before the reset");
     ring_read_check(REG_DESC_BITMAP + 16'd200, (64'd1 << 9) | (64'd1 << 63), "tag 200 bitmap before the reset");
+    lapped_before_reset();
 
     for (int l = 0; l < 4; l++)
       desc_setup(70 + l, l, 6, 5, 4, 40 + l, 1, 0);
@@ -1998,7 +2015,7 @@ module rxu_tb;
     if (!sweep_done || response_cycle < sweep_end_cycle)
       fail("UNIT_STATUS answered before the end of the sweep");
     $display("reset_main: sweep ended %0d cycles after the release", sweep_end_cycle - release_cycle);
-    check_after_main_reset(70, 74);
+    check_after_main_reset(70, 76);
     check_after_main_reset(200, 200);
     ring_read(REG_DESC_LOW + 16'd80, data);
     if (data === new_low) begin
@@ -2011,8 +2028,18 @@ module rxu_tb;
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
@@ -2107,6 +2134,7 @@ module rxu_tb;
                      REG_DESC_LOW + 16'd95, count + 8'd1));
     shadow_base[95] = value[13:0];
     shadow_slots_log2[95] = value[19:16];
+    shadow_copy[95] = value[19:16];
     shadow_pitch_log2[95] = value[27:24];
     shadow_stride[95] = value[45:32];
     ring_read_check(REG_DESC_LOW + 16'd95, value, "write completed across the ring reset");
@@ -2679,10 +2707,14 @@ module rxu_tb;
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
@@ -2736,6 +2768,377 @@ module rxu_tb;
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
   // watchdog
   initial begin : watchdog
     longint limit_ns;
@@ -2765,6 +3168,12 @@ module rxu_tb;
 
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
@@ -2821,6 +3230,7 @@ module rxu_tb;
     if (test_name == "errors") begin
       run_errors();
       run_resend();
+      run_lapped();
       end_run();
     end
   end
@@ -2875,3 +3285,4 @@ module rxu_tb;
   end
 
 endmodule
+
diff --git a/tests/cases/bench_checks.txt b/tests/cases/bench_checks.txt
index 91ed6e9..c986591 100644
--- a/tests/cases/bench_checks.txt
+++ b/tests/cases/bench_checks.txt
@@ -5,3 +5,23 @@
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
