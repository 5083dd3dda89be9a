module weight_store (
  input clk,
  input rst_n,
  input scan_en,
  input seq_valid,
  input [8:0] seq_cycle,
  input wgt_req,
  input [8:0] wgt_addr,
  input [255:0] wgt_data,
  output reg wgt_ack,
  output [255:0] weight_word,
  output [23:0] bias_word,
  input [47:0] bist_in_w0,
  input [47:0] bist_in_w1,
  input [47:0] bist_in_w2,
  input [47:0] bist_in_w3,
  input [47:0] bist_in_w4,
  input [47:0] bist_in_w5,
  output [24:0] bist_out_w0,
  output [24:0] bist_out_w1,
  output [24:0] bist_out_w2,
  output [24:0] bist_out_w3,
  output [24:0] bist_out_w4,
  output [24:0] bist_out_w5
);

  // the biases of outputs 0 to 20 are words 378 to 380, addresses 58 to 60 of macro 5
  localparam [5:0] BIAS_ADDRESS = 6'd58;

  genvar macro;
  genvar group;

  // reads of this step
  wire bias_read;
  wire [5:0] bias_address;
  wire [5:0] read_macro;

  assign bias_read = seq_valid && seq_cycle < 9'd21;
  assign bias_address = BIAS_ADDRESS + {4'd0, seq_cycle[4:3]};

  generate
    for (macro = 0; macro < 6; macro = macro + 1) begin : read_decode
      if (macro == 5) begin : with_bias
        assign read_macro[macro] = (seq_valid && seq_cycle[8:6] == macro) || bias_read;
      end else begin : plain
        assign read_macro[macro] = seq_valid && seq_cycle[8:6] == macro;
      end
    end
  endgenerate

  // configuration write, taken in a step that leaves its macro free, and
  // acknowledged from a flop after the macro has written it
  reg writing;
  wire [5:0] write_target;
  wire write_go;

  generate
    for (macro = 0; macro < 6; macro = macro + 1) begin : write_decode
      assign write_target[macro] = wgt_addr[8:6] == macro;
    end
  endgenerate

  assign write_go = wgt_req && !writing && !wgt_ack && (write_target & read_macro) == 6'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      writing <= 1'b0;
      wgt_ack <= 1'b0;
    end else begin
      writing <= write_go;
      if (writing)
        wgt_ack <= 1'b1;
      else if (!wgt_req)
        wgt_ack <= 1'b0;
    end
  end

  // macro controls
  wire address_clk;
  reg [5:0] ce_q;
  reg [5:0] we_q;
  reg [35:0] address_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= 6'd0;
      we_q <= 6'd0;
    end else begin
      ce_q <= read_macro | (write_target & {6{write_go}});
      we_q <= write_target & {6{write_go}};
    end
  end

  clock_gate u_address_gate (
    .clk(clk),
    .enable(seq_valid || write_go),
    .test_enable(scan_en),
    .gated_clk(address_clk)
  );

  generate
    for (macro = 0; macro < 6; macro = macro + 1) begin : address_select
      always @(posedge address_clk) begin
        if (write_go && write_target[macro])
          address_q[6*macro+5:6*macro] <= wgt_addr[5:0];
        else if (macro == 5 && bias_read)
          address_q[6*macro+5:6*macro] <= bias_address;
        else
          address_q[6*macro+5:6*macro] <= seq_cycle[5:0];
      end
    end
  endgenerate

  // write data, taken with the decision to write. a configuration reset can clear the staging
  // registers on that same edge, before the macro writes in the next cycle
  wire write_data_clk;
  reg [255:0] write_data_q;

  clock_gate u_write_data_gate (
    .clk(clk),
    .enable(write_go),
    .test_enable(scan_en),
    .gated_clk(write_data_clk)
  );

  always @(posedge write_data_clk)
    write_data_q <= wgt_data;

  // macros
  wire [256*6-1:0] read_data;
  wire [48*6-1:0] bist_in;
  wire [25*6-1:0] bist_out;

  assign bist_in = {bist_in_w5, bist_in_w4, bist_in_w3, bist_in_w2, bist_in_w1, bist_in_w0};
  assign bist_out_w0 = bist_out[24:0];
  assign bist_out_w1 = bist_out[49:25];
  assign bist_out_w2 = bist_out[74:50];
  assign bist_out_w3 = bist_out[99:75];
  assign bist_out_w4 = bist_out[124:100];
  assign bist_out_w5 = bist_out[149:125];

  generate
    for (macro = 0; macro < 6; macro = macro + 1) begin : bank
      sram_64x256 u_sram (
        .clk(clk),
        .ce(ce_q[macro]),
        .we(we_q[macro]),
        .addr(address_q[6*macro+5:6*macro]),
        .wdata(write_data_q),
        .rdata(read_data[256*macro+255:256*macro]),
        .scan_en(scan_en),
        .bist_in(bist_in[48*macro+47:48*macro]),
        .bist_out(bist_out[25*macro+24:25*macro])
      );
    end
  endgenerate

  // read data arrives three steps after the read
  wire select_clk;
  reg [1:0] read_valid;
  reg [2:0] bank_step1;
  reg [2:0] bank_step2;
  reg [2:0] lane_step1;
  reg [2:0] lane_step2;
  reg bias_step1;
  reg bias_step2;
  reg [5:0] bank_select;
  reg [7:0] lane_select;

  always @(posedge clk) begin
    if (!rst_n)
      read_valid <= 2'd0;
    else
      read_valid <= {read_valid[0], seq_valid};
  end

  clock_gate u_select_gate (
    .clk(clk),
    .enable(seq_valid || read_valid != 2'd0 || bank_select != 6'd0),
    .test_enable(scan_en),
    .gated_clk(select_clk)
  );

  always @(posedge select_clk) begin
    bank_step1 <= seq_cycle[8:6];
    lane_step1 <= seq_cycle[2:0];
    bias_step1 <= bias_read;
    bank_step2 <= bank_step1;
    lane_step2 <= lane_step1;
    bias_step2 <= bias_step1;
  end

  generate
    for (macro = 0; macro < 6; macro = macro + 1) begin : bank_decode
      always @(posedge select_clk)
        bank_select[macro] <= read_valid[1] && bank_step2 == macro;
    end

    for (group = 0; group < 8; group = group + 1) begin : lane_decode
      always @(posedge select_clk)
        lane_select[group] <= read_valid[1] && bias_step2 && lane_step2 == group;
    end
  endgenerate

  // bank and bias lane multiplexers
  reg [255:0] weight_mux;
  reg [23:0] bias_mux;
  integer source;
  integer lane;

  always @* begin
    weight_mux = 256'd0;
    for (source = 0; source < 6; source = source + 1)
      weight_mux = weight_mux | (read_data[256*source+:256] & {256{bank_select[source]}});
  end

  always @* begin
    bias_mux = 24'd0;
    for (lane = 0; lane < 8; lane = lane + 1)
      bias_mux = bias_mux | (read_data[256*5+32*lane+:24] & {24{lane_select[lane]}});
  end

  assign weight_word = weight_mux;
  assign bias_word = bias_mux;

endmodule
