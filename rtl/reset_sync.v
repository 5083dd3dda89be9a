module reset_sync (
  input  clk,
  input  rst_n_in,
  input  scan_mode,
  output rst_n_out
);

  wire first_qn;
  wire second_qn;

  // both cells have qn only. in reset the first stage shows 1 and the
  // second 0, and after release the output rises on the second edge.
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n_in),
    .SETN   (1'b1),
    .QN     (first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (first_qn),
    .RESETN (1'b1),
    .SETN   (rst_n_in),
    .QN     (second_qn)
  );

  // scan mode hands the pin straight to the domain
  assign rst_n_out = scan_mode ? rst_n_in : second_qn;

endmodule
