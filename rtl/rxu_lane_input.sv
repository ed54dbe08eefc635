// The link input registers each flit at the pin and decodes it in the next
// cycle. A flit is a head flit when no flits are due for the packet in
// progress, so the first flit after reset is one. Legal flits take staging
// slots in arrival order. A flit whose bank the output stage is about to read
// waits one cycle in the hold register, so a read is never held up by a
// stream of writes. One link credit is returned per cycle while both credit
// bounds have room.
module rxu_lane_input
  import rxu_pkg::*;
#(
  parameter int IN_FLIGHT = LANE_IN_FLIGHT
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,

  input  logic [FLIT_W-1:0] link_flit,
  input  logic              link_valid,
  output logic              link_credit,
  input  logic              alloc_ready,
  output logic              alloc_err_len,

  input  logic [CTX_W-1:0]  used_contexts,
  input  logic [9:0]        read_ptr,
  input  logic              read_due,
  input  logic              read_bank,

  output logic              head_take,
  output logic [TAG_W-1:0]  head_tag,
  output logic [SEQ_W-1:0]  head_seq,
  output logic [LEN_W-1:0]  head_len,

  output logic              stage_claim,
  output logic              stage_write,
  output logic [9:0]        stage_slot,
  output logic [9:0]        write_ptr,
  output logic              hold_valid,
  output logic [9:0]        hold_slot,
  output logic [FLIT_W-1:0] stage_data,
  output logic [FLIT_W-1:0] held_flit
);

  localparam int STAGE_SLOTS = 512;
  localparam logic [10:0] STAGING_LIMIT = 11'(STAGE_SLOTS);
  localparam logic signed [10:0] CONTEXT_LIMIT = 11'(MIN_LEN * IN_FLIGHT);

  logic [FLIT_W-1:0] flit_q;
  logic              valid_q;
  logic              ready_q;
  logic              active;
  logic              flit_seen;
  logic              at_head;
  logic [LEN_W-1:0]  length;
  logic              length_ok;
  logic [LEN_W-1:0]  due;
  logic              dropping;
  logic              expect_head;
  logic [9:0]        outstanding;
  logic [10:0]       staging_demand;
  logic signed [10:0] context_demand;
  logic [10:0]       staging_last;
  logic signed [10:0] context_last;
  logic              staging_wrapped;
  logic              staging_room;
  logic              context_room;
  logic              credit_next;
  logic              held_clock;
  logic              accept;
  logic              claim;
  logic              hold_yield;
  logic              hold_write;
  logic              direct;
  logic              to_hold;
  logic              hold_clock;
  logic [FLIT_W-1:0] hold_flit;

  // pin registers
  always_ff @(posedge clk) begin
    flit_q <= link_flit;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      valid_q <= link_valid;
      ready_q <= alloc_ready;
    end
  end

  // Flits are taken only once the descriptor partition is past its sweep.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
    end else if (ready_q) begin
      active <= 1'b1;
    end
  end

  // header decode
  assign flit_seen = valid_q & active;
  assign at_head = flit_seen & expect_head;
  assign length = flit_q[29:24];
  assign length_ok = (length >= LEN_W'(MIN_LEN)) & (length <= LEN_W'(MAX_LEN));
  assign head_take = at_head & length_ok;
  assign head_tag = flit_q[7:0];
  assign head_seq = flit_q[23:8];
  assign head_len = length;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      due <= '0;
      expect_head <= 1'b1;
      dropping <= 1'b0;
    end else if (at_head) begin
      due <= (length == '0) ? '0 : length - 1'b1;
      expect_head <= length <= LEN_W'(1);
      dropping <= !length_ok;
    end else if (flit_seen) begin
      due <= due - 1'b1;
      expect_head <= due == LEN_W'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      alloc_err_len <= 1'b0;
    end else begin
      alloc_err_len <= at_head & !length_ok;
    end
  end

  // staging write
  // A flit is accepted into staging at the write pointer, either written at
  // once or through the hold register. Only head flits and the flits of a
  // legal packet claim a bank, and the claim leaves the length decode off the
  // SRAM address pins.
  assign accept = at_head ? length_ok : (flit_seen & !dropping);
  assign claim = at_head | (flit_seen & !dropping);

  // Bank scheduling. The read that the output cursor has due in this cycle
  // (read_due, on bank read_bank) goes first. The held flit gives way to it
  // unless the new flit needs the same bank, and a new flit on the read's bank
  // goes to the hold register. So at most one write takes place per cycle.
  assign hold_yield = hold_valid & read_due & (hold_slot[0] == read_bank) & !(claim & (write_ptr[0] == hold_slot[0]));
  assign hold_write = hold_valid & !hold_yield;
  assign direct = claim & (hold_valid ? hold_yield : !(read_due & (write_ptr[0] == read_bank)));
  assign to_hold = accept & !direct;

  assign stage_claim = hold_write | direct;
  assign stage_write = hold_write | (direct & accept);
  assign stage_slot = hold_write ? hold_slot : write_ptr;
  assign stage_data = hold_write ? hold_flit : flit_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_ptr <= '0;
      hold_valid <= 1'b0;
    end else begin
      if (accept) begin
        write_ptr <= write_ptr + 1'b1;
      end
      hold_valid <= to_hold | (hold_valid & !hold_write);
    end
  end

  always_ff @(posedge clk) begin
    if (to_hold) begin
      hold_slot <= write_ptr;
    end
  end

  rxu_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (to_hold),
    .scan_en   (scan_en),
    .gated_clk (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_flit <= flit_q;
  end

  // held head flit
  rxu_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (head_take),
    .scan_en   (scan_en),
    .gated_clk (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_flit <= flit_q;
  end

  // link credit rule
  // Both demands below rise only with returned credits, so comparing last
  // cycle's demand plus the credit returned since is safe, and it keeps the
  // adders off the credit path.
  assign staging_demand = {1'b0, write_ptr - read_ptr} + {1'b0, outstanding};
  assign context_demand = signed'({3'b000, used_contexts, 2'b00} + {1'b0, outstanding} - {5'b00000, due});
  // A drop at allocation moves the read pointer up to 31 slots past the
  // write pointer, so the staging demand wraps below zero until the rest of
  // the dropped packet arrives. No true demand (at most 512) has bit 10 set,
  // or bits 9 and 8 together, and a wrapped one always does. A wrapped demand
  // means staging holds nothing live, so only the context bound applies.
  assign staging_wrapped = staging_last[10] | (staging_last[9] & staging_last[8]);
  assign staging_room = staging_wrapped | (link_credit ? (staging_last < STAGING_LIMIT - 11'd1) : (staging_last < STAGING_LIMIT));
  assign context_room = link_credit ? (context_last < CONTEXT_LIMIT - 11'sd1) : (context_last < CONTEXT_LIMIT);
  assign credit_next = active & staging_room & context_room;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      staging_last <= '0;
      context_last <= '0;
      outstanding <= '0;
      link_credit <= 1'b0;
    end else begin
      staging_last <= staging_demand;
      context_last <= context_demand;
      outstanding <= outstanding + {9'b0, credit_next} - {9'b0, flit_seen};
      link_credit <= credit_next;
    end
  end

endmodule
