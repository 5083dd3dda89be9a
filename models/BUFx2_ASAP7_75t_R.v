// simulation model of the kit cell
module BUFx2_ASAP7_75t_R (
  input  A,
  output Y
);

  assign Y = A;

endmodule
