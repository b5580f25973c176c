// East credit registers that drive the credit broadcast to every tile.
module fsched_credit_bus
  import fsched_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic [NUM_PORTS-1:0]              lane_valid,
  input  logic [NUM_PORTS*LANE_INPUT_W-1:0] lane_input,
  input  logic [NUM_PORTS*LANE_CLASS_W-1:0] lane_class,
  output logic [NUM_PORTS-1:0]              credit_valid,
  output logic [NUM_PORTS*LANE_INPUT_W-1:0] credit_input,
  output logic [NUM_PORTS*LANE_CLASS_W-1:0] credit_class
);

  // LANE VALID
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_valid <= '0;
    end else begin
      credit_valid <= lane_valid;
    end
  end

  // LANE PAYLOAD
  always_ff @(posedge clk) begin
    credit_input <= lane_input;
    credit_class <= lane_class;
  end

endmodule
