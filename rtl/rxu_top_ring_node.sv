// Ring node, ring side
//
// Every frame is registered and passed on in the next cycle, a request with
// hops above 0 with hops less one. A request for this node is answered with
// BUSY at once while an access is in progress, otherwise it is taken off the
// ring and carried to the main side by a four-phase level handshake. The
// response waits until the handshake is back at rest, so the node is idle
// again when it leaves, and goes out in the first cycle with no frame from
// the predecessor.
module rxu_top_ring_node (
  input  logic        clk_ring,
  input  logic        rst_n,
  input  logic        cross_rst_n,
  input  logic        ring_in_valid,
  input  logic [95:0] ring_in_frame,
  output logic        ring_out_valid,
  output logic [95:0] ring_out_frame,
  output logic        cross_req,
  output logic        cross_write,
  output logic [15:0] cross_addr,
  output logic [63:0] cross_data,
  input  logic        main_ack,
  input  logic        main_ready,
  input  logic        main_up,
  input  logic        main_busy,
  input  logic [1:0]  main_status,
  input  logic [63:0] main_data
);

  import rxu_pkg::*;

  typedef enum logic [1:0] {
    IDLE,
    HOLD,
    REQ,
    DONE
  } state_t;

  state_t      state;
  logic        ack_sync;
  logic        ready_sync;
  logic        up_sync;
  logic        busy_sync;
  logic        ack_seen;
  logic        ready_seen;
  logic        up_seen;
  logic        busy_seen;
  logic        in_response;
  logic        in_write;
  logic [6:0]  in_hops;
  logic [15:0] in_addr;
  logic        for_node;
  logic        busy;
  logic        may_start;
  logic        take;
  logic        response_pending;
  logic [1:0]  response_status;
  logic [63:0] response_data;

  // main-side levels
  rxu_sync u_ack_sync (
    .clk      (clk_ring),
    .rst_n    (cross_rst_n),
    .async_in (main_ack),
    .sync_out (ack_sync)
  );

  rxu_sync u_ready_sync (
    .clk      (clk_ring),
    .rst_n    (cross_rst_n),
    .async_in (main_ready),
    .sync_out (ready_sync)
  );

  rxu_sync u_up_sync (
    .clk      (clk_ring),
    .rst_n    (cross_rst_n),
    .async_in (main_up),
    .sync_out (up_sync)
  );

  rxu_sync u_busy_sync (
    .clk      (clk_ring),
    .rst_n    (cross_rst_n),
    .async_in (main_busy),
    .sync_out (busy_sync)
  );

  // A main reset clears the synchronizers above at any time in the ring
  // cycle. One more register gives that edge a full cycle to settle before
  // the state machine decides on it.
  always_ff @(posedge clk_ring) begin
    if (!rst_n) begin
      ack_seen <= 1'b0;
      ready_seen <= 1'b0;
      up_seen <= 1'b0;
      busy_seen <= 1'b0;
    end else begin
      ack_seen <= ack_sync;
      ready_seen <= ready_sync;
      up_seen <= up_sync;
      busy_seen <= busy_sync;
    end
  end

  // frame decode
  assign in_response = ring_in_frame[FRAME_RESPONSE];
  assign in_write = ring_in_frame[FRAME_WRITE];
  assign in_hops = ring_in_frame[FRAME_HOPS_HI:FRAME_HOPS_LO];
  assign in_addr = ring_in_frame[FRAME_ADDR_HI:FRAME_ADDR_LO];
  assign for_node = ring_in_valid && !in_response && (in_hops == '0);

  // A main side that is seen busy while this side is idle still finishes an
  // access from before a ring reset, so the request is answered BUSY. In
  // every other case a request that cannot start yet is held, which covers a
  // main side in reset or its sweep and the cycles after a ring reset in
  // which the synchronizers above have not filled.
  assign busy = (state != IDLE) || response_pending || busy_seen;
  assign may_start = ready_seen && !ack_seen && up_seen;
  assign take = for_node && !busy;

  // outgoing frame
  always_ff @(posedge clk_ring) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= (ring_in_valid && !take) || (!ring_in_valid && response_pending);
    end
  end

  always_ff @(posedge clk_ring) begin
    if (for_node) begin
      ring_out_frame <= {1'b1, in_write, STATUS_BUSY, 7'd0, 5'd0, in_addr, 64'd0};
    end else if (ring_in_valid && !in_response) begin
      ring_out_frame <= {ring_in_frame[95:92], in_hops - 1'b1, ring_in_frame[84:0]};
    end else if (ring_in_valid) begin
      ring_out_frame <= ring_in_frame;
    end else begin
      ring_out_frame <= {1'b1, cross_write, response_status, 7'd0, 5'd0, cross_addr, response_data};
    end
  end

  // access fields, held until the next access is taken
  always_ff @(posedge clk_ring) begin
    if (take) begin
      cross_write <= in_write;
      cross_addr <= in_addr;
      cross_data <= ring_in_frame[63:0];
    end
  end

  // access state
  always_ff @(posedge clk_ring) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= may_start ? REQ : HOLD;
          end
        end
        HOLD: begin
          if (busy_seen) begin
            state <= IDLE;
          end else if (may_start) begin
            state <= REQ;
          end
        end
        REQ: begin
          if (!up_seen) begin
            state <= IDLE;
          end else if (ack_seen) begin
            state <= DONE;
          end
        end
        DONE: begin
          if (!ack_seen && !busy_seen && (ready_seen || !up_seen)) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // request level, cleared by either reset
  always_ff @(posedge clk_ring) begin
    if (!cross_rst_n) begin
      cross_req <= 1'b0;
    end else if ((state == IDLE && take && may_start) || (state == HOLD && !busy_seen && may_start)) begin
      cross_req <= 1'b1;
    end else if (state == REQ && (ack_seen || !up_seen)) begin
      cross_req <= 1'b0;
    end
  end

  // response
  always_ff @(posedge clk_ring) begin
    if (!rst_n) begin
      response_pending <= 1'b0;
    end else if (state == REQ && !up_seen) begin
      response_pending <= 1'b1;
    end else if (state == HOLD && busy_seen) begin
      response_pending <= 1'b1;
    end else if (state == DONE && !ack_seen && !busy_seen && (ready_seen || !up_seen)) begin
      response_pending <= 1'b1;
    end else if (!ring_in_valid) begin
      response_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (state == HOLD && busy_seen) begin
      response_status <= STATUS_BUSY;
      response_data <= '0;
    end else if (state == REQ && !up_seen) begin
      response_status <= STATUS_RESET;
      response_data <= '0;
    end else if (state == REQ && ack_seen) begin
      response_status <= main_status;
      response_data <= main_data;
    end
  end

endmodule
