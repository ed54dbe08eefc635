// The lane partition takes packets from one router link, holds them in two
// single-port staging banks (even slots in bank A, odd slots in bank B) and
// sends them to the crossbar in arrival order once they are granted. The input
// stage plans its staging writes around the output cursor's reads, and the
// cursor holds back a read that still meets a write.
module rxu_lane
  import rxu_pkg::*;
#(
  parameter int IN_FLIGHT = LANE_IN_FLIGHT
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [FLIT_W-1:0]      link_flit,
  input  logic                   link_valid,
  output logic                   link_credit,

  input  logic                   alloc_ready,
  output logic                   alloc_req_valid,
  output logic [TAG_W-1:0]       alloc_req_tag,
  output logic [SEQ_W-1:0]       alloc_req_seq,
  output logic [CTX_W-1:0]       alloc_req_ctx,
  output logic                   alloc_req_last,
  output logic                   alloc_err_len,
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

  output logic                   xbar_valid,
  output logic [WORD_ADDR_W-1:0] xbar_addr,
  output logic [FLIT_W-1:0]      xbar_data,
  output logic [CTX_W-1:0]       xbar_ctx,
  input  logic                   xbar_credit,
  input  logic [BANKS-1:0]       xbar_acc_valid,
  input  logic [BANKS*CTX_W-1:0] xbar_acc_ctx,

  input  logic                   scan_en,
  // Test mode and the chain inputs are used only once the chains are stitched.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   test_mode,
  input  logic [LANE_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [LANE_CHAINS-1:0] scan_out
);

  if (IN_FLIGHT < 16 || IN_FLIGHT > 48) begin : g_range_check
    $error("IN_FLIGHT must lie within 16 to 48");
  end

  // reset at the pin
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Scan chains are stitched after placement, so the RTL ties their outputs low.
  assign scan_out = '0;

  logic                   head_take;
  logic [TAG_W-1:0]       head_tag;
  logic [SEQ_W-1:0]       head_seq;
  logic [LEN_W-1:0]       head_len;
  logic [CTX_W-1:0]       used_contexts;
  logic                   held_valid;
  logic [CTX_W-1:0]       held_index;
  logic [FLIT_W-1:0]      held_flit;
  logic                   stage_claim;
  logic                   stage_write;
  logic [9:0]             stage_slot;
  logic [9:0]             write_ptr;
  logic                   hold_valid;
  logic [9:0]             hold_slot;
  logic                   read_due;
  logic                   read_bank;
  logic [FLIT_W-1:0]      stage_data;
  logic                   read_enable;
  logic [8:0]             read_slot;
  logic [9:0]             read_ptr;
  logic [FLIT_W-1:0]      read_data_even;
  logic [FLIT_W-1:0]      read_data_odd;
  logic [CTX_W:0]         cursor_ptr;
  logic                   cursor_granted;
  logic                   cursor_dropped;
  logic [LEN_W-1:0]       cursor_len;
  logic [WORD_ADDR_W-1:0] cursor_addr;
  logic [WORD_ADDR_W-1:0] cursor_stride;

  rxu_lane_input #(
    .IN_FLIGHT (IN_FLIGHT)
  ) u_input (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .link_flit     (link_flit),
    .link_valid    (link_valid),
    .link_credit   (link_credit),
    .alloc_ready   (alloc_ready),
    .alloc_err_len (alloc_err_len),
    .used_contexts (used_contexts),
    .read_ptr      (read_ptr),
    .read_due      (read_due),
    .read_bank     (read_bank),
    .head_take     (head_take),
    .head_tag      (head_tag),
    .head_seq      (head_seq),
    .head_len      (head_len),
    .stage_claim   (stage_claim),
    .stage_write   (stage_write),
    .stage_slot    (stage_slot),
    .write_ptr     (write_ptr),
    .hold_valid    (hold_valid),
    .hold_slot     (hold_slot),
    .stage_data    (stage_data),
    .held_flit     (held_flit)
  );

  rxu_lane_context #(
    .IN_FLIGHT (IN_FLIGHT)
  ) u_context (
    .clk              (clk),
    .reset_n          (reset_n),
    .head_take        (head_take),
    .head_tag         (head_tag),
    .head_seq         (head_seq),
    .head_len         (head_len),
    .used_contexts    (used_contexts),
    .held_valid       (held_valid),
    .held_index       (held_index),
    .alloc_req_valid  (alloc_req_valid),
    .alloc_req_tag    (alloc_req_tag),
    .alloc_req_seq    (alloc_req_seq),
    .alloc_req_ctx    (alloc_req_ctx),
    .alloc_req_last   (alloc_req_last),
    .alloc_gnt_valid  (alloc_gnt_valid),
    .alloc_gnt_ctx    (alloc_gnt_ctx),
    .alloc_gnt_kind   (alloc_gnt_kind),
    .alloc_gnt_addr   (alloc_gnt_addr),
    .alloc_gnt_stride (alloc_gnt_stride),
    .alloc_gnt_gen    (alloc_gnt_gen),
    .done_valid       (done_valid),
    .done_tag         (done_tag),
    .done_seq         (done_seq),
    .done_gen         (done_gen),
    .done_credit      (done_credit),
    .xbar_acc_valid   (xbar_acc_valid),
    .xbar_acc_ctx     (xbar_acc_ctx),
    .cursor_ptr       (cursor_ptr),
    .cursor_granted   (cursor_granted),
    .cursor_dropped   (cursor_dropped),
    .cursor_len       (cursor_len),
    .cursor_addr      (cursor_addr),
    .cursor_stride    (cursor_stride)
  );

  rxu_lane_output #(
    .IN_FLIGHT (IN_FLIGHT)
  ) u_output (
    .clk            (clk),
    .reset_n        (reset_n),
    .cursor_ptr     (cursor_ptr),
    .cursor_granted (cursor_granted),
    .cursor_dropped (cursor_dropped),
    .cursor_len     (cursor_len),
    .cursor_addr    (cursor_addr),
    .cursor_stride  (cursor_stride),
    .held_valid     (held_valid),
    .held_index     (held_index),
    .held_flit      (held_flit),
    .stage_claim    (stage_claim),
    .stage_slot     (stage_slot),
    .write_ptr      (write_ptr),
    .hold_valid     (hold_valid),
    .hold_slot      (hold_slot),
    .read_due       (read_due),
    .read_bank      (read_bank),
    .read_enable    (read_enable),
    .read_slot      (read_slot),
    .read_data_even (read_data_even),
    .read_data_odd  (read_data_odd),
    .read_ptr       (read_ptr),
    .xbar_valid     (xbar_valid),
    .xbar_addr      (xbar_addr),
    .xbar_data      (xbar_data),
    .xbar_ctx       (xbar_ctx),
    .xbar_credit    (xbar_credit)
  );

  // staging banks
  logic       even_write;
  logic       odd_write;
  logic       even_enable;
  logic       odd_enable;
  logic [7:0] even_addr;
  logic [7:0] odd_addr;

  assign even_write = stage_write & !stage_slot[0];
  assign odd_write = stage_write & stage_slot[0];
  assign even_enable = even_write | (read_enable & !read_slot[0]);
  assign odd_enable = odd_write | (read_enable & read_slot[0]);
  assign even_addr = (stage_claim & !stage_slot[0]) ? stage_slot[8:1] : read_slot[8:1];
  assign odd_addr = (stage_claim & stage_slot[0]) ? stage_slot[8:1] : read_slot[8:1];

  rxu_sram_256x128 u_stage_a_lo (
    .clk   (clk),
    .enable(even_enable),
    .write (even_write),
    .addr  (even_addr),
    .wdata (stage_data[127:0]),
    .rdata (read_data_even[127:0])
  );

  rxu_sram_256x128 u_stage_a_hi (
    .clk   (clk),
    .enable(even_enable),
    .write (even_write),
    .addr  (even_addr),
    .wdata (stage_data[255:128]),
    .rdata (read_data_even[255:128])
  );

  rxu_sram_256x128 u_stage_b_lo (
    .clk   (clk),
    .enable(odd_enable),
    .write (odd_write),
    .addr  (odd_addr),
    .wdata (stage_data[127:0]),
    .rdata (read_data_odd[127:0])
  );

  rxu_sram_256x128 u_stage_b_hi (
    .clk   (clk),
    .enable(odd_enable),
    .write (odd_write),
    .addr  (odd_addr),
    .wdata (stage_data[255:128]),
    .rdata (read_data_odd[255:128])
  );

endmodule
