module scan_lockup (
  input  clk,
  input  d,
  output q
);

  DLLx1_ASAP7_75t_R u_latch (
    .CLK (clk),
    .D   (d),
    .Q   (q)
  );

endmodule
