// copy of a domain's third reset stage for a group of handshake gates. a flop
// of the handshake register's drive on its clock net, and an inverter, so that
// the cells from the copy to the gate match those from the handshake register
// to the gate. the scan swap makes it a scan flop like the handshake register
module reset_copy (
  input  clk,
  input  rst_n_settled,
  output rst_n_out
);

  wire qn;

  DFFHQNx1_ASAP7_75t_R u_flop (
    .CLK (clk),
    .D   (rst_n_settled),
    .QN  (qn)
  );

  assign rst_n_out = ~qn;

endmodule
