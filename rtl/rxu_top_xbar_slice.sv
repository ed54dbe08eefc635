// Crossbar slice for one scratchpad bank
//
// Each cycle the arbiter picks one of the lane FIFO heads whose word address
// falls in this bank, and the chosen word moves into the two-entry output
// stage. A word taken by the scratchpad returns a registered accept with its
// context to the lane that sent it.
module rxu_top_xbar_slice #(
  parameter int BANK = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [3:0]         head_valid,
  input  logic [3:0][13:0]   head_addr,
  input  logic [3:0][255:0]  head_data,
  input  logic [3:0][5:0]    head_ctx,
  output logic [3:0]         pop,
  output logic [11:0]        spm_addr,
  output logic [255:0]       spm_data,
  output logic               spm_valid,
  input  logic               spm_ready,
  output logic [3:0]         acc_valid,
  output logic [5:0]         acc_ctx
);

  // word in the output stage: lane, context, bank address, data
  localparam int WORD_W = 2 + 6 + 12 + 256;

  logic [3:0]        request;
  logic [3:0]        grant;
  logic [1:0]        grant_index;
  logic              stage_ready;
  logic [5:0]        chosen_ctx;
  logic [11:0]       chosen_addr;
  logic [255:0]      chosen_data;
  logic [WORD_W-1:0] out_word;
  logic [1:0]        out_lane;
  logic [5:0]        out_ctx;
  logic              taken;

  // requests for this bank
  for (genvar l = 0; l < 4; l++) begin : g_request
    assign request[l] = head_valid[l] && (head_addr[l][1:0] == 2'(BANK)) && stage_ready;
  end

  rxu_top_arbiter u_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (request),
    .grant       (grant),
    .grant_index (grant_index)
  );

  assign pop = grant;

  // one-hot multiplexer
  always_comb begin
    chosen_ctx = '0;
    chosen_addr = '0;
    chosen_data = '0;
    for (int l = 0; l < 4; l++) begin
      chosen_ctx = chosen_ctx | ({6{grant[l]}} & head_ctx[l]);
      chosen_addr = chosen_addr | ({12{grant[l]}} & head_addr[l][13:2]);
      chosen_data = chosen_data | ({256{grant[l]}} & head_data[l]);
    end
  end

  // output stage
  rxu_top_skid #(
    .WIDTH (WORD_W)
  ) u_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (grant != '0),
    .in_data   ({grant_index, chosen_ctx, chosen_addr, chosen_data}),
    .in_ready  (stage_ready),
    .out_valid (spm_valid),
    .out_data  (out_word),
    .out_ready (spm_ready)
  );

  assign out_lane = out_word[WORD_W-1 -: 2];
  assign out_ctx = out_word[WORD_W-3 -: 6];
  assign spm_addr = out_word[267:256];
  assign spm_data = out_word[255:0];

  // accepts
  assign taken = spm_valid && spm_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_valid <= '0;
    end else begin
      acc_valid <= {4{taken}} & (4'b0001 << out_lane);
    end
  end

  always_ff @(posedge clk) begin
    acc_ctx <= out_ctx;
  end

endmodule
