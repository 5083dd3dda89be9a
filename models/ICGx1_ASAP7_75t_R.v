// simulation model of the kit cell. the enable latch is transparent while
// clk is low and updates with a nonblocking assignment, so flops on the
// gated clock see its old value.
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  always_latch
    if (!CLK)
      enable_latch <= ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
