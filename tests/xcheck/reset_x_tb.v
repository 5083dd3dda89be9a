`timescale 1ns/1ps

module reset_x_tb;

  reg core_clk = 1'b0;
  reg cfg_clk = 1'b0;
  reg tck = 1'b0;
  reg core_rst_n = 1'b0;
  reg cfg_rst_n = 1'b0;
  reg trst_n = 1'b0;

  wire s_axis_tready;
  wire [127:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire s_axil_awready;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  wire irq;
  wire tdo;
  wire tdo_en;
  wire [15:0] scan_out;

  integer cycle;
  integer errors;
  reg skip_reset;

  // clocks: cfg is core divided by two with aligned rising edges
  always #0.4715 core_clk = ~core_clk;
  always @(posedge core_clk) cfg_clk <= ~cfg_clk;
  always #10 tck = ~tck;

  dethead dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .s_axis_tdata(128'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(1'b0),
    .s_axis_tuser(4'd0),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b1),
    .m_axis_tlast(m_axis_tlast),
    .s_axil_awaddr(16'd0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(32'd0),
    .s_axil_wstrb(4'd0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(1'b1),
    .s_axil_araddr(16'd0),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(1'b1),
    .irq(irq),
    .tck(tck),
    .tms(1'b1),
    .tdi(1'b0),
    .trst_n(trst_n),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // control outputs that must be known once every reset has acted
  wire [10:0] control = {s_axis_tready, m_axis_tvalid, m_axis_tlast, s_axil_awready, s_axil_wready,
                         s_axil_bvalid, s_axil_arready, s_axil_rvalid, irq, tdo_en, tdo};

  initial begin
    errors = 0;
    skip_reset = $test$plusargs("skip_reset");
    if (skip_reset) begin
      core_rst_n = 1'b1;
      cfg_rst_n = 1'b1;
      trst_n = 1'b1;
    end

    // minimum lengths: core 8 cycles, cfg 4 cycles, TRST one TCK period
    #25;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    trst_n = 1'b1;

    for (cycle = 0; cycle < 64; cycle = cycle + 1) begin
      @(negedge core_clk);
      if (cycle >= 4 && ^control === 1'bx) begin
        errors = errors + 1;
        if (errors <= 5)
          $display("unknown control output at core cycle %0d after release: %b", cycle, control);
      end
    end

    if (errors == 0)
      $display("XCHECK PASS: no control output unknown after reset");
    else
      $display("XCHECK FAIL: %0d cycles with an unknown control output", errors);
    $finish;
  end

endmodule
