// Round-robin arbiter over the four lanes, one-hot grant
module rxu_top_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] request,
  output logic [3:0] grant,
  output logic [1:0] grant_index
);

  logic [1:0] next_first;
  logic [1:0] candidate [4];

  // search from the lane after the last grant
  always_comb begin
    grant = '0;
    grant_index = '0;
    for (int offset = 3; offset >= 0; offset--) begin
      candidate[offset] = next_first + 2'(offset);
      if (request[candidate[offset]]) begin
        grant = 4'b0001 << candidate[offset];
        grant_index = candidate[offset];
      end
    end
  end

  // priority pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_first <= '0;
    end else if (request != '0) begin
      next_first <= grant_index + 1'b1;
    end
  end

endmodule
