// Four-state run of the top through each reset, checking the control outputs and every clock-gate enable.
`timescale 1ns/1ps

// CLOCK-GATE READINGS
package fsched_xcheck_pkg;
  logic reset_window   = 1'b0;   // both domains held in reset long enough to reach every gate
  int   reset_windows  = 0;
  logic running        = 1'b0;   // both resets have acted
  int   gates_read     = 0;      // gates read in the current reset window
  int   enables_low    = 0;      // readings in reset with the enable not a known 1
  int   tests_high     = 0;      // readings with the test enable not a known 0
  int   unknown_enables = 0;     // readings after reset with an unknown enable
endpackage

// Reads one gate's pins at each falling edge of its own clock, while its latch is open.
module fsched_xcheck_gate_probe
  import fsched_xcheck_pkg::*;
(
  input logic CLK,
  input logic ENA,
  input logic SE
);

  int window_read = 0;

  always @(negedge CLK) begin
    if (reset_window) begin
      if (window_read != reset_windows) begin
        window_read = reset_windows;
        gates_read++;
      end
      if (ENA !== 1'b1) begin
        enables_low++;
        if (enables_low <= 10)
          $display("XCHECK enable %b in reset at %t, %m", ENA, $realtime);
      end
    end
    if (reset_window || running) begin
      if (SE !== 1'b0) begin
        tests_high++;
        if (tests_high <= 10)
          $display("XCHECK test enable %b at %t, %m", SE, $realtime);
      end
    end
    if (running && $isunknown(ENA)) begin
      unknown_enables++;
      if (unknown_enables <= 10)
        $display("XCHECK unknown enable at %t, %m", $realtime);
    end
  end

endmodule

bind ICGx2_ASAP7_75t_R fsched_xcheck_gate_probe u_xcheck_probe (.CLK(CLK), .ENA(ENA), .SE(SE));

module fsched_xcheck_tb;
  import fsched_xcheck_pkg::*;
  import fsched_pkg::*;

  localparam int P = NUM_PORTS;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 5;        // ports show reset within 3 cycles, and 2 more are allowed
  localparam int GATE_REACH_CYCLES = 8;    // the core reset reaches the tiles' gates within 6 cycles
  localparam int WINDOW_CYCLES = 4;

  // Every clock gate of the RTL: the bank of each flow or queue, the shadow and active weight
  // words and the round-robin pointer of each scheduler, the arrival and answer parts of the
  // request and status registers and the weight bus register of each tile, and the top's six.
  localparam int SCHEDULER_GATES = 2 * P * (NUM_FLOWS + 2 * NUM_CLASSES + 1);
  localparam int TILE_GATES = NUM_TILES * (2 * 2 * 2 + 1);
  localparam int TOP_GATES = 6;
  localparam int EXPECTED_GATES = SCHEDULER_GATES + TILE_GATES + TOP_GATES;

  // CLOCKS
  // clk_axi toggles on every rising edge of clk, so it rises on every other one, in phase.
  logic clk = 1'b0;
  logic clk_axi = 1'b0;

  initial begin
    forever begin
      #0.625;
      clk = 1'b1;
      clk_axi = !clk_axi;
      #0.625;
      clk = 1'b0;
    end
  end

  // DESIGN
  logic rst_n = 1'b0;
  logic rst_axi_n = 1'b0;

  logic [P-1:0]         tm_req_valid = '0;
  logic [P-1:0]         tm_req_ready;
  logic [P-1:0]         tm_req_arr = '0;
  logic [P*FLOW_W-1:0]  tm_req_arr_flow = '0;
  logic [P*COUNT_W-1:0] tm_req_arr_count = '0;
  logic [P*LEN_W-1:0]   tm_req_arr_len = '0;
  logic [P-1:0]         tm_req_ans = '0;
  logic [P*FLOW_W-1:0]  tm_req_ans_flow = '0;
  logic [P*FIX_W-1:0]   tm_req_ans_fix = '0;
  logic [P*LEN_W-1:0]   tm_req_ans_len = '0;
  logic [P-1:0]         tm_gnt_valid;
  logic [P-1:0]         tm_gnt_ready = '1;
  logic [P*FLOW_W-1:0]  tm_gnt_flow;
  logic [P*LEN_W-1:0]   tm_gnt_len;
  logic [P-1:0]         xb_st_valid = '0;
  logic [P-1:0]         xb_st_ready;
  logic [P-1:0]         xb_st_arr = '0;
  logic [P*FLOW_W-1:0]  xb_st_arr_queue = '0;
  logic [P*COUNT_W-1:0] xb_st_arr_count = '0;
  logic [P*LEN_W-1:0]   xb_st_arr_len = '0;
  logic [P-1:0]         xb_st_ans = '0;
  logic [P*FLOW_W-1:0]  xb_st_ans_queue = '0;
  logic [P*FIX_W-1:0]   xb_st_ans_fix = '0;
  logic [P*LEN_W-1:0]   xb_st_ans_len = '0;
  logic [P-1:0]         xb_deq_valid;
  logic [P-1:0]         xb_deq_ready = '1;
  logic [P*FLOW_W-1:0]  xb_deq_queue;
  logic [P*LEN_W-1:0]   xb_deq_len;

  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_bvalid;
  logic        axi_bready = 1'b1;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [11:0] axi_araddr = '0;
  logic        axi_rvalid;
  logic        axi_rready = 1'b1;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  logic [SCAN_CHAINS-1:0] scan_out;

  fsched dut (
    .tm_req_valid, .tm_req_ready, .tm_req_arr, .tm_req_arr_flow, .tm_req_arr_count, .tm_req_arr_len,
    .tm_req_ans, .tm_req_ans_flow, .tm_req_ans_fix, .tm_req_ans_len,
    .tm_gnt_valid, .tm_gnt_ready, .tm_gnt_flow, .tm_gnt_len,
    .xb_st_valid, .xb_st_ready, .xb_st_arr, .xb_st_arr_queue, .xb_st_arr_count, .xb_st_arr_len,
    .xb_st_ans, .xb_st_ans_queue, .xb_st_ans_fix, .xb_st_ans_len,
    .xb_deq_valid, .xb_deq_ready, .xb_deq_queue, .xb_deq_len,
    .axi_awvalid, .axi_awready, .axi_awaddr, .axi_wvalid, .axi_wready, .axi_wdata, .axi_wstrb,
    .axi_bvalid, .axi_bready, .axi_bresp, .axi_arvalid, .axi_arready, .axi_araddr,
    .axi_rvalid, .axi_rready, .axi_rdata, .axi_rresp,
    .clk, .clk_axi,
    .scan_clk(1'b0),
    .rst_n, .rst_axi_n,
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out
  );

  // TRAFFIC
  // Known but unchecked traffic on every link. It may break the link rules, which the block must
  // survive with every output known.
  always @(posedge clk) begin
    for (int port = 0; port < P; port++) begin
      if (!tm_req_valid[port] || tm_req_ready[port]) begin
        tm_req_valid[port] <= $urandom_range(3) != 0;
        tm_req_arr[port] <= $urandom_range(1);
        tm_req_arr_flow[port*FLOW_W +: FLOW_W] <= FLOW_W'($urandom_range(NUM_FLOWS - 1));
        tm_req_arr_count[port*COUNT_W +: COUNT_W] <= COUNT_W'($urandom_range(2, 1));
        tm_req_arr_len[port*LEN_W +: LEN_W] <= LEN_W'($urandom_range(MAX_LEN, 1));
        tm_req_ans[port] <= $urandom_range(3) == 0;
        tm_req_ans_flow[port*FLOW_W +: FLOW_W] <= FLOW_W'($urandom_range(NUM_FLOWS - 1));
        tm_req_ans_fix[port*FIX_W +: FIX_W] <= FIX_W'($urandom_range(4) - 2);
        tm_req_ans_len[port*LEN_W +: LEN_W] <= LEN_W'($urandom_range(MAX_LEN, 1));
      end
      if (!xb_st_valid[port] || xb_st_ready[port]) begin
        xb_st_valid[port] <= $urandom_range(3) != 0;
        xb_st_arr[port] <= $urandom_range(1);
        xb_st_arr_queue[port*FLOW_W +: FLOW_W] <= FLOW_W'($urandom_range(NUM_FLOWS - 1));
        xb_st_arr_count[port*COUNT_W +: COUNT_W] <= COUNT_W'($urandom_range(2, 1));
        xb_st_arr_len[port*LEN_W +: LEN_W] <= LEN_W'($urandom_range(MAX_LEN, 1));
        xb_st_ans[port] <= $urandom_range(3) == 0;
        xb_st_ans_queue[port*FLOW_W +: FLOW_W] <= FLOW_W'($urandom_range(NUM_FLOWS - 1));
        xb_st_ans_fix[port*FIX_W +: FIX_W] <= FIX_W'($urandom_range(4) - 2);
        xb_st_ans_len[port*LEN_W +: LEN_W] <= LEN_W'($urandom_range(MAX_LEN, 1));
      end
      tm_gnt_ready[port] <= $urandom_range(7) != 0;
      xb_deq_ready[port] <= $urandom_range(7) != 0;
    end
  end

  // AXI ACCESSES
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    axi_awaddr <= address;
    axi_wdata <= data;
    axi_wstrb <= 4'hF;
    axi_awvalid <= 1'b1;
    axi_wvalid <= 1'b1;
    do @(posedge clk_axi); while (!(axi_awready && axi_wready) && rst_axi_n);
    axi_awvalid <= 1'b0;
    axi_wvalid <= 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address);
    axi_araddr <= address;
    axi_arvalid <= 1'b1;
    do @(posedge clk_axi); while (!axi_arready && rst_axi_n);
    axi_arvalid <= 1'b0;
  endtask

  initial begin
    forever begin
      @(posedge clk_axi);
      if (rst_axi_n) begin
        case ($urandom_range(3))
          0: axi_read(12'h404);
          1: axi_write(12'h400, 32'h1);
          2: axi_write(12'(8 * $urandom_range(63)), $urandom);
          default: axi_read(12'(8 * $urandom_range(63)));
        endcase
        repeat ($urandom_range(6)) @(posedge clk_axi);
      end
    end
  end

  // UNKNOWN OUTPUTS
  // Checking starts a few cycles after each domain's reset is first sampled, and then runs to the end,
  // through the later resets.
  int core_armed = -1;
  int axi_armed = -1;
  int unknown_outputs = 0;
  int grants = 0;
  int dequeues = 0;
  int responses = 0;
  string phase = "power-up";
  int gate_count_short = 0;

  always @(posedge clk) begin
    grants += $countones(tm_gnt_valid & tm_gnt_ready);
    dequeues += $countones(xb_deq_valid & xb_deq_ready);
  end

  always @(posedge clk_axi)
    responses += (axi_bvalid === 1'b1) + (axi_rvalid === 1'b1);

  always @(posedge clk) begin
    if (!rst_n && core_armed < 0)
      core_armed = SETTLE_CYCLES;
    else if (core_armed > 0)
      core_armed--;
    if (core_armed == 0) begin
      check_known("tm_req_ready", $isunknown(tm_req_ready));
      check_known("tm_gnt_valid", $isunknown(tm_gnt_valid));
      check_known("xb_st_ready", $isunknown(xb_st_ready));
      check_known("xb_deq_valid", $isunknown(xb_deq_valid));
      for (int port = 0; port < P; port++) begin
        if (tm_gnt_valid[port] === 1'b1)
          check_known("tm_gnt_flow/len", $isunknown({tm_gnt_flow[port*FLOW_W +: FLOW_W], tm_gnt_len[port*LEN_W +: LEN_W]}));
        if (xb_deq_valid[port] === 1'b1)
          check_known("xb_deq_queue/len", $isunknown({xb_deq_queue[port*FLOW_W +: FLOW_W], xb_deq_len[port*LEN_W +: LEN_W]}));
      end
    end
  end

  always @(posedge clk_axi) begin
    if (!rst_axi_n && axi_armed < 0)
      axi_armed = SETTLE_CYCLES;
    else if (axi_armed > 0)
      axi_armed--;
    if (axi_armed == 0) begin
      check_known("axi_awready", $isunknown(axi_awready));
      check_known("axi_wready", $isunknown(axi_wready));
      check_known("axi_bvalid", $isunknown(axi_bvalid));
      check_known("axi_arready", $isunknown(axi_arready));
      check_known("axi_rvalid", $isunknown(axi_rvalid));
      if (axi_bvalid === 1'b1)
        check_known("axi_bresp", $isunknown(axi_bresp));
      if (axi_rvalid === 1'b1)
        check_known("axi_rresp/rdata", $isunknown({axi_rresp, axi_rdata}));
    end
  end

  function automatic void check_known(string name, logic unknown);
    if (unknown) begin
      unknown_outputs++;
      if (unknown_outputs <= 20)
        $display("XCHECK unknown %s at %t, %s", name, $realtime, phase);
    end
  endfunction

  // CLOCK GATES IN RESET
  // An enable that lacks its domain's reset is unknown at power-up only until the reset reaches
  // the gate. The simulator then clocks the gate on the unknown enable, which resets its bank,
  // so the enable turns known and the outputs stay clean. The gates are therefore read while
  // both resets are held, where every enable must be a known 1.
  task automatic read_gates_in_reset(input string what);
    reset_windows++;
    gates_read = 0;
    reset_window = 1'b1;
    repeat (WINDOW_CYCLES) @(posedge clk);
    reset_window = 1'b0;
    $display("XCHECK gates in reset (%s): %0d of %0d read", what, gates_read, EXPECTED_GATES);
    if (gates_read == 0 || gates_read < EXPECTED_GATES)
      gate_count_short++;
  endtask

  // RESET SEQUENCE
  task automatic core_reset();
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
  endtask

  task automatic axi_reset();
    @(posedge clk_axi);
    rst_axi_n <= 1'b0;
    repeat (AXI_RESET_CYCLES) @(posedge clk_axi);
    rst_axi_n <= 1'b1;
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($urandom(1));
    phase = "both resets from power-up";
    repeat (GATE_REACH_CYCLES) @(posedge clk);
    read_gates_in_reset("power-up");
    repeat (CORE_RESET_CYCLES + 2 - GATE_REACH_CYCLES - WINDOW_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    rst_axi_n <= 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);
    running = 1'b1;
    repeat (600 - SETTLE_CYCLES) @(posedge clk);

    phase = "core reset alone";
    core_reset();
    repeat (400) @(posedge clk);

    phase = "AXI reset alone";
    axi_reset();
    repeat (400) @(posedge clk);

    phase = "both resets";
    fork
      core_reset();
      axi_reset();
      begin
        repeat (GATE_REACH_CYCLES + 1) @(posedge clk);
        read_gates_in_reset("both resets");
      end
    join
    repeat (400) @(posedge clk);

    $display("XCHECK traffic: %0d grants, %0d dequeues, %0d AXI responses", grants, dequeues, responses);
    if (core_armed != 0 || axi_armed != 0)
      $fatal(1, "XCHECK FAIL: a reset never took effect");
    if (unknown_outputs != 0)
      $fatal(1, "XCHECK FAIL: %0d unknown output samples", unknown_outputs);
    $display("XCHECK gates: %0d enables not high in reset, %0d test enables not low, %0d unknown enables after reset",
             enables_low, tests_high, unknown_enables);
    if (reset_windows != 2 || gate_count_short != 0)
      $fatal(1, "XCHECK FAIL: fewer clock gates read in reset than the %0d of the RTL", EXPECTED_GATES);
    if (enables_low != 0 || tests_high != 0 || unknown_enables != 0)
      $fatal(1, "XCHECK FAIL: clock-gate enables not as required");
    $display("XCHECK PASS: no unknown control output after reset, every clock-gate enable high in reset and known after it");
    $finish;
  end

endmodule
