// Self-checking top-level testbench of the fabric scheduler.
module fsched_tb;
  import fsched_pkg::*;
  import fsched_tb_pkg::*;

  localparam logic [11:0] CTRL    = 12'h400;
  localparam logic [11:0] STATUS  = 12'h404;
  localparam logic [11:0] ERRORS  = 12'h408;
  localparam logic [11:0] CONFIG  = 12'h40C;
  localparam logic [11:0] COMMITS = 12'h410;
  localparam logic [1:0]  OKAY    = 2'b00;
  localparam logic [1:0]  SLVERR  = 2'b10;
  localparam int          ALL_FLOWS = NUM_PORTS * NUM_FLOWS;
  localparam logic [31:0] CONFIG_VALUE = (32'(NUM_PORTS) << 8) | 32'(NUM_CLASSES);
  localparam int          PHANTOM_OUT = 5;
  localparam int          PHANTOM_QUEUE = 7 * NUM_CLASSES + 1;                // input 7, class 1
  localparam int          PHANTOM_FLOW = PHANTOM_OUT * NUM_CLASSES + 1;       // its flow at input 7

  // CLOCKS AND RESETS
  real  period_ns;
  logic clk      = 1'b0;
  logic clk_axi  = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n;
  logic rst_axi_n;
  logic test_mode = 1'b0;
  logic scan_en   = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  // TRAFFIC-MANAGER LINKS
  logic [NUM_PORTS-1:0]         tm_req_valid;
  logic [NUM_PORTS-1:0]         tm_req_ready;
  logic [NUM_PORTS-1:0]         tm_req_arr;
  logic [NUM_PORTS*FLOW_W-1:0]  tm_req_arr_flow;
  logic [NUM_PORTS*COUNT_W-1:0] tm_req_arr_count;
  logic [NUM_PORTS*LEN_W-1:0]   tm_req_arr_len;
  logic [NUM_PORTS-1:0]         tm_req_ans;
  logic [NUM_PORTS*FLOW_W-1:0]  tm_req_ans_flow;
  logic [NUM_PORTS*FIX_W-1:0]   tm_req_ans_fix;
  logic [NUM_PORTS*LEN_W-1:0]   tm_req_ans_len;
  logic [NUM_PORTS-1:0]         tm_gnt_valid;
  logic [NUM_PORTS-1:0]         tm_gnt_ready;
  logic [NUM_PORTS*FLOW_W-1:0]  tm_gnt_flow;
  logic [NUM_PORTS*LEN_W-1:0]   tm_gnt_len;

  // CROSSBAR LINKS
  logic [NUM_PORTS-1:0]         xb_st_valid;
  logic [NUM_PORTS-1:0]         xb_st_ready;
  logic [NUM_PORTS-1:0]         xb_st_arr;
  logic [NUM_PORTS*FLOW_W-1:0]  xb_st_arr_queue;
  logic [NUM_PORTS*COUNT_W-1:0] xb_st_arr_count;
  logic [NUM_PORTS*LEN_W-1:0]   xb_st_arr_len;
  logic [NUM_PORTS-1:0]         xb_st_ans;
  logic [NUM_PORTS*FLOW_W-1:0]  xb_st_ans_queue;
  logic [NUM_PORTS*FIX_W-1:0]   xb_st_ans_fix;
  logic [NUM_PORTS*LEN_W-1:0]   xb_st_ans_len;
  logic [NUM_PORTS-1:0]         xb_deq_valid;
  logic [NUM_PORTS-1:0]         xb_deq_ready;
  logic [NUM_PORTS*FLOW_W-1:0]  xb_deq_queue;
  logic [NUM_PORTS*LEN_W-1:0]   xb_deq_len;

  // AXI
  logic        axi_awvalid;
  logic        axi_awready;
  logic [11:0] axi_awaddr;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [11:0] axi_araddr;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  // MODEL SETTINGS
  int unsigned              seed;
  logic [ALL_FLOWS-1:0]     backlogged;
  int                       backlog_depth;
  int                       len_mode;
  int                       len_fixed;
  int                       tm_answer_min;
  int                       tm_answer_max;
  logic                     tm_answer_at_limit;
  logic                     tm_answer_spread;
  int                       tm_arrival_batch [NUM_PORTS];
  int                       tm_ready_mode;
  int                       tm_ready_percent;
  logic [NUM_PORTS-1:0]     tm_ready_off;
  int                       xb_transit;
  int                       xb_answer_min;
  int                       xb_answer_max;
  logic                     xb_answer_at_limit;
  logic                     xb_answer_spread;
  int                       xb_arrival_batch;
  logic                     link_idle_toggle;
  int                       xb_ready_mode;
  int                       xb_ready_percent;
  int                       xb_ready_fill;
  logic [NUM_FLOWS-1:0]     xb_limit_flows;
  logic [NUM_PORTS-1:0]     xb_ready_off;
  logic [NUM_PORTS-1:0]     xb_status_hold;
  int                       axi_stall_percent;
  logic                     axi_idle_toggle;

  // MODEL COMMANDS
  logic add_valid;
  int   add_port;
  int   add_flow;
  int   add_count;
  logic add_all;
  logic tm_inject_valid;
  logic tm_inject_counted;
  int   tm_inject_port;
  logic tm_inject_arr;
  int   tm_inject_arr_flow;
  int   tm_inject_arr_count;
  int   tm_inject_arr_len;
  logic tm_inject_ans;
  int   tm_inject_ans_flow;
  int   tm_inject_ans_fix;
  int   tm_inject_ans_len;
  logic xb_inject_valid;
  int   xb_inject_port;
  int   xb_inject_phantom;
  logic xb_inject_arr;
  int   xb_inject_arr_queue;
  int   xb_inject_arr_count;
  int   xb_inject_arr_len;
  logic xb_inject_ans;
  int   xb_inject_ans_queue;
  int   xb_inject_ans_fix;
  int   xb_inject_ans_len;
  logic tm_sweep_valid;
  int   tm_sweep_count;
  int   tm_rogue_fix;
  logic xb_sweep_valid;
  int   xb_sweep_count;
  logic xb_drop_valid;
  int   xb_drop_port;
  int   xb_drop_queue;

  // AXI REQUESTS
  int          axi_write_number = 0;
  logic [11:0] axi_write_addr;
  logic [31:0] axi_write_data;
  logic [3:0]  axi_write_strb;
  int          axi_write_served;
  logic [1:0]  axi_write_resp;
  logic        axi_write_done;
  int          axi_read_number = 0;
  logic [11:0] axi_read_addr;
  int          axi_read_served;
  logic [31:0] axi_read_data;
  logic [1:0]  axi_read_resp;
  logic        axi_read_done;

  // Loops of the test sequence run to these variables rather than to constants, to keep the
  // simulator from unrolling them inside the sequence's one process.
  int port_count = NUM_PORTS;
  int flow_count = NUM_FLOWS;
  int word_count = TABLE_WORDS;
  int used_word_count = USED_WORDS;

  // REFERENCE MODEL
  logic                            compare;
  logic [NUM_PORTS-1:0]            in_sync;
  logic [NUM_PORTS-1:0]            out_sync;
  logic                            load_weights;
  logic                            rules_broken;
  logic [TABLE_WORDS*WORD_W-1:0]   table_words;   // what the table should hold

  // BENCH STATE
  string test;
  int    errors;
  int    tm_errors;
  int    xb_errors;
  int    axi_errors;
  int    model_errors;
  logic  tm_idle;
  logic  xb_idle;
  int    cycle;
  int    watchdog_cycles;
  int    drain_quiet;      // idle cycles that end a drain
  logic  x_check;
  logic  measure;
  int    window_cycles;
  int    window_grants;
  int    window_dequeues;
  int    port_window_grants   [NUM_PORTS];
  int    port_window_dequeues [NUM_PORTS];
  int    port_window_grant_ready   [NUM_PORTS];   // cycles with tm_gnt_ready high
  int    port_window_dequeue_ready [NUM_PORTS];   // cycles with xb_deq_ready high

  // DUT
  fsched dut (
    .clk              (clk),
    .clk_axi          (clk_axi),
    .scan_clk         (scan_clk),
    .rst_n            (rst_n),
    .rst_axi_n        (rst_axi_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .tm_req_valid     (tm_req_valid),
    .tm_req_ready     (tm_req_ready),
    .tm_req_arr       (tm_req_arr),
    .tm_req_arr_flow  (tm_req_arr_flow),
    .tm_req_arr_count (tm_req_arr_count),
    .tm_req_arr_len   (tm_req_arr_len),
    .tm_req_ans       (tm_req_ans),
    .tm_req_ans_flow  (tm_req_ans_flow),
    .tm_req_ans_fix   (tm_req_ans_fix),
    .tm_req_ans_len   (tm_req_ans_len),
    .tm_gnt_valid     (tm_gnt_valid),
    .tm_gnt_ready     (tm_gnt_ready),
    .tm_gnt_flow      (tm_gnt_flow),
    .tm_gnt_len       (tm_gnt_len),
    .xb_st_valid      (xb_st_valid),
    .xb_st_ready      (xb_st_ready),
    .xb_st_arr        (xb_st_arr),
    .xb_st_arr_queue  (xb_st_arr_queue),
    .xb_st_arr_count  (xb_st_arr_count),
    .xb_st_arr_len    (xb_st_arr_len),
    .xb_st_ans        (xb_st_ans),
    .xb_st_ans_queue  (xb_st_ans_queue),
    .xb_st_ans_fix    (xb_st_ans_fix),
    .xb_st_ans_len    (xb_st_ans_len),
    .xb_deq_valid     (xb_deq_valid),
    .xb_deq_ready     (xb_deq_ready),
    .xb_deq_queue     (xb_deq_queue),
    .xb_deq_len       (xb_deq_len),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp)
  );

  // PARTNERS
  fsched_tm_model u_tm (
    .clk              (clk),
    .rst_n            (rst_n),
    .seed             (seed),
    .backlogged       (backlogged),
    .backlog_depth    (backlog_depth),
    .len_mode         (len_mode),
    .len_fixed        (len_fixed),
    .answer_min       (tm_answer_min),
    .answer_max       (tm_answer_max),
    .answer_at_limit  (tm_answer_at_limit),
    .answer_spread    (tm_answer_spread),
    .arrival_batch    (tm_arrival_batch),
    .idle_toggle      (link_idle_toggle),
    .ready_mode       (tm_ready_mode),
    .ready_percent    (tm_ready_percent),
    .ready_off        (tm_ready_off),
    .add_valid        (add_valid),
    .add_port         (add_port),
    .add_flow         (add_flow),
    .add_count        (add_count),
    .add_all          (add_all),
    .inject_valid     (tm_inject_valid),
    .inject_counted   (tm_inject_counted),
    .inject_port      (tm_inject_port),
    .inject_arr       (tm_inject_arr),
    .inject_arr_flow  (tm_inject_arr_flow),
    .inject_arr_count (tm_inject_arr_count),
    .inject_arr_len   (tm_inject_arr_len),
    .inject_ans       (tm_inject_ans),
    .inject_ans_flow  (tm_inject_ans_flow),
    .inject_ans_fix   (tm_inject_ans_fix),
    .inject_ans_len   (tm_inject_ans_len),
    .sweep_valid      (tm_sweep_valid),
    .sweep_count      (tm_sweep_count),
    .rogue_fix        (tm_rogue_fix),
    .tm_req_valid     (tm_req_valid),
    .tm_req_ready     (tm_req_ready),
    .tm_req_arr       (tm_req_arr),
    .tm_req_arr_flow  (tm_req_arr_flow),
    .tm_req_arr_count (tm_req_arr_count),
    .tm_req_arr_len   (tm_req_arr_len),
    .tm_req_ans       (tm_req_ans),
    .tm_req_ans_flow  (tm_req_ans_flow),
    .tm_req_ans_fix   (tm_req_ans_fix),
    .tm_req_ans_len   (tm_req_ans_len),
    .tm_gnt_valid     (tm_gnt_valid),
    .tm_gnt_ready     (tm_gnt_ready),
    .tm_gnt_flow      (tm_gnt_flow),
    .tm_gnt_len       (tm_gnt_len),
    .errors           (tm_errors),
    .idle             (tm_idle)
  );

  fsched_xb_model u_xb (
    .clk              (clk),
    .rst_n            (rst_n),
    .seed             (seed),
    .len_mode         (len_mode),
    .len_fixed        (len_fixed),
    .transit          (xb_transit),
    .answer_min       (xb_answer_min),
    .answer_max       (xb_answer_max),
    .answer_at_limit  (xb_answer_at_limit),
    .answer_spread    (xb_answer_spread),
    .arrival_batch    (xb_arrival_batch),
    .idle_toggle      (link_idle_toggle),
    .ready_mode       (xb_ready_mode),
    .ready_percent    (xb_ready_percent),
    .ready_fill       (xb_ready_fill),
    .limit_flows      (xb_limit_flows),
    .ready_off        (xb_ready_off),
    .status_hold      (xb_status_hold),
    .inject_valid     (xb_inject_valid),
    .inject_port      (xb_inject_port),
    .inject_phantom   (xb_inject_phantom),
    .inject_arr       (xb_inject_arr),
    .inject_arr_queue (xb_inject_arr_queue),
    .inject_arr_count (xb_inject_arr_count),
    .inject_arr_len   (xb_inject_arr_len),
    .inject_ans       (xb_inject_ans),
    .inject_ans_queue (xb_inject_ans_queue),
    .inject_ans_fix   (xb_inject_ans_fix),
    .inject_ans_len   (xb_inject_ans_len),
    .sweep_valid      (xb_sweep_valid),
    .sweep_count      (xb_sweep_count),
    .drop_valid       (xb_drop_valid),
    .drop_port        (xb_drop_port),
    .drop_queue       (xb_drop_queue),
    .tm_gnt_valid     (tm_gnt_valid),
    .tm_gnt_ready     (tm_gnt_ready),
    .tm_gnt_flow      (tm_gnt_flow),
    .xb_st_valid      (xb_st_valid),
    .xb_st_ready      (xb_st_ready),
    .xb_st_arr        (xb_st_arr),
    .xb_st_arr_queue  (xb_st_arr_queue),
    .xb_st_arr_count  (xb_st_arr_count),
    .xb_st_arr_len    (xb_st_arr_len),
    .xb_st_ans        (xb_st_ans),
    .xb_st_ans_queue  (xb_st_ans_queue),
    .xb_st_ans_fix    (xb_st_ans_fix),
    .xb_st_ans_len    (xb_st_ans_len),
    .xb_deq_valid     (xb_deq_valid),
    .xb_deq_ready     (xb_deq_ready),
    .xb_deq_queue     (xb_deq_queue),
    .xb_deq_len       (xb_deq_len),
    .errors           (xb_errors),
    .idle             (xb_idle)
  );

  fsched_axi_master u_axi (
    .clk_axi       (clk_axi),
    .rst_axi_n     (rst_axi_n),
    .seed          (seed),
    .stall_percent (axi_stall_percent),
    .idle_toggle   (axi_idle_toggle),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .write_number  (axi_write_number),
    .write_addr    (axi_write_addr),
    .write_data    (axi_write_data),
    .write_strb    (axi_write_strb),
    .write_served  (axi_write_served),
    .write_resp    (axi_write_resp),
    .write_done    (axi_write_done),
    .read_number   (axi_read_number),
    .read_addr     (axi_read_addr),
    .read_served   (axi_read_served),
    .read_data     (axi_read_data),
    .read_resp     (axi_read_resp),
    .read_done     (axi_read_done),
    .errors        (axi_errors)
  );

  fsched_ref_model u_ref (
    .clk              (clk),
    .rst_n            (rst_n),
    .compare          (compare),
    .in_sync          (in_sync),
    .out_sync         (out_sync),
    .rules_broken     (rules_broken),
    .load_weights     (load_weights),
    .table_words      (table_words),
    .tm_req_valid     (tm_req_valid),
    .tm_req_ready     (tm_req_ready),
    .tm_req_arr       (tm_req_arr),
    .tm_req_arr_flow  (tm_req_arr_flow),
    .tm_req_arr_count (tm_req_arr_count),
    .tm_req_arr_len   (tm_req_arr_len),
    .tm_req_ans       (tm_req_ans),
    .tm_req_ans_flow  (tm_req_ans_flow),
    .tm_req_ans_fix   (tm_req_ans_fix),
    .tm_req_ans_len   (tm_req_ans_len),
    .tm_gnt_valid     (tm_gnt_valid),
    .tm_gnt_ready     (tm_gnt_ready),
    .tm_gnt_flow      (tm_gnt_flow),
    .tm_gnt_len       (tm_gnt_len),
    .xb_st_valid      (xb_st_valid),
    .xb_st_ready      (xb_st_ready),
    .xb_st_arr        (xb_st_arr),
    .xb_st_arr_queue  (xb_st_arr_queue),
    .xb_st_arr_count  (xb_st_arr_count),
    .xb_st_arr_len    (xb_st_arr_len),
    .xb_st_ans        (xb_st_ans),
    .xb_st_ans_queue  (xb_st_ans_queue),
    .xb_st_ans_fix    (xb_st_ans_fix),
    .xb_st_ans_len    (xb_st_ans_len),
    .xb_deq_valid     (xb_deq_valid),
    .xb_deq_ready     (xb_deq_ready),
    .xb_deq_queue     (xb_deq_queue),
    .xb_deq_len       (xb_deq_len),
    .errors           (model_errors)
  );

  // CLOCKS
  // clk_axi toggles on every rising edge of clk, so it rises on every other one, in phase.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      clk_axi = !clk_axi;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #5.0;
      scan_clk = !scan_clk;
    end
  end

  task automatic fail(input string text);
    errors++;
    if (errors <= 40)
      $display("ERROR bench cycle %0d: %s", cycle, text);
  endtask

  // CYCLE COUNT AND WINDOW
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (measure) begin
      window_cycles <= window_cycles + 1;
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (tm_gnt_valid[p] && tm_gnt_ready[p])
          port_window_grants[p] <= port_window_grants[p] + 1;
        if (xb_deq_valid[p] && xb_deq_ready[p])
          port_window_dequeues[p] <= port_window_dequeues[p] + 1;
        if (tm_gnt_ready[p])
          port_window_grant_ready[p] <= port_window_grant_ready[p] + 1;
        if (xb_deq_ready[p])
          port_window_dequeue_ready[p] <= port_window_dequeue_ready[p] + 1;
      end
      window_grants <= window_grants + $countones(tm_gnt_valid & tm_gnt_ready);
      window_dequeues <= window_dequeues + $countones(xb_deq_valid & xb_deq_ready);
    end
  end

  task automatic open_window();
    window_cycles <= 0;
    window_grants <= 0;
    window_dequeues <= 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      port_window_grants[p] <= 0;
      port_window_dequeues[p] <= 0;
      port_window_grant_ready[p] <= 0;
      port_window_dequeue_ready[p] <= 0;
    end
    measure <= 1'b1;
    @(posedge clk);
  endtask

  task automatic close_window();
    measure <= 1'b0;
    @(posedge clk);
  endtask

  // UNKNOWN OUTPUTS
  // Control outputs must be known in every cycle after reset, and payloads whenever their valid is high.
  always @(posedge clk) begin
    if (x_check) begin
      if ($isunknown({tm_req_ready, tm_gnt_valid, xb_st_ready, xb_deq_valid, scan_out}))
        fail("unknown value on a control output of the links or scan_out");
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (tm_gnt_valid[p] === 1'b1 && $isunknown({tm_gnt_flow[p*FLOW_W +: FLOW_W], tm_gnt_len[p*LEN_W +: LEN_W]}))
          fail($sformatf("unknown grant payload at port %0d", p));
        if (xb_deq_valid[p] === 1'b1 && $isunknown({xb_deq_queue[p*FLOW_W +: FLOW_W], xb_deq_len[p*LEN_W +: LEN_W]}))
          fail($sformatf("unknown dequeue payload at port %0d", p));
      end
    end
  end

  always @(posedge clk_axi) begin
    if (x_check) begin
      if ($isunknown({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid}))
        fail("unknown value on an AXI control output");
      if (axi_bvalid === 1'b1 && $isunknown(axi_bresp))
        fail("unknown bresp");
      if (axi_rvalid === 1'b1 && $isunknown({axi_rresp, axi_rdata}))
        fail("unknown rresp or rdata");
    end
  end

  // CORE RESET RULES
  int   core_low_cycles;
  int   core_high_cycles;
  logic core_ready_seen;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_low_cycles <= core_low_cycles + 1;
      core_high_cycles <= 0;
      core_ready_seen <= 1'b0;
      if (core_low_cycles >= 4 && x_check) begin
        if (tm_req_ready !== '0 || xb_st_ready !== '0)
          fail("a request or status ready is high while the core domain is in reset");
        if (tm_gnt_valid !== '0 || xb_deq_valid !== '0)
          fail("a grant or dequeue valid is high while the core domain is in reset");
      end
    end else begin
      core_low_cycles <= 0;
      core_high_cycles <= core_high_cycles + 1;
      if (tm_req_ready === '1 && xb_st_ready === '1)
        core_ready_seen <= 1'b1;
      if (core_ready_seen && (tm_req_ready !== '1 || xb_st_ready !== '1))
        fail("tm_req_ready or xb_st_ready fell outside a core reset");
      if (x_check && core_high_cycles == 9 && !core_ready_seen && !(tm_req_ready === '1 && xb_st_ready === '1))
        fail("the link readies did not rise within 8 cycles of the core reset's end");
    end
  end

  // AXI RESET RULES
  int axi_low_cycles;

  always @(posedge clk_axi) begin
    if (!rst_axi_n) begin
      axi_low_cycles <= axi_low_cycles + 1;
      if (axi_low_cycles >= 4 && x_check &&
          {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== '0)
        fail("an AXI ready or valid is high while the AXI domain is in reset");
    end else begin
      axi_low_cycles <= 0;
    end
  end

  // LATENCY WATCH
  int watch_flow      [NUM_PORTS];
  int watch_request   [NUM_PORTS];   // cycle of the arrival transfer
  int watch_grant     [NUM_PORTS];   // cycle of the first grant valid after it
  int watch_queue     [NUM_PORTS];   // by output
  int watch_dequeue   [NUM_PORTS];   // cycle of the first dequeue transfer of the queue

  always @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (watch_flow[p] >= 0) begin
        if (watch_request[p] < 0 && tm_req_valid[p] && tm_req_ready[p] && tm_req_arr[p] &&
            int'(tm_req_arr_flow[p*FLOW_W +: FLOW_W]) == watch_flow[p])
          watch_request[p] <= cycle;
        if (watch_grant[p] < 0 && tm_gnt_valid[p] && int'(tm_gnt_flow[p*FLOW_W +: FLOW_W]) == watch_flow[p])
          watch_grant[p] <= cycle;
      end
      if (watch_queue[p] >= 0 && watch_dequeue[p] < 0 && xb_deq_valid[p] && xb_deq_ready[p] &&
          int'(xb_deq_queue[p*FLOW_W +: FLOW_W]) == watch_queue[p])
        watch_dequeue[p] <= cycle;
    end
  end

  // ERROR SWEEP WATCH
  // Port cycles of the transfers that reach the flows under test: arrival transfers and grant
  // transfers of the flow watched at each input, and dequeue transfers of the queue watched at
  // each output, whose credits return to that flow.
  localparam int SWEEP_EVENTS = 24;

  logic sweep_on = 1'b0;
  int   sweep_flow          [NUM_PORTS];   // by input, -1 for none
  int   sweep_queue         [NUM_PORTS];   // by output, -1 for none
  int   sweep_arrivals      [NUM_PORTS][SWEEP_EVENTS];
  int   sweep_arrival_count [NUM_PORTS];
  int   sweep_grants        [NUM_PORTS][SWEEP_EVENTS];
  int   sweep_grant_count   [NUM_PORTS];
  int   sweep_dequeues      [NUM_PORTS][SWEEP_EVENTS];
  int   sweep_dequeue_count [NUM_PORTS];

  always @(posedge clk) begin
    if (sweep_on) begin
      for (int p = 0; p < port_count; p++) begin
        if (sweep_flow[p] >= 0) begin
          if (tm_req_valid[p] && tm_req_ready[p] && tm_req_arr[p] &&
              int'(tm_req_arr_flow[p*FLOW_W +: FLOW_W]) == sweep_flow[p] && sweep_arrival_count[p] < SWEEP_EVENTS) begin
            sweep_arrivals[p][sweep_arrival_count[p]] = cycle;
            sweep_arrival_count[p]++;
          end
          if (tm_gnt_valid[p] && tm_gnt_ready[p] && int'(tm_gnt_flow[p*FLOW_W +: FLOW_W]) == sweep_flow[p] &&
              sweep_grant_count[p] < SWEEP_EVENTS) begin
            sweep_grants[p][sweep_grant_count[p]] = cycle;
            sweep_grant_count[p]++;
          end
        end
        if (sweep_queue[p] >= 0 && xb_deq_valid[p] && xb_deq_ready[p] &&
            int'(xb_deq_queue[p*FLOW_W +: FLOW_W]) == sweep_queue[p] && sweep_dequeue_count[p] < SWEEP_EVENTS) begin
          sweep_dequeues[p][sweep_dequeue_count[p]] = cycle;
          sweep_dequeue_count[p]++;
        end
      end
    end
  end

  // SEQUENCING HELPERS
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_axi_edge();
    @(posedge clk_axi);
  endtask

  // Where no check counts on how many packets wait at a flow, a backlogged flow holds four rather
  // than 15, because every drain must grant all that the traffic managers hold. Four keep every
  // flow ready, since each arrival part tops a flow up by several packets.
  localparam int SHALLOW_BACKLOG = 4;

  task automatic set_defaults();
    drain_quiet       = 8;
    backlogged        <= '0;
    backlog_depth     <= 15;
    len_mode          <= LEN_RANDOM;
    len_fixed         <= 1;
    tm_answer_min     <= 1;
    tm_answer_max     <= 3;
    tm_answer_at_limit <= 1'b0;
    tm_answer_spread  <= 1'b0;
    for (int p = 0; p < NUM_PORTS; p++)
      tm_arrival_batch[p] <= 0;
    tm_ready_mode     <= READY_ALWAYS;
    tm_ready_percent  <= 100;
    tm_ready_off      <= '0;
    xb_transit        <= 1;
    xb_answer_min     <= 1;
    xb_answer_max     <= 3;
    xb_answer_at_limit <= 1'b0;
    xb_answer_spread  <= 1'b0;
    xb_arrival_batch  <= 0;
    link_idle_toggle  <= 1'b0;
    xb_ready_mode     <= READY_ALWAYS;
    xb_ready_percent  <= 100;
    xb_ready_fill     <= 0;
    xb_limit_flows    <= '0;
    xb_ready_off      <= '0;
    xb_status_hold    <= '0;
    axi_stall_percent <= 20;
    axi_idle_toggle   <= 1'b0;
    add_valid         <= 1'b0;
    add_all           <= 1'b0;
    add_port          <= 0;
    add_flow          <= 0;
    add_count         <= 0;
    tm_inject_valid   <= 1'b0;
    tm_inject_counted <= 1'b0;
    tm_rogue_fix      <= 0;
    rules_broken      <= 1'b0;
    xb_inject_valid   <= 1'b0;
    tm_sweep_valid    <= 1'b0;
    xb_sweep_valid    <= 1'b0;
    xb_drop_valid     <= 1'b0;
    compare           <= 1'b1;
    in_sync           <= '1;
    out_sync          <= '1;
    load_weights      <= 1'b0;
  endtask

  task automatic tm_add(input int port, input int flow, input int count);
    add_valid <= 1'b1;
    add_port  <= port;
    add_flow  <= flow;
    add_count <= count;
    @(posedge clk);
    add_valid <= 1'b0;
  endtask

  task automatic tm_add_all(input int count);
    add_all   <= 1'b1;
    add_count <= count;
    @(posedge clk);
    add_all   <= 1'b0;
  endtask

  task automatic tm_inject(input int port, input logic arr, input int arr_flow, input int arr_count, input int arr_len,
                           input logic ans, input int ans_flow, input int ans_fix, input int ans_len);
    tm_inject_valid     <= 1'b1;
    tm_inject_port      <= port;
    tm_inject_arr       <= arr;
    tm_inject_arr_flow  <= arr_flow;
    tm_inject_arr_count <= arr_count;
    tm_inject_arr_len   <= arr_len;
    tm_inject_ans       <= ans;
    tm_inject_ans_flow  <= ans_flow;
    tm_inject_ans_fix   <= ans_fix;
    tm_inject_ans_len   <= ans_len;
    @(posedge clk);
    tm_inject_valid <= 1'b0;
  endtask

  // An arrival of real packets, of which the model keeps what fits under a backlog of 15.
  task automatic tm_arrive(input int port, input int flow, input int count);
    tm_inject_counted <= 1'b1;
    tm_inject(port, 1'b1, flow, count, len_fixed, 1'b0, 0, 0, 0);
    tm_inject_counted <= 1'b0;
  endtask

  task automatic xb_inject(input int port, input int phantom, input logic arr, input int arr_queue, input int arr_count,
                           input int arr_len, input logic ans, input int ans_queue, input int ans_fix, input int ans_len);
    xb_inject_valid     <= 1'b1;
    xb_inject_port      <= port;
    xb_inject_phantom   <= phantom;
    xb_inject_arr       <= arr;
    xb_inject_arr_queue <= arr_queue;
    xb_inject_arr_count <= arr_count;
    xb_inject_arr_len   <= arr_len;
    xb_inject_ans       <= ans;
    xb_inject_ans_queue <= ans_queue;
    xb_inject_ans_fix   <= ans_fix;
    xb_inject_ans_len   <= ans_len;
    @(posedge clk);
    xb_inject_valid <= 1'b0;
  endtask

  // Every traffic manager announces count packets to each of its flows in turn, and every
  // crossbar port announces count packets that it never received to each of its queues.
  task automatic tm_sweep(input int count);
    tm_sweep_valid <= 1'b1;
    tm_sweep_count <= count;
    @(posedge clk);
    tm_sweep_valid <= 1'b0;
  endtask

  task automatic xb_sweep(input int count);
    xb_sweep_valid <= 1'b1;
    xb_sweep_count <= count;
    @(posedge clk);
    xb_sweep_valid <= 1'b0;
  endtask

  // The model takes the table as the bench wrote it, once the commit is complete and no flow is ready.
  task automatic load_model_weights();
    load_weights <= 1'b1;
    @(posedge clk);
    load_weights <= 1'b0;
    @(posedge clk);
  endtask

  task automatic drain(input int limit, input string label);
    int quiet;
    int waited;
    backlogged <= '0;
    quiet = 0;
    waited = 0;
    while (quiet < drain_quiet) begin
      @(posedge clk);
      quiet = (tm_idle && xb_idle && tm_gnt_valid == '0 && xb_deq_valid == '0) ? quiet + 1 : 0;
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: traffic did not drain within %0d cycles", label, limit));
        report_stuck();
        return;
      end
    end
  endtask

  // Waits until every packet is granted, dequeued and answered, without the quiet cycles of drain.
  task automatic settle(input int limit, input string label);
    int waited;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!(tm_idle && xb_idle && tm_gnt_valid == '0 && xb_deq_valid == '0) && waited < limit);
    if (waited >= limit) begin
      fail($sformatf("%s: traffic did not settle within %0d cycles", label, limit));
      report_stuck();
    end
  endtask

  task automatic report_stuck();
    int shown;
    shown = 0;
    for (int p = 0; p < port_count; p++)
      for (int f = 0; f < flow_count; f++)
        if (shown < 8 && (u_tm.created[p][f] != u_tm.granted[p][f] || u_tm.answered[p][f] != u_tm.granted[p][f])) begin
          shown++;
          $display("  input %0d flow %0d: created %0d announced %0d granted %0d answered %0d", p, f,
                   u_tm.created[p][f], u_tm.announced[p][f], u_tm.granted[p][f], u_tm.answered[p][f]);
        end
    for (int o = 0; o < port_count; o++)
      for (int q = 0; q < flow_count; q++)
        if (shown < 16 && (u_xb.received[o][q] != u_xb.dequeued[o][q] || u_xb.answered[o][q] != u_xb.dequeued[o][q])) begin
          shown++;
          $display("  output %0d queue %0d: received %0d announced %0d dequeued %0d answered %0d", o, q,
                   u_xb.received[o][q], u_xb.announced[o][q], u_xb.dequeued[o][q], u_xb.answered[o][q]);
        end
  endtask

  // CREDIT AUDIT
  // With the crossbar announcing nothing, every flow must take exactly its eight credits and stop.
  // A lost credit shows as fewer grants, and an extra one as a ninth packet in a crosspoint queue.
  // With overfill, every flow then sits at a backlog of one and no credit, and an arrival of that
  // many packets takes it past 15. The flow must keep 15 and grant exactly those once the
  // crossbar answers again. The audit waits until every flow has its eight grants, and then long
  // enough for a ninth, which a flow with a credit too many takes as soon as the others have none.
  localparam int AUDIT_TAIL_CYCLES = 24;

  task automatic credit_audit(input string label, input int overfill = 0);
    int start [NUM_PORTS][NUM_FLOWS];
    int shown;
    int waited;
    int short_flows;
    for (int p = 0; p < port_count; p++)
      for (int f = 0; f < flow_count; f++)
        start[p][f] = u_tm.granted[p][f];
    xb_status_hold <= '1;
    @(posedge clk);
    tm_add_all(CREDITS + 1);
    waited = 0;
    do begin
      wait_cycles(8);
      waited += 8;
      short_flows = 0;
      for (int p = 0; p < port_count; p++)
        for (int f = 0; f < flow_count; f++)
          short_flows += (u_tm.granted[p][f] - start[p][f] < CREDITS);
    end while (short_flows > 0 && waited < NUM_FLOWS * CREDITS + 120);
    wait_cycles(AUDIT_TAIL_CYCLES);
    shown = 0;
    for (int p = 0; p < port_count; p++)
      for (int f = 0; f < flow_count; f++)
        if (u_tm.granted[p][f] - start[p][f] != CREDITS) begin
          shown++;
          if (shown <= 8)
            fail($sformatf("%s: credit audit, input %0d flow %0d took %0d grants with the crossbar quiet, not %0d",
                           label, p, f, u_tm.granted[p][f] - start[p][f], CREDITS));
        end
    if (overfill > 0) begin
      tm_sweep(overfill);
      wait_cycles(NUM_FLOWS + 8);
      expect_errors(5'b00001, $sformatf("%s: backlog sweep of %0d", label, overfill));
    end
    xb_status_hold <= '0;
    drain(4000, label);
  endtask

  // AXI HELPERS
  // Checks that run beside one another share the master. Each access takes a ticket for its channel,
  // so that a check waiting for an access is served before a long series of table writes goes on.
  int axi_write_tickets = 0;
  int axi_write_turn    = 0;
  int axi_read_tickets  = 0;
  int axi_read_turn     = 0;

  task automatic axi_raw_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                               output logic [1:0] resp, output logic done);
    int ticket;
    ticket = axi_write_tickets;
    axi_write_tickets++;
    wait (axi_write_turn == ticket);
    axi_write_addr = addr;
    axi_write_data = data;
    axi_write_strb = strb;
    axi_write_number = axi_write_number + 1;
    wait (axi_write_served == axi_write_number);
    resp = axi_write_resp;
    done = axi_write_done;
    axi_write_turn++;
  endtask

  task automatic axi_raw_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                              output logic done);
    int ticket;
    ticket = axi_read_tickets;
    axi_read_tickets++;
    wait (axi_read_turn == ticket);
    axi_read_addr = addr;
    axi_read_number = axi_read_number + 1;
    wait (axi_read_served == axi_read_number);
    data = axi_read_data;
    resp = axi_read_resp;
    done = axi_read_done;
    axi_read_turn++;
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input logic [1:0] expected);
    logic [1:0] resp;
    logic done;
    axi_raw_write(addr, data, strb, resp, done);
    if (!done)
      fail($sformatf("write to 0x%03h was cut", addr));
    else if (resp !== expected)
      fail($sformatf("write to 0x%03h answered %0d, expected %0d", addr, resp, expected));
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, input logic [1:0] expected);
    logic [1:0] resp;
    logic done;
    axi_raw_read(addr, data, resp, done);
    if (!done)
      fail($sformatf("read of 0x%03h was cut", addr));
    else if (resp !== expected)
      fail($sformatf("read of 0x%03h answered %0d, expected %0d", addr, resp, expected));
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected_data, input logic [31:0] mask,
                             input string what);
    logic [31:0] data;
    axi_read(addr, data, OKAY);
    if ((data & mask) !== (expected_data & mask))
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, addr, data,
                     expected_data, mask));
  endtask

  function automatic logic [31:0] table_half(input int word, input int half);
    return table_words[word * WORD_W + half * 32 +: 32];
  endfunction

  // A table write that the bench expects to land, kept in table_words.
  task automatic table_write(input int word, input int half, input logic [31:0] data, input logic [3:0] strb);
    axi_write(12'(word * 8 + half * 4), data, strb, OKAY);
    for (int b = 0; b < 4; b++)
      if (strb[b])
        table_words[word * WORD_W + half * 32 + b * 8 +: 8] = data[b*8 +: 8];
  endtask

  task automatic set_weight(input int word, input int slot, input int value);
    table_words[word * WORD_W + slot * WEIGHT_W +: WEIGHT_W] = WEIGHT_W'(value);
  endtask

  // Writes every word whose content differs from what the table holds. The slave serves a waiting
  // write before a waiting read, so a read of a check running beside it would wait for the whole
  // series. Each write therefore waits until no read is under way.
  task automatic write_table(input logic [TABLE_WORDS*WORD_W-1:0] wanted, input logic [TABLE_WORDS*WORD_W-1:0] held);
    for (int w = 0; w < word_count; w++)
      for (int h = 0; h < 2; h++)
        if (wanted[w * WORD_W + h * 32 +: 32] !== held[w * WORD_W + h * 32 +: 32]) begin
          wait (axi_read_served == axi_read_number && axi_read_turn == axi_read_tickets);
          table_write(w, h, wanted[w * WORD_W + h * 32 +: 32], 4'hF);
        end
  endtask

  task automatic read_status(output logic [31:0] status);
    axi_read(STATUS, status, OKAY);
  endtask

  task automatic wait_not_busy(input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
      if (polls > 400) begin
        fail($sformatf("%s: STATUS.BUSY stayed high", what));
        return;
      end
    end while (status[0] === 1'b1);
  endtask

  task automatic wait_core_ready(input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
      if (polls > 400) begin
        fail($sformatf("%s: STATUS still shows the core reset or the clear (0x%08h)", what, status));
        return;
      end
    end while (status[2:1] !== 2'b00);
  endtask

  task automatic commit(input string what);
    logic [31:0] status;
    axi_write(CTRL, 32'h1, 4'hF, OKAY);
    read_status(status);
    if (status[0] !== 1'b1)
      fail($sformatf("%s: STATUS.BUSY low right after the commit's response", what));
    wait_not_busy(what);
  endtask

  task automatic commit_and_load(input string what);
    commit(what);
    load_model_weights();
  endtask

  // RESETS
  // Starts on an AXI edge, so that an even length also ends on one.
  task automatic core_reset(input int length);
    @(posedge clk_axi);
    rst_n <= 1'b0;
    wait_cycles(length);
    rst_n <= 1'b1;
  endtask

  task automatic axi_reset(input int length);
    @(posedge clk_axi);
    rst_axi_n <= 1'b0;
    repeat (length) @(posedge clk_axi);
    rst_axi_n <= 1'b1;
  endtask

  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES  = 8;

  // WEIGHT TABLES
  task automatic draw_weights(input int unsigned key);
    int unsigned draw;
    draw = mix(key);
    for (int w = 0; w < used_word_count; w++)
      for (int slot = 0; slot < 16; slot++) begin
        draw = next_random(draw);
        set_weight(w, slot, 1 + int'(draw % 15));
      end
  endtask

  task automatic invert_weights();
    for (int w = 0; w < used_word_count; w++)
      table_words[w * WORD_W +: WORD_W] = ~table_words[w * WORD_W +: WORD_W];
  endtask

  // Weight 1 on one class and 0 on the other, in every scheduler.
  task automatic fill_weights(input int preferred_class);
    for (int w = 0; w < used_word_count; w++)
      for (int slot = 0; slot < 16; slot++)
        set_weight(w, slot, (((w % NUM_CLASSES) * 16 + slot) % NUM_CLASSES == preferred_class) ? 1 : 0);
  endtask

  // Weight 2 on the class after first_class and 1 on the others, for the adjacent pairs from first_class.
  task automatic pair_weights(input int first_class);
    for (int w = 0; w < used_word_count; w++)
      for (int slot = 0; slot < 16; slot++)
        set_weight(w, slot, (((w % NUM_CLASSES) * 16 + slot) % NUM_CLASSES == (first_class + 1) % NUM_CLASSES) ? 2 : 1);
  endtask

  // Schedulers 0 to 15 are the inputs and 16 to 31 the outputs, as in the model.
  task automatic wait_boundaries_of(input logic [2*NUM_PORTS-1:0] schedulers, input int count, input int limit,
                                    input string label);
    int target [2 * NUM_PORTS];
    int waited;
    logic done;
    for (int s = 0; s < 2 * port_count; s++)
      target[s] = u_ref.boundaries[s] + count;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      done = 1'b1;
      for (int s = 0; s < 2 * port_count; s++)
        if (schedulers[s] && u_ref.boundaries[s] < target[s])
          done = 1'b0;
    end while (!done && waited < limit);
    if (!done)
      fail($sformatf("%s: a scheduler formed fewer than %0d round boundaries in %0d cycles", label, count, limit));
  endtask

  // A weight shows at the ports only in a round in which its flow stays ready until it has
  // spent its quantum. With every flow backlogged the inputs see such rounds, but an output
  // serves its queues about as fast as they fill. Each half of the outputs then gets all the
  // traffic for two rounds, which keeps every one of its queues full.
  task automatic weight_rounds(input int count, input string label);
    logic [ALL_FLOWS-1:0] mask;
    logic [2*NUM_PORTS-1:0] schedulers;
    backlogged <= '1;
    wait_boundaries_of('1, count, 4000, label);
    for (int half = 0; half < 2; half++) begin
      mask = '0;
      schedulers = '0;
      for (int o = half; o < NUM_PORTS; o += 2) begin
        schedulers[NUM_PORTS + o] = 1'b1;
        for (int p = 0; p < port_count; p++)
          for (int c = 0; c < NUM_CLASSES; c++)
            mask[p * NUM_FLOWS + o * NUM_CLASSES + c] = 1'b1;
      end
      if (half == 1)
        backlog_depth <= SHALLOW_BACKLOG;
      backlogged <= mask;
      wait_boundaries_of(schedulers, 2, 4000, label);
    end
    drain(3000, label);
    backlog_depth <= 15;
  endtask

  // SUSTAINED WORKLOAD
  // Minimum-size packets on every flow, the case of the stated 800 Mpps a port, under random
  // nonzero weights, which must not lower it. Those weights and then their complements rule
  // rounds of long packets, so that every weight bit of every flow and queue is seen at both
  // values. Sweeps of flow pairs under weights 1 and 0 end the run.
  localparam int INPUT_STEP_CYCLES = 48;
  localparam int HEAVY_CYCLES = 24;
  localparam int OUTPUT_STEP_CYCLES = 32;

  // A flow of weight 1 and one of weight 0 that are ready together form a boundary every few
  // grants. The heavier one is usually granted last, so the next boundary finds the light one
  // ahead of it in the round robin, and only the preference decides the grant.
  //
  // Each input first gets the two classes of one output, moving on by one output at each step.
  // The heavy flow stays backlogged for a while, because it spends its 15 packets first. The
  // first step comes again at the end, since its flows start with the deficits of the weights
  // before. Then each output in turn gets one class from each of two inputs that send nothing
  // else, so that its queues fill and stay ready.
  task automatic pair_sweep(input int heavy_class);
    logic [ALL_FLOWS-1:0] mask;
    logic [ALL_FLOWS-1:0] heavy;
    int out;
    int first;
    int second;
    for (int step = 0; step <= port_count; step++) begin
      mask = '0;
      heavy = '0;
      for (int p = 0; p < port_count; p++) begin
        out = (step + p) % NUM_PORTS;
        for (int c = 0; c < NUM_CLASSES; c++)
          mask[p * NUM_FLOWS + out * NUM_CLASSES + c] = 1'b1;
        heavy[p * NUM_FLOWS + out * NUM_CLASSES + heavy_class] = 1'b1;
      end
      backlogged <= mask;
      @(posedge clk);
      backlogged <= heavy;
      wait_cycles(HEAVY_CYCLES);
      backlogged <= '0;
      wait_cycles(INPUT_STEP_CYCLES - HEAVY_CYCLES);
    end
    for (int step = 0; step < 2 * port_count; step++) begin
      mask = '0;
      for (int k = 0; k < NUM_PORTS / 2; k++) begin
        out = 2 * k + step % 2;
        first = (k + step / 2) % NUM_PORTS;
        second = (k + step / 2 + NUM_PORTS / 2) % NUM_PORTS;
        mask[first * NUM_FLOWS + out * NUM_CLASSES + heavy_class] = 1'b1;
        mask[second * NUM_FLOWS + out * NUM_CLASSES + (heavy_class + 1) % NUM_CLASSES] = 1'b1;
      end
      backlogged <= mask;
      @(posedge clk);
      backlogged <= '0;
      wait_cycles(OUTPUT_STEP_CYCLES);
    end
    drain(2000, "sustained pair sweep");
  endtask

  // ADJACENT PAIRS
  // Every scheduler serves two flows that are next to each other in the round robin, the second with the
  // larger quantum, so that it is served last in each round and the boundary after it wraps to the
  // first. Both are preferred after the boundary, and the search must stop at the first. A pass takes
  // the pairs whose first flow or queue is of one class, under weight 1 on that class and 2 on the next:
  // class 0 in the sustained run, class 1 in the fairness run and each later class in the permutation
  // run, whose table is written during that run's traffic. The pair of the last class ends at class 0 of
  // the next output. The second flow must end its round with a credit left, or it is not ready at the
  // boundary, and at weight 3 it takes all eight. No third weight can then order a third class, so each
  // pass has weights of its own. Each input feeds one or two outputs and each output one or two inputs,
  // moving on at each step until every pair has been served at every scheduler. The first step comes
  // again at the end, because its flows start with the deficits of the weights before.
  task automatic adjacent_pairs(input int first_class);
    localparam int FILL = 8;
    logic [ALL_FLOWS-1:0] mask;
    int out;
    for (int step = 0; step <= port_count; step++) begin
      mask = '0;
      for (int p = 0; p < port_count; p++) begin
        if (first_class == NUM_CLASSES - 1) begin
          out = (step + NUM_PORTS - p) % NUM_PORTS;
          mask[p * NUM_FLOWS + out * NUM_CLASSES + first_class] = 1'b1;
          mask[p * NUM_FLOWS + ((out + 1) % NUM_PORTS) * NUM_CLASSES] = 1'b1;
        end else begin
          out = (p + step) % NUM_PORTS;
          mask[p * NUM_FLOWS + out * NUM_CLASSES + first_class] = 1'b1;
          mask[p * NUM_FLOWS + out * NUM_CLASSES + first_class + 1] = 1'b1;
        end
      end
      xb_status_hold <= '1;
      backlogged <= mask;
      @(posedge clk);
      backlogged <= '0;
      wait_cycles(FILL);
      xb_status_hold <= '0;
      settle(600, "adjacent pairs");
    end
  endtask

  task automatic check_adjacent_pairs(input int first_class);
    int missed;
    int pairs;
    missed = 0;
    pairs = 0;
    for (int s = 0; s < 2 * port_count; s++)
      for (int f = first_class; f + 1 < flow_count; f += NUM_CLASSES) begin
        pairs++;
        if (u_ref.wrapped_before_next[s][f] == 0) begin
          missed++;
          if (missed <= 8)
            fail($sformatf("adjacent pairs: %s scheduler %0d never wrapped to flow %0d with flow %0d preferred too",
                           s < NUM_PORTS ? "input" : "output", s % NUM_PORTS, f, f + 1));
        end
      end
    $display("adjacent pairs: %0d of %0d pairs seen at a wrapping boundary", pairs - missed, pairs);
  endtask

  task automatic run_sustained();
    logic [TABLE_WORDS*WORD_W-1:0] held;
    real grants_rate;
    real dequeues_rate;
    int warm_up;
    int window;
    int decided_flows;
    int decided_queues;
    if (!$value$plusargs("warm_up=%d", warm_up))
      warm_up = 300;
    if (!$value$plusargs("window=%d", window))
      window = 1000;
    watchdog_cycles = warm_up + window + 24000;
    axi_stall_percent <= 0;

    // random nonzero weights
    held = table_words;
    draw_weights(seed ^ 32'h3ea1_9b57);
    wait_axi_edge();
    write_table(table_words, held);
    commit_and_load("sustained weights");

    // throughput
    len_mode <= LEN_FIXED;
    len_fixed <= 1;
    backlog_depth <= SHALLOW_BACKLOG;
    backlogged <= '1;
    wait_cycles(warm_up);
    open_window();
    wait_cycles(window);
    close_window();
    backlog_depth <= 15;
    grants_rate = real'(window_grants) / real'(window_cycles);
    dequeues_rate = real'(window_dequeues) / real'(window_cycles);
    $display("sustained: %0d grants and %0d dequeues in %0d cycles", window_grants, window_dequeues, window_cycles);
    $display("FIGURE grants_per_cycle %0.4f", grants_rate);
    $display("FIGURE dequeues_per_cycle %0.4f", dequeues_rate);
    if (window_grants < NUM_PORTS * window_cycles)
      fail($sformatf("sustained: %0.4f grants a cycle, below 16", grants_rate));
    if (window_dequeues < NUM_PORTS * window_cycles)
      fail($sformatf("sustained: %0.4f dequeues a cycle, below 16", dequeues_rate));

    // Packets of the longest length finish the round of the first weights, with the complements
    // written meanwhile. Each quantum then takes the fewest grants, so the rounds are short.
    drain(3000, "sustained");
    len_fixed <= MAX_LEN;
    held = table_words;
    invert_weights();
    fork
      weight_rounds(1, "sustained first weights");
      begin
        wait_axi_edge();
        write_table(table_words, held);
      end
    join

    // the complements, with the weights of the pair sweep written meanwhile
    commit_and_load("sustained complement weights");
    held = table_words;
    fill_weights(0);
    fork
      weight_rounds(2, "sustained complement weights");
      begin
        wait_axi_edge();
        write_table(table_words, held);
      end
    join

    // weight 1 on class 0 alone, with weight 1 on class 1 alone written meanwhile
    commit_and_load("sustained class 0 weights");
    len_mode <= LEN_LONG;
    held = table_words;
    fill_weights(1);
    fork
      pair_sweep(0);
      begin
        wait_axi_edge();
        write_table(table_words, held);
      end
    join
    commit_and_load("sustained class 1 weights");
    held = table_words;
    pair_weights(0);
    fork
      pair_sweep(1);
      begin
        wait_axi_edge();
        write_table(table_words, held);
      end
    join

    commit_and_load("adjacent pairs from class 0");
    len_mode <= LEN_FIXED;
    len_fixed <= MAX_LEN;
    adjacent_pairs(0);
    check_adjacent_pairs(0);

    decided_flows = 0;
    decided_queues = 0;
    for (int s = 0; s < 2 * port_count; s++)
      for (int f = 0; f < flow_count; f++)
        if (u_ref.preference_decided[s][f] > 0) begin
          if (s < NUM_PORTS)
            decided_flows++;
          else
            decided_queues++;
        end
    $display("sustained: the preference after a boundary decided a grant for %0d of %0d flows and %0d of %0d queues",
             decided_flows, ALL_FLOWS, decided_queues, ALL_FLOWS);
  endtask

  // POWER VIRUS
  // Every flow and queue is kept ready, so that nearly every flow and queue bank is clocked in every
  // cycle while every scheduler picks in every cycle. A flow without credit is not ready and its bank's
  // clock gate stays shut, so the crossbar takes dequeues once an output holds more than three packets
  // a queue: every queue stays occupied and a flow seldom runs out of credit. Eligibility still changes
  // about once a cycle at each input, through the deficits, because weight 0 gives the smallest quantum
  // and a round boundary about every hundred cycles.
  //
  // One flow of every input (VIRUS_LIMIT_FLOWS, the last class to the last output) runs at its credit
  // limit. The crossbar announces a packet of its queue only once the queue holds eight and nothing
  // announced, so the flow moves between zero and one credit. More such flows would cost the input
  // schedulers more clock power than the virus leads them by.
  //
  // The links carry as many toggles as their rules allow. A field that no valid covers flips in every
  // cycle. The traffic managers announce a flow only once its backlog is down to VIRUS_BACKLOG, and the
  // crossbar announces the packets of a queue VIRUS_LANDED at a time, so that the arrival fields are
  // free in most cycles. Both partners answer the due grant or dequeue whose fields differ most from the
  // last answer. Between commits the AXI master writes the unused table words with data that flips
  // every bit from one write to the next, and reads each word back.
  //
  // The tile's sign-off takes its power from one instance, which must draw the most. Its traffic
  // managers announce every packet as it comes, which loads its arrival registers in nearly every cycle
  // and draws more in that tile than the free arrival fields draw at the top.
  localparam int VIRUS_BACKLOG = 3;
  localparam int VIRUS_LANDED = 2;
  localparam int VIRUS_COMMITS = 10;
  localparam int VIRUS_COMMIT_CYCLES = 280;
  localparam logic [NUM_FLOWS-1:0] VIRUS_LIMIT_FLOWS = NUM_FLOWS'(1) << (NUM_FLOWS - 1);
  localparam int SIGNOFF_TILE = 0;   // the tile instance whose power the tile's sign-off takes
  localparam int TILE_PORTS = NUM_PORTS / NUM_TILES;

  task automatic virus_table_traffic(inout int count, inout logic [31:0] data, input int end_cycle);
    int span;
    int word;
    int half;
    logic [31:0] read_data;
    span = TABLE_WORDS - USED_WORDS;
    while (cycle < end_cycle) begin
      word = USED_WORDS + ((count % 2 == 0) ? (count / 2) % span : span - 1 - (count / 2) % span);
      half = count % 2;
      data = ~data;
      table_write(word, half, data, 4'((count % 15) + 1));
      axi_read(12'(word * 8 + half * 4), read_data, OKAY);
      if (read_data !== table_half(word, half))
        fail($sformatf("virus: table word %0d half %0d reads 0x%08h, expected 0x%08h", word, half, read_data,
                       table_half(word, half)));
      count++;
    end
  endtask

  task automatic run_virus();
    int unsigned draw;
    int tile;
    int zero_credit;
    int last_credit;
    int toggles;
    int limit_toggles;
    int limit_zero;
    int limit_one;
    int boundaries;
    logic eligible;
    logic was_eligible [NUM_PORTS][NUM_FLOWS];
    int accesses;
    logic [31:0] data;
    watchdog_cycles = 9000;

    // The released power and IR figures rest on this run, so its drain keeps the 20 idle cycles that
    // every drain had when they were taken.
    drain_quiet = 20;
    len_mode <= LEN_ALTERNATE;
    backlogged <= '1;
    xb_transit <= 1;
    xb_ready_mode <= READY_FILL;
    xb_ready_fill <= (CREDITS - 5) * NUM_FLOWS;
    link_idle_toggle <= 1'b1;
    for (int p = 0; p < NUM_PORTS; p++)
      tm_arrival_batch[p] <= p / TILE_PORTS == SIGNOFF_TILE ? 0 : VIRUS_BACKLOG;
    tm_answer_spread <= 1'b1;
    xb_answer_spread <= 1'b1;
    xb_arrival_batch <= VIRUS_LANDED;
    xb_limit_flows <= VIRUS_LIMIT_FLOWS;
    axi_idle_toggle <= 1'b1;
    axi_stall_percent <= 0;

    // The model predicts every input grant. The output schedulers' weights change at commits that
    // the model cannot load while flows are ready, so the outputs are not compared.
    out_sync <= '0;

    // Answers come 1 to 40 cycles after their grant, so a grant is charged either the head length or,
    // while an answer is due, the longest length, which the answer then corrects. The crossbar answers
    // 24 to 56 cycles after the dequeue, so that a queue is often dequeued again while an answer is due
    // and the answers' fix fields change with the packet lengths. With earlier answers the fix was
    // mostly zero, and at three classes the crossbar links' repeaters in the south strip drew less than
    // under the noise on idle links in the latency run.
    tm_answer_min <= 1;
    tm_answer_max <= 40;
    xb_answer_min <= 24;
    xb_answer_max <= 56;

    draw = mix(seed);
    zero_credit = 0;
    last_credit = 0;
    toggles = 0;
    limit_toggles = 0;
    limit_zero = 0;
    limit_one = 0;
    boundaries = 0;
    for (int p = 0; p < NUM_PORTS; p++)
      for (int f = 0; f < NUM_FLOWS; f++)
        was_eligible[p][f] = 1'b0;
    accesses = 0;
    data = mix(seed ^ 32'h0bad_cafe);
    fork
      begin
        wait_cycles(800);
        open_window();
        for (int s = 0; s < port_count; s++)
          boundaries += u_ref.boundaries[s];
        for (int k = 0; k < 16; k++) begin
          for (int c = 0; c < 100; c++) begin
            @(posedge clk);
            for (int p = 0; p < port_count; p++)
              for (int f = 0; f < flow_count; f++) begin
                eligible = u_ref.count[p][f] > 0 && u_ref.credit[p][f] > 0 && u_ref.deficit[p][f] > 0;
                toggles += (eligible != was_eligible[p][f]);
                if (VIRUS_LIMIT_FLOWS[f]) begin
                  limit_toggles += (eligible != was_eligible[p][f]);
                  limit_zero += (u_ref.credit[p][f] == 0);
                  limit_one += (u_ref.credit[p][f] == 1);
                end
                was_eligible[p][f] = eligible;
              end
          end
          for (int p = 0; p < port_count; p++)
            for (int f = 0; f < flow_count; f++) begin
              zero_credit += (u_ref.credit[p][f] == 0);
              last_credit += (u_ref.credit[p][f] == 1);
            end
        end
        for (int s = 0; s < port_count; s++)
          boundaries -= u_ref.boundaries[s];
        close_window();
        $display("virus: %0.3f grants and %0.3f dequeues a cycle, %0.1f%% of the flows at zero credit and %0.1f%% at one",
                 real'(window_grants) / real'(window_cycles), real'(window_dequeues) / real'(window_cycles),
                 100.0 * real'(zero_credit) / real'(16 * ALL_FLOWS), 100.0 * real'(last_credit) / real'(16 * ALL_FLOWS));
        $display("virus: %0.1f input flows change eligibility a cycle, a round boundary every %0.1f cycles an input",
                 real'(toggles) / 1600.0, 1600.0 * real'(NUM_PORTS) / real'(-boundaries));
        $display("virus: %0d limited flows, %0.1f%% of their cycles at zero credit and %0.1f%% at one, %0.3f eligibility changes a cycle each",
                 NUM_PORTS * $countones(VIRUS_LIMIT_FLOWS),
                 100.0 * real'(limit_zero) / real'(1600 * NUM_PORTS * $countones(VIRUS_LIMIT_FLOWS)),
                 100.0 * real'(limit_one) / real'(1600 * NUM_PORTS * $countones(VIRUS_LIMIT_FLOWS)),
                 real'(limit_toggles) / real'(1600 * NUM_PORTS * $countones(VIRUS_LIMIT_FLOWS)));
      end
      begin
        wait_axi_edge();
        for (int k = 0; k < VIRUS_COMMITS; k++) begin
          virus_table_traffic(accesses, data, cycle + VIRUS_COMMIT_CYCLES);

          // Each commit gives one weight, 1 to 15, to all flows of both output schedulers of another
          // tile in turn, since a heavier flow would wait at zero credit. Every input scheduler and the
          // sign-off tile keep weight 0, whose quantum is the smallest and whose round boundaries come
          // most often, so that the sign-off tile draws the most.
          tile = (SIGNOFF_TILE + 1 + k % (NUM_TILES - 1)) % NUM_TILES;
          for (int port = TILE_PORTS * tile; port < TILE_PORTS * (tile + 1); port++) begin
            draw = next_random(draw);
            for (int w = 0; w < NUM_CLASSES; w++) begin
              table_write(NUM_CLASSES * (NUM_PORTS + port) + w, 0, {8{WEIGHT_W'(1 + draw % 15)}}, 4'hF);
              table_write(NUM_CLASSES * (NUM_PORTS + port) + w, 1, {8{WEIGHT_W'(1 + draw % 15)}}, 4'hF);
            end
          end
          axi_write(CTRL, 32'h1, 4'hF, OKAY);
        end
      end
    join
    wait_axi_edge();
    wait_not_busy("virus");
    $display("virus: %0d table writes and read-backs between the commits", accesses);

    // The fill rule would hold the last packets, so the crossbar takes every dequeue for the drain
    xb_ready_mode <= READY_ALWAYS;
    for (int p = 0; p < NUM_PORTS; p++)
      tm_arrival_batch[p] <= 0;
    xb_arrival_batch <= 0;
    xb_limit_flows <= '0;
    drain(6000, "virus");
  endtask

  // LATENCY
  task automatic request_latency(input int port, input int flow, output int latency);
    int waited;
    watch_flow[port] <= flow;
    watch_request[port] <= -1;
    watch_grant[port] <= -1;
    @(posedge clk);
    tm_add(port, flow, 1);
    waited = 0;
    while (watch_grant[port] < 0 && waited < 60) begin
      @(posedge clk);
      waited++;
    end
    latency = watch_grant[port] - watch_request[port];
    if (watch_grant[port] < 0 || watch_request[port] < 0) begin
      fail($sformatf("latency: no grant for input %0d flow %0d", port, flow));
      latency = 99;
    end
    watch_flow[port] <= -1;
    settle(60, "latency");
    wait_cycles(4);
  endtask

  // The flow takes its eight credits while the crossbar announces nothing, then the
  // first dequeue of its queue returns the credit for its ninth packet.
  task automatic credit_latency(input int port, input int flow, output int latency);
    int out;
    int queue;
    int start;
    int waited;
    out = flow / NUM_CLASSES;
    queue = port * NUM_CLASSES + flow % NUM_CLASSES;
    start = u_tm.granted[port][flow];
    xb_status_hold[out] <= 1'b1;
    @(posedge clk);
    tm_add(port, flow, CREDITS + 1);
    wait_cycles(40);
    if (u_tm.granted[port][flow] - start != CREDITS)
      fail($sformatf("latency: input %0d flow %0d took %0d grants on eight credits", port, flow,
                     u_tm.granted[port][flow] - start));
    watch_flow[port] <= flow;
    watch_grant[port] <= -1;
    watch_queue[out] <= queue;
    watch_dequeue[out] <= -1;
    @(posedge clk);
    xb_status_hold[out] <= 1'b0;
    waited = 0;
    while (watch_grant[port] < 0 && waited < 80) begin
      @(posedge clk);
      waited++;
    end
    latency = watch_grant[port] - watch_dequeue[out] - 2;
    if (watch_grant[port] < 0 || watch_dequeue[out] < 0) begin
      fail($sformatf("latency: no grant after the credit of input %0d flow %0d returned", port, flow));
      latency = 99;
    end
    watch_flow[port] <= -1;
    watch_queue[out] <= -1;
    drain(400, "latency");
  endtask

  task automatic run_latency();
    int latency;
    int worst_request;
    int worst_credit;
    int flow;
    watchdog_cycles = 9000;
    tm_answer_min <= 1;
    tm_answer_max <= 1;
    xb_answer_min <= 1;
    xb_answer_max <= 1;
    worst_request = 0;
    worst_credit = 0;
    wait_cycles(2);

    // one packet on an idle port
    for (int p = 0; p < port_count; p++) begin
      flow = (p * 7 + 2) % NUM_FLOWS;
      request_latency(p, flow, latency);
      if (latency > worst_request)
        worst_request = latency;
    end

    // credit returned to a flow that had none
    for (int p = 0; p < port_count; p += 3) begin
      flow = (p * 11 + 5) % NUM_FLOWS;
      credit_latency(p, flow, latency);
      if (latency > worst_credit)
        worst_credit = latency;
    end

    // A flow of one-unit packets whose answers come 30 cycles late: grants charge 36 until
    // they are answered, so the deficit is in debt when the next request arrives.
    len_mode <= LEN_FIXED;
    len_fixed <= 1;
    tm_answer_min <= 30;
    tm_answer_max <= 30;
    wait_cycles(2);
    tm_add(NUM_PORTS - 1, 4, 5);
    wait_cycles(20);
    $display("latency: debt flow has deficit %0d with %0d grants unanswered",
             u_ref.deficit[NUM_PORTS - 1][4], u_ref.unanswered[NUM_PORTS - 1][4]);
    if (u_ref.deficit[NUM_PORTS - 1][4] > 0)
      fail("latency: the debt flow is not in debt, so the case is not exercised");
    request_latency(NUM_PORTS - 1, 4, latency);
    $display("latency: request to grant of the flow in debt %0d cycles", latency);
    if (latency > worst_request)
      worst_request = latency;
    wait_cycles(40);
    request_latency(NUM_PORTS - 1, 4, latency);
    $display("latency: request to grant after its corrections %0d cycles", latency);
    if (latency > worst_request)
      worst_request = latency;
    credit_latency(NUM_PORTS - 1, 4, latency);
    if (latency > worst_credit)
      worst_credit = latency;
    drain(400, "latency");

    $display("FIGURE req_to_grant_cycles %0d", worst_request);
    $display("FIGURE credit_return_cycles %0d", worst_credit);
    if (worst_request > 6)
      fail($sformatf("latency: request to grant %0d cycles, over the limit of 6", worst_request));
    if (worst_credit > 5)
      fail($sformatf("latency: credit return %0d cycles, over the limit of 5", worst_credit));
  endtask

  // LATE ANSWERS
  // Both partners answer late, each answer going out once its flow or queue has eight grants or
  // dequeues unanswered at the port, the most that the link rules allow. With the grants and
  // answers still on their way, the flow then holds eight or more when each answer reaches it,
  // and grants go on between the answers. The model counts these answers, and every flow and
  // queue must see one. One flow a port and one queue an output take their turn at each step,
  // and the answers left at the end of a step go out at their delay. This needs no AXI access, so
  // it runs in the AXI reset run while the resets cut accesses, and its caller checks ERRORS.
  task automatic late_answers();
    localparam int DELAY = 10;
    logic [ALL_FLOWS-1:0] mask;
    int missed;
    backlog_depth <= 15;
    tm_answer_at_limit <= 1'b1;
    xb_answer_at_limit <= 1'b1;
    tm_answer_min <= DELAY;
    tm_answer_max <= DELAY;
    xb_answer_min <= DELAY;
    xb_answer_max <= DELAY;
    for (int step = 0; step < port_count * NUM_CLASSES; step++) begin
      mask = '0;
      for (int p = 0; p < port_count; p++)
        mask[p * NUM_FLOWS + ((p + step) % NUM_PORTS) * NUM_CLASSES + step / NUM_PORTS] = 1'b1;
      backlogged <= mask;
      @(posedge clk);
      backlogged <= '0;
      settle(400, "late answers");
    end
    tm_answer_at_limit <= 1'b0;
    xb_answer_at_limit <= 1'b0;

    missed = 0;
    for (int s = 0; s < 2 * port_count; s++)
      for (int f = 0; f < flow_count; f++)
        if (u_ref.answered_from_eight[s][f] == 0) begin
          missed++;
          if (missed <= 8)
            fail($sformatf("late answers: %s scheduler %0d flow %0d took no answer from eight or more unanswered",
                           s < NUM_PORTS ? "input" : "output", s % NUM_PORTS, f));
        end
    $display("late answers: %0d of %0d flows and queues took an answer from eight or more unanswered",
             ALL_FLOWS * 2 - missed, ALL_FLOWS * 2);
  endtask

  // PERMUTATION
  // One flow a port. Its eight credits come back 10 + d cycles after their grants, so it
  // takes 8 grants in every 10 + d cycles; a window of W cycles can miss one partial loop.
  task automatic permutation_traffic();
    localparam int TRANSIT = 1;
    localparam int WINDOW = 1100;
    real bound;
    real grant_rate;
    real dequeue_rate;
    real lowest_grant;
    real lowest_dequeue;
    int out;
    xb_transit <= TRANSIT;
    tm_answer_min <= 1;
    tm_answer_max <= 1;
    for (int p = 0; p < port_count; p++) begin
      out = (5 * p + 3) % NUM_PORTS;
      backlogged[p * NUM_FLOWS + out * NUM_CLASSES] <= 1'b1;
    end
    wait_cycles(200);
    open_window();
    wait_cycles(WINDOW);
    close_window();
    bound = real'(CREDITS) / real'(10 + TRANSIT);
    lowest_grant = 1.0;
    lowest_dequeue = 1.0;
    for (int p = 0; p < port_count; p++) begin
      out = (5 * p + 3) % NUM_PORTS;
      grant_rate = real'(port_window_grants[p]) / real'(window_cycles);
      dequeue_rate = real'(port_window_dequeues[out]) / real'(window_cycles);
      $display("permutation: input %0d to output %0d, %0.4f grants and %0.4f dequeues a cycle (bound %0.4f)",
               p, out, grant_rate, dequeue_rate, bound);
      if (port_window_grants[p] < int'(bound * window_cycles) - CREDITS)
        fail($sformatf("permutation: input %0d reaches %0.4f grants a cycle, short of %0.4f", p, grant_rate, bound));
      if (port_window_dequeues[out] < int'(bound * window_cycles) - CREDITS)
        fail($sformatf("permutation: output %0d reaches %0.4f dequeues a cycle, short of %0.4f", out, dequeue_rate, bound));
      if (grant_rate < lowest_grant)
        lowest_grant = grant_rate;
      if (dequeue_rate < lowest_dequeue)
        lowest_dequeue = dequeue_rate;
    end
    $display("permutation: one grant a cycle per port is out of reach for a single flow with eight credits");
    $display("FIGURE permutation_grants_per_cycle %0.4f", lowest_grant);
    $display("FIGURE permutation_dequeues_per_cycle %0.4f", lowest_dequeue);
    drain(2000, "permutation");
  endtask

  task automatic run_permutation();
    logic [TABLE_WORDS*WORD_W-1:0] held;
    watchdog_cycles = 9000;
    axi_stall_percent <= 0;

    // With three classes or more, the weights of the adjacent pairs from class 2 are written meanwhile.
    held = table_words;
    if (NUM_CLASSES > 2)
      pair_weights(2);
    fork
      permutation_traffic();
      begin
        wait_axi_edge();
        write_table(table_words, held);
      end
    join

    // adjacent pairs from each class after class 1, with the partners answering at once
    for (int first_class = 2; first_class < NUM_CLASSES; first_class++) begin
      commit_and_load($sformatf("adjacent pairs from class %0d", first_class));
      len_mode <= LEN_FIXED;
      len_fixed <= MAX_LEN;
      tm_answer_min <= 1;
      tm_answer_max <= 3;
      xb_answer_min <= 1;
      xb_answer_max <= 3;
      held = table_words;
      if (first_class + 1 < NUM_CLASSES)
        pair_weights(first_class + 1);
      fork
        adjacent_pairs(first_class);
        begin
          wait_axi_edge();
          write_table(table_words, held);
        end
      join
      check_adjacent_pairs(first_class);
    end
  endtask

  // FAIRNESS
  task automatic wait_boundaries(input int scheduler, input int count);
    int target;
    int waited;
    target = u_ref.boundaries[scheduler] + count;
    waited = 0;
    while (u_ref.boundaries[scheduler] < target && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 20000)
      fail($sformatf("fairness: scheduler %0d formed no round boundary", scheduler));
  endtask

  task automatic units_served(input int scheduler, output int units [NUM_FLOWS]);
    for (int f = 0; f < flow_count; f++)
      units[f] = (scheduler < NUM_PORTS) ? u_tm.units[scheduler][f] : u_xb.units[scheduler - NUM_PORTS][f];
  endtask

  // Units at the port from one round boundary of the scheduler, as the model forms them, to the
  // boundary that comes "rounds" later.
  task automatic served_in_rounds(input int scheduler, input int rounds, output int served [NUM_FLOWS]);
    int start [NUM_FLOWS];
    wait_boundaries(scheduler, 1);
    units_served(scheduler, start);
    wait_boundaries(scheduler, rounds);
    units_served(scheduler, served);
    for (int f = 0; f < flow_count; f++)
      served[f] -= start[f];
  endtask

  // A flow that stays ready is raised by Q at each boundary and served down to between -35
  // and 0 before the next, so over R rounds it is charged R * Q within 35. The units at the
  // port differ from the charge by the refunds still owed (8 * 35) and by up to two picks
  // still on their way to the port at each end (2 * 36).
  localparam int SHARE_TOLERANCE = (MAX_LEN - 1) + CREDITS * (MAX_LEN - 1) + 2 * MAX_LEN;

  task automatic check_shares(input string label, input int scheduler, input int rounds, input int flows [12],
                              input int weights [12]);
    int served [NUM_FLOWS];
    int expected;
    served_in_rounds(scheduler, rounds, served);
    for (int k = 0; k < 12; k++) begin
      expected = rounds * (weights[k] + 1) * 64;
      $display("fairness %s: flow %0d weight %0d served %0d units over %0d rounds, quantum share %0d",
               label, flows[k], weights[k], served[flows[k]], rounds, expected);
      if (served[flows[k]] < expected - SHARE_TOLERANCE || served[flows[k]] > expected + SHARE_TOLERANCE)
        fail($sformatf("fairness %s: flow %0d served %0d units, quantum share %0d +- %0d", label, flows[k],
                       served[flows[k]], expected, SHARE_TOLERANCE));
    end
  endtask

  // The heavy flow gets a quantum of 1024 to the light flows' 64, so 16:1 over whole rounds. The
  // heavy flow is held to the bound above. A light flow that a boundary finds empty loses what
  // is left of its deficit to the cap, so the light mean can fall short, and the ratio is
  // allowed 20% either way.
  task automatic check_ratio(input string label, input int scheduler, input int rounds, input int heavy,
                             input logic [NUM_FLOWS-1:0] light);
    int served [NUM_FLOWS];
    real light_mean;
    real ratio;
    served_in_rounds(scheduler, rounds, served);
    light_mean = 0.0;
    for (int f = 0; f < flow_count; f++)
      if (light[f])
        light_mean += real'(served[f]);
    light_mean = light_mean / real'($countones(light));
    ratio = real'(served[heavy]) / light_mean;
    $display("fairness %s: heavy flow %0d served %0d units, light flows %0.1f on average, ratio %0.2f",
             label, heavy, served[heavy], light_mean, ratio);
    $display("FIGURE fairness_ratio_%s %0.3f", label, ratio);
    if (served[heavy] < rounds * 1024 - SHARE_TOLERANCE || served[heavy] > rounds * 1024 + SHARE_TOLERANCE)
      fail($sformatf("fairness %s: heavy flow served %0d units, quantum share %0d +- %0d", label, served[heavy],
                     rounds * 1024, SHARE_TOLERANCE));
    if (ratio < 16.0 * 0.8 || ratio > 16.0 * 1.2)
      fail($sformatf("fairness %s: ratio %0.2f, expected 16 within 20%%", label, ratio));
  endtask

  task automatic run_fairness();
    int pattern [12] = '{15, 15, 7, 7, 3, 3, 1, 1, 0, 0, 0, 0};
    int input_flows [12];
    int output_queues [12];
    logic [TABLE_WORDS*WORD_W-1:0] held;
    logic [NUM_FLOWS-1:0] light_in;
    logic [NUM_FLOWS-1:0] light_out;
    watchdog_cycles = 24000;
    len_mode <= LEN_FIXED;
    len_fixed <= MAX_LEN;
    tm_answer_min <= 8;
    tm_answer_max <= 8;
    xb_answer_min <= 8;
    xb_answer_max <= 8;
    xb_transit <= 8;

    // mixed weights at input 0 and at output 0
    held = table_words;
    for (int k = 0; k < 12; k++) begin
      input_flows[k] = (k + 1) * NUM_CLASSES;
      output_queues[k] = (1 + k / NUM_CLASSES) * NUM_CLASSES + k % NUM_CLASSES;
      set_weight(input_flows[k] / 16, input_flows[k] % 16, pattern[k]);
      set_weight(NUM_PORTS * NUM_CLASSES + output_queues[k] / 16, output_queues[k] % 16, pattern[k]);
    end
    wait_axi_edge();
    write_table(table_words, held);
    commit_and_load("fairness");
    for (int k = 0; k < 12; k++) begin
      backlogged[input_flows[k]] <= 1'b1;
      backlogged[(1 + k / NUM_CLASSES) * NUM_FLOWS + k % NUM_CLASSES] <= 1'b1;
    end
    fork
      check_shares("input", 0, 10, input_flows, pattern);
      check_shares("output", NUM_PORTS, 10, output_queues, pattern);
    join
    drain(3000, "fairness");

    // One weight-15 flow among weight-0 flows, at input 1 and at output 0. Packets of four units
    // still divide every quantum, and a round takes a quarter of the grants of one-unit packets.
    // Longer packets would end the rounds sooner but move the measured ratios, which are recorded
    // figures of the released design.
    len_fixed <= 4;
    held = table_words;
    table_words = '0;
    set_weight(NUM_CLASSES * 1, 3, 15);
    set_weight(NUM_PORTS * NUM_CLASSES, 0, 15);
    wait_axi_edge();
    write_table(table_words, held);
    commit_and_load("fairness 16:1");
    for (int f = 0; f < flow_count; f++)
      backlogged[NUM_FLOWS + f] <= 1'b1;
    for (int p = 0; p < port_count; p++)
      if (p != 1)
        for (int c = 0; c < NUM_CLASSES; c++)
          backlogged[p * NUM_FLOWS + c] <= 1'b1;
    // Input 1 feeds its queues of output 0 only as light flows of its own, so those queues
    // are seldom ready and stay out of the light mean.
    light_in = '1;
    light_in[3] = 1'b0;
    light_out = '1;
    light_out[0] = 1'b0;
    light_out[NUM_CLASSES +: NUM_CLASSES] = '0;
    held = table_words;
    pair_weights(1);
    fork
      begin
        fork
          check_ratio("input", 1, 2, 3, light_in);
          check_ratio("output", NUM_PORTS, 2, 0, light_out);
        join
        drain(3000, "fairness 16:1");
      end
      begin
        wait_axi_edge();
        write_table(table_words, held);
      end
    join

    // adjacent pairs from class 1, whose weights were written meanwhile, with the partners answering
    // at once again
    commit_and_load("adjacent pairs from class 1");
    len_fixed <= MAX_LEN;
    tm_answer_min <= 1;
    tm_answer_max <= 3;
    xb_answer_min <= 1;
    xb_answer_max <= 3;
    xb_transit <= 1;
    adjacent_pairs(1);
    check_adjacent_pairs(1);
  endtask

  // BACKPRESSURE
  // Every partner drops ready for one cycle in eight, at a phase of its own port, while every
  // flow stays backlogged. The link buffer must then hide the drop, so the port transfers in
  // every cycle in which its ready is high, at the partner's own rate of 7 in 8.
  task automatic ready_drops(input logic dequeue_side, output real worst_rate);
    localparam int FILL = 64;
    localparam int START_UP = 50;
    localparam int WINDOW = 60 * READY_PERIOD;
    string link;
    int ready_cycles;
    int transfers;
    int worst_port;
    int worst_ready;
    int worst_transfers;
    link = dequeue_side ? "dequeue" : "grant";
    tm_ready_mode <= dequeue_side ? READY_ALWAYS : READY_PERIODIC;
    xb_ready_mode <= dequeue_side ? READY_PERIODIC : READY_ALWAYS;

    // The crossbar first holds every dequeue, so that every output has packets queued when the
    // drops start. Otherwise its queues fill only by the one packet in eight that the inputs
    // gain on it, and an output can run dry in the window.
    if (dequeue_side) begin
      xb_ready_off <= '1;
      wait_cycles(FILL);
      xb_ready_off <= '0;
    end
    wait_cycles(START_UP);

    // open_window counts its own edge, so the window holds a whole number of ready periods
    open_window();
    wait_cycles(WINDOW - 1);
    close_window();

    for (int p = 0; p < port_count; p++) begin
      ready_cycles = dequeue_side ? port_window_dequeue_ready[p] : port_window_grant_ready[p];
      transfers = dequeue_side ? port_window_dequeues[p] : port_window_grants[p];
      if (p == 0 || real'(transfers) / real'(window_cycles) < worst_rate) begin
        worst_rate = real'(transfers) / real'(window_cycles);
        worst_port = p;
        worst_ready = ready_cycles;
        worst_transfers = transfers;
      end
      // Two transfers of slack cover the window's edges, in case a port's buffer is still
      // settling when the window opens.
      if (transfers < ready_cycles - 2)
        fail($sformatf("backpressure: port %0d made %0d %s transfers in %0d cycles of ready high, over %0d cycles",
                       p, transfers, link, ready_cycles, window_cycles));
    end
    $display("backpressure: ready low one cycle in %0d, worst port %0d made %0d %s transfers in %0d cycles of ready high",
             READY_PERIOD, worst_port, worst_transfers, link, worst_ready);
  endtask

  task automatic run_backpressure();
    real grant_rate;
    real dequeue_rate;
    watchdog_cycles = 12000;
    backlog_depth <= SHALLOW_BACKLOG;
    compare <= 1'b0;
    backlogged <= '1;
    tm_ready_mode <= READY_RANDOM;
    tm_ready_percent <= 60;
    xb_ready_mode <= READY_RANDOM;
    xb_ready_percent <= 60;
    wait_cycles(400);
    tm_ready_mode <= READY_STRETCH;
    xb_ready_mode <= READY_STRETCH;
    wait_cycles(700);
    tm_ready_mode <= READY_ALWAYS;
    xb_ready_mode <= READY_STRETCH;
    wait_cycles(300);
    tm_ready_mode <= READY_STRETCH;
    xb_ready_mode <= READY_ALWAYS;
    wait_cycles(300);

    // single-cycle drops
    ready_drops(1'b0, grant_rate);
    ready_drops(1'b1, dequeue_rate);
    $display("FIGURE ready_drop_grants_per_cycle %0.4f", grant_rate);
    $display("FIGURE ready_drop_dequeues_per_cycle %0.4f", dequeue_rate);

    tm_ready_mode <= READY_ALWAYS;
    xb_ready_mode <= READY_ALWAYS;
    drain(4000, "backpressure");
    credit_audit("backpressure");
  endtask

  // AXI AND COMMIT
  task automatic run_axi();
    logic [31:0] data;
    logic [31:0] value;
    logic [3:0] strobe;
    logic [31:0] commits;
    logic [31:0] status;
    logic [31:0] read_data;
    logic [1:0] read_resp;
    logic read_done;
    int unsigned draw;
    int word;
    watchdog_cycles = 40000;
    backlog_depth <= SHALLOW_BACKLOG;
    axi_stall_percent <= 30;
    wait_axi_edge();

    // register fields after reset
    expect_read(CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL");
    expect_read(STATUS, 32'h0, 32'h7, "STATUS after reset");
    expect_read(ERRORS, 32'h0, 32'h1F, "ERRORS after reset");
    expect_read(CONFIG, CONFIG_VALUE, 32'h0000_1F0F, "CONFIG");
    expect_read(CONFIG | 12'h3, CONFIG_VALUE, 32'h0000_1F0F, "CONFIG with address bits 1:0 set");
    expect_read(COMMITS, 32'h0, 32'hFFFF, "COMMITS after reset");

    // The register and table accesses below leave the core idle, which meanwhile takes the backlog
    // of 24, the occupancy sweeps and the answers with nothing unanswered from the link error checks.
    fork
      begin
        backlog_of_24();
        expect_errors(5'b00001, "backlog of 24 in the cycle of a grant");
        occupancy_sweeps();
        unanswered_answers();
      end
      begin
        // read-only registers ignore writes
        axi_write(STATUS, 32'hFFFF_FFFF, 4'hF, OKAY);
        axi_write(CONFIG, 32'h0, 4'hF, OKAY);
        axi_write(COMMITS, 32'h1234, 4'hF, OKAY);
        expect_read(STATUS, 32'h0, 32'h7, "STATUS after a write");
        expect_read(CONFIG, CONFIG_VALUE, 32'h0000_1F0F, "CONFIG after a write");
        expect_read(COMMITS, 32'h0, 32'hFFFF, "COMMITS after a write");

        // a CTRL write without its lowest byte strobe requests no commit
        axi_write(CTRL, 32'hFFFF_FFFF, 4'b1110, OKAY);
        expect_read(STATUS, 32'h0, 32'h7, "STATUS after a CTRL write without byte 0");
        expect_read(COMMITS, 32'h0, 32'hFFFF, "COMMITS after a CTRL write without byte 0");

        // addresses past the last register
        axi_read(12'h414, data, SLVERR);
        if (data !== 32'h0)
          fail("a read answered SLVERR returned data");
        axi_read(12'hFFC, data, SLVERR);
        axi_write(12'h414, 32'hFFFF_FFFF, 4'hF, SLVERR);
        axi_write(12'h800, 32'hFFFF_FFFF, 4'hF, SLVERR);

        // halves and single bytes, which the SRAM writes by read-modify-write
        table_write(5, 0, 32'h1234_5678, 4'hF);
        expect_read(12'(5 * 8 + 4), 32'h0, 32'hFFFF_FFFF, "upper half after a lower-half write");
        table_write(5, 1, 32'h9ABC_DEF0, 4'hF);
        expect_read(12'(5 * 8), table_half(5, 0), 32'hFFFF_FFFF, "lower half after an upper-half write");
        for (int b = 0; b < 4; b++) begin
          table_write(7, 1, 32'h1111_1111 * (b + 1), 4'b0001 << b);
          expect_read(12'(7 * 8 + 4), table_half(7, 1), 32'hFFFF_FFFF, "byte write");
          expect_read(12'(7 * 8), table_half(7, 0), 32'hFFFF_FFFF, "other half after a byte write");
        end
        table_write(7, 1, 32'hFFFF_FFFF, 4'b0000);
        expect_read(12'(7 * 8 + 4), table_half(7, 1), 32'hFFFF_FFFF, "write with no strobe");
        table_write(7, 0, 32'hA5A5_A5A5, 4'b1010);
        expect_read(12'(7 * 8), table_half(7, 0), 32'hFFFF_FFFF, "two-byte write");

        // Random values in one half of every word, the lower half of even words and the upper half of
        // odd ones, partly by strobed writes. The whole table is then read back, so that the other
        // half of each word shows the clear after reset, and a write that lands on another word shows too.
        draw = mix(seed ^ 32'h600d);
        for (int w = 0; w < word_count; w++) begin
          draw = next_random(draw);
          value = next_random(draw ^ 32'h77);
          strobe = (draw % 4 == 0) ? 4'(draw >> 8) : 4'hF;
          wait (axi_read_served == axi_read_number && axi_read_turn == axi_read_tickets);
          table_write(w, w % 2, value, strobe);
        end
        for (int w = 0; w < word_count; w++)
          for (int h = 0; h < 2; h++)
            expect_read(12'(w * 8 + h * 4), table_half(w, h), 32'hFFFF_FFFF,
                        "table after the clear and the random writes");
      end
    join

    // the committed table rules every grant and dequeue, which the model checks
    commit_and_load("random table");
    expect_read(COMMITS, 32'h1, 32'hFFFF, "COMMITS after one commit");
    backlogged <= '1;
    wait_cycles(200);

    // commits under traffic, with the same table so that the model stays valid
    commit("same table");
    expect_read(COMMITS, 32'h2, 32'hFFFF, "COMMITS after two commits");
    wait_cycles(150);

    // Three commit writes in a row: the second and third land while the first copy runs and
    // make one held commit, unless the first copy ends between them.
    axi_write(CTRL, 32'h1, 4'hF, OKAY);
    axi_read(COMMITS, commits, OKAY);
    axi_write(CTRL, 32'h1, 4'hF, OKAY);
    read_status(status);
    if (status[0] !== 1'b1)
      fail("STATUS.BUSY low while a commit and a held commit are pending");
    axi_write(CTRL, 32'h1, 4'hF, OKAY);
    axi_read(COMMITS, value, OKAY);
    wait_not_busy("held commit");
    axi_read(COMMITS, data, OKAY);
    $display("axi: COMMITS %0d before the three writes, %0d after the third, %0d when idle",
             commits[15:0], value[15:0], data[15:0]);
    if (commits[15:0] != 16'd2)
      fail($sformatf("COMMITS reads %0d while the first of the three commits runs", commits[15:0]));
    if (value[15:0] == 16'd2 && data[15:0] != 16'd4)
      fail($sformatf("three commit writes during one copy gave %0d commits, expected 2", data[15:0] - 2));
    if (value[15:0] != 16'd2 && data[15:0] != 16'd4 && data[15:0] != 16'd5)
      fail($sformatf("three commit writes gave %0d commits", data[15:0] - 2));

    // a table access issued during a copy waits for it
    axi_write(CTRL, 32'h1, 4'hF, OKAY);
    table_write(100, 0, 32'hC0FF_EE00, 4'hF);
    expect_read(12'(100 * 8), table_half(100, 0), 32'hFFFF_FFFF, "table write during a copy");
    wait_not_busy("copy with a table write");
    wait_cycles(150);
    drain(3000, "axi");

    // a commit after one byte write changes that weight alone
    word = NUM_CLASSES * 2;
    value = table_half(word, 0);
    value[23:20] = value[23:20] + 4'd7;
    table_write(word, 0, value, 4'b0100);
    commit_and_load("single weight");
    backlogged <= '1;
    wait_cycles(800);
    drain(3000, "axi single weight");

    // a write and a read waiting together: the write goes first
    table_words[9 * WORD_W +: 32] = 32'h5EED_F00D;
    fork
      axi_write(12'(9 * 8), 32'h5EED_F00D, 4'hF, OKAY);
      axi_raw_read(12'(9 * 8), read_data, read_resp, read_done);
    join
    if (!read_done || read_resp !== OKAY || read_data !== 32'h5EED_F00D)
      fail($sformatf("read beside a write returned 0x%08h (%0d), expected the written 0x5EEDF00D", read_data,
                     read_resp));
    if (u_axi.write_order > u_axi.read_order)
      fail("the read was served before the write that waited with it");
  endtask

  // CORE RESET
  task automatic check_core_reset_access(input string what);
    logic [31:0] data;
    logic [31:0] status;
    read_status(status);
    if (status[2:0] !== 3'b100)
      fail($sformatf("%s: STATUS reads 0x%08h during the core reset, expected CORE_RESET alone", what, status));
    axi_read(12'h010, data, SLVERR);
    if (data !== 32'h0)
      fail($sformatf("%s: table read answered SLVERR returned data", what));
    axi_write(12'h010, 32'hFFFF_FFFF, 4'hF, SLVERR);
    axi_write(CTRL, 32'h1, 4'hF, SLVERR);
    expect_read(CONFIG, CONFIG_VALUE, 32'h0000_1F0F, $sformatf("%s: CONFIG", what));
    expect_read(ERRORS, 32'h0, 32'h1F, $sformatf("%s: ERRORS", what));
    axi_write(ERRORS, 32'h1F, 4'hF, OKAY);
  endtask

  task automatic run_reset_core();
    logic [31:0] data;
    logic [1:0] resp;
    logic done;
    watchdog_cycles = 16000;
    backlog_depth <= SHALLOW_BACKLOG;
    backlogged <= '1;
    wait_cycles(100);

    // a commit, an error and a held commit before the reset
    wait_axi_edge();
    commit("before the core reset");
    expect_read(COMMITS, 32'h1, 32'hFFFF, "COMMITS before the core reset");
    tm_inject(3, 1'b1, 60, 1, 5, 1'b0, 0, 0, 0);
    wait_cycles(20);
    wait_axi_edge();
    expect_read(ERRORS, 32'h10, 32'h1F, "ERRORS before the core reset");
    axi_write(CTRL, 32'h1, 4'hF, OKAY);
    axi_write(CTRL, 32'h1, 4'hF, OKAY);

    // shortest core reset in mid-traffic, with a table read while it starts
    fork
      core_reset(CORE_RESET_CYCLES);
      begin
        wait_cycles(4);
        wait_axi_edge();
        axi_raw_read(12'h008, data, resp, done);
        if (!done || (resp !== SLVERR && resp !== OKAY) || data !== 32'h0)
          fail($sformatf("table read across the core reset answered %0d with 0x%08h", resp, data));
      end
    join
    table_words = '0;

    // the first AXI cycle after the reset ends; the partners offer requests in it too
    read_status(data);
    wait_core_ready("after the shortest core reset");
    expect_read(COMMITS, 32'h0, 32'hFFFF, "COMMITS after the core reset");
    expect_read(ERRORS, 32'h0, 32'h1F, "ERRORS after the core reset");
    expect_read(STATUS, 32'h0, 32'h7, "STATUS after the core reset, held commit dropped");
    expect_read(12'h008, 32'h0, 32'hFFFF_FFFF, "table after the core reset");
    wait_cycles(150);

    // a long core reset, to see the AXI side answer during it
    fork
      core_reset(300);
      begin
        wait_cycles(8);
        wait_axi_edge();
        check_core_reset_access("long core reset");
      end
    join
    axi_raw_read(12'h010, data, resp, done);
    if (!done || resp !== OKAY || data !== 32'h0)
      fail($sformatf("table read in the first cycle after the core reset answered %0d with 0x%08h", resp, data));
    wait_core_ready("after the long core reset");
    expect_read(12'h010, 32'h0, 32'hFFFF_FFFF, "table written during the core reset");
    wait_cycles(150);
    drain(4000, "reset_core");
    credit_audit("reset_core");
  endtask

  // AXI RESET
  localparam int KIND_TABLE_READ  = 0;
  localparam int KIND_TABLE_WRITE = 1;
  localparam int KIND_COMMIT      = 2;
  localparam int KIND_REG_READ    = 3;

  task automatic raw_access(input int kind, input int word, input logic [31:0] value, input logic [3:0] strobe,
                            output logic [1:0] resp, output logic [31:0] data, output logic done);
    data = '0;
    case (kind)
      KIND_TABLE_READ:  axi_raw_read(12'(word * 8), data, resp, done);
      KIND_TABLE_WRITE: axi_raw_write(12'(word * 8), value, strobe, resp, done);
      KIND_COMMIT:      axi_raw_write(CTRL, 32'h1, 4'hF, resp, done);
      default:          axi_raw_read(CONFIG, data, resp, done);
    endcase
  endtask

  task automatic access_cycles(input int kind, output int length);
    logic [1:0] resp;
    logic [31:0] data;
    logic done;
    int start;
    start = cycle;
    raw_access(kind, 120, table_half(120, 0), 4'hF, resp, data, done);
    length = (cycle - start) / 2 + 1;
    if (kind == KIND_COMMIT)
      wait_not_busy("timing a commit");
  endtask

  // The reset in each cycle of each kind of access.
  task automatic axi_reset_in_accesses();
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] merged;
    logic [31:0] commits;
    logic [3:0] strobe;
    logic [1:0] resp;
    logic done;
    int length;
    int word;
    int kinds;
    kinds = 4;
    for (int kind = 0; kind < kinds; kind++) begin
      access_cycles(kind, length);
      $display("reset_axi: access kind %0d takes %0d AXI cycles", kind, length);
      for (int k = 0; k <= length + 1; k++) begin
        word = USED_WORDS + (k % (TABLE_WORDS - USED_WORDS));
        previous = table_half(word, 0);
        value = mix(k * 131 + kind);
        strobe = 4'((k % 15) + 1);
        axi_read(COMMITS, commits, OKAY);
        fork
          raw_access(kind, word, value, strobe, resp, data, done);
          begin
            repeat (k) @(posedge clk_axi);
            rst_axi_n <= 1'b0;
            repeat (AXI_RESET_CYCLES) @(posedge clk_axi);
            rst_axi_n <= 1'b1;
          end
        join

        // the access in the first cycle after the reset
        axi_raw_read(kind == KIND_COMMIT || kind == KIND_REG_READ ? COMMITS : 12'(word * 8), data, resp, done);
        if (!done || resp !== OKAY)
          fail($sformatf("reset_axi kind %0d cycle %0d: first access after the reset answered %0d", kind, k, resp));
        merged = previous;
        for (int b = 0; b < 4; b++)
          if (strobe[b])
            merged[b*8 +: 8] = value[b*8 +: 8];
        case (kind)
          KIND_TABLE_WRITE: begin
            if (data !== previous && data !== merged)
              fail($sformatf("reset_axi cycle %0d: a cut table write left 0x%08h, neither 0x%08h nor 0x%08h",
                             k, data, previous, merged));
            table_words[word * WORD_W +: 32] = data;
          end
          KIND_COMMIT: begin
            wait_not_busy("commit cut by the AXI reset");
            axi_read(COMMITS, data, OKAY);
            if (data[15:0] != commits[15:0] && data[15:0] != commits[15:0] + 16'd1)
              fail($sformatf("reset_axi cycle %0d: COMMITS went from %0d to %0d", k, commits[15:0], data[15:0]));
          end
          KIND_TABLE_READ: begin
            if (data !== previous)
              fail($sformatf("reset_axi cycle %0d: table reads 0x%08h after a cut read, expected 0x%08h", k, data,
                             previous));
          end
          default: begin
            if (data[15:0] != commits[15:0])
              fail($sformatf("reset_axi cycle %0d: COMMITS moved across a register read", k));
          end
        endcase
      end
    end
  endtask

  task automatic run_reset_axi();
    logic [31:0] data;
    logic [1:0] resp;
    logic done;
    watchdog_cycles = 24000;
    backlog_depth <= SHALLOW_BACKLOG;
    backlogged <= '1;
    wait_cycles(100);

    // shortest AXI reset in mid-traffic, then an access in its first cycle after
    axi_reset(AXI_RESET_CYCLES);
    axi_raw_read(CONFIG, data, resp, done);
    if (!done || resp !== OKAY || data[12:0] !== CONFIG_VALUE[12:0])
      fail($sformatf("first access after the AXI reset answered %0d with 0x%08h", resp, data));

    // The resets cut AXI accesses alone, so the core meanwhile drains and then takes the late
    // answers, whose check reads ERRORS once the resets are over.
    fork
      axi_reset_in_accesses();
      begin
        drain(4000, "reset_axi");
        late_answers();
      end
    join
    expect_errors(5'b00000, "late answers");
    drain(4000, "reset_axi");
  endtask

  // BOTH RESETS
  task automatic run_reset_both();
    logic [31:0] data;
    logic [1:0] resp;
    logic done;
    logic landed;
    int length;
    int word;
    int kinds;
    watchdog_cycles = 30000;
    backlog_depth <= SHALLOW_BACKLOG;
    backlogged <= '1;
    wait_cycles(100);

    // both together, at their shortest, then an access in the first cycle after
    @(posedge clk_axi);
    rst_n <= 1'b0;
    rst_axi_n <= 1'b0;
    repeat (AXI_RESET_CYCLES) @(posedge clk_axi);
    rst_n <= 1'b1;
    rst_axi_n <= 1'b1;
    axi_raw_read(STATUS, data, resp, done);
    if (!done || resp !== OKAY)
      fail($sformatf("first access after both resets answered %0d", resp));
    table_words = '0;
    wait_core_ready("after both resets");
    expect_read(12'h000, 32'h0, 32'hFFFF_FFFF, "table after both resets");
    wait_cycles(100);

    // The core reset in each cycle of a table read, a table write and a commit. The links stay
    // quiet here, since the resets in mid-traffic are tested above and in the core reset run,
    // and a busy core makes each of these resets slower to simulate. The measured length counts
    // one AXI cycle past the response, so the last reset lands in the cycle in which the response
    // is taken.
    backlogged <= '0;
    kinds = 3;
    for (int kind = 0; kind < kinds; kind++) begin
      access_cycles(kind, length);
      for (int k = 0; k <= 2 * length - 2; k++) begin
        word = USED_WORDS + k % (TABLE_WORDS - USED_WORDS);
        fork
          raw_access(kind, word, 32'hFFFF_FFFF, 4'hF, resp, data, done);
          begin
            repeat (k) @(posedge clk);
            rst_n <= 1'b0;
            wait_cycles(CORE_RESET_CYCLES);
            rst_n <= 1'b1;
          end
        join
        if (!done)
          fail($sformatf("reset_both kind %0d cycle %0d: access got no response", kind, k));
        else if (resp !== OKAY && resp !== SLVERR)
          fail($sformatf("reset_both kind %0d cycle %0d: response %0d", kind, k, resp));
        else if (kind == KIND_TABLE_READ && data !== 32'h0)
          fail($sformatf("reset_both cycle %0d: table read returned 0x%08h", k, data));
        landed = done && resp === OKAY;
        table_words = '0;
        axi_raw_read(STATUS, data, resp, done);
        if (!done || resp !== OKAY)
          fail($sformatf("reset_both kind %0d cycle %0d: first access after the reset answered %0d", kind, k, resp));
        wait_core_ready("after a core reset in an access");

        // A write or commit answered OKAY may have been served before the reset, and then
        // cleared, or after it. One answered SLVERR must have changed nothing. A read leaves
        // nothing to look at, since the clear zeroes the table and the reset COMMITS.
        if (kind == KIND_TABLE_WRITE) begin
          axi_read(12'(word * 8), data, OKAY);
          if (data !== 32'h0 && !(landed && data === 32'hFFFF_FFFF))
            fail($sformatf("reset_both cycle %0d: table word %0d reads 0x%08h", k, word, data));
          table_words[word * WORD_W +: 32] = data;
        end
        if (kind == KIND_COMMIT) begin
          axi_read(COMMITS, data, OKAY);
          if (data[15:0] !== 16'd0 && !(landed && data[15:0] === 16'd1))
            fail($sformatf("reset_both cycle %0d: COMMITS reads %0d", k, data[15:0]));
          wait_not_busy("after a core reset in a commit");
        end
      end
    end

    // AXI reset inside a core reset, in mid-traffic
    backlogged <= '1;
    wait_cycles(100);
    fork
      core_reset(CORE_RESET_CYCLES + 8);
      begin
        wait_cycles(4);
        axi_reset(AXI_RESET_CYCLES);
      end
    join
    axi_raw_read(STATUS, data, resp, done);
    if (!done || resp !== OKAY)
      fail("first access after overlapping resets was not answered");
    table_words = '0;
    wait_core_ready("after overlapping resets");
    wait_cycles(150);
    drain(4000, "reset_both");
    credit_audit("reset_both");
  endtask

  // LINK ERRORS
  task automatic expect_errors(input logic [4:0] bits, input string what);
    logic [31:0] data;
    wait_cycles(16);
    wait_axi_edge();
    axi_read(ERRORS, data, OKAY);
    if (data[4:0] !== bits)
      fail($sformatf("%s: ERRORS reads 0x%02h, expected 0x%02h", what, data[4:0], bits));
    axi_write(ERRORS, 32'(~bits), 4'hF, OKAY);
    axi_read(ERRORS, data, OKAY);
    if (data[4:0] !== bits)
      fail($sformatf("%s: writing 1 to the other ERRORS bits changed it to 0x%02h", what, data[4:0]));
    axi_write(ERRORS, 32'(bits), 4'hF, OKAY);
    axi_read(ERRORS, data, OKAY);
    if (data[4:0] !== 5'h0)
      fail($sformatf("%s: ERRORS reads 0x%02h after writing its bits back", what, data[4:0]));
  endtask

  // The same without writing the other bits, for checks repeated at every port.
  task automatic expect_error_bits(input logic [4:0] bits, input string what);
    logic [31:0] data;
    wait_cycles(16);
    wait_axi_edge();
    axi_read(ERRORS, data, OKAY);
    if (data[4:0] !== bits)
      fail($sformatf("%s: ERRORS reads 0x%02h, expected 0x%02h", what, data[4:0], bits));
    axi_write(ERRORS, 32'(bits), 4'hF, OKAY);
    axi_read(ERRORS, data, OKAY);
    if (data[4:0] !== 5'h0)
      fail($sformatf("%s: ERRORS reads 0x%02h after writing its bits back", what, data[4:0]));
  endtask

  // Backlog and arrival summing to exactly 24 in the cycle of a grant, on every flow. Arrivals of
  // 15 and then 9 go to an idle flow in consecutive cycles, so the second one reaches the flow in
  // the cycle of its first grant. The backlog must hold at 15. Every input takes a flow to another
  // output, so that the bursts drain together. It needs no weights and no AXI access until its
  // check, so it runs while the AXI run writes and reads the table.
  task automatic backlog_of_24();
    len_mode <= LEN_FIXED;
    len_fixed <= 5;
    // The arrivals carry len_fixed as their head length, so the new value must land before the first
    // of them. Otherwise the head that they announce depends on the simulator's order of events.
    wait_cycles(1);
    for (int f = 0; f < flow_count; f++) begin
      for (int p = 0; p < port_count; p++) begin
        tm_arrive(p, (f + NUM_CLASSES * p) % NUM_FLOWS, 15);
        tm_arrive(p, (f + NUM_CLASSES * p) % NUM_FLOWS, 9);
      end
      settle(1000, $sformatf("backlog of 24 from flow %0d", f));
    end
    len_mode <= LEN_RANDOM;
  endtask

  // Occupancy over 8 at every queue: each crossbar port announces count packets, none of them
  // sent, to each of its empty queues in turn. A queue must keep eight and be dequeued exactly
  // eight times, and each dequeue returns a credit to a flow that holds all eight.
  task automatic occupancy_sweep(input int count);
    int taken;
    taken = u_xb.phantom_taken;
    xb_sweep(count);
    drain(1500, $sformatf("occupancy sweep of %0d", count));
    if (u_xb.phantom_taken - taken != ALL_FLOWS * CREDITS)
      fail($sformatf("occupancy sweep of %0d: %0d dequeues, expected %0d", count, u_xb.phantom_taken - taken,
                     ALL_FLOWS * CREDITS));
    expect_errors(5'b00110, $sformatf("occupancy sweep of %0d", count));
  endtask

  // Counts of 9, 10 and 12 each set one bit below bit 3 of the sum, and 15 sets all three. The
  // sweeps need no weights, so they run while the AXI run writes and reads the table.
  task automatic occupancy_sweeps();
    occupancy_sweep(9);
    occupancy_sweep(10);
    occupancy_sweep(12);
    occupancy_sweep(15);
  endtask

  // An answer with no grant unanswered, at one input at a time, because ERRORS is the OR of every
  // scheduler and one input alone would hide a dead bit at the others. It needs no weights, so it runs
  // while the AXI run's table accesses leave the core idle.
  task automatic unanswered_answers();
    for (int p = 0; p < port_count; p++) begin
      tm_inject(p, 1'b0, 0, 0, 0, 1'b1, 7, 3, 5);
      expect_error_bits(5'b01000, $sformatf("answer with nothing unanswered at input %0d", p));
    end
  endtask

  task automatic run_errors();
    int                   start;
    int                   taken;
    int                   waited;
    int                   missed;
    logic [ALL_FLOWS-1:0] topped;   // flows whose deficit the model has seen at 2,047
    watchdog_cycles = 20000;
    backlog_depth <= SHALLOW_BACKLOG;
    len_mode <= LEN_FIXED;
    len_fixed <= 5;
    wait_axi_edge();
    expect_read(ERRORS, 32'h0, 32'h1F, "ERRORS after reset");

    // backlog over 15: input 0 flow 0 spends its credits, then gets 15 more and one too many
    xb_status_hold[0] <= 1'b1;
    tm_add(0, 0, CREDITS);
    wait_cycles(30);
    tm_add(0, 0, 15);
    wait_cycles(20);
    tm_inject(0, 1'b1, 0, 1, 5, 1'b0, 0, 0, 0);
    expect_errors(5'b00001, "backlog over 15");

    // parts naming flows and queues past the last one
    tm_inject(4, 1'b1, NUM_FLOWS + 2, 2, 5, 1'b1, 63, 0, 5);
    expect_errors(5'b10000, "flow out of range");
    xb_inject(6, 0, 1'b1, NUM_FLOWS, 1, 5, 1'b0, 0, 0, 0);
    expect_errors(5'b10000, "queue out of range in an arrival");
    xb_inject(6, 0, 1'b0, 0, 0, 0, 1'b1, 55, 0, 5);
    expect_errors(5'b10000, "queue out of range in an answer");
    xb_inject(6, 0, 1'b0, 0, 0, 0, 1'b1, 9, 0, 5);
    expect_errors(5'b01000, "crossbar answer with nothing unanswered");

    // Occupancy over 8: one arrival part announces nine packets, none of them sent, to an empty
    // queue, which holds eight. The output is held meanwhile so that no credit returns yet, and
    // the model stops following its scheduler.
    out_sync[PHANTOM_OUT] <= 1'b0;
    xb_ready_off[PHANTOM_OUT] <= 1'b1;
    taken = u_xb.phantom_taken;
    wait_cycles(2);
    xb_inject(PHANTOM_OUT, CREDITS, 1'b1, PHANTOM_QUEUE, CREDITS + 1, 5, 1'b0, 0, 0, 0);
    expect_errors(5'b00010, "occupancy over 8");

    // credit over 8: the eight dequeues return credits to a flow of input 7 that holds all eight
    xb_ready_off[PHANTOM_OUT] <= 1'b0;
    wait_cycles(40);
    taken = u_xb.phantom_taken - taken;
    if (u_xb.phantom[PHANTOM_OUT][PHANTOM_QUEUE] != 0)
      fail($sformatf("errors: %0d of the packets announced to output %0d queue %0d were not dequeued",
                     u_xb.phantom[PHANTOM_OUT][PHANTOM_QUEUE], PHANTOM_OUT, PHANTOM_QUEUE));
    if (taken != CREDITS)
      fail($sformatf("errors: %0d dequeues of the overfilled queue, expected %0d", taken, CREDITS));
    expect_errors(5'b00100, "credit over 8");

    // the held flow drains, and traffic goes on
    xb_status_hold[0] <= 1'b0;
    wait_cycles(100);
    start = u_tm.granted[0][0];
    if (start != CREDITS + 15)
      fail($sformatf("errors: input 0 flow 0 was granted %0d times, expected %0d", start, CREDITS + 15));
    len_mode <= LEN_RANDOM;
    wait_cycles(2);
    drain(2000, "errors");

    // One credit too many at every flow: each crossbar port announces one packet that it never
    // received to each of its queues, and its dequeue returns a credit to a flow that holds all
    // eight. The credit must stay at eight. A ninth one would outlast the traffic below, which
    // takes and returns credits in equal numbers, and show in the credit audit after it.
    taken = u_xb.phantom_taken;
    xb_sweep(1);
    drain(1500, "credit sweep");
    if (u_xb.phantom_taken - taken != ALL_FLOWS)
      fail($sformatf("credit sweep: %0d dequeues, expected %0d", u_xb.phantom_taken - taken, ALL_FLOWS));
    expect_errors(5'b00100, "credit sweep");

    // traffic after the link errors, with weight 15 written to every input meanwhile for the deficit
    // range below
    for (int w = 0; w < NUM_CLASSES * port_count; w++)
      for (int slot = 0; slot < 16; slot++)
        set_weight(w, slot, 15);
    fork
      begin
        backlogged <= '1;
        wait_cycles(500);
        drain(3000, "errors traffic");
      end
      begin
        wait_axi_edge();
        write_table(table_words, '0);
      end
    join
    credit_audit("errors", 15);
    expect_errors(5'b00000, "after traffic");

    // A traffic manager that answers every grant with a fix of +63, beyond any real length, drives
    // input deficits below -64. A boundary then finds ready flows that the quantum of weight 0 leaves
    // at or below zero, and which must stay out of the pick. Every input flow must meet one.
    rules_broken <= 1'b1;
    backlogged <= '1;
    tm_rogue_fix <= 63;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      missed = 0;
      for (int p = 0; p < port_count; p++)
        for (int f = 0; f < flow_count; f++)
          missed += (u_ref.low_at_boundary[p][f] == 0);
    end while (missed > 0 && waited < 1500);
    tm_rogue_fix <= 0;
    $display("errors: every input flow but %0d met a boundary that left it at or below zero, after %0d cycles",
             missed, waited);
    if (missed > 0)
      fail($sformatf("deficit below the quantum: %0d input flows never met a boundary that left them at or below zero",
                     missed));
    drain(3000, "deficit below the quantum");

    // A traffic manager that answers every grant with a fix of -64 drives every input deficit up
    // to 2,047, where it must hold while the flow goes on being granted. Every input weight is 15,
    // so the first boundary after the commit lifts all flows to 800 or more, above the preference
    // level. The refunds start only after that boundary, because a flow that stays eligible would
    // otherwise hold off every boundary and starve the flows that wait for one. The output weights
    // stay 0, since the crossbar answers as usual. This is left for last, because deficits stay
    // above their usual bound for a long time afterwards.
    commit_and_load("before the deficit range");
    backlogged <= '1;
    wait_boundaries_of({{NUM_PORTS{1'b0}}, {NUM_PORTS{1'b1}}}, 1, 2000, "deficit range");
    rules_broken <= 1'b1;
    tm_rogue_fix <= -64;
    topped = '0;
    waited = 0;
    while (topped != '1 && waited < 4000) begin
      @(posedge clk);
      waited++;
      for (int p = 0; p < port_count; p++)
        for (int f = 0; f < flow_count; f++)
          if (u_ref.deficit[p][f] == 2047)
            topped[p*NUM_FLOWS + f] = 1'b1;
    end
    if (topped != '1)
      fail($sformatf("deficit range: %0d flows never reached 2,047", ALL_FLOWS - $countones(topped)));
    wait_cycles(150);
    tm_rogue_fix <= 0;
    drain(3000, "deficit range");
    expect_errors(5'b00000, "deficit range");
  endtask

  // ERROR SWEEP
  // Every flow of every input meets the credit and backlog limits of the link rules on its own, with
  // its own read and clear of ERRORS, because ERRORS is the OR of every scheduler and a sweep of all
  // flows at once would hide a dead or wrong flag at one of them. Flows are taken in an order in
  // which each next one has another input and another output, so that the drain of one flow runs
  // beside the windows of the next ones without meeting them at a scheduler.

  // ERRORS is read two cycles after the last transfer of a window. The read samples the register
  // several cycles later, after the flags of that transfer have reached it. A flag that came later
  // would fail the window, not pass it.
  localparam int SWEEP_READ_DELAY = 2;
  localparam int SWEEP_GRANT_DUE  = 5;   // an arrival at an idle flow to its grant at the port

  int   sweep_last_transfer;
  logic sweep_reading;

  // The monitor above and the link models record each transfer at the rising edge that takes it, so
  // the sweep waits on what they recorded at the falling edge and acts at the next rising edge.
  // Simulators run the processes of one edge in different orders, and a wait that read them at the
  // rising edge saw or missed that edge's transfer depending on the simulator.

  function automatic int sweep_order_flow(int round, int port);
    return (round + NUM_CLASSES * port) % NUM_FLOWS;
  endfunction

  task automatic sweep_watch(input int port, input int flow);
    int out;
    out = flow / NUM_CLASSES;
    sweep_flow[port] = flow;
    sweep_arrival_count[port] = 0;
    sweep_grant_count[port] = 0;
    sweep_queue[out] = port * NUM_CLASSES + flow % NUM_CLASSES;
    sweep_dequeue_count[out] = 0;
  endtask

  function automatic logic sweep_flow_idle(int port, int flow);
    int out;
    int queue;
    out = flow / NUM_CLASSES;
    queue = port * NUM_CLASSES + flow % NUM_CLASSES;
    return u_tm.created[port][flow] == u_tm.granted[port][flow] && u_tm.answered[port][flow] == u_tm.granted[port][flow] &&
           u_xb.received[out][queue] == u_xb.dequeued[out][queue] &&
           u_xb.answered[out][queue] == u_xb.dequeued[out][queue] && u_xb.phantom[out][queue] == 0;
  endfunction

  // A flow starts once it and the flows last watched at its input and at its output are idle, so that
  // it has its eight credits, nothing of it is in the crossbar, and no other flow meets it at either
  // scheduler.
  task automatic sweep_wait_idle(input int port, input int flow, input string what);
    int out;
    int waited;
    logic idle;
    out = flow / NUM_CLASSES;
    waited = 0;
    forever begin
      @(negedge clk);
      idle = sweep_flow_idle(port, flow) && (sweep_flow[port] < 0 || sweep_flow_idle(port, sweep_flow[port])) &&
             (sweep_queue[out] < 0 ||
              sweep_flow_idle(sweep_queue[out] / NUM_CLASSES, out * NUM_CLASSES + sweep_queue[out] % NUM_CLASSES));
      if (idle || waited >= 400)
        break;
      waited++;
    end
    @(posedge clk);
    if (!idle)
      fail($sformatf("%s: input %0d flow %0d and its neighbours did not drain before its turn", what, port, flow));
  endtask

  function automatic logic sweep_granted_at(int port, int at);
    for (int k = 0; k < sweep_grant_count[port]; k++)
      if (sweep_grants[port][k] == at)
        return 1'b1;
    return 1'b0;
  endfunction

  // Reads ERRORS once the flags of the last transfer can be in it, and writes the expected bits back
  // as soon as the read is taken, so that the clear is served right after the read's response. A
  // false flag stays set for the next window, and a bit read beyond those expected is cleared after.
  task automatic sweep_errors(input logic [4:0] bits, input int last_transfer, input string what);
    logic [31:0] data;
    while (cycle < last_transfer + SWEEP_READ_DELAY)
      @(posedge clk);
    fork
      axi_read(ERRORS, data, OKAY);
      begin
        @(posedge clk_axi iff (axi_arvalid && axi_arready));
        axi_write(ERRORS, 32'(bits), 4'hF, OKAY);
      end
    join
    if (data[4:0] !== bits) begin
      fail($sformatf("%s: ERRORS reads 0x%02h, expected 0x%02h", what, data[4:0], bits));
      axi_write(ERRORS, 32'(data[4:0] & ~bits), 4'hF, OKAY);
    end
  endtask

  task automatic sweep_arrive(input int port, input int flow, input int count);
    tm_arrive(port, flow, count);
    sweep_last_transfer = cycle + 1;
  endtask

  // BACKLOG EDGES WITHOUT ERRORS
  // At an idle flow, arrivals of 15 and then 1 in consecutive transfers: the first reaches the flow
  // with no grant (15 in all), the second in the cycle of its first grant (16 before the grant).
  // Neither may raise a flag. One flow of every input goes at a time, each checked when its input
  // takes the next, and ERRORS is read once at the end, since any flag raised here is false.
  task automatic sweep_edges_check(input int port);
    int arrival;
    arrival = sweep_arrivals[port][0];
    if (sweep_arrival_count[port] < 2 || sweep_grant_count[port] < 1 || sweep_arrivals[port][1] != arrival + 1 ||
        sweep_grants[port][0] != arrival + SWEEP_GRANT_DUE)
      fail($sformatf("backlog edges at input %0d flow %0d: arrivals in cycles %0d and %0d, first grant in %0d, not %0d",
                     port, sweep_flow[port], arrival, sweep_arrivals[port][1], sweep_grants[port][0],
                     arrival + SWEEP_GRANT_DUE));
  endtask

  task automatic sweep_backlog_edges();
    int flow;
    for (int round = 0; round < flow_count; round++) begin
      for (int p = 0; p < port_count; p++) begin
        flow = sweep_order_flow(round, p);
        sweep_wait_idle(p, flow, "backlog edges");
        if (round > 0)
          sweep_edges_check(p);
        sweep_watch(p, flow);
        sweep_arrive(p, flow, 15);
        sweep_arrive(p, flow, 1);
      end
    end
    wait_cycles(SWEEP_GRANT_DUE);
    @(negedge clk);
    for (int p = 0; p < port_count; p++)
      sweep_edges_check(p);
    @(posedge clk);
    expect_read(ERRORS, 32'h0, 32'h1F, "backlog edges without a flag");
  endtask

  // CREDIT OVER AND BACKLOG OVER 15 WITH A GRANT
  // A credit returns to the idle flow, which holds all eight, three cycles before an arrival of 2
  // reaches it, and an arrival of 15 then reaches it in the cycle of its first grant: 17 before the
  // grant. Both flags are set, and the flow drains its 16 packets beside the next windows.
  task automatic sweep_credit_over(input int port, input int flow);
    int out;
    int queue;
    int dequeue;
    int arrival;
    string what;
    out = flow / NUM_CLASSES;
    queue = port * NUM_CLASSES + flow % NUM_CLASSES;
    what = $sformatf("credit over and backlog over with a grant at input %0d flow %0d", port, flow);
    sweep_wait_idle(port, flow, what);
    sweep_watch(port, flow);
    xb_inject(out, 1, 1'b1, queue, 1, len_fixed, 1'b0, 0, 0, 0);
    wait_cycles(4);
    sweep_arrive(port, flow, 2);
    sweep_arrive(port, flow, 15);
    sweep_errors(5'b00101, sweep_last_transfer, what);
    dequeue = sweep_dequeues[out][0];
    arrival = sweep_arrivals[port][0];
    if (sweep_dequeue_count[out] < 1 || sweep_grant_count[port] < 1 || dequeue + 4 >= sweep_grants[port][0])
      fail($sformatf("%s: the credit returned with a dequeue in cycle %0d, not before the first grant (cycle %0d)",
                     what, dequeue, sweep_grants[port][0]));
    if (sweep_arrival_count[port] < 2 || sweep_arrivals[port][1] != arrival + 1 ||
        sweep_grants[port][0] != arrival + SWEEP_GRANT_DUE)
      fail($sformatf("%s: arrivals in cycles %0d and %0d, first grant in %0d, so the second missed the grant's cycle",
                     what, arrival, sweep_arrivals[port][1], sweep_grants[port][0]));
  endtask

  // A CREDIT IN THE CYCLE OF A GRANT AND BACKLOG OVER 15 WITHOUT ONE
  // A credit returns to the idle flow in the cycle of its first grant, which keeps it at eight
  // without a flag. The crossbar loses the packet of that grant, which takes the extra credit back,
  // and holds the next eight, so the flow stops with a backlog of 1 and no credit. An arrival of 15
  // then makes 16 without a grant. The start of each flow runs while the flag check of the one
  // before is under way, and the arrival of 15 waits for its clear.
  task automatic sweep_edge_start(input int port, input int flow);
    int out;
    int queue;
    out = flow / NUM_CLASSES;
    queue = port * NUM_CLASSES + flow % NUM_CLASSES;
    sweep_wait_idle(port, flow, $sformatf("credit in a grant's cycle at input %0d flow %0d", port, flow));
    sweep_watch(port, flow);
    xb_status_hold[out] <= 1'b1;
    xb_drop_valid <= 1'b1;
    xb_drop_port <= out;
    xb_drop_queue <= queue;
    xb_inject(out, 1, 1'b1, queue, 1, len_fixed, 1'b0, 0, 0, 0);
    xb_drop_valid <= 1'b0;
    wait_cycles(3);
    sweep_arrive(port, flow, 10);
  endtask

  task automatic sweep_edge_finish(input int port, input int flow);
    int out;
    int waited;
    int dequeue;
    int last;
    string what;
    out = flow / NUM_CLASSES;
    what = $sformatf("credit in a grant's cycle and backlog over without one at input %0d flow %0d", port, flow);
    waited = 0;
    forever begin
      @(negedge clk);
      if ((sweep_grant_count[port] >= CREDITS + 1 && !sweep_reading) || waited >= 200)
        break;
      waited++;
    end
    @(posedge clk);
    sweep_arrive(port, flow, 15);
    xb_status_hold[out] <= 1'b0;
    dequeue = sweep_dequeues[out][0];
    if (sweep_dequeue_count[out] < 1 || sweep_grant_count[port] < 1 || sweep_grants[port][0] != dequeue + 4)
      fail($sformatf("%s: the credit returned with a dequeue in cycle %0d and the first grant came in %0d, not %0d",
                     what, dequeue, sweep_grants[port][0], dequeue + 4));
    sweep_reading = 1'b1;
    last = sweep_last_transfer;
    fork
      begin
        // The next flow's credit in its grant's cycle lands in this window, so a false credit flag there
        // shows here.
        sweep_errors(5'b00001, last, {what, ", or the next flow's credit in its grant's cycle"});
        if (sweep_arrival_count[port] < 2 || sweep_grant_count[port] < CREDITS + 1 ||
            sweep_grants[port][CREDITS] >= last || sweep_granted_at(port, last + 4))
          fail($sformatf("%s: the arrival of cycle %0d did not find the flow after its %0d grants and without credit",
                         what, last, CREDITS + 1));
        sweep_reading = 1'b0;
      end
    join_none
  endtask

  task automatic run_error_sweep();
    int start;
    watchdog_cycles = 80000;
    len_mode <= LEN_FIXED;
    len_fixed <= 5;
    axi_stall_percent <= 0;
    for (int p = 0; p < port_count; p++) begin
      sweep_flow[p] = -1;
      sweep_queue[p] = -1;
    end
    sweep_reading = 1'b0;
    sweep_on = 1'b1;
    wait_cycles(1);
    expect_read(ERRORS, 32'h0, 32'h1F, "ERRORS after reset");

    start = cycle;
    sweep_backlog_edges();
    $display("error sweep: backlog edges at every flow in %0d cycles", cycle - start);

    start = cycle;
    for (int round = 0; round < flow_count; round++)
      for (int p = 0; p < port_count; p++)
        sweep_credit_over(p, sweep_order_flow(round, p));
    $display("error sweep: credit over and backlog over with a grant at every flow in %0d cycles", cycle - start);

    start = cycle;
    sweep_edge_start(0, sweep_order_flow(0, 0));
    for (int k = 0; k < flow_count * port_count; k++) begin
      if (k + 1 < flow_count * port_count)
        sweep_edge_start((k + 1) % NUM_PORTS, sweep_order_flow((k + 1) / NUM_PORTS, (k + 1) % NUM_PORTS));
      sweep_edge_finish(k % NUM_PORTS, sweep_order_flow(k / NUM_PORTS, k % NUM_PORTS));
    end
    wait (!sweep_reading);
    $display("error sweep: credits in a grant's cycle and backlog over without one at every flow in %0d cycles",
             cycle - start);

    sweep_on = 1'b0;
    drain(2000, "error sweep");
    expect_read(ERRORS, 32'h0, 32'h1F, "ERRORS after the error sweep");
  endtask

  // AXI RESET CUTS
  // The shortest AXI reset cuts accesses at every point of their handshake, and the core domain must
  // perform exactly those that were transferred, whole, while the slave answers each later access
  // with its own response. Each reset falls and rises a quarter of a clk period after a falling edge
  // of clk_axi, so that no clock edge meets it and the ports show without a race whether a transfer
  // came before it.
  localparam int          CUTS_WAIT_LIMIT  = 2000;   // clk cycles from the rise of rst_axi_n to a ready
  localparam int          CUTS_KIND_WRITE  = 0;
  localparam int          CUTS_KIND_COMMIT = 1;
  localparam int          CUTS_KIND_CLEAR  = 2;      // ERRORS write of 1 to bit 4
  localparam int          CUTS_KIND_READ   = 3;
  localparam int          CUTS_FIRST       = -2;     // reset cycles swept before the valids rise
  localparam int          CUTS_LAST        = 24;     // limit of the sweep
  localparam logic [11:0] CUTS_ADDR        = 12'h184;   // word 48, upper half
  localparam logic [31:0] CUTS_OLD         = 32'hF8C6_A6F8;
  localparam logic [31:0] CUTS_NEW         = 32'h9EAC_D16B;
  localparam logic [11:0] CUTS_OTHER_ADDR  = 12'h18C;   // word 49, upper half
  localparam logic [31:0] CUTS_OTHER       = 32'h2D71_5B3E;
  localparam logic [11:0] CUTS_READ_ADDR   = 12'h380;   // word 112, lower half
  localparam logic [31:0] CUTS_READ_VALUE  = 32'h6B1E_35C9;
  localparam logic [11:0] CUTS_WRITE_ADDR  = 12'h210;   // word 66, lower half
  localparam logic [31:0] CUTS_WRITE_OLD   = 32'h8351_D820;
  localparam logic [31:0] CUTS_WRITE_NEW   = 32'hF302_A651;
  localparam logic [11:0] CUTS_LATER_ADDR  = 12'h0E0;   // word 28, lower half
  localparam logic [31:0] CUTS_LATER       = 32'h79A4_6E76;
  localparam int          CUTS_SLOTS       = 10;     // back-to-back register reads across a core reset
  localparam int          CUTS_LEAD        = 12;     // clk cycles from the commit's response to the fall of rst_n
  localparam int          CUTS_PHASES      = 16;     // limit of the falls swept

  logic  cuts_on = 1'b0;
  string cuts_case = "";
  int    cuts_writes = 0;          // AW and W transfers
  int    cuts_reads = 0;           // AR transfers
  int    cuts_responses = 0;       // B and R transfers
  int    cuts_write_cycle = 0;     // cycle of the last transfer of each
  int    cuts_read_cycle = 0;
  int    cuts_response_cycle = 0;
  logic  cuts_in_reset = 1'b0;
  logic  cuts_waiting = 1'b0;
  int    cuts_rise_cycle = 0;
  int    cuts_last_wait = 0;
  int    cuts_longest_wait = 0;
  string cuts_longest_case = "";

  // TRANSFER WATCH
  // The ports are read at the falling edge of clk before each rising edge of clk_axi, where they
  // already hold what that edge takes, so that the order in which a simulator runs the processes of
  // the edge does not matter. A transfer gets the cycle of its edge.
  always @(negedge clk) begin
    if (cuts_on && !clk_axi) begin
      if (axi_awready !== axi_wready)
        fail($sformatf("axi_reset_cuts %s: AWREADY is %b and WREADY %b", cuts_case, axi_awready, axi_wready));
      if (axi_awvalid && axi_awready && axi_wvalid && axi_wready) begin
        cuts_writes++;
        cuts_write_cycle = cycle;
      end
      if (axi_arvalid && axi_arready) begin
        cuts_reads++;
        cuts_read_cycle = cycle;
      end
      if ((axi_bvalid && axi_bready) || (axi_rvalid && axi_rready)) begin
        cuts_responses++;
        cuts_response_cycle = cycle;
      end
    end
  end

  // READY WAIT
  // Clk cycles from the edge at which rst_axi_n rises to the first edge with AWREADY or ARREADY high.
  // The bench offers an access in the first AXI cycle after every reset of this run.
  always @(negedge clk) begin
    if (cuts_on) begin
      if (rst_axi_n !== 1'b1) begin
        cuts_in_reset = 1'b1;
        cuts_waiting = 1'b0;
      end else if (cuts_in_reset) begin
        cuts_in_reset = 1'b0;
        cuts_waiting = 1'b1;
        cuts_rise_cycle = cycle;
      end
      if (cuts_waiting && (axi_awready === 1'b1 || axi_arready === 1'b1)) begin
        cuts_waiting = 1'b0;
        cuts_last_wait = cycle - cuts_rise_cycle;
        if (cuts_last_wait > cuts_longest_wait) begin
          cuts_longest_wait = cuts_last_wait;
          cuts_longest_case = cuts_case;
        end
      end else if (cuts_waiting && cycle - cuts_rise_cycle > CUTS_WAIT_LIMIT) begin
        cuts_waiting = 1'b0;
        fail($sformatf("axi_reset_cuts %s: no AXI ready within %0d clk cycles of the rise of rst_axi_n in cycle %0d",
                       cuts_case, CUTS_WAIT_LIMIT, cuts_rise_cycle));
      end
    end
  end

  // Called at a falling edge of clk_axi. The reset is the shortest, and it falls and rises a quarter of a clk
  // period later, away from every clock edge, with blocking assignments, so that every simulator orders it
  // alike against the master and the access that follows.
  task automatic cuts_axi_reset();
    #(period_ns / 4.0);
    rst_axi_n = 1'b0;
    repeat (AXI_RESET_CYCLES) @(negedge clk_axi);
    #(period_ns / 4.0);
    rst_axi_n = 1'b1;
  endtask

  function automatic string cuts_kind_name(input int kind);
    case (kind)
      CUTS_KIND_WRITE:  return "table write";
      CUTS_KIND_COMMIT: return "commit";
      CUTS_KIND_CLEAR:  return "ERRORS clear";
      default:          return "table read";
    endcase
  endfunction

  function automatic string cuts_was(input logic transferred);
    return transferred ? "was transferred" : "was not transferred";
  endfunction

  task automatic cuts_raise_range_error(input string what);
    tm_inject(3, 1'b1, NUM_FLOWS + 2, 1, 5, 1'b0, 0, 0, 0);
    wait_cycles(16);
    wait_axi_edge();
    expect_read(ERRORS, 32'h10, 32'h1F, {what, ": ERRORS after a flow out of range"});
  endtask

  task automatic cuts_offer(input int kind, output logic [1:0] resp, output logic [31:0] data, output logic done);
    data = '0;
    case (kind)
      CUTS_KIND_WRITE:  axi_raw_write(CUTS_ADDR, CUTS_NEW, 4'hF, resp, done);
      CUTS_KIND_COMMIT: axi_raw_write(CTRL, 32'h1, 4'hF, resp, done);
      CUTS_KIND_CLEAR:  axi_raw_write(ERRORS, 32'h10, 4'hF, resp, done);
      default:          axi_raw_read(CUTS_ADDR, data, resp, done);
    endcase
  endtask

  // SWEEP ACROSS ONE ACCESS
  // The access is asked for in the middle of AXI cycle 0, so that its valids rise away from an edge of
  // clk_axi, and the reset falls in the middle of a later cycle. A reset that falls before cycle 0
  // finds the master in reset, which offers the access once the reset has ended. The sweep ends with
  // the third reset in a row that falls after the response.
  task automatic cuts_sweep(input int kind);
    string what;
    logic [1:0] resp;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] commits;
    logic done;
    logic transferred;
    int writes;
    int reads;
    int offset;
    int answered;
    int untaken;
    int cut;
    int late;
    offset = CUTS_FIRST;
    answered = 0;
    untaken = 0;
    cut = 0;
    late = 0;
    while (answered < 3 && offset <= CUTS_LAST) begin
      what = $sformatf("A %s, reset in cycle %0d", cuts_kind_name(kind), offset);
      cuts_case = what;
      case (kind)
        CUTS_KIND_WRITE, CUTS_KIND_READ:
          if (table_half(48, 1) !== CUTS_OLD)
            table_write(48, 1, CUTS_OLD, 4'hF);
        CUTS_KIND_COMMIT:
          axi_read(COMMITS, commits, OKAY);
        CUTS_KIND_CLEAR: begin
          axi_read(ERRORS, value, OKAY);
          if (value[4] !== 1'b1)
            cuts_raise_range_error(what);
        end
      endcase

      wait_axi_edge();
      writes = cuts_writes;
      reads = cuts_reads;
      fork
        begin
          @(negedge clk_axi);
          if (offset < 0)
            repeat (-offset) @(negedge clk_axi);
          cuts_offer(kind, resp, data, done);
        end
        begin
          @(negedge clk_axi);
          if (offset > 0) begin
            @(negedge clk);
            if (!(kind == CUTS_KIND_READ ? axi_arvalid === 1'b1 : axi_awvalid === 1'b1 && axi_wvalid === 1'b1))
              fail($sformatf("axi_reset_cuts %s: the master did not offer the access in cycle 0", what));
            repeat (offset) @(negedge clk_axi);
          end
          cuts_axi_reset();
        end
      join
      transferred = kind == CUTS_KIND_READ ? cuts_reads != reads : cuts_writes != writes;
      if (done && resp !== OKAY)
        fail($sformatf("axi_reset_cuts %s: answered %0d", what, resp));
      if (done && !transferred)
        fail($sformatf("axi_reset_cuts %s: answered without a transfer", what));
      if (offset >= 0) begin
        answered = done ? answered + 1 : 0;
        untaken += !transferred;
        cut += transferred && !done;
        late += done;
      end

      // the first access after the reset, then the state
      if (clk_axi)
        @(negedge clk_axi);
      case (kind)
        CUTS_KIND_WRITE: begin
          expected = transferred ? CUTS_NEW : CUTS_OLD;
          axi_read(CUTS_ADDR, value, OKAY);
          if (value !== expected)
            fail($sformatf("axi_reset_cuts %s: 0x%03h reads 0x%08h after the reset, expected 0x%08h, since the write %s",
                           what, CUTS_ADDR, value, expected, cuts_was(transferred)));
          table_words[48 * WORD_W + 32 +: 32] = value;
        end
        CUTS_KIND_COMMIT: begin
          read_status(value);
          if (!transferred && value[0] !== 1'b0)
            fail($sformatf("axi_reset_cuts %s: STATUS reads 0x%08h after the reset, BUSY with no commit transferred",
                           what, value));
          wait_not_busy(what);
          axi_read(COMMITS, value, OKAY);
          if (value[15:0] !== commits[15:0] + 16'(transferred))
            fail($sformatf("axi_reset_cuts %s: COMMITS went from %0d to %0d, expected %0d, since the commit %s",
                           what, commits[15:0], value[15:0], commits[15:0] + 16'(transferred), cuts_was(transferred)));
        end
        CUTS_KIND_CLEAR: begin
          expected = transferred ? 32'h00 : 32'h10;
          axi_read(ERRORS, value, OKAY);
          if (value[4:0] !== expected[4:0])
            fail($sformatf("axi_reset_cuts %s: ERRORS reads 0x%02h after the reset, expected 0x%02h, since the clear %s",
                           what, value[4:0], expected[4:0], cuts_was(transferred)));
        end
        default: begin
          axi_read(CUTS_OTHER_ADDR, value, OKAY);
          if (value !== CUTS_OTHER)
            fail($sformatf("axi_reset_cuts %s: the first read after the reset, of 0x%03h, returned 0x%08h, not its own 0x%08h",
                           what, CUTS_OTHER_ADDR, value, CUTS_OTHER));
          if (done && data !== CUTS_OLD)
            fail($sformatf("axi_reset_cuts %s: the read answered 0x%08h before the reset, expected 0x%08h", what, data,
                           CUTS_OLD));
          axi_read(CUTS_ADDR, value, OKAY);
          if (value !== CUTS_OLD)
            fail($sformatf("axi_reset_cuts %s: 0x%03h reads 0x%08h after the reset, expected 0x%08h", what, CUTS_ADDR,
                           value, CUTS_OLD));
        end
      endcase
      offset = offset == -1 ? 1 : offset + 1;
    end
    $display("axi_reset_cuts: A %s, resets in cycles %0d to %0d: %0d offered and not transferred, %0d cut after the transfer, %0d after the response",
             cuts_kind_name(kind), CUTS_FIRST, offset - 1, untaken, cut, late);
    if (answered < 3)
      fail($sformatf("axi_reset_cuts A %s: still no response before the reset in cycle %0d", cuts_kind_name(kind),
                     CUTS_LAST));
    if (untaken == 0 || cut == 0)
      fail($sformatf("axi_reset_cuts A %s: no reset fell between the valids and the transfer, or between the transfer and the response",
                     cuts_kind_name(kind)));
  endtask

  // ACCESSES CUT WHILE THE CORE DOMAIN HOLDS THEM
  // The access is transferred while the table clears after a core reset, or while a commit's copy
  // runs with a held commit behind it, and the AXI reset falls in the cycle after its transfer, before
  // any response. Behind a copy, a commit is itself the held commit.
  task automatic cuts_core_case(input int kind, input logic behind_copy, input int index);
    string what;
    logic [1:0] resp;
    logic [31:0] data;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] status;
    logic [31:0] commits;
    logic [31:0] later;
    logic [15:0] expected_commits;
    logic done;
    int writes;
    int reads;
    int responses;
    int waited;
    int polls;
    int fall;
    if (behind_copy)
      what = $sformatf("B %s cut behind a commit's copy", cuts_kind_name(kind));
    else
      what = $sformatf("B %s cut behind the clear", cuts_kind_name(kind));
    cuts_case = what;
    if (behind_copy) begin
      if (kind == CUTS_KIND_WRITE)
        table_write(66, 0, CUTS_WRITE_OLD, 4'hF);
      if (kind == CUTS_KIND_READ)
        table_write(112, 0, CUTS_READ_VALUE, 4'hF);
      axi_read(COMMITS, commits, OKAY);
      expected_commits = commits[15:0] + 16'd2;
      axi_write(CTRL, 32'h1, 4'hF, OKAY);
      if (kind != CUTS_KIND_COMMIT)
        axi_write(CTRL, 32'h1, 4'hF, OKAY);
    end else begin
      core_reset(CORE_RESET_CYCLES);
      table_words = '0;
      polls = 0;
      do begin
        read_status(status);
        polls++;
      end while (status[2] !== 1'b0 && polls < 40);
      if (status[2:0] !== 3'b010)
        fail($sformatf("axi_reset_cuts %s: STATUS reads 0x%08h once the core reset has ended, not CLEARING alone", what,
                       status));
      expected_commits = 16'(kind == CUTS_KIND_COMMIT);
    end

    @(negedge clk_axi);
    writes = cuts_writes;
    reads = cuts_reads;
    responses = cuts_responses;
    waited = 0;
    fork
      case (kind)
        CUTS_KIND_READ:  axi_raw_read(CUTS_READ_ADDR, data, resp, done);
        CUTS_KIND_WRITE: axi_raw_write(CUTS_WRITE_ADDR, CUTS_WRITE_NEW, 4'hF, resp, done);
        default:         axi_raw_write(CTRL, 32'h1, 4'hF, resp, done);
      endcase
      begin
        do begin
          @(negedge clk);
          waited++;
        end while (cuts_writes == writes && cuts_reads == reads && waited < CUTS_WAIT_LIMIT);
        @(negedge clk_axi);
        fall = cycle;
        if (cuts_responses != responses)
          fail($sformatf("axi_reset_cuts %s: a response came before the reset in cycle %0d", what, fall));
        cuts_axi_reset();
      end
    join
    if (waited >= CUTS_WAIT_LIMIT)
      fail($sformatf("axi_reset_cuts %s: the access was not transferred within %0d cycles", what, CUTS_WAIT_LIMIT));
    if (done)
      fail($sformatf("axi_reset_cuts %s: the access was answered %0d across the reset", what, resp));

    // a table write of its own in the first cycle after the reset, read back
    later = CUTS_LATER ^ (32'h0101_0101 * index);
    axi_raw_write(CUTS_LATER_ADDR, later, 4'hF, resp, done);
    $display("axi_reset_cuts: %s, reset in cycle %0d, first AXI ready %0d clk cycles after rst_axi_n rose", what, fall,
             cuts_last_wait);
    if (!done)
      fail($sformatf("axi_reset_cuts %s: the table write after the reset was not answered", what));
    else if (resp !== OKAY)
      fail($sformatf("axi_reset_cuts %s: the table write after the reset was answered %0d", what, resp));
    axi_read(CUTS_LATER_ADDR, data, OKAY);
    if (data !== later)
      fail($sformatf("axi_reset_cuts %s: 0x%03h reads 0x%08h after the reset's write of 0x%08h", what, CUTS_LATER_ADDR,
                     data, later));
    table_words[28 * WORD_W +: 32] = data;

    // the cut access's word, twice
    if (kind == CUTS_KIND_WRITE || kind == CUTS_KIND_READ) begin
      axi_read(kind == CUTS_KIND_WRITE ? CUTS_WRITE_ADDR : CUTS_READ_ADDR, first, OKAY);
      axi_read(kind == CUTS_KIND_WRITE ? CUTS_WRITE_ADDR : CUTS_READ_ADDR, second, OKAY);
      data = kind == CUTS_KIND_WRITE ? CUTS_WRITE_NEW : behind_copy ? CUTS_READ_VALUE : 32'h0;
      if (first !== data || second !== first)
        fail($sformatf("axi_reset_cuts %s: 0x%03h reads 0x%08h and then 0x%08h, expected 0x%08h twice", what,
                       kind == CUTS_KIND_WRITE ? CUTS_WRITE_ADDR : CUTS_READ_ADDR, first, second, data));
      if (kind == CUTS_KIND_WRITE)
        table_words[66 * WORD_W +: 32] = second;
    end

    // the commits that the cut left, and one more
    wait_not_busy(what);
    axi_read(COMMITS, data, OKAY);
    if (data[15:0] !== expected_commits)
      fail($sformatf("axi_reset_cuts %s: COMMITS reads %0d once BUSY has fallen, expected %0d", what, data[15:0],
                     expected_commits));
    commit(what);
    axi_read(COMMITS, data, OKAY);
    if (data[15:0] !== expected_commits + 16'd1)
      fail($sformatf("axi_reset_cuts %s: COMMITS reads %0d after a commit of its own, expected %0d", what, data[15:0],
                     expected_commits + 16'd1));
  endtask

  // REGISTERS ACROSS A CORE RESET
  // Back-to-back reads of one register while a commit runs, across the fall of rst_n. Each pass
  // starts from the same state, after a core reset and its clear, with COMMITS at 1 and ERRORS
  // bit 4 set, so that the passes of each phase read in the same cycles.
  task automatic cuts_register_pass(input logic [11:0] addr, input int phase, output logic [31:0] values [CUTS_SLOTS],
                                    output int slots [CUTS_SLOTS], output int fall);
    logic [31:0] data;
    int start;
    commit("C");
    cuts_raise_range_error("C");
    axi_write(CTRL, 32'h1, 4'hF, OKAY);
    start = cycle;
    fork
      for (int s = 0; s < CUTS_SLOTS; s++) begin
        @(negedge clk_axi);
        axi_read(addr, data, OKAY);
        values[s] = data;
        slots[s] = cuts_response_cycle - start;
      end
      begin
        wait_cycles(CUTS_LEAD + phase);
        fall = cycle;
        rst_n <= 1'b0;
        wait_cycles(CORE_RESET_CYCLES);
        rst_n <= 1'b1;
      end
    join
    table_words = '0;
    wait_core_ready("C");
  endtask

  task automatic cuts_registers();
    logic [31:0] status [CUTS_SLOTS];
    logic [31:0] values [CUTS_SLOTS];
    int status_slots [CUTS_SLOTS];
    int slots [CUTS_SLOTS];
    int fall;
    int phases;
    logic busy_seen;
    logic reset_seen;
    logic wrong;
    string name;
    string shown;
    string what;
    core_reset(CORE_RESET_CYCLES);
    table_words = '0;
    wait_core_ready("C");

    // The falls sweep one whole period of the reads, so that they meet every read at every cycle.
    phases = 1;
    for (int phase = 0; phase < phases; phase++) begin
      what = $sformatf("C rst_n falling %0d clk cycles after the commit's response", CUTS_LEAD + phase);
      cuts_case = what;
      cuts_register_pass(STATUS, phase, status, status_slots, fall);
      if (phase == 0)
        phases = status_slots[1] - status_slots[0] > CUTS_PHASES ? CUTS_PHASES : status_slots[1] - status_slots[0];
      busy_seen = 1'b0;
      reset_seen = 1'b0;
      shown = "";
      for (int s = 0; s < CUTS_SLOTS; s++) begin
        shown = {shown, $sformatf(" %0h", status[s][2:0])};
        if (status[s][2] === 1'b1) begin
          reset_seen = 1'b1;
          if (status[s][2:0] !== 3'b100)
            fail($sformatf("axi_reset_cuts %s (cycle %0d): STATUS read %0d, answered %0d clk cycles after the commit's response, reads 0x%08h, not CORE_RESET alone",
                           what, fall, s, status_slots[s], status[s]));
        end else if (!reset_seen && status[s][0] === 1'b1) begin
          busy_seen = 1'b1;
        end
      end
      $display("axi_reset_cuts: %s (cycle %0d), STATUS%s, answered %0d to %0d clk cycles after the commit's response",
               what, fall, shown, status_slots[0], status_slots[CUTS_SLOTS - 1]);
      if (!busy_seen || !reset_seen)
        fail($sformatf("axi_reset_cuts %s (cycle %0d): the STATUS reads did not show BUSY and then CORE_RESET", what,
                       fall));

      for (int pass = 0; pass < 2; pass++) begin
        if (pass == 0)
          name = "COMMITS";
        else
          name = "ERRORS";
        cuts_register_pass(pass == 0 ? COMMITS : ERRORS, phase, values, slots, fall);
        wrong = pass == 0 ? values[0][15:0] !== 16'd1 : values[0][4:0] !== 5'h10;
        if (wrong)
          fail($sformatf("axi_reset_cuts %s (cycle %0d): the first %s read gave 0x%08h before the reset", what, fall,
                         name, values[0]));
        for (int s = 0; s < CUTS_SLOTS; s++) begin
          wrong = pass == 0 ? values[s][15:0] !== 16'd0 : values[s][4:0] !== 5'h0;
          if (slots[s] != status_slots[s])
            fail($sformatf("axi_reset_cuts %s (cycle %0d): %s read %0d was answered %0d clk cycles after the commit's response, the STATUS read %0d",
                           what, fall, name, s, slots[s], status_slots[s]));
          else if (status[s][2] === 1'b1 && wrong)
            fail($sformatf("axi_reset_cuts %s (cycle %0d): %s read %0d reads 0x%08h where STATUS read CORE_RESET",
                           what, fall, name, s, values[s]));
        end
      end
    end
  endtask

  task automatic run_axi_reset_cuts();
    watchdog_cycles = 40000;
    axi_stall_percent <= 0;
    cuts_on = 1'b1;
    wait_axi_edge();
    table_write(48, 1, CUTS_OLD, 4'hF);
    table_write(49, 1, CUTS_OTHER, 4'hF);

    for (int kind = 0; kind < 4; kind++)
      cuts_sweep(kind);

    for (int behind = 0; behind < 2; behind++)
      for (int kind = 0; kind < 3; kind++)
        cuts_core_case(kind == 0 ? CUTS_KIND_READ : kind == 1 ? CUTS_KIND_WRITE : CUTS_KIND_COMMIT, behind == 1,
                       3 * behind + kind);

    cuts_registers();
    cuts_on = 1'b0;
    $display("axi_reset_cuts: longest wait from rst_axi_n high to the first AXI ready %0d clk cycles", cuts_longest_wait);
    $display("axi_reset_cuts: that wait followed the reset of %s", cuts_longest_case);
  endtask

  // IDLE CLOCK GATES
  // Once the traffic has drained and no AXI access, clear or commit is under way, no gate's enable
  // has a term that is high: no arrival, answer or credit return, no ready flow and so no round
  // boundary or eligible flow, no hold, no weight load or swap, and no table or register access.
  // With scan_en low, no gated clock may then rise. The count comes from probes bound into the
  // kit's gate cell, which the project's bench builds in with FSCHED_GATE_PROBE. The sign-off
  // bench is built without them, because it may not look inside the design.
  localparam int IDLE_SETTLE_CYCLES = 8;
  localparam int IDLE_WINDOW_CYCLES = 32;
  localparam int PLANNED_GATES = 2 * NUM_PORTS * NUM_FLOWS + 2 * USED_WORDS;   // flow, queue and weight banks

  task automatic check_idle_gates();
`ifdef FSCHED_GATE_PROBE
    settle(4000, "idle clock gates");
    wait_cycles(IDLE_SETTLE_CYCLES);
    gate_edges = 0;
    gate_watch = 1'b1;
    wait_cycles(IDLE_WINDOW_CYCLES);
    gate_watch = 1'b0;
    $display("idle clock gates: %0d gates probed, %0d gated clock edges in %0d idle cycles", gate_probes,
             gate_edges, IDLE_WINDOW_CYCLES);
    if (gate_probes < PLANNED_GATES)
      fail($sformatf("idle clock gates: %0d gates probed, fewer than the %0d of the planned banks", gate_probes,
                     PLANNED_GATES));
    if (gate_edges != 0)
      fail($sformatf("idle clock gates: %0d gated clock edges in %0d idle cycles", gate_edges, IDLE_WINDOW_CYCLES));
`else
    $display("idle clock gates: not checked, the bench is built without the gate probes");
`endif
  endtask

  // RUN
  initial begin
    int total;
    errors = 0;
    cycle = 0;
    measure = 1'b0;
    x_check = 1'b0;
    table_words = '0;
    core_low_cycles = 0;
    core_high_cycles = 0;
    core_ready_seen = 1'b0;
    axi_low_cycles = 0;
    for (int p = 0; p < port_count; p++) begin
      watch_flow[p] = -1;
      watch_queue[p] = -1;
      watch_request[p] = -1;
      watch_grant[p] = -1;
      watch_dequeue[p] = -1;
    end
    if (!$value$plusargs("test=%s", test))
      test = "sustained";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    watchdog_cycles = 40000;
    rst_n = 1'b0;
    rst_axi_n = 1'b0;
    set_defaults();

    // first reset of both domains
    wait_cycles(CORE_RESET_CYCLES + 4);
    x_check <= 1'b1;
    @(posedge clk_axi);
    rst_n <= 1'b1;
    rst_axi_n <= 1'b1;
    wait_cycles(12);
    wait_axi_edge();
    wait_core_ready("first reset");

    case (test)
      "sustained":    run_sustained();
      "virus":        run_virus();
      "latency":      run_latency();
      "permutation":  run_permutation();
      "fairness":     run_fairness();
      "backpressure": run_backpressure();
      "axi":          run_axi();
      "reset_core":   run_reset_core();
      "reset_axi":    run_reset_axi();
      "reset_both":   run_reset_both();
      "errors":       run_errors();
      "error_sweep":  run_error_sweep();
      "axi_reset_cuts": run_axi_reset_cuts();
      default:        fail($sformatf("no test named %s", test));
    endcase
    check_idle_gates();

    wait_cycles(4);
    total = errors + tm_errors + xb_errors + axi_errors + model_errors;
    $display("bench %s: %0d cycles, errors bench %0d traffic managers %0d crossbar %0d axi %0d model %0d (%0d mismatches)",
             test, cycle, errors, tm_errors, xb_errors, axi_errors, model_errors, u_ref.mismatches);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", total);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #1;
    while (cycle < watchdog_cycles)
      @(posedge clk);
    $display("ERROR bench: watchdog after %0d cycles in test %s", cycle, test);
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
