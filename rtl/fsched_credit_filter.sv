// Credit lanes that return a credit to one of the tile's input schedulers.
module fsched_credit_filter
  import fsched_pkg::*;
(
  input  logic [2:0]                        tile_id,
  input  logic [NUM_PORTS-1:0]              lane_valid,
  input  logic [NUM_PORTS*LANE_INPUT_W-1:0] lane_input,
  input  logic [NUM_PORTS*LANE_CLASS_W-1:0] lane_class,
  output logic [1:0][NUM_FLOWS-1:0]         credit_return
);

  // Lane o feeds flow o*NUM_CLASSES + class. A class of NUM_CLASSES or above names
  // no flow and is dropped.
  for (genvar local_port = 0; local_port < 2; local_port++) begin : g_port
    for (genvar lane = 0; lane < NUM_PORTS; lane++) begin : g_lane
      logic to_port;

      assign to_port = lane_valid[lane] && lane_input[lane*LANE_INPUT_W +: LANE_INPUT_W] == {tile_id, 1'(local_port)};

      for (genvar class_index = 0; class_index < NUM_CLASSES; class_index++) begin : g_class
        assign credit_return[local_port][lane*NUM_CLASSES + class_index] =
          to_port && lane_class[lane*LANE_CLASS_W +: LANE_CLASS_W] == LANE_CLASS_W'(class_index);
      end
    end
  end

endmodule
