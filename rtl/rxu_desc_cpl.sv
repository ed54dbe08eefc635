// Completion pipeline of the descriptor partition.
// One operation per cycle, a completion, an enable, a configuration read or a pending post, is picked round-robin
// and reads its bitmap, head copy 0 and high static word. The bitmap and head are updated in one cycle and the
// credits due and the post decision in the next, whose results are written to the register files at its end.
// Every update still between its read and its write is forwarded by tag to the younger operations.
module rxu_desc_cpl
  import rxu_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        ready,
  input  logic                        static_busy,

  // completions from the pin registers
  input  logic [LANES-1:0]            done_valid,
  input  logic [LANES-1:0][TAG_W-1:0] done_tag,
  input  logic [LANES-1:0][SEQ_W-1:0] done_seq,
  input  logic [LANES-1:0]            done_gen,
  output logic [LANES-1:0]            done_credit,

  // configuration operations
  input  logic                        config_valid,
  input  logic                        config_enable,
  input  logic [TAG_W-1:0]            config_tag,
  input  logic [SEQ_W-1:0]            config_head,
  output logic                        config_take,
  output logic                        result_valid,
  output logic [SEQ_W-1:0]            result_head,
  output logic [6:0]                  result_credits,
  output logic [63:0]                 result_bitmap,
  output logic                        result_pending,

  // memories
  output logic [1:0]                  bitmap_read,
  output logic [6:0]                  bitmap_read_addr,
  input  logic [63:0]                 bitmap_rdata_even,
  input  logic [63:0]                 bitmap_rdata_odd,
  output logic [1:0]                  bitmap_write,
  output logic [6:0]                  bitmap_write_addr,
  output logic [63:0]                 bitmap_wdata,
  output logic                        head_read,
  output logic [6:0]                  head_read_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  // the top bits of each head word are spare
  input  logic [63:0]                 head_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                        head_write,
  output logic [6:0]                  head_write_addr,
  output logic [63:0]                 head_wdata,
  output logic [63:0]                 head_wmask,
  output logic                        static_read,
  output logic [TAG_W-1:0]            static_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  // only node, threshold and the copy of slots_log2 of the high static word are used
  input  logic [63:0]                 static_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  // descriptor flags
  input  logic [255:0]                generation,
  output logic                        commit_valid,
  output logic [TAG_W-1:0]            commit_tag,
  output logic                        completed_valid,
  output logic [TAG_W-1:0]            completed_tag,

  // posting queue
  input  logic                        post_empty,
  input  logic                        post_full,
  output logic                        post_push,
  output logic [6:0]                  post_node,
  output logic [TAG_W-1:0]            post_tag,
  output logic [6:0]                  post_count,
  output logic [SEQ_W-1:0]            post_head,

  // rejected completions
  output logic                        error_valid,
  output logic [1:0]                  error_lane,
  output logic [2:0]                  error_kind
);

  localparam int ENTRY_W = TAG_W + SEQ_W + 1;
  localparam int SOURCES = LANES + 2;
  localparam int SOURCE_CONFIG = LANES;
  localparam int SOURCE_POLL = LANES + 1;

  // operations
  localparam logic [1:0] OP_DONE = 2'd0;
  localparam logic [1:0] OP_ENABLE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_POLL = 2'd3;

  // completion queues
  logic [LANES-1:0]              queue_empty;
  logic [LANES-1:0][ENTRY_W-1:0] queue_head;
  logic [SOURCES-1:0]            source_request;
  logic [2:0]                    last_source;
  logic                          pick_found;
  logic [2:0]                    pick_source;
  logic                          dispatch;
  logic [LANES-1:0]              queue_pop;

  for (genvar l = 0; l < LANES; l++) begin : g_queue
    rxu_desc_fifo #(
      .WIDTH (ENTRY_W)
    ) u_queue (
      .clk       (clk),
      .reset     (reset),
      .push      (done_valid[l]),
      .push_data ({done_tag[l], done_seq[l], done_gen[l]}),
      .pop       (queue_pop[l]),
      .head      (queue_head[l]),
      .empty     (queue_empty[l]),
      /* verilator lint_off PINCONNECTEMPTY */
      // The lane's four completion credits bound the queue, so full is not needed.
      .full      ()
      /* verilator lint_on PINCONNECTEMPTY */
    );

    assign queue_pop[l] = dispatch && pick_source == 3'(l);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      done_credit <= '0;
    end else begin
      done_credit <= queue_pop;
    end
  end

  // pending posts
  logic [255:0]     pending;
  logic             poll_found;
  logic [TAG_W-1:0] poll_tag;
  logic             poll_pick_found;
  logic [TAG_W-1:0] poll_pick_tag;
  logic [TAG_W-1:0] poll_last;
  logic             poll_busy;
  logic             poll_ready;

  rxu_desc_pick #(
    .WIDTH (256)
  ) u_poll_pick (
    .request (pending),
    .last    (poll_last),
    .found   (poll_pick_found),
    .index   (poll_pick_tag)
  );

  // The pick is registered to keep it off the dispatch path, so a candidate can be one cycle stale. A stale
  // candidate finds no credits due and changes nothing.
  always_ff @(posedge clk) begin
    if (reset) begin
      poll_found <= 1'b0;
    end else begin
      poll_found <= poll_pick_found;
    end
  end

  always_ff @(posedge clk) begin
    poll_tag <= poll_pick_tag;
  end

  // arbiter
  logic urgent;
  logic others_idle;

  rxu_desc_pick #(
    .WIDTH (SOURCES)
  ) u_pick (
    .request (source_request),
    .last    (last_source),
    .found   (pick_found),
    .index   (pick_source)
  );

  assign dispatch = pick_found && ready && !static_busy;
  assign config_take = dispatch && pick_source == 3'(SOURCE_CONFIG);

  always_ff @(posedge clk) begin
    if (reset) begin
      last_source <= '0;
      poll_last <= '0;
    end else begin
      if (dispatch) begin
        last_source <= pick_source;
      end
      if (dispatch && pick_source == 3'(SOURCE_POLL)) begin
        poll_last <= poll_tag;
      end
    end
  end

  // dispatch
  logic [1:0]       dispatch_kind;
  logic [1:0]       dispatch_lane;
  logic [TAG_W-1:0] dispatch_tag;
  logic [SEQ_W-1:0] dispatch_seq;
  logic             dispatch_gen;

  always_comb begin
    dispatch_lane = pick_source[1:0];
    {dispatch_tag, dispatch_seq, dispatch_gen} = queue_head[pick_source[1:0]];
    dispatch_kind = OP_DONE;
    if (pick_source == 3'(SOURCE_CONFIG)) begin
      dispatch_kind = config_enable ? OP_ENABLE : OP_READ;
      dispatch_tag = config_tag;
      dispatch_seq = config_head;
    end else if (pick_source == 3'(SOURCE_POLL)) begin
      dispatch_kind = OP_POLL;
      dispatch_tag = poll_tag;
    end
  end

  assign bitmap_read = {dispatch && dispatch_tag[0], dispatch && !dispatch_tag[0]};
  assign bitmap_read_addr = dispatch_tag[7:1];
  assign head_read = dispatch;
  assign head_read_addr = dispatch_tag[7:1];
  assign static_read = dispatch;
  assign static_addr = dispatch_tag;

  // stage registers, named by the stage that they feed
  logic             r1_valid;
  logic [1:0]       r1_kind;
  logic [1:0]       r1_lane;
  logic [TAG_W-1:0] r1_tag;
  logic [SEQ_W-1:0] r1_seq;
  logic             r1_gen;
  logic             r1_match1;
  logic             r1_match2;
  logic             r1_match3;

  logic             r2_valid;
  logic [1:0]       r2_kind;
  logic [1:0]       r2_lane;
  logic [TAG_W-1:0] r2_tag;
  logic [SEQ_W-1:0] r2_seq;
  logic [63:0]      r2_bitmap;
  logic [SEQ_W-1:0] r2_head;
  logic [6:0]       r2_credits;
  logic [6:0]       r2_node;
  logic [6:0]       r2_threshold;
  logic [3:0]       r2_slots;
  logic [63:0]      r2_seq_bit;
  logic [9:0]       r2_seq_high_less;
  logic             r2_gen_match;
  logic             r2_match1;
  logic             r2_match2;

  logic             r3_valid;
  logic [1:0]       r3_kind;
  logic [1:0]       r3_lane;
  logic [TAG_W-1:0] r3_tag;
  logic [63:0]      r3_bitmap;
  logic [SEQ_W-1:0] r3_head;
  logic [6:0]       r3_credits;
  logic [6:0]       r3_advance;
  logic [6:0]       r3_node;
  logic [6:0]       r3_threshold;
  logic             r3_accept;
  logic             r3_error;
  logic [2:0]       r3_error_kind;
  logic             r3_match1;

  logic             r4_valid;
  logic [1:0]       r4_kind;
  logic [63:0]      r4_bitmap;
  logic [SEQ_W-1:0] r4_head;
  logic [6:0]       r4_credits;

  // read stage
  // The match bits are taken at dispatch against the three older operations, so that forwarding selects come
  // straight from flops.
  always_ff @(posedge clk) begin
    if (reset) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= dispatch;
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch) begin
      r1_kind <= dispatch_kind;
      r1_lane <= dispatch_lane;
      r1_tag <= dispatch_tag;
      r1_seq <= dispatch_seq;
      r1_gen <= dispatch_gen;
      r1_match1 <= r1_valid && r1_tag == dispatch_tag;
      r1_match2 <= r2_valid && r2_tag == dispatch_tag;
      r1_match3 <= r3_valid && r3_tag == dispatch_tag;
    end
  end

  logic [63:0]      memory_bitmap;
  logic [22:0]      memory_word;
  logic [63:0]      read_bitmap;
  logic [SEQ_W-1:0] read_head;
  logic [6:0]       read_credits;

  assign memory_bitmap = r1_tag[0] ? bitmap_rdata_odd : bitmap_rdata_even;
  assign memory_word = r1_tag[0] ? head_rdata[54:32] : head_rdata[22:0];

  always_comb begin
    read_bitmap = memory_bitmap;
    read_head = memory_word[15:0];
    read_credits = memory_word[22:16];
    if (r1_match2) begin
      read_bitmap = r3_bitmap;
      read_head = r3_head;
    end else if (r1_match3) begin
      read_bitmap = r4_bitmap;
      read_head = r4_head;
    end
    if (r1_match3) begin
      read_credits = r4_credits;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      r2_valid <= 1'b0;
    end else begin
      r2_valid <= r1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (r1_valid) begin
      r2_kind <= r1_kind;
      r2_lane <= r1_lane;
      r2_tag <= r1_tag;
      r2_seq <= r1_seq;
      r2_bitmap <= read_bitmap;
      r2_head <= read_head;
      r2_credits <= read_credits;
      r2_node <= static_rdata[6:0];
      r2_threshold <= static_rdata[22:16];
      r2_slots <= static_rdata[SLOTS_COPY_LSB +: 4];
      r2_seq_bit <= 64'd1 << r1_seq[5:0];
      r2_seq_high_less <= r1_seq[SEQ_W-1:6] - 10'd1;
      r2_gen_match <= r1_gen == generation[r1_tag];
      r2_match1 <= r1_match1;
      r2_match2 <= r1_match2;
    end
  end

  // update stage
  logic [63:0]      update_bitmap;
  logic [SEQ_W-1:0] update_head;
  logic [6:0]       update_credits;
  logic             advance_accept;
  logic             advance_stale;
  logic             advance_outside;
  logic             advance_duplicate;
  logic [63:0]      advance_bitmap;
  logic [SEQ_W-1:0] advance_head;
  logic [6:0]       advance_count;

  assign update_bitmap = r2_match1 ? r3_bitmap : r2_bitmap;
  assign update_head = r2_match1 ? r3_head : r2_head;
  assign update_credits = r2_match2 ? r4_credits : r2_credits;

  rxu_desc_advance u_advance (
    .bitmap      (update_bitmap),
    .head        (update_head),
    .seq         (r2_seq),
    .seq_high_less (r2_seq_high_less),
    .seq_bit     (r2_seq_bit),
    .gen_match   (r2_gen_match),
    .accept      (advance_accept),
    .stale       (advance_stale),
    .outside     (advance_outside),
    .duplicate   (advance_duplicate),
    .bitmap_next (advance_bitmap),
    .head_next   (advance_head),
    .advance     (advance_count)
  );

  // A completion outside the window is LAPPED when its slot's next lap, seq + 2^slots_log2, has entered the
  // window, that is when its lag (head - seq) mod 2^16 plus 63 reaches 2^slots_log2. Otherwise it stays WINDOW.
  logic [SEQ_W-1:0] lag;
  logic [SEQ_W:0]   lag_reach;
  logic             lapped;

  assign lag = update_head - r2_seq;
  assign lag_reach = {1'b0, lag} + (SEQ_W + 1)'(WINDOW - 1);
  assign lapped = (lag_reach >> r2_slots) != '0;

  logic [63:0]      next_bitmap;
  logic [SEQ_W-1:0] next_head;
  logic [6:0]       next_advance;
  logic             next_accept;

  always_comb begin
    next_bitmap = update_bitmap;
    next_head = update_head;
    next_advance = '0;
    next_accept = 1'b0;
    case (r2_kind)
      OP_DONE: begin
        next_bitmap = advance_bitmap;
        next_head = advance_head;
        next_advance = advance_count;
        next_accept = advance_accept;
      end
      OP_ENABLE: begin
        next_bitmap = '0;
        next_head = r2_seq;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      r3_valid <= 1'b0;
    end else begin
      r3_valid <= r2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (r2_valid) begin
      r3_kind <= r2_kind;
      r3_lane <= r2_lane;
      r3_tag <= r2_tag;
      r3_bitmap <= next_bitmap;
      r3_head <= next_head;
      r3_credits <= update_credits;
      r3_advance <= next_advance;
      r3_node <= r2_node;
      r3_threshold <= r2_threshold;
      r3_accept <= next_accept;
      r3_error <= r2_kind == OP_DONE && (advance_stale || advance_outside || advance_duplicate);
      r3_error_kind <= advance_duplicate ? 3'(ERR_DUPLICATE) : advance_outside ? (lapped ? 3'(ERR_LAPPED) : 3'(ERR_WINDOW)) : 3'(ERR_STALE);
      r3_match1 <= r2_match1;
    end
  end

  // post stage
  logic [6:0] base_credits;
  logic [7:0] credit_sum;
  logic [6:0] credit_total;
  logic       want_post;
  logic       post;
  logic [6:0] next_credits;
  logic       write_bitmap;
  logic       write_head;

  assign base_credits = r3_match1 ? r4_credits : r3_credits;
  assign credit_sum = r3_kind == OP_ENABLE ? 8'(WINDOW) : {1'b0, base_credits} + {1'b0, r3_advance};
  assign credit_total = credit_sum[7] ? 7'h7f : credit_sum[6:0];

  always_comb begin
    case (r3_kind)
      OP_DONE: want_post = r3_accept && credit_sum != '0 && (credit_sum >= {1'b0, r3_threshold} || post_empty);
      OP_ENABLE: want_post = 1'b1;
      OP_POLL: want_post = credit_sum != '0;
      default: want_post = 1'b0;
    endcase
  end

  assign post = r3_valid && want_post && !post_full;

  // poll admission
  // Credits left below the threshold never hold a sender back, so their polls only take idle slots and never slow
  // completions down. Once a post has been refused by a full queue, polls share the slots round-robin until no flag
  // is left, because such a tag's sender can be waiting for those credits.
  always_ff @(posedge clk) begin
    if (reset) begin
      urgent <= 1'b0;
    end else if (r3_valid && want_post && post_full) begin
      urgent <= 1'b1;
    end else if (!poll_pick_found) begin
      urgent <= 1'b0;
    end
  end

  assign others_idle = !config_valid && &queue_empty;
  assign poll_ready = poll_found && !poll_busy && (urgent ? !post_full : (post_empty && others_idle));
  assign source_request = {poll_ready, config_valid, ~queue_empty};

  assign next_credits = post ? '0 : credit_total;
  assign write_bitmap = r3_valid && ((r3_kind == OP_DONE && r3_accept) || r3_kind == OP_ENABLE);
  assign write_head = write_bitmap || post;

  // posting queue
  assign post_push = post;
  assign post_node = r3_node;
  assign post_tag = r3_tag;
  assign post_count = credit_total;
  assign post_head = r3_head;

  // pending flags
  // Any update that leaves credits due unposted marks the tag, below the threshold too, so that the last
  // credits of a stream are posted once the queue is empty. A poll that finds nothing due clears the flag.
  logic leave_due;

  assign leave_due = !post && next_credits != '0 && ((r3_kind == OP_DONE && r3_accept) || r3_kind == OP_ENABLE || r3_kind == OP_POLL);

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
    end else if (r3_valid) begin
      if (leave_due) begin
        pending[r3_tag] <= 1'b1;
      end else if (post || r3_kind == OP_POLL) begin
        pending[r3_tag] <= 1'b0;
      end
    end
  end

  assign poll_busy = (r1_valid && r1_kind == OP_POLL) || (r2_valid && r2_kind == OP_POLL) || (r3_valid && r3_kind == OP_POLL) || (r4_valid && r4_kind == OP_POLL);

  // register file writes
  logic [31:0] head_word;

  assign head_word = {9'd0, next_credits, r3_head};
  assign bitmap_write = {write_bitmap && r3_tag[0], write_bitmap && !r3_tag[0]};
  assign bitmap_write_addr = r3_tag[7:1];
  assign bitmap_wdata = r3_bitmap;
  assign head_write = write_head;
  assign head_write_addr = r3_tag[7:1];
  assign head_wdata = {head_word, head_word};
  assign head_wmask = r3_tag[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  // write stage, held one more cycle for forwarding
  always_ff @(posedge clk) begin
    if (reset) begin
      r4_valid <= 1'b0;
    end else begin
      r4_valid <= r3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (r3_valid) begin
      r4_kind <= r3_kind;
      r4_bitmap <= r3_bitmap;
      r4_head <= r3_head;
      r4_credits <= next_credits;
    end
  end

  // configuration results
  assign result_valid = r3_valid && (r3_kind == OP_READ || r3_kind == OP_ENABLE);
  assign result_head = r3_head;
  assign result_credits = next_credits;
  assign result_bitmap = r3_bitmap;
  assign result_pending = pending[r3_tag];

  // The enable sets the flag one cycle after its head write, so that no allocation sees the tag enabled
  // with a head read before that write.
  always_ff @(posedge clk) begin
    if (reset) begin
      commit_valid <= 1'b0;
    end else begin
      commit_valid <= r3_valid && r3_kind == OP_ENABLE;
    end
  end

  always_ff @(posedge clk) begin
    commit_tag <= r3_tag;
  end

  // events
  assign completed_valid = r1_valid && r1_kind == OP_DONE;
  assign completed_tag = r1_tag;
  assign error_valid = r3_valid && r3_error;
  assign error_lane = r3_lane;
  assign error_kind = r3_error_kind;

endmodule
