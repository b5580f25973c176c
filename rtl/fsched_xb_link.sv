// East boundary registers, dequeue buffer and credit source of one crossbar port.
module fsched_xb_link
  import fsched_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,

  // STATUS PORT
  input  logic                    xb_st_valid,
  output logic                    xb_st_ready,
  input  logic                    xb_st_arr,
  input  logic [FLOW_W-1:0]       xb_st_arr_queue,
  input  logic [COUNT_W-1:0]      xb_st_arr_count,
  input  logic [LEN_W-1:0]        xb_st_arr_len,
  input  logic                    xb_st_ans,
  input  logic [FLOW_W-1:0]       xb_st_ans_queue,
  input  logic [FIX_W-1:0]        xb_st_ans_fix,
  input  logic [LEN_W-1:0]        xb_st_ans_len,

  // DEQUEUE PORT
  output logic                    xb_deq_valid,
  input  logic                    xb_deq_ready,
  output logic [FLOW_W-1:0]       xb_deq_queue,
  output logic [LEN_W-1:0]        xb_deq_len,

  // TILE SIDE
  output logic                    st_valid,
  output logic                    st_arr,
  output logic [FLOW_W-1:0]       st_arr_queue,
  output logic [COUNT_W-1:0]      st_arr_count,
  output logic [LEN_W-1:0]        st_arr_len,
  output logic                    st_ans,
  output logic [FLOW_W-1:0]       st_ans_queue,
  output logic [FIX_W-1:0]        st_ans_fix,
  output logic [LEN_W-1:0]        st_ans_len,
  input  logic                    deq_valid,
  input  logic [FLOW_W-1:0]       deq_queue,
  input  logic [LEN_W-1:0]        deq_len,
  output logic                    deq_hold,

  // CREDIT LANE, taken by the credit bus register
  output logic                    credit_valid,
  output logic [LANE_INPUT_W-1:0] credit_input,
  output logic [LANE_CLASS_W-1:0] credit_class
);

  logic ready_q;
  logic st_valid_q;

  // READY AND STATUS VALID
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
      st_valid_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
      st_valid_q <= xb_st_valid & ready_q;
    end
  end

  assign xb_st_ready = ready_q;
  assign st_valid = st_valid_q;

  // STATUS PAYLOAD
  always_ff @(posedge clk) begin
    st_arr <= xb_st_arr;
    st_arr_queue <= xb_st_arr_queue;
    st_arr_count <= xb_st_arr_count;
    st_arr_len <= xb_st_arr_len;
    st_ans <= xb_st_ans;
    st_ans_queue <= xb_st_ans_queue;
    st_ans_fix <= xb_st_ans_fix;
    st_ans_len <= xb_st_ans_len;
  end

  // DEQUEUE BUFFER
  fsched_link_buffer #(
    .WIDTH (FLOW_W + LEN_W)
  ) u_dequeue_buffer (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (deq_valid),
    .in_data   ({deq_queue, deq_len}),
    .out_valid (xb_deq_valid),
    .out_ready (xb_deq_ready),
    .out_data  ({xb_deq_queue, xb_deq_len}),
    .hold      (deq_hold)
  );

  // CREDIT SOURCE
  // The credit leaves when the crossbar accepts the dequeue, not when it is picked.
  assign credit_valid = xb_deq_valid & xb_deq_ready;
  assign credit_input = LANE_INPUT_W'(xb_deq_queue / FLOW_W'(NUM_CLASSES));
  assign credit_class = LANE_CLASS_W'(xb_deq_queue % FLOW_W'(NUM_CLASSES));

endmodule
