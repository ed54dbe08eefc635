// Four-entry queue
module rxu_desc_fifo #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full
);

  logic [WIDTH-1:0] entry [4];
  logic [1:0]       read_pointer;
  logic [1:0]       write_pointer;
  logic [2:0]       count;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (push && !pop) begin
        count <= count + 3'd1;
      end else if (pop && !push) begin
        count <= count - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= push_data;
    end
  end

  // synthesis translate_off
  // The check waits for the first reset, since a simulation that starts the registers at random values can show a
  // full queue and a push before it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && !reset && push && !pop && full) begin
      $error("queue overflow");
    end
  end
  // synthesis translate_on

  assign head = entry[read_pointer];
  assign empty = count == 3'd0;
  assign full = count == 3'd4;

endmodule
