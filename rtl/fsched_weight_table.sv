// Weight table with its clear, read-modify-write and commit copy engines.
module fsched_weight_table
  import fsched_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,

  // REQUESTS FROM THE AXI SLAVE
  input  logic                       request,         // level, held until acknowledged
  input  logic [1:0]                 request_op,
  input  logic [INDEX_W-1:0]         request_word,
  input  logic                       request_half,
  input  logic [31:0]                request_data,
  input  logic [3:0]                 request_strobe,
  output logic                       acknowledge,     // level, held until the request falls
  output logic                       pending,         // an access is held or acknowledged
  output logic [31:0]                response_data,

  // STATUS
  output logic                       busy,
  output logic                       clearing,
  output logic [ERR_W-1:0]           errors,
  output logic [15:0]                commits,

  // TILES
  input  logic [NUM_TILES*ERR_W-1:0] link_error,
  output logic                       weight_valid,
  output logic [INDEX_W-1:0]         weight_index,
  output logic [WORD_W-1:0]          weight_data,
  output logic                       weight_swap
);

  typedef enum logic [2:0] {
    S_CLEAR,
    S_IDLE,
    S_COPY,
    S_COPY_WAIT,
    S_ACCESS_ISSUE,
    S_ACCESS_DATA
  } state_t;

  state_t               state_q;
  logic [INDEX_W-1:0]   clear_index_q;
  logic [INDEX_W-1:0]   copy_index_q;
  logic                 clearing_q;
  logic                 taken_q;
  logic                 acknowledge_q;
  logic                 take;
  logic                 execute_commit;
  logic                 execute_clear;
  logic                 access_done;
  logic                 payload_clk;
  logic [1:0]           op_q;
  logic [INDEX_W-1:0]   word_q;
  logic                 half_q;
  logic [31:0]          data_q;
  logic [3:0]           strobe_q;
  logic                 command_enable_q;
  logic                 command_write_q;
  logic [INDEX_W-1:0]   command_address_q;
  logic                 command_copy_q;
  logic                 command_last_q;
  logic [WORD_W-1:0]    command_data_q;
  logic [WORD_W-1:0]    read_data;
  logic [WORD_W-1:0]    merged_data;
  logic                 issue_clear;
  logic                 issue_copy;
  logic                 issue_access_read;
  logic                 issue_access_write;
  logic                 copy_last;
  logic                 write_data_clk;
  logic                 response_clk;
  logic                 read_copy_q;
  logic                 read_last_q;
  logic [INDEX_W-1:0]   read_index_q;
  logic                 weight_last_q;
  logic                 weight_clk;
  logic                 swap_now;
  logic                 busy_q;
  logic                 held_q;
  logic [15:0]          commits_q;
  logic [ERR_W-1:0]     error_pulse_q;
  logic [ERR_W-1:0]     error_any;
  logic [ERR_W-1:0]     error_clear;
  logic [ERR_W-1:0]     errors_q;

  // HANDSHAKE
  assign take = request & ~acknowledge_q & ~taken_q;
  assign execute_commit = taken_q & (op_q == OP_COMMIT);
  assign execute_clear = taken_q & (op_q == OP_CLEAR_ERRORS);
  assign access_done = (state_q == S_ACCESS_DATA);

  always_ff @(posedge clk) begin
    if (reset) begin
      taken_q <= 1'b0;
      acknowledge_q <= 1'b0;
    end else begin
      if (take) begin
        taken_q <= 1'b1;
      end else if (execute_commit || execute_clear || access_done) begin
        taken_q <= 1'b0;
      end

      if (execute_commit || execute_clear || access_done) begin
        acknowledge_q <= 1'b1;
      end else if (!request) begin
        acknowledge_q <= 1'b0;
      end
    end
  end

  assign acknowledge = acknowledge_q;
  assign pending = taken_q | acknowledge_q;

  // REQUEST PAYLOAD
  // The payload is copied when the request is taken, so an AXI reset cannot
  // change an access that the core has already started.
  fsched_clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (take | reset),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    if (reset) begin
      op_q <= OP_READ;
      word_q <= '0;
      half_q <= 1'b0;
      data_q <= '0;
      strobe_q <= '0;
    end else begin
      op_q <= request_op;
      word_q <= request_word;
      half_q <= request_half;
      data_q <= request_data;
      strobe_q <= request_strobe;
    end
  end

  // MEMORY COMMAND REGISTERS
  assign issue_clear = (state_q == S_CLEAR);
  assign issue_copy = (state_q == S_COPY);
  assign issue_access_read = (state_q == S_IDLE) & ~busy_q & taken_q & (op_q == OP_READ || op_q == OP_WRITE);
  assign issue_access_write = access_done & (op_q == OP_WRITE);
  assign copy_last = (copy_index_q == INDEX_W'(USED_WORDS - 1));

  always_ff @(posedge clk) begin
    if (reset) begin
      command_enable_q <= 1'b0;
      command_write_q <= 1'b0;
      command_address_q <= '0;
      command_copy_q <= 1'b0;
      command_last_q <= 1'b0;
    end else begin
      command_enable_q <= issue_clear | issue_copy | issue_access_read | issue_access_write;
      command_write_q <= issue_clear | issue_access_write;
      command_copy_q <= issue_copy;
      command_last_q <= issue_copy & copy_last;
      if (issue_clear) begin
        command_address_q <= clear_index_q;
      end else if (issue_copy) begin
        command_address_q <= copy_index_q;
      end else if (issue_access_read || issue_access_write) begin
        command_address_q <= word_q;
      end
    end
  end

  // WRITE DATA
  fsched_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (issue_clear | issue_access_write | reset),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    if (reset || issue_clear) begin
      command_data_q <= '0;
    end else begin
      command_data_q <= merged_data;
    end
  end

  // BYTE MERGE
  // The macro has no write mask, so the bytes that the strobes leave out are
  // taken from the word just read.
  for (genvar b = 0; b < 8; b++) begin : g_merge
    logic selected;

    assign selected = (half_q == 1'(b / 4)) & strobe_q[b % 4];
    assign merged_data[8*b +: 8] = selected ? data_q[8*(b % 4) +: 8] : read_data[8*b +: 8];
  end

  // MEMORY
  fsched_sram_128x64 u_sram (
    .clk          (clk),
    .chip_enable  (command_enable_q),
    .write_enable (command_write_q),
    .address      (command_address_q),
    .write_data   (command_data_q),
    .read_data    (read_data)
  );

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= S_CLEAR;
      clear_index_q <= '0;
      copy_index_q <= '0;
      clearing_q <= 1'b1;
    end else begin
      case (state_q)
        S_CLEAR: begin
          clear_index_q <= clear_index_q + 1'b1;
          if (clear_index_q == INDEX_W'(TABLE_WORDS - 1)) begin
            state_q <= S_IDLE;
            clearing_q <= 1'b0;
          end
        end
        S_IDLE: begin
          copy_index_q <= '0;
          if (busy_q) begin
            state_q <= S_COPY;
          end else if (issue_access_read) begin
            state_q <= S_ACCESS_ISSUE;
          end
        end
        S_COPY: begin
          copy_index_q <= copy_index_q + 1'b1;
          if (copy_last) begin
            state_q <= S_COPY_WAIT;
          end
        end
        S_COPY_WAIT: begin
          if (swap_now) begin
            state_q <= S_IDLE;
          end
        end
        S_ACCESS_ISSUE: begin
          state_q <= S_ACCESS_DATA;
        end
        S_ACCESS_DATA: begin
          state_q <= S_IDLE;
        end
        default: begin
          state_q <= S_IDLE;
        end
      endcase
    end
  end

  assign clearing = clearing_q;

  // READ RESPONSE
  fsched_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (access_done | reset),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (reset) begin
      response_data <= '0;
    end else begin
      response_data <= half_q ? read_data[63:32] : read_data[31:0];
    end
  end

  // WEIGHT BUS
  always_ff @(posedge clk) begin
    if (reset) begin
      read_copy_q <= 1'b0;
      read_last_q <= 1'b0;
      read_index_q <= '0;
      weight_valid <= 1'b0;
      weight_index <= '0;
      weight_last_q <= 1'b0;
      weight_swap <= 1'b0;
    end else begin
      read_copy_q <= command_copy_q;
      read_last_q <= command_last_q;
      read_index_q <= command_address_q;
      weight_valid <= read_copy_q;
      weight_index <= read_index_q;
      weight_last_q <= read_last_q;
      weight_swap <= swap_now;
    end
  end

  fsched_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (read_copy_q | reset),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    if (reset) begin
      weight_data <= '0;
    end else begin
      weight_data <= read_data;
    end
  end

  // The swap follows the last word by one cycle, so every tile has loaded it.
  assign swap_now = weight_last_q;

  // COMMIT STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      busy_q <= 1'b0;
      held_q <= 1'b0;
      commits_q <= '0;
    end else begin
      if (swap_now) begin
        busy_q <= held_q | execute_commit;
        held_q <= 1'b0;
        commits_q <= commits_q + 1'b1;
      end else begin
        busy_q <= busy_q | execute_commit;
        held_q <= held_q | (execute_commit & busy_q);
      end
    end
  end

  assign busy = busy_q;
  assign commits = commits_q;

  // ERRORS
  always_comb begin
    error_any = '0;
    for (int t = 0; t < NUM_TILES; t++) begin
      error_any = error_any | link_error[t*ERR_W +: ERR_W];
    end
  end

  assign error_clear = execute_clear ? (data_q[ERR_W-1:0] & {ERR_W{strobe_q[0]}}) : '0;

  // A new error wins over a clear of the same bit in the same cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      error_pulse_q <= '0;
      errors_q <= '0;
    end else begin
      error_pulse_q <= error_any;
      errors_q <= (errors_q & ~error_clear) | error_pulse_q;
    end
  end

  assign errors = errors_q;

  // WHOLE COPIES
  // Simulation only. The tiles move shadow to weight at the swap, so every used
  // word must have gone out on the weight bus, in order, since the last swap.
  // Random start states can break it before the first reset, so it is checked
  // from the edge after the first reset.
`ifndef SYNTHESIS
  logic reset_seen;
  logic checking;
  int   copied_words;

  initial begin
    reset_seen = 1'b0;
    checking = 1'b0;
  end

  always @(posedge clk) begin
    if (reset === 1'b1) begin
      reset_seen <= 1'b1;
    end
    checking <= reset_seen;
    if (reset !== 1'b0 || weight_swap) begin
      copied_words <= 0;
    end else if (weight_valid) begin
      copied_words <= copied_words + 1;
    end
  end

  copy_in_order: assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0) weight_valid |-> !weight_swap && weight_index == INDEX_W'(copied_words));
  swap_after_copy: assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0) weight_swap |-> copied_words == USED_WORDS);
`endif

endmodule
