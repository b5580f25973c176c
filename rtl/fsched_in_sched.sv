// Input scheduler of one ingress port over its 48 flows.
module fsched_in_sched
  import fsched_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    hold,
  input  logic                    arrival_valid,
  input  logic [FLOW_W-1:0]       arrival_flow,
  input  logic [COUNT_W-1:0]      arrival_count,
  input  logic [LEN_W-1:0]        arrival_length,
  input  logic                    answer_valid,
  input  logic [FLOW_W-1:0]       answer_flow,
  input  logic signed [FIX_W-1:0] answer_fix,
  input  logic [LEN_W-1:0]        answer_length,
  input  logic [NUM_FLOWS-1:0]    credit_return,
  input  logic [NUM_CLASSES-1:0]  shadow_load,
  input  logic [WORD_W-1:0]       shadow_word,
  input  logic                    weight_swap,
  output logic                    grant_valid,
  output logic [FLOW_W-1:0]       grant_flow,
  output logic [LEN_W-1:0]        grant_length,
  output logic [ERR_W-1:0]        error
);

  localparam int CREDIT_W = 4;

  localparam logic [COUNT_W:0]    BACKLOG_MAX = (1 << COUNT_W) - 1;
  localparam logic [CREDIT_W-1:0] CREDIT_MAX  = CREDIT_W'(CREDITS);
  localparam logic [FLOW_W:0]     FLOW_LIMIT  = (FLOW_W+1)'(NUM_FLOWS);

  logic [NUM_FLOWS-1:0][WEIGHT_W-1:0] weight;
  logic [NUM_FLOWS-1:0][LEN_W-1:0]    charge;
  logic [NUM_FLOWS-1:0]               ready;
  logic [NUM_FLOWS-1:0]               eligible;
  logic [NUM_FLOWS-1:0]               preferred;
  logic [NUM_FLOWS-1:0]               eligible_boundary;
  logic [NUM_FLOWS-1:0]               preferred_boundary;
  logic [NUM_FLOWS-1:0]               grant;
  logic [NUM_FLOWS-1:0]               backlog_over;
  logic [NUM_FLOWS-1:0]               credit_over;
  logic [NUM_FLOWS-1:0]               answer_dropped;
  logic                               boundary;

  // WEIGHTS
  fsched_weight_bank weights (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .load    (shadow_load),
    .word    (shadow_word),
    .swap    (weight_swap),
    .weight  (weight)
  );

  // FLOWS
  for (genvar flow = 0; flow < NUM_FLOWS; flow++) begin : g_flow
    logic                  flow_clk;
    logic                  arrival;
    logic                  answer;
    logic                  enable;
    logic [COUNT_W-1:0]    backlog;
    logic [COUNT_W:0]      backlog_sum;
    logic [COUNT_W-1:0]    backlog_kept;
    logic [COUNT_W-1:0]    backlog_granted;
    logic [CREDIT_W-1:0]   credit;
    logic [CREDIT_W-1:0]   credit_kept;
    logic [CREDIT_W-1:0]   credit_granted;

    assign arrival = arrival_valid && arrival_flow == FLOW_W'(flow);
    assign answer = answer_valid && answer_flow == FLOW_W'(flow);

    // The gate opens for every flow that could be picked, because the pick itself
    // comes too late for the gate's enable.
    assign enable = reset || arrival || answer || credit_return[flow] || boundary
                    || (!hold && eligible_boundary[flow]);

    fsched_clock_gate gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (flow_clk)
    );

    // BACKLOG
    assign backlog_sum = backlog + (arrival ? {1'b0, arrival_count} : '0);
    assign backlog_kept = backlog_sum > BACKLOG_MAX ? COUNT_W'(BACKLOG_MAX) : backlog_sum[COUNT_W-1:0];
    assign backlog_granted = backlog_sum > BACKLOG_MAX + 1'b1 ? COUNT_W'(BACKLOG_MAX) : COUNT_W'(backlog_sum - 1'b1);
    assign backlog_over[flow] = arrival && backlog_sum > (grant[flow] ? BACKLOG_MAX + 1'b1 : BACKLOG_MAX);

    // CREDIT
    assign credit_kept = credit_return[flow] && credit < CREDIT_MAX ? credit + 1'b1 : credit;
    assign credit_granted = credit_return[flow] ? credit : credit - 1'b1;
    assign credit_over[flow] = credit_return[flow] && !grant[flow] && credit >= CREDIT_MAX;

    assign ready[flow] = backlog != '0 && credit != '0;

    always_ff @(posedge flow_clk) begin
      if (reset) begin
        backlog <= '0;
        credit <= CREDIT_MAX;
      end else begin
        backlog <= grant[flow] ? backlog_granted : backlog_kept;
        credit <= grant[flow] ? credit_granted : credit_kept;
      end
    end

    // DEFICIT
    fsched_deficit account (
      .clk                (flow_clk),
      .reset              (reset),
      .weight             (weight[flow]),
      .ready              (ready[flow]),
      .boundary           (boundary),
      .grant              (grant[flow]),
      .arrival            (arrival),
      .arrival_length     (arrival_length),
      .answer             (answer),
      .answer_fix         (answer_fix),
      .answer_length      (answer_length),
      .eligible           (eligible[flow]),
      .preferred          (preferred[flow]),
      .eligible_boundary  (eligible_boundary[flow]),
      .preferred_boundary (preferred_boundary[flow]),
      .charge             (charge[flow]),
      .answer_dropped     (answer_dropped[flow])
    );
  end

  // PICK
  fsched_pick pick (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .hold               (hold),
    .ready              (ready),
    .eligible           (eligible),
    .preferred          (preferred),
    .eligible_boundary  (eligible_boundary),
    .preferred_boundary (preferred_boundary),
    .boundary           (boundary),
    .grant_valid        (grant_valid),
    .grant              (grant)
  );

  // GRANT
  always_comb begin
    grant_flow = '0;
    grant_length = '0;
    for (int flow = 0; flow < NUM_FLOWS; flow++) begin
      grant_flow = grant_flow | (grant[flow] ? FLOW_W'(flow) : '0);
      grant_length = grant_length | (grant[flow] ? charge[flow] : '0);
    end
  end

  // ERRORS
  always_comb begin
    error = '0;
    error[ERR_BACKLOG] = |backlog_over;
    error[ERR_CREDIT] = |credit_over;
    error[ERR_ANSWER] = |answer_dropped;
    error[ERR_RANGE] = (arrival_valid && {1'b0, arrival_flow} >= FLOW_LIMIT) || (answer_valid && {1'b0, answer_flow} >= FLOW_LIMIT);
  end

  // INVARIANTS
  // Simulation only. A pick from a random start state can take a credit from
  // zero before the first reset, so the limit is checked from the edge after
  // the first reset.
`ifndef SYNTHESIS
  logic reset_seen;
  logic checking;

  initial begin
    reset_seen = 1'b0;
    checking = 1'b0;
  end

  always @(posedge clk) begin
    if (reset === 1'b1) begin
      reset_seen <= 1'b1;
    end
    checking <= reset_seen;
  end

  for (genvar flow = 0; flow < NUM_FLOWS; flow++) begin : g_credit_limit
    credit_limit: assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0) g_flow[flow].credit <= CREDIT_MAX);
  end
`endif

endmodule
