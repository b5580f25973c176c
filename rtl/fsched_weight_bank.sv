// Shadow and active weights of one scheduler.
module fsched_weight_bank
  import fsched_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,
  input  logic [NUM_CLASSES-1:0]              load,   // one bit per table word
  input  logic [WORD_W-1:0]                   word,
  input  logic                                swap,
  output logic [NUM_FLOWS-1:0][WEIGHT_W-1:0]  weight
);

  localparam int WORD_FLOWS = WORD_W / WEIGHT_W;

  for (genvar index = 0; index < NUM_CLASSES; index++) begin : g_word
    logic                  shadow_clk;
    logic                  active_clk;
    logic [WORD_W-1:0]     shadow;
    logic [WORD_W-1:0]     active;

    // SHADOW
    fsched_clock_gate shadow_gate (
      .clk         (clk),
      .enable      (reset || load[index]),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      if (reset) begin
        shadow <= '0;
      end else begin
        shadow <= word;
      end
    end

    // ACTIVE
    fsched_clock_gate active_gate (
      .clk         (clk),
      .enable      (reset || swap),
      .test_enable (scan_en),
      .gated_clk   (active_clk)
    );

    always_ff @(posedge active_clk) begin
      if (reset) begin
        active <= '0;
      end else begin
        active <= shadow;
      end
    end

    assign weight[index*WORD_FLOWS +: WORD_FLOWS] = active;
  end

endmodule
