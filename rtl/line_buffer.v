module line_buffer (
  input clk,
  input rst_n,
  input scan_en,
  input abort_flush,
  input wr_valid,
  input [9:0] wr_addr,
  input [255:0] wr_data,
  output wr_ready,
  input lb_rd_valid,
  input [9:0] lb_rd_addr,
  input lb_rd_zero,
  input lb_rd_release,
  output [255:0] act_word,
  input [47:0] bist_in_lb0,
  input [47:0] bist_in_lb1,
  input [47:0] bist_in_lb2,
  input [47:0] bist_in_lb3,
  output [24:0] bist_out_lb0,
  output [24:0] bist_out_lb1,
  output [24:0] bist_out_lb2,
  output [24:0] bist_out_lb3
);

  genvar macro;
  genvar group;
  integer port;
  integer target;
  integer source;

  // a slot is busy from the write of its second half until the last location
  // that reads the pixel has read that half
  wire [511:0] slot_busy;
  wire read_go;
  wire write_go;
  wire clear_all;
  wire set_slot;
  wire release_slot;

  assign clear_all = !rst_n || abort_flush;
  assign read_go = lb_rd_valid && !lb_rd_zero && !abort_flush;
  assign write_go = wr_valid && !abort_flush && !(read_go && lb_rd_addr[9:8] == wr_addr[9:8]) && (wr_addr[0] || !slot_busy[wr_addr[9:1]]);
  assign wr_ready = write_go;
  assign set_slot = write_go && wr_addr[0];
  assign release_slot = read_go && lb_rd_release;

  generate
    for (group = 0; group < 32; group = group + 1) begin : scoreboard
      wire group_clk;
      wire group_set;
      wire group_release;
      reg [15:0] busy;
      integer slot;

      assign group_set = set_slot && wr_addr[9:5] == group;
      assign group_release = release_slot && lb_rd_addr[9:5] == group;

      clock_gate u_gate (
        .clk(clk),
        .enable(clear_all || group_set || group_release),
        .test_enable(scan_en),
        .gated_clk(group_clk)
      );

      always @(posedge group_clk) begin
        for (slot = 0; slot < 16; slot = slot + 1) begin
          if (clear_all)
            busy[slot] <= 1'b0;
          else if (group_set && wr_addr[4:1] == slot[3:0])
            busy[slot] <= 1'b1;
          else if (group_release && lb_rd_addr[4:1] == slot[3:0])
            busy[slot] <= 1'b0;
        end
      end

      assign slot_busy[16*group+15:16*group] = busy;
    end
  endgenerate

  // macro controls, the read takes the port
  wire address_clk;
  reg [3:0] ce_q;
  reg [3:0] we_q;
  reg [31:0] address_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= 4'd0;
      we_q <= 4'd0;
    end else begin
      for (port = 0; port < 4; port = port + 1) begin
        ce_q[port] <= (read_go && lb_rd_addr[9:8] == port[1:0]) || (write_go && wr_addr[9:8] == port[1:0]);
        we_q[port] <= write_go && wr_addr[9:8] == port[1:0];
      end
    end
  end

  clock_gate u_address_gate (
    .clk(clk),
    .enable(read_go || write_go),
    .test_enable(scan_en),
    .gated_clk(address_clk)
  );

  generate
    for (macro = 0; macro < 4; macro = macro + 1) begin : address_select
      always @(posedge address_clk) begin
        if (read_go && lb_rd_addr[9:8] == macro)
          address_q[8*macro+7:8*macro] <= lb_rd_addr[7:0];
        else
          address_q[8*macro+7:8*macro] <= wr_addr[7:0];
      end
    end
  endgenerate

  // macros, written straight from the stream word register, which holds its
  // word through the cycle after the grant
  wire [256*4-1:0] read_data;
  wire [48*4-1:0] bist_in;
  wire [25*4-1:0] bist_out;

  assign bist_in = {bist_in_lb3, bist_in_lb2, bist_in_lb1, bist_in_lb0};
  assign bist_out_lb0 = bist_out[24:0];
  assign bist_out_lb1 = bist_out[49:25];
  assign bist_out_lb2 = bist_out[74:50];
  assign bist_out_lb3 = bist_out[99:75];

  generate
    for (macro = 0; macro < 4; macro = macro + 1) begin : bank
      sram_256x256 u_sram (
        .clk(clk),
        .ce(ce_q[macro]),
        .we(we_q[macro]),
        .addr(address_q[8*macro+7:8*macro]),
        .wdata(wr_data),
        .rdata(read_data[256*macro+255:256*macro]),
        .scan_en(scan_en),
        .bist_in(bist_in[48*macro+47:48*macro]),
        .bist_out(bist_out[25*macro+24:25*macro])
      );
    end
  endgenerate

  // read data arrives three steps after the request, masked taps read as zero
  wire select_clk;
  reg [1:0] read_valid;
  reg [1:0] bank_step1;
  reg [1:0] bank_step2;
  reg [3:0] bank_select;

  always @(posedge clk) begin
    if (!rst_n || abort_flush)
      read_valid <= 2'd0;
    else
      read_valid <= {read_valid[0], read_go};
  end

  clock_gate u_select_gate (
    .clk(clk),
    .enable(read_go || read_valid != 2'd0 || bank_select != 4'd0),
    .test_enable(scan_en),
    .gated_clk(select_clk)
  );

  always @(posedge select_clk) begin
    bank_step1 <= lb_rd_addr[9:8];
    bank_step2 <= bank_step1;
    for (target = 0; target < 4; target = target + 1)
      bank_select[target] <= read_valid[1] && bank_step2 == target[1:0];
  end

  reg [255:0] act_mux;

  always @* begin
    act_mux = 256'd0;
    for (source = 0; source < 4; source = source + 1)
      act_mux = act_mux | (read_data[256*source+:256] & {256{bank_select[source]}});
  end

  assign act_word = act_mux;

endmodule
