// Per-tag flags and open-grant counts
module rxu_desc_tags
  import rxu_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // configuration
  input  logic             disable_valid,
  input  logic [TAG_W-1:0] disable_tag,
  input  logic             commit_valid,
  input  logic [TAG_W-1:0] commit_tag,
  input  logic [TAG_W-1:0] query_tag,
  output logic             query_idle,

  // grants and completions
  input  logic             granted_valid,
  input  logic [TAG_W-1:0] granted_tag,
  input  logic             completed_valid,
  input  logic [TAG_W-1:0] completed_tag,

  output logic [255:0]     enabled,
  output logic [255:0]     generation
);

  // A tag has at most the lanes' contexts and their unfreed completions open at once.
  localparam int OPEN_MAX = LANES * (LANE_IN_FLIGHT + DONE_CREDITS);

  if (OPEN_MAX >= 255) begin : g_open_range
    $error("open-grant count exceeds the counter's period");
  end

  // Each count is an 8-bit maximal-length shift register (XNOR feedback, so all zeros is a count of zero)
  // stepped forward on a grant and backward on a completion. Both steps are a shift and one parity bit,
  // which keeps 256 up/down counters small, and the period of 255 covers OPEN_MAX.
  // tag decoders, split by nibble
  function automatic logic [255:0] decode(input logic valid, input logic [7:0] tag);
    logic [15:0] high;
    logic [15:0] low;
    high = valid ? 16'd1 << tag[7:4] : '0;
    low = 16'd1 << tag[3:0];
    for (int t = 0; t < 256; t++) begin
      decode[t] = high[t/16] & low[t%16];
    end
  endfunction

  logic [255:0] disable_hit;
  logic [255:0] commit_hit;
  logic [255:0] up;
  logic [255:0] down;
  logic [255:0] idle;

  assign disable_hit = decode(disable_valid, disable_tag);
  assign commit_hit = decode(commit_valid, commit_tag);
  assign up = decode(granted_valid, granted_tag);
  assign down = decode(completed_valid, completed_tag);

  // enable and generation
  always_ff @(posedge clk) begin
    if (reset) begin
      enabled <= '0;
      generation <= '0;
    end else begin
      enabled <= (enabled & ~disable_hit) | commit_hit;
      generation <= generation ^ commit_hit;
    end
  end

  // open grants
  for (genvar t = 0; t < 256; t++) begin : g_open
    logic       step;
    logic       forward;
    logic       backward;
    logic       count_clk;
    logic [7:0] open_count;

    assign step = reset || (up[t] != down[t]);

    rxu_clock_gate u_gate (
      .clk       (clk),
      .enable    (step),
      .scan_en   (scan_en),
      .gated_clk (count_clk)
    );

    assign forward = up[t] && !reset;
    assign backward = !up[t] && !reset;

    // The reset is synchronous through the select terms: with both low the count loads zero, and the clock
    // gate runs in a reset. This form maps to one AND-OR cell per bit.
    always_ff @(posedge count_clk) begin
      open_count <= ({8{forward}} & {open_count[6:0], ~^{open_count[7], open_count[5:3]}}) | ({8{backward}} & {~^{open_count[0], open_count[6:4]}, open_count[7:1]});
    end

    assign idle[t] = open_count == '0;
  end

  // A grant in the address stage is counted one cycle later, so it holds the query off too.
  always_ff @(posedge clk) begin
    if (reset) begin
      query_idle <= 1'b0;
    end else begin
      query_idle <= idle[query_tag] && !(granted_valid && granted_tag == query_tag);
    end
  end

endmodule
