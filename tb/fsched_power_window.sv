// Marks the window over which the power check takes the bench's activity.
module fsched_power_window (
  input logic rst_n
);

  initial begin
    @(posedge rst_n);
    $display("POWER WINDOW from %0d ps", $rtoi($realtime * 1000.0 + 0.5));
  end

  final
    $display("POWER WINDOW to %0d ps", $rtoi($realtime * 1000.0 + 0.5));

endmodule

bind fsched_tb fsched_power_window u_power_window (.rst_n(rst_n));
