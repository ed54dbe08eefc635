// Completion update: window and duplicate checks, bit set and head advance
module rxu_desc_advance
  import rxu_pkg::*;
(
  input  logic [63:0]      bitmap,
  input  logic [SEQ_W-1:0] head,
  input  logic [SEQ_W-1:0] seq,
  input  logic [9:0]       seq_high_less,
  input  logic [63:0]      seq_bit,
  input  logic             gen_match,
  output logic             accept,
  output logic             stale,
  output logic             outside,
  output logic             duplicate,
  output logic [63:0]      bitmap_next,
  output logic [SEQ_W-1:0] head_next,
  output logic [6:0]       advance
);

  // checks
  // The offset is below 64 when the upper ten bits of seq equal those of the head, plus one if the lower six
  // bits borrow. Comparing against seq and seq less one (taken a stage earlier) keeps the subtraction out of
  // the update loop.
  logic             borrow;
  logic             in_window;
  logic             bit_set;

  assign borrow = seq[5:0] < head[5:0];
  assign in_window = borrow ? seq_high_less == head[SEQ_W-1:6] : seq[SEQ_W-1:6] == head[SEQ_W-1:6];
  assign bit_set = |(bitmap & seq_bit);
  assign accept = gen_match && in_window && !bit_set;
  assign stale = !gen_match;
  assign outside = gen_match && !in_window;
  assign duplicate = gen_match && in_window && bit_set;

  // run of set bits from the head
  // The run is a carry chain over the bitmap written out twice: it starts at the head bit and propagates
  // through set bits, so a run that wraps past bit 63 continues in the upper copy. Kogge-Stone, 7 levels.
  logic [63:0]  marked;
  logic [63:0]  head_bit;
  logic [127:0] start;
  logic [127:0] pass;
  logic [127:0] reach;
  logic [63:0]  reached;
  logic [63:0]  run;
  logic [63:0]  stop;
  logic         full_run;

  assign marked = bitmap | seq_bit;
  assign head_bit = 64'd1 << head[5:0];
  assign start = {64'd0, head_bit};
  assign pass = {marked[62:0], marked, 1'b0};

  always_comb begin
    logic [127:0] generate_term;
    logic [127:0] propagate_term;
    generate_term = start;
    propagate_term = pass;
    for (int distance = 1; distance < 128; distance = distance * 2) begin
      logic [127:0] generate_next;
      logic [127:0] propagate_next;
      for (int i = 0; i < 128; i++) begin
        if (i >= distance) begin
          generate_next[i] = generate_term[i] | (propagate_term[i] & generate_term[i-distance]);
          propagate_next[i] = propagate_term[i] & propagate_term[i-distance];
        end else begin
          generate_next[i] = generate_term[i];
          propagate_next[i] = propagate_term[i];
        end
      end
      generate_term = generate_next;
      propagate_term = propagate_next;
    end
    reach = generate_term;
  end

  assign reached = reach[63:0] | reach[127:64];
  assign run = reached & marked;
  assign stop = reached & ~marked;
  assign full_run = &marked;

  // new head
  logic [5:0]  stop_index;
  logic [5:0]  head_low;
  logic [9:0]  head_high;
  logic [5:0]  step;

  always_comb begin
    stop_index = '0;
    for (int i = 0; i < 64; i++) begin
      stop_index = stop_index | ({6{stop[i]}} & 6'(i));
    end
  end

  assign head_low = full_run ? head[5:0] : stop_index;
  assign head_high = run[63] ? head[SEQ_W-1:6] + 10'd1 : head[SEQ_W-1:6];
  assign step = head_low - head[5:0];

  // result
  always_comb begin
    bitmap_next = bitmap;
    head_next = head;
    advance = '0;
    if (accept) begin
      bitmap_next = marked & ~run;
      head_next = {head_high, head_low};
      advance = full_run ? 7'd64 : {1'b0, step};
    end
  end

endmodule
