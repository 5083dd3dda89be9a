// simulation model of the kit cell
module AND2x2_ASAP7_75t_R (
  input  A,
  input  B,
  output Y
);

  assign Y = A & B;

endmodule
