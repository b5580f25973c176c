// Deficit, head length and unanswered count of one flow or queue.
module fsched_deficit
  import fsched_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic [WEIGHT_W-1:0]     weight,
  input  logic                    ready,
  input  logic                    boundary,
  input  logic                    grant,
  input  logic                    arrival,
  input  logic [LEN_W-1:0]        arrival_length,
  input  logic                    answer,
  input  logic signed [FIX_W-1:0] answer_fix,
  input  logic [LEN_W-1:0]        answer_length,
  output logic                    eligible,
  output logic                    preferred,
  output logic                    eligible_boundary,
  output logic                    preferred_boundary,
  output logic [LEN_W-1:0]        charge,
  output logic                    answer_dropped
);

  localparam int UNANSWERED_W = 4;
  localparam int QUANTUM_LOW  = 6;  // the quantum is a multiple of 64 units
  localparam int HIGH_W       = DEFICIT_W - QUANTUM_LOW;

  localparam logic signed [DEFICIT_W-1:0] ZERO         = '0;
  localparam logic signed [DEFICIT_W-1:0] PREFER_ABOVE = 64;

  logic signed [DEFICIT_W-1:0] deficit;
  logic [LEN_W-1:0]            head;
  logic [UNANSWERED_W-1:0]     unanswered;

  // CHARGE
  logic all_answered;
  logic head_known;

  assign all_answered = unanswered == '0;
  assign head_known = all_answered && head != '0 && head <= LEN_W'(MAX_LEN);
  assign charge = head_known ? head : LEN_W'(MAX_LEN);

  // ANSWER
  logic answer_taken;

  assign answer_taken = answer && !all_answered;
  assign answer_dropped = answer && all_answered;

  // DEFICIT AFTER A BOUNDARY
  // min(deficit + Q, Q) only adds to the bits above the quantum's zeros.
  logic                        positive;
  logic [HIGH_W-1:0]           refilled_high;
  logic signed [DEFICIT_W-1:0] refilled;

  assign positive = deficit > ZERO;
  assign refilled_high = (positive ? '0 : deficit[DEFICIT_W-1:QUANTUM_LOW]) + HIGH_W'(weight) + 1'b1;
  assign refilled = {refilled_high, positive ? QUANTUM_LOW'(0) : deficit[QUANTUM_LOW-1:0]};

  // ELIGIBILITY
  assign eligible = ready && positive;
  assign preferred = ready && deficit > PREFER_ABOVE;
  assign eligible_boundary = ready && refilled > ZERO;
  assign preferred_boundary = ready && refilled > PREFER_ABOVE;

  // CANDIDATE DEFICITS
  // Every outcome of grant and boundary is formed ahead of the pick, which only
  // selects. The candidates carry one more bit, so that a result past the 12-bit
  // range is held at its end.
  logic signed [DEFICIT_W:0] fix;
  logic signed [DEFICIT_W:0] fix_and_charge;
  logic signed [DEFICIT_W:0] kept;
  logic signed [DEFICIT_W:0] kept_granted;
  logic signed [DEFICIT_W:0] refilled_kept;
  logic signed [DEFICIT_W:0] refilled_granted;
  logic signed [DEFICIT_W:0] not_granted;
  logic signed [DEFICIT_W:0] granted;
  logic signed [DEFICIT_W:0] chosen;
  logic                      past_range;
  logic signed [DEFICIT_W-1:0] next_deficit;

  assign fix = answer_taken ? (DEFICIT_W+1)'(answer_fix) : '0;
  assign fix_and_charge = fix + (DEFICIT_W+1)'(charge);
  assign kept = (DEFICIT_W+1)'(deficit) - fix;
  assign kept_granted = (DEFICIT_W+1)'(deficit) - fix_and_charge;
  assign refilled_kept = (DEFICIT_W+1)'(refilled) - fix;
  assign refilled_granted = (DEFICIT_W+1)'(refilled) - fix_and_charge;
  assign not_granted = boundary ? refilled_kept : kept;
  assign granted = boundary ? refilled_granted : kept_granted;
  assign chosen = grant ? granted : not_granted;

  // SATURATION
  assign past_range = chosen[DEFICIT_W] != chosen[DEFICIT_W-1];
  assign next_deficit = past_range ? {chosen[DEFICIT_W], {(DEFICIT_W-1){!chosen[DEFICIT_W]}}} : chosen[DEFICIT_W-1:0];

  // CANDIDATE COUNTS
  logic [UNANSWERED_W-1:0] unanswered_kept;
  logic [UNANSWERED_W-1:0] unanswered_granted;

  assign unanswered_kept = answer_taken ? unanswered - 1'b1 : unanswered;
  assign unanswered_granted = answer_taken || unanswered == '1 ? unanswered : unanswered + 1'b1;

  // STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      deficit <= '0;
      unanswered <= '0;
      head <= '0;
    end else begin
      deficit <= next_deficit;
      unanswered <= grant ? unanswered_granted : unanswered_kept;
      if (answer_taken) begin
        head <= answer_length;
      end else if (arrival) begin
        head <= arrival_length;
      end
    end
  end

endmodule
