// Two-entry output stage for a valid/ready port
//
// The output register drives the port and holds its word until ready. A
// second entry catches the word that arrives in the cycle in which ready is
// low, so the upstream side sees only the registered in_ready and the late
// ready steers nothing but the output register's own load.
module rxu_top_skid #(
  parameter int WIDTH = 276
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             spare_clk;
  logic             out_load;

  assign in_ready = !spare_valid;

  // spare entry
  // The spare takes every word that arrives while it is empty, so its gate
  // enable does not wait for the late ready.
  rxu_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (in_valid && !spare_valid),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

  // output register
  assign out_load = (!out_valid || out_ready) && (spare_valid || in_valid);

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
  end

  // valid flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (!out_valid || out_ready) begin
        out_valid <= spare_valid || in_valid;
      end
      spare_valid <= (spare_valid || (in_valid && out_valid)) && !out_ready;
    end
  end

endmodule
