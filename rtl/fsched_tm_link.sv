// West boundary registers and grant buffer of one traffic-manager port.
module fsched_tm_link
  import fsched_pkg::*;
(
  input  logic               clk,
  input  logic               reset,

  // REQUEST PORT
  input  logic               tm_req_valid,
  output logic               tm_req_ready,
  input  logic               tm_req_arr,
  input  logic [FLOW_W-1:0]  tm_req_arr_flow,
  input  logic [COUNT_W-1:0] tm_req_arr_count,
  input  logic [LEN_W-1:0]   tm_req_arr_len,
  input  logic               tm_req_ans,
  input  logic [FLOW_W-1:0]  tm_req_ans_flow,
  input  logic [FIX_W-1:0]   tm_req_ans_fix,
  input  logic [LEN_W-1:0]   tm_req_ans_len,

  // GRANT PORT
  output logic               tm_gnt_valid,
  input  logic               tm_gnt_ready,
  output logic [FLOW_W-1:0]  tm_gnt_flow,
  output logic [LEN_W-1:0]   tm_gnt_len,

  // TILE SIDE
  output logic               req_valid,
  output logic               req_arr,
  output logic [FLOW_W-1:0]  req_arr_flow,
  output logic [COUNT_W-1:0] req_arr_count,
  output logic [LEN_W-1:0]   req_arr_len,
  output logic               req_ans,
  output logic [FLOW_W-1:0]  req_ans_flow,
  output logic [FIX_W-1:0]   req_ans_fix,
  output logic [LEN_W-1:0]   req_ans_len,
  input  logic               gnt_valid,
  input  logic [FLOW_W-1:0]  gnt_flow,
  input  logic [LEN_W-1:0]   gnt_len,
  output logic               gnt_hold
);

  logic ready_q;
  logic req_valid_q;

  // READY AND REQUEST VALID
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
      req_valid_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
      req_valid_q <= tm_req_valid & ready_q;
    end
  end

  assign tm_req_ready = ready_q;
  assign req_valid = req_valid_q;

  // REQUEST PAYLOAD
  // Loaded every cycle without reset, because the tile applies a part only
  // with req_valid.
  always_ff @(posedge clk) begin
    req_arr <= tm_req_arr;
    req_arr_flow <= tm_req_arr_flow;
    req_arr_count <= tm_req_arr_count;
    req_arr_len <= tm_req_arr_len;
    req_ans <= tm_req_ans;
    req_ans_flow <= tm_req_ans_flow;
    req_ans_fix <= tm_req_ans_fix;
    req_ans_len <= tm_req_ans_len;
  end

  // GRANT BUFFER
  fsched_link_buffer #(
    .WIDTH (FLOW_W + LEN_W)
  ) u_grant_buffer (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (gnt_valid),
    .in_data   ({gnt_flow, gnt_len}),
    .out_valid (tm_gnt_valid),
    .out_ready (tm_gnt_ready),
    .out_data  ({tm_gnt_flow, tm_gnt_len}),
    .hold      (gnt_hold)
  );

endmodule
