// Credit-message output: buffer under the descriptor partition's credits, then the router port
module rxu_top_cmsg (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cmsg_valid,
  input  logic [63:0] cmsg_data,
  output logic        cmsg_credit,
  output logic        rtr_cmsg_valid,
  output logic [63:0] rtr_cmsg_data,
  input  logic        rtr_cmsg_ready
);

  logic        head_valid;
  logic [63:0] head_data;
  logic        stage_ready;
  logic        move;

  // buffer
  rxu_top_fifo #(
    .WIDTH (64),
    .DEPTH (rxu_pkg::CMSG_CREDITS)
  ) u_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (cmsg_valid),
    .push_data  (cmsg_data),
    .pop        (move),
    .head_valid (head_valid),
    .head_data  (head_data),
    .credit     (cmsg_credit)
  );

  assign move = head_valid && stage_ready;

  // router port
  rxu_top_skid #(
    .WIDTH (64)
  ) u_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (move),
    .in_data   (head_data),
    .in_ready  (stage_ready),
    .out_valid (rtr_cmsg_valid),
    .out_data  (rtr_cmsg_data),
    .out_ready (rtr_cmsg_ready)
  );

endmodule
