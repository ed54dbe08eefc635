// Change logic of the ECO edit test: a saturating count of events, read over the low bits of a response register
module eco_counter (
  input  logic       clk,
  input  logic       scan_en,
  input  logic       reset,
  input  logic       event_n,
  input  logic       read_n,
  input  logic [3:0] response_d_old,
  output logic [3:0] response_d
);

  logic       count_clk;
  logic       read_held;
  logic [3:0] count;

  rxu_clock_gate u_gate (
    .clk       (clk),
    .enable    (reset || !event_n),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (reset) begin
      count <= '0;
    end else if (count != 4'hf) begin
      count <= count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    read_held <= !read_n;
  end

  assign response_d = read_held ? count : response_d_old;

endmodule
