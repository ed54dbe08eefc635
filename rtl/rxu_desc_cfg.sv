// Configuration port of the descriptor partition.
// One access at a time is decoded from the pin registers and answered with a one-cycle response. A static read
// takes one cycle of both static SRAMs and a static write two, descriptor control and bitmap reads and enables go
// through the completion pipeline, and an enable first waits until the tag has no open grant.
module rxu_desc_cfg
  import rxu_pkg::*;
(
  input  logic             clk,
  input  logic             reset,

  // request from the pin registers
  input  logic             request_valid,
  input  logic             request_write,
  input  logic [15:0]      request_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  // bits outside the named fields are ignored on a write
  input  logic [63:0]      request_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // static SRAMs
  output logic             static_busy,
  output logic             static_low,
  output logic             static_write,
  output logic             static_copy,
  output logic [TAG_W-1:0] static_addr,
  output logic [63:0]      static_wdata,
  output logic [63:0]      static_high_wdata,
  input  logic [63:0]      static_low_rdata,
  input  logic [63:0]      static_high_rdata,

  // descriptor flags
  input  logic [255:0]     enabled,
  input  logic [255:0]     generation,
  output logic             disable_valid,
  output logic [TAG_W-1:0] query_tag,
  input  logic             query_idle,

  // completion pipeline
  output logic             config_valid,
  output logic             config_enable,
  output logic [TAG_W-1:0] config_tag,
  output logic [SEQ_W-1:0] config_head,
  input  logic             config_take,
  input  logic             result_valid,
  input  logic [SEQ_W-1:0] result_head,
  input  logic [6:0]       result_credits,
  input  logic [63:0]      result_bitmap,
  input  logic             result_pending,

  // error counters
  output logic             clear_valid,
  output logic [1:0]       access_lane,
  output logic [2:0]       access_kind,
  input  logic [31:0]      read_count,

  // response
  output logic             response_valid,
  output logic [1:0]       response_status,
  output logic [63:0]      response_data
);

  typedef enum logic [2:0] {
    IDLE,
    STATIC,
    STATIC_DATA,
    WAIT,
    PIPE,
    RESULT
  } state_t;

  state_t state;

  // A write of either static word holds both static SRAMs for two cycles. The first writes the low word, or
  // reads it for a DESC_HIGH write, and reads the high word. The second (static_copy) writes the high word with
  // its fields and the copy of slots_log2 that the completion pipeline reads, and answers the access.
  logic static_first;

  // decode
  logic [TAG_W-1:0] tag;
  logic             is_low;
  logic             is_high;
  logic             is_ctrl;
  logic             is_bitmap;
  logic             is_error;
  logic             low_in_range;
  logic             high_in_range;
  logic             is_enable;

  assign tag = request_addr[7:0];
  assign is_low = request_addr[15:8] == REG_DESC_LOW[15:8];
  assign is_high = request_addr[15:8] == REG_DESC_HIGH[15:8];
  assign is_ctrl = request_addr[15:8] == REG_DESC_CTRL[15:8];
  assign is_bitmap = request_addr[15:8] == REG_DESC_BITMAP[15:8];
  assign is_error = request_addr[15:5] == REG_ERR_COUNT[15:5];
  assign low_in_range = request_data[19:16] >= 4'd6 && request_data[19:16] <= 4'd12 && request_data[27:24] <= 4'd13;
  assign high_in_range = request_data[22:16] <= 7'(WINDOW);
  assign is_enable = request_data[0];

  // responses
  logic        respond;
  logic [1:0]  respond_status;
  logic [63:0] respond_data;

  always_comb begin
    respond = 1'b0;
    respond_status = STATUS_OK;
    respond_data = '0;
    disable_valid = 1'b0;
    clear_valid = 1'b0;
    case (state)
      IDLE: begin
        if (request_valid) begin
          if (is_low || is_high) begin
            if (request_write && !(is_low ? low_in_range : high_in_range)) begin
              respond = 1'b1;
              respond_status = STATUS_REJECT;
            end
          end else if (is_ctrl) begin
            if (request_write && is_enable && enabled[tag]) begin
              respond = 1'b1;
              respond_status = STATUS_REJECT;
            end else if (request_write && !is_enable) begin
              respond = 1'b1;
              disable_valid = 1'b1;
            end
          end else if (is_bitmap) begin
            if (request_write) begin
              respond = 1'b1;
              respond_status = STATUS_REJECT;
            end
          end else if (is_error) begin
            respond = 1'b1;
            clear_valid = request_write;
            respond_data = request_write ? '0 : {32'd0, read_count};
          end else begin
            respond = 1'b1;
            respond_status = STATUS_REJECT;
          end
        end
      end
      STATIC: begin
        respond = request_write;
      end
      STATIC_DATA: begin
        respond = 1'b1;
        respond_data = is_low ? static_low_rdata : static_high_rdata;
        // the copy of slots_log2 is not a field of DESC_HIGH and reads as 0
        respond_data[SLOTS_COPY_LSB +: 4] = 4'd0;
      end
      RESULT: begin
        if (result_valid) begin
          respond = 1'b1;
          if (is_bitmap) begin
            respond_data = result_bitmap;
          end else if (!request_write) begin
            respond_data = {17'd0, result_credits, 8'd0, result_head, 13'd0, result_pending, generation[tag], enabled[tag]};
          end
        end
      end
      default: begin
      end
    endcase
  end

  // sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (request_valid && !respond) begin
            if (is_low || is_high) begin
              state <= STATIC;
            end else if (request_write) begin
              state <= WAIT;
            end else begin
              state <= PIPE;
            end
          end
        end
        STATIC: begin
          state <= static_first ? STATIC : request_write ? IDLE : STATIC_DATA;
        end
        STATIC_DATA: begin
          state <= IDLE;
        end
        WAIT: begin
          if (query_idle) begin
            state <= PIPE;
          end
        end
        PIPE: begin
          if (config_take) begin
            state <= RESULT;
          end
        end
        RESULT: begin
          if (result_valid) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // A static write answers in its second cycle. The response registers load in both cycles with the same
  // values, and only the valid waits.
  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= respond && !static_first;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      static_copy <= 1'b0;
    end else begin
      static_copy <= static_first;
    end
  end

  // synthesis translate_off
  // The second cycle of a static write is never IDLE's, so a request must not arrive in it. The ring node has one
  // access at a time and sends the next only after this one's response, which leaves in that cycle. The check waits
  // for the first reset, since a simulation that starts the registers at random values can show both before it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && !reset && static_copy && request_valid) begin
      $error("configuration request in the second cycle of a static write");
    end
  end
  // synthesis translate_on

  always_ff @(posedge clk) begin
    if (respond) begin
      response_status <= respond_status;
      response_data <= respond_data;
    end
  end

  // static access
  assign static_busy = state == STATIC;
  assign static_first = static_busy && request_write && !static_copy;
  assign static_low = static_busy && is_low;
  assign static_write = request_write;
  assign static_addr = tag;

  always_comb begin
    if (is_low) begin
      static_wdata = {18'd0, request_data[45:32], 4'd0, request_data[27:24], 4'd0, request_data[19:16], 2'd0, request_data[13:0]};
    end else begin
      static_wdata = {41'd0, request_data[22:16], 9'd0, request_data[6:0]};
    end
  end

  // The high word as the second cycle of a static write writes it: for a DESC_LOW write its own fields as read in
  // the first cycle and the new slots_log2, for a DESC_HIGH write the new fields and slots_log2 as the low word
  // held it. The high SRAM writes only in that cycle.
  always_comb begin
    static_high_wdata = '0;
    if (is_low) begin
      static_high_wdata[22:16] = static_high_rdata[22:16];
      static_high_wdata[6:0] = static_high_rdata[6:0];
      static_high_wdata[SLOTS_COPY_LSB +: 4] = request_data[19:16];
    end else begin
      static_high_wdata[22:16] = request_data[22:16];
      static_high_wdata[6:0] = request_data[6:0];
      static_high_wdata[SLOTS_COPY_LSB +: 4] = static_low_rdata[19:16];
    end
  end

  // pipeline operation
  assign query_tag = tag;
  assign config_valid = state == PIPE;
  assign config_enable = request_write;
  assign config_tag = tag;
  assign config_head = request_data[31:16];

  // error counter access
  assign access_lane = request_addr[4:3];
  assign access_kind = request_addr[2:0];

endmodule
