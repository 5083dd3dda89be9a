// simulation model of the kit cell, transparent while clk is low. a flop
// clocked on the falling edge that opens the latch takes its old value.
module DLLx1_ASAP7_75t_R (
  input      CLK,
  input      D,
  output reg Q
);

  always_latch
    if (!CLK)
      Q <= D;

endmodule
