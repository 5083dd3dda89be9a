module reset_bypass (
  input clk,
  input rst_n_in
);

  wire rst_n_out;
  wire rst_n_settled;

  reset_sync u_reset_sync (
    .clk           (clk),
    .rst_n_in      (rst_n_in),
    .scan_mode     (1'b1),
    .rst_n_out     (rst_n_out),
    .rst_n_settled (rst_n_settled)
  );

  // in scan mode both outputs are the pin, whatever the three stages hold
  always @* begin
    assert (rst_n_out == rst_n_in);
    assert (rst_n_settled == rst_n_in);
  end

endmodule
