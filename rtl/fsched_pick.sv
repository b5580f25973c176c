// Round-robin pick of one flow, with the round boundary and preference selects.
module fsched_pick
  import fsched_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 hold,
  input  logic [NUM_FLOWS-1:0] ready,
  input  logic [NUM_FLOWS-1:0] eligible,
  input  logic [NUM_FLOWS-1:0] preferred,
  input  logic [NUM_FLOWS-1:0] eligible_boundary,
  input  logic [NUM_FLOWS-1:0] preferred_boundary,
  output logic                 boundary,
  output logic                 grant_valid,
  output logic [NUM_FLOWS-1:0] grant
);

  localparam int SET_ELIGIBLE           = 0;
  localparam int SET_PREFERRED          = 1;
  localparam int SET_ELIGIBLE_BOUNDARY  = 2;
  localparam int SET_PREFERRED_BOUNDARY = 3;
  localparam int SETS                   = 4;

  // Inclusive prefix OR as a Sklansky tree, to keep the pick at log depth.
  function automatic logic [NUM_FLOWS-1:0] prefix_or(input logic [NUM_FLOWS-1:0] value);
    logic [NUM_FLOWS-1:0] result;
    result = value;
    for (int level = 0; (1 << level) < NUM_FLOWS; level++) begin
      for (int flow = 0; flow < NUM_FLOWS; flow++) begin
        if (((flow >> level) & 1) == 1) begin
          result[flow] = result[flow] | result[((flow >> level) << level) - 1];
        end
      end
    end
    return result;
  endfunction

  logic [NUM_FLOWS-1:1]           after_last;  // flows after the one granted last, never flow 0
  logic [SETS-1:0][NUM_FLOWS-1:0] request;
  logic [SETS-1:0][NUM_FLOWS-1:0] first;
  logic [SETS-1:0][NUM_FLOWS-1:0] first_after;
  logic [SETS-1:0]                select;
  logic [NUM_FLOWS-1:0]           next_after_last;
  logic [NUM_FLOWS-1:0]           mask;

  // SELECTS
  logic any_ready;
  logic any_eligible;
  logic any_preferred;
  logic any_eligible_boundary;
  logic any_preferred_boundary;

  assign any_ready = |ready;
  assign any_eligible = |eligible;
  assign any_preferred = |preferred;
  assign any_eligible_boundary = |eligible_boundary;
  assign any_preferred_boundary = |preferred_boundary;

  assign boundary = !hold && !any_eligible && any_ready;
  assign grant_valid = !hold && any_eligible_boundary;

  assign select[SET_ELIGIBLE] = !hold && any_eligible && !any_preferred;
  assign select[SET_PREFERRED] = !hold && any_preferred;
  assign select[SET_ELIGIBLE_BOUNDARY] = !hold && !any_eligible && !any_preferred_boundary;
  assign select[SET_PREFERRED_BOUNDARY] = !hold && !any_eligible && any_preferred_boundary;

  // FIRST FLOW OF EACH SET
  // All four sets are searched at once, so that the late selects only steer the results.
  assign request[SET_ELIGIBLE] = eligible;
  assign request[SET_PREFERRED] = preferred;
  assign request[SET_ELIGIBLE_BOUNDARY] = eligible_boundary;
  assign request[SET_PREFERRED_BOUNDARY] = preferred_boundary;

  assign mask = {after_last, 1'b0};

  for (genvar set = 0; set < SETS; set++) begin : g_set
    logic [NUM_FLOWS-1:0] masked;
    logic [NUM_FLOWS-1:0] masked_prefix;
    logic [NUM_FLOWS-1:0] whole_prefix;
    logic [NUM_FLOWS-1:0] masked_before;
    logic [NUM_FLOWS-1:0] whole_before;
    logic                 wrap;

    assign masked = request[set] & mask;
    assign masked_prefix = prefix_or(masked);
    assign whole_prefix = prefix_or(request[set]);
    assign masked_before = {masked_prefix[NUM_FLOWS-2:0], 1'b0};
    assign whole_before = {whole_prefix[NUM_FLOWS-2:0], 1'b0};
    assign wrap = !masked_prefix[NUM_FLOWS-1];

    // Bits past the granted flow form the next pointer.
    assign first[set] = wrap ? request[set] & ~whole_before : masked & ~masked_before;
    assign first_after[set] = wrap ? whole_before : masked_before;
  end

  // GRANT
  always_comb begin
    grant = '0;
    next_after_last = '0;
    for (int set = 0; set < SETS; set++) begin
      grant = grant | (select[set] ? first[set] : '0);
      next_after_last = next_after_last | (select[set] ? first_after[set] : '0);
    end
  end

  // POINTER
  logic pointer_clk;

  fsched_clock_gate pointer_gate (
    .clk         (clk),
    .enable      (reset || grant_valid),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (reset) begin
      after_last <= '0;
    end else begin
      after_last <= next_after_last[NUM_FLOWS-1:1];
    end
  end

  // INVARIANTS
  grant_onehot: assert property (@(posedge clk) disable iff (reset !== 1'b0) (grant & (grant - 1'b1)) == '0);
  grant_agrees: assert property (@(posedge clk) disable iff (reset !== 1'b0) (grant != '0) == grant_valid);

endmodule
