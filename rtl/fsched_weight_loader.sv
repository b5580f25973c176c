// Table words on the weight bus that belong to the tile's schedulers.
module fsched_weight_loader
  import fsched_pkg::*;
(
  input  logic [2:0]                  tile_id,
  input  logic                        word_valid,
  input  logic [INDEX_W-1:0]          word_index,
  output logic [1:0][NUM_CLASSES-1:0] input_load,
  output logic [1:0][NUM_CLASSES-1:0] output_load
);

  localparam int OUTPUT_WORDS = NUM_PORTS * NUM_CLASSES;  // first word of the output schedulers

  for (genvar local_port = 0; local_port < 2; local_port++) begin : g_port
    logic [INDEX_W-1:0] input_first;
    logic [INDEX_W-1:0] output_first;

    // Global port 2*tile_id + local_port owns NUM_CLASSES words in each half.
    assign input_first = INDEX_W'(NUM_CLASSES) * INDEX_W'({tile_id, 1'(local_port)});
    assign output_first = INDEX_W'(OUTPUT_WORDS) + input_first;

    for (genvar word = 0; word < NUM_CLASSES; word++) begin : g_word
      assign input_load[local_port][word] = word_valid && word_index == input_first + INDEX_W'(word);
      assign output_load[local_port][word] = word_valid && word_index == output_first + INDEX_W'(word);
    end
  end

endmodule
