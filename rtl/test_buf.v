module test_buf (
  input  a,
  output y
);

  BUFx2_ASAP7_75t_R u_buf (
    .A (a),
    .Y (y)
  );

endmodule
