module payload_store (
  input         clk,
  input         scan_en,
  input         pay_wr,
  input  [6:0]  pay_wr_slot,
  input  [63:0] cand_p0,
  input  [63:0] cand_p1,
  input         pay_rd,
  input  [6:0]  pay_rd_slot,
  output [63:0] pay_rd_p0,
  output [63:0] pay_rd_p1,
  input  [47:0] bist_in_p0,
  output [24:0] bist_out_p0,
  input  [47:0] bist_in_p1,
  output [24:0] bist_out_p1
);

  wire       access;
  wire [6:0] addr;

  // port select
  // Insertion writes and pass reads never overlap, so a write simply takes the port.
  assign access = pay_wr | pay_rd;
  assign addr = pay_wr ? pay_wr_slot : pay_rd_slot;

  sram_128x64 u_p0 (
    .clk      (clk),
    .ce       (access),
    .we       (pay_wr),
    .addr     (addr),
    .wdata    (cand_p0),
    .rdata    (pay_rd_p0),
    .scan_en  (scan_en),
    .bist_in  (bist_in_p0),
    .bist_out (bist_out_p0)
  );

  sram_128x64 u_p1 (
    .clk      (clk),
    .ce       (access),
    .we       (pay_wr),
    .addr     (addr),
    .wdata    (cand_p1),
    .rdata    (pay_rd_p1),
    .scan_en  (scan_en),
    .bist_in  (bist_in_p1),
    .bist_out (bist_out_p1)
  );

endmodule
