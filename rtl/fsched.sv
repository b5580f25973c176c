// Top level of the fabric scheduler.
module fsched
  import fsched_pkg::*;
(
  // TRAFFIC-MANAGER REQUEST
  input  logic [NUM_PORTS-1:0]         tm_req_valid,
  output logic [NUM_PORTS-1:0]         tm_req_ready,
  input  logic [NUM_PORTS-1:0]         tm_req_arr,
  input  logic [NUM_PORTS*FLOW_W-1:0]  tm_req_arr_flow,
  input  logic [NUM_PORTS*COUNT_W-1:0] tm_req_arr_count,
  input  logic [NUM_PORTS*LEN_W-1:0]   tm_req_arr_len,
  input  logic [NUM_PORTS-1:0]         tm_req_ans,
  input  logic [NUM_PORTS*FLOW_W-1:0]  tm_req_ans_flow,
  input  logic [NUM_PORTS*FIX_W-1:0]   tm_req_ans_fix,
  input  logic [NUM_PORTS*LEN_W-1:0]   tm_req_ans_len,

  // TRAFFIC-MANAGER GRANT
  output logic [NUM_PORTS-1:0]         tm_gnt_valid,
  input  logic [NUM_PORTS-1:0]         tm_gnt_ready,
  output logic [NUM_PORTS*FLOW_W-1:0]  tm_gnt_flow,
  output logic [NUM_PORTS*LEN_W-1:0]   tm_gnt_len,

  // CROSSBAR STATUS
  input  logic [NUM_PORTS-1:0]         xb_st_valid,
  output logic [NUM_PORTS-1:0]         xb_st_ready,
  input  logic [NUM_PORTS-1:0]         xb_st_arr,
  input  logic [NUM_PORTS*FLOW_W-1:0]  xb_st_arr_queue,
  input  logic [NUM_PORTS*COUNT_W-1:0] xb_st_arr_count,
  input  logic [NUM_PORTS*LEN_W-1:0]   xb_st_arr_len,
  input  logic [NUM_PORTS-1:0]         xb_st_ans,
  input  logic [NUM_PORTS*FLOW_W-1:0]  xb_st_ans_queue,
  input  logic [NUM_PORTS*FIX_W-1:0]   xb_st_ans_fix,
  input  logic [NUM_PORTS*LEN_W-1:0]   xb_st_ans_len,

  // CROSSBAR DEQUEUE
  output logic [NUM_PORTS-1:0]         xb_deq_valid,
  input  logic [NUM_PORTS-1:0]         xb_deq_ready,
  output logic [NUM_PORTS*FLOW_W-1:0]  xb_deq_queue,
  output logic [NUM_PORTS*LEN_W-1:0]   xb_deq_len,

  // AXI4-LITE
  input  logic                         axi_awvalid,
  output logic                         axi_awready,
  input  logic [11:0]                  axi_awaddr,
  input  logic                         axi_wvalid,
  output logic                         axi_wready,
  input  logic [31:0]                  axi_wdata,
  input  logic [3:0]                   axi_wstrb,
  output logic                         axi_bvalid,
  input  logic                         axi_bready,
  output logic [1:0]                   axi_bresp,
  input  logic                         axi_arvalid,
  output logic                         axi_arready,
  input  logic [11:0]                  axi_araddr,
  output logic                         axi_rvalid,
  input  logic                         axi_rready,
  output logic [31:0]                  axi_rdata,
  output logic [1:0]                   axi_rresp,

  // CLOCKS, RESETS AND TEST
  input  logic                         clk,
  input  logic                         clk_axi,
  input  logic                         scan_clk,
  input  logic                         rst_n,
  input  logic                         rst_axi_n,
  input  logic                         test_mode,
  input  logic                         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]       scan_in,     // top chains are stitched later
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]       scan_out
);

  localparam int TILE_SCAN_BITS = NUM_TILES * TILE_CHAINS;

  // CLOCK ROOTS
  logic clk_core;
  logic clk_axi_root;

  fsched_clock_mux u_clock_mux_core (
    .clk_func (clk),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk_out  (clk_core)
  );

  fsched_clock_mux u_clock_mux_axi (
    .clk_func (clk_axi),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk_out  (clk_axi_root)
  );

  // RESETS
  logic                 core_reset_sync_n;
  logic                 link_reset;
  logic [NUM_TILES-1:0] tile_reset_q;
  logic                 table_reset_q;
  logic                 axi_reset_sync_n;
  logic                 axi_reset;

  fsched_sync u_core_reset_sync (
    .clk      (clk_core),
    .async_in (rst_n),
    .sync_out (core_reset_sync_n)
  );

  // The links take the synchronizer output without a further register, so
  // their ready and valid outputs fall within three cycles of rst_n.
  assign link_reset = ~core_reset_sync_n;

  always_ff @(posedge clk_core) begin
    tile_reset_q <= {NUM_TILES{~core_reset_sync_n}};
    table_reset_q <= ~core_reset_sync_n;
  end

  fsched_sync u_axi_reset_sync (
    .clk      (clk_axi_root),
    .async_in (rst_axi_n),
    .sync_out (axi_reset_sync_n)
  );

  assign axi_reset = ~axi_reset_sync_n;

  // WEST LINKS
  logic [NUM_PORTS-1:0]         req_valid;
  logic [NUM_PORTS-1:0]         req_arr;
  logic [NUM_PORTS*FLOW_W-1:0]  req_arr_flow;
  logic [NUM_PORTS*COUNT_W-1:0] req_arr_count;
  logic [NUM_PORTS*LEN_W-1:0]   req_arr_len;
  logic [NUM_PORTS-1:0]         req_ans;
  logic [NUM_PORTS*FLOW_W-1:0]  req_ans_flow;
  logic [NUM_PORTS*FIX_W-1:0]   req_ans_fix;
  logic [NUM_PORTS*LEN_W-1:0]   req_ans_len;
  logic [NUM_PORTS-1:0]         gnt_valid;
  logic [NUM_PORTS*FLOW_W-1:0]  gnt_flow;
  logic [NUM_PORTS*LEN_W-1:0]   gnt_len;
  logic [NUM_PORTS-1:0]         gnt_hold;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_tm_link
    fsched_tm_link u_tm_link (
      .clk              (clk_core),
      .reset            (link_reset),
      .tm_req_valid     (tm_req_valid[p]),
      .tm_req_ready     (tm_req_ready[p]),
      .tm_req_arr       (tm_req_arr[p]),
      .tm_req_arr_flow  (tm_req_arr_flow[p*FLOW_W +: FLOW_W]),
      .tm_req_arr_count (tm_req_arr_count[p*COUNT_W +: COUNT_W]),
      .tm_req_arr_len   (tm_req_arr_len[p*LEN_W +: LEN_W]),
      .tm_req_ans       (tm_req_ans[p]),
      .tm_req_ans_flow  (tm_req_ans_flow[p*FLOW_W +: FLOW_W]),
      .tm_req_ans_fix   (tm_req_ans_fix[p*FIX_W +: FIX_W]),
      .tm_req_ans_len   (tm_req_ans_len[p*LEN_W +: LEN_W]),
      .tm_gnt_valid     (tm_gnt_valid[p]),
      .tm_gnt_ready     (tm_gnt_ready[p]),
      .tm_gnt_flow      (tm_gnt_flow[p*FLOW_W +: FLOW_W]),
      .tm_gnt_len       (tm_gnt_len[p*LEN_W +: LEN_W]),
      .req_valid        (req_valid[p]),
      .req_arr          (req_arr[p]),
      .req_arr_flow     (req_arr_flow[p*FLOW_W +: FLOW_W]),
      .req_arr_count    (req_arr_count[p*COUNT_W +: COUNT_W]),
      .req_arr_len      (req_arr_len[p*LEN_W +: LEN_W]),
      .req_ans          (req_ans[p]),
      .req_ans_flow     (req_ans_flow[p*FLOW_W +: FLOW_W]),
      .req_ans_fix      (req_ans_fix[p*FIX_W +: FIX_W]),
      .req_ans_len      (req_ans_len[p*LEN_W +: LEN_W]),
      .gnt_valid        (gnt_valid[p]),
      .gnt_flow         (gnt_flow[p*FLOW_W +: FLOW_W]),
      .gnt_len          (gnt_len[p*LEN_W +: LEN_W]),
      .gnt_hold         (gnt_hold[p])
    );
  end

  // EAST LINKS
  logic [NUM_PORTS-1:0]              st_valid;
  logic [NUM_PORTS-1:0]              st_arr;
  logic [NUM_PORTS*FLOW_W-1:0]       st_arr_queue;
  logic [NUM_PORTS*COUNT_W-1:0]      st_arr_count;
  logic [NUM_PORTS*LEN_W-1:0]        st_arr_len;
  logic [NUM_PORTS-1:0]              st_ans;
  logic [NUM_PORTS*FLOW_W-1:0]       st_ans_queue;
  logic [NUM_PORTS*FIX_W-1:0]        st_ans_fix;
  logic [NUM_PORTS*LEN_W-1:0]        st_ans_len;
  logic [NUM_PORTS-1:0]              deq_valid;
  logic [NUM_PORTS*FLOW_W-1:0]       deq_queue;
  logic [NUM_PORTS*LEN_W-1:0]        deq_len;
  logic [NUM_PORTS-1:0]              deq_hold;
  logic [NUM_PORTS-1:0]              lane_valid;
  logic [NUM_PORTS*LANE_INPUT_W-1:0] lane_input;
  logic [NUM_PORTS*LANE_CLASS_W-1:0] lane_class;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_xb_link
    fsched_xb_link u_xb_link (
      .clk             (clk_core),
      .reset           (link_reset),
      .xb_st_valid     (xb_st_valid[p]),
      .xb_st_ready     (xb_st_ready[p]),
      .xb_st_arr       (xb_st_arr[p]),
      .xb_st_arr_queue (xb_st_arr_queue[p*FLOW_W +: FLOW_W]),
      .xb_st_arr_count (xb_st_arr_count[p*COUNT_W +: COUNT_W]),
      .xb_st_arr_len   (xb_st_arr_len[p*LEN_W +: LEN_W]),
      .xb_st_ans       (xb_st_ans[p]),
      .xb_st_ans_queue (xb_st_ans_queue[p*FLOW_W +: FLOW_W]),
      .xb_st_ans_fix   (xb_st_ans_fix[p*FIX_W +: FIX_W]),
      .xb_st_ans_len   (xb_st_ans_len[p*LEN_W +: LEN_W]),
      .xb_deq_valid    (xb_deq_valid[p]),
      .xb_deq_ready    (xb_deq_ready[p]),
      .xb_deq_queue    (xb_deq_queue[p*FLOW_W +: FLOW_W]),
      .xb_deq_len      (xb_deq_len[p*LEN_W +: LEN_W]),
      .st_valid        (st_valid[p]),
      .st_arr          (st_arr[p]),
      .st_arr_queue    (st_arr_queue[p*FLOW_W +: FLOW_W]),
      .st_arr_count    (st_arr_count[p*COUNT_W +: COUNT_W]),
      .st_arr_len      (st_arr_len[p*LEN_W +: LEN_W]),
      .st_ans          (st_ans[p]),
      .st_ans_queue    (st_ans_queue[p*FLOW_W +: FLOW_W]),
      .st_ans_fix      (st_ans_fix[p*FIX_W +: FIX_W]),
      .st_ans_len      (st_ans_len[p*LEN_W +: LEN_W]),
      .deq_valid       (deq_valid[p]),
      .deq_queue       (deq_queue[p*FLOW_W +: FLOW_W]),
      .deq_len         (deq_len[p*LEN_W +: LEN_W]),
      .deq_hold        (deq_hold[p]),
      .credit_valid    (lane_valid[p]),
      .credit_input    (lane_input[p*LANE_INPUT_W +: LANE_INPUT_W]),
      .credit_class    (lane_class[p*LANE_CLASS_W +: LANE_CLASS_W])
    );
  end

  // CREDIT BUS
  logic [NUM_PORTS-1:0]              credit_valid;
  logic [NUM_PORTS*LANE_INPUT_W-1:0] credit_input;
  logic [NUM_PORTS*LANE_CLASS_W-1:0] credit_class;

  fsched_credit_bus u_credit_bus (
    .clk          (clk_core),
    .reset        (link_reset),
    .lane_valid   (lane_valid),
    .lane_input   (lane_input),
    .lane_class   (lane_class),
    .credit_valid (credit_valid),
    .credit_input (credit_input),
    .credit_class (credit_class)
  );

  // WEIGHT TABLE
  logic                       request;
  logic [1:0]                 request_op;
  logic [INDEX_W-1:0]         request_word;
  logic                       request_half;
  logic [31:0]                request_data;
  logic [3:0]                 request_strobe;
  logic                       acknowledge;
  logic                       pending;
  logic [31:0]                response_data;
  logic                       busy;
  logic                       clearing;
  logic [ERR_W-1:0]           errors;
  logic [15:0]                commits;
  logic [NUM_TILES*ERR_W-1:0] link_error;
  logic                       weight_valid;
  logic [INDEX_W-1:0]         weight_index;
  logic [WORD_W-1:0]          weight_data;
  logic                       weight_swap;

  fsched_weight_table u_weight_table (
    .clk            (clk_core),
    .reset          (table_reset_q),
    .scan_en        (scan_en),
    .request        (request),
    .request_op     (request_op),
    .request_word   (request_word),
    .request_half   (request_half),
    .request_data   (request_data),
    .request_strobe (request_strobe),
    .acknowledge    (acknowledge),
    .pending        (pending),
    .response_data  (response_data),
    .busy           (busy),
    .clearing       (clearing),
    .errors         (errors),
    .commits        (commits),
    .link_error     (link_error),
    .weight_valid   (weight_valid),
    .weight_index   (weight_index),
    .weight_data    (weight_data),
    .weight_swap    (weight_swap)
  );

  // AXI SLAVE
  fsched_axi_slave u_axi_slave (
    .clk            (clk_axi_root),
    .reset          (axi_reset),
    .scan_en        (scan_en),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .core_reset     (table_reset_q),
    .busy           (busy),
    .clearing       (clearing),
    .errors         (errors),
    .commits        (commits),
    .request        (request),
    .request_op     (request_op),
    .request_word   (request_word),
    .request_half   (request_half),
    .request_data   (request_data),
    .request_strobe (request_strobe),
    .acknowledge    (acknowledge),
    .pending        (pending),
    .response_data  (response_data)
  );

  // TILES
  for (genvar t = 0; t < NUM_TILES; t++) begin : g_tile
    fsched_tile u_tile (
      .clk           (clk_core),
      .core_reset    (tile_reset_q[t]),
      .tile_id       (3'(t)),
      .scan_en       (scan_en),
      .scan_in       (scan_in[t*TILE_CHAINS +: TILE_CHAINS]),
      .scan_out      (scan_out[t*TILE_CHAINS +: TILE_CHAINS]),
      .req_valid     (req_valid[2*t +: 2]),
      .req_arr       (req_arr[2*t +: 2]),
      .req_arr_flow  (req_arr_flow[2*t*FLOW_W +: 2*FLOW_W]),
      .req_arr_count (req_arr_count[2*t*COUNT_W +: 2*COUNT_W]),
      .req_arr_len   (req_arr_len[2*t*LEN_W +: 2*LEN_W]),
      .req_ans       (req_ans[2*t +: 2]),
      .req_ans_flow  (req_ans_flow[2*t*FLOW_W +: 2*FLOW_W]),
      .req_ans_fix   (req_ans_fix[2*t*FIX_W +: 2*FIX_W]),
      .req_ans_len   (req_ans_len[2*t*LEN_W +: 2*LEN_W]),
      .gnt_valid     (gnt_valid[2*t +: 2]),
      .gnt_flow      (gnt_flow[2*t*FLOW_W +: 2*FLOW_W]),
      .gnt_len       (gnt_len[2*t*LEN_W +: 2*LEN_W]),
      .gnt_hold      (gnt_hold[2*t +: 2]),
      .st_valid      (st_valid[2*t +: 2]),
      .st_arr        (st_arr[2*t +: 2]),
      .st_arr_queue  (st_arr_queue[2*t*FLOW_W +: 2*FLOW_W]),
      .st_arr_count  (st_arr_count[2*t*COUNT_W +: 2*COUNT_W]),
      .st_arr_len    (st_arr_len[2*t*LEN_W +: 2*LEN_W]),
      .st_ans        (st_ans[2*t +: 2]),
      .st_ans_queue  (st_ans_queue[2*t*FLOW_W +: 2*FLOW_W]),
      .st_ans_fix    (st_ans_fix[2*t*FIX_W +: 2*FIX_W]),
      .st_ans_len    (st_ans_len[2*t*LEN_W +: 2*LEN_W]),
      .deq_valid     (deq_valid[2*t +: 2]),
      .deq_queue     (deq_queue[2*t*FLOW_W +: 2*FLOW_W]),
      .deq_len       (deq_len[2*t*LEN_W +: 2*LEN_W]),
      .deq_hold      (deq_hold[2*t +: 2]),
      .credit_valid  (credit_valid),
      .credit_input  (credit_input),
      .credit_class  (credit_class),
      .weight_valid  (weight_valid),
      .weight_index  (weight_index),
      .weight_data   (weight_data),
      .weight_swap   (weight_swap),
      .link_error    (link_error[t*ERR_W +: ERR_W])
    );
  end

  // TOP SCAN CHAINS
  // The top's own chains are stitched after synthesis, so their inputs are
  // unread here and their outputs are held low.
  assign scan_out[SCAN_CHAINS-1:TILE_SCAN_BITS] = '0;

endmodule
