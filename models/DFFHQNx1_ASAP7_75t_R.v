// simulation model of the kit cell, qn only
module DFFHQNx1_ASAP7_75t_R (
  input      CLK,
  input      D,
  output reg QN
);

  always @(posedge CLK)
    QN <= ~D;

endmodule
