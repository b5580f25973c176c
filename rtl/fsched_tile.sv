// Two input and two output schedulers serving ports 2t and 2t+1.
module fsched_tile
  import fsched_pkg::*;
(
  input  logic                                clk,
  input  logic                                core_reset,
  input  logic [2:0]                          tile_id,
  input  logic                                scan_en,
  input  logic [TILE_CHAINS-1:0]              scan_in,
  output logic [TILE_CHAINS-1:0]              scan_out,

  // TRAFFIC-MANAGER SIDE
  input  logic [1:0]                          req_valid,
  input  logic [1:0]                          req_arr,
  input  logic [2*FLOW_W-1:0]                 req_arr_flow,
  input  logic [2*COUNT_W-1:0]                req_arr_count,
  input  logic [2*LEN_W-1:0]                  req_arr_len,
  input  logic [1:0]                          req_ans,
  input  logic [2*FLOW_W-1:0]                 req_ans_flow,
  input  logic [2*FIX_W-1:0]                  req_ans_fix,
  input  logic [2*LEN_W-1:0]                  req_ans_len,
  output logic [1:0]                          gnt_valid,
  output logic [2*FLOW_W-1:0]                 gnt_flow,
  output logic [2*LEN_W-1:0]                  gnt_len,
  input  logic [1:0]                          gnt_hold,

  // CROSSBAR SIDE
  input  logic [1:0]                          st_valid,
  input  logic [1:0]                          st_arr,
  input  logic [2*FLOW_W-1:0]                 st_arr_queue,
  input  logic [2*COUNT_W-1:0]                st_arr_count,
  input  logic [2*LEN_W-1:0]                  st_arr_len,
  input  logic [1:0]                          st_ans,
  input  logic [2*FLOW_W-1:0]                 st_ans_queue,
  input  logic [2*FIX_W-1:0]                  st_ans_fix,
  input  logic [2*LEN_W-1:0]                  st_ans_len,
  output logic [1:0]                          deq_valid,
  output logic [2*FLOW_W-1:0]                 deq_queue,
  output logic [2*LEN_W-1:0]                  deq_len,
  input  logic [1:0]                          deq_hold,

  // CREDIT AND WEIGHT BUSES
  input  logic [NUM_PORTS-1:0]                credit_valid,
  input  logic [NUM_PORTS*LANE_INPUT_W-1:0]   credit_input,
  input  logic [NUM_PORTS*LANE_CLASS_W-1:0]   credit_class,
  input  logic                                weight_valid,
  input  logic [INDEX_W-1:0]                  weight_index,
  input  logic [WORD_W-1:0]                   weight_data,
  input  logic                                weight_swap,
  output logic [ERR_W-1:0]                    link_error
);

  // Scan chains are stitched by the flow.
  assign scan_out = '0;

  // RESET
  // One copy of the reset register for each scheduler, to split its fanout.
  logic       reset_tile;
  logic [1:0] reset_input;
  logic [1:0] reset_output;

  always_ff @(posedge clk) begin
    reset_tile <= core_reset;
    reset_input <= {2{core_reset}};
    reset_output <= {2{core_reset}};
  end

  // INPUT REGISTERS
  logic [2:0]                        tile_id_q;
  logic [1:0]                        gnt_hold_q;
  logic [1:0]                        deq_hold_q;
  logic [NUM_PORTS-1:0]              credit_valid_q;
  logic [NUM_PORTS*LANE_INPUT_W-1:0] credit_input_q;
  logic [NUM_PORTS*LANE_CLASS_W-1:0] credit_class_q;
  logic                              weight_valid_q;
  logic                              weight_swap_q;
  logic [INDEX_W-1:0]                weight_index_q;
  logic [WORD_W-1:0]                 weight_data_q;

  always_ff @(posedge clk) begin
    tile_id_q <= tile_id;
    gnt_hold_q <= gnt_hold;
    deq_hold_q <= deq_hold;
    credit_valid_q <= credit_valid;
    credit_input_q <= credit_input;
    credit_class_q <= credit_class;
    weight_valid_q <= weight_valid;
    weight_swap_q <= weight_swap;
  end

  logic weight_clk;

  fsched_clock_gate weight_gate (
    .clk         (clk),
    .enable      (reset_tile || weight_valid),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    weight_index_q <= weight_index;
    weight_data_q <= weight_data;
  end

  // CREDIT FILTER
  logic [1:0][NUM_FLOWS-1:0] credit_return;

  fsched_credit_filter credit_filter (
    .tile_id       (tile_id_q),
    .lane_valid    (credit_valid_q),
    .lane_input    (credit_input_q),
    .lane_class    (credit_class_q),
    .credit_return (credit_return)
  );

  // WEIGHT LOADER
  logic [1:0][NUM_CLASSES-1:0] input_load;
  logic [1:0][NUM_CLASSES-1:0] output_load;

  fsched_weight_loader weight_loader (
    .tile_id     (tile_id_q),
    .word_valid  (weight_valid_q),
    .word_index  (weight_index_q),
    .input_load  (input_load),
    .output_load (output_load)
  );

  // SCHEDULERS
  logic [1:0]              grant_valid;
  logic [1:0][FLOW_W-1:0]  grant_flow;
  logic [1:0][LEN_W-1:0]   grant_length;
  logic [1:0]              dequeue_valid;
  logic [1:0][FLOW_W-1:0]  dequeue_queue;
  logic [1:0][LEN_W-1:0]   dequeue_length;
  logic [1:0][ERR_W-1:0]   input_error;
  logic [1:0][ERR_W-1:0]   output_error;

  for (genvar port = 0; port < 2; port++) begin : g_port
    logic                    request_arrival;
    logic [FLOW_W-1:0]       request_arrival_flow;
    logic [COUNT_W-1:0]      request_arrival_count;
    logic [LEN_W-1:0]        request_arrival_length;
    logic                    request_answer;
    logic [FLOW_W-1:0]       request_answer_flow;
    logic signed [FIX_W-1:0] request_answer_fix;
    logic [LEN_W-1:0]        request_answer_length;
    logic                    status_arrival;
    logic [FLOW_W-1:0]       status_arrival_queue;
    logic [COUNT_W-1:0]      status_arrival_count;
    logic [LEN_W-1:0]        status_arrival_length;
    logic                    status_answer;
    logic [FLOW_W-1:0]       status_answer_queue;
    logic signed [FIX_W-1:0] status_answer_fix;
    logic [LEN_W-1:0]        status_answer_length;

    // REQUEST
    fsched_link_register request_register (
      .clk               (clk),
      .reset             (reset_tile),
      .scan_en           (scan_en),
      .link_valid        (req_valid[port]),
      .arrival_in        (req_arr[port]),
      .arrival_flow_in   (req_arr_flow[port*FLOW_W +: FLOW_W]),
      .arrival_count_in  (req_arr_count[port*COUNT_W +: COUNT_W]),
      .arrival_length_in (req_arr_len[port*LEN_W +: LEN_W]),
      .answer_in         (req_ans[port]),
      .answer_flow_in    (req_ans_flow[port*FLOW_W +: FLOW_W]),
      .answer_fix_in     (req_ans_fix[port*FIX_W +: FIX_W]),
      .answer_length_in  (req_ans_len[port*LEN_W +: LEN_W]),
      .arrival           (request_arrival),
      .arrival_flow      (request_arrival_flow),
      .arrival_count     (request_arrival_count),
      .arrival_length    (request_arrival_length),
      .answer            (request_answer),
      .answer_flow       (request_answer_flow),
      .answer_fix        (request_answer_fix),
      .answer_length     (request_answer_length)
    );

    fsched_in_sched in_sched (
      .clk            (clk),
      .reset          (reset_input[port]),
      .scan_en        (scan_en),
      .hold           (gnt_hold_q[port]),
      .arrival_valid  (request_arrival),
      .arrival_flow   (request_arrival_flow),
      .arrival_count  (request_arrival_count),
      .arrival_length (request_arrival_length),
      .answer_valid   (request_answer),
      .answer_flow    (request_answer_flow),
      .answer_fix     (request_answer_fix),
      .answer_length  (request_answer_length),
      .credit_return  (credit_return[port]),
      .shadow_load    (input_load[port]),
      .shadow_word    (weight_data_q),
      .weight_swap    (weight_swap_q),
      .grant_valid    (grant_valid[port]),
      .grant_flow     (grant_flow[port]),
      .grant_length   (grant_length[port]),
      .error          (input_error[port])
    );

    // STATUS
    fsched_link_register status_register (
      .clk               (clk),
      .reset             (reset_tile),
      .scan_en           (scan_en),
      .link_valid        (st_valid[port]),
      .arrival_in        (st_arr[port]),
      .arrival_flow_in   (st_arr_queue[port*FLOW_W +: FLOW_W]),
      .arrival_count_in  (st_arr_count[port*COUNT_W +: COUNT_W]),
      .arrival_length_in (st_arr_len[port*LEN_W +: LEN_W]),
      .answer_in         (st_ans[port]),
      .answer_flow_in    (st_ans_queue[port*FLOW_W +: FLOW_W]),
      .answer_fix_in     (st_ans_fix[port*FIX_W +: FIX_W]),
      .answer_length_in  (st_ans_len[port*LEN_W +: LEN_W]),
      .arrival           (status_arrival),
      .arrival_flow      (status_arrival_queue),
      .arrival_count     (status_arrival_count),
      .arrival_length    (status_arrival_length),
      .answer            (status_answer),
      .answer_flow       (status_answer_queue),
      .answer_fix        (status_answer_fix),
      .answer_length     (status_answer_length)
    );

    fsched_out_sched out_sched (
      .clk            (clk),
      .reset          (reset_output[port]),
      .scan_en        (scan_en),
      .hold           (deq_hold_q[port]),
      .arrival_valid  (status_arrival),
      .arrival_queue  (status_arrival_queue),
      .arrival_count  (status_arrival_count),
      .arrival_length (status_arrival_length),
      .answer_valid   (status_answer),
      .answer_queue   (status_answer_queue),
      .answer_fix     (status_answer_fix),
      .answer_length  (status_answer_length),
      .shadow_load    (output_load[port]),
      .shadow_word    (weight_data_q),
      .weight_swap    (weight_swap_q),
      .dequeue_valid  (dequeue_valid[port]),
      .dequeue_queue  (dequeue_queue[port]),
      .dequeue_length (dequeue_length[port]),
      .error          (output_error[port])
    );
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (reset_tile) begin
      gnt_valid <= '0;
      gnt_flow <= '0;
      gnt_len <= '0;
      deq_valid <= '0;
      deq_queue <= '0;
      deq_len <= '0;
      link_error <= '0;
    end else begin
      gnt_valid <= grant_valid;
      gnt_flow <= grant_flow;
      gnt_len <= grant_length;
      deq_valid <= dequeue_valid;
      deq_queue <= dequeue_queue;
      deq_len <= dequeue_length;
      link_error <= input_error[0] | input_error[1] | output_error[0] | output_error[1];
    end
  end

endmodule
