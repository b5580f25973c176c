// Cycle model of the 32 schedulers, fed from the transfers seen at the ports.
module fsched_ref_model
  import fsched_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           compare,        // hold the grants and dequeues to the model
  input  logic [NUM_PORTS-1:0]           in_sync,
  input  logic [NUM_PORTS-1:0]           out_sync,
  input  logic                           rules_broken,   // a partner's fixes may take a deficit past its bounds
  input  logic                           load_weights,
  input  logic [TABLE_WORDS*WORD_W-1:0]  table_words,

  input  logic [NUM_PORTS-1:0]           tm_req_valid,
  input  logic [NUM_PORTS-1:0]           tm_req_ready,
  input  logic [NUM_PORTS-1:0]           tm_req_arr,
  input  logic [NUM_PORTS*FLOW_W-1:0]    tm_req_arr_flow,
  input  logic [NUM_PORTS*COUNT_W-1:0]   tm_req_arr_count,
  input  logic [NUM_PORTS*LEN_W-1:0]     tm_req_arr_len,
  input  logic [NUM_PORTS-1:0]           tm_req_ans,
  input  logic [NUM_PORTS*FLOW_W-1:0]    tm_req_ans_flow,
  input  logic [NUM_PORTS*FIX_W-1:0]     tm_req_ans_fix,
  input  logic [NUM_PORTS*LEN_W-1:0]     tm_req_ans_len,
  input  logic [NUM_PORTS-1:0]           tm_gnt_valid,
  input  logic [NUM_PORTS-1:0]           tm_gnt_ready,
  input  logic [NUM_PORTS*FLOW_W-1:0]    tm_gnt_flow,
  input  logic [NUM_PORTS*LEN_W-1:0]     tm_gnt_len,
  input  logic [NUM_PORTS-1:0]           xb_st_valid,
  input  logic [NUM_PORTS-1:0]           xb_st_ready,
  input  logic [NUM_PORTS-1:0]           xb_st_arr,
  input  logic [NUM_PORTS*FLOW_W-1:0]    xb_st_arr_queue,
  input  logic [NUM_PORTS*COUNT_W-1:0]   xb_st_arr_count,
  input  logic [NUM_PORTS*LEN_W-1:0]     xb_st_arr_len,
  input  logic [NUM_PORTS-1:0]           xb_st_ans,
  input  logic [NUM_PORTS*FLOW_W-1:0]    xb_st_ans_queue,
  input  logic [NUM_PORTS*FIX_W-1:0]     xb_st_ans_fix,
  input  logic [NUM_PORTS*LEN_W-1:0]     xb_st_ans_len,
  input  logic [NUM_PORTS-1:0]           xb_deq_valid,
  input  logic [NUM_PORTS-1:0]           xb_deq_ready,
  input  logic [NUM_PORTS*FLOW_W-1:0]    xb_deq_queue,
  input  logic [NUM_PORTS*LEN_W-1:0]     xb_deq_len,

  output int                             errors
);

  // Scheduler s < 16 is input scheduler s, and s >= 16 output scheduler s - 16.
  localparam int SCHEDULERS = 2 * NUM_PORTS;
  localparam int RING       = 4;
  localparam int TO_STATE   = 2;   // a port transfer in cycle n reaches the flow state at the end of n + 2
  localparam int TO_PORT    = 2;   // a pick in cycle n is at the port in cycle n + 2
  localparam int MIN_DEFICIT = -(MAX_LEN - 1);
  localparam int MAX_DEFICIT = 1024 + CREDITS * (MAX_LEN - 1);

  // FLOW STATE
  int deficit    [SCHEDULERS][NUM_FLOWS];
  int weight     [SCHEDULERS][NUM_FLOWS];
  int head       [SCHEDULERS][NUM_FLOWS];
  int count      [SCHEDULERS][NUM_FLOWS];   // backlog, or occupancy
  int credit     [SCHEDULERS][NUM_FLOWS];
  int unanswered [SCHEDULERS][NUM_FLOWS];
  int last       [SCHEDULERS];

  int boundaries [SCHEDULERS];   // round boundaries formed since time 0

  // Boundaries at which a flow won only through its preference, so that a lost preference
  // would have changed the grant.
  int preference_decided [SCHEDULERS][NUM_FLOWS];

  // Boundary picks that wrapped past the last flow to flow f while flow f + 1 was preferred too,
  // so that the search had to stop at f.
  int wrapped_before_next [SCHEDULERS][NUM_FLOWS];

  // Boundaries that found the flow ready with its refilled deficit still at or below zero, so that it
  // had to stay out of the pick.
  int low_at_boundary [SCHEDULERS][NUM_FLOWS];

  // Answers that took a flow's unanswered count down from above eight in a cycle without a grant
  // of the flow, or from eight when a grant then came before the flow's next answer.
  logic answered_at_eight [SCHEDULERS][NUM_FLOWS];
  int   answered_from_eight [SCHEDULERS][NUM_FLOWS];

  // TRANSFERS ON THEIR WAY TO THE FLOW STATE
  logic ev_arr       [RING][SCHEDULERS];
  int   ev_arr_flow  [RING][SCHEDULERS];
  int   ev_arr_count [RING][SCHEDULERS];
  int   ev_arr_len   [RING][SCHEDULERS];
  logic ev_ans       [RING][SCHEDULERS];
  int   ev_ans_flow  [RING][SCHEDULERS];
  int   ev_ans_fix   [RING][SCHEDULERS];
  int   ev_ans_len   [RING][SCHEDULERS];
  logic ev_credit    [RING][NUM_PORTS][NUM_FLOWS];
  logic ev_any_credit [RING][NUM_PORTS];

  // A scheduler with no packet and no deficit out of its range, which no transfer reaches in
  // a cycle, keeps its state and picks nothing, so the model passes it by.
  logic busy [SCHEDULERS];

  // PICKS ON THEIR WAY TO THE PORTS
  logic pred_valid [RING][SCHEDULERS];
  int   pred_flow  [RING][SCHEDULERS];
  int   pred_len   [RING][SCHEDULERS];

  int cycle;
  int mismatches;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR model cycle %0d: %s", cycle, text);
  endtask

  function automatic int quantum(int weight_value);
    return (weight_value + 1) * 64;
  endfunction

  task automatic clear_state();
    for (int s = 0; s < SCHEDULERS; s++) begin
      for (int f = 0; f < NUM_FLOWS; f++) begin
        deficit[s][f]    = 0;
        weight[s][f]     = 0;
        head[s][f]       = 0;
        count[s][f]      = 0;
        credit[s][f]     = CREDITS;
        unanswered[s][f] = 0;
        answered_at_eight[s][f] = 1'b0;
      end
      last[s] = NUM_FLOWS - 1;
      busy[s] = 1'b0;
      for (int r = 0; r < RING; r++) begin
        ev_arr[r][s] = 1'b0;
        ev_ans[r][s] = 1'b0;
        pred_valid[r][s] = 1'b0;
      end
    end
    for (int r = 0; r < RING; r++)
      for (int p = 0; p < NUM_PORTS; p++) begin
        ev_any_credit[r][p] = 1'b0;
        for (int f = 0; f < NUM_FLOWS; f++)
          ev_credit[r][p][f] = 1'b0;
      end
  endtask

  // Loops run to these variables rather than to constants, to keep the simulator from unrolling them.
  int scheduler_count = SCHEDULERS;
  int flow_count = NUM_FLOWS;
  int port_count = NUM_PORTS;

  always @(posedge clk) begin
    int slot;
    int apply;
    int ahead;
    int flow;
    int fix;
    int charge;
    int granted;
    int next_deficit;
    int base;
    int word;
    logic any_ready;
    logic any_eligible;
    logic any_preferred;
    logic boundary;
    logic other_preferred;
    int rival;
    logic ready [NUM_FLOWS];
    logic eligible [NUM_FLOWS];
    logic preferred [NUM_FLOWS];
    int level [NUM_FLOWS];
    logic dut_valid;
    int dut_flow;
    int dut_len;
    logic answer_taken;
    logic arrival_taken;

    if (load_weights) begin
      for (int s = 0; s < scheduler_count; s++) begin
        for (int f = 0; f < flow_count; f++) begin
          base = (s < NUM_PORTS) ? NUM_CLASSES * s : NUM_PORTS * NUM_CLASSES + NUM_CLASSES * (s - NUM_PORTS);
          word = base + f / 16;
          weight[s][f] = int'(table_words[word * WORD_W + (f % 16) * WEIGHT_W +: WEIGHT_W]);
        end
      end
    end

    if (!rst_n) begin
      clear_state();
    end else begin
      slot = cycle % RING;
      apply = (cycle + RING - TO_STATE) % RING;
      ahead = (cycle + TO_PORT) % RING;

      // RECORD TRANSFERS
      for (int p = 0; p < port_count; p++) begin
        ev_arr[slot][p]       = tm_req_valid[p] && tm_req_ready[p] && tm_req_arr[p];
        ev_arr_flow[slot][p]  = int'(tm_req_arr_flow[p*FLOW_W +: FLOW_W]);
        ev_arr_count[slot][p] = int'(tm_req_arr_count[p*COUNT_W +: COUNT_W]);
        ev_arr_len[slot][p]   = int'(tm_req_arr_len[p*LEN_W +: LEN_W]);
        ev_ans[slot][p]       = tm_req_valid[p] && tm_req_ready[p] && tm_req_ans[p];
        ev_ans_flow[slot][p]  = int'(tm_req_ans_flow[p*FLOW_W +: FLOW_W]);
        ev_ans_fix[slot][p]   = int'($signed(tm_req_ans_fix[p*FIX_W +: FIX_W]));
        ev_ans_len[slot][p]   = int'(tm_req_ans_len[p*LEN_W +: LEN_W]);
        ev_arr[slot][NUM_PORTS + p]       = xb_st_valid[p] && xb_st_ready[p] && xb_st_arr[p];
        ev_arr_flow[slot][NUM_PORTS + p]  = int'(xb_st_arr_queue[p*FLOW_W +: FLOW_W]);
        ev_arr_count[slot][NUM_PORTS + p] = int'(xb_st_arr_count[p*COUNT_W +: COUNT_W]);
        ev_arr_len[slot][NUM_PORTS + p]   = int'(xb_st_arr_len[p*LEN_W +: LEN_W]);
        ev_ans[slot][NUM_PORTS + p]       = xb_st_valid[p] && xb_st_ready[p] && xb_st_ans[p];
        ev_ans_flow[slot][NUM_PORTS + p]  = int'(xb_st_ans_queue[p*FLOW_W +: FLOW_W]);
        ev_ans_fix[slot][NUM_PORTS + p]   = int'($signed(xb_st_ans_fix[p*FIX_W +: FIX_W]));
        ev_ans_len[slot][NUM_PORTS + p]   = int'(xb_st_ans_len[p*LEN_W +: LEN_W]);
        for (int f = 0; f < flow_count; f++)
          ev_credit[slot][p][f] = 1'b0;
        ev_any_credit[slot][p] = 1'b0;
      end
      for (int o = 0; o < port_count; o++) begin
        if (xb_deq_valid[o] && xb_deq_ready[o]) begin
          flow = int'(xb_deq_queue[o*FLOW_W +: FLOW_W]);
          if (flow < NUM_FLOWS) begin
            ev_credit[slot][flow / NUM_CLASSES][o * NUM_CLASSES + flow % NUM_CLASSES] = 1'b1;
            ev_any_credit[slot][flow / NUM_CLASSES] = 1'b1;
          end
        end
      end

      // COMPARE THE PORTS
      for (int s = 0; s < scheduler_count; s++) begin
        if (s < NUM_PORTS) begin
          dut_valid = tm_gnt_valid[s];
          dut_flow  = int'(tm_gnt_flow[s*FLOW_W +: FLOW_W]);
          dut_len   = int'(tm_gnt_len[s*LEN_W +: LEN_W]);
        end else begin
          dut_valid = xb_deq_valid[s - NUM_PORTS];
          dut_flow  = int'(xb_deq_queue[(s - NUM_PORTS)*FLOW_W +: FLOW_W]);
          dut_len   = int'(xb_deq_len[(s - NUM_PORTS)*LEN_W +: LEN_W]);
        end
        if (compare && (s < NUM_PORTS ? in_sync[s] : out_sync[s - NUM_PORTS])) begin
          if (dut_valid !== pred_valid[slot][s] ||
              (dut_valid && (dut_flow != pred_flow[slot][s] || dut_len != pred_len[slot][s]))) begin
            mismatches++;
            fail($sformatf("%s scheduler %0d: port shows valid %0b flow %0d len %0d, model expects valid %0b flow %0d len %0d",
                           s < NUM_PORTS ? "input" : "output", s % NUM_PORTS, dut_valid, dut_flow, dut_len,
                           pred_valid[slot][s], pred_flow[slot][s], pred_len[slot][s]));
          end
        end
      end

      // PICK AND UPDATE
      for (int s = 0; s < scheduler_count; s++) begin
        if (!busy[s] && !ev_arr[apply][s] && !ev_ans[apply][s] && !(s < NUM_PORTS && ev_any_credit[apply][s])) begin
          pred_valid[ahead][s] = 1'b0;
          pred_flow[ahead][s] = -1;
          pred_len[ahead][s] = 0;
          continue;
        end
        busy[s] = 1'b0;
        any_ready = 1'b0;
        any_eligible = 1'b0;
        for (int f = 0; f < flow_count; f++) begin
          ready[f] = count[s][f] > 0 && (s >= NUM_PORTS || credit[s][f] > 0);
          eligible[f] = ready[f] && deficit[s][f] > 0;
          any_ready |= ready[f];
          any_eligible |= eligible[f];
          level[f] = deficit[s][f];
        end

        // round boundary
        boundary = !any_eligible && any_ready;
        if (boundary) begin
          boundaries[s] += 1;
          for (int f = 0; f < flow_count; f++) begin
            level[f] = deficit[s][f] + quantum(weight[s][f]);
            if (level[f] > quantum(weight[s][f]))
              level[f] = quantum(weight[s][f]);
          end
        end

        any_eligible = 1'b0;
        any_preferred = 1'b0;
        for (int f = 0; f < flow_count; f++) begin
          if (boundary && ready[f] && level[f] <= 0)
            low_at_boundary[s][f] += 1;
          eligible[f] = ready[f] && level[f] > 0;
          preferred[f] = eligible[f] && level[f] > 64;
          any_eligible |= eligible[f];
          any_preferred |= preferred[f];
        end

        // round robin from the flow after the last grant
        granted = -1;
        for (int k = 1; k <= flow_count && granted < 0; k++) begin
          flow = (last[s] + k) % NUM_FLOWS;
          if (any_preferred ? preferred[flow] : eligible[flow])
            granted = flow;
        end
        if (boundary && granted >= 0 && preferred[granted]) begin
          other_preferred = 1'b0;
          for (int f = 0; f < flow_count; f++)
            other_preferred |= preferred[f] && f != granted;
          rival = -1;
          for (int k = 1; k <= flow_count && rival < 0; k++) begin
            flow = (last[s] + k) % NUM_FLOWS;
            if (other_preferred ? preferred[flow] && flow != granted : eligible[flow])
              rival = flow;
          end
          if (rival >= 0 && rival != granted)
            preference_decided[s][granted] += 1;
        end
        if (boundary && any_preferred && granted >= 0 && granted <= last[s] && granted + 1 < NUM_FLOWS &&
            preferred[granted + 1])
          wrapped_before_next[s][granted] += 1;
        charge = 0;
        if (granted >= 0) begin
          charge = (unanswered[s][granted] == 0 && head[s][granted] >= 1 && head[s][granted] <= MAX_LEN) ?
                   head[s][granted] : MAX_LEN;
          last[s] = granted;
        end
        pred_valid[ahead][s] = granted >= 0;
        pred_flow[ahead][s] = granted;
        pred_len[ahead][s] = charge;

        // updates that reach the flows in this cycle
        arrival_taken = ev_arr[apply][s] && ev_arr_flow[apply][s] < NUM_FLOWS;
        answer_taken = ev_ans[apply][s] && ev_ans_flow[apply][s] < NUM_FLOWS &&
                       unanswered[s][ev_ans_flow[apply][s]] > 0;
        for (int f = 0; f < flow_count; f++) begin
          next_deficit = level[f];
          if (f == granted)
            next_deficit -= charge;
          if (answer_taken && f == ev_ans_flow[apply][s])
            next_deficit -= ev_ans_fix[apply][s];
          if (!rules_broken && (next_deficit < MIN_DEFICIT || next_deficit > MAX_DEFICIT))
            fail($sformatf("%s scheduler %0d flow %0d: deficit %0d out of its range",
                           s < NUM_PORTS ? "input" : "output", s % NUM_PORTS, f, next_deficit));
          if (next_deficit < -2048)
            next_deficit = -2048;
          if (next_deficit > 2047)
            next_deficit = 2047;
          deficit[s][f] = next_deficit;
          if (next_deficit < MIN_DEFICIT || next_deficit > MAX_DEFICIT)
            busy[s] = 1'b1;

          if (arrival_taken && f == ev_arr_flow[apply][s])
            count[s][f] += ev_arr_count[apply][s];
          if (f == granted)
            count[s][f] -= 1;
          if (count[s][f] > (s < NUM_PORTS ? 15 : CREDITS))
            count[s][f] = (s < NUM_PORTS ? 15 : CREDITS);
          if (count[s][f] > 0)
            busy[s] = 1'b1;

          if (s < NUM_PORTS) begin
            if (f == granted)
              credit[s][f] -= 1;
            if (ev_credit[apply][s][f])
              credit[s][f] += 1;
            if (credit[s][f] > CREDITS)
              credit[s][f] = CREDITS;
          end

          if (answer_taken && f == ev_ans_flow[apply][s]) begin
            if (f != granted && unanswered[s][f] > CREDITS)
              answered_from_eight[s][f] += 1;
            answered_at_eight[s][f] = f != granted && unanswered[s][f] == CREDITS;
          end else if (f == granted && answered_at_eight[s][f]) begin
            answered_from_eight[s][f] += 1;
            answered_at_eight[s][f] = 1'b0;
          end

          if (f == granted)
            unanswered[s][f] += 1;
          if (answer_taken && f == ev_ans_flow[apply][s])
            unanswered[s][f] -= 1;
          if (unanswered[s][f] > 15)
            unanswered[s][f] = 15;

          if (answer_taken && f == ev_ans_flow[apply][s])
            head[s][f] = ev_ans_len[apply][s];
          else if (arrival_taken && f == ev_arr_flow[apply][s])
            head[s][f] = ev_arr_len[apply][s];
        end
      end
    end

    cycle = cycle + 1;
  end

  initial begin
    errors = 0;
    mismatches = 0;
    cycle = 0;
    for (int s = 0; s < SCHEDULERS; s++) begin
      boundaries[s] = 0;
      for (int f = 0; f < NUM_FLOWS; f++) begin
        preference_decided[s][f] = 0;
        wrapped_before_next[s][f] = 0;
        low_at_boundary[s][f] = 0;
        answered_from_eight[s][f] = 0;
      end
    end
    clear_state();
  end

endmodule
