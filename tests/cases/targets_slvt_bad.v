// Kept modules two deep, the inner one with an SLVT cell, instantiated three times: 3 of 8 flattened cells are SLVT
module rxu_sync_stage(in, out);
  input in;
  output out;
  BUFx2_ASAP7_75t_SL u_buf (.A(in), .Y(out));
endmodule

module rxu_sync(clk, async_in, sync_out);
  input clk;
  input async_in;
  output sync_out;
  rxu_sync_stage u_stage (.in(async_in), .out(sync_out));
endmodule

module rxu_lane(clk, in_a, in_b, out_a, out_b, out_c);
  input clk;
  input in_a;
  input in_b;
  output out_a;
  output out_b;
  output out_c;
  wire n1;
  wire n2;
  INVx1_ASAP7_75t_R u_inv0 (.A(in_a), .Y(n1));
  INVx1_ASAP7_75t_R u_inv1 (.A(in_b), .Y(n2));
  NAND2xp5_ASAP7_75t_R u_nand0 (.A(n1), .B(n2), .Y(out_a));
  NAND2xp5_ASAP7_75t_R u_nand1 (.A(n2), .B(n1), .Y(out_b));
  INVx1_ASAP7_75t_L u_inv2 (.A(n1), .Y(out_c));
  rxu_sync u_sync0 (.clk(clk), .async_in(in_a), .sync_out());
  rxu_sync u_sync1 (.clk(clk), .async_in(in_b), .sync_out());
  rxu_sync u_sync2 (.clk(clk), .async_in(n1), .sync_out());
endmodule
