// Round-robin pick: first request after the last winner
module rxu_desc_pick #(
  parameter int WIDTH = 4,
  parameter int INDEX_W = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]   request,
  input  logic [INDEX_W-1:0] last,
  output logic               found,
  output logic [INDEX_W-1:0] index
);

  localparam int PADDED = 1 << INDEX_W;
  localparam int LEVELS = INDEX_W + 1;
  localparam int NODES = 2 * PADDED;

  logic [PADDED-1:0] padded;
  logic [PADDED-1:0] after_last;
  logic [NODES-1:0]  doubled;

  // The lower copy holds the requests after the last winner and the upper copy all of them, so the first set bit of the doubled vector is the round-robin winner.
  always_comb begin
    padded = '0;
    padded[WIDTH-1:0] = request;
    for (int i = 0; i < PADDED; i++) begin
      after_last[i] = i > int'(last);
    end
  end

  assign doubled = {padded, padded & after_last};

  // find-first tree, the index built from the top bit down
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = NODES >> level;
    logic [COUNT-1:0] node_found;
    logic [level-1:0] node_index [COUNT];

    for (genvar i = 0; i < COUNT; i++) begin : g_node
      if (level == 1) begin : g_leaf
        assign node_found[i] = doubled[2*i] | doubled[2*i+1];
        assign node_index[i] = !doubled[2*i];
      end else begin : g_inner
        logic left_found;
        logic right_found;

        assign left_found = g_level[level-1].node_found[2*i];
        assign right_found = g_level[level-1].node_found[2*i+1];
        assign node_found[i] = left_found | right_found;
        assign node_index[i] = left_found ? {1'b0, g_level[level-1].node_index[2*i]} : {1'b1, g_level[level-1].node_index[2*i+1]};
      end
    end
  end

  assign found = g_level[LEVELS].node_found[0];
  assign index = g_level[LEVELS].node_index[0][INDEX_W-1:0];

endmodule
