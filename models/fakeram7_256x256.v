// simulation model of the macro. a read updates rd_out at its clock edge,
// a write leaves rd_out alone, and the fault set in dethead_tb_pkg is
// applied to every read of this shape.
module fakeram7_256x256 (
  output reg [255:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  import dethead_tb_pkg::*;

  localparam SHAPE = 0;

  reg  [255:0] mem [0:255];

  wire         fault_here = (fault_shape == SHAPE) && (fault_addr == int'(addr_in));
  wire [255:0] fault_mask = fault_here ? (256'd1 << fault_bit) : 256'd0;
  wire [255:0] fault_set  = (fault_value != 0) ? fault_mask : 256'd0;
  wire [255:0] read_word  = (mem[addr_in] & ~fault_mask) | fault_set;

  // unknown controls spoil the read data
  always @(posedge clk) begin
    if ((ce_in === 1'bx) || ((ce_in === 1'b1) && ((^we_in === 1'bx) || (^addr_in === 1'bx))))
      rd_out <= {256{1'bx}};
    else if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    else if (ce_in)
      rd_out <= read_word;
  end

endmodule
