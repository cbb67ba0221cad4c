module u3a_macro_clocks
  import u3a_bench::*;
(
  input logic rclk,
  input logic wclk
);

  always @(posedge rclk)
    macro_clock_edges++;

  always @(posedge wclk)
    macro_clock_edges++;

endmodule

// every macro instance, in the RTL and in both netlists, is watched by its type
bind fakeregfile_128x64 u3a_macro_clocks macro_clocks (.rclk, .wclk);
bind fakeregfile_32x46 u3a_macro_clocks macro_clocks (.rclk, .wclk);
