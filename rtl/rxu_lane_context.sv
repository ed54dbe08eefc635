// The context table holds one entry per packet in flight, taken and freed in
// arrival order as a ring. It sends the allocation requests and retries, keeps
// each grant for the output cursor and counts down the accepts of each
// packet's words. The oldest entry is freed once the cursor has passed it and
// it was either dropped or has sent its completion.
module rxu_lane_context
  import rxu_pkg::*;
#(
  parameter int IN_FLIGHT = LANE_IN_FLIGHT
) (
  input  logic                   clk,
  input  logic                   reset_n,

  input  logic                   head_take,
  input  logic [TAG_W-1:0]       head_tag,
  input  logic [SEQ_W-1:0]       head_seq,
  input  logic [LEN_W-1:0]       head_len,
  output logic [CTX_W-1:0]       used_contexts,
  output logic                   held_valid,
  output logic [CTX_W-1:0]       held_index,

  output logic                   alloc_req_valid,
  output logic [TAG_W-1:0]       alloc_req_tag,
  output logic [SEQ_W-1:0]       alloc_req_seq,
  output logic [CTX_W-1:0]       alloc_req_ctx,
  output logic                   alloc_req_last,
  input  logic                   alloc_gnt_valid,
  input  logic [CTX_W-1:0]       alloc_gnt_ctx,
  input  logic [1:0]             alloc_gnt_kind,
  input  logic [WORD_ADDR_W-1:0] alloc_gnt_addr,
  input  logic [WORD_ADDR_W-1:0] alloc_gnt_stride,
  input  logic                   alloc_gnt_gen,

  output logic                   done_valid,
  output logic [TAG_W-1:0]       done_tag,
  output logic [SEQ_W-1:0]       done_seq,
  output logic                   done_gen,
  input  logic                   done_credit,

  input  logic [BANKS-1:0]       xbar_acc_valid,
  input  logic [BANKS*CTX_W-1:0] xbar_acc_ctx,

  input  logic [CTX_W:0]         cursor_ptr,
  output logic                   cursor_granted,
  output logic                   cursor_dropped,
  output logic [LEN_W-1:0]       cursor_len,
  output logic [WORD_ADDR_W-1:0] cursor_addr,
  output logic [WORD_ADDR_W-1:0] cursor_stride
);

  // entry states
  localparam logic [1:0] STATE_ASKED = 2'd0;
  localparam logic [1:0] STATE_WAIT = 2'd1;
  localparam logic [1:0] STATE_GRANTED = 2'd2;
  localparam logic [1:0] STATE_DROPPED = 2'd3;

  localparam logic [4:0] TRIES_LAST = 5'(RETRY_LIMIT - 1);
  localparam logic [3:0] TIMER_END = 4'(RETRY_INTERVAL - 1);

  function automatic logic [CTX_W:0] ring_next(input logic [CTX_W:0] ptr);
    logic [CTX_W:0] result;
    if (ptr[CTX_W-1:0] == CTX_W'(IN_FLIGHT - 1)) begin
      result = {~ptr[CTX_W], {CTX_W{1'b0}}};
    end else begin
      result = {ptr[CTX_W], ptr[CTX_W-1:0] + 1'b1};
    end
    return result;
  endfunction

  // context table
  logic [TAG_W-1:0]       entry_tag    [IN_FLIGHT];
  logic [SEQ_W-1:0]       entry_seq    [IN_FLIGHT];
  logic [LEN_W-1:0]       entry_len    [IN_FLIGHT];
  logic [LEN_W-1:0]       entry_left   [IN_FLIGHT];
  logic [4:0]             entry_tries  [IN_FLIGHT];
  logic [1:0]             entry_state  [IN_FLIGHT];
  logic [1:0]             entry_phase  [IN_FLIGHT];
  logic [WORD_ADDR_W-1:0] entry_addr   [IN_FLIGHT];
  logic [WORD_ADDR_W-1:0] entry_stride [IN_FLIGHT];
  logic                   entry_gen    [IN_FLIGHT];

  logic [CTX_W:0]   alloc_ptr;
  logic [CTX_W:0]   request_ptr;
  logic [CTX_W:0]   done_ptr;
  logic [CTX_W-1:0] alloc_index;
  logic [CTX_W-1:0] request_index;
  logic [CTX_W-1:0] done_index;
  logic [CTX_W-1:0] cursor_index;

  // pin registers
  logic                   grant_valid;
  logic [CTX_W-1:0]       grant_ctx;
  logic [1:0]             grant_kind;
  logic [WORD_ADDR_W-1:0] grant_addr;
  logic [WORD_ADDR_W-1:0] grant_stride;
  logic                   grant_gen;
  logic                   done_credit_q;
  logic [BANKS-1:0]       accept_valid;
  logic [BANKS*CTX_W-1:0] accept_ctx;

  always_ff @(posedge clk) begin
    grant_ctx <= alloc_gnt_ctx;
    grant_kind <= alloc_gnt_kind;
    grant_addr <= alloc_gnt_addr;
    grant_stride <= alloc_gnt_stride;
    grant_gen <= alloc_gnt_gen;
    accept_ctx <= xbar_acc_ctx;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant_valid <= 1'b0;
      done_credit_q <= 1'b0;
      accept_valid <= '0;
    end else begin
      grant_valid <= alloc_gnt_valid;
      done_credit_q <= done_credit;
      accept_valid <= xbar_acc_valid;
    end
  end

  assign alloc_index = alloc_ptr[CTX_W-1:0];
  assign request_index = request_ptr[CTX_W-1:0];
  assign done_index = done_ptr[CTX_W-1:0];
  assign cursor_index = cursor_ptr[CTX_W-1:0];

  // Grant kind 3 is not defined and is taken as a drop.
  logic [1:0] grant_state;

  always_comb begin
    case (grant_kind)
      GNT_GRANTED: grant_state = STATE_GRANTED;
      GNT_WAIT:    grant_state = STATE_WAIT;
      default:     grant_state = STATE_DROPPED;
    endcase
  end

  // request selection
  logic [2:0]           request_credits;
  logic                 request_room;
  logic [CTX_W-1:0]     unsent;
  logic                 backlog;
  logic                 send_new;
  logic                 send_backlog;
  logic                 send_retry;
  logic                 request_sent;
  logic [IN_FLIGHT-1:0] eligible;
  logic [IN_FLIGHT-1:0] eligible_other;
  logic [IN_FLIGHT-1:0] retry_pick;
  logic [IN_FLIGHT-1:0] table_pick;
  logic [CTX_W-1:0]     retry_index;
  logic [TAG_W-1:0]     pick_tag;
  logic [SEQ_W-1:0]     pick_seq;
  logic [4:0]           pick_tries;

  assign request_room = (request_credits != '0) | grant_valid;
  assign backlog = unsent != '0;
  assign send_new = head_take & !backlog & request_room;
  assign send_backlog = backlog & request_room;
  assign send_retry = (|retry_pick) & !backlog & !head_take & request_room;
  assign request_sent = send_new | send_backlog | send_retry;

  always_comb begin
    for (int c = 0; c < IN_FLIGHT; c++) begin
      eligible[c] = (entry_state[c] == STATE_WAIT) & (entry_phase[c] == 2'd2);
    end
  end

  // The retry pick is registered, and the entry just offered sits out one
  // cycle so that it is never sent twice. Retries are rare, so the lost cycle
  // does not matter.
  assign eligible_other = eligible & ~retry_pick;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      retry_pick <= '0;
    end else begin
      retry_pick <= eligible_other & (~eligible_other + 1'b1);
    end
  end

  always_comb begin
    retry_index = '0;
    table_pick = '0;
    for (int c = 0; c < IN_FLIGHT; c++) begin
      retry_index = retry_index | ({CTX_W{retry_pick[c]}} & CTX_W'(c));
      table_pick[c] = backlog ? (request_index == CTX_W'(c)) : retry_pick[c];
    end
  end

  always_comb begin
    pick_tag = '0;
    pick_seq = '0;
    pick_tries = '0;
    for (int c = 0; c < IN_FLIGHT; c++) begin
      pick_tag = pick_tag | ({TAG_W{table_pick[c]}} & entry_tag[c]);
      pick_seq = pick_seq | ({SEQ_W{table_pick[c]}} & entry_seq[c]);
      pick_tries = pick_tries | ({5{table_pick[c]}} & entry_tries[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      alloc_req_valid <= 1'b0;
      alloc_req_tag <= '0;
      alloc_req_seq <= '0;
      alloc_req_ctx <= '0;
      alloc_req_last <= 1'b0;
    end else begin
      alloc_req_valid <= request_sent;
      if (send_new) begin
        alloc_req_tag <= head_tag;
        alloc_req_seq <= head_seq;
        alloc_req_ctx <= alloc_index;
        alloc_req_last <= 1'b0;
      end else if (send_backlog) begin
        alloc_req_tag <= pick_tag;
        alloc_req_seq <= pick_seq;
        alloc_req_ctx <= request_index;
        alloc_req_last <= 1'b0;
      end else if (send_retry) begin
        alloc_req_tag <= pick_tag;
        alloc_req_seq <= pick_seq;
        alloc_req_ctx <= retry_index;
        alloc_req_last <= pick_tries >= TRIES_LAST - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_credits <= 3'(ALLOC_REQ_CREDITS);
    end else begin
      request_credits <= request_credits + {2'b00, grant_valid} - {2'b00, request_sent};
    end
  end

  // retry interval
  logic [3:0] retry_timer;
  logic       retry_tick;

  assign retry_tick = retry_timer == TIMER_END;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      retry_timer <= '0;
    end else begin
      retry_timer <= retry_timer + 1'b1;
    end
  end

  // oldest entry and completion
  logic [2:0]       done_credits;
  logic             done_room;
  logic             done_behind;
  logic [1:0]       done_state;
  logic [LEN_W-1:0] done_left;
  logic [TAG_W-1:0] done_pick_tag;
  logic [SEQ_W-1:0] done_pick_seq;
  logic             done_pick_gen;
  logic             done_fire;
  logic             release_oldest;

  always_comb begin
    done_state = '0;
    done_left = '0;
    done_pick_tag = '0;
    done_pick_seq = '0;
    done_pick_gen = 1'b0;
    for (int c = 0; c < IN_FLIGHT; c++) begin
      done_state = done_state | ({2{done_index == CTX_W'(c)}} & entry_state[c]);
      done_left = done_left | ({LEN_W{done_index == CTX_W'(c)}} & entry_left[c]);
      done_pick_tag = done_pick_tag | ({TAG_W{done_index == CTX_W'(c)}} & entry_tag[c]);
      done_pick_seq = done_pick_seq | ({SEQ_W{done_index == CTX_W'(c)}} & entry_seq[c]);
      done_pick_gen = done_pick_gen | ((done_index == CTX_W'(c)) & entry_gen[c]);
    end
  end

  assign done_room = (done_credits != '0) | done_credit_q;
  assign done_behind = done_ptr != cursor_ptr;
  assign done_fire = done_behind & (done_state == STATE_GRANTED) & (done_left == '0) & done_room;
  assign release_oldest = done_fire | (done_behind & (done_state == STATE_DROPPED));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done_valid <= 1'b0;
      done_tag <= '0;
      done_seq <= '0;
      done_gen <= 1'b0;
    end else begin
      done_valid <= done_fire;
      if (done_fire) begin
        done_tag <= done_pick_tag;
        done_seq <= done_pick_seq;
        done_gen <= done_pick_gen;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done_credits <= 3'(DONE_CREDITS);
    end else begin
      done_credits <= done_credits + {2'b00, done_credit_q} - {2'b00, done_fire};
    end
  end

  // ring pointers
  logic [CTX_W-1:0] used_next;
  logic             table_full;

  assign used_next = used_contexts + {{(CTX_W-1){1'b0}}, head_take} - {{(CTX_W-1){1'b0}}, release_oldest};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      alloc_ptr <= '0;
      request_ptr <= '0;
      done_ptr <= '0;
      used_contexts <= '0;
      table_full <= 1'b0;
      unsent <= '0;
      held_valid <= 1'b0;
      held_index <= '0;
    end else begin
      if (head_take) begin
        alloc_ptr <= ring_next(alloc_ptr);
        held_valid <= 1'b1;
        held_index <= alloc_index;
      end
      if (send_new) begin
        request_ptr <= ring_next(alloc_ptr);
      end else if (send_backlog) begin
        request_ptr <= ring_next(request_ptr);
      end
      if (release_oldest) begin
        done_ptr <= ring_next(done_ptr);
      end
      used_contexts <= used_next;
      table_full <= used_next == CTX_W'(IN_FLIGHT);
      unsent <= unsent + {{(CTX_W-1){1'b0}}, head_take} - {{(CTX_W-1){1'b0}}, send_new | send_backlog};
    end
  end

  // accepts per entry, counted in one cycle and taken off the next
  logic [2:0] accept_count [IN_FLIGHT];
  logic [2:0] accept_hits  [IN_FLIGHT];

  always_comb begin
    for (int c = 0; c < IN_FLIGHT; c++) begin
      accept_count[c] = '0;
      for (int j = 0; j < BANKS; j++) begin
        accept_count[c] = accept_count[c] + {2'b00, accept_valid[j] & (accept_ctx[j*CTX_W +: CTX_W] == CTX_W'(c))};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < IN_FLIGHT; c++) begin
      if (!reset_n) begin
        accept_hits[c] <= '0;
      end else begin
        accept_hits[c] <= accept_count[c];
      end
    end
  end

  // entry updates
  // The entry at the allocation pointer is free, so it is loaded from the
  // decoder every cycle whether or not a head flit is taken. This keeps the
  // late head decode off the enables of the whole table.
  for (genvar c = 0; c < IN_FLIGHT; c++) begin : g_entry
    logic load_here;
    logic grant_here;
    logic retry_here;

    assign load_here = !table_full & (alloc_index == CTX_W'(c));
    assign grant_here = grant_valid & (grant_ctx == CTX_W'(c));
    assign retry_here = send_retry & retry_pick[c];

    always_ff @(posedge clk) begin
      if (load_here) begin
        entry_tag[c] <= head_tag;
        entry_seq[c] <= head_seq;
        entry_len[c] <= head_len;
      end
    end

    always_ff @(posedge clk) begin
      if (load_here) begin
        entry_left[c] <= head_len;
      end else begin
        entry_left[c] <= entry_left[c] - {3'b000, accept_hits[c]};
      end
    end

    always_ff @(posedge clk) begin
      if (load_here) begin
        entry_tries[c] <= '0;
      end else if (retry_here && entry_tries[c] != TRIES_LAST) begin
        entry_tries[c] <= entry_tries[c] + 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (grant_here && grant_kind == GNT_GRANTED) begin
        entry_addr[c] <= grant_addr;
        entry_stride[c] <= grant_stride;
        entry_gen[c] <= grant_gen;
      end
    end

    // A waiting entry moves one phase per timer wrap and asks again from phase 2, so at least 16 cycles pass.
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        entry_state[c] <= STATE_ASKED;
        entry_phase[c] <= '0;
      end else if (load_here || retry_here) begin
        entry_state[c] <= STATE_ASKED;
        entry_phase[c] <= '0;
      end else if (grant_here) begin
        entry_state[c] <= grant_state;
        entry_phase[c] <= '0;
      end else if (retry_tick && entry_state[c] == STATE_WAIT && entry_phase[c] != 2'd2) begin
        entry_phase[c] <= entry_phase[c] + 1'b1;
      end
    end
  end

  // cursor view, with the grant register bypassed into it
  logic                   cursor_hit;
  logic [1:0]             table_state;
  logic [WORD_ADDR_W-1:0] table_addr;
  logic [WORD_ADDR_W-1:0] table_stride;
  logic [1:0]             cursor_state;
  logic                   cursor_valid;

  always_comb begin
    table_state = '0;
    table_addr = '0;
    table_stride = '0;
    cursor_len = '0;
    for (int c = 0; c < IN_FLIGHT; c++) begin
      table_state = table_state | ({2{cursor_index == CTX_W'(c)}} & entry_state[c]);
      table_addr = table_addr | ({WORD_ADDR_W{cursor_index == CTX_W'(c)}} & entry_addr[c]);
      table_stride = table_stride | ({WORD_ADDR_W{cursor_index == CTX_W'(c)}} & entry_stride[c]);
      cursor_len = cursor_len | ({LEN_W{cursor_index == CTX_W'(c)}} & entry_len[c]);
    end
  end

  assign cursor_hit = grant_valid & (grant_ctx == cursor_index);
  assign cursor_state = cursor_hit ? grant_state : table_state;
  assign cursor_valid = cursor_ptr != alloc_ptr;
  assign cursor_granted = cursor_valid & (cursor_state == STATE_GRANTED);
  assign cursor_dropped = cursor_valid & (cursor_state == STATE_DROPPED);
  assign cursor_addr = cursor_hit ? grant_addr : table_addr;
  assign cursor_stride = cursor_hit ? grant_stride : table_stride;

endmodule
