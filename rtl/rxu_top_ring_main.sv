// Ring node, main side of the crossing
//
// A synchronized request level from the ring side starts an access, whose
// address, write bit and data the ring side holds stable while the request is
// up. UNIT_STATUS and LAST_ACCESS are answered here, every other address goes
// to the descriptor partition's configuration port. The acknowledge stays up,
// with the response held, until the request falls. A ring reset does not reach
// this side, so an access in progress is finished and recorded in LAST_ACCESS.
module rxu_top_ring_main (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_req,
  input  logic        ring_write,
  input  logic [15:0] ring_addr,
  input  logic [63:0] ring_data,
  output logic        main_ack,
  output logic        main_ready,
  output logic        main_up,
  output logic        main_busy,
  output logic [1:0]  main_status,
  output logic [63:0] main_data,
  input  logic        cfg_ready,
  output logic        cfg_req_valid,
  output logic        cfg_req_write,
  output logic [15:0] cfg_req_addr,
  output logic [63:0] cfg_req_data,
  input  logic        cfg_rsp_valid,
  input  logic [1:0]  cfg_rsp_status,
  input  logic [63:0] cfg_rsp_data
);

  import rxu_pkg::*;

  typedef enum logic [1:0] {
    IDLE,
    SEND,
    WAIT,
    ACK
  } state_t;

  state_t      state;
  logic        req_sync;
  logic        start;
  logic        local_status;
  logic        local_last;
  logic [7:0]  access_count;
  logic [1:0]  last_status;
  logic        last_write;
  logic [15:0] last_addr;
  logic [63:0] last_access;

  // request level
  rxu_sync u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (ring_req),
    .sync_out (req_sync)
  );

  assign start = (state == IDLE) && req_sync && cfg_ready;

  // access capture
  // The ring side holds these fields for as long as its request is up, so
  // they are sampled here without synchronizers.
  always_ff @(posedge clk) begin
    if (start) begin
      cfg_req_write <= ring_write;
      cfg_req_addr <= ring_addr;
      cfg_req_data <= ring_data;
    end
  end

  assign local_status = cfg_req_addr == REG_UNIT_STATUS;
  assign local_last = cfg_req_addr == REG_LAST_ACCESS;
  assign last_access = {32'd0, access_count, 5'd0, last_status, last_write, last_addr};

  // handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      main_ack <= 1'b0;
      main_ready <= 1'b0;
      main_up <= 1'b0;
      main_busy <= 1'b0;
      cfg_req_valid <= 1'b0;
    end else begin
      main_up <= cfg_ready;
      main_ready <= cfg_ready && (state == IDLE) && !req_sync;
      main_busy <= start || state == SEND || state == WAIT || (state == ACK && req_sync);
      cfg_req_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= SEND;
          end
        end
        SEND: begin
          if (local_status || local_last) begin
            state <= ACK;
            main_ack <= 1'b1;
          end else begin
            state <= WAIT;
            cfg_req_valid <= 1'b1;
          end
        end
        WAIT: begin
          if (cfg_rsp_valid) begin
            state <= ACK;
            main_ack <= 1'b1;
          end
        end
        ACK: begin
          if (!req_sync) begin
            state <= IDLE;
            main_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // response, held while the acknowledge is up
  always_ff @(posedge clk) begin
    if (state == SEND && (local_status || local_last)) begin
      if (cfg_req_write) begin
        main_status <= STATUS_REJECT;
        main_data <= '0;
      end else if (local_status) begin
        main_status <= STATUS_OK;
        main_data <= {63'd0, main_up};
      end else begin
        main_status <= STATUS_OK;
        main_data <= last_access;
      end
    end else if (state == WAIT && cfg_rsp_valid) begin
      main_status <= cfg_rsp_status;
      main_data <= cfg_req_write ? '0 : cfg_rsp_data;
    end
  end

  // LAST_ACCESS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_count <= '0;
      last_status <= '0;
      last_write <= 1'b0;
      last_addr <= '0;
    end else if (state == WAIT && cfg_rsp_valid) begin
      access_count <= access_count + 1'b1;
      last_status <= cfg_rsp_status;
      last_write <= cfg_req_write;
      last_addr <= cfg_req_addr;
    end
  end

endmodule
