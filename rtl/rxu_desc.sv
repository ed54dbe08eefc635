// Descriptor partition: allocation, completion, credit posting and the configuration port.
// Every port is registered next to its pin. After reset a sweep clears both head copies and both bitmaps,
// and the partition reports ready when it ends. The SRAM macros sit at this level for the floorplan.
module rxu_desc
  import rxu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  output logic         alloc_ready,
  input  logic [3:0]   alloc_req_valid,
  input  logic [31:0]  alloc_req_tag,
  input  logic [63:0]  alloc_req_seq,
  input  logic [23:0]  alloc_req_ctx,
  input  logic [3:0]   alloc_req_last,
  input  logic [3:0]   alloc_err_len,
  output logic [3:0]   alloc_gnt_valid,
  output logic [23:0]  alloc_gnt_ctx,
  output logic [7:0]   alloc_gnt_kind,
  output logic [55:0]  alloc_gnt_addr,
  output logic [55:0]  alloc_gnt_stride,
  output logic [3:0]   alloc_gnt_gen,

  input  logic [3:0]   done_valid,
  input  logic [31:0]  done_tag,
  input  logic [63:0]  done_seq,
  input  logic [3:0]   done_gen,
  output logic [3:0]   done_credit,

  output logic         cmsg_valid,
  output logic [63:0]  cmsg_data,
  input  logic         cmsg_credit,

  output logic         cfg_ready,
  input  logic         cfg_req_valid,
  input  logic         cfg_req_write,
  input  logic [15:0]  cfg_req_addr,
  input  logic [63:0]  cfg_req_data,
  output logic         cfg_rsp_valid,
  output logic [1:0]   cfg_rsp_status,
  output logic [63:0]  cfg_rsp_data,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // scan chains are connected when the flow stitches them
  input  logic         test_mode,
  input  logic [DESC_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [DESC_CHAINS-1:0] scan_out
);

  // scan chains are stitched by the flow
  assign scan_out = '0;

  // reset at the pin
  logic rst_n_pin;
  logic reset;

  always_ff @(posedge clk) begin
    rst_n_pin <= rst_n;
  end

  assign reset = !rst_n_pin;

  // input registers
  logic [LANES-1:0]            alloc_valid_pin;
  logic [LANES-1:0][TAG_W-1:0] alloc_tag_pin;
  logic [LANES-1:0][SEQ_W-1:0] alloc_seq_pin;
  logic [LANES-1:0][CTX_W-1:0] alloc_ctx_pin;
  logic [LANES-1:0]            alloc_last_pin;
  logic [LANES-1:0]            length_error_pin;
  logic [LANES-1:0]            done_valid_pin;
  logic [LANES-1:0][TAG_W-1:0] done_tag_pin;
  logic [LANES-1:0][SEQ_W-1:0] done_seq_pin;
  logic [LANES-1:0]            done_gen_pin;
  logic                        cmsg_credit_pin;
  logic                        cfg_valid_pin;
  logic                        cfg_write_pin;
  logic [15:0]                 cfg_addr_pin;
  logic [63:0]                 cfg_data_pin;
  logic                        cfg_write_in;
  logic [15:0]                 cfg_addr_in;
  logic [63:0]                 cfg_data_in;
  logic                        cfg_valid_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_valid_pin <= '0;
      length_error_pin <= '0;
      done_valid_pin <= '0;
      cmsg_credit_pin <= 1'b0;
      cfg_valid_pin <= 1'b0;
    end else begin
      alloc_valid_pin <= alloc_req_valid;
      length_error_pin <= alloc_err_len;
      done_valid_pin <= done_valid;
      cmsg_credit_pin <= cmsg_credit;
      cfg_valid_pin <= cfg_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    alloc_tag_pin <= alloc_req_tag;
    alloc_seq_pin <= alloc_req_seq;
    alloc_ctx_pin <= alloc_req_ctx;
    alloc_last_pin <= alloc_req_last;
    done_tag_pin <= done_tag;
    done_seq_pin <= done_seq;
    done_gen_pin <= done_gen;
  end

  // The ring request is held for the whole access. The pin registers load every cycle and a second set holds the
  // request from the pulse on, because an enable on the pin registers left no window between setup and hold.
  always_ff @(posedge clk) begin
    cfg_write_in <= cfg_req_write;
    cfg_addr_in <= cfg_req_addr;
    cfg_data_in <= cfg_req_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_valid_held <= 1'b0;
    end else begin
      cfg_valid_held <= cfg_valid_pin;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid_pin) begin
      cfg_write_pin <= cfg_write_in;
      cfg_addr_pin <= cfg_addr_in;
      cfg_data_pin <= cfg_data_in;
    end
  end

  // sweep
  logic       sweep_active;
  logic [6:0] sweep_addr;
  logic       ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_active <= 1'b1;
      sweep_addr <= '0;
      ready <= 1'b0;
      alloc_ready <= 1'b0;
      cfg_ready <= 1'b0;
    end else begin
      if (sweep_active) begin
        sweep_addr <= sweep_addr + 7'd1;
      end
      if (sweep_active && sweep_addr == 7'd127) begin
        sweep_active <= 1'b0;
        ready <= 1'b1;
        alloc_ready <= 1'b1;
        cfg_ready <= 1'b1;
      end
    end
  end

  // memory ports
  logic             alloc_static_read;
  logic [TAG_W-1:0] alloc_static_addr;
  logic             alloc_head_read;
  logic [6:0]       alloc_head_addr;
  logic [63:0]      static_low_rdata;
  logic [63:0]      static_high_rdata;
  logic [63:0]      head0_rdata;
  logic [63:0]      head1_rdata;
  logic [63:0]      bitmap0_rdata;
  logic [63:0]      bitmap1_rdata;
  logic [1:0]       cpl_bitmap_read;
  logic [6:0]       cpl_bitmap_read_addr;
  logic [1:0]       cpl_bitmap_write;
  logic [6:0]       cpl_bitmap_write_addr;
  logic [63:0]      cpl_bitmap_wdata;
  logic             cpl_head_read;
  logic [6:0]       cpl_head_read_addr;
  logic             cpl_head_write;
  logic [6:0]       cpl_head_write_addr;
  logic [63:0]      cpl_head_wdata;
  logic [63:0]      cpl_head_wmask;
  logic             cpl_static_read;
  logic [TAG_W-1:0] cpl_static_addr;
  logic             cfg_static_busy;
  logic             cfg_static_low;
  logic             cfg_static_write;
  logic             cfg_static_copy;
  logic [TAG_W-1:0] cfg_static_addr;
  logic [63:0]      cfg_static_wdata;
  logic [63:0]      cfg_static_high_wdata;

  // register file writes, sweep first
  logic [1:0]  bitmap_write;
  logic [6:0]  bitmap_write_addr;
  logic [63:0] bitmap_wdata;
  logic        head_write;
  logic [6:0]  head_write_addr;
  logic [63:0] head_wdata;
  logic [63:0] head_wmask;

  assign bitmap_write = sweep_active ? 2'b11 : cpl_bitmap_write;
  assign bitmap_write_addr = sweep_active ? sweep_addr : cpl_bitmap_write_addr;
  assign bitmap_wdata = sweep_active ? '0 : cpl_bitmap_wdata;
  assign head_write = sweep_active || cpl_head_write;
  assign head_write_addr = sweep_active ? sweep_addr : cpl_head_write_addr;
  assign head_wdata = sweep_active ? '0 : cpl_head_wdata;
  assign head_wmask = sweep_active ? '1 : cpl_head_wmask;

  rxu_sram_256x64 u_static_low (
    .clk   (clk),
    .enable(alloc_static_read || cfg_static_busy),
    .write (cfg_static_low && cfg_static_write),
    .addr  (cfg_static_busy ? cfg_static_addr : alloc_static_addr),
    .wdata (cfg_static_wdata),
    .rdata (static_low_rdata)
  );

  rxu_sram_256x64 u_static_high (
    .clk   (clk),
    .enable(cpl_static_read || cfg_static_busy),
    .write (cfg_static_copy),
    .addr  (cfg_static_busy ? cfg_static_addr : cpl_static_addr),
    .wdata (cfg_static_high_wdata),
    .rdata (static_high_rdata)
  );

  rxu_sram_rf128x64 u_head0 (
    .clk        (clk),
    .read       (cpl_head_read),
    .read_addr  (cpl_head_read_addr),
    .rdata      (head0_rdata),
    .write      (head_write),
    .write_addr (head_write_addr),
    .wdata      (head_wdata),
    .wmask      (head_wmask)
  );

  rxu_sram_rf128x64 u_head1 (
    .clk        (clk),
    .read       (alloc_head_read),
    .read_addr  (alloc_head_addr),
    .rdata      (head1_rdata),
    .write      (head_write),
    .write_addr (head_write_addr),
    .wdata      (head_wdata),
    .wmask      (head_wmask)
  );

  rxu_sram_rf128x64 u_bitmap0 (
    .clk        (clk),
    .read       (cpl_bitmap_read[0]),
    .read_addr  (cpl_bitmap_read_addr),
    .rdata      (bitmap0_rdata),
    .write      (bitmap_write[0]),
    .write_addr (bitmap_write_addr),
    .wdata      (bitmap_wdata),
    .wmask      ('1)
  );

  rxu_sram_rf128x64 u_bitmap1 (
    .clk        (clk),
    .read       (cpl_bitmap_read[1]),
    .read_addr  (cpl_bitmap_read_addr),
    .rdata      (bitmap1_rdata),
    .write      (bitmap_write[1]),
    .write_addr (bitmap_write_addr),
    .wdata      (bitmap_wdata),
    .wmask      ('1)
  );

  // descriptor flags and open grants
  logic [255:0]     enabled;
  logic [255:0]     generation;
  logic             disable_valid;
  logic [TAG_W-1:0] query_tag;
  logic             query_idle;
  logic             commit_valid;
  logic [TAG_W-1:0] commit_tag;
  logic             granted_valid;
  logic [TAG_W-1:0] granted_tag;
  logic             completed_valid;
  logic [TAG_W-1:0] completed_tag;

  rxu_desc_tags u_tags (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .disable_valid   (disable_valid),
    .disable_tag     (query_tag),
    .commit_valid    (commit_valid),
    .commit_tag      (commit_tag),
    .query_tag       (query_tag),
    .query_idle      (query_idle),
    .granted_valid   (granted_valid),
    .granted_tag     (granted_tag),
    .completed_valid (completed_valid),
    .completed_tag   (completed_tag),
    .enabled         (enabled),
    .generation      (generation)
  );

  // allocation
  logic [LANES-1:0]                  grant_valid;
  logic [LANES-1:0][CTX_W-1:0]       grant_ctx;
  logic [LANES-1:0][1:0]             grant_kind;
  logic [LANES-1:0][WORD_ADDR_W-1:0] grant_addr;
  logic [LANES-1:0][WORD_ADDR_W-1:0] grant_stride;
  logic [LANES-1:0]                  grant_gen;
  logic                              alloc_error_valid;
  logic [1:0]                        alloc_error_lane;
  logic [2:0]                        alloc_error_kind;

  rxu_desc_alloc u_alloc (
    .clk           (clk),
    .reset         (reset),
    .ready         (ready),
    .static_busy   (cfg_static_busy),
    .request_valid (alloc_valid_pin),
    .request_tag   (alloc_tag_pin),
    .request_seq   (alloc_seq_pin),
    .request_ctx   (alloc_ctx_pin),
    .request_last  (alloc_last_pin),
    .static_read   (alloc_static_read),
    .static_addr   (alloc_static_addr),
    .static_rdata  (static_low_rdata),
    .head_read     (alloc_head_read),
    .head_addr     (alloc_head_addr),
    .head_rdata    (head1_rdata),
    .enabled       (enabled),
    .generation    (generation),
    .grant_valid   (grant_valid),
    .grant_ctx     (grant_ctx),
    .grant_kind    (grant_kind),
    .grant_addr    (grant_addr),
    .grant_stride  (grant_stride),
    .grant_gen     (grant_gen),
    .granted_valid (granted_valid),
    .granted_tag   (granted_tag),
    .error_valid   (alloc_error_valid),
    .error_lane    (alloc_error_lane),
    .error_kind    (alloc_error_kind)
  );

  assign alloc_gnt_valid = grant_valid;
  assign alloc_gnt_ctx = grant_ctx;
  assign alloc_gnt_kind = grant_kind;
  assign alloc_gnt_addr = grant_addr;
  assign alloc_gnt_stride = grant_stride;
  assign alloc_gnt_gen = grant_gen;

  // completion
  logic             config_valid;
  logic             config_enable;
  logic [TAG_W-1:0] config_tag;
  logic [SEQ_W-1:0] config_head;
  logic             config_take;
  logic             result_valid;
  logic [SEQ_W-1:0] result_head;
  logic [6:0]       result_credits;
  logic [63:0]      result_bitmap;
  logic             result_pending;
  logic             post_empty;
  logic             post_full;
  logic             post_push;
  logic [6:0]       post_node;
  logic [TAG_W-1:0] post_tag;
  logic [6:0]       post_count;
  logic [SEQ_W-1:0] post_head;
  logic             done_error_valid;
  logic [1:0]       done_error_lane;
  logic [2:0]       done_error_kind;

  rxu_desc_cpl u_cpl (
    .clk               (clk),
    .reset             (reset),
    .ready             (ready),
    .static_busy       (cfg_static_busy),
    .done_valid        (done_valid_pin),
    .done_tag          (done_tag_pin),
    .done_seq          (done_seq_pin),
    .done_gen          (done_gen_pin),
    .done_credit       (done_credit),
    .config_valid      (config_valid),
    .config_enable     (config_enable),
    .config_tag        (config_tag),
    .config_head       (config_head),
    .config_take       (config_take),
    .result_valid      (result_valid),
    .result_head       (result_head),
    .result_credits    (result_credits),
    .result_bitmap     (result_bitmap),
    .result_pending    (result_pending),
    .bitmap_read       (cpl_bitmap_read),
    .bitmap_read_addr  (cpl_bitmap_read_addr),
    .bitmap_rdata_even (bitmap0_rdata),
    .bitmap_rdata_odd  (bitmap1_rdata),
    .bitmap_write      (cpl_bitmap_write),
    .bitmap_write_addr (cpl_bitmap_write_addr),
    .bitmap_wdata      (cpl_bitmap_wdata),
    .head_read         (cpl_head_read),
    .head_read_addr    (cpl_head_read_addr),
    .head_rdata        (head0_rdata),
    .head_write        (cpl_head_write),
    .head_write_addr   (cpl_head_write_addr),
    .head_wdata        (cpl_head_wdata),
    .head_wmask        (cpl_head_wmask),
    .static_read       (cpl_static_read),
    .static_addr       (cpl_static_addr),
    .static_rdata      (static_high_rdata),
    .generation        (generation),
    .commit_valid      (commit_valid),
    .commit_tag        (commit_tag),
    .completed_valid   (completed_valid),
    .completed_tag     (completed_tag),
    .post_empty        (post_empty),
    .post_full         (post_full),
    .post_push         (post_push),
    .post_node         (post_node),
    .post_tag          (post_tag),
    .post_count        (post_count),
    .post_head         (post_head),
    .error_valid       (done_error_valid),
    .error_lane        (done_error_lane),
    .error_kind        (done_error_kind)
  );

  // credit messages
  rxu_desc_post u_post (
    .clk           (clk),
    .reset         (reset),
    .push          (post_push),
    .push_node     (post_node),
    .push_tag      (post_tag),
    .push_count    (post_count),
    .push_head     (post_head),
    .queue_empty   (post_empty),
    .queue_full    (post_full),
    .credit_return (cmsg_credit_pin),
    .message_valid (cmsg_valid),
    .message_data  (cmsg_data)
  );

  // configuration
  logic        clear_valid;
  logic [1:0]  access_lane;
  logic [2:0]  access_kind;
  logic [31:0] read_count;

  rxu_desc_cfg u_cfg (
    .clk               (clk),
    .reset             (reset),
    .request_valid     (cfg_valid_held),
    .request_write     (cfg_write_pin),
    .request_addr      (cfg_addr_pin),
    .request_data      (cfg_data_pin),
    .static_busy       (cfg_static_busy),
    .static_low        (cfg_static_low),
    .static_write      (cfg_static_write),
    .static_copy       (cfg_static_copy),
    .static_addr       (cfg_static_addr),
    .static_wdata      (cfg_static_wdata),
    .static_high_wdata (cfg_static_high_wdata),
    .static_low_rdata  (static_low_rdata),
    .static_high_rdata (static_high_rdata),
    .enabled           (enabled),
    .generation        (generation),
    .disable_valid     (disable_valid),
    .query_tag         (query_tag),
    .query_idle        (query_idle),
    .config_valid      (config_valid),
    .config_enable     (config_enable),
    .config_tag        (config_tag),
    .config_head       (config_head),
    .config_take       (config_take),
    .result_valid      (result_valid),
    .result_head       (result_head),
    .result_credits    (result_credits),
    .result_bitmap     (result_bitmap),
    .result_pending    (result_pending),
    .clear_valid       (clear_valid),
    .access_lane       (access_lane),
    .access_kind       (access_kind),
    .read_count        (read_count),
    .response_valid    (cfg_rsp_valid),
    .response_status   (cfg_rsp_status),
    .response_data     (cfg_rsp_data)
  );

  // error counters
  rxu_desc_errors u_errors (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .alloc_valid  (alloc_error_valid),
    .alloc_lane   (alloc_error_lane),
    .alloc_kind   (alloc_error_kind),
    .done_valid   (done_error_valid),
    .done_lane    (done_error_lane),
    .done_kind    (done_error_kind),
    .length_error (length_error_pin),
    .clear_valid  (clear_valid),
    .access_lane  (access_lane),
    .access_kind  (access_kind),
    .read_count   (read_count)
  );

endmodule
