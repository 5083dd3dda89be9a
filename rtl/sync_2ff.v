module sync_2ff (
  input  clk,
  input  rst_n,
  input  d,
  output q
);

  wire first_qn;

  // both cells have qn only, so the first stage holds the inverse of d and
  // the second restores it. a reset leaves first_qn at 1 and q at 0.
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (d),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (first_qn),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (q)
  );

endmodule
