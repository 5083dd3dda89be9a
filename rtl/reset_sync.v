module reset_sync (
  input  clk,
  input  rst_n_in,
  input  scan_mode,
  output rst_n_out
);

  wire first_qn;
  wire second_qn;

  // the pin enters at D, so the domain enters and leaves reset on one timed
  // edge. both cells have qn only, and the second restores the polarity. the
  // kit cell with set and reset tied off stays out of the scan swap.
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (rst_n_in),
    .RESETN (1'b1),
    .SETN   (1'b1),
    .QN     (first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (first_qn),
    .RESETN (1'b1),
    .SETN   (1'b1),
    .QN     (second_qn)
  );

  // scan mode hands the pin straight to the domain
  assign rst_n_out = scan_mode ? rst_n_in : second_qn;

endmodule
