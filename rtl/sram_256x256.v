module sram_256x256 (
  input          clk,
  input          ce,
  input          we,
  input  [7:0]   addr,
  input  [255:0] wdata,
  output [255:0] rdata,
  input          scan_en,
  input  [47:0]  bist_in,
  output [24:0]  bist_out
);

  // bist port
  wire         bist_mode  = bist_in[0];
  wire [255:0] bist_wdata = {16{bist_in[26:11]}} ^ {256{bist_in[27]}};

  // port mux
  wire         macro_ce    = bist_mode ? bist_in[1] : ce;
  wire         macro_we    = bist_mode ? bist_in[2] : we;
  wire [7:0]   macro_addr  = bist_mode ? bist_in[10:3] : addr;
  wire [255:0] macro_wdata = bist_mode ? bist_wdata : wdata;
  wire [255:0] macro_rdata;

  fakeram7_256x256 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (macro_rdata)
  );

  // output register
  reg          read_pending;
  wire         rdata_clk;
  reg  [255:0] rdata_reg;

  always @(posedge clk)
    read_pending <= macro_ce & ~macro_we;

  clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always @(posedge rdata_clk)
    rdata_reg <= macro_rdata;

  assign rdata = rdata_reg;

  // march checker
  mbist_collar #(
    .ADDR_BITS (8),
    .WIDTH     (256)
  ) u_collar (
    .clk        (clk),
    .scan_en    (scan_en),
    .mode       (bist_in[0]),
    .ce         (bist_in[1]),
    .we         (bist_in[2]),
    .address    (bist_in[10:3]),
    .seed       (bist_in[43:28]),
    .load       (bist_in[44]),
    .clear      (bist_in[45]),
    .descending (bist_in[46]),
    .invert     (bist_in[47]),
    .rdata      (rdata_reg),
    .bist_out   (bist_out)
  );

endmodule
