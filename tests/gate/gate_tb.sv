`timescale 1ns/1ps

module gate_tb;

  import dethead_tb_pkg::*;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 8192;
  localparam int MACROS = 13;
  localparam int STATUS_BITS = 329;
  localparam int CYCLE_LIMIT = 50000;
  localparam logic [3:0] IR_MBIST_CTRL = 4'h9;
  localparam logic [3:0] IR_MBIST_STATUS = 4'hA;

  reg core_clk = 1'b0;
  reg cfg_clk = 1'b0;
  reg tck = 1'b0;
  reg core_rst_n = 1'b0;
  reg cfg_rst_n = 1'b0;
  reg trst_n = 1'b0;
  reg tms = 1'b1;
  reg tdi = 1'b0;
  reg scan_en = 1'b0;
  reg [15:0] scan_in = 16'd0;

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
    .tms(tms),
    .tdi(tdi),
    .trst_n(trst_n),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int problems = 0;
  string first_problem = "";
  int figures = 0;
  longint unsigned core_cycles = 0;

  // figure lines go to the log and to the figure file
  task automatic note(string line);
    $display("%s", line);
    if (figures != 0) $fdisplay(figures, "%s", line);
  endtask

  task automatic problem(string line);
    note(line);
    if (problems == 0) first_problem = line;
    problems++;
  endtask

  // clocks

  // both edges are set in one process, so no flop of either domain samples the other after its edge
  bit functional_clocks = 0;

  initial begin
    wait (functional_clocks);
    forever begin
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      core_cycles++;
      #0.471;
      core_clk = 1'b0;
      #0.472;
    end
  end

  initial begin
    wait (functional_clocks);
    #3.3;
    forever begin
      tck = 1'b1;
      #10;
      tck = 1'b0;
      #10;
    end
  end

  // scan shift

  int chain_length [CHAINS];
  bit chain_parity [CHAINS];

  task automatic read_chains(string path);
    int file;
    int index;
    int length;
    int parity;
    int count;
    file = $fopen(path, "r");
    if (file == 0) begin
      problem($sformatf("cannot read the chain table %s", path));
      return;
    end
    count = 0;
    while ($fscanf(file, "%d %d %d", index, length, parity) == 3) begin
      if (index >= 0 && index < CHAINS) begin
        chain_length[index] = length;
        chain_parity[index] = parity[0];
        count++;
      end
    end
    $fclose(file);
    if (count != CHAINS) problem($sformatf("the chain table %s lists %0d complete chains", path, count));
  endtask

  // an eight-bit marker, different in every chain, then 0011 repeated
  function automatic bit pattern(int chain, int cycle);
    logic [7:0] marker;
    marker = {4'b1101, 4'(chain)};
    if (cycle < 8) return marker[cycle];
    return 4'b1100 >> ((cycle + chain) % 4);
  endfunction

  task automatic test_shift(string chains_path, int margin);
    int longest;
    int cycles;
    logic [CHAINS-1:0] observed [MAX_CYCLES];
    read_chains(chains_path);
    if (problems != 0) return;
    longest = 0;
    foreach (chain_length[chain]) longest = chain_length[chain] > longest ? chain_length[chain] : longest;
    cycles = longest + 8 + margin;
    if (cycles > MAX_CYCLES) begin
      problem($sformatf("%0d shift cycles needed, the bench holds %0d", cycles, MAX_CYCLES));
      return;
    end

    // scan_en high, both clocks at the shift rate with aligned edges, the TAP held in reset.
    // scan mode stays off, because no reset synchronizer is on a chain and SE masks the
    // synchronous resets at D
    scan_en = 1'b1;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    #20;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[cycle][chain] = scan_out[chain];
        scan_in[chain] = pattern(chain, cycle);
      end
      #5;
      core_clk = 1'b1;
      cfg_clk = 1'b1;
      #5;
      core_clk = 1'b0;
      cfg_clk = 1'b0;
    end

    // the bit shifted in before edge c leaves scan_out after edge c + length
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int wrong;
      int found;
      string head;
      length = chain_length[chain];
      head = $sformatf("chain %0d length %0d parity %0d", chain, length, chain_parity[chain]);
      wrong = 0;
      for (int cycle = 0; cycle + length < cycles; cycle++)
        if (observed[cycle + length][chain] !== (pattern(chain, cycle) ^ chain_parity[chain])) wrong++;
      if (wrong == 0) begin
        note({head, " pass"});
        continue;
      end
      found = -1;
      for (int delay = 1; delay + 8 < cycles && found < 0; delay++)
        for (int parity = 0; parity < 2 && found < 0; parity++) begin
          bit match;
          match = 1;
          for (int cycle = 0; cycle + delay < cycles; cycle++)
            if (observed[cycle + delay][chain] !== (pattern(chain, cycle) ^ parity[0])) match = 0;
          if (match) found = 2 * delay + parity;
        end
      if (found < 0)
        problem($sformatf("%s fail, %0d wrong bits, the pattern never comes out", head, wrong));
      else
        problem($sformatf("%s fail, %0d wrong bits, the pattern comes out after %0d edges with parity %0d",
                          head, wrong, found / 2, found % 2));
    end
    note($sformatf("cycles %0d", cycles));
    if (problems == 0)
      note($sformatf("shift PASS %0d chains of %0d flops at most, %0d shift cycles", CHAINS, longest, cycles));
  endtask

  // TAP

  longint unsigned falling_cycle;

  task automatic tap_step(input logic mode, input logic data, output logic captured);
    @(negedge tck);
    falling_cycle = core_cycles;
    #1;
    tms = mode;
    tdi = data;
    @(posedge tck);
    captured = tdo;
  endtask

  // every scan starts and ends in Run-Test/Idle
  task automatic tap_ir(input logic [3:0] instruction);
    logic unused;
    logic [3:0] captured;
    tap_step(1, 0, unused);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    for (int i = 0; i < 4; i++) tap_step(i == 3, instruction[i], captured[i]);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    if (captured !== 4'b0001) problem($sformatf("Capture-IR gave %b", captured));
  endtask

  // the update stages load on the falling edge in Update-DR, which the last step passes
  task automatic tap_dr(input int length, input logic [STATUS_BITS-1:0] data_in,
                        output logic [STATUS_BITS-1:0] data_out, output longint unsigned capture_cycle,
                        output longint unsigned update_cycle);
    logic unused;
    data_out = '0;
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    capture_cycle = core_cycles;
    for (int i = 0; i < length; i++) tap_step(i == length - 1, data_in[i], data_out[i]);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    update_cycle = falling_cycle;
  endtask

  // BIST through the TAP

  function automatic string macro_name(int macro);
    if (macro < 4) return $sformatf("LB%0d", macro);
    if (macro < 10) return $sformatf("W%0d", macro - 4);
    if (macro < 12) return $sformatf("P%0d", macro - 10);
    return "K";
  endfunction

  task automatic test_bist(logic [15:0] seed);
    logic [STATUS_BITS-1:0] control;
    logic [STATUS_BITS-1:0] status;
    longint unsigned start_cycle;
    longint unsigned done_cycle;
    longint unsigned cycles;
    longint unsigned unused_cycle;
    logic unused;

    // resets of 30 core cycles, trst_n released out of step with them
    functional_clocks = 1;
    #(30 * 0.943);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    #7.1;
    trst_n = 1'b1;
    #(30 * 0.943);
    tap_step(0, 0, unused);

    control = '0;
    control[0] = 1'b1;
    control[16:1] = seed;
    tap_ir(IR_MBIST_CTRL);
    tap_dr(30, control, status, unused_cycle, start_cycle);
    note($sformatf("seed 0x%04x", seed));

    // poll the done bit alone, with MBIST_STATUS kept selected
    tap_ir(IR_MBIST_STATUS);
    done_cycle = 0;
    while (done_cycle == 0 && core_cycles - start_cycle < 2 * CYCLE_LIMIT) begin
      longint unsigned capture_cycle;
      tap_dr(1, '0, status, capture_cycle, unused_cycle);
      if (status[0] === 1'b1) done_cycle = capture_cycle;
    end
    if (done_cycle == 0) begin
      problem($sformatf("done not seen within %0d core cycles", 2 * CYCLE_LIMIT));
      return;
    end

    cycles = done_cycle - start_cycle;
    tap_dr(STATUS_BITS, '0, status, unused_cycle, unused_cycle);
    note($sformatf("cycles %0d", cycles));
    if (cycles > CYCLE_LIMIT)
      problem($sformatf("%0d core cycles from start to done, limit %0d", cycles, CYCLE_LIMIT));
    for (int m = 0; m < MACROS; m++) begin
      logic [24:0] field;
      string line;
      field = status[4 + 25 * m +: 25];
      line = $sformatf("macro %0d %s fail %b address %0d errors %0d", m, macro_name(m), field[0], field[8:1],
                       field[24:9]);
      if (field[0] !== 1'b0 || field[24:9] !== 16'd0) problem(line);
      else note(line);
    end
    if (status[3:0] !== 4'b0011)
      problem($sformatf("flags aborted, busy, pass, done are %b, expected 0011", status[3:0]));
    if (problems == 0)
      note($sformatf("bist PASS %0d core cycles from start to done, no errors on %0d macros", cycles, MACROS));
  endtask

  // run

  initial begin
    string test;
    string path;
    int margin;
    int seed;
    int value;
    if (!$value$plusargs("test=%s", test)) test = "shift";
    if ($value$plusargs("figures=%s", path)) figures = $fopen(path, "w");
    if (!$value$plusargs("chains=%s", path)) path = "chains.txt";
    if (!$value$plusargs("margin=%d", margin)) margin = 16;
    if (!$value$plusargs("seed=%d", seed)) seed = 16'hACE1;
    if ($value$plusargs("fault_shape=%d", value)) fault_shape = value;
    if ($value$plusargs("fault_addr=%d", value)) fault_addr = value;
    if ($value$plusargs("fault_bit=%d", value)) fault_bit = value;
    if ($value$plusargs("fault_value=%d", value)) fault_value = value;
    if (test == "shift") test_shift(path, margin);
    else if (test == "bist") test_bist(16'(seed));
    else problem($sformatf("unknown test %s", test));
    if (problems != 0) begin
      note($sformatf("%s FAIL %s%s", test, first_problem,
                     problems > 1 ? $sformatf(" (and %0d more)", problems - 1) : ""));
      if (figures != 0) $fclose(figures);
      $fatal(1, "%0d problems", problems);
    end
    if (figures != 0) $fclose(figures);
    $finish;
  end

endmodule
