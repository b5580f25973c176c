// Probe in every clock gate, counting its gated clock edges while the bench watches.
module fsched_gate_probe
  import fsched_tb_pkg::*;
(
  input logic GCLK
);

  initial gate_probes++;

  always @(posedge GCLK) begin
    if (gate_watch) begin
      gate_edges++;
      if (gate_edges <= 8)
        $display("ERROR bench: gated clock edge in an idle window at %m");
    end
  end

endmodule

// The kit's gate cell stands in the RTL wrapper, in a flattened design and in a netlist alike.
bind ICGx2_ASAP7_75t_R fsched_gate_probe u_idle_probe (.GCLK(GCLK));
