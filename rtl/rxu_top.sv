// RXU top: partitions, crossbar, credit-message output and ring node
//
// The four lanes and the descriptor partition talk to each other by wire
// alone, since every partition port is registered at its pin. The top adds a
// FIFO per lane and four crossbar slices between the lanes and the scratchpad
// banks, the credit-message output to the router, the ring node with its
// crossing to clk, and the reset synchronizers.
module rxu_top
  import rxu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clk_ring,
  input  logic         rst_ring_n,
  input  logic [255:0] rtr0_flit,
  input  logic         rtr0_valid,
  output logic         rtr0_credit,
  input  logic [255:0] rtr1_flit,
  input  logic         rtr1_valid,
  output logic         rtr1_credit,
  input  logic [255:0] rtr2_flit,
  input  logic         rtr2_valid,
  output logic         rtr2_credit,
  input  logic [255:0] rtr3_flit,
  input  logic         rtr3_valid,
  output logic         rtr3_credit,
  output logic [63:0]  rtr_cmsg_data,
  output logic         rtr_cmsg_valid,
  input  logic         rtr_cmsg_ready,
  output logic [11:0]  spm0_addr,
  output logic [255:0] spm0_data,
  output logic         spm0_valid,
  input  logic         spm0_ready,
  output logic [11:0]  spm1_addr,
  output logic [255:0] spm1_data,
  output logic         spm1_valid,
  input  logic         spm1_ready,
  output logic [11:0]  spm2_addr,
  output logic [255:0] spm2_data,
  output logic         spm2_valid,
  input  logic         spm2_ready,
  output logic [11:0]  spm3_addr,
  output logic [255:0] spm3_data,
  output logic         spm3_valid,
  input  logic         spm3_ready,
  input  logic         ring_in_valid,
  input  logic [95:0]  ring_in_frame,
  output logic         ring_out_valid,
  output logic [95:0]  ring_out_frame,
  input  logic         scan_en,
  input  logic         test_mode,
  // bits 107:84 reach the top's own chains only after stitching
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ALL_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [ALL_CHAINS-1:0] scan_out
);

  // resets
  // rst_main_n and rst_cross_ring_n also clear the crossing synchronizers,
  // which are the only flops with an asynchronous reset.
  /* verilator lint_off SYNCASYNCNET */
  logic rst_main_n;
  logic rst_cross_ring_n;
  /* verilator lint_on SYNCASYNCNET */
  logic rst_ring_sync_n;
  logic rst_main_ring_n;

  // lane and descriptor partition
  logic         alloc_ready;
  logic [3:0]   alloc_req_valid;
  logic [31:0]  alloc_req_tag;
  logic [63:0]  alloc_req_seq;
  logic [23:0]  alloc_req_ctx;
  logic [3:0]   alloc_req_last;
  logic [3:0]   alloc_err_len;
  logic [3:0]   alloc_gnt_valid;
  logic [23:0]  alloc_gnt_ctx;
  logic [7:0]   alloc_gnt_kind;
  logic [55:0]  alloc_gnt_addr;
  logic [55:0]  alloc_gnt_stride;
  logic [3:0]   alloc_gnt_gen;
  logic [3:0]   done_valid;
  logic [31:0]  done_tag;
  logic [63:0]  done_seq;
  logic [3:0]   done_gen;
  logic [3:0]   done_credit;

  // lanes and crossbar
  logic [3:0]                xbar_valid;
  logic [3:0][13:0]          xbar_addr;
  logic [3:0][255:0]         xbar_data;
  logic [3:0][5:0]           xbar_ctx;
  logic [3:0]                xbar_credit;
  logic [3:0][3:0]           xbar_acc_valid;
  logic [3:0][23:0]          xbar_acc_ctx;
  logic [3:0]                head_valid;
  logic [3:0][13:0]          head_addr;
  logic [3:0][255:0]         head_data;
  logic [3:0][5:0]           head_ctx;
  logic [3:0]                head_pop;
  logic [3:0][3:0]           slice_pop;
  logic [3:0][3:0]           slice_acc_valid;
  logic [3:0][5:0]           slice_acc_ctx;
  logic [3:0][11:0]          spm_addr;
  logic [3:0][255:0]         spm_data;
  logic [3:0]                spm_valid;
  logic [3:0]                spm_ready;

  // descriptor partition, credit messages and ring node
  logic         cmsg_valid;
  logic [63:0]  cmsg_data;
  logic         cmsg_credit;
  logic         cmsg_out_valid;
  logic         cfg_ready;
  logic         cfg_req_valid;
  logic         cfg_req_write;
  logic [15:0]  cfg_req_addr;
  logic [63:0]  cfg_req_data;
  logic         cfg_rsp_valid;
  logic [1:0]   cfg_rsp_status;
  logic [63:0]  cfg_rsp_data;
  logic         cross_req;
  logic         cross_write;
  logic [15:0]  cross_addr;
  logic [63:0]  cross_data;
  logic         main_ack;
  logic         main_ready;
  logic         main_up;
  logic         main_busy;
  logic [1:0]   main_status;
  logic [63:0]  main_data;

  // reset synchronizers
  rxu_reset_sync u_reset_main (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (rst_main_n)
  );

  rxu_reset_sync u_reset_ring (
    .clk         (clk_ring),
    .async_rst_n (rst_ring_n),
    .test_mode   (test_mode),
    .sync_rst_n  (rst_ring_sync_n)
  );

  // The ring half of the crossing is also reset by the main reset, brought
  // into clk_ring by a synchronizer of its own.
  rxu_reset_sync u_reset_main_ring (
    .clk         (clk_ring),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (rst_main_ring_n)
  );

  assign rst_cross_ring_n = rst_ring_sync_n && rst_main_ring_n;

  // lanes
  rxu_lane u_lane0 (
    .clk              (clk),
    .rst_n            (rst_main_n),
    .link_flit        (rtr0_flit),
    .link_valid       (rtr0_valid),
    .link_credit      (rtr0_credit),
    .alloc_ready      (alloc_ready),
    .alloc_req_valid  (alloc_req_valid[0]),
    .alloc_req_tag    (alloc_req_tag[7:0]),
    .alloc_req_seq    (alloc_req_seq[15:0]),
    .alloc_req_ctx    (alloc_req_ctx[5:0]),
    .alloc_req_last   (alloc_req_last[0]),
    .alloc_err_len    (alloc_err_len[0]),
    .alloc_gnt_valid  (alloc_gnt_valid[0]),
    .alloc_gnt_ctx    (alloc_gnt_ctx[5:0]),
    .alloc_gnt_kind   (alloc_gnt_kind[1:0]),
    .alloc_gnt_addr   (alloc_gnt_addr[13:0]),
    .alloc_gnt_stride (alloc_gnt_stride[13:0]),
    .alloc_gnt_gen    (alloc_gnt_gen[0]),
    .done_valid       (done_valid[0]),
    .done_tag         (done_tag[7:0]),
    .done_seq         (done_seq[15:0]),
    .done_gen         (done_gen[0]),
    .done_credit      (done_credit[0]),
    .xbar_valid       (xbar_valid[0]),
    .xbar_addr        (xbar_addr[0]),
    .xbar_data        (xbar_data[0]),
    .xbar_ctx         (xbar_ctx[0]),
    .xbar_credit      (xbar_credit[0]),
    .xbar_acc_valid   (xbar_acc_valid[0]),
    .xbar_acc_ctx     (xbar_acc_ctx[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[15:0]),
    .scan_out         (scan_out[15:0])
  );

  rxu_lane u_lane1 (
    .clk              (clk),
    .rst_n            (rst_main_n),
    .link_flit        (rtr1_flit),
    .link_valid       (rtr1_valid),
    .link_credit      (rtr1_credit),
    .alloc_ready      (alloc_ready),
    .alloc_req_valid  (alloc_req_valid[1]),
    .alloc_req_tag    (alloc_req_tag[15:8]),
    .alloc_req_seq    (alloc_req_seq[31:16]),
    .alloc_req_ctx    (alloc_req_ctx[11:6]),
    .alloc_req_last   (alloc_req_last[1]),
    .alloc_err_len    (alloc_err_len[1]),
    .alloc_gnt_valid  (alloc_gnt_valid[1]),
    .alloc_gnt_ctx    (alloc_gnt_ctx[11:6]),
    .alloc_gnt_kind   (alloc_gnt_kind[3:2]),
    .alloc_gnt_addr   (alloc_gnt_addr[27:14]),
    .alloc_gnt_stride (alloc_gnt_stride[27:14]),
    .alloc_gnt_gen    (alloc_gnt_gen[1]),
    .done_valid       (done_valid[1]),
    .done_tag         (done_tag[15:8]),
    .done_seq         (done_seq[31:16]),
    .done_gen         (done_gen[1]),
    .done_credit      (done_credit[1]),
    .xbar_valid       (xbar_valid[1]),
    .xbar_addr        (xbar_addr[1]),
    .xbar_data        (xbar_data[1]),
    .xbar_ctx         (xbar_ctx[1]),
    .xbar_credit      (xbar_credit[1]),
    .xbar_acc_valid   (xbar_acc_valid[1]),
    .xbar_acc_ctx     (xbar_acc_ctx[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[31:16]),
    .scan_out         (scan_out[31:16])
  );

  rxu_lane u_lane2 (
    .clk              (clk),
    .rst_n            (rst_main_n),
    .link_flit        (rtr2_flit),
    .link_valid       (rtr2_valid),
    .link_credit      (rtr2_credit),
    .alloc_ready      (alloc_ready),
    .alloc_req_valid  (alloc_req_valid[2]),
    .alloc_req_tag    (alloc_req_tag[23:16]),
    .alloc_req_seq    (alloc_req_seq[47:32]),
    .alloc_req_ctx    (alloc_req_ctx[17:12]),
    .alloc_req_last   (alloc_req_last[2]),
    .alloc_err_len    (alloc_err_len[2]),
    .alloc_gnt_valid  (alloc_gnt_valid[2]),
    .alloc_gnt_ctx    (alloc_gnt_ctx[17:12]),
    .alloc_gnt_kind   (alloc_gnt_kind[5:4]),
    .alloc_gnt_addr   (alloc_gnt_addr[41:28]),
    .alloc_gnt_stride (alloc_gnt_stride[41:28]),
    .alloc_gnt_gen    (alloc_gnt_gen[2]),
    .done_valid       (done_valid[2]),
    .done_tag         (done_tag[23:16]),
    .done_seq         (done_seq[47:32]),
    .done_gen         (done_gen[2]),
    .done_credit      (done_credit[2]),
    .xbar_valid       (xbar_valid[2]),
    .xbar_addr        (xbar_addr[2]),
    .xbar_data        (xbar_data[2]),
    .xbar_ctx         (xbar_ctx[2]),
    .xbar_credit      (xbar_credit[2]),
    .xbar_acc_valid   (xbar_acc_valid[2]),
    .xbar_acc_ctx     (xbar_acc_ctx[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[47:32]),
    .scan_out         (scan_out[47:32])
  );

  rxu_lane u_lane3 (
    .clk              (clk),
    .rst_n            (rst_main_n),
    .link_flit        (rtr3_flit),
    .link_valid       (rtr3_valid),
    .link_credit      (rtr3_credit),
    .alloc_ready      (alloc_ready),
    .alloc_req_valid  (alloc_req_valid[3]),
    .alloc_req_tag    (alloc_req_tag[31:24]),
    .alloc_req_seq    (alloc_req_seq[63:48]),
    .alloc_req_ctx    (alloc_req_ctx[23:18]),
    .alloc_req_last   (alloc_req_last[3]),
    .alloc_err_len    (alloc_err_len[3]),
    .alloc_gnt_valid  (alloc_gnt_valid[3]),
    .alloc_gnt_ctx    (alloc_gnt_ctx[23:18]),
    .alloc_gnt_kind   (alloc_gnt_kind[7:6]),
    .alloc_gnt_addr   (alloc_gnt_addr[55:42]),
    .alloc_gnt_stride (alloc_gnt_stride[55:42]),
    .alloc_gnt_gen    (alloc_gnt_gen[3]),
    .done_valid       (done_valid[3]),
    .done_tag         (done_tag[31:24]),
    .done_seq         (done_seq[63:48]),
    .done_gen         (done_gen[3]),
    .done_credit      (done_credit[3]),
    .xbar_valid       (xbar_valid[3]),
    .xbar_addr        (xbar_addr[3]),
    .xbar_data        (xbar_data[3]),
    .xbar_ctx         (xbar_ctx[3]),
    .xbar_credit      (xbar_credit[3]),
    .xbar_acc_valid   (xbar_acc_valid[3]),
    .xbar_acc_ctx     (xbar_acc_ctx[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[63:48]),
    .scan_out         (scan_out[63:48])
  );

  // descriptor partition
  rxu_desc u_desc (
    .clk              (clk),
    .rst_n            (rst_main_n),
    .alloc_ready      (alloc_ready),
    .alloc_req_valid  (alloc_req_valid),
    .alloc_req_tag    (alloc_req_tag),
    .alloc_req_seq    (alloc_req_seq),
    .alloc_req_ctx    (alloc_req_ctx),
    .alloc_req_last   (alloc_req_last),
    .alloc_err_len    (alloc_err_len),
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
    .cmsg_valid       (cmsg_valid),
    .cmsg_data        (cmsg_data),
    .cmsg_credit      (cmsg_credit),
    .cfg_ready        (cfg_ready),
    .cfg_req_valid    (cfg_req_valid),
    .cfg_req_write    (cfg_req_write),
    .cfg_req_addr     (cfg_req_addr),
    .cfg_req_data     (cfg_req_data),
    .cfg_rsp_valid    (cfg_rsp_valid),
    .cfg_rsp_status   (cfg_rsp_status),
    .cfg_rsp_data     (cfg_rsp_data),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[83:64]),
    .scan_out         (scan_out[83:64])
  );

  // lane FIFOs
  for (genvar l = 0; l < 4; l++) begin : g_fifo
    rxu_top_fifo #(
      .WIDTH (14 + 256 + 6),
      .DEPTH (rxu_pkg::XBAR_FIFO_DEPTH)
    ) u_fifo (
      .clk        (clk),
      .rst_n      (rst_main_n),
      .scan_en    (scan_en),
      .push       (xbar_valid[l]),
      .push_data  ({xbar_ctx[l], xbar_addr[l], xbar_data[l]}),
      .pop        (head_pop[l]),
      .head_valid (head_valid[l]),
      .head_data  ({head_ctx[l], head_addr[l], head_data[l]}),
      .credit     (xbar_credit[l])
    );

    assign head_pop[l] = slice_pop[0][l] || slice_pop[1][l] || slice_pop[2][l] || slice_pop[3][l];
  end

  // crossbar slices
  for (genvar j = 0; j < 4; j++) begin : g_slice
    rxu_top_xbar_slice #(
      .BANK (j)
    ) u_slice (
      .clk        (clk),
      .rst_n      (rst_main_n),
      .scan_en    (scan_en),
      .head_valid (head_valid),
      .head_addr  (head_addr),
      .head_data  (head_data),
      .head_ctx   (head_ctx),
      .pop        (slice_pop[j]),
      .spm_addr   (spm_addr[j]),
      .spm_data   (spm_data[j]),
      .spm_valid  (spm_valid[j]),
      .spm_ready  (spm_ready[j]),
      .acc_valid  (slice_acc_valid[j]),
      .acc_ctx    (slice_acc_ctx[j])
    );
  end

  // accepts, bank j at bit j and field j of every lane
  for (genvar l = 0; l < 4; l++) begin : g_accept
    for (genvar j = 0; j < 4; j++) begin : g_bank
      assign xbar_acc_valid[l][j] = slice_acc_valid[j][l];
      assign xbar_acc_ctx[l][6*j +: 6] = slice_acc_ctx[j];
    end
  end

  // scratchpad ports
  assign spm0_addr = spm_addr[0];
  assign spm0_data = spm_data[0];
  assign spm0_valid = spm_valid[0];
  assign spm_ready[0] = spm0_ready;

  assign spm1_addr = spm_addr[1];
  assign spm1_data = spm_data[1];
  assign spm1_valid = spm_valid[1];
  assign spm_ready[1] = spm1_ready;

  assign spm2_addr = spm_addr[2];
  assign spm2_data = spm_data[2];
  assign spm2_valid = spm_valid[2];
  assign spm_ready[2] = spm2_ready;

  assign spm3_addr = spm_addr[3];
  assign spm3_data = spm_data[3];
  assign spm3_valid = spm_valid[3];
  assign spm_ready[3] = spm3_ready;

  // credit-message output
  rxu_top_cmsg u_cmsg (
    .clk            (clk),
    .rst_n          (rst_main_n),
    .scan_en        (scan_en),
    .cmsg_valid     (cmsg_valid),
    .cmsg_data      (cmsg_data),
    .cmsg_credit    (cmsg_credit),
    .rtr_cmsg_valid (cmsg_out_valid),
    .rtr_cmsg_data  (rtr_cmsg_data),
    .rtr_cmsg_ready (rtr_cmsg_ready)
  );

  assign rtr_cmsg_valid = cmsg_out_valid;

  // ring node
  rxu_top_ring_node u_ring_node (
    .clk_ring       (clk_ring),
    .rst_n          (rst_ring_sync_n),
    .cross_rst_n    (rst_cross_ring_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_frame  (ring_in_frame),
    .ring_out_valid (ring_out_valid),
    .ring_out_frame (ring_out_frame),
    .cross_req      (cross_req),
    .cross_write    (cross_write),
    .cross_addr     (cross_addr),
    .cross_data     (cross_data),
    .main_ack       (main_ack),
    .main_ready     (main_ready),
    .main_up        (main_up),
    .main_busy      (main_busy),
    .main_status    (main_status),
    .main_data      (main_data)
  );

  rxu_top_ring_main u_ring_main (
    .clk            (clk),
    .rst_n          (rst_main_n),
    .ring_req       (cross_req),
    .ring_write     (cross_write),
    .ring_addr      (cross_addr),
    .ring_data      (cross_data),
    .main_ack       (main_ack),
    .main_ready     (main_ready),
    .main_up        (main_up),
    .main_busy      (main_busy),
    .main_status    (main_status),
    .main_data      (main_data),
    .cfg_ready      (cfg_ready),
    .cfg_req_valid  (cfg_req_valid),
    .cfg_req_write  (cfg_req_write),
    .cfg_req_addr   (cfg_req_addr),
    .cfg_req_data   (cfg_req_data),
    .cfg_rsp_valid  (cfg_rsp_valid),
    .cfg_rsp_status (cfg_rsp_status),
    .cfg_rsp_data   (cfg_rsp_data)
  );

  // The top's own chains are stitched by the flow, so their RTL outputs are 0.
  assign scan_out[ALL_CHAINS-1:84] = '0;

endmodule
