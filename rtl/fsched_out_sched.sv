// Output scheduler of one egress port over the 48 crosspoint queues that feed it.
module fsched_out_sched
  import fsched_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    hold,
  input  logic                    arrival_valid,
  input  logic [FLOW_W-1:0]       arrival_queue,
  input  logic [COUNT_W-1:0]      arrival_count,
  input  logic [LEN_W-1:0]        arrival_length,
  input  logic                    answer_valid,
  input  logic [FLOW_W-1:0]       answer_queue,
  input  logic signed [FIX_W-1:0] answer_fix,
  input  logic [LEN_W-1:0]        answer_length,
  input  logic [NUM_CLASSES-1:0]  shadow_load,
  input  logic [WORD_W-1:0]       shadow_word,
  input  logic                    weight_swap,
  output logic                    dequeue_valid,
  output logic [FLOW_W-1:0]       dequeue_queue,
  output logic [LEN_W-1:0]        dequeue_length,
  output logic [ERR_W-1:0]        error
);

  localparam int OCCUPANCY_W = 4;

  localparam logic [COUNT_W:0] OCCUPANCY_MAX = (COUNT_W+1)'(CREDITS);
  localparam logic [FLOW_W:0]  FLOW_LIMIT    = (FLOW_W+1)'(NUM_FLOWS);

  logic [NUM_FLOWS-1:0][WEIGHT_W-1:0] weight;
  logic [NUM_FLOWS-1:0][LEN_W-1:0]    charge;
  logic [NUM_FLOWS-1:0]               ready;
  logic [NUM_FLOWS-1:0]               eligible;
  logic [NUM_FLOWS-1:0]               preferred;
  logic [NUM_FLOWS-1:0]               eligible_boundary;
  logic [NUM_FLOWS-1:0]               preferred_boundary;
  logic [NUM_FLOWS-1:0]               dequeue;
  logic [NUM_FLOWS-1:0]               occupancy_over;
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

  // QUEUES
  for (genvar queue = 0; queue < NUM_FLOWS; queue++) begin : g_queue
    logic                     queue_clk;
    logic                     arrival;
    logic                     answer;
    logic                     enable;
    logic [OCCUPANCY_W-1:0]   occupancy;
    logic [COUNT_W:0]         occupancy_sum;
    logic [OCCUPANCY_W-1:0]   occupancy_kept;
    logic [OCCUPANCY_W-1:0]   occupancy_taken;

    assign arrival = arrival_valid && arrival_queue == FLOW_W'(queue);
    assign answer = answer_valid && answer_queue == FLOW_W'(queue);

    // The gate opens for every queue that could be picked, because the pick itself
    // comes too late for the gate's enable.
    assign enable = reset || arrival || answer || boundary || (!hold && eligible_boundary[queue]);

    fsched_clock_gate gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (queue_clk)
    );

    // OCCUPANCY
    assign occupancy_sum = occupancy + (arrival ? {1'b0, arrival_count} : '0);
    assign occupancy_kept = occupancy_sum > OCCUPANCY_MAX ? OCCUPANCY_W'(OCCUPANCY_MAX) : occupancy_sum[OCCUPANCY_W-1:0];
    assign occupancy_taken = occupancy_sum > OCCUPANCY_MAX + 1'b1 ? OCCUPANCY_W'(OCCUPANCY_MAX) : OCCUPANCY_W'(occupancy_sum - 1'b1);
    assign occupancy_over[queue] = arrival && occupancy_sum > (dequeue[queue] ? OCCUPANCY_MAX + 1'b1 : OCCUPANCY_MAX);

    assign ready[queue] = occupancy != '0;

    always_ff @(posedge queue_clk) begin
      if (reset) begin
        occupancy <= '0;
      end else begin
        occupancy <= dequeue[queue] ? occupancy_taken : occupancy_kept;
      end
    end

    // DEFICIT
    fsched_deficit account (
      .clk                (queue_clk),
      .reset              (reset),
      .weight             (weight[queue]),
      .ready              (ready[queue]),
      .boundary           (boundary),
      .grant              (dequeue[queue]),
      .arrival            (arrival),
      .arrival_length     (arrival_length),
      .answer             (answer),
      .answer_fix         (answer_fix),
      .answer_length      (answer_length),
      .eligible           (eligible[queue]),
      .preferred          (preferred[queue]),
      .eligible_boundary  (eligible_boundary[queue]),
      .preferred_boundary (preferred_boundary[queue]),
      .charge             (charge[queue]),
      .answer_dropped     (answer_dropped[queue])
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
    .grant_valid        (dequeue_valid),
    .grant              (dequeue)
  );

  // DEQUEUE
  always_comb begin
    dequeue_queue = '0;
    dequeue_length = '0;
    for (int queue = 0; queue < NUM_FLOWS; queue++) begin
      dequeue_queue = dequeue_queue | (dequeue[queue] ? FLOW_W'(queue) : '0);
      dequeue_length = dequeue_length | (dequeue[queue] ? charge[queue] : '0);
    end
  end

  // ERRORS
  always_comb begin
    error = '0;
    error[ERR_OCCUPANCY] = |occupancy_over;
    error[ERR_ANSWER] = |answer_dropped;
    error[ERR_RANGE] = (arrival_valid && {1'b0, arrival_queue} >= FLOW_LIMIT) || (answer_valid && {1'b0, answer_queue} >= FLOW_LIMIT);
  end

  // INVARIANTS
  // Simulation only. A pick from a random start state can take a packet from
  // an empty queue before the first reset, so the limit is checked from the
  // edge after the first reset.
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

  for (genvar queue = 0; queue < NUM_FLOWS; queue++) begin : g_occupancy_limit
    occupancy_limit: assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0) g_queue[queue].occupancy <= OCCUPANCY_W'(OCCUPANCY_MAX));
  end
`endif

endmodule
