module reset_gate (
  input  a,
  input  rst_n,
  output y
);

  AND2x2_ASAP7_75t_R u_and (
    .A (a),
    .B (rst_n),
    .Y (y)
  );

endmodule
