// Release 1.2 change of the descriptor partition, as logic at the boundary of the release 1.1 netlist.
// Each input is a net of that netlist (a register's QN, an SRAM output, or the old net of a pin that the change
// moves), and each output drives a register D pin or an SRAM input in place of its old net. The fields of the
// high word are its bits 22:16 and 6:0, and the bits of the low word's other fields go to the constant 0. The register and
// clock gate names are those of the new RTL, so that the equivalence check pairs them without help.
module rxu_desc_eco (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset,

  // configuration port registers, as QN
  input  logic        request_valid_n,
  input  logic        request_write_n,
  input  logic [15:0] request_addr_n,
  input  logic [3:0]  request_slots_n,
  input  logic [2:0]  state_n,

  // static SRAM outputs
  input  logic [13:0] high_rdata_fields,
  input  logic [3:0]  high_rdata_copy,
  input  logic [3:0]  low_rdata_slots,

  // completion pipeline registers, as QN
  input  logic        r1_valid_n,
  input  logic        r2_valid_n,
  input  logic        r2_match1_n,
  input  logic [15:0] r2_head_n,
  input  logic [15:0] r3_head_n,
  input  logic [15:0] r2_seq_n,
  input  logic        r3_valid_n,
  input  logic        r3_error_n,
  input  logic [1:0]  r3_lane_n,
  input  logic [2:0]  r3_error_kind_n,

  // old nets of the pins that move
  input  logic        state0_d_old,
  input  logic        response_valid_d_old,
  input  logic [31:0] response_count_d_old,
  input  logic [3:0]  response_copy_d_old,
  input  logic        error_kind0_d,
  input  logic        error_kind1_d_old,
  input  logic        low_enable_old,
  input  logic        high_enable_old,
  input  logic [13:0] high_wdata_fields_old,

  // new nets of those pins
  output logic        state0_d,
  output logic        response_valid_d,
  output logic [31:0] response_count_d,
  output logic [3:0]  response_copy_d,
  output logic        error_kind1_d,
  output logic        low_enable,
  output logic        high_enable,
  output logic        high_write,
  output logic [13:0] high_wdata_fields,
  output logic [3:0]  high_wdata_copy
);

  // the base registers' values
  logic        request_valid;
  logic        request_write;
  logic [15:0] request_addr;
  logic [2:0]  state;
  logic        r1_valid;
  logic        r2_valid;
  logic        r2_match1;
  logic [15:0] r2_head;
  logic [15:0] r3_head;
  logic [15:0] r2_seq;
  logic        error_valid;
  logic [1:0]  error_lane;
  logic [2:0]  error_kind;

  assign request_valid = !request_valid_n;
  assign request_write = !request_write_n;
  assign request_addr = ~request_addr_n;
  assign state = ~state_n;
  assign r1_valid = !r1_valid_n;
  assign r2_valid = !r2_valid_n;
  assign r2_match1 = !r2_match1_n;
  assign r2_head = ~r2_head_n;
  assign r3_head = ~r3_head_n;
  assign r2_seq = ~r2_seq_n;
  assign error_valid = !r3_valid_n && !r3_error_n;
  assign error_lane = ~r3_lane_n;
  assign error_kind = ~r3_error_kind_n;

  // configuration port
  logic       is_low;
  logic       is_error;
  logic       idle_request;
  logic       static_busy;
  logic       static_first;
  logic       read_lapped;
  logic       clear_valid;
  logic [1:0] access_lane;
  logic [2:0] access_kind;
  logic [3:0] request_slots;

  assign is_low = request_addr[15:8] == 8'h00;
  assign is_error = request_addr[15:5] == 11'h020;
  assign idle_request = state == 3'd0 && request_valid && is_error;
  assign access_lane = request_addr[4:3];
  assign access_kind = request_addr[2:0];
  assign clear_valid = idle_request && request_write;
  assign read_lapped = idle_request && !request_write && access_kind == 3'd7;
  assign request_slots = ~request_slots_n;

  rxu_desc_eco_cfg u_cfg (
    .clk                  (clk),
    .reset                (reset),
    .state                (state),
    .request_write        (request_write),
    .static_busy          (static_busy),
    .static_first         (static_first),
    .high_write           (high_write)
  );

  assign state0_d = state0_d_old || (static_first && !reset);
  assign response_valid_d = response_valid_d_old && !static_first;
  assign response_copy_d = response_copy_d_old & {4{state != 3'd2}};
  assign low_enable = low_enable_old || static_busy;
  assign high_enable = high_enable_old || static_busy;
  assign high_wdata_fields = is_low ? high_rdata_fields : high_wdata_fields_old;
  assign high_wdata_copy = is_low ? request_slots : low_rdata_slots;

  // completion pipeline
  logic lapped;

  rxu_desc_eco_cpl u_cpl (
    .clk             (clk),
    .r1_valid        (r1_valid),
    .high_rdata_copy (high_rdata_copy),
    .update_head     (r2_match1 ? r3_head : r2_head),
    .seq             (r2_seq),
    .lapped          (lapped)
  );

  assign error_kind1_d = error_kind1_d_old || (r2_valid && error_kind0_d && lapped);

  // LAPPED counters
  logic [3:0][31:0] lapped_count;

  rxu_desc_eco_errors u_errors (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .done_valid  (error_valid),
    .done_lane   (error_lane),
    .done_kind   (error_kind),
    .clear_valid (clear_valid),
    .access_lane (access_lane),
    .access_kind (access_kind),
    .count       (lapped_count)
  );

  assign response_count_d = response_count_d_old | ({32{read_lapped}} & lapped_count[access_lane]);

endmodule

// Second cycle of a static write
module rxu_desc_eco_cfg (
  input  logic       clk,
  input  logic       reset,
  input  logic [2:0] state,
  input  logic       request_write,
  output logic       static_busy,
  output logic       static_first,
  output logic       high_write
);

  logic static_copy;

  assign static_busy = state == 3'd1;
  assign static_first = static_busy && request_write && !static_copy;
  assign high_write = static_copy;

  always_ff @(posedge clk) begin
    if (reset) begin
      static_copy <= 1'b0;
    end else begin
      static_copy <= static_first;
    end
  end

endmodule

// Copy of slots_log2 in the read stage, and the lag test in the update stage
module rxu_desc_eco_cpl (
  input  logic        clk,
  input  logic        r1_valid,
  input  logic [3:0]  high_rdata_copy,
  input  logic [15:0] update_head,
  input  logic [15:0] seq,
  output logic        lapped
);

  logic [3:0]  r2_slots;
  logic [15:0] lag;
  logic [16:0] lag_reach;

  always_ff @(posedge clk) begin
    if (r1_valid) begin
      r2_slots <= high_rdata_copy;
    end
  end

  assign lag = update_head - seq;
  assign lag_reach = {1'b0, lag} + 17'd63;
  assign lapped = (lag_reach >> r2_slots) != '0;

endmodule

// LAPPED counters of the four lanes
module rxu_desc_eco_errors (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             done_valid,
  input  logic [1:0]       done_lane,
  input  logic [2:0]       done_kind,
  input  logic             clear_valid,
  input  logic [1:0]       access_lane,
  input  logic [2:0]       access_kind,
  output logic [3:0][31:0] count
);

  for (genvar l = 0; l < 4; l++) begin : g_lapped
    logic        clear;
    logic        done_hit;
    logic        count_clk;
    logic [31:0] value;

    assign clear = clear_valid && access_lane == 2'(l) && access_kind == 3'd7;
    assign done_hit = done_valid && done_lane == 2'(l) && done_kind == 3'd7;

    rxu_clock_gate u_gate (
      .clk       (clk),
      .enable    (reset || clear || done_hit),
      .scan_en   (scan_en),
      .gated_clk (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (reset || clear) begin
        value <= '0;
      end else begin
        value <= (&value) ? value : value + 32'd1;
      end
    end

    assign count[l] = value;
  end

endmodule
