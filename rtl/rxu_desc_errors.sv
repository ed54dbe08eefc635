// Error counters, four lanes by eight kinds, saturating
module rxu_desc_errors
  import rxu_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // allocation drops
  input  logic             alloc_valid,
  input  logic [1:0]       alloc_lane,
  input  logic [2:0]       alloc_kind,

  // rejected completions
  input  logic             done_valid,
  input  logic [1:0]       done_lane,
  input  logic [2:0]       done_kind,

  // header decoder drops
  input  logic [LANES-1:0] length_error,

  // configuration access
  input  logic             clear_valid,
  input  logic [1:0]       access_lane,
  input  logic [2:0]       access_kind,
  output logic [31:0]      read_count
);

  logic [31:0] count [LANES][ERR_KINDS];

  function automatic logic [31:0] saturating_increment(input logic [31:0] value);
    return (&value) ? value : value + 32'd1;
  endfunction

  // One incrementer serves the allocation kinds and one the completion kinds, because each side
  // reports at most one event per cycle and the two sets of kinds are disjoint.
  logic [31:0] alloc_next;
  logic [31:0] done_next;

  logic [31:0] alloc_count;
  logic [31:0] done_count;

  always_comb begin
    case (alloc_kind)
      3'(ERR_DISABLED): alloc_count = count[alloc_lane][ERR_DISABLED];
      3'(ERR_RETRY): alloc_count = count[alloc_lane][ERR_RETRY];
      default: alloc_count = count[alloc_lane][ERR_BEHIND];
    endcase
    case (done_kind)
      3'(ERR_WINDOW): done_count = count[done_lane][ERR_WINDOW];
      3'(ERR_DUPLICATE): done_count = count[done_lane][ERR_DUPLICATE];
      default: done_count = count[done_lane][ERR_STALE];
    endcase
  end

  assign alloc_next = saturating_increment(alloc_count);
  assign done_next = saturating_increment(done_count);

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    for (genvar k = 0; k < ERR_KINDS; k++) begin : g_kind
      logic clear;
      logic alloc_hit;
      logic done_hit;
      logic length_hit;

      assign clear = clear_valid && access_lane == 2'(l) && access_kind == 3'(k);
      assign alloc_hit = (k == ERR_BEHIND || k == ERR_DISABLED || k == ERR_RETRY) && alloc_valid && alloc_lane == 2'(l) && alloc_kind == 3'(k);
      assign done_hit = (k == ERR_STALE || k == ERR_WINDOW || k == ERR_DUPLICATE) && done_valid && done_lane == 2'(l) && done_kind == 3'(k);
      assign length_hit = k == ERR_LENGTH && length_error[l];

      logic        count_clk;
      logic [31:0] value;

      rxu_clock_gate u_gate (
        .clk       (clk),
        .enable    (reset || clear || length_hit || alloc_hit || done_hit),
        .scan_en   (scan_en),
        .gated_clk (count_clk)
      );

      // A clear in the same cycle as an event wins, and the event is lost.
      always_ff @(posedge count_clk) begin
        if (reset || clear) begin
          value <= '0;
        end else if (length_hit) begin
          value <= saturating_increment(value);
        end else if (alloc_hit) begin
          value <= alloc_next;
        end else begin
          value <= done_next;
        end
      end

      assign count[l][k] = value;
    end
  end

  // LAPPED: completions behind the head whose slot's next lap had entered the window. Each counter has its own
  // incrementer and clock gate, like LENGTH, so that the older counters keep their logic.
  logic [31:0] lapped_count [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lapped
    logic clear;
    logic done_hit;

    assign clear = clear_valid && access_lane == 2'(l) && access_kind == 3'(ERR_LAPPED);
    assign done_hit = done_valid && done_lane == 2'(l) && done_kind == 3'(ERR_LAPPED);

    logic        count_clk;
    logic [31:0] value;

    rxu_clock_gate u_gate (
      .clk       (clk),
      .enable    (reset || clear || done_hit),
      .scan_en   (scan_en),
      .gated_clk (count_clk)
    );

    // A clear in the same cycle as an event wins, and the event is lost.
    always_ff @(posedge count_clk) begin
      if (reset || clear) begin
        value <= '0;
      end else begin
        value <= saturating_increment(value);
      end
    end

    assign lapped_count[l] = value;
  end

  assign read_count = access_kind == 3'(ERR_LAPPED) ? lapped_count[access_lane] : count[access_lane][access_kind];

endmodule
