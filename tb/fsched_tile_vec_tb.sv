// Vector bench that drives one tile from a reference-model file and checks its outputs every cycle.

module fsched_tile_vec_tb;
  import fsched_pkg::*;

  // VECTOR FILE
  localparam int FIELDS     = 37;
  localparam int MAX_CYCLES = 8192;
  localparam int MAX_SHOWN  = 20;

  localparam int F_CORE_RESET    = 0;
  localparam int F_TILE_ID       = 1;
  localparam int F_REQ_VALID     = 2;
  localparam int F_REQ_ARR       = 3;
  localparam int F_REQ_ARR_FLOW  = 4;
  localparam int F_REQ_ARR_COUNT = 5;
  localparam int F_REQ_ARR_LEN   = 6;
  localparam int F_REQ_ANS       = 7;
  localparam int F_REQ_ANS_FLOW  = 8;
  localparam int F_REQ_ANS_FIX   = 9;
  localparam int F_REQ_ANS_LEN   = 10;
  localparam int F_GNT_HOLD      = 11;
  localparam int F_ST_VALID      = 12;
  localparam int F_ST_ARR        = 13;
  localparam int F_ST_ARR_QUEUE  = 14;
  localparam int F_ST_ARR_COUNT  = 15;
  localparam int F_ST_ARR_LEN    = 16;
  localparam int F_ST_ANS        = 17;
  localparam int F_ST_ANS_QUEUE  = 18;
  localparam int F_ST_ANS_FIX    = 19;
  localparam int F_ST_ANS_LEN    = 20;
  localparam int F_DEQ_HOLD      = 21;
  localparam int F_CREDIT_VALID  = 22;
  localparam int F_CREDIT_INPUT  = 23;
  localparam int F_CREDIT_CLASS  = 24;
  localparam int F_WEIGHT_VALID  = 25;
  localparam int F_WEIGHT_INDEX  = 26;
  localparam int F_WEIGHT_DATA   = 27;
  localparam int F_WEIGHT_SWAP   = 28;
  localparam int F_CHECK         = 29;
  localparam int F_GNT_VALID     = 30;
  localparam int F_GNT_FLOW      = 31;
  localparam int F_GNT_LEN       = 32;
  localparam int F_DEQ_VALID     = 33;
  localparam int F_DEQ_QUEUE     = 34;
  localparam int F_DEQ_LEN       = 35;
  localparam int F_LINK_ERROR    = 36;

  logic [63:0] vectors [0:FIELDS*MAX_CYCLES+1];

  // TILE
  logic                              clk = 1'b0;
  logic                              core_reset;
  logic [2:0]                        tile_id;
  logic                              scan_en;
  logic [TILE_CHAINS-1:0]            scan_in;
  logic [TILE_CHAINS-1:0]            scan_out;
  logic [1:0]                        req_valid;
  logic [1:0]                        req_arr;
  logic [2*FLOW_W-1:0]               req_arr_flow;
  logic [2*COUNT_W-1:0]              req_arr_count;
  logic [2*LEN_W-1:0]                req_arr_len;
  logic [1:0]                        req_ans;
  logic [2*FLOW_W-1:0]               req_ans_flow;
  logic [2*FIX_W-1:0]                req_ans_fix;
  logic [2*LEN_W-1:0]                req_ans_len;
  logic [1:0]                        gnt_valid;
  logic [2*FLOW_W-1:0]               gnt_flow;
  logic [2*LEN_W-1:0]                gnt_len;
  logic [1:0]                        gnt_hold;
  logic [1:0]                        st_valid;
  logic [1:0]                        st_arr;
  logic [2*FLOW_W-1:0]               st_arr_queue;
  logic [2*COUNT_W-1:0]              st_arr_count;
  logic [2*LEN_W-1:0]                st_arr_len;
  logic [1:0]                        st_ans;
  logic [2*FLOW_W-1:0]               st_ans_queue;
  logic [2*FIX_W-1:0]                st_ans_fix;
  logic [2*LEN_W-1:0]                st_ans_len;
  logic [1:0]                        deq_valid;
  logic [2*FLOW_W-1:0]               deq_queue;
  logic [2*LEN_W-1:0]                deq_len;
  logic [1:0]                        deq_hold;
  logic [NUM_PORTS-1:0]              credit_valid;
  logic [NUM_PORTS*LANE_INPUT_W-1:0] credit_input;
  logic [NUM_PORTS*LANE_CLASS_W-1:0] credit_class;
  logic                              weight_valid;
  logic [INDEX_W-1:0]                weight_index;
  logic [WORD_W-1:0]                 weight_data;
  logic                              weight_swap;
  logic [ERR_W-1:0]                  link_error;

  fsched_tile dut (.*);

  always #0.625 clk = ~clk;

  // STIMULUS AND CHECKS
  string path;
  int    cycles;
  int    cycle;
  int    compared;
  int    mismatches;

  function automatic logic [63:0] field(int at, int index);
    return vectors[2 + at * FIELDS + index];
  endfunction

  task automatic drive(int at);
    logic [63:0] word [FIELDS];
    for (int i = 0; i < FIELDS; i++) word[i] = field(at, i);
    core_reset    = word[F_CORE_RESET][0];
    tile_id       = word[F_TILE_ID][2:0];
    req_valid     = word[F_REQ_VALID][1:0];
    req_arr       = word[F_REQ_ARR][1:0];
    req_arr_flow  = word[F_REQ_ARR_FLOW][2*FLOW_W-1:0];
    req_arr_count = word[F_REQ_ARR_COUNT][2*COUNT_W-1:0];
    req_arr_len   = word[F_REQ_ARR_LEN][2*LEN_W-1:0];
    req_ans       = word[F_REQ_ANS][1:0];
    req_ans_flow  = word[F_REQ_ANS_FLOW][2*FLOW_W-1:0];
    req_ans_fix   = word[F_REQ_ANS_FIX][2*FIX_W-1:0];
    req_ans_len   = word[F_REQ_ANS_LEN][2*LEN_W-1:0];
    gnt_hold      = word[F_GNT_HOLD][1:0];
    st_valid      = word[F_ST_VALID][1:0];
    st_arr        = word[F_ST_ARR][1:0];
    st_arr_queue  = word[F_ST_ARR_QUEUE][2*FLOW_W-1:0];
    st_arr_count  = word[F_ST_ARR_COUNT][2*COUNT_W-1:0];
    st_arr_len    = word[F_ST_ARR_LEN][2*LEN_W-1:0];
    st_ans        = word[F_ST_ANS][1:0];
    st_ans_queue  = word[F_ST_ANS_QUEUE][2*FLOW_W-1:0];
    st_ans_fix    = word[F_ST_ANS_FIX][2*FIX_W-1:0];
    st_ans_len    = word[F_ST_ANS_LEN][2*LEN_W-1:0];
    deq_hold      = word[F_DEQ_HOLD][1:0];
    credit_valid  = word[F_CREDIT_VALID][NUM_PORTS-1:0];
    credit_input  = word[F_CREDIT_INPUT][NUM_PORTS*LANE_INPUT_W-1:0];
    credit_class  = word[F_CREDIT_CLASS][NUM_PORTS*LANE_CLASS_W-1:0];
    weight_valid  = word[F_WEIGHT_VALID][0];
    weight_index  = word[F_WEIGHT_INDEX][INDEX_W-1:0];
    weight_data   = word[F_WEIGHT_DATA][WORD_W-1:0];
    weight_swap   = word[F_WEIGHT_SWAP][0];
  endtask

  task automatic compare(string name, logic [63:0] expected, logic [63:0] got);
    compared++;
    if (expected !== got) begin
      mismatches++;
      if (mismatches <= MAX_SHOWN) begin
        $display("MISMATCH cycle %0d %s expected %0h got %0h", cycle, name, expected, got);
      end
    end
  endtask

  // Flow, queue and length are compared only where the model expects a valid transfer.
  task automatic check(int at);
    logic [63:0] valid;
    logic [63:0] flow;
    logic [63:0] length;
    if (field(at, F_CHECK) == 0) return;

    valid  = field(at, F_GNT_VALID);
    flow   = field(at, F_GNT_FLOW);
    length = field(at, F_GNT_LEN);
    for (int k = 0; k < 2; k++) begin
      compare($sformatf("gnt_valid[%0d]", k), 64'(valid[k]), 64'(gnt_valid[k]));
      if (valid[k]) begin
        compare($sformatf("gnt_flow[%0d]", k), 64'(flow[k*FLOW_W +: FLOW_W]), 64'(gnt_flow[k*FLOW_W +: FLOW_W]));
        compare($sformatf("gnt_len[%0d]", k), 64'(length[k*LEN_W +: LEN_W]), 64'(gnt_len[k*LEN_W +: LEN_W]));
      end
    end

    valid  = field(at, F_DEQ_VALID);
    flow   = field(at, F_DEQ_QUEUE);
    length = field(at, F_DEQ_LEN);
    for (int k = 0; k < 2; k++) begin
      compare($sformatf("deq_valid[%0d]", k), 64'(valid[k]), 64'(deq_valid[k]));
      if (valid[k]) begin
        compare($sformatf("deq_queue[%0d]", k), 64'(flow[k*FLOW_W +: FLOW_W]), 64'(deq_queue[k*FLOW_W +: FLOW_W]));
        compare($sformatf("deq_len[%0d]", k), 64'(length[k*LEN_W +: LEN_W]), 64'(deq_len[k*LEN_W +: LEN_W]));
      end
    end

    compare("link_error", field(at, F_LINK_ERROR), 64'(link_error));
    compare("scan_out", 64'(0), 64'(scan_out));
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "FAIL: no vector file, run with +vectors=FILE");
    end

    // An all-ones word can't be a link_error field, so it marks a short file.
    for (int i = 0; i < FIELDS * MAX_CYCLES + 2; i++) vectors[i] = '1;
    $readmemh(path, vectors);
    cycles = int'(vectors[0]);
    if (cycles < 2 || cycles > MAX_CYCLES) begin
      $fatal(1, "FAIL %s: bad cycle count %0d", path, cycles);
    end
    if (vectors[1] != 64'(NUM_CLASSES)) begin
      $fatal(1, "FAIL %s: vectors for %0d classes, the RTL has %0d", path, vectors[1], NUM_CLASSES);
    end
    if (field(cycles - 1, F_LINK_ERROR) > 64'(2**ERR_W - 1)) begin
      $fatal(1, "FAIL %s: file is shorter than its %0d cycles", path, cycles);
    end

    scan_en = 1'b0;
    scan_in = '0;
    cycle = 0;
    drive(0);
    for (cycle = 1; cycle < cycles; cycle++) begin
      @(posedge clk);
      #0.1;
      check(cycle);
      drive(cycle);
    end

    if (compared == 0) begin
      $fatal(1, "FAIL %s: nothing was compared", path);
    end
    if (mismatches != 0) begin
      $display("FAIL %s: %0d mismatches in %0d comparisons over %0d cycles", path, mismatches, compared, cycles);
      $fatal(1);
    end
    $display("PASS %s: %0d comparisons over %0d cycles", path, compared, cycles);
    $finish;
  end

endmodule
