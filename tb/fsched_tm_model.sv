// Traffic-manager models of the sixteen ingress ports.
module fsched_tm_model
  import fsched_pkg::*;
  import fsched_tb_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  int unsigned                    seed,

  // TRAFFIC SETTINGS
  input  logic [NUM_PORTS*NUM_FLOWS-1:0] backlogged,     // flows kept at a backlog of backlog_depth
  input  int                             backlog_depth,  // 1 to 15
  input  int                             len_mode,
  input  int                             len_fixed,
  input  int                             answer_min,
  input  int                             answer_max,
  input  logic                           answer_at_limit, // also answer once the flow has eight grants unanswered
  input  logic                           answer_spread,  // answer the due grant whose part differs most from the last
  input  int                             arrival_batch [NUM_PORTS], // announce a flow only once its backlog is this
                                                                    // or less, 0 for any backlog
  input  logic                           idle_toggle,    // fields that no valid covers flip in every cycle
  input  int                             ready_mode,
  input  int                             ready_percent,
  input  logic [NUM_PORTS-1:0]           ready_off,

  // COMMANDS
  input  logic                           add_valid,
  input  int                             add_port,
  input  int                             add_flow,
  input  int                             add_count,
  input  logic                           add_all,        // add_count packets to every flow
  input  logic                           inject_valid,
  input  logic                           inject_counted, // the arrival's packets are real, kept as the flow takes them
  input  int                             inject_port,
  input  logic                           inject_arr,
  input  int                             inject_arr_flow,
  input  int                             inject_arr_count,
  input  int                             inject_arr_len,
  input  logic                           inject_ans,
  input  int                             inject_ans_flow,
  input  int                             inject_ans_fix,
  input  int                             inject_ans_len,
  input  logic                           sweep_valid,    // announce sweep_count packets to every flow
  input  int                             sweep_count,
  input  int                             rogue_fix,      // when not zero, the fix of every answer

  // LINKS
  output logic [NUM_PORTS-1:0]           tm_req_valid,
  input  logic [NUM_PORTS-1:0]           tm_req_ready,
  output logic [NUM_PORTS-1:0]           tm_req_arr,
  output logic [NUM_PORTS*FLOW_W-1:0]    tm_req_arr_flow,
  output logic [NUM_PORTS*COUNT_W-1:0]   tm_req_arr_count,
  output logic [NUM_PORTS*LEN_W-1:0]     tm_req_arr_len,
  output logic [NUM_PORTS-1:0]           tm_req_ans,
  output logic [NUM_PORTS*FLOW_W-1:0]    tm_req_ans_flow,
  output logic [NUM_PORTS*FIX_W-1:0]     tm_req_ans_fix,
  output logic [NUM_PORTS*LEN_W-1:0]     tm_req_ans_len,
  input  logic [NUM_PORTS-1:0]           tm_gnt_valid,
  output logic [NUM_PORTS-1:0]           tm_gnt_ready,
  input  logic [NUM_PORTS*FLOW_W-1:0]    tm_gnt_flow,
  input  logic [NUM_PORTS*LEN_W-1:0]     tm_gnt_len,

  output int                             errors,
  output logic                           idle
);

  localparam int DEPTH = 64;
  localparam int TO_GRANT = 4;   // an arrival sent in cycle n meets the grant at the port in cycle n + 4, with ready high
  localparam int RING = 8;

  // FLOW STATE
  int created   [NUM_PORTS][NUM_FLOWS];
  int announced [NUM_PORTS][NUM_FLOWS];   // arrival parts transferred
  int granted   [NUM_PORTS][NUM_FLOWS];
  int answered  [NUM_PORTS][NUM_FLOWS];   // answer parts transferred

  // STATISTICS
  int units [NUM_PORTS][NUM_FLOWS];       // length granted

  // ANSWER QUEUES
  int answer_flow   [NUM_PORTS][DEPTH];
  int answer_seq    [NUM_PORTS][DEPTH];
  int answer_charge [NUM_PORTS][DEPTH];
  int answer_time   [NUM_PORTS][DEPTH];
  int answer_head   [NUM_PORTS];
  int answer_tail   [NUM_PORTS];
  int answer_latest [NUM_PORTS];

  int                   arrival_next  [NUM_PORTS];
  logic [NUM_PORTS-1:0] pending_raw;
  logic [NUM_PORTS-1:0] inject_waiting;
  logic                 inject_arr_hold [NUM_PORTS];
  int                   inject_fields   [NUM_PORTS][7];
  int                   sweep_next      [NUM_PORTS];
  int                   sweep_amount;
  logic [NUM_PORTS-1:0] pending_sweep;
  logic [NUM_PORTS-1:0] grant_waited;
  logic [NUM_PORTS-1:0] inject_count_hold;
  logic [NUM_PORTS-1:0] pending_counted;
  logic                 keep_valid [NUM_PORTS][RING];
  int                   keep_flow  [NUM_PORTS][RING];
  int                   keep_count [NUM_PORTS][RING];
  int                   grant_flow_held [NUM_PORTS];
  int                   grant_len_held  [NUM_PORTS];
  int                   ready_left      [NUM_PORTS];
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

  function automatic int length_of(int port, int flow, int seq);
    return packet_len(len_mode, len_fixed, seed, port, flow, seq);
  endfunction

  // ANSWER CHOICE
  // Grants of different flows may be answered in any order, those of one flow in the order of the
  // grants. A spread answer is the due one, among the first SPREAD_WINDOW in the queue that are the
  // oldest of their flow, whose fields differ in the most bits from the answer part on the port.
  // The oldest one goes first once it is SPREAD_LATE cycles past due, so that none waits for long.
  // The spread choice takes no rogue fix and no answer at the limit, which only other runs use.
  localparam int SPREAD_WINDOW = 16;
  localparam int SPREAD_LATE   = 8;

  function automatic logic [FLOW_W+FIX_W+LEN_W-1:0] answer_fields(int port, int position);
    int slot;
    int flow;
    int seq;
    slot = position % DEPTH;
    flow = answer_flow[port][slot];
    seq = answer_seq[port][slot];
    return {FLOW_W'(flow), FIX_W'(length_of(port, flow, seq) - answer_charge[port][slot]),
            (seq + 1 < created[port][flow]) ? LEN_W'(length_of(port, flow, seq + 1)) : LEN_W'(0)};
  endfunction

  function automatic int spread_choice(int port, logic [FLOW_W+FIX_W+LEN_W-1:0] last);
    logic [NUM_FLOWS-1:0] older;
    int slot;
    int best;
    int best_bits;
    int bits;
    older = '0;
    best = -1;
    best_bits = -1;
    for (int k = 0; k < SPREAD_WINDOW && answer_head[port] + k < answer_tail[port]; k++) begin
      slot = (answer_head[port] + k) % DEPTH;
      if (answer_time[port][slot] <= cycle && !older[answer_flow[port][slot]]) begin
        bits = $countones(answer_fields(port, answer_head[port] + k) ^ last);
        if (bits > best_bits) begin
          best = k;
          best_bits = bits;
        end
      end
      older[answer_flow[port][slot]] = 1'b1;
    end
    if (answer_time[port][answer_head[port] % DEPTH] + SPREAD_LATE <= cycle)
      best = 0;
    return best;
  endfunction

  // Takes entry k of a port's answer queue out, closing the gap.
  task automatic take_answer(int port, int k);
    int from;
    int to;
    for (int position = answer_head[port] + k; position > answer_head[port]; position--) begin
      to = position % DEPTH;
      from = (position - 1) % DEPTH;
      answer_flow[port][to]   = answer_flow[port][from];
      answer_seq[port][to]    = answer_seq[port][from];
      answer_charge[port][to] = answer_charge[port][from];
      answer_time[port][to]   = answer_time[port][from];
    end
    answer_head[port] += 1;
  endtask

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR tm cycle %0d: %s", cycle, text);
  endtask

  // Loops run to these variables rather than to constants, to keep the simulator from unrolling them.
  int port_count = NUM_PORTS;
  int flow_count = NUM_FLOWS;

  always @(posedge clk) begin
    int flow;
    int charge;
    int seq;
    int real_len;
    int count;
    int room;
    int slot;
    int delay;
    logic arrival;
    logic answer;
    logic [NUM_FLOWS-1:0] port_backlogged;

    cycle = cycle + 1;

    if (!rst_n) begin
      // PLANE RESET
      for (int p = 0; p < port_count; p++) begin
        for (int f = 0; f < flow_count; f++) begin
          created[p][f]    = 0;
          announced[p][f]  = 0;
          granted[p][f]    = 0;
          answered[p][f]   = 0;
        end
        answer_head[p]   = 0;
        answer_tail[p]   = 0;
        answer_latest[p] = 0;
        arrival_next[p]  = 0;
        ready_left[p]    = 0;
        for (int r = 0; r < RING; r++)
          keep_valid[p][r] = 1'b0;
      end
      pending_counted = '0;
      pending_raw    = '0;
      inject_waiting = '0;
      pending_sweep  = '0;
      for (int p = 0; p < port_count; p++)
        sweep_next[p] = NUM_FLOWS;
      grant_waited   = '0;
      ready_level    = '1;
      if (random_state == 0)
        random_state = mix(seed ^ 32'h51ed270b);
      tm_req_valid     <= '0;
      tm_req_arr       <= '0;
      tm_req_ans       <= '0;
      tm_req_arr_flow  <= '0;
      tm_req_arr_count <= '0;
      tm_req_arr_len   <= '0;
      tm_req_ans_flow  <= '0;
      tm_req_ans_fix   <= '0;
      tm_req_ans_len   <= '0;
      tm_gnt_ready     <= '0;
    end else begin
      if (inject_valid && inject_port >= 0 && inject_port < NUM_PORTS) begin
        inject_waiting[inject_port] = 1'b1;
        inject_arr_hold[inject_port] = inject_arr;
        inject_count_hold[inject_port] = inject_counted;
        inject_fields[inject_port][0] = inject_arr_flow;
        inject_fields[inject_port][1] = inject_arr_count;
        inject_fields[inject_port][2] = inject_arr_len;
        inject_fields[inject_port][3] = int'(inject_ans);
        inject_fields[inject_port][4] = inject_ans_flow;
        inject_fields[inject_port][5] = inject_ans_fix;
        inject_fields[inject_port][6] = inject_ans_len;
      end
      if (sweep_valid) begin
        sweep_amount = sweep_count;
        for (int p = 0; p < port_count; p++)
          sweep_next[p] = 0;
      end

      for (int p = 0; p < port_count; p++) begin
        logic req_done;

        // REQUEST TRANSFER
        req_done = tm_req_valid[p] && tm_req_ready[p];
        // Only what fits under a backlog of 15 is kept. That is judged once the grants that the
        // flow takes up to the arrival's own cycle are seen at the port.
        if (req_done && tm_req_arr[p] && (pending_sweep[p] || pending_counted[p])) begin
          slot = (cycle + TO_GRANT) % RING;
          keep_valid[p][slot] = 1'b1;
          keep_flow[p][slot]  = int'(tm_req_arr_flow[p*FLOW_W +: FLOW_W]);
          keep_count[p][slot] = int'(tm_req_arr_count[p*COUNT_W +: COUNT_W]);
        end
        if (req_done && !pending_raw[p]) begin
          if (tm_req_arr[p] && !pending_sweep[p]) begin
            flow = int'(tm_req_arr_flow[p*FLOW_W +: FLOW_W]);
            announced[p][flow] += int'(tm_req_arr_count[p*COUNT_W +: COUNT_W]);
          end
          if (tm_req_ans[p]) begin
            flow = int'(tm_req_ans_flow[p*FLOW_W +: FLOW_W]);
            answered[p][flow] += 1;
          end
        end

        // GRANT HOLD RULE
        if (grant_waited[p]) begin
          if (!tm_gnt_valid[p])
            fail($sformatf("port %0d: grant withdrawn while waiting for ready", p));
          else if (int'(tm_gnt_flow[p*FLOW_W +: FLOW_W]) != grant_flow_held[p] ||
                   int'(tm_gnt_len[p*LEN_W +: LEN_W]) != grant_len_held[p])
            fail($sformatf("port %0d: grant payload changed while waiting (flow %0d len %0d, was %0d len %0d)",
                           p, tm_gnt_flow[p*FLOW_W +: FLOW_W], tm_gnt_len[p*LEN_W +: LEN_W],
                           grant_flow_held[p], grant_len_held[p]));
        end
        grant_waited[p] = tm_gnt_valid[p] && !tm_gnt_ready[p];
        grant_flow_held[p] = int'(tm_gnt_flow[p*FLOW_W +: FLOW_W]);
        grant_len_held[p] = int'(tm_gnt_len[p*LEN_W +: LEN_W]);

        // GRANT TRANSFER
        if (tm_gnt_valid[p] && tm_gnt_ready[p]) begin
          flow = int'(tm_gnt_flow[p*FLOW_W +: FLOW_W]);
          charge = int'(tm_gnt_len[p*LEN_W +: LEN_W]);
          if (flow >= NUM_FLOWS) begin
            fail($sformatf("port %0d: grant names flow %0d", p, flow));
          end else if (announced[p][flow] <= granted[p][flow]) begin
            fail($sformatf("port %0d: grant of flow %0d, which has no packet announced and not granted", p, flow));
          end else begin
            seq = granted[p][flow];
            real_len = length_of(p, flow, seq);
            if (charge != MAX_LEN && charge != real_len)
              fail($sformatf("port %0d flow %0d: grant charged %0d, head was %0d", p, flow, charge, real_len));
            else if (charge != MAX_LEN && answered[p][flow] < granted[p][flow])
              fail($sformatf("port %0d flow %0d: grant charged the head %0d while a grant was unanswered",
                             p, flow, charge));
            if (granted[p][flow] - answered[p][flow] >= CREDITS)
              fail($sformatf("port %0d flow %0d: a ninth grant while eight are unanswered", p, flow));
            granted[p][flow] += 1;
            units[p][flow] += real_len;

            slot = answer_tail[p] % DEPTH;
            if (answer_tail[p] - answer_head[p] >= DEPTH)
              fail($sformatf("port %0d: answer queue overflow", p));
            delay = answer_min;
            if (answer_max > answer_min)
              delay += int'(draw() % (answer_max - answer_min + 1));
            if (cycle - 1 + delay > answer_latest[p])
              answer_latest[p] = cycle - 1 + delay;
            answer_flow[p][slot]   = flow;
            answer_seq[p][slot]    = seq;
            answer_charge[p][slot] = charge;
            // A spread answer keeps only the order within its flow, so its time is its own.
            answer_time[p][slot]   = answer_spread ? cycle - 1 + delay : answer_latest[p];
            answer_tail[p] += 1;
          end
        end

        // PACKETS KEPT
        slot = cycle % RING;
        if (keep_valid[p][slot]) begin
          keep_valid[p][slot] = 1'b0;
          flow = keep_flow[p][slot];
          room = 15 - (announced[p][flow] - granted[p][flow]);
          count = keep_count[p][slot];
          if (count > room)
            count = room;
          announced[p][flow] += count;
          created[p][flow] += count;
        end

        // PACKET SOURCES
        port_backlogged = backlogged[p*NUM_FLOWS +: NUM_FLOWS];
        for (int f = 0; f < flow_count; f++) begin
          if (port_backlogged[f] && created[p][f] - granted[p][f] < backlog_depth)
            created[p][f] = granted[p][f] + backlog_depth;
          if (add_all)
            created[p][f] += add_count;
          if (created[p][f] - answered[p][f] >= DEPTH - 2)
            fail($sformatf("port %0d flow %0d: too many packets held", p, f));
        end
        if (add_valid && add_port == p)
          created[p][add_flow] += add_count;

        // NEXT REQUEST
        if (req_done || !tm_req_valid[p]) begin
          pending_raw[p] = 1'b0;
          pending_sweep[p] = 1'b0;
          pending_counted[p] = 1'b0;
          if (inject_waiting[p]) begin
            inject_waiting[p] = 1'b0;
            pending_raw[p] = 1'b1;
            pending_counted[p] = inject_count_hold[p];
            tm_req_valid[p] <= 1'b1;
            tm_req_arr[p]   <= inject_arr_hold[p];
            tm_req_arr_flow[p*FLOW_W +: FLOW_W]    <= FLOW_W'(inject_fields[p][0]);
            tm_req_arr_count[p*COUNT_W +: COUNT_W] <= COUNT_W'(inject_fields[p][1]);
            tm_req_arr_len[p*LEN_W +: LEN_W]       <= LEN_W'(inject_fields[p][2]);
            tm_req_ans[p]   <= inject_fields[p][3][0];
            tm_req_ans_flow[p*FLOW_W +: FLOW_W]    <= FLOW_W'(inject_fields[p][4]);
            tm_req_ans_fix[p*FIX_W +: FIX_W]       <= FIX_W'(inject_fields[p][5]);
            tm_req_ans_len[p*LEN_W +: LEN_W]       <= LEN_W'(inject_fields[p][6]);
          end else begin
            // arrival part, round robin over flows with packets to announce
            arrival = 1'b0;
            if (sweep_next[p] < NUM_FLOWS) begin
              arrival = 1'b1;
              pending_sweep[p] = 1'b1;
              flow = sweep_next[p];
              sweep_next[p] += 1;
              tm_req_arr_flow[p*FLOW_W +: FLOW_W]    <= FLOW_W'(flow);
              tm_req_arr_count[p*COUNT_W +: COUNT_W] <= COUNT_W'(sweep_amount);
              tm_req_arr_len[p*LEN_W +: LEN_W]       <= LEN_W'(length_of(p, flow, granted[p][flow]));
            end
            for (int k = 0; k < flow_count && !arrival; k++) begin
              flow = (arrival_next[p] + k) % NUM_FLOWS;
              room = 15 - (announced[p][flow] - granted[p][flow]);
              count = created[p][flow] - announced[p][flow];
              if (count > 0 && room > 0 && (arrival_batch[p] == 0 || 15 - room <= arrival_batch[p])) begin
                if (count > room)
                  count = room;
                arrival = 1'b1;
                arrival_next[p] = (flow + 1) % NUM_FLOWS;
                tm_req_arr_flow[p*FLOW_W +: FLOW_W]    <= FLOW_W'(flow);
                tm_req_arr_count[p*COUNT_W +: COUNT_W] <= COUNT_W'(count);
                tm_req_arr_len[p*LEN_W +: LEN_W]       <= LEN_W'(length_of(p, flow, granted[p][flow]));
              end
            end
            tm_req_arr[p] <= arrival;
            if (!arrival && idle_toggle) begin
              tm_req_arr_flow[p*FLOW_W +: FLOW_W]    <= ~tm_req_arr_flow[p*FLOW_W +: FLOW_W];
              tm_req_arr_count[p*COUNT_W +: COUNT_W] <= ~tm_req_arr_count[p*COUNT_W +: COUNT_W];
              tm_req_arr_len[p*LEN_W +: LEN_W]       <= ~tm_req_arr_len[p*LEN_W +: LEN_W];
            end

            // answer part, oldest grant first unless spread
            answer = 1'b0;
            if (answer_spread && answer_head[p] != answer_tail[p]) begin
              slot = spread_choice(p, {tm_req_ans_flow[p*FLOW_W +: FLOW_W], tm_req_ans_fix[p*FIX_W +: FIX_W],
                                       tm_req_ans_len[p*LEN_W +: LEN_W]});
              if (slot >= 0) begin
                answer = 1'b1;
                {tm_req_ans_flow[p*FLOW_W +: FLOW_W], tm_req_ans_fix[p*FIX_W +: FIX_W],
                 tm_req_ans_len[p*LEN_W +: LEN_W]} <= answer_fields(p, answer_head[p] + slot);
                take_answer(p, slot);
              end
            end else if (answer_head[p] != answer_tail[p]) begin
              slot = answer_head[p] % DEPTH;
              flow = answer_flow[p][slot];
              if (answer_time[p][slot] <= cycle ||
                  (answer_at_limit && granted[p][flow] - answered[p][flow] >= CREDITS)) begin
                answer = 1'b1;
                seq = answer_seq[p][slot];
                answer_head[p] += 1;
                tm_req_ans_flow[p*FLOW_W +: FLOW_W] <= FLOW_W'(flow);
                tm_req_ans_fix[p*FIX_W +: FIX_W]    <= (rogue_fix != 0) ? FIX_W'(rogue_fix) :
                                                       FIX_W'(length_of(p, flow, seq) - answer_charge[p][slot]);
                tm_req_ans_len[p*LEN_W +: LEN_W]    <= (seq + 1 < created[p][flow]) ?
                                                       LEN_W'(length_of(p, flow, seq + 1)) : '0;
              end
            end
            tm_req_ans[p] <= answer;
            if (!answer && idle_toggle) begin
              tm_req_ans_flow[p*FLOW_W +: FLOW_W] <= ~tm_req_ans_flow[p*FLOW_W +: FLOW_W];
              tm_req_ans_fix[p*FIX_W +: FIX_W]    <= ~tm_req_ans_fix[p*FIX_W +: FIX_W];
              tm_req_ans_len[p*LEN_W +: LEN_W]    <= ~tm_req_ans_len[p*LEN_W +: LEN_W];
            end
            tm_req_valid[p] <= arrival || answer;
            // The payload is undefined while valid is low, so it carries noise, part valids too.
            if (!(arrival || answer) && idle_toggle) begin
              tm_req_arr[p] <= ~tm_req_arr[p];
              tm_req_ans[p] <= ~tm_req_ans[p];
            end else if (!(arrival || answer)) begin
              tm_req_arr[p] <= 1'(noise());
              tm_req_arr_flow[p*FLOW_W +: FLOW_W] <= FLOW_W'(noise());
              tm_req_arr_count[p*COUNT_W +: COUNT_W] <= COUNT_W'(noise());
              tm_req_arr_len[p*LEN_W +: LEN_W] <= LEN_W'(noise());
              tm_req_ans[p] <= 1'(noise());
              tm_req_ans_flow[p*FLOW_W +: FLOW_W] <= FLOW_W'(noise());
              tm_req_ans_fix[p*FIX_W +: FIX_W] <= FIX_W'(noise());
              tm_req_ans_len[p*LEN_W +: LEN_W] <= LEN_W'(noise());
            end
          end
        end

        // GRANT READY PATTERN
        if (ready_off[p]) begin
          tm_gnt_ready[p] <= 1'b0;
        end else if (ready_mode == READY_RANDOM) begin
          tm_gnt_ready[p] <= (draw() % 100) < ready_percent;
        end else if (ready_mode == READY_STRETCH) begin
          if (ready_left[p] <= 0) begin
            ready_level[p] = !ready_level[p];
            if (ready_level[p])
              ready_left[p] = 1 + int'(draw() % 40);
            else if (draw() % 6 == 0)
              ready_left[p] = 100 + int'(draw() % 200);
            else
              ready_left[p] = 1 + int'(draw() % 12);
          end
          ready_left[p] -= 1;
          tm_gnt_ready[p] <= ready_level[p];
        end else if (ready_mode == READY_PERIODIC) begin
          tm_gnt_ready[p] <= (cycle + 3 * p) % READY_PERIOD != 0;
        end else begin
          tm_gnt_ready[p] <= 1'b1;
        end
      end
    end

    // DRAINED
    // The search stops at the first flow with work left, which under traffic is one of the first.
    idle = (tm_req_valid == '0) && (inject_waiting == '0);
    for (int p = 0; p < port_count && idle; p++) begin
      if (answer_head[p] != answer_tail[p] || sweep_next[p] < NUM_FLOWS)
        idle = 1'b0;
      for (int r = 0; r < RING; r++)
        if (keep_valid[p][r])
          idle = 1'b0;
      for (int f = 0; f < flow_count && idle; f++)
        if (created[p][f] != granted[p][f] || announced[p][f] != created[p][f] || answered[p][f] != granted[p][f])
          idle = 1'b0;
    end
  end

  initial begin
    errors = 0;
    random_state = 0;
    noise_state = 32'h1b873593;
    cycle = 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      sweep_next[p] = NUM_FLOWS;
      for (int f = 0; f < NUM_FLOWS; f++)
        units[p][f] = 0;
    end
  end

endmodule
