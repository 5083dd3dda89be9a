// simulation model of the kit cell, qn only. setn low clears the state
// (qn = 0), resetn low presets it (qn = 1), and the clear wins.
module DFFASRHQNx1_ASAP7_75t_R (
  input      CLK,
  input      D,
  input      RESETN,
  input      SETN,
  output reg QN
);

  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN)
      QN <= 1'b0;
    else if (!RESETN)
      QN <= 1'b1;
    else
      QN <= ~D;

endmodule
