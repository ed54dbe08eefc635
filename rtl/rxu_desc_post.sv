// Posting queue and credit-message output
module rxu_desc_post
  import rxu_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             push,
  input  logic [6:0]       push_node,
  input  logic [TAG_W-1:0] push_tag,
  input  logic [6:0]       push_count,
  input  logic [SEQ_W-1:0] push_head,
  output logic             queue_empty,
  output logic             queue_full,
  input  logic             credit_return,
  output logic             message_valid,
  output logic [63:0]      message_data
);

  localparam int ENTRY_W = 7 + TAG_W + 7 + SEQ_W;

  logic [ENTRY_W-1:0] queue_head;
  logic [2:0]         credits;
  logic               send;

  rxu_desc_fifo #(
    .WIDTH (ENTRY_W)
  ) u_queue (
    .clk       (clk),
    .reset     (reset),
    .push      (push),
    .push_data ({push_head, push_count, push_tag, push_node}),
    .pop       (send),
    .head      (queue_head),
    .empty     (queue_empty),
    .full      (queue_full)
  );

  // A credit that returns in this cycle can be spent at once, so four credits cover the four-cycle loop.
  assign send = !queue_empty && (credits != 3'd0 || credit_return);

  // credits for the top's buffer
  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 3'(CMSG_CREDITS);
    end else if (send && !credit_return) begin
      credits <= credits - 3'd1;
    end else if (credit_return && !send) begin
      credits <= credits + 3'd1;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (reset) begin
      message_valid <= 1'b0;
    end else begin
      message_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      message_data <= {24'd0, queue_head[ENTRY_W-1:ENTRY_W-SEQ_W], 1'b0, queue_head[6+TAG_W+7:7+TAG_W], queue_head[7+TAG_W-1:7], 1'b0, queue_head[6:0]};
    end
  end

endmodule
