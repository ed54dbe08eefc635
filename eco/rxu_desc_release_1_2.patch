diff -ruN a/rtl/rxu_desc.sv b/rtl/rxu_desc.sv
--- a/rtl/rxu_desc.sv
+++ b/rtl/rxu_desc.sv
@@ -184,10 +184,11 @@
   logic [TAG_W-1:0] cpl_static_addr;
   logic             cfg_static_busy;
   logic             cfg_static_low;
-  logic             cfg_static_high;
   logic             cfg_static_write;
+  logic             cfg_static_copy;
   logic [TAG_W-1:0] cfg_static_addr;
   logic [63:0]      cfg_static_wdata;
+  logic [63:0]      cfg_static_high_wdata;
 
   // register file writes, sweep first
   logic [1:0]  bitmap_write;
@@ -208,7 +209,7 @@
 
   rxu_sram_256x64 u_static_low (
     .clk   (clk),
-    .enable(alloc_static_read || cfg_static_low),
+    .enable(alloc_static_read || cfg_static_busy),
     .write (cfg_static_low && cfg_static_write),
     .addr  (cfg_static_busy ? cfg_static_addr : alloc_static_addr),
     .wdata (cfg_static_wdata),
@@ -217,10 +218,10 @@
 
   rxu_sram_256x64 u_static_high (
     .clk   (clk),
-    .enable(cpl_static_read || cfg_static_high),
-    .write (cfg_static_high && cfg_static_write),
+    .enable(cpl_static_read || cfg_static_busy),
+    .write (cfg_static_copy),
     .addr  (cfg_static_busy ? cfg_static_addr : cpl_static_addr),
-    .wdata (cfg_static_wdata),
+    .wdata (cfg_static_high_wdata),
     .rdata (static_high_rdata)
   );
 
@@ -455,10 +456,11 @@
     .request_data      (cfg_data_pin),
     .static_busy       (cfg_static_busy),
     .static_low        (cfg_static_low),
-    .static_high       (cfg_static_high),
     .static_write      (cfg_static_write),
+    .static_copy       (cfg_static_copy),
     .static_addr       (cfg_static_addr),
     .static_wdata      (cfg_static_wdata),
+    .static_high_wdata (cfg_static_high_wdata),
     .static_low_rdata  (static_low_rdata),
     .static_high_rdata (static_high_rdata),
     .enabled           (enabled),
diff -ruN a/rtl/rxu_desc_cfg.sv b/rtl/rxu_desc_cfg.sv
--- a/rtl/rxu_desc_cfg.sv
+++ b/rtl/rxu_desc_cfg.sv
@@ -1,7 +1,7 @@
 // Configuration port of the descriptor partition.
-// One access at a time is decoded from the pin registers and answered with a one-cycle response. Static fields
-// take one cycle of both static SRAMs, descriptor control and bitmap reads and enables go through the completion
-// pipeline, and an enable first waits until the tag has no open grant.
+// One access at a time is decoded from the pin registers and answered with a one-cycle response. A static read
+// takes one cycle of both static SRAMs and a static write two, descriptor control and bitmap reads and enables go
+// through the completion pipeline, and an enable first waits until the tag has no open grant.
 module rxu_desc_cfg
   import rxu_pkg::*;
 (
@@ -20,10 +20,11 @@
   // static SRAMs
   output logic             static_busy,
   output logic             static_low,
-  output logic             static_high,
   output logic             static_write,
+  output logic             static_copy,
   output logic [TAG_W-1:0] static_addr,
   output logic [63:0]      static_wdata,
+  output logic [63:0]      static_high_wdata,
   input  logic [63:0]      static_low_rdata,
   input  logic [63:0]      static_high_rdata,
 
@@ -69,6 +70,11 @@
 
   state_t state;
 
+  // A write of either static word holds both static SRAMs for two cycles. The first writes the low word, or
+  // reads it for a DESC_HIGH write, and reads the high word. The second (static_copy) writes the high word with
+  // its fields and the copy of slots_log2 that the completion pipeline reads, and answers the access.
+  logic static_first;
+
   // decode
   logic [TAG_W-1:0] tag;
   logic             is_low;
@@ -138,6 +144,8 @@
       STATIC_DATA: begin
         respond = 1'b1;
         respond_data = is_low ? static_low_rdata : static_high_rdata;
+        // the copy of slots_log2 is not a field of DESC_HIGH and reads as 0
+        respond_data[SLOTS_COPY_LSB +: 4] = 4'd0;
       end
       RESULT: begin
         if (result_valid) begin
@@ -172,7 +180,7 @@
           end
         end
         STATIC: begin
-          state <= request_write ? IDLE : STATIC_DATA;
+          state <= static_first ? STATIC : request_write ? IDLE : STATIC_DATA;
         end
         STATIC_DATA: begin
           state <= IDLE;
@@ -199,13 +207,39 @@
     end
   end
 
+  // A static write answers in its second cycle. The response registers load in both cycles with the same
+  // values, and only the valid waits.
   always_ff @(posedge clk) begin
     if (reset) begin
       response_valid <= 1'b0;
     end else begin
-      response_valid <= respond;
+      response_valid <= respond && !static_first;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      static_copy <= 1'b0;
+    end else begin
+      static_copy <= static_first;
+    end
+  end
+
+  // synthesis translate_off
+  // The second cycle of a static write is never IDLE's, so a request must not arrive in it. The ring node has one
+  // access at a time and sends the next only after this one's response, which leaves in that cycle. The check waits
+  // for the first reset, since a simulation that starts the registers at random values can show both before it.
+  logic reset_seen = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      reset_seen <= 1'b1;
+    end
+    if (reset_seen && !reset && static_copy && request_valid) begin
+      $error("configuration request in the second cycle of a static write");
     end
   end
+  // synthesis translate_on
 
   always_ff @(posedge clk) begin
     if (respond) begin
@@ -216,8 +250,8 @@
 
   // static access
   assign static_busy = state == STATIC;
+  assign static_first = static_busy && request_write && !static_copy;
   assign static_low = static_busy && is_low;
-  assign static_high = static_busy && is_high;
   assign static_write = request_write;
   assign static_addr = tag;
 
@@ -229,6 +263,22 @@
     end
   end
 
+  // The high word as the second cycle of a static write writes it: for a DESC_LOW write its own fields as read in
+  // the first cycle and the new slots_log2, for a DESC_HIGH write the new fields and slots_log2 as the low word
+  // held it. The high SRAM writes only in that cycle.
+  always_comb begin
+    static_high_wdata = '0;
+    if (is_low) begin
+      static_high_wdata[22:16] = static_high_rdata[22:16];
+      static_high_wdata[6:0] = static_high_rdata[6:0];
+      static_high_wdata[SLOTS_COPY_LSB +: 4] = request_data[19:16];
+    end else begin
+      static_high_wdata[22:16] = request_data[22:16];
+      static_high_wdata[6:0] = request_data[6:0];
+      static_high_wdata[SLOTS_COPY_LSB +: 4] = static_low_rdata[19:16];
+    end
+  end
+
   // pipeline operation
   assign query_tag = tag;
   assign config_valid = state == PIPE;
diff -ruN a/rtl/rxu_desc_cpl.sv b/rtl/rxu_desc_cpl.sv
--- a/rtl/rxu_desc_cpl.sv
+++ b/rtl/rxu_desc_cpl.sv
@@ -51,7 +51,7 @@
   output logic                        static_read,
   output logic [TAG_W-1:0]            static_addr,
   /* verilator lint_off UNUSEDSIGNAL */
-  // only node and threshold of the high static word are used
+  // only node, threshold and the copy of slots_log2 of the high static word are used
   input  logic [63:0]                 static_rdata,
   /* verilator lint_on UNUSEDSIGNAL */
 
@@ -238,6 +238,7 @@
   logic [6:0]       r2_credits;
   logic [6:0]       r2_node;
   logic [6:0]       r2_threshold;
+  logic [3:0]       r2_slots;
   logic [63:0]      r2_seq_bit;
   logic [9:0]       r2_seq_high_less;
   logic             r2_gen_match;
@@ -333,6 +334,7 @@
       r2_credits <= read_credits;
       r2_node <= static_rdata[6:0];
       r2_threshold <= static_rdata[22:16];
+      r2_slots <= static_rdata[SLOTS_COPY_LSB +: 4];
       r2_seq_bit <= 64'd1 << r1_seq[5:0];
       r2_seq_high_less <= r1_seq[SEQ_W-1:6] - 10'd1;
       r2_gen_match <= r1_gen == generation[r1_tag];
@@ -373,6 +375,16 @@
     .advance     (advance_count)
   );
 
+  // A completion outside the window is LAPPED when its slot's next lap, seq + 2^slots_log2, has entered the
+  // window, that is when its lag (head - seq) mod 2^16 plus 63 reaches 2^slots_log2. Otherwise it stays WINDOW.
+  logic [SEQ_W-1:0] lag;
+  logic [SEQ_W:0]   lag_reach;
+  logic             lapped;
+
+  assign lag = update_head - r2_seq;
+  assign lag_reach = {1'b0, lag} + (SEQ_W + 1)'(WINDOW - 1);
+  assign lapped = (lag_reach >> r2_slots) != '0;
+
   logic [63:0]      next_bitmap;
   logic [SEQ_W-1:0] next_head;
   logic [6:0]       next_advance;
@@ -420,7 +432,7 @@
       r3_threshold <= r2_threshold;
       r3_accept <= next_accept;
       r3_error <= r2_kind == OP_DONE && (advance_stale || advance_outside || advance_duplicate);
-      r3_error_kind <= advance_duplicate ? 3'(ERR_DUPLICATE) : advance_outside ? 3'(ERR_WINDOW) : 3'(ERR_STALE);
+      r3_error_kind <= advance_duplicate ? 3'(ERR_DUPLICATE) : advance_outside ? (lapped ? 3'(ERR_LAPPED) : 3'(ERR_WINDOW)) : 3'(ERR_STALE);
       r3_match1 <= r2_match1;
     end
   end
diff -ruN a/rtl/rxu_desc_errors.sv b/rtl/rxu_desc_errors.sv
--- a/rtl/rxu_desc_errors.sv
+++ b/rtl/rxu_desc_errors.sv
@@ -1,4 +1,4 @@
-// Error counters, four lanes by seven kinds, saturating
+// Error counters, four lanes by eight kinds, saturating
 module rxu_desc_errors
   import rxu_pkg::*;
 (
@@ -95,6 +95,39 @@
     end
   end
 
-  assign read_count = access_kind == 3'd7 ? '0 : count[access_lane][access_kind];
+  // LAPPED: completions behind the head whose slot's next lap had entered the window. Each counter has its own
+  // incrementer and clock gate, like LENGTH, so that the older counters keep their logic.
+  logic [31:0] lapped_count [LANES];
+
+  for (genvar l = 0; l < LANES; l++) begin : g_lapped
+    logic clear;
+    logic done_hit;
+
+    assign clear = clear_valid && access_lane == 2'(l) && access_kind == 3'(ERR_LAPPED);
+    assign done_hit = done_valid && done_lane == 2'(l) && done_kind == 3'(ERR_LAPPED);
+
+    logic        count_clk;
+    logic [31:0] value;
+
+    rxu_clock_gate u_gate (
+      .clk       (clk),
+      .enable    (reset || clear || done_hit),
+      .scan_en   (scan_en),
+      .gated_clk (count_clk)
+    );
+
+    // A clear in the same cycle as an event wins, and the event is lost.
+    always_ff @(posedge count_clk) begin
+      if (reset || clear) begin
+        value <= '0;
+      end else begin
+        value <= saturating_increment(value);
+      end
+    end
+
+    assign lapped_count[l] = value;
+  end
+
+  assign read_count = access_kind == 3'(ERR_LAPPED) ? lapped_count[access_lane] : count[access_lane][access_kind];
 
 endmodule
diff -ruN a/rtl/rxu_pkg.sv b/rtl/rxu_pkg.sv
--- a/rtl/rxu_pkg.sv
+++ b/rtl/rxu_pkg.sv
@@ -82,6 +82,11 @@
   localparam int ERR_STALE = 4;
   localparam int ERR_WINDOW = 5;
   localparam int ERR_DUPLICATE = 6;
+  // kinds 0 to 6 share one array of counters; LAPPED, added in release 1.2, has counters of its own
   localparam int ERR_KINDS = 7;
+  localparam int ERR_LAPPED = 7;
+
+  // copy of slots_log2 in the high static word, which the completion pipeline reads (bits 51:48)
+  localparam int SLOTS_COPY_LSB = 48;
 
 endpackage
