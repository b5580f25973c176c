// Shifts a stimulus through every scan chain of the tile or the top netlist and prints the scan outputs.
`timescale 1ns/1ps

module fsched_scan_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int CYCLES = `SCAN_CYCLES;
  localparam real HALF_PERIOD = 5.0;  // scan_clk at 100 MHz

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [CYCLES];
  string stimulus_file;

  // DESIGN IN SHIFT MODE
`ifdef SCAN_TOP
  fsched dut (
    .clk(1'b0),
    .clk_axi(1'b0),
    .scan_clk(clock),
    .rst_n(1'b1),
    .rst_axi_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  fsched_tile dut (
    .clk(clock),
    .core_reset(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // CLOCK
  always #(HALF_PERIOD) clock = ~clock;

  // SHIFT
  // Each cycle drives the next stimulus bits while the clock is low and samples the outputs just
  // before the rising edge, so sample n shows the bit driven in cycle n minus the chain length.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file)) begin
      $fatal(1, "no +stimulus file given");
    end
    $readmemb(stimulus_file, stimulus);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      #(HALF_PERIOD - 1.0);
      $display("SCAN_OUT %0d %b", cycle, scan_out);
      #(HALF_PERIOD + 1.0);
    end
    $finish;
  end

endmodule
