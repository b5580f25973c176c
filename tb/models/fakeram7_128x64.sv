// Behavioural model of the kit's 128 x 64 single-port SRAM.
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [128];

  // A real array powers up with random contents
  initial begin
    for (int word = 0; word < 128; word++) begin
      memory[word] = {$urandom, $urandom};
    end
    rd_out = {$urandom, $urandom};
  end

  // The macro has no write mask, and a write leaves rd_out unchanged
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
