// The output cursor walks the contexts in arrival order and issues one staging
// read per cycle for a granted packet, skipping dropped ones. In the cycle in
// which the grant is seen, the held head flit goes straight to the two-entry
// word queue while flit 1 is read. Reads are issued only while the queue will
// have room, and words leave it through the output register under the
// crossbar credits.
module rxu_lane_output
  import rxu_pkg::*;
#(
  parameter int IN_FLIGHT = LANE_IN_FLIGHT
) (
  input  logic                   clk,
  input  logic                   reset_n,

  output logic [CTX_W:0]         cursor_ptr,
  input  logic                   cursor_granted,
  input  logic                   cursor_dropped,
  input  logic [LEN_W-1:0]       cursor_len,
  input  logic [WORD_ADDR_W-1:0] cursor_addr,
  input  logic [WORD_ADDR_W-1:0] cursor_stride,
  input  logic                   held_valid,
  input  logic [CTX_W-1:0]       held_index,
  input  logic [FLIT_W-1:0]      held_flit,

  input  logic                   stage_claim,
  input  logic [9:0]             stage_slot,
  input  logic [9:0]             write_ptr,
  input  logic                   hold_valid,
  input  logic [9:0]             hold_slot,
  output logic                   read_due,
  output logic                   read_bank,
  output logic                   read_enable,
  output logic [8:0]             read_slot,
  input  logic [FLIT_W-1:0]      read_data_even,
  input  logic [FLIT_W-1:0]      read_data_odd,
  output logic [9:0]             read_ptr,

  output logic                   xbar_valid,
  output logic [WORD_ADDR_W-1:0] xbar_addr,
  output logic [FLIT_W-1:0]      xbar_data,
  output logic [CTX_W-1:0]       xbar_ctx,
  input  logic                   xbar_credit
);

  function automatic logic [CTX_W:0] ring_next(input logic [CTX_W:0] ptr);
    logic [CTX_W:0] result;
    if (ptr[CTX_W-1:0] == CTX_W'(IN_FLIGHT - 1)) begin
      result = {~ptr[CTX_W], {CTX_W{1'b0}}};
    end else begin
      result = {ptr[CTX_W], ptr[CTX_W-1:0] + 1'b1};
    end
    return result;
  endfunction

  logic [CTX_W-1:0]       cursor_index;
  logic [LEN_W-1:0]       flit_index;
  logic [9:0]             read_next;
  logic [WORD_ADDR_W-1:0] packet_stride;
  logic [WORD_ADDR_W-1:0] last_addr;

  // crossbar credits
  logic       credit_q;
  logic [2:0] credits;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= xbar_credit;
    end
  end

  // word queue state
  logic [1:0] queue_count;
  logic       queue_head;
  logic       queue_tail;
  logic       pop;
  logic [1:0] queue_kept;
  logic       land_valid;
  logic       land_odd;
  logic [WORD_ADDR_W-1:0] land_anchor;
  logic       land_step;
  logic [WORD_ADDR_W-1:0] land_addr;
  logic [CTX_W-1:0]       land_ctx;
  logic [WORD_ADDR_W-1:0] chain_addr;

  assign pop = (queue_count != '0) & ((credits != '0) | credit_q);
  assign queue_kept = queue_count - {1'b0, pop};

  // issue
  logic                   first;
  logic                   head_ready;
  logic                   fast;
  logic [1:0]             fill;
  logic [9:0]             read_at;
  logic                   written;
  logic                   clash;
  logic                   read_go;
  logic [WORD_ADDR_W-1:0] stride;
  logic [WORD_ADDR_W-1:0] read_anchor;
  logic                   read_step;
  logic [LEN_W-1:0]       read_index;
  logic                   packet_end;
  logic [1:0]             issued;

  assign cursor_index = cursor_ptr[CTX_W-1:0];
  assign first = flit_index == '0;

  // The held flit is taken only when no read lands this cycle, so the queue sees one write at most. The read
  // then goes to flit 1 at read_next, since the head flit's own slot is never read.
  assign head_ready = first & held_valid & (held_index == cursor_index) & !land_valid & (queue_kept != 2'd2);
  assign fast = cursor_granted & head_ready;
  assign fill = queue_kept + {1'b0, land_valid} + {1'b0, head_ready};
  assign read_at = head_ready ? read_next : read_ptr;

  // A slot is written once the write pointer is past it and it is not in the hold register. The input stage plans
  // its writes around the read that is due, which is the read that issues. A write on the read's bank would still
  // hold the read back, but the planning never places one there (plan, Staging).
  assign written = (read_at != write_ptr) & !(hold_valid & (hold_slot == read_at));
  assign read_due = cursor_granted & written & (fill < 2'd2);
  assign read_bank = read_at[0];
  assign clash = stage_claim & (stage_slot[0] == read_bank);
  assign read_go = read_due & !clash;

  // The stride is added in the cycle in which the read lands, from registers,
  // to keep the adder off the cursor's table lookup. A read carries the
  // address it builds on and whether one stride is still to be added.
  assign stride = first ? cursor_stride : packet_stride;
  assign read_anchor = first ? cursor_addr : chain_addr;
  assign read_step = fast | !first;
  assign read_index = flit_index + {{(LEN_W-1){1'b0}}, fast};
  assign packet_end = read_go & (read_index == cursor_len - 1'b1);
  assign issued = {1'b0, fast} + {1'b0, read_go};

  assign read_enable = read_go;
  assign read_slot = read_at[8:0];

  // cursor
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cursor_ptr <= '0;
      flit_index <= '0;
      read_ptr <= '0;
      read_next <= 10'd1;
    end else if (cursor_dropped) begin
      cursor_ptr <= ring_next(cursor_ptr);
      flit_index <= '0;
      read_ptr <= read_ptr + {4'b0000, cursor_len};
      read_next <= read_next + {4'b0000, cursor_len};
    end else begin
      if (packet_end) begin
        cursor_ptr <= ring_next(cursor_ptr);
        flit_index <= '0;
      end else begin
        flit_index <= flit_index + {{(LEN_W-2){1'b0}}, issued};
      end
      read_ptr <= read_ptr + {8'b0, issued};
      read_next <= read_next + {8'b0, issued};
    end
  end

  // scatter addresses
  assign land_addr = land_step ? land_anchor + packet_stride : land_anchor;
  assign chain_addr = land_valid ? land_addr : last_addr;

  always_ff @(posedge clk) begin
    if (fast || read_go) begin
      packet_stride <= stride;
    end
    if (fast && !read_go) begin
      last_addr <= cursor_addr;
    end else if (land_valid) begin
      last_addr <= land_addr;
    end
  end

  // read in flight
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      land_valid <= 1'b0;
    end else begin
      land_valid <= read_go;
    end
  end

  always_ff @(posedge clk) begin
    land_odd <= read_slot[0];
    land_anchor <= read_anchor;
    land_step <= read_step;
    land_ctx <= cursor_index;
  end

  // word queue
  logic                   push;
  logic [FLIT_W-1:0]      push_data;
  logic [WORD_ADDR_W-1:0] push_addr;
  logic [CTX_W-1:0]       push_ctx;
  logic [FLIT_W-1:0]      queue_data [2];
  logic [WORD_ADDR_W-1:0] queue_addr [2];
  logic [CTX_W-1:0]       queue_ctx  [2];

  assign push = fast | land_valid;
  assign push_data = fast ? held_flit : (land_odd ? read_data_odd : read_data_even);
  assign push_addr = fast ? cursor_addr : land_addr;
  assign push_ctx = fast ? cursor_index : land_ctx;

  always_ff @(posedge clk) begin
    if (push) begin
      queue_data[queue_tail] <= push_data;
      queue_addr[queue_tail] <= push_addr;
      queue_ctx[queue_tail] <= push_ctx;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_count <= '0;
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
      credits <= 3'(XBAR_FIFO_DEPTH);
    end else begin
      queue_count <= queue_kept + {1'b0, push};
      queue_head <= queue_head ^ pop;
      queue_tail <= queue_tail ^ push;
      credits <= credits + {2'b00, credit_q} - {2'b00, pop};
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      xbar_valid <= 1'b0;
      xbar_addr <= '0;
      xbar_ctx <= '0;
    end else begin
      xbar_valid <= pop;
      if (pop) begin
        xbar_addr <= queue_addr[queue_head];
        xbar_ctx <= queue_ctx[queue_head];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      xbar_data <= queue_data[queue_head];
    end
  end

endmodule
