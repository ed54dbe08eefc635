// Allocation pipeline of the descriptor partition.
// Requests wait in one queue per lane, and a round-robin arbiter dispatches one per cycle straight from the pin
// registers or the queue heads to the low static word and head copy 1. The next cycle checks the window and
// forms the slot index from the read data, and the cycle after adds the base and loads the lane's grant register.
module rxu_desc_alloc
  import rxu_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         ready,
  input  logic                         static_busy,

  // requests from the pin registers
  input  logic [LANES-1:0]             request_valid,
  input  logic [LANES-1:0][TAG_W-1:0]  request_tag,
  input  logic [LANES-1:0][SEQ_W-1:0]  request_seq,
  input  logic [LANES-1:0][CTX_W-1:0]  request_ctx,
  input  logic [LANES-1:0]             request_last,

  // low static word and head copy 1
  output logic                         static_read,
  output logic [TAG_W-1:0]             static_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  // unnamed bits of the static word and the credits of the head word are not used here
  input  logic [63:0]                  static_rdata,
  output logic                         head_read,
  output logic [6:0]                   head_addr,
  input  logic [63:0]                  head_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  // descriptor flags
  input  logic [255:0]                 enabled,
  input  logic [255:0]                 generation,

  // grants
  output logic [LANES-1:0]             grant_valid,
  output logic [LANES-1:0][CTX_W-1:0]  grant_ctx,
  output logic [LANES-1:0][1:0]        grant_kind,
  output logic [LANES-1:0][WORD_ADDR_W-1:0] grant_addr,
  output logic [LANES-1:0][WORD_ADDR_W-1:0] grant_stride,
  output logic [LANES-1:0]             grant_gen,

  // events
  output logic                         granted_valid,
  output logic [TAG_W-1:0]             granted_tag,
  output logic                         error_valid,
  output logic [1:0]                   error_lane,
  output logic [2:0]                   error_kind
);

  localparam int ENTRY_W = TAG_W + SEQ_W + CTX_W + 1;

  // unsigned a < b as a log-depth tree
  function automatic logic less_than(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] less;
    logic [15:0] equal;
    less = ~a & b;
    equal = ~(a ^ b);
    for (int step = 1; step < 16; step = step * 2) begin
      for (int i = 0; i + step < 16; i = i + 2 * step) begin
        less[i] = less[i+step] | (equal[i+step] & less[i]);
        equal[i] = equal[i+step] & equal[i];
      end
    end
    return less[0];
  endfunction

  // drop reasons
  localparam logic [1:0] DROP_NONE = 2'd0;
  localparam logic [1:0] DROP_DISABLED = 2'd1;
  localparam logic [1:0] DROP_BEHIND = 2'd2;
  localparam logic [1:0] DROP_RETRY = 2'd3;

  // request queues
  logic [LANES-1:0]              queue_empty;
  logic [LANES-1:0][ENTRY_W-1:0] queue_head;
  logic [LANES-1:0][ENTRY_W-1:0] candidate;
  logic [LANES-1:0]              candidate_valid;
  logic [LANES-1:0]              selected;
  logic [1:0]                    last_lane;
  logic                          pick_found;
  logic [1:0]                    pick_lane;
  logic                          dispatch;

  for (genvar l = 0; l < LANES; l++) begin : g_queue
    logic [ENTRY_W-1:0] pin_entry;
    logic               queue_push;
    logic               queue_pop;

    assign pin_entry = {request_tag[l], request_seq[l], request_ctx[l], request_last[l]};
    assign queue_push = request_valid[l] && !(selected[l] && queue_empty[l]);
    assign queue_pop = selected[l] && !queue_empty[l];
    assign candidate_valid[l] = request_valid[l] || !queue_empty[l];
    assign candidate[l] = queue_empty[l] ? pin_entry : queue_head[l];

    rxu_desc_fifo #(
      .WIDTH (ENTRY_W)
    ) u_queue (
      .clk       (clk),
      .reset     (reset),
      .push      (queue_push),
      .push_data (pin_entry),
      .pop       (queue_pop),
      .head      (queue_head[l]),
      .empty     (queue_empty[l]),
      /* verilator lint_off PINCONNECTEMPTY */
      // The lane's four request credits bound the queue, so full is not needed.
      .full      ()
      /* verilator lint_on PINCONNECTEMPTY */
    );
  end

  // arbiter
  rxu_desc_pick #(
    .WIDTH (LANES)
  ) u_pick (
    .request (candidate_valid),
    .last    (last_lane),
    .found   (pick_found),
    .index   (pick_lane)
  );

  assign dispatch = pick_found && ready && !static_busy;

  always_comb begin
    selected = '0;
    selected[pick_lane] = dispatch;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_lane <= '0;
    end else if (dispatch) begin
      last_lane <= pick_lane;
    end
  end

  // read dispatch
  logic [TAG_W-1:0] dispatch_tag;
  logic [SEQ_W-1:0] dispatch_seq;
  logic [CTX_W-1:0] dispatch_ctx;
  logic             dispatch_last;

  assign {dispatch_tag, dispatch_seq, dispatch_ctx, dispatch_last} = candidate[pick_lane];
  assign static_read = dispatch;
  assign static_addr = dispatch_tag;
  assign head_read = dispatch;
  assign head_addr = dispatch_tag[7:1];

  // check stage
  logic             check_valid;
  logic [1:0]       check_lane;
  logic [TAG_W-1:0] check_tag;
  logic [SEQ_W-1:0] check_seq;
  logic [CTX_W-1:0] check_ctx;
  logic             check_last;
  logic [9:0]       check_seq_high_less;

  always_ff @(posedge clk) begin
    if (reset) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= dispatch;
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch) begin
      check_lane <= pick_lane;
      check_tag <= dispatch_tag;
      check_seq <= dispatch_seq;
      check_ctx <= dispatch_ctx;
      check_last <= dispatch_last;
      check_seq_high_less <= dispatch_seq[SEQ_W-1:6] - 10'd1;
    end
  end

  logic [WORD_ADDR_W-1:0] base;
  logic [3:0]             slots_log2;
  logic [3:0]             pitch_log2;
  logic [WORD_ADDR_W-1:0] stride;
  logic [SEQ_W-1:0]       head;
  logic                   borrow;
  logic                   in_window;
  logic                   behind;
  logic [WORD_ADDR_W-1:0] slot_mask;
  logic [WORD_ADDR_W-1:0] slot_index;
  logic [WORD_ADDR_W-1:0] slot_offset;
  logic                   check_enabled;
  logic [1:0]             check_kind;
  logic [1:0]             check_drop;

  assign base = static_rdata[13:0];
  assign slots_log2 = static_rdata[19:16];
  assign pitch_log2 = static_rdata[27:24];
  assign stride = static_rdata[45:32];
  assign head = check_tag[0] ? head_rdata[47:32] : head_rdata[15:0];
  // The window and behind checks avoid a full subtraction after the SRAM data. The offset is below 64 when the
  // upper ten bits of seq equal those of the head, plus one if the lower six bits borrow, and it is 32768 or
  // more when bit 15 of seq - head is set.
  assign borrow = less_than(16'(check_seq[5:0]), 16'(head[5:0]));
  assign in_window = borrow ? check_seq_high_less == head[SEQ_W-1:6] : check_seq[SEQ_W-1:6] == head[SEQ_W-1:6];
  assign behind = check_seq[SEQ_W-1] ^ head[SEQ_W-1] ^ less_than({1'b0, check_seq[SEQ_W-2:0]}, {1'b0, head[SEQ_W-2:0]});
  assign check_enabled = enabled[check_tag];

  always_comb begin
    for (int i = 0; i < WORD_ADDR_W; i++) begin
      slot_mask[i] = i < int'(slots_log2);
    end
  end

  assign slot_index = check_seq[WORD_ADDR_W-1:0] & slot_mask;
  assign slot_offset = slot_index << pitch_log2;

  // outcome
  always_comb begin
    check_kind = GNT_DROP;
    check_drop = DROP_NONE;
    if (!check_enabled) begin
      check_drop = DROP_DISABLED;
    end else if (in_window) begin
      check_kind = GNT_GRANTED;
    end else if (!behind) begin
      if (check_last) begin
        check_drop = DROP_RETRY;
      end else begin
        check_kind = GNT_WAIT;
      end
    end else begin
      check_drop = DROP_BEHIND;
    end
  end

  // address stage
  logic                   address_valid;
  logic [1:0]             address_lane;
  logic [TAG_W-1:0]       address_tag;
  logic [CTX_W-1:0]       address_ctx;
  logic [1:0]             address_kind;
  logic [1:0]             address_drop;
  logic                   address_gen;
  logic [WORD_ADDR_W-1:0] address_base;
  logic [WORD_ADDR_W-1:0] address_offset;
  logic [WORD_ADDR_W-1:0] address_stride;

  always_ff @(posedge clk) begin
    if (reset) begin
      address_valid <= 1'b0;
    end else begin
      address_valid <= check_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid) begin
      address_lane <= check_lane;
      address_tag <= check_tag;
      address_ctx <= check_ctx;
      address_kind <= check_kind;
      address_drop <= check_drop;
      address_gen <= generation[check_tag];
      address_base <= base;
      address_offset <= slot_offset;
      address_stride <= stride;
    end
  end

  // grant registers
  for (genvar l = 0; l < LANES; l++) begin : g_grant
    logic load;

    assign load = address_valid && address_lane == 2'(l);

    always_ff @(posedge clk) begin
      if (reset) begin
        grant_valid[l] <= 1'b0;
      end else begin
        grant_valid[l] <= load;
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        grant_ctx[l] <= address_ctx;
        grant_kind[l] <= address_kind;
        grant_addr[l] <= address_base + address_offset;
        grant_stride[l] <= address_stride;
        grant_gen[l] <= address_gen;
      end
    end
  end

  // events
  assign granted_valid = address_valid && address_kind == GNT_GRANTED;
  assign granted_tag = address_tag;
  assign error_valid = address_valid && address_drop != DROP_NONE;
  assign error_lane = address_lane;

  always_comb begin
    case (address_drop)
      DROP_DISABLED: error_kind = 3'(ERR_DISABLED);
      DROP_RETRY: error_kind = 3'(ERR_RETRY);
      default: error_kind = 3'(ERR_BEHIND);
    endcase
  end

endmodule
