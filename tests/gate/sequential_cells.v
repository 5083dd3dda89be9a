// scan flop for the gate-level bench, copied to the other drive strengths by scripts/kit_models.py.
// it has qn only, which takes ~si while se is high and ~d otherwise
module SDFHx1_ASAP7_75t_R (
  input      CLK,
  input      D,
  input      SE,
  input      SI,
  output reg QN
);

  always @(posedge CLK)
    QN <= ~(SE ? SI : D);

endmodule
