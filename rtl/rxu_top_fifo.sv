// Credit-fed FIFO with one clock gate per entry
//
// The sender holds one credit per entry and spends it on every push, so the
// FIFO never overflows and needs no full flag. The head is taken out of the
// entries by the read pointer, and each pop returns one registered credit.
module rxu_top_fifo #(
  parameter int WIDTH = 276,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             credit
);

  localparam int PTR_W = $clog2(DEPTH);

  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_load;
  logic [DEPTH-1:0] entry_clk;
  logic [WIDTH-1:0] entry_data [DEPTH];
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;

  // entries
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    assign entry_load[k] = push && (write_ptr == PTR_W'(k));

    rxu_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_load[k]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[k])
    );

    logic [WIDTH-1:0] data;

    always_ff @(posedge entry_clk[k]) begin
      data <= push_data;
    end

    assign entry_data[k] = data;
  end

  // pointers and valid flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      entry_valid <= '0;
      credit <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      entry_valid <= (entry_valid | entry_load) & ~(DEPTH'(pop) << read_ptr);
      credit <= pop;
    end
  end

  // head
  assign head_valid = entry_valid[read_ptr];
  assign head_data = entry_data[read_ptr];

endmodule
