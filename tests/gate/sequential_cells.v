// simulation models of kit cells that the gate-level bench needs beyond models/. the scan flops
// have qn only, which takes ~si while se is high and ~d otherwise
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

module SDFHx2_ASAP7_75t_R (
  input      CLK,
  input      D,
  input      SE,
  input      SI,
  output reg QN
);

  always @(posedge CLK)
    QN <= ~(SE ? SI : D);

endmodule

module SDFHx3_ASAP7_75t_R (
  input      CLK,
  input      D,
  input      SE,
  input      SI,
  output reg QN
);

  always @(posedge CLK)
    QN <= ~(SE ? SI : D);

endmodule

module SDFHx4_ASAP7_75t_R (
  input      CLK,
  input      D,
  input      SE,
  input      SI,
  output reg QN
);

  always @(posedge CLK)
    QN <= ~(SE ? SI : D);

endmodule

// transparent while clk is low, like DLLx1
module DLLx2_ASAP7_75t_R (
  input      CLK,
  input      D,
  output reg Q
);

  always_latch
    if (!CLK)
      Q <= D;

endmodule

// transparent while clk is low, like DLLx1
module DLLx3_ASAP7_75t_R (
  input      CLK,
  input      D,
  output reg Q
);

  always_latch
    if (!CLK)
      Q <= D;

endmodule
