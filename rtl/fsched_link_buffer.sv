// Grant or dequeue buffer of one port, with its head entry on the port.
module fsched_link_buffer #(
  parameter int WIDTH     = 12,
  parameter int DEPTH     = 6,
  parameter int THRESHOLD = 4
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             hold
);

  logic [DEPTH-1:0]            valid_q;   // entries 0 to count-1 are full
  logic [DEPTH-1:0][WIDTH-1:0] entry_q;   // entry 0 is the head
  logic                        hold_q;

  logic [DEPTH-1:0]            valid_keep;
  logic [DEPTH-1:0]            valid_shift;
  logic [DEPTH-1:0]            valid_popped;
  logic [DEPTH-1:0]            valid_next;
  logic [DEPTH-1:0][WIDTH-1:0] entry_keep;
  logic [DEPTH-1:0][WIDTH-1:0] entry_shift;
  logic [DEPTH-1:0][WIDTH-1:0] entry_popped;
  logic [DEPTH-1:0][WIDTH-1:0] entry_next;

  // NEXT STATE WITHOUT AND WITH A POP
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             below_valid;
    logic             above_valid;
    logic [WIDTH-1:0] above_entry;
    logic             load_keep;
    logic             load_shift;

    if (i == 0) begin : g_head
      assign below_valid = 1'b1;
    end else begin : g_body
      assign below_valid = valid_q[i-1];
    end

    if (i == DEPTH - 1) begin : g_tail
      assign above_valid = 1'b0;
      assign above_entry = in_data;
    end else begin : g_inner
      assign above_valid = valid_q[i+1];
      assign above_entry = entry_q[i+1];
    end

    assign load_keep = in_valid & below_valid & ~valid_q[i];
    assign load_shift = in_valid & valid_q[i] & ~above_valid;

    assign valid_keep[i] = valid_q[i] | load_keep;
    assign valid_shift[i] = above_valid | load_shift;

    assign entry_keep[i] = load_keep ? in_data : entry_q[i];
    assign entry_shift[i] = above_valid ? above_entry : (load_shift ? in_data : entry_q[i]);

    assign entry_popped[i] = valid_q[0] ? entry_shift[i] : entry_keep[i];
  end

  // SELECT BY THE PORT READY
  // The ready arrives late in the cycle, so every other term is settled from
  // flops and the ready drives only the last mux level.
  assign valid_popped = valid_q[0] ? valid_shift : valid_keep;
  assign valid_next = out_ready ? valid_popped : valid_keep;
  assign entry_next = out_ready ? entry_popped : entry_keep;

  // REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= '0;
      hold_q <= 1'b0;
      entry_q[0] <= '0;
    end else begin
      valid_q <= valid_next;
      hold_q <= valid_next[THRESHOLD-1];
      entry_q[0] <= entry_next[0];
    end
  end

  // Only the head is reset. A body entry is always loaded before it is valid.
  always_ff @(posedge clk) begin
    entry_q[DEPTH-1:1] <= entry_next[DEPTH-1:1];
  end

  assign out_valid = valid_q[0];
  assign out_data = entry_q[0];
  assign hold = hold_q;

  // NO OVERFLOW
  // Simulation only. A grant or dequeue offered to a full buffer would be lost
  // with its credit, and the hold threshold must prevent it. Random start states
  // can break it before the first reset, so it is checked from the edge after
  // the first reset.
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

  no_overflow: assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0) !(in_valid && valid_q[DEPTH-1] && !(valid_q[0] && out_ready)));
`endif

endmodule
