// Data-crossbar models of the sixteen egress ports and their crosspoint queues.
module fsched_xb_model
  import fsched_pkg::*;
  import fsched_tb_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  int unsigned                   seed,

  // SETTINGS
  input  int                            len_mode,
  input  int                            len_fixed,
  input  int                            transit,        // grant transfer to status transfer, cycles
  input  int                            answer_min,
  input  int                            answer_max,
  input  logic                          answer_at_limit, // also answer once the queue has eight dequeues unanswered
  input  logic                          answer_spread,  // answer the due dequeue whose part differs most from the last
  input  int                            arrival_batch,  // announce a queue's packets this many at a time (0 or 1 for
                                                        // each), or any once its occupancy is down to one
  input  logic                          idle_toggle,    // fields that no valid covers flip in every cycle
  input  int                            ready_mode,
  input  int                            ready_percent,
  input  int                            ready_fill,     // packets announced and not dequeued, by output
  input  logic [NUM_FLOWS-1:0]          limit_flows,    // by flow number at an input, queues held at eight
  input  logic [NUM_PORTS-1:0]          ready_off,
  input  logic [NUM_PORTS-1:0]          status_hold,    // announce nothing at these outputs

  // COMMANDS
  input  logic                          inject_valid,
  input  int                            inject_port,
  input  int                            inject_phantom, // packets that the arrival part adds, none of them real
  input  logic                          inject_arr,
  input  int                            inject_arr_queue,
  input  int                            inject_arr_count,
  input  int                            inject_arr_len,
  input  logic                          inject_ans,
  input  int                            inject_ans_queue,
  input  int                            inject_ans_fix,
  input  int                            inject_ans_len,
  input  logic                          sweep_valid,    // announce sweep_count packets, none of them real, to every queue
  input  int                            sweep_count,
  input  logic                          drop_valid,     // the next packet granted to this queue is lost, never announced
  input  int                            drop_port,
  input  int                            drop_queue,

  // PACKETS FROM THE INPUTS
  input  logic [NUM_PORTS-1:0]          tm_gnt_valid,
  input  logic [NUM_PORTS-1:0]          tm_gnt_ready,
  input  logic [NUM_PORTS*FLOW_W-1:0]   tm_gnt_flow,

  // LINKS
  output logic [NUM_PORTS-1:0]          xb_st_valid,
  input  logic [NUM_PORTS-1:0]          xb_st_ready,
  output logic [NUM_PORTS-1:0]          xb_st_arr,
  output logic [NUM_PORTS*FLOW_W-1:0]   xb_st_arr_queue,
  output logic [NUM_PORTS*COUNT_W-1:0]  xb_st_arr_count,
  output logic [NUM_PORTS*LEN_W-1:0]    xb_st_arr_len,
  output logic [NUM_PORTS-1:0]          xb_st_ans,
  output logic [NUM_PORTS*FLOW_W-1:0]   xb_st_ans_queue,
  output logic [NUM_PORTS*FIX_W-1:0]    xb_st_ans_fix,
  output logic [NUM_PORTS*LEN_W-1:0]    xb_st_ans_len,
  input  logic [NUM_PORTS-1:0]          xb_deq_valid,
  output logic [NUM_PORTS-1:0]          xb_deq_ready,
  input  logic [NUM_PORTS*FLOW_W-1:0]   xb_deq_queue,
  input  logic [NUM_PORTS*LEN_W-1:0]    xb_deq_len,

  output int                            errors,
  output logic                          idle
);

  localparam int RING  = 16;
  localparam int DEPTH = 64;

  // QUEUE STATE, BY OUTPUT AND QUEUE
  int received  [NUM_PORTS][NUM_FLOWS];   // packets granted at the input
  int arrival   [NUM_PORTS][NUM_FLOWS][RING];
  int announced [NUM_PORTS][NUM_FLOWS];
  int dequeued  [NUM_PORTS][NUM_FLOWS];
  int answered  [NUM_PORTS][NUM_FLOWS];
  int phantom   [NUM_PORTS][NUM_FLOWS];   // announced packets that were never sent
  logic drop    [NUM_PORTS][NUM_FLOWS];   // the next packet received is lost

  // STATISTICS
  int units [NUM_PORTS][NUM_FLOWS];       // length dequeued
  int phantom_taken;

  // ANSWER QUEUES
  int answer_queue  [NUM_PORTS][DEPTH];
  int answer_seq    [NUM_PORTS][DEPTH];   // -1 for a phantom packet
  int answer_charge [NUM_PORTS][DEPTH];
  int answer_time   [NUM_PORTS][DEPTH];
  int answer_head   [NUM_PORTS];
  int answer_tail   [NUM_PORTS];
  int answer_latest [NUM_PORTS];

  int                   status_next [NUM_PORTS];
  logic [NUM_PORTS-1:0] pending_raw;
  int                   pending_phantom [NUM_PORTS];
  logic [NUM_PORTS-1:0] pending_answer_phantom;
  logic [NUM_PORTS-1:0] inject_waiting;
  int                   inject_phantom_hold [NUM_PORTS];
  logic                 inject_arr_hold [NUM_PORTS];
  int                   inject_fields [NUM_PORTS][7];
  int                   sweep_next [NUM_PORTS];
  int                   sweep_amount;
  logic [NUM_PORTS-1:0] pending_sweep;
  logic [NUM_PORTS-1:0] deq_waited;
  int                   deq_queue_held [NUM_PORTS];
  int                   deq_len_held   [NUM_PORTS];
  int                   ready_left     [NUM_PORTS];
  logic [NUM_PORTS-1:0] ready_level;
  int unsigned          random_state;
  int                   cycle;

  int unsigned noise_state;

  function automatic int unsigned noise();
    noise_state = next_random(noise_state);
    return noise_state;
  endfunction

  function automatic int unsigned draw();
    random_state = next_random(random_state);
    return random_state;
  endfunction

  // Queue q of output o holds flow o*NUM_CLASSES + class of input q / NUM_CLASSES.
  function automatic int length_of(int out, int queue, int seq);
    return packet_len(len_mode, len_fixed, seed, queue / NUM_CLASSES,
                      out * NUM_CLASSES + queue % NUM_CLASSES, seq);
  endfunction

  // ANSWER CHOICE
  // As in the traffic-manager model, dequeues of different queues may be answered in any order, and
  // the spread choice takes no answer at the limit.
  localparam int SPREAD_WINDOW = 16;
  localparam int SPREAD_LATE   = 8;

  function automatic logic [FLOW_W+FIX_W+LEN_W-1:0] answer_fields(int out, int position);
    int slot;
    int queue;
    int seq;
    slot = position % DEPTH;
    queue = answer_queue[out][slot];
    seq = answer_seq[out][slot];
    if (seq < 0)
      return {FLOW_W'(queue), FIX_W'(1 - answer_charge[out][slot]), LEN_W'(0)};
    return {FLOW_W'(queue), FIX_W'(length_of(out, queue, seq) - answer_charge[out][slot]),
            (seq + 1 < received[out][queue] && arrival[out][queue][(seq + 1) % RING] <= cycle) ?
            LEN_W'(length_of(out, queue, seq + 1)) : LEN_W'(0)};
  endfunction

  function automatic int spread_choice(int out, logic [FLOW_W+FIX_W+LEN_W-1:0] last);
    logic [NUM_FLOWS-1:0] older;
    int slot;
    int best;
    int best_bits;
    int bits;
    older = '0;
    best = -1;
    best_bits = -1;
    for (int k = 0; k < SPREAD_WINDOW && answer_head[out] + k < answer_tail[out]; k++) begin
      slot = (answer_head[out] + k) % DEPTH;
      if (answer_time[out][slot] <= cycle && !older[answer_queue[out][slot]]) begin
        bits = $countones(answer_fields(out, answer_head[out] + k) ^ last);
        if (bits > best_bits) begin
          best = k;
          best_bits = bits;
        end
      end
      older[answer_queue[out][slot]] = 1'b1;
    end
    if (answer_time[out][answer_head[out] % DEPTH] + SPREAD_LATE <= cycle)
      best = 0;
    return best;
  endfunction

  // Takes entry k of an output's answer queue out, closing the gap.
  task automatic take_answer(int out, int k);
    int from;
    int to;
    for (int position = answer_head[out] + k; position > answer_head[out]; position--) begin
      to = position % DEPTH;
      from = (position - 1) % DEPTH;
      answer_queue[out][to]  = answer_queue[out][from];
      answer_seq[out][to]    = answer_seq[out][from];
      answer_charge[out][to] = answer_charge[out][from];
      answer_time[out][to]   = answer_time[out][from];
    end
    answer_head[out] += 1;
  endtask

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR xb cycle %0d: %s", cycle, text);
  endtask

  // Loops run to these variables rather than to constants, to keep the simulator from unrolling them.
  int port_count = NUM_PORTS;
  int flow_count = NUM_FLOWS;

  always @(posedge clk) begin
    int flow;
    int out;
    int queue;
    int charge;
    int seq;
    int real_len;
    int count;
    int slot;
    int delay;
    logic found;
    logic answer;

    cycle = cycle + 1;

    if (!rst_n) begin
      // PLANE RESET
      for (int o = 0; o < port_count; o++) begin
        for (int q = 0; q < flow_count; q++) begin
          received[o][q]  = 0;
          announced[o][q] = 0;
          dequeued[o][q]  = 0;
          answered[o][q]  = 0;
          phantom[o][q]   = 0;
          drop[o][q]      = 1'b0;
        end
        answer_head[o]   = 0;
        answer_tail[o]   = 0;
        answer_latest[o] = 0;
        status_next[o]   = 0;
        ready_left[o]    = 0;
      end
      pending_raw     = '0;
      pending_answer_phantom = '0;
      for (int o = 0; o < port_count; o++)
        pending_phantom[o] = 0;
      inject_waiting  = '0;
      pending_sweep   = '0;
      for (int o = 0; o < port_count; o++)
        sweep_next[o] = NUM_FLOWS;
      deq_waited      = '0;
      ready_level     = '1;
      if (random_state == 0)
        random_state = mix(seed ^ 32'h3c6ef372);
      xb_st_valid     <= '0;
      xb_st_arr       <= '0;
      xb_st_ans       <= '0;
      xb_st_arr_queue <= '0;
      xb_st_arr_count <= '0;
      xb_st_arr_len   <= '0;
      xb_st_ans_queue <= '0;
      xb_st_ans_fix   <= '0;
      xb_st_ans_len   <= '0;
      xb_deq_ready    <= '0;
    end else begin
      if (inject_valid && inject_port >= 0 && inject_port < NUM_PORTS) begin
        inject_waiting[inject_port] = 1'b1;
        inject_phantom_hold[inject_port] = inject_phantom;
        inject_arr_hold[inject_port] = inject_arr;
        inject_fields[inject_port][0] = inject_arr_queue;
        inject_fields[inject_port][1] = inject_arr_count;
        inject_fields[inject_port][2] = inject_arr_len;
        inject_fields[inject_port][3] = int'(inject_ans);
        inject_fields[inject_port][4] = inject_ans_queue;
        inject_fields[inject_port][5] = inject_ans_fix;
        inject_fields[inject_port][6] = inject_ans_len;
      end
      if (sweep_valid) begin
        sweep_amount = sweep_count;
        for (int o = 0; o < port_count; o++)
          sweep_next[o] = 0;
      end
      if (drop_valid && drop_port >= 0 && drop_port < NUM_PORTS && drop_queue >= 0 && drop_queue < NUM_FLOWS)
        drop[drop_port][drop_queue] = 1'b1;

      // PACKETS GRANTED AT THE INPUTS
      for (int i = 0; i < port_count; i++) begin
        if (tm_gnt_valid[i] && tm_gnt_ready[i]) begin
          flow = int'(tm_gnt_flow[i*FLOW_W +: FLOW_W]);
          if (flow < NUM_FLOWS) begin
            out = flow / NUM_CLASSES;
            queue = i * NUM_CLASSES + flow % NUM_CLASSES;
            if (drop[out][queue]) begin
              drop[out][queue] = 1'b0;
              continue;
            end
            arrival[out][queue][received[out][queue] % RING] = cycle - 1 + transit;
            received[out][queue] += 1;
            if (received[out][queue] - dequeued[out][queue] > CREDITS)
              fail($sformatf("crosspoint queue of input %0d output %0d class %0d holds %0d packets",
                             i, out, flow % NUM_CLASSES, received[out][queue] - dequeued[out][queue]));
          end
        end
      end

      for (int o = 0; o < port_count; o++) begin
        logic st_done;

        // STATUS TRANSFER
        st_done = xb_st_valid[o] && xb_st_ready[o];
        if (st_done) begin
          if (pending_raw[o]) begin
            queue = int'(xb_st_arr_queue[o*FLOW_W +: FLOW_W]);
            if (xb_st_arr[o] && queue < NUM_FLOWS)
              phantom[o][queue] += pending_phantom[o];
          end else begin
            if (xb_st_arr[o] && pending_sweep[o]) begin
              // The queue is empty, so it keeps eight of the packets and drops the rest.
              queue = int'(xb_st_arr_queue[o*FLOW_W +: FLOW_W]);
              if (announced[o][queue] != dequeued[o][queue] || phantom[o][queue] != 0)
                fail($sformatf("output %0d: sweep announced to queue %0d, which is not empty", o, queue));
              count = int'(xb_st_arr_count[o*COUNT_W +: COUNT_W]);
              phantom[o][queue] += (count > CREDITS) ? CREDITS : count;
            end else if (xb_st_arr[o]) begin
              queue = int'(xb_st_arr_queue[o*FLOW_W +: FLOW_W]);
              announced[o][queue] += int'(xb_st_arr_count[o*COUNT_W +: COUNT_W]);
            end
            if (xb_st_ans[o] && !pending_answer_phantom[o]) begin
              queue = int'(xb_st_ans_queue[o*FLOW_W +: FLOW_W]);
              answered[o][queue] += 1;
            end
          end
        end

        // DEQUEUE HOLD RULE
        if (deq_waited[o]) begin
          if (!xb_deq_valid[o])
            fail($sformatf("output %0d: dequeue withdrawn while waiting for ready", o));
          else if (int'(xb_deq_queue[o*FLOW_W +: FLOW_W]) != deq_queue_held[o] ||
                   int'(xb_deq_len[o*LEN_W +: LEN_W]) != deq_len_held[o])
            fail($sformatf("output %0d: dequeue payload changed while waiting (queue %0d len %0d, was %0d len %0d)",
                           o, xb_deq_queue[o*FLOW_W +: FLOW_W], xb_deq_len[o*LEN_W +: LEN_W],
                           deq_queue_held[o], deq_len_held[o]));
        end
        deq_waited[o] = xb_deq_valid[o] && !xb_deq_ready[o];
        deq_queue_held[o] = int'(xb_deq_queue[o*FLOW_W +: FLOW_W]);
        deq_len_held[o] = int'(xb_deq_len[o*LEN_W +: LEN_W]);

        // DEQUEUE TRANSFER
        if (xb_deq_valid[o] && xb_deq_ready[o]) begin
          queue = int'(xb_deq_queue[o*FLOW_W +: FLOW_W]);
          charge = int'(xb_deq_len[o*LEN_W +: LEN_W]);
          seq = -2;
          if (queue >= NUM_FLOWS) begin
            fail($sformatf("output %0d: dequeue names queue %0d", o, queue));
          end else if (announced[o][queue] > dequeued[o][queue]) begin
            seq = dequeued[o][queue];
            real_len = length_of(o, queue, seq);
            if (charge != MAX_LEN && charge != real_len)
              fail($sformatf("output %0d queue %0d: dequeue charged %0d, head was %0d", o, queue, charge, real_len));
            else if (charge != MAX_LEN && answered[o][queue] < dequeued[o][queue])
              fail($sformatf("output %0d queue %0d: dequeue charged the head %0d while a dequeue was unanswered",
                             o, queue, charge));
            if (dequeued[o][queue] - answered[o][queue] >= CREDITS)
              fail($sformatf("output %0d queue %0d: a ninth dequeue while eight are unanswered", o, queue));
            dequeued[o][queue] += 1;
            units[o][queue] += real_len;
          end else if (phantom[o][queue] > 0) begin
            seq = -1;
            phantom[o][queue] -= 1;
            phantom_taken += 1;
          end else begin
            fail($sformatf("output %0d: dequeue of queue %0d, which has no packet announced", o, queue));
          end
          if (seq != -2) begin
            slot = answer_tail[o] % DEPTH;
            if (answer_tail[o] - answer_head[o] >= DEPTH)
              fail($sformatf("output %0d: answer queue overflow", o));
            delay = answer_min;
            if (answer_max > answer_min)
              delay += int'(draw() % (answer_max - answer_min + 1));
            if (cycle - 1 + delay > answer_latest[o])
              answer_latest[o] = cycle - 1 + delay;
            answer_queue[o][slot]  = queue;
            answer_seq[o][slot]    = seq;
            answer_charge[o][slot] = charge;
            // A spread answer keeps only the order within its flow, so its time is its own.
            answer_time[o][slot]   = answer_spread ? cycle - 1 + delay : answer_latest[o];
            answer_tail[o] += 1;
          end
        end

        // NEXT STATUS
        if (st_done || !xb_st_valid[o]) begin
          pending_raw[o] = 1'b0;
          pending_phantom[o] = 0;
          pending_answer_phantom[o] = 1'b0;
          pending_sweep[o] = 1'b0;
          if (inject_waiting[o]) begin
            inject_waiting[o] = 1'b0;
            pending_raw[o] = 1'b1;
            pending_phantom[o] = inject_phantom_hold[o];
            xb_st_valid[o] <= 1'b1;
            xb_st_arr[o]   <= inject_arr_hold[o];
            xb_st_arr_queue[o*FLOW_W +: FLOW_W]    <= FLOW_W'(inject_fields[o][0]);
            xb_st_arr_count[o*COUNT_W +: COUNT_W] <= COUNT_W'(inject_fields[o][1]);
            xb_st_arr_len[o*LEN_W +: LEN_W]       <= LEN_W'(inject_fields[o][2]);
            xb_st_ans[o]   <= inject_fields[o][3][0];
            xb_st_ans_queue[o*FLOW_W +: FLOW_W]    <= FLOW_W'(inject_fields[o][4]);
            xb_st_ans_fix[o*FIX_W +: FIX_W]       <= FIX_W'(inject_fields[o][5]);
            xb_st_ans_len[o*LEN_W +: LEN_W]       <= LEN_W'(inject_fields[o][6]);
          end else begin
            // arrival part, round robin over queues with packets landed
            found = 1'b0;
            if (sweep_next[o] < NUM_FLOWS) begin
              found = 1'b1;
              pending_sweep[o] = 1'b1;
              queue = sweep_next[o];
              sweep_next[o] += 1;
              xb_st_arr_queue[o*FLOW_W +: FLOW_W]    <= FLOW_W'(queue);
              xb_st_arr_count[o*COUNT_W +: COUNT_W] <= COUNT_W'(sweep_amount);
              xb_st_arr_len[o*LEN_W +: LEN_W]       <= LEN_W'(1 + (queue + o) % MAX_LEN);
            end else if (!status_hold[o]) begin
              for (int k = 0; k < flow_count && !found; k++) begin
                queue = (status_next[o] + k) % NUM_FLOWS;
                count = announced[o][queue];
                while (count < received[o][queue] && arrival[o][queue][count % RING] <= cycle)
                  count++;
                count -= announced[o][queue];
                // A limited queue announces one packet once it holds eight and nothing announced, so that
                // its flow cycles between zero and one credit.
                if (limit_flows[o * NUM_CLASSES + queue % NUM_CLASSES]) begin
                  if (announced[o][queue] != dequeued[o][queue] || received[o][queue] - dequeued[o][queue] < CREDITS)
                    count = 0;
                  else if (count > 1)
                    count = 1;
                end
                if (count > 0 && (count >= arrival_batch || announced[o][queue] - dequeued[o][queue] <= 1 ||
                                  limit_flows[o * NUM_CLASSES + queue % NUM_CLASSES])) begin
                  found = 1'b1;
                  status_next[o] = (queue + 1) % NUM_FLOWS;
                  xb_st_arr_queue[o*FLOW_W +: FLOW_W]    <= FLOW_W'(queue);
                  xb_st_arr_count[o*COUNT_W +: COUNT_W] <= COUNT_W'(count);
                  xb_st_arr_len[o*LEN_W +: LEN_W]       <= LEN_W'(length_of(o, queue, dequeued[o][queue]));
                end
              end
            end
            xb_st_arr[o] <= found;
            if (!found && idle_toggle) begin
              xb_st_arr_queue[o*FLOW_W +: FLOW_W]    <= ~xb_st_arr_queue[o*FLOW_W +: FLOW_W];
              xb_st_arr_count[o*COUNT_W +: COUNT_W] <= ~xb_st_arr_count[o*COUNT_W +: COUNT_W];
              xb_st_arr_len[o*LEN_W +: LEN_W]       <= ~xb_st_arr_len[o*LEN_W +: LEN_W];
            end

            // answer part, oldest dequeue first unless spread
            answer = 1'b0;
            if (answer_spread && answer_head[o] != answer_tail[o]) begin
              slot = spread_choice(o, {xb_st_ans_queue[o*FLOW_W +: FLOW_W], xb_st_ans_fix[o*FIX_W +: FIX_W],
                                       xb_st_ans_len[o*LEN_W +: LEN_W]});
              if (slot >= 0) begin
                answer = 1'b1;
                pending_answer_phantom[o] = answer_seq[o][(answer_head[o] + slot) % DEPTH] < 0;
                {xb_st_ans_queue[o*FLOW_W +: FLOW_W], xb_st_ans_fix[o*FIX_W +: FIX_W],
                 xb_st_ans_len[o*LEN_W +: LEN_W]} <= answer_fields(o, answer_head[o] + slot);
                take_answer(o, slot);
              end
            end else if (answer_head[o] != answer_tail[o]) begin
              slot = answer_head[o] % DEPTH;
              queue = answer_queue[o][slot];
              if (answer_time[o][slot] <= cycle ||
                  (answer_at_limit && dequeued[o][queue] - answered[o][queue] >= CREDITS)) begin
                answer = 1'b1;
                seq = answer_seq[o][slot];
                answer_head[o] += 1;
                pending_answer_phantom[o] = seq < 0;
                xb_st_ans_queue[o*FLOW_W +: FLOW_W] <= FLOW_W'(queue);
                if (seq < 0) begin
                  xb_st_ans_fix[o*FIX_W +: FIX_W] <= FIX_W'(1 - answer_charge[o][slot]);
                  xb_st_ans_len[o*LEN_W +: LEN_W] <= '0;
                end else begin
                  xb_st_ans_fix[o*FIX_W +: FIX_W] <= FIX_W'(length_of(o, queue, seq) - answer_charge[o][slot]);
                  xb_st_ans_len[o*LEN_W +: LEN_W] <=
                    (seq + 1 < received[o][queue] && arrival[o][queue][(seq + 1) % RING] <= cycle) ?
                    LEN_W'(length_of(o, queue, seq + 1)) : '0;
                end
              end
            end
            xb_st_ans[o] <= answer;
            if (!answer && idle_toggle) begin
              xb_st_ans_queue[o*FLOW_W +: FLOW_W] <= ~xb_st_ans_queue[o*FLOW_W +: FLOW_W];
              xb_st_ans_fix[o*FIX_W +: FIX_W]     <= ~xb_st_ans_fix[o*FIX_W +: FIX_W];
              xb_st_ans_len[o*LEN_W +: LEN_W]     <= ~xb_st_ans_len[o*LEN_W +: LEN_W];
            end
            xb_st_valid[o] <= found || answer;
            // The payload is undefined while valid is low, so it carries noise, part valids too.
            if (!(found || answer) && idle_toggle) begin
              xb_st_arr[o] <= ~xb_st_arr[o];
              xb_st_ans[o] <= ~xb_st_ans[o];
            end else if (!(found || answer)) begin
              xb_st_arr[o] <= 1'(noise());
              xb_st_arr_queue[o*FLOW_W +: FLOW_W] <= FLOW_W'(noise());
              xb_st_arr_count[o*COUNT_W +: COUNT_W] <= COUNT_W'(noise());
              xb_st_arr_len[o*LEN_W +: LEN_W] <= LEN_W'(noise());
              xb_st_ans[o] <= 1'(noise());
              xb_st_ans_queue[o*FLOW_W +: FLOW_W] <= FLOW_W'(noise());
              xb_st_ans_fix[o*FIX_W +: FIX_W] <= FIX_W'(noise());
              xb_st_ans_len[o*LEN_W +: LEN_W] <= LEN_W'(noise());
            end
          end
        end

        // DEQUEUE READY PATTERN
        if (ready_off[o]) begin
          xb_deq_ready[o] <= 1'b0;
        end else if (ready_mode == READY_RANDOM) begin
          xb_deq_ready[o] <= (draw() % 100) < ready_percent;
        end else if (ready_mode == READY_STRETCH) begin
          if (ready_left[o] <= 0) begin
            ready_level[o] = !ready_level[o];
            if (ready_level[o])
              ready_left[o] = 1 + int'(draw() % 40);
            else if (draw() % 6 == 0)
              ready_left[o] = 100 + int'(draw() % 200);
            else
              ready_left[o] = 1 + int'(draw() % 12);
          end
          ready_left[o] -= 1;
          xb_deq_ready[o] <= ready_level[o];
        end else if (ready_mode == READY_PERIODIC) begin
          xb_deq_ready[o] <= (cycle + 3 * o) % READY_PERIOD != 0;
        end else if (ready_mode == READY_FILL) begin
          count = 0;
          for (int q = 0; q < flow_count; q++)
            count += announced[o][q] - dequeued[o][q];
          xb_deq_ready[o] <= count > ready_fill;
        end else begin
          xb_deq_ready[o] <= 1'b1;
        end
      end
    end

    // DRAINED
    // The search stops at the first queue with work left, which under traffic is one of the first.
    idle = (xb_st_valid == '0) && (inject_waiting == '0);
    for (int o = 0; o < port_count && idle; o++) begin
      if (answer_head[o] != answer_tail[o] || sweep_next[o] < NUM_FLOWS)
        idle = 1'b0;
      for (int q = 0; q < flow_count && idle; q++)
        if (received[o][q] != dequeued[o][q] || announced[o][q] != received[o][q] ||
            answered[o][q] != dequeued[o][q] || phantom[o][q] != 0)
          idle = 1'b0;
    end
  end

  initial begin
    errors = 0;
    random_state = 0;
    noise_state = 32'h1b873593;
    cycle = 0;
    phantom_taken = 0;
    for (int o = 0; o < NUM_PORTS; o++)
      sweep_next[o] = NUM_FLOWS;
    for (int o = 0; o < NUM_PORTS; o++)
      for (int q = 0; q < NUM_FLOWS; q++)
        units[o][q] = 0;
  end

endmodule
