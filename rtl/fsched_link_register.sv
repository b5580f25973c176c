// Tile input register of one request or status link.
module fsched_link_register
  import fsched_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    link_valid,
  input  logic                    arrival_in,
  input  logic [FLOW_W-1:0]       arrival_flow_in,
  input  logic [COUNT_W-1:0]      arrival_count_in,
  input  logic [LEN_W-1:0]        arrival_length_in,
  input  logic                    answer_in,
  input  logic [FLOW_W-1:0]       answer_flow_in,
  input  logic [FIX_W-1:0]        answer_fix_in,
  input  logic [LEN_W-1:0]        answer_length_in,
  output logic                    arrival,
  output logic [FLOW_W-1:0]       arrival_flow,
  output logic [COUNT_W-1:0]      arrival_count,
  output logic [LEN_W-1:0]        arrival_length,
  output logic                    answer,
  output logic [FLOW_W-1:0]       answer_flow,
  output logic signed [FIX_W-1:0] answer_fix,
  output logic [LEN_W-1:0]        answer_length
);

  logic arrival_take;
  logic answer_take;

  assign arrival_take = link_valid && arrival_in;
  assign answer_take = link_valid && answer_in;

  // PART VALID
  always_ff @(posedge clk) begin
    arrival <= arrival_take;
    answer <= answer_take;
  end

  // ARRIVAL PAYLOAD
  logic arrival_clk;

  fsched_clock_gate arrival_gate (
    .clk         (clk),
    .enable      (reset || arrival_take),
    .test_enable (scan_en),
    .gated_clk   (arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    arrival_flow <= arrival_flow_in;
    arrival_count <= arrival_count_in;
    arrival_length <= arrival_length_in;
  end

  // ANSWER PAYLOAD
  logic answer_clk;

  fsched_clock_gate answer_gate (
    .clk         (clk),
    .enable      (reset || answer_take),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_flow <= answer_flow_in;
    answer_fix <= answer_fix_in;
    answer_length <= answer_length_in;
  end

endmodule
