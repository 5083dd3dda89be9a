`timescale 1ns/1ps

module dethead_tb;
  import dethead_tb_pkg::*;

  localparam int ENTRY_WORDS = 32;
  localparam int INPUT_SIZE = 32768;
  localparam int EXPECT_SIZE = 4096;
  localparam int FRAME_SIZE = 1024;

  localparam logic [15:0] ADDR_ID = 16'h000;
  localparam logic [15:0] ADDR_CTRL = 16'h004;
  localparam logic [15:0] ADDR_STATUS = 16'h008;
  localparam logic [15:0] ADDR_LIST_DEPTH = 16'h00C;
  localparam logic [15:0] ADDR_LEVELS = 16'h010;
  localparam logic [15:0] ADDR_SCORE_THRESHOLD = 16'h014;
  localparam logic [15:0] ADDR_IOU_THRESHOLD = 16'h018;
  localparam logic [15:0] ADDR_SHIFT = 16'h01C;
  localparam logic [15:0] ADDR_LEVEL_SIZE = 16'h020;
  localparam logic [15:0] ADDR_BOX_SCALE = 16'h040;
  localparam logic [15:0] ADDR_FRAME_COUNT = 16'h060;
  localparam logic [15:0] ADDR_DET_COUNT = 16'h064;
  localparam logic [15:0] ADDR_NMS_CYCLES = 16'h068;
  localparam logic [15:0] ADDR_RANK_CYCLES = 16'h06C;
  localparam logic [15:0] ADDR_WEIGHT_CMD = 16'h070;
  localparam logic [15:0] ADDR_WEIGHT_DATA = 16'h080;

  localparam int BUSY = 0;
  localparam int FRAME_DONE = 1;
  localparam int FRAME_ERROR = 2;
  localparam int CORE_RESET = 3;
  localparam int WEIGHT_BUSY = 4;
  localparam int BIST_LOCK = 5;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] NO_RESPONSE = 2'b11;

  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_SCAN_MODE = 4'h8;
  localparam logic [3:0] IR_MBIST_CTRL = 4'h9;
  localparam logic [3:0] IR_MBIST_STATUS = 4'hA;
  localparam logic [3:0] IR_BYPASS = 4'hF;
  localparam logic [31:0] IDCODE = 32'h1DE7D001;
  localparam int STATUS_BITS = 329;

  // Each reset pin reaches its domain and the domain's handshake gates through a synchronizer of this
  // many flops on the domain's clock, for assertion and release alike. A handshake sampled at an edge
  // sees the reset state left by the edge before, so one can still complete on this many edges after
  // the pin falls, and none from the next edge until this many edges after the release.
  localparam int RESET_SYNC_EDGES = 3;

  // Scan mode hands the pin straight to the domain. The gates then take it through the stages after
  // the second, which scan mode leaves in place.
  localparam int SCAN_GATE_EDGES = RESET_SYNC_EDGES - 2;

  // The configuration side sees the core enter reset through a second synchronizer on cfg_clk and
  // ends a pending commit at its next edge. A B response offered later than this many core cycles
  // after core_rst_n falls must be SLVERR.
  localparam int COMMIT_REFUSAL_CYCLES = RESET_SYNC_EDGES + 7;

  // Every input changes this long after the clock edge. A drive made at the edge itself would be seen
  // by the design at that same edge under Verilator's scheduling of timed processes.
  localparam real SKEW = 0.05;

  // ports

  logic core_clk = 0;
  logic core_rst_n = 0;
  logic cfg_clk = 0;
  logic cfg_rst_n = 0;
  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 0;
  wire s_axis_tready;
  logic s_axis_tlast = 0;
  logic [3:0] s_axis_tuser = '0;
  wire [127:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tready;
  wire m_axis_tlast;
  logic [15:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 0;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 0;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready = 0;
  logic [15:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 0;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready = 0;
  wire irq;
  logic tck = 0;
  logic tms = 1;
  logic tdi = 0;
  logic trst_n = 0;
  wire tdo;
  wire tdo_en;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  dethead dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .tck            (tck),
    .tms            (tms),
    .tdi            (tdi),
    .trst_n         (trst_n),
    .tdo            (tdo),
    .tdo_en         (tdo_en),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // clocks

  real core_period = 0.943;
  real core_high = 0.471;
  realtime core_rise_time = 0;
  realtime cfg_rise_time = 0;
  longint unsigned cycle = 0;
  longint unsigned cfg_cycle = 0;

  // cfg_clk is made in the same process as core_clk so that its rising edges fall on every other
  // core edge exactly, as the SoC divider does
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    core_high = $floor(core_period * 500.0) / 1000.0;
    #(core_period - core_high);
    forever begin
      core_rise_time = $realtime;
      if (!cfg_clk) cfg_rise_time = $realtime;
      core_clk = 1;
      cfg_clk = !cfg_clk;
      #(core_high);
      core_clk = 0;
      #(core_period - core_high);
    end
  end

  localparam real TCK_HALF = 10.0;

  // a low phase can be stretched once to move the later tck edges against core_clk
  real tck_stretch = 0;

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    #(3.0 + (seed % 97) * 0.1731);
    forever begin
      tck = 1;
      #(TCK_HALF);
      tck = 0;
      #(TCK_HALF + tck_stretch);
      tck_stretch = 0;
    end
  end

  always @(posedge core_clk) cycle <= cycle + 1;
  always @(posedge cfg_clk) cfg_cycle <= cfg_cycle + 1;

  // move to the drive point just after the current or next rising edge
  task automatic core_slot();
    if (!(core_clk && $realtime - core_rise_time <= SKEW)) @(posedge core_clk);
    if ($realtime < core_rise_time + SKEW) #(core_rise_time + SKEW - $realtime);
  endtask

  task automatic cfg_slot();
    if (!(cfg_clk && $realtime - cfg_rise_time <= SKEW)) @(posedge cfg_clk);
    if ($realtime < cfg_rise_time + SKEW) #(cfg_rise_time + SKEW - $realtime);
  endtask

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic cfg_wait(int cycles);
    repeat (cycles) @(posedge cfg_clk);
  endtask

  function automatic real core_phase();
    return core_period * $urandom_range(900, 100) / 1000.0;
  endfunction

  // results

  int errors = 0;
  bit bench_armed = 0;
  longint unsigned watchdog_cycles = 400_000;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic void finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d errors", errors);
    $finish;
  endfunction

  always @(posedge core_clk) begin
    if (cycle > watchdog_cycles) begin
      fail("watchdog expired");
      finish_run();
    end
    if (errors >= 20) finish_run();
  end

  // case data

  logic [132:0] input_beats [INPUT_SIZE];
  logic [255:0] weight_words [384];
  logic [31:0] frame_words [FRAME_SIZE];
  logic [128:0] expect_beats [EXPECT_SIZE];
  int entry_count = 0;
  int depth_index = 1;
  int list_depth = 64;

  task automatic load_case(string name);
    $readmemh({"tests/cases/", name, "/weights.hex"}, weight_words);
    $readmemh({"tests/cases/", name, "/frames.hex"}, frame_words);
    $readmemh({"tests/cases/", name, "/input.hex"}, input_beats);
    $readmemh({"tests/cases/", name, "/expect.hex"}, expect_beats);
    entry_count = frame_words[0];
    if (entry_count == 0 || entry_count > FRAME_SIZE / ENTRY_WORDS - 1) fail({"cannot read case ", name});
  endtask

  function automatic logic [31:0] entry_word(int entry, int index);
    return frame_words[ENTRY_WORDS * (entry + 1) + index];
  endfunction

  function automatic bit entry_flag(int entry, int flag);
    logic [31:0] flags;
    flags = entry_word(entry, 3);
    return flags[flag];
  endfunction

  function automatic bit entry_aborted(int entry);
    return entry_flag(entry, 0);
  endfunction

  // stream output checking

  logic [128:0] expect_queue [$];
  int expect_discard [$];
  int expect_tag [$];
  int trailers_since_reset = 0;
  int beats_checked = 0;
  int trailers_checked = 0;
  int detections_in_frame = 0;
  logic [127:0] last_trailer = '0;
  longint unsigned trailer_cycle = 0;
  realtime trailer_time = 0;
  longint unsigned last_input_cycle = 0;
  longint unsigned row_end_cycles [$];
  bit input_closed = 0;
  bit input_forbidden = 0;
  bit source_frame_end = 0;
  bit held_valid = 0;
  logic [128:0] held_beat = '0;
  int accepted_beats = 0;
  bit port_busy = 0;
  longint unsigned busy_since = 0;
  int sink_ready_percent = 100;
  bit sink_hold = 0;
  bit sink_hold_trailer = 0;
  logic sink_ready = 1;
  int output_stalls = 0;
  int frame_output_stalls = 0;

  assign m_axis_tready = sink_ready && !sink_hold && !(sink_hold_trailer && m_axis_tvalid && m_axis_tlast);

  initial begin
    forever begin
      @(posedge core_clk);
      #(SKEW);
      sink_ready = $urandom_range(99) < sink_ready_percent;
    end
  end

  bit capture_output = 0;
  logic [128:0] captured [$];

  function automatic void check_output(logic [128:0] beat);
    logic [128:0] expected;
    int discard;
    int tag;
    if (capture_output) begin
      captured.push_back(beat);
      if (beat[128]) begin
        trailers_since_reset++;
        last_trailer = beat[127:0];
        port_busy = 0;
        input_closed = 0;
      end
      return;
    end
    if (expect_queue.size() == 0) begin
      fail($sformatf("unexpected output beat %033x", beat));
      return;
    end
    expected = expect_queue.pop_front();
    discard = expect_discard.pop_front();
    tag = expect_tag.pop_front();
    if (expected[128]) begin
      expected[31:16] = trailers_since_reset[15:0];
      if (discard >= 0) expected[33] = discard[0];
    end
    if (beat !== expected)
      fail($sformatf("entry %0d beat %0d: output %033x, expected %033x", tag >> 16, tag & 16'hFFFF,
                     beat, expected));
    beats_checked++;
    if (beat[128]) begin
      trailers_checked++;
      port_busy = 0;
      trailers_since_reset++;
      last_trailer = beat[127:0];
      trailer_cycle = cycle;
      trailer_time = $realtime;
      frame_output_stalls = output_stalls;
      output_stalls = 0;
      input_closed = 0;
      detections_in_frame = 0;
    end else begin
      detections_in_frame++;
    end
  endfunction

  // reset state of each domain at its handshake gates
  // The pin histories move with nonblocking assignments, so every process at an edge reads the state
  // that the edge before left.
  bit scan_mode_set = 0;
  logic [RESET_SYNC_EDGES-1:0] core_pins = '0;
  logic [RESET_SYNC_EDGES-1:0] cfg_pins = '0;
  int core_pin_edges = 0;
  int cfg_pin_edges = 0;

  function automatic bit gate_closed(logic pin, logic [RESET_SYNC_EDGES-1:0] pins);
    int edges;
    edges = scan_mode_set ? SCAN_GATE_EDGES : RESET_SYNC_EDGES;
    return edges == 0 ? !pin : !pins[edges - 1];
  endfunction

  function automatic bit core_closed();
    return gate_closed(core_rst_n, core_pins);
  endfunction

  function automatic bit cfg_closed();
    return gate_closed(cfg_rst_n, cfg_pins);
  endfunction

  // edges of the pin's clock since it last changed, this one included
  function automatic string reset_place(logic pin, logic last, int edges, string clock);
    edges = pin == last ? edges + 1 : 1;
    return pin ? $sformatf("%0d %s edges after the release", edges, clock)
               : $sformatf("%0d %s edges after the pin fell", edges, clock);
  endfunction

  function automatic string core_place();
    return reset_place(core_rst_n, core_pins[0], core_pin_edges, "core_clk");
  endfunction

  function automatic string cfg_place();
    return reset_place(cfg_rst_n, cfg_pins[0], cfg_pin_edges, "cfg_clk");
  endfunction

  always @(posedge core_clk) begin
    core_pin_edges <= core_rst_n == core_pins[0] ? core_pin_edges + 1 : 1;
    core_pins <= {core_pins[RESET_SYNC_EDGES-2:0], core_rst_n};
    if (bench_armed && core_closed()) begin
      if (s_axis_tvalid && s_axis_tready) fail({"s_axis beat accepted with the core in reset, ", core_place()});
      else if (s_axis_tready) fail({"s_axis_tready high with the core in reset, ", core_place()});
      if (m_axis_tvalid && m_axis_tready) fail({"m_axis beat accepted with the core in reset, ", core_place()});
      else if (m_axis_tvalid) fail({"m_axis_tvalid high with the core in reset, ", core_place()});
    end
  end

  always @(posedge cfg_clk) begin
    cfg_pin_edges <= cfg_rst_n == cfg_pins[0] ? cfg_pin_edges + 1 : 1;
    cfg_pins <= {cfg_pins[RESET_SYNC_EDGES-2:0], cfg_rst_n};
    if (bench_armed && cfg_closed()) begin
      if (s_axil_awready) fail({"AW handshake with cfg in reset, ", cfg_place()});
      if (s_axil_wready) fail({"W handshake with cfg in reset, ", cfg_place()});
      if (s_axil_bvalid) fail({"bvalid high with cfg in reset, ", cfg_place()});
      if (s_axil_arready) fail({"AR handshake with cfg in reset, ", cfg_place()});
      if (s_axil_rvalid) fail({"rvalid high with cfg in reset, ", cfg_place()});
    end
  end

  always @(posedge core_clk) begin
    if (bench_armed) begin
      // a beat on offer stays until the core enters reset
      if (held_valid && !core_closed() && (!m_axis_tvalid || {m_axis_tlast, m_axis_tdata} !== held_beat))
        fail({"output beat withdrawn or changed before it was accepted", core_rst_n ? "" : {", ", core_place()}});
      held_valid = m_axis_tvalid && !m_axis_tready;
      held_beat = {m_axis_tlast, m_axis_tdata};
      if (held_valid) output_stalls++;

      if (s_axis_tvalid && s_axis_tready) begin
        accepted_beats++;
        if (input_forbidden) fail("input beat accepted while no frame may start");
        if (input_closed) fail("input beat accepted before the previous frame's trailer");
        if (source_frame_end) begin
          input_closed = 1;
          last_input_cycle = cycle;
        end
        if (s_axis_tlast) row_end_cycles.push_back(cycle);
        if (s_axis_tuser == 4'h1 && !port_busy) begin
          port_busy = 1;
          busy_since = cycle;
        end
      end
      if (!core_rst_n) port_busy = 0;

      if (m_axis_tvalid && m_axis_tready && core_rst_n) check_output({m_axis_tlast, m_axis_tdata});
    end
  end

  // stream input

  int source_gap_percent = 0;
  bit source_abort = 0;
  int scramble_busy = 0;

  task automatic send_beat(logic [132:0] beat, bit frame_end, output bit accepted, input bit at_once = 0);
    accepted = 0;
    while (!at_once && source_gap_percent != 0 && $urandom_range(99) < source_gap_percent) begin
      core_slot();
      s_axis_tvalid = 0;
      @(posedge core_clk);
      if (source_abort) return;
    end
    if (!at_once) core_slot();
    {s_axis_tlast, s_axis_tuser, s_axis_tdata} = beat;
    source_frame_end = frame_end;
    s_axis_tvalid = 1;
    forever begin
      @(posedge core_clk);
      if (s_axis_tready) break;
      if (source_abort) begin
        core_slot();
        s_axis_tvalid = 0;
        return;
      end
    end
    accepted = 1;
  endtask

  task automatic source_idle();
    core_slot();
    s_axis_tvalid = 0;
    source_frame_end = 0;
  endtask

  task automatic send_garbage(int count);
    bit accepted;
    logic [3:0] user;
    source_abort = 0;
    for (int i = 0; i < count; i++) begin
      user = 4'($urandom_range(15));
      if (user == 4'h1) user = 4'h5;
      send_beat({1'($urandom_range(1)), user, {4{$urandom()}}}, 0, accepted);
      if (!accepted) break;
    end
    source_idle();
  endtask

  task automatic push_expected(int entry, int discard);
    int first;
    int count;
    first = entry_word(entry, 4 + 2 * depth_index);
    count = entry_word(entry, 5 + 2 * depth_index);
    for (int i = 0; i < count; i++) begin
      expect_queue.push_back(expect_beats[first + i]);
      expect_discard.push_back(discard);
      expect_tag.push_back(entry << 16 | i);
    end
  endtask

  // trailer of a frame aborted by a marker error
  function automatic logic [128:0] aborted_trailer();
    logic [128:0] trailer;
    trailer = '0;
    trailer[128] = 1;
    trailer[127] = 1;
    trailer[32] = 1;
    return trailer;
  endfunction

  task automatic push_aborted(int entry, bit discard);
    expect_queue.push_back(aborted_trailer());
    expect_discard.push_back(discard);
    expect_tag.push_back(entry << 16);
  endtask

  task automatic write_frame_registers(int entry);
    reg_write(ADDR_LEVELS, entry_word(entry, 12));
    reg_write(ADDR_SCORE_THRESHOLD, entry_word(entry, 13));
    reg_write(ADDR_IOU_THRESHOLD, entry_word(entry, 14));
    reg_write(ADDR_SHIFT, entry_word(entry, 15));
    for (int l = 0; l < 5; l++) begin
      reg_write(ADDR_LEVEL_SIZE + 16'(4 * l), entry_word(entry, 16 + l));
      reg_write(ADDR_BOX_SCALE + 16'(4 * l), entry_word(entry, 21 + l));
    end
  endtask

  // random legal values in every frame register while a frame runs
  task automatic scramble_registers();
    reg_write(ADDR_LEVELS, $urandom_range(5, 1));
    reg_write(ADDR_SCORE_THRESHOLD, $urandom_range(16'hFFFF));
    reg_write(ADDR_IOU_THRESHOLD, $urandom_range(255));
    reg_write(ADDR_SHIFT, $urandom() & 32'h1F1F);
    for (int l = 0; l < 5; l++) begin
      reg_write(ADDR_LEVEL_SIZE + 16'(4 * l), $urandom_range(90, 1) << 16 | $urandom_range(160, 1));
      reg_write(ADDR_BOX_SCALE + 16'(4 * l), $urandom_range(16'hFFFF));
    end
    scramble_busy--;
  endtask

  // writes the entry's registers, queues its expected beats and sends its input
  task automatic run_entry(int entry, bit write_registers = 1, int discard = -1, bit aligned = 1);
    int first;
    int count;
    int last;
    bit accepted;
    first = entry_word(entry, 0);
    count = entry_word(entry, 1);
    last = entry_word(entry, 2);
    if (write_registers) write_frame_registers(entry);
    source_abort = 0;
    push_expected(entry, discard);
    for (int i = 0; i < count; i++) begin
      send_beat(input_beats[first + i], i == last && !entry_aborted(entry), accepted, i == 0 && !aligned);
      if (!accepted) break;
      if (i == 0 && entry_flag(entry, 1)) begin
        scramble_busy++;
        fork
          scramble_registers();
        join_none
      end
    end
    source_idle();
    while (scramble_busy != 0) @(posedge core_clk);
  endtask

  task automatic wait_outputs(int limit = 400000);
    int waited;
    waited = 0;
    while (expect_queue.size() != 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d expected output beats did not arrive", expect_queue.size()));
        expect_queue.delete();
        expect_discard.delete();
        expect_tag.delete();
      end
    end
  endtask

  // AXI4-Lite master

  semaphore write_lock = new(1);
  semaphore read_lock = new(1);
  bit axil_abort = 0;
  int bready_delay_max = 0;
  int rready_delay_max = 0;
  bit bready_hold = 0;
  bit rready_hold = 0;
  realtime write_response_time = 0;
  longint unsigned write_accept_cycle = 0;
  longint unsigned write_response_cycle = 0;
  longint unsigned read_accept_cycle = 0;
  event write_accepted;

  task automatic axil_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                            output logic [1:0] resp, input int aw_lead = 0);
    bit aw_done;
    bit w_done;
    int waited;
    int delay;
    write_lock.get();
    cfg_slot();
    resp = NO_RESPONSE;
    aw_done = 0;
    w_done = 0;
    waited = 0;
    s_axil_awaddr = addr;
    s_axil_wdata = data;
    s_axil_wstrb = strb;
    s_axil_awvalid = aw_lead >= 0;
    s_axil_wvalid = aw_lead <= 0;
    while (!(aw_done && w_done) && !axil_abort) begin
      @(posedge cfg_clk);
      if (axil_abort) break;
      aw_done |= s_axil_awvalid && s_axil_awready;
      w_done |= s_axil_wvalid && s_axil_wready;
      waited++;
      cfg_slot();
      if (aw_done) s_axil_awvalid = 0;
      if (w_done) s_axil_wvalid = 0;
      if (waited == (aw_lead < 0 ? -aw_lead : aw_lead)) begin
        if (!aw_done) s_axil_awvalid = 1;
        if (!w_done) s_axil_wvalid = 1;
      end
    end
    if (!axil_abort) begin
      write_accept_cycle = cfg_cycle - 1;
      -> write_accepted;
      delay = bready_delay_max == 0 ? 0 : $urandom_range(bready_delay_max);
      repeat (delay) begin
        @(posedge cfg_clk);
        if (axil_abort) break;
      end
      while (bready_hold && !axil_abort) @(posedge cfg_clk);
      if (!axil_abort) begin
        cfg_slot();
        s_axil_bready = 1;
      end
      while (!axil_abort) begin
        @(posedge cfg_clk);
        if (s_axil_bvalid) begin
          resp = s_axil_bresp;
          write_response_cycle = cfg_cycle;
          write_response_time = $realtime;
          break;
        end
      end
    end
    cfg_slot();
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_bready = 0;
    write_lock.put();
  endtask

  task automatic axil_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int delay;
    read_lock.get();
    cfg_slot();
    resp = NO_RESPONSE;
    data = '0;
    s_axil_araddr = addr;
    s_axil_arvalid = 1;
    while (!axil_abort) begin
      @(posedge cfg_clk);
      if (s_axil_arready) break;
    end
    read_accept_cycle = cfg_cycle;
    cfg_slot();
    s_axil_arvalid = 0;
    if (!axil_abort) begin
      delay = rready_delay_max == 0 ? 0 : $urandom_range(rready_delay_max);
      repeat (delay) begin
        @(posedge cfg_clk);
        if (axil_abort) break;
      end
      while (rready_hold && !axil_abort) @(posedge cfg_clk);
      if (!axil_abort) begin
        cfg_slot();
        s_axil_rready = 1;
      end
      while (!axil_abort) begin
        @(posedge cfg_clk);
        if (s_axil_rvalid) begin
          resp = s_axil_rresp;
          data = s_axil_rdata;
          break;
        end
      end
    end
    cfg_slot();
    s_axil_rready = 0;
    read_lock.put();
  endtask

  task automatic reg_write(logic [15:0] addr, logic [31:0] data, logic [1:0] expected = OKAY,
                           logic [3:0] strb = 4'hF);
    logic [1:0] resp;
    axil_write(addr, data, strb, resp);
    if (resp !== expected)
      fail($sformatf("write %08x to %03x answered %b, expected %b", data, addr, resp, expected));
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data, input logic [1:0] expected = OKAY);
    logic [1:0] resp;
    axil_read(addr, data, resp);
    if (resp !== expected) fail($sformatf("read of %03x answered %b, expected %b", addr, resp, expected));
  endtask

  task automatic reg_check(logic [15:0] addr, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %03x reads %08x, expected %08x under mask %08x", addr, data, expected, mask));
  endtask

  logic b_stalled = 0;
  logic b_offered = 0;
  realtime write_offer_time = 0;
  logic r_stalled = 0;
  logic [1:0] b_held = '0;
  logic [33:0] r_held = '0;

  always @(posedge cfg_clk) begin
    if (bench_armed) begin
      if (s_axil_awready !== s_axil_wready) fail("awready and wready differ");

      // the master drops its valids when cfg_rst_n falls, before the port enters reset
      if (cfg_rst_n && s_axil_awready && !(s_axil_awvalid && s_axil_wvalid)) fail("awready without awvalid and wvalid");
      if (cfg_rst_n && s_axil_arready && !s_axil_arvalid) fail("arready without arvalid");
      if (s_axil_bvalid && !b_offered) write_offer_time = $realtime;
      b_offered = s_axil_bvalid;
      // a response on offer stays until the configuration side enters reset
      if (b_stalled && !cfg_closed() && (!s_axil_bvalid || s_axil_bresp !== b_held))
        fail({"B response changed before it was accepted", cfg_rst_n ? "" : {", ", cfg_place()}});
      if (r_stalled && !cfg_closed() && (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} !== r_held))
        fail({"R response changed before it was accepted", cfg_rst_n ? "" : {", ", cfg_place()}});
      b_stalled = s_axil_bvalid && !s_axil_bready;
      r_stalled = s_axil_rvalid && !s_axil_rready;
      b_held = s_axil_bresp;
      r_held = {s_axil_rresp, s_axil_rdata};
    end
  end

  // weights

  logic [31:0] staged [8] = '{default: '0};

  task automatic stage_data(logic [255:0] value);
    for (int k = 0; k < 8; k++) begin
      if (staged[k] !== value[32 * k +: 32]) begin
        reg_write(ADDR_WEIGHT_DATA + 16'(4 * k), value[32 * k +: 32]);
        staged[k] = value[32 * k +: 32];
      end
    end
  endtask

  task automatic commit_word(int word, logic [255:0] value, logic [1:0] expected = OKAY);
    stage_data(value);
    reg_write(ADDR_WEIGHT_CMD, word, expected);
  endtask

  task automatic load_word(int word, logic [1:0] expected = OKAY);
    commit_word(word, weight_words[word], expected);
    if (expected == OKAY && write_response_cycle - write_accept_cycle > 50)
      fail($sformatf("weight word %0d took %0d configuration cycles", word,
                     write_response_cycle - write_accept_cycle));
  endtask

  task automatic load_weights();
    for (int word = 0; word < 384; word++) load_word(word);
  endtask

  // resets

  task automatic note_core_reset();
    source_abort = 1;
    expect_queue.delete();
    expect_discard.delete();
    expect_tag.delete();
    trailers_since_reset = 0;
    detections_in_frame = 0;
    input_closed = 0;
    output_stalls = 0;
  endtask

  // shortest pins that the design accepts, in cycles of each pin's own clock
  localparam int CORE_RESET_CYCLES = 7;
  localparam int CFG_RESET_CYCLES = 3;

  // the pin falls at the current time, so exactly `cycles` rising edges see it low
  task automatic pulse_core_reset(int cycles = CORE_RESET_CYCLES);
    core_rst_n = 0;
    note_core_reset();
    #(cycles * core_period);
    core_rst_n = 1;
  endtask

  task automatic note_cfg_reset();
    axil_abort = 1;
    for (int k = 0; k < 8; k++) staged[k] = '0;
  endtask

  task automatic pulse_cfg_reset(int cycles = CFG_RESET_CYCLES);
    cfg_rst_n = 0;
    note_cfg_reset();
    fork
      begin
        cfg_wait(RESET_SYNC_EDGES + 2);
        if (irq !== 1'b0) fail($sformatf("irq still high %0d configuration cycles into cfg_rst_n", RESET_SYNC_EDGES + 2));
      end
    join_none
    #(cycles * 2 * core_period);
    cfg_rst_n = 1;
    axil_abort = 0;
  endtask

  int trst_pulses = 0;

  task automatic pulse_trst(real length = 20.0);
    trst_pulses++;
    trst_n = 0;
    tap_position = TLR;
    #(length);
    trst_n = 1;
  endtask

  // clock edges from a reset release to the first ready
  // arready and s_axis_tready are sampled just after each edge, with a read and ENABLE waiting for them
  task automatic release_edges(output int cfg_edges, output int core_edges);
    read_lock.get();
    cfg_slot();
    s_axil_araddr = ADDR_ID;
    s_axil_arvalid = 1;
    #(core_period * 0.5);
    pulse_cfg_reset();
    cfg_edges = 0;
    do begin
      @(posedge cfg_clk);
      #(SKEW);
      cfg_edges++;
    end while (!s_axil_arready && cfg_edges < 8);

    @(posedge cfg_clk);
    cfg_slot();
    s_axil_arvalid = 0;
    s_axil_rready = 1;
    do @(posedge cfg_clk); while (!s_axil_rvalid);
    if (s_axil_rdata !== 32'hDE7D0100 || s_axil_rresp !== OKAY)
      fail($sformatf("first read after cfg_rst_n returned %08x with %b", s_axil_rdata, s_axil_rresp));
    cfg_slot();
    s_axil_rready = 0;
    read_lock.put();

    reg_write(ADDR_CTRL, 1);
    core_slot();
    #(core_period * 0.5);
    pulse_core_reset();
    core_edges = 0;
    do begin
      @(posedge core_clk);
      #(SKEW);
      core_edges++;
    end while (!s_axis_tready && core_edges < 8);
    source_abort = 0;
    reg_write(ADDR_CTRL, 0);
  endtask

  task automatic start_up(bit enable = 1);
    core_rst_n = 0;
    cfg_rst_n = 0;
    trst_n = 0;
    tap_position = TLR;
    tms = 1;
    core_wait(20);
    bench_armed = 1;
    fork
      begin
        #(core_phase());
        core_rst_n = 1;
      end
      begin
        core_wait($urandom_range(6));
        #(core_phase());
        cfg_rst_n = 1;
      end
      begin
        #($urandom_range(20000) / 1000.0);
        trst_n = 1;
      end
    join
    core_wait(10);
    begin
      logic [31:0] depth;
      reg_read(ADDR_LIST_DEPTH, depth);
      list_depth = depth;
      case (depth)
        48: depth_index = 0;
        64: depth_index = 1;
        80: depth_index = 2;
        96: depth_index = 3;
        default: begin
          fail($sformatf("LIST_DEPTH reads %0d", depth));
          depth_index = 1;
        end
      endcase
    end
    if (enable) reg_write(ADDR_CTRL, 1);
  endtask

  // frame results in the registers

  // FRAME_DONE is awaited first, because the counters are only promised from then on
  task automatic check_frame_registers(int entry, bit clear = 1);
    logic [31:0] data;
    bit error_flag;
    error_flag = last_trailer[32] || last_trailer[33];
    for (int poll = 0; poll < 20; poll++) begin
      reg_read(ADDR_STATUS, data);
      if (data[FRAME_DONE]) break;
    end
    reg_check(ADDR_DET_COUNT, {16'h0, last_trailer[15:0]});
    reg_check(ADDR_FRAME_COUNT, trailers_since_reset, 32'hFFFF);
    reg_check(ADDR_STATUS, 32'(error_flag) << FRAME_ERROR | 1 << FRAME_DONE,
              1 << BUSY | 1 << FRAME_DONE | 1 << FRAME_ERROR | 1 << CORE_RESET | 1 << BIST_LOCK);
    reg_read(ADDR_NMS_CYCLES, data);
    if (data[31:16] != 0) fail("NMS_CYCLES has bits above 15");
    if (last_trailer[32] && data != 0) fail($sformatf("NMS_CYCLES of an aborted frame is %0d", data));
    if (!last_trailer[32] && data > trailer_cycle - last_input_cycle)
      fail($sformatf("entry %0d: NMS_CYCLES %0d exceeds the %0d cycles from the last input beat to the trailer",
                     entry, data, trailer_cycle - last_input_cycle));
    if (!last_trailer[32] && last_trailer[15:0] != 0 && data == 0) fail("NMS_CYCLES is 0 after detections");

    // a full list with nothing suppressed and the output never stalled is the worst case of the pass
    if (!last_trailer[32] && last_trailer[15:0] == list_depth && frame_output_stalls == 0
        && data > list_depth * list_depth / 2)
      fail($sformatf("entry %0d: NMS_CYCLES %0d for a full list, above %0d", entry, data,
                     list_depth * list_depth / 2));
    reg_read(ADDR_RANK_CYCLES, data);
    if (data[31:8] != 0) fail("RANK_CYCLES has bits above 7");
    if (clear) clear_frame_flags();
  endtask

  task automatic clear_frame_flags();
    reg_write(ADDR_STATUS, 1 << FRAME_DONE | 1 << FRAME_ERROR);
  endtask

  task automatic wait_irq(logic level, int limit = 20);
    int waited;
    waited = 0;
    while (irq !== level && waited < limit) begin
      @(posedge cfg_clk);
      waited++;
    end
    if (irq !== level) fail($sformatf("irq did not become %b", level));
  endtask

  // TAP

  typedef enum int {
    TLR, RTI, SEL_DR, CAP_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SEL_IR, CAP_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = TLR;
  tap_state_t tap_position = TLR;
  event update_dr;

  function automatic tap_state_t tap_next(tap_state_t state, logic mode);
    case (state)
      TLR: return mode ? TLR : RTI;
      RTI: return mode ? SEL_DR : RTI;
      SEL_DR: return mode ? SEL_IR : CAP_DR;
      CAP_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return mode ? SEL_DR : RTI;
      SEL_IR: return mode ? TLR : CAP_IR;
      CAP_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return mode ? UPDATE_IR : SHIFT_IR;
      default: return mode ? SEL_DR : RTI;
    endcase
  endfunction

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TLR;
    end else begin
      if (bench_armed && tdo_en !== (tap_state == SHIFT_DR || tap_state == SHIFT_IR))
        fail($sformatf("tdo_en is %b in TAP state %s", tdo_en, tap_state.name()));
      tap_state <= tap_next(tap_state, tms);
    end
  end

  // tap_position is the state after the last edge. tap_state lags it until the updates of that edge settle.
  task automatic tap_step(input logic mode, input logic data, output logic captured);
    @(negedge tck);
    #(SKEW);
    tms = mode;
    tdi = data;
    @(posedge tck);
    captured = tdo;
    tap_position = trst_n ? tap_next(tap_position, mode) : TLR;
  endtask

  task automatic tap_idle(int count);
    logic unused;
    repeat (count) tap_step(0, 0, unused);
  endtask

  task automatic tap_reset_by_tms();
    logic unused;
    repeat (5) tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  task automatic tap_to_idle();
    logic unused;
    if (tap_position == TLR) tap_step(0, 0, unused);
    else if (tap_position != RTI) tap_reset_by_tms();
  endtask

  task automatic tap_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic bit_out;
    int pulses;
    pulses = trst_pulses;
    tap_to_idle();
    tap_step(1, 0, bit_out);
    tap_step(1, 0, bit_out);
    tap_step(0, 0, bit_out);
    tap_step(0, 0, bit_out);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, instruction[i], bit_out);
      captured[i] = bit_out;
    end
    tap_step(1, 0, bit_out);
    tap_step(0, 0, bit_out);

    // A TRST pulse from another thread can cut the scan short, and the capture is then not checked.
    if (captured !== 4'b0001 && trst_pulses == pulses) fail($sformatf("Capture-IR gave %b", captured));
  endtask

  task automatic tap_dr(input int length, input logic [511:0] data_in, output logic [511:0] data_out);
    logic bit_out;
    data_out = '0;
    tap_to_idle();
    tap_step(1, 0, bit_out);
    tap_step(0, 0, bit_out);
    tap_step(0, 0, bit_out);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_step(1, 0, bit_out);
    -> update_dr;
    tap_step(0, 0, bit_out);
  endtask

  // Exit1, Pause and Exit2 back to Shift after `split` bits
  task automatic tap_pause(input int split, input int index, inout logic bit_out);
    if (index == split - 1) begin
      tap_step(0, 0, bit_out);
      tap_step(0, 0, bit_out);
      tap_step(1, 0, bit_out);
      tap_step(0, 0, bit_out);
    end
  endtask

  // Exit1, Pause and Exit2 to Update at the end of a scan
  task automatic tap_pause_update();
    logic bit_out;
    tap_step(0, 0, bit_out);
    tap_step(1, 0, bit_out);
    tap_step(1, 0, bit_out);
    tap_step(0, 0, bit_out);
  endtask

  task automatic tap_ir_paused(input logic [3:0] instruction, input int split, output logic [3:0] captured);
    logic bit_out;
    tap_to_idle();
    tap_step(1, 0, bit_out);
    tap_step(1, 0, bit_out);
    tap_step(0, 0, bit_out);
    tap_step(0, 0, bit_out);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3 || i == split - 1, instruction[i], bit_out);
      captured[i] = bit_out;
      tap_pause(split, i, bit_out);
    end
    tap_pause_update();
    if (captured !== 4'b0001) fail($sformatf("Capture-IR gave %b in a paused scan", captured));
  endtask

  task automatic tap_dr_paused(input int length, input int split, input logic [511:0] data_in,
                               output logic [511:0] data_out);
    logic bit_out;
    data_out = '0;
    tap_to_idle();
    tap_step(1, 0, bit_out);
    tap_step(0, 0, bit_out);
    tap_step(0, 0, bit_out);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1 || i == split - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
      tap_pause(split, i, bit_out);
    end
    tap_pause_update();
  endtask

  // Capture-DR straight to Exit1-DR and Update-DR, nothing shifted
  task automatic tap_dr_unshifted();
    logic bit_out;
    tap_to_idle();
    tap_step(1, 0, bit_out);
    tap_step(0, 0, bit_out);
    tap_step(1, 0, bit_out);
    tap_step(1, 0, bit_out);
    tap_step(0, 0, bit_out);
  endtask

  // BIST

  function automatic logic [511:0] bist_control(logic [15:0] seed, logic [12:0] excluded, bit start);
    return 512'({excluded, seed, start});
  endfunction

  function automatic logic [15:0] lfsr_step(logic [15:0] state, bit to_left);
    if (to_left) return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    return {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
  endfunction

  function automatic logic [15:0] lfsr_state(logic [15:0] seed, int steps, bit to_left);
    logic [15:0] state;
    state = seed == 0 ? 16'h1 : seed;
    repeat (steps) state = lfsr_step(state, to_left);
    return state;
  endfunction

  function automatic int macro_shape(int macro);
    return macro < 4 ? 0 : macro < 10 ? 1 : 2;
  endfunction

  // the shift direction of the LFSR is free, so the fault goes on a bit whose background is the
  // same either way
  task automatic choose_fault(input int shape, input logic [15:0] seed, output int failures);
    int depth;
    int width;
    logic [15:0] left_state;
    logic [15:0] right_state;
    logic left_bit;
    logic right_bit;
    depth = shape == 0 ? 256 : shape == 1 ? 64 : 128;
    width = shape == 2 ? 64 : 256;
    failures = 0;
    for (int attempt = 0; attempt < 100 && failures == 0; attempt++) begin
      int addr;
      int start;
      addr = $urandom_range(depth - 1, 1);
      start = $urandom_range(15);
      for (int i = 0; i < 16 && failures == 0; i++) begin
        int b;
        b = (start + i) % 16;
        left_state = lfsr_state(seed, addr, 1);
        right_state = lfsr_state(seed, addr, 0);
        left_bit = left_state[b];
        right_bit = right_state[b];
        if (left_bit == right_bit) begin
          fault_shape = shape;
          fault_addr = addr;
          fault_bit = b + 16 * $urandom_range(width / 16 - 1);
          fault_value = $urandom_range(1);
          failures = fault_value == int'(left_bit) ? 2 : 3;
        end
      end
    end
    if (failures == 0) fail("no fault position found");
  endtask

  task automatic bist_start(logic [15:0] seed, logic [12:0] excluded);
    logic [3:0] ir;
    logic [511:0] unused;
    tap_ir(IR_MBIST_CTRL, ir);
    tap_dr(30, bist_control(seed, excluded, 1), unused);
  endtask

  task automatic bist_flags(output logic [3:0] flags);
    logic [3:0] ir;
    logic [511:0] out;
    tap_ir(IR_MBIST_STATUS, ir);
    tap_dr(4, '0, out);
    flags = out[3:0];
  endtask

  task automatic bist_wait_done(int first_wait = 125);
    logic [3:0] flags;
    tap_idle(first_wait);
    for (int poll = 0; poll < 40; poll++) begin
      bist_flags(flags);
      if (flags[0]) return;
      tap_idle(20);
    end
    fail("BIST did not finish");
  endtask

  // a shorter read leaves the bits above it 0
  task automatic bist_read(output logic [STATUS_BITS-1:0] status, input int length = STATUS_BITS);
    logic [3:0] ir;
    logic [511:0] out;
    tap_ir(IR_MBIST_STATUS, ir);
    tap_dr(length, '0, out);
    status = out[STATUS_BITS-1:0];
  endtask

  // status bits up to the field of the first or the last macro of the shape left in the run
  function automatic int status_length(logic [12:0] excluded, int shape, bit last);
    int length;
    length = 4;
    for (int m = 0; m < 13; m++)
      if (!excluded[m] && macro_shape(m) == shape && (last || length == 4)) length = 4 + 25 * (m + 1);
    return length;
  endfunction

  task automatic bist_check(logic [STATUS_BITS-1:0] status, logic [12:0] excluded, int shape, int failures,
                            string when = "");
    bit any_fail;
    any_fail = 0;
    for (int m = 0; m < 13; m++) begin
      bit expect_fail;
      logic [24:0] field;
      logic [24:0] expected;
      field = status[4 + 25 * m +: 25];
      expect_fail = !excluded[m] && macro_shape(m) == shape;
      expected = expect_fail ? {16'(failures), 8'(fault_addr), 1'b1} : '0;
      any_fail |= expect_fail;
      if (field !== expected)
        fail($sformatf("macro %0d reports fail %b address %0d count %0d, expected %b %0d %0d%s", m, field[0],
                       field[8:1], field[24:9], expected[0], expected[8:1], expected[24:9], when));
    end
    if (status[3:0] !== {2'b00, !any_fail, 1'b1})
      fail($sformatf("BIST flags aborted,busy,pass,done = %b, expected %b%s", status[3:0], {2'b00, !any_fail, 1'b1},
                     when));
  endtask

  // TRST clears done, so the flags and the macro fields up to the first failing one read 0
  task automatic bist_cleared_by_trst(logic [12:0] excluded, int shape);
    logic [STATUS_BITS-1:0] status;
    int length;
    length = status_length(excluded, shape, 0);
    pulse_trst(20.0);
    bist_read(status, length);
    if (status !== '0)
      fail($sformatf("MBIST_STATUS bits %0d to 0 read %0x after TRST, expected 0", length - 1, status));
  endtask

  // sustained stride-8 rows at full width, then the next column band
  localparam int WORKLOAD_FRAMES = 2;

  task automatic test_workload();
    int width;
    int height;
    int first_row;
    longint unsigned span;
    int locations;
    start_up();
    load_case(list_depth == 48 ? "workload_48" : "workload");
    load_weights();
    source_gap_percent = 0;
    sink_ready_percent = 100;
    row_end_cycles.delete();
    run_entry(0);
    wait_outputs();
    check_frame_registers(0);

    // rows from the first one whose end overwrites a line-buffer slot are paced by the array
    width = entry_word(0, 16) & 32'hFF;
    height = (entry_word(0, 16) >> 16) & 32'h7F;
    first_row = (512 + width - 1) / width;
    if (row_end_cycles.size() != height || first_row >= height) begin
      fail($sformatf("%0d row ends seen for %0d rows", row_end_cycles.size(), height));
    end else begin
      span = row_end_cycles[height - 1] - row_end_cycles[first_row - 1];
      locations = (height - first_row) * width;
      if (span % locations == 0) $display("FIGURE cycles_per_location %0d", span / locations);
      else $display("FIGURE cycles_per_location %0.3f", real'(span) / locations);
      $display("FIGURE steady_start_ns %0.1f", row_end_cycles[first_row - 1] * core_period);
      $display("FIGURE steady_end_ns %0.1f", row_end_cycles[height - 1] * core_period);
    end
    $display("FIGURE list_depth %0d", list_depth);

    // one more sustained frame, so the run stays short; later bands of the case are not sent
    for (int entry = 1; entry < WORKLOAD_FRAMES && entry < entry_count; entry++) begin
      run_entry(entry);
      wait_outputs();
      check_frame_registers(entry);
    end
  endtask

  // multi-level frames against the model

  task automatic test_frame();
    load_case("frame");
    start_up(0);
    load_weights();
    reg_write(ADDR_CTRL, 3);
    for (int entry = 0; entry < entry_count; entry++) begin
      source_gap_percent = entry % 2 == 0 ? 0 : 15;
      sink_ready_percent = entry % 3 == 0 ? 100 : 60;
      run_entry(entry);
      wait_outputs();
      wait_irq(1);
      check_frame_registers(entry);
      wait_irq(0);
    end
  endtask

  task automatic test_nms_worst();
    logic [31:0] cycles;
    load_case("nms_worst");
    start_up();
    load_weights();
    run_entry(0);
    wait_outputs();
    check_frame_registers(0);
    if (last_trailer[15:0] != list_depth)
      fail($sformatf("%0d detections, expected a full list of %0d", last_trailer[15:0], list_depth));
    reg_read(ADDR_NMS_CYCLES, cycles);
    $display("FIGURE nms_cycles %0d", cycles);

    // output held through the pass, long enough to saturate NMS_CYCLES
    sink_hold = 1;
    fork
      run_entry(1);
      begin
        while (!m_axis_tvalid) @(posedge core_clk);
        core_wait(65600);
        core_slot();
        sink_hold = 0;
      end
    join
    wait_outputs();
    check_frame_registers(1);
    reg_check(ADDR_NMS_CYCLES, 32'hFFFF);

    // both detections taken in while the output is held
    sink_hold = 1;
    fork
      run_entry(2);
      begin
        while (!m_axis_tvalid) @(posedge core_clk);
        core_wait(200);
        core_slot();
        sink_hold = 0;
      end
    join
    wait_outputs();
    check_frame_registers(2);
  endtask

  task automatic test_rank();
    logic [31:0] cycles;
    int worst;
    load_case("rank");
    start_up();
    load_weights();
    worst = 0;
    for (int entry = 0; entry < entry_count; entry++) begin
      run_entry(entry);
      wait_outputs();
      check_frame_registers(entry);
      reg_read(ADDR_RANK_CYCLES, cycles);
      if (cycles == 0) fail($sformatf("entry %0d: RANK_CYCLES is 0", entry));
      if (cycles > worst) worst = cycles;
    end
    $display("FIGURE rank_cycles %0d", worst);
  endtask

  task automatic test_ties();
    load_case("ties");
    start_up();
    load_weights();
    sink_ready_percent = 70;
    for (int entry = 0; entry < entry_count; entry++) begin
      run_entry(entry);
      wait_outputs();
      check_frame_registers(entry);
    end
  endtask

  // back-pressure, NMS stalls and marker errors

  task automatic test_stream();
    bit accepted;
    load_case("stream");
    start_up(0);
    load_weights();

    // no beat taken while disabled
    input_forbidden = 1;
    fork
      send_beat(input_beats[0], 0, accepted);
      begin
        core_wait(64);
        source_abort = 1;
      end
    join
    source_idle();
    input_forbidden = 0;
    reg_write(ADDR_CTRL, 1);

    // frames back to back, so each one is offered while the one before is in NMS
    for (int entry = 0; entry < entry_count; entry++) begin
      source_gap_percent = entry % 3 == 0 ? 0 : 30;
      sink_ready_percent = entry == 1 ? 15 : entry % 2 == 0 ? 100 : 50;
      run_entry(entry);
      if (entry_aborted(entry) || entry == entry_count - 1) begin
        wait_outputs();
        check_frame_registers(entry);
      end
    end

    // marker errors in the last beats, followed at once or after the trailer
    source_gap_percent = 0;
    sink_ready_percent = 100;
    marker_error(entry_count - 1, 1, 0, 1);
    marker_error(entry_count - 1, 1, 1, 0);
    marker_error(entry_count - 1, 2, 0, 0);
    marker_error(entry_count - 1, 3, 0, 0);
    marker_error(entry_count - 1, 6, 0, 0);
  endtask

  // The entry is sent with tlast on the beat `back` beats before its last one, a marker error, and the
  // beats after it follow at once, or the last one only after the aborted frame's trailer. The entry then
  // follows at once. Up to two beats accepted behind the error go with the aborted frame, and a beat
  // accepted after its trailer is an idle discard that sets bit 33 of the next trailer. With `behind` set
  // at least one beat must be accepted behind the error.
  task automatic marker_error(int entry, int back, bit late, bit behind);
    logic [132:0] beat;
    longint unsigned tail_cycles [$];
    int first;
    int count;
    int base;
    int early;
    bit discard;
    bit tail_sent;
    logic [31:0] status;
    string place;
    first = entry_word(entry, 0);
    count = entry_word(entry, 1);
    base = trailers_checked;
    place = $sformatf("marker error %0d beats before the last", back);
    if (late) place = {place, ", the last beat offered after the trailer"};
    push_aborted(entry, 0);
    tail_sent = 0;
    source_abort = 0;
    fork
      begin
        bit accepted;
        for (int i = 0; i < count - back; i++) begin
          beat = input_beats[first + i];
          if (i == count - 1 - back) beat[132] = 1;
          send_beat(beat, 0, accepted);
        end
        for (int i = count - back; i < count; i++) begin
          if (late && i == count - 1) while (trailers_checked == base) @(posedge core_clk);
          send_beat(input_beats[first + i], 0, accepted);
          tail_cycles.push_back(cycle);
        end
        tail_sent = 1;
        for (int i = 0; i < count; i++) send_beat(input_beats[first + i], i == entry_word(entry, 2), accepted);
        source_idle();
      end
      begin
        while (trailers_checked == base) @(posedge core_clk);
        cfg_wait(6);
        clear_frame_flags();
        wait (tail_sent);
        early = 0;
        discard = 0;
        foreach (tail_cycles[i]) begin
          if (tail_cycles[i] > trailer_cycle) discard = 1;
          else early++;
        end
        push_expected(entry, discard);
      end
    join
    if (early > 2) fail($sformatf("%s: %0d beats accepted behind the error before the trailer, at most 2", place, early));
    if (behind && early == 0)
      fail($sformatf("%s: no beat accepted behind the error before the trailer, so the case was not made", place));
    wait_outputs();
    for (int poll = 0; poll < 20; poll++) begin
      reg_read(ADDR_STATUS, status);
      if (status[FRAME_DONE]) break;
    end
    if (status[FRAME_ERROR] !== discard)
      fail($sformatf("%s: FRAME_ERROR is %b, %0d beats accepted behind the error and %0d after the trailer",
                     place, status[FRAME_ERROR], early, tail_cycles.size() - early));
    check_frame_registers(entry);
  endtask

  // registers and access rules

  task automatic test_axil();
    logic [31:0] shadow [logic [15:0]];
    logic [31:0] field_mask [logic [15:0]];
    logic [15:0] writable [$];
    logic [15:0] unmapped [$];
    logic [15:0] read_only [$];
    logic [31:0] data;
    logic [1:0] resp;

    load_case("short");
    start_up(0);

    // reset values
    shadow[ADDR_CTRL] = 0;
    shadow[ADDR_LEVELS] = 5;
    shadow[ADDR_SCORE_THRESHOLD] = 32'h4000;
    shadow[ADDR_IOU_THRESHOLD] = 32'h80;
    shadow[ADDR_SHIFT] = 32'h0808;
    shadow[ADDR_LEVEL_SIZE + 0] = 32'h005A00A0;
    shadow[ADDR_LEVEL_SIZE + 4] = 32'h002D0050;
    shadow[ADDR_LEVEL_SIZE + 8] = 32'h00170028;
    shadow[ADDR_LEVEL_SIZE + 12] = 32'h000C0014;
    shadow[ADDR_LEVEL_SIZE + 16] = 32'h0006000A;
    for (int l = 0; l < 5; l++) shadow[ADDR_BOX_SCALE + 16'(4 * l)] = 128 << l;
    shadow[ADDR_WEIGHT_CMD] = 0;
    for (int k = 0; k < 8; k++) shadow[ADDR_WEIGHT_DATA + 16'(4 * k)] = 0;
    field_mask[ADDR_CTRL] = 32'h3;
    field_mask[ADDR_LEVELS] = 32'h7;
    field_mask[ADDR_SCORE_THRESHOLD] = 32'hFFFF;
    field_mask[ADDR_IOU_THRESHOLD] = 32'hFF;
    field_mask[ADDR_SHIFT] = 32'h1F1F;
    for (int l = 0; l < 5; l++) begin
      field_mask[ADDR_LEVEL_SIZE + 16'(4 * l)] = 32'h007F00FF;
      field_mask[ADDR_BOX_SCALE + 16'(4 * l)] = 32'hFFFF;
    end
    field_mask[ADDR_WEIGHT_CMD] = 32'h1FF;
    for (int k = 0; k < 8; k++) field_mask[ADDR_WEIGHT_DATA + 16'(4 * k)] = 32'hFFFFFFFF;
    foreach (shadow[addr]) if (addr != ADDR_WEIGHT_CMD) writable.push_back(addr);

    reg_check(ADDR_ID, 32'hDE7D0100);
    reg_check(ADDR_STATUS, 0);
    foreach (shadow[addr]) reg_check(addr, shadow[addr]);
    reg_check(ADDR_FRAME_COUNT, 0);
    reg_check(ADDR_DET_COUNT, 0);
    reg_check(ADDR_NMS_CYCLES, 0);
    reg_check(ADDR_RANK_CYCLES, 0);
    $display("FIGURE list_depth %0d", list_depth);

    // unmapped addresses and read-only registers
    unmapped = '{16'h034, 16'h038, 16'h03C, 16'h054, 16'h058, 16'h05C, 16'h074, 16'h078, 16'h07C, 16'h0A0,
                 16'h0FC, 16'h100, 16'h404, 16'h1010, 16'h8004, 16'hFFFC};
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], data, SLVERR);
      if (data !== 0) fail($sformatf("unmapped %04x reads %08x", unmapped[i], data));
      reg_write(unmapped[i], 32'hFFFFFFFF, SLVERR);
    end
    read_only = '{ADDR_ID, ADDR_LIST_DEPTH, ADDR_FRAME_COUNT, ADDR_DET_COUNT, ADDR_NMS_CYCLES, ADDR_RANK_CYCLES};
    foreach (read_only[i]) reg_write(read_only[i], 32'h00000005, SLVERR);
    reg_check(ADDR_ID, 32'hDE7D0100);
    reg_check(ADDR_LIST_DEPTH, list_depth);
    reg_check(ADDR_FRAME_COUNT, 0);
    reg_write(ADDR_STATUS, 32'hFFFFFFFF);
    reg_check(ADDR_STATUS, 0);
    foreach (shadow[addr]) reg_check(addr, shadow[addr]);

    // byte address bits 1:0 are ignored
    reg_write(ADDR_SCORE_THRESHOLD + 2, 32'h1357);
    shadow[ADDR_SCORE_THRESHOLD] = 32'h1357;
    reg_check(ADDR_SCORE_THRESHOLD + 3, 32'h1357);

    // random writes under strobes, merged and range checked, with reads in between
    bready_delay_max = 3;
    rready_delay_max = 3;
    for (int i = 0; i < 240; i++) begin
      logic [15:0] addr;
      logic [31:0] value;
      logic [3:0] strb;
      logic [31:0] bytes;
      logic [31:0] merged;
      bit legal;
      addr = writable[$urandom_range(writable.size() - 1)];
      strb = 4'($urandom_range(15));
      value = $urandom();
      if (addr == ADDR_LEVELS && $urandom_range(1) == 1) value = $urandom_range(7);
      if (addr >= ADDR_LEVEL_SIZE && addr < ADDR_LEVEL_SIZE + 20 && $urandom_range(3) != 0)
        value = $urandom_range(92) << 16 | $urandom_range(162);
      bytes = {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
      merged = (shadow[addr] & ~bytes | value & bytes) & field_mask[addr];
      legal = 1;
      if (addr == ADDR_LEVELS) legal = merged >= 1 && merged <= 5;
      if (addr >= ADDR_LEVEL_SIZE && addr < ADDR_LEVEL_SIZE + 20)
        legal = merged[7:0] >= 1 && merged[7:0] <= 160 && merged[22:16] >= 1 && merged[22:16] <= 90;
      reg_write(addr, value, legal ? OKAY : SLVERR, strb);
      if (legal) shadow[addr] = merged;
      if (i % 4 == 3) reg_check(writable[$urandom_range(writable.size() - 1)], 0, 0);
      if (i % 3 == 0) reg_check(addr, shadow[addr]);
    end
    bready_delay_max = 0;
    rready_delay_max = 0;
    foreach (shadow[addr]) reg_check(addr, shadow[addr]);
    for (int k = 0; k < 8; k++) staged[k] = shadow[ADDR_WEIGHT_DATA + 16'(4 * k)];

    // address and data phases apart
    for (int lead = -3; lead <= 3; lead++) begin
      logic [31:0] value;
      value = $urandom() & 32'hFFFF;
      axil_write(ADDR_SCORE_THRESHOLD, value, 4'hF, resp, lead);
      if (resp !== OKAY) fail($sformatf("write with AW lead %0d answered %b", lead, resp));
      reg_check(ADDR_SCORE_THRESHOLD, value);
    end

    // a read meeting a write of the same register
    for (int i = 0; i < 12; i++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] seen;
      reg_read(ADDR_IOU_THRESHOLD, old_value);
      new_value = $urandom_range(255);
      fork
        reg_write(ADDR_IOU_THRESHOLD, new_value);
        begin
          cfg_slot();
          cfg_wait(i % 4);
          reg_read(ADDR_IOU_THRESHOLD, seen);
        end
      join
      if (read_accept_cycle <= write_accept_cycle && seen !== old_value)
        fail($sformatf("read accepted with the write returned %0d, expected the old %0d", seen, old_value));
      if (read_accept_cycle > write_response_cycle && seen !== new_value)
        fail($sformatf("read after the write response returned %0d, expected %0d", seen, new_value));
    end

    // weight command range and strobes
    load_word(255);
    reg_write(ADDR_WEIGHT_CMD, 384, SLVERR);
    reg_write(ADDR_WEIGHT_CMD, 511, SLVERR);
    reg_write(ADDR_WEIGHT_CMD, 32'h00000100, SLVERR, 4'b0010);
    reg_check(ADDR_WEIGHT_CMD, 255);
    load_weights();
    reg_check(ADDR_WEIGHT_CMD, 383);
    reg_write(ADDR_WEIGHT_CMD, 32'h0000007F, OKAY, 4'b0001);
    reg_check(ADDR_WEIGHT_CMD, 383);
    for (int k = 0; k < 8; k++) reg_check(ADDR_WEIGHT_DATA + 16'(4 * k), staged[k]);

    // a frame, FRAME_DONE, irq and the W1C rules
    reg_write(ADDR_CTRL, 3);
    run_entry(0);
    wait_outputs();
    wait_irq(1);
    check_frame_registers(0, 0);
    reg_write(ADDR_STATUS, 1 << FRAME_DONE, OKAY, 4'b1110);
    reg_check(ADDR_STATUS, 1 << FRAME_DONE, 1 << FRAME_DONE);
    reg_write(ADDR_CTRL, 1);
    wait_irq(0);
    reg_write(ADDR_CTRL, 3);
    wait_irq(1);
    clear_frame_flags();
    wait_irq(0);
    reg_check(ADDR_STATUS, 0);

    // discarded beats flag the next trailer and FRAME_ERROR
    send_garbage(3);
    run_entry(1, 1, 1);
    wait_outputs();
    wait_irq(1);
    check_frame_registers(1, 0);
    reg_write(ADDR_STATUS, 1 << FRAME_DONE);
    reg_check(ADDR_STATUS, 1 << FRAME_ERROR, 1 << FRAME_DONE | 1 << FRAME_ERROR);
    if (irq !== 1'b1) fail("irq fell with FRAME_ERROR still set");
    reg_write(ADDR_STATUS, 1 << FRAME_ERROR);
    wait_irq(0);

    // WEIGHT_BUSY and BUSY while commits wait for the array
    begin
      int seen_busy;
      int missed_busy;
      int stuck_busy;
      seen_busy = 0;
      missed_busy = 0;
      stuck_busy = 0;
      fork
        run_entry(0);
        begin
          core_wait(200);
          for (int i = 0; i < 24; i++) begin
            logic [31:0] status;
            int word;
            bit framing;
            word = $urandom_range(377);
            stage_data(weight_words[word]);
            fork
              reg_write(ADDR_WEIGHT_CMD, word);
              begin
                @(write_accepted);
                cfg_wait(1);
                reg_read(ADDR_STATUS, status);
                if (read_accept_cycle > write_accept_cycle && read_accept_cycle < write_response_cycle) begin
                  if (!status[WEIGHT_BUSY]) missed_busy++;
                  seen_busy++;
                end
              end
            join
            if (write_response_cycle - write_accept_cycle > 50) fail("weight commit took more than 50 cycles");
            framing = port_busy && cycle - busy_since > 20;
            reg_read(ADDR_STATUS, status);
            if (status[WEIGHT_BUSY]) stuck_busy++;
            if (framing && port_busy && !status[BUSY]) fail("BUSY low during a frame");
          end
        end
      join
      wait_outputs();
      if (seen_busy == 0) fail("no STATUS read fell inside a pending commit");
      if (missed_busy != 0) fail($sformatf("WEIGHT_BUSY low in %0d of %0d reads during a pending commit", missed_busy, seen_busy));
      if (stuck_busy != 0) fail($sformatf("WEIGHT_BUSY high in %0d reads with no commit pending", stuck_busy));
    end

    // core in reset with flags and irq kept, core-side registers at reset and WEIGHT_CMD refused
    reg_write(ADDR_CTRL, 3);
    wait_irq(1);
    reg_check(ADDR_FRAME_COUNT, trailers_since_reset);
    fork
      begin
        #(core_phase());
        pulse_core_reset(400);
      end
      begin
        core_wait(12);
        reg_check(ADDR_STATUS, 1 << CORE_RESET | 1 << FRAME_DONE);
        reg_check(ADDR_FRAME_COUNT, 0);
        reg_check(ADDR_DET_COUNT, 0);
        reg_check(ADDR_NMS_CYCLES, 0);
        reg_check(ADDR_RANK_CYCLES, 0);
        for (int k = 0; k < 8; k++) begin
          staged[k] = $urandom();
          reg_write(ADDR_WEIGHT_DATA + 16'(4 * k), staged[k]);
        end
        reg_write(ADDR_WEIGHT_CMD, 5, SLVERR);
        reg_write(ADDR_WEIGHT_CMD, 300, SLVERR);
        if (irq !== 1'b1) fail("irq fell during a core reset");
      end
    join
    core_wait(8);
    reg_check(ADDR_STATUS, 1 << FRAME_DONE);
    clear_frame_flags();

    // a refused commit keeps SLVERR while BREADY stays low past the core reset
    fork
      begin
        #(core_phase());
        pulse_core_reset(40);
      end
      begin
        core_wait(12);
        bready_hold = 1;
        fork
          reg_write(ADDR_WEIGHT_CMD, 9, SLVERR);
          begin
            @(write_accepted);
            wait (core_rst_n);
            cfg_wait(8);
            bready_hold = 0;
          end
        join
      end
    join
    core_wait(8);

    // a commit pending when the core reset falls ends with SLVERR, also with the response held back
    for (int hold = 0; hold < 2; hold++) begin
      load_word(17);
      bready_hold = hold;
      fork
        reg_write(ADDR_WEIGHT_CMD, 17, SLVERR);
        begin
          @(write_accepted);
          #0.1;
          pulse_core_reset();
          cfg_wait(8);
          bready_hold = 0;
        end
      join
      core_wait(8);
    end
    load_word(17);

    // the words refused above are unchanged
    run_entry(0);
    wait_outputs();
    check_frame_registers(0);
  endtask

  // resets at their minimum lengths, core alone (1), configuration alone (2) or both (3)
  task automatic pulse_resets(int which);
    fork
      if (which[0]) pulse_core_reset();
      if (which[1]) pulse_cfg_reset();
    join
  endtask

  function automatic string reset_name(int which);
    return which == 1 ? "core reset" : which == 2 ? "configuration reset" : "both resets";
  endfunction

  // entry 2 of the resets case is a single location whose output shows PROBE_WORD, so a commit of that
  // word with its own value must leave the output unchanged
  localparam int PROBE_ENTRY = 2;
  localparam int PROBE_WORD = 205;

  task automatic probe_weights();
    reg_write(ADDR_CTRL, 1);
    run_entry(PROBE_ENTRY);
    wait_outputs();
  endtask

  // Entry 3 of the resets case is a 4 x 3 level whose output changes with every used weight word. Location
  // (1, 1) shows each class and the centerness logit on its own score and the distances 0 and 2 in x,
  // location (1, 2) shows the distances 1 and 3 in y, and each has zero-area boxes.
  localparam int WEIGHT_ENTRY = 3;
  localparam int USED_WORDS = 381;

  int zero_word = -1;
  int flip_word = -1;

  // a phase of 0 or 1 offers the start beat in that core cycle of a configuration cycle
  task automatic weight_frame(output bit same, output logic [128:0] result [$], input int phase = -1);
    int first;
    int waited;
    bit accepted;
    write_frame_registers(WEIGHT_ENTRY);
    reg_write(ADDR_CTRL, 1);
    captured.delete();
    capture_output = 1;
    source_abort = 0;
    if (phase >= 0) begin
      cfg_slot();
      if (phase != 0) begin
        core_wait(1);
        core_slot();
      end
    end
    first = entry_word(WEIGHT_ENTRY, 0);
    for (int i = 0; i < entry_word(WEIGHT_ENTRY, 1); i++) begin
      send_beat(input_beats[first + i], i == entry_word(WEIGHT_ENTRY, 2), accepted, i == 0 && phase >= 0);
      if (!accepted) break;
    end
    source_idle();
    waited = 0;
    while (!(captured.size() != 0 && captured[$][128]) && waited < 20000) begin
      @(posedge core_clk);
      waited++;
    end
    capture_output = 0;
    result = captured;
    first = entry_word(WEIGHT_ENTRY, 4 + 2 * depth_index);
    same = result.size() == entry_word(WEIGHT_ENTRY, 5 + 2 * depth_index);
    for (int i = 0; same && i < result.size(); i++) begin
      logic [128:0] expected;
      expected = expect_beats[first + i];
      if (expected[128]) expected[31:16] = result[i][31:16];
      same = result[i] === expected;
    end
  endtask

  // detection of the entry at a location and class, or 0
  function automatic logic [128:0] detection(logic [128:0] beats [$], int y, int x, int cls);
    foreach (beats[i])
      if (!beats[i][128] && beats[i][111:104] == y && beats[i][103:96] == x && beats[i][83:80] == cls)
        return beats[i];
    return '0;
  endfunction

  function automatic logic [128:0] any_detection(logic [128:0] beats [$], int y, int x);
    foreach (beats[i])
      if (!beats[i][128] && beats[i][111:104] == y && beats[i][103:96] == x) return beats[i];
    return '0;
  endfunction

  // the output whose accumulator differs, from the fields of the two locations
  function automatic int changed_output(logic [128:0] result [$]);
    logic [128:0] expected [$];
    logic [128:0] wide_expected;
    logic [128:0] wide_result;
    logic [128:0] tall_expected;
    logic [128:0] tall_result;
    int first;
    int classes;
    int last_class;
    first = entry_word(WEIGHT_ENTRY, 4 + 2 * depth_index);
    for (int i = 0; i < entry_word(WEIGHT_ENTRY, 5 + 2 * depth_index); i++) expected.push_back(expect_beats[first + i]);
    wide_expected = any_detection(expected, 1, 1);
    wide_result = any_detection(result, 1, 1);
    tall_expected = any_detection(expected, 1, 2);
    tall_result = any_detection(result, 1, 2);
    if (wide_result !== '0 && wide_result[15:0] !== wide_expected[15:0]) return 17;
    if (wide_result !== '0 && wide_result[47:32] !== wide_expected[47:32]) return 19;
    if (tall_result !== '0 && tall_result[31:16] !== tall_expected[31:16]) return 18;
    if (tall_result !== '0 && tall_result[63:48] !== tall_expected[63:48]) return 20;
    classes = 0;
    last_class = -1;
    for (int c = 0; c < 16; c++)
      if (detection(result, 1, 1, c) !== detection(expected, 1, 1, c)) begin
        classes++;
        last_class = c;
      end
    return classes == 1 ? last_class : classes > 1 ? 16 : -1;
  endfunction

  function automatic string word_name(int word);
    return word >= 378 ? $sformatf("%0d (biases %0d to %0d)", word, 8 * (word - 378), 8 * (word - 378) + 7)
                       : $sformatf("%0d (tap %0d, half %0d, output %0d)", word, word / 42, word / 21 % 2, word % 21);
  endfunction

  // Every used weight word against the model. On a difference each word that feeds the changed output is
  // written again with the model's value until the frame matches, which names the word.
  task automatic check_weights(string when);
    bit same;
    logic [128:0] result [$];
    int output_index;
    weight_frame(same, result);
    if (same) return;
    output_index = changed_output(result);
    if (output_index < 0) begin
      fail({"weight frame differs from the model after ", when, ", in no field that names an output"});
      return;
    end
    for (int t = 0; t <= 18; t++) begin
      int word;
      word = t == 18 ? 378 + output_index / 8 : t * 21 + output_index;
      load_word(word);
      weight_frame(same, result);
      if (same) begin
        fail({"weight word ", word_name(word), " differs from the model after ", when});
        return;
      end
    end
    fail($sformatf("weight frame differs from the model after %s, and no word of output %0d restores it", when,
                   output_index));
  endtask

  // fault twins, off unless +zero_word or +flip_word is given
  task automatic corrupt_weights();
    logic [255:0] value;
    if (zero_word >= 0) commit_word(zero_word, '0);
    if (flip_word >= 0) begin
      value = weight_words[flip_word];
      value[248] = !value[248];
      commit_word(flip_word, value);
    end
  endtask

  // Commits of W5 words wait while the array reads W5, and a configuration reset falls as the burst
  // ends. The first commit in a weight frame completes and gives the configuration cycles from its
  // handshake to its B response. The later ones are handshaked at the same point of the next locations,
  // with the pin falling BURST_FIRST to BURST_FIRST + BURST_STEPS - 1 cycles before the response would
  // come. Each step commits another word with a value that differs from the model's in every lane. The
  // last step writes in location 4, before the two locations that show every word.
  localparam int BURST_POINT = 380;
  localparam int BURST_FIRST = 5;
  localparam int BURST_STEPS = 3;

  int burst_words [2 * BURST_STEPS];

  initial begin
    for (int step = 0; step < 2 * BURST_STEPS; step++) burst_words[step] = 320 + (58 + 17 * step) % 61;
    burst_words.sort() with ($countones(item) << 9 | item);
  end

  // Each lane of a kernel word moves by one, up or down, so that the products with the activations at
  // the location that shows the word nearly cancel. Its accumulator then stays inside its window, where a
  // word with only some lanes new reads differently from both values. Each bias lane feeds its own output.
  function automatic logic [255:0] burst_value(int word);
    logic [255:0] value;
    int tap;
    int half;
    int output_index;
    int pixel;
    int first;
    int sum;
    value = weight_words[word];
    if (word >= 378) begin
      for (int lane = 0; lane < 8; lane++) value[32 * lane +: 32] += lane % 2 ? -1 : 1;
      return value;
    end
    tap = word / 42;
    half = word / 21 % 2;
    output_index = word % 21;
    pixel = (tap / 3) * (entry_word(WEIGHT_ENTRY, 16) & 32'hFF) + tap % 3 + (output_index == 18 || output_index == 20);
    first = entry_word(WEIGHT_ENTRY, 0) + 4 * pixel + 2 * half;
    sum = 0;
    for (int lane = 0; lane < 32; lane++) begin
      int activation;
      int weight;
      int step;
      activation = $signed(input_beats[first + lane / 16][8 * (lane % 16) +: 8]);
      weight = $signed(value[8 * lane +: 8]);
      step = (sum > 0) == (activation > 0) ? -1 : 1;
      if (weight + step > 127 || weight + step < -128) step = -step;
      sum += step * activation;
      value[8 * lane +: 8] = 8'(weight + step);
    end
    return value;
  endfunction

  task automatic burst_end_resets(int phase, output logic [128:0] result [$]);
    bit same;
    logic [1:0] resp;
    longint unsigned offer;
    longint unsigned response;
    int lag;
    fork
      weight_frame(same, result, phase);
      begin
        while (!port_busy) @(posedge core_clk);
        stage_data(weight_words[378]);
        while (cycle < busy_since + BURST_POINT) @(posedge core_clk);
        cfg_slot();
        offer = cfg_cycle;
        axil_write(ADDR_WEIGHT_CMD, 378, 4'hF, resp);
        response = write_response_cycle + 1;
        lag = int'(write_response_cycle - write_accept_cycle);
        if (resp !== OKAY || lag < 8 || cycle - busy_since > 600)
          fail($sformatf("commit of word 378 answered %b after %0d configuration cycles, %0d core cycles into the frame",
                         resp, lag, cycle - busy_since));
        for (int step = 0; step < BURST_STEPS; step++) begin
          int word;
          word = burst_words[phase * BURST_STEPS + step];
          stage_data(burst_value(word));
          cfg_slot();
          cfg_wait(int'(offer + 189 * (step + 1) - cfg_cycle));
          cfg_slot();
          fork
            axil_write(ADDR_WEIGHT_CMD, word, 4'hF, resp);
            begin
              @(write_accepted);
              cfg_wait(int'(response + 189 * (step + 1) - BURST_FIRST - step - cfg_cycle));
              cfg_slot();
              pulse_cfg_reset();
            end
          join
        end
      end
    join
  endtask

  int burst_old = 0;
  int burst_new = 0;

  // beats equal but for the frame numbers of trailers
  function automatic bit same_output(logic [128:0] a [$], logic [128:0] b [$]);
    if (a.size() != b.size()) return 0;
    foreach (a[i])
      if (a[i] !== b[i] && !(a[i][128] && b[i][128] && {a[i][127:32], a[i][15:0]} === {b[i][127:32], b[i][15:0]}))
        return 0;
    return 1;
  endfunction

  // Each word of the steps must hold exactly its old or its new value. The frame runs as the steps left
  // the words, and again with each word given its new and then its old value in turn, which ends on the
  // model's words.
  task automatic burst_outcomes(int phase, logic [128:0] during [$]);
    logic [128:0] left [$];
    logic [128:0] with_new [$];
    logic [128:0] with_old [$];
    logic [128:0] with_zero [$];
    bit same;
    bit unused;
    weight_frame(unused, left);
    if (!same_output(during, left))
      fail($sformatf("weight frame with resets at W5 burst ends, start beat in core cycle %0d of cfg_clk, differs from the frame after it",
                     phase + 1));
    for (int step = 0; step < BURST_STEPS; step++) begin
      int word;
      word = burst_words[phase * BURST_STEPS + step];
      commit_word(word, burst_value(word));
      weight_frame(unused, with_new);
      load_word(word);
      weight_frame(same, with_old);
      if (same_output(with_new, with_old)) begin
        fail({"the new value of weight word ", word_name(word), " does not show in the weight frame"});
      end else if (same_output(left, with_new)) begin
        burst_new++;
      end else if (same_output(left, with_old)) begin
        burst_old++;
      end else begin
        string held;
        commit_word(word, '0);
        weight_frame(unused, with_zero);
        load_word(word);
        held = "neither its old nor its new value";
        if (same_output(left, with_zero)) held = "0";
        fail($sformatf("weight word %s holds %s after a configuration reset at the end of a W5 burst, start beat in core cycle %0d of cfg_clk",
                       word_name(word), held, phase + 1));
      end
      left = with_old;
    end
    if (!same) check_weights("configuration resets at the end of W5 bursts");
  endtask

  // cfg_clk edges from offering a write and a read together to their handshakes
  task automatic handshake_edges(output int write_edges, output int read_edges);
    write_lock.get();
    read_lock.get();
    cfg_slot();
    s_axil_awaddr = ADDR_IOU_THRESHOLD;
    s_axil_wdata = 32'h80;
    s_axil_wstrb = 4'hF;
    s_axil_araddr = ADDR_ID;
    s_axil_awvalid = 1;
    s_axil_wvalid = 1;
    s_axil_arvalid = 1;
    write_edges = 0;
    read_edges = 0;
    for (int edges = 1; edges <= 8 && (s_axil_awvalid || s_axil_arvalid); edges++) begin
      @(posedge cfg_clk);
      if (s_axil_awvalid && s_axil_awready) write_edges = edges;
      if (s_axil_arvalid && s_axil_arready) read_edges = edges;
      cfg_slot();
      if (write_edges != 0) begin
        s_axil_awvalid = 0;
        s_axil_wvalid = 0;
      end
      if (read_edges != 0) s_axil_arvalid = 0;
    end
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_arvalid = 0;
    s_axil_bready = 1;
    s_axil_rready = 1;
    cfg_wait(8);
    cfg_slot();
    s_axil_bready = 0;
    s_axil_rready = 0;
    read_lock.put();
    write_lock.put();
    if (write_edges == 0 || read_edges == 0) fail("write or read not taken within 8 configuration cycles");
  endtask

  // a write or a read whose handshake falls on the last edge before the configuration side enters reset
  task automatic entry_offer(int which, bit read, int lead, int edges);
    bit handshake;
    int after;
    string outcome;
    after = lead + RESET_SYNC_EDGES - edges;
    if (read) read_lock.get();
    else write_lock.get();
    if (after > 0) begin
      cfg_wait(after);
      cfg_slot();
    end
    if (read) begin
      s_axil_araddr = ADDR_ID;
      s_axil_arvalid = 1;
    end else begin
      s_axil_awaddr = ADDR_IOU_THRESHOLD;
      s_axil_wdata = 32'h5A;
      s_axil_wstrb = 4'hF;
      s_axil_awvalid = 1;
      s_axil_wvalid = 1;
    end
    for (int edge_number = 1; edge_number <= edges; edge_number++) begin
      @(posedge cfg_clk);
      handshake = read ? s_axil_arready : s_axil_awready && s_axil_wready;
      if (handshake || edge_number == edges) begin
        outcome = handshake ? "taken" : "missing";
        if (!handshake || edge_number < edges)
          fail($sformatf("%s: %s handshake %s on cfg_clk edge %0d after the pin fell, expected on edge %0d",
                         reset_name(which), read ? "AR" : "AW", outcome, after + edge_number - lead,
                         RESET_SYNC_EDGES));
        break;
      end
    end
    cfg_slot();
    s_axil_arvalid = 0;
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    if (read) read_lock.put();
    else write_lock.put();
  endtask

  // Resets at their minimum lengths, falling in the first or second core cycle of a configuration cycle.
  // A configuration reset meets a write and a read offered so that their handshakes fall on the last edge
  // before the configuration side enters reset. With a core reset, s_axis_tready, high while the core is
  // idle with ENABLE set, must stay high until the core enters reset.
  task automatic entry_resets(int which, int half, int write_edges, int read_edges, output realtime enable_edge);
    int lead;
    lead = write_edges > read_edges ? write_edges : read_edges;
    lead = lead > RESET_SYNC_EDGES ? lead - RESET_SYNC_EDGES : 0;
    cfg_slot();
    fork
      begin
        cfg_wait(lead);
        #(half * core_period + core_phase());

        // s_axis_tready follows ENABLE one core edge after the configuration side enters reset
        enable_edge = cfg_rise_time + (2 * RESET_SYNC_EDGES + 3) * core_period;
        if (which[0] && !s_axis_tready) fail({reset_name(which), ": s_axis_tready low before the pin fell"});
        pulse_resets(which);
      end
      if (which[0]) begin
        wait (!core_rst_n);
        for (int edge_number = 1; edge_number <= RESET_SYNC_EDGES; edge_number++) begin
          @(posedge core_clk);
          if (!s_axis_tready)
            fail($sformatf("%s: s_axis_tready low on core_clk edge %0d after the pin fell, before the core enters reset",
                           reset_name(which), edge_number));
        end
      end
      if (which[1]) entry_offer(which, 0, lead, write_edges);
      if (which[1]) entry_offer(which, 1, lead, read_edges);
    join
  endtask

  // Frame started on the reset values of the registers: row 0 of level 0 is 160 pixels wide, so it
  // must take 4 x 160 beats with tlast on the last, and three beats of row 1. A start marker on the
  // fourth then aborts it.
  task automatic reset_value_frame();
    int waited;
    int count;
    logic [128:0] trailer;
    count = 4 * 160 + 4;
    waited = 0;
    capture_output = 1;
    captured.delete();
    for (int i = 1; i < count; i++) begin
      core_slot();
      s_axis_tdata = {4{$urandom()}};
      s_axis_tlast = i == 4 * 160 - 1;
      s_axis_tuser = i == count - 1;
      s_axis_tvalid = 1;
      do begin
        @(posedge core_clk);
        waited++;
      end while (!s_axis_tready && waited < 2000);
      if (!s_axis_tready) begin
        fail($sformatf("configuration reset: beat %0d of the frame on the reset values not taken", i));
        break;
      end
    end
    source_idle();
    while (!(captured.size() != 0 && captured[$][128]) && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    capture_output = 0;
    trailer = aborted_trailer();
    trailer[31:16] = trailers_since_reset[15:0] - 1;
    if (captured.size() != 1 || captured[0] !== trailer)
      fail($sformatf("configuration reset: frame on the reset values gave %0d beats, last %033x, expected %033x",
                     captured.size(), captured.size() != 0 ? captured[$] : '0, trailer));
    cfg_wait(8);
    reg_check(ADDR_STATUS, 1 << FRAME_DONE | 1 << FRAME_ERROR, 1 << FRAME_DONE | 1 << FRAME_ERROR);
    clear_frame_flags();
  endtask

  // first accesses and start beat after a shortest reset
  task automatic release_access(int which, int half);
    logic [31:0] data;
    logic [1:0] write_resp;
    logic [1:0] read_resp;
    longint unsigned cfg_release;
    longint unsigned core_release;
    realtime enable_edge;
    int write_edges;
    int read_edges;
    bit accepted;
    bit ready_to_enable;
    int first;
    write_frame_registers(PROBE_ENTRY);
    reg_write(ADDR_CTRL, 1);
    handshake_edges(write_edges, read_edges);
    entry_resets(which, half, write_edges, read_edges, enable_edge);
    cfg_release = cfg_cycle;
    core_release = cycle;
    source_abort = 0;
    first = entry_word(PROBE_ENTRY, 0);
    ready_to_enable = 0;
    fork
      begin
        fork
          axil_write(ADDR_LEVELS, entry_word(PROBE_ENTRY, 12), 4'hF, write_resp);
          axil_read(ADDR_ID, data, read_resp);
        join
        if (write_resp !== OKAY || read_resp !== OKAY || data !== 32'hDE7D0100)
          fail($sformatf("%s: first accesses after the release answered %b and %b with %08x", reset_name(which),
                         write_resp, read_resp, data));
        if (write_accept_cycle > cfg_release + RESET_SYNC_EDGES + 4 || read_accept_cycle > cfg_release + RESET_SYNC_EDGES + 4)
          fail($sformatf("%s: first accesses taken %0d and %0d configuration cycles after the release",
                         reset_name(which), write_accept_cycle - cfg_release, read_accept_cycle - cfg_release));
        if (which[1]) begin
          wait (ready_to_enable);
          write_frame_registers(PROBE_ENTRY);
          input_forbidden = 0;
          reg_write(ADDR_CTRL, 1);
        end
      end
      begin
        // A start beat on offer at the core edge after the configuration side enters reset is still
        // taken and starts a frame on the reset values. Later, nothing is taken until ENABLE is written.
        if (which == 2 && $realtime < enable_edge) begin
          {s_axis_tlast, s_axis_tuser, s_axis_tdata} = input_beats[first];
          s_axis_tvalid = 1;
          do @(posedge core_clk); while (!s_axis_tready && $realtime < enable_edge - SKEW);
          if (s_axis_tready) reset_value_frame();
          else fail("configuration reset: start beat not taken by the last core edge that sees ENABLE");
        end
        input_forbidden = which[1];
        ready_to_enable = 1;
        push_expected(PROBE_ENTRY, 0);
        send_beat(input_beats[first], 0, accepted, 1);
        if (!which[1] && cycle > core_release + RESET_SYNC_EDGES + 4)
          fail($sformatf("%s: start beat taken %0d core cycles after the release", reset_name(which),
                         cycle - core_release));
        for (int i = 1; i < entry_word(PROBE_ENTRY, 1); i++)
          send_beat(input_beats[first + i], i == entry_word(PROBE_ENTRY, 2), accepted);
        source_idle();
      end
    join
    wait_outputs();
  endtask

  // a reset falling in each core cycle of a weight commit
  // Each step commits another word with its own value, so a word damaged by one step is not rewritten
  // before the whole memory is compared after the last step. The words go in order of their number of
  // set bits. A later step then never commits a word whose number is an earlier step's number with bits
  // cleared, such as word 0, which is where a reset that clears part of the word number would write.
  localparam int SWEEP_STRIDE = 23;
  localparam int SWEEP_STEPS = 16;

  int sweep_words [SWEEP_STEPS];

  initial begin
    for (int step = 0; step < SWEEP_STEPS; step++)
      sweep_words[step] = (PROBE_WORD + SWEEP_STRIDE * step) % USED_WORDS;
    sweep_words.sort() with ($countones(item) << 9 | item);
  end

  task automatic commit_sweep(int which);
    logic [1:0] resp;
    logic [31:0] status;
    realtime fall;
    int word;
    clear_frame_flags();
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      word = sweep_words[step];
      load_word(word);
      bready_hold = step % 2;
      fork
        axil_write(ADDR_WEIGHT_CMD, word, 4'hF, resp);
        begin
          @(write_accepted);
          #(step * core_period + core_phase());
          fall = $realtime;
          pulse_resets(which);
          cfg_wait(8);
          bready_hold = 0;
        end
      join
      if (which[0] && resp === OKAY && write_offer_time > fall + COMMIT_REFUSAL_CYCLES * core_period)
        fail($sformatf("commit answered OKAY %0.3f ns after core_rst_n fell (step %0d)", write_offer_time - fall,
                       step));
      if (resp === SLVERR && (!which[0] || write_offer_time < fall))
        fail($sformatf("commit answered SLVERR with %s at step %0d", reset_name(which), step));
      if (which == 1 && resp !== OKAY && resp !== SLVERR)
        fail($sformatf("commit answered %b with a core reset at step %0d", resp, step));

      // read before the next write, whose response would clear a WEIGHT_BUSY left set by the reset
      reg_read(ADDR_STATUS, status);
      if (status !== 0)
        fail($sformatf("STATUS reads %08x (WEIGHT_BUSY %b) after the commit with %s at step %0d, expected 0",
                       status, status[WEIGHT_BUSY], reset_name(which), step));
    end
    bready_hold = 0;
    if (which == 1) corrupt_weights();
    check_weights($sformatf("the %s commit sweep", reset_name(which)));
  endtask

  // a reset falling in each core cycle of a register write and a register read offered together
  task automatic access_sweep(int which);
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0] write_resp;
    logic [1:0] read_resp;
    for (int step = 0; step < 12; step++) begin
      value = $urandom_range(16'hFFFF);
      reg_write(ADDR_IOU_THRESHOLD, 32'h5A);
      fork
        axil_write(ADDR_SCORE_THRESHOLD, value, 4'hF, write_resp);
        axil_read(ADDR_IOU_THRESHOLD, data, read_resp);
        begin
          cfg_slot();
          #(step * core_period + core_phase());
          pulse_resets(which);
        end
      join
      if (!(write_resp === OKAY || which[1] && write_resp === NO_RESPONSE))
        fail($sformatf("write answered %b through a %s at step %0d", write_resp, reset_name(which), step));
      if (!(read_resp === OKAY && data === 32'h5A || which[1] && read_resp === NO_RESPONSE))
        fail($sformatf("read answered %b with %08x through a %s at step %0d", read_resp, data, reset_name(which),
                       step));
      reg_check(ADDR_SCORE_THRESHOLD, which[1] ? 32'h4000 : value);
      reg_check(ADDR_IOU_THRESHOLD, which[1] ? 32'h80 : 32'h5A);
    end
    check_weights($sformatf("the %s access sweep", reset_name(which)));
  endtask

  // A trailer held back is released so that it is accepted on core edge RESET_SYNC_EDGES + offset after
  // core_rst_n falls, offset 0 being the edge at which the core enters reset. The pin falls in the first
  // or second core cycle of a configuration cycle (phase). Two idle beats before the frame set bit 33 of
  // its trailer (kind 1 and 3), and tlast on its start beat aborts it and sets bit 32 (kind 2 and 3). A
  // trailer accepted by then must be the model's and set FRAME_DONE and irq, and FRAME_ERROR with either
  // bit. A withdrawn one sets none.
  localparam int TRAILER_EARLIEST = -12;

  task automatic trailer_at_core_reset(int offset, int phase, int kind);
    logic [31:0] status;
    logic [128:0] expected;
    logic [128:0] trailer;
    longint unsigned fall_cycle;
    int trailer_edge;
    int lead;
    bit discards;
    bit aborted;
    bit done;
    string place;
    discards = kind % 2;
    aborted = kind / 2;
    if (discards) send_garbage(2);
    sink_hold_trailer = 1;
    if (aborted) begin
      bit accepted;
      logic [132:0] beat;
      expected = aborted_trailer();
      push_aborted(PROBE_ENTRY, discards);
      source_abort = 0;
      beat = input_beats[entry_word(PROBE_ENTRY, 0)];
      beat[132] = 1;
      send_beat(beat, 0, accepted);
      source_idle();
    end else begin
      run_entry(PROBE_ENTRY, 0, discards);
      expected = expect_queue[$];
    end
    expected[31:16] = trailers_since_reset[15:0];
    expected[33] = discards;
    while (!(m_axis_tvalid && m_axis_tlast)) @(posedge core_clk);
    done = 0;
    trailer_edge = 0;
    trailer = '0;

    // the pin falls late enough that the earliest release still comes before it
    lead = RESET_SYNC_EDGES - TRAILER_EARLIEST + 1;
    lead += lead % 2;
    cfg_slot();
    fall_cycle = cycle + phase + lead;
    fork
      begin
        core_wait(phase + lead);
        core_slot();
        pulse_core_reset();
      end
      begin
        core_wait(phase + lead - 1 + RESET_SYNC_EDGES + offset);
        core_slot();
        sink_hold_trailer = 0;
      end
      repeat (phase + lead + RESET_SYNC_EDGES + 2) begin
        @(posedge core_clk);
        if (m_axis_tvalid && m_axis_tready && m_axis_tlast) begin
          done = 1;
          trailer_edge = int'(longint'(cycle) - longint'(fall_cycle)) + 1;
          trailer = {m_axis_tlast, m_axis_tdata};
        end
      end
    join
    sink_hold_trailer = 0;
    if (done) place = $sformatf("trailer accepted on core edge %0d after core_rst_n fell", trailer_edge);
    else place = "trailer withdrawn by the core reset";
    place = $sformatf("%s, the pin falling in core cycle %0d of a configuration cycle", place, phase + 1);
    if (done && trailer_edge != RESET_SYNC_EDGES + offset)
      fail($sformatf("%s, expected on edge %0d", place, RESET_SYNC_EDGES + offset));
    if (!done && offset <= 0) fail($sformatf("%s, expected on edge %0d", place, RESET_SYNC_EDGES + offset));
    if (done && trailer !== expected)
      fail($sformatf("%s: trailer %033x, expected %033x", place, trailer, expected));
    core_wait(2 * RESET_SYNC_EDGES + 8);
    reg_read(ADDR_STATUS, status);
    if (status[FRAME_DONE] !== done || status[FRAME_ERROR] !== (done && (discards || aborted)))
      fail($sformatf("%s: FRAME_DONE %b and FRAME_ERROR %b, expected %b and %b", place, status[FRAME_DONE],
                     status[FRAME_ERROR], done, done && (discards || aborted)));
    cfg_wait(2);
    if (irq !== done) fail($sformatf("%s: irq %b, expected %b", place, irq, done));
    clear_frame_flags();
    wait_irq(0);
  endtask

  // resets

  task automatic test_resets();
    logic [31:0] data;
    logic [1:0] resp;
    logic [3:0] ir;
    logic [511:0] dr;
    int base;

    void'($value$plusargs("zero_word=%d", zero_word));
    void'($value$plusargs("flip_word=%d", flip_word));
    load_case("resets");
    start_up(0);
    load_weights();
    reg_write(ADDR_CTRL, 3);
    sink_ready_percent = 80;

    // core reset alone mid-frame at its minimum length, then a start beat in the first cycle after it
    base = accepted_beats;
    fork
      run_entry(0);
      begin
        while (accepted_beats < base + 30) @(posedge core_clk);
        core_wait($urandom_range(40));
        #(core_phase());
        pulse_core_reset();
      end
    join
    run_entry(0, 0, 0, 0);
    wait_outputs();
    check_frame_registers(0);

    // core reset with an output beat on offer, then beats before the next start
    sink_hold = 1;
    fork
      run_entry(1);
    join_none
    while (!m_axis_tvalid) @(posedge core_clk);
    core_wait($urandom_range(8, 2));
    clear_frame_flags();
    #(core_phase());
    pulse_core_reset();
    sink_hold = 0;
    core_wait(4);
    reg_check(ADDR_STATUS, 0, 1 << FRAME_DONE | 1 << FRAME_ERROR);
    send_garbage(4);
    run_entry(1, 1, 1);
    wait_outputs();
    check_frame_registers(1, 0);
    wait_irq(1);

    // FRAME_DONE, FRAME_ERROR and irq are kept over a core reset
    fork
      begin
        #(core_phase());
        pulse_core_reset();
      end
      repeat (CORE_RESET_CYCLES + 2 * RESET_SYNC_EDGES + 8) begin
        @(posedge cfg_clk);
        if (irq !== 1'b1) fail({"irq fell during a core reset, ", core_place()});
      end
    join
    reg_check(ADDR_STATUS, 1 << FRAME_DONE | 1 << FRAME_ERROR, 1 << FRAME_DONE | 1 << FRAME_ERROR | 1 << CORE_RESET);

    // configuration reset alone mid-frame, which keeps the frame parameters and drops irq
    base = accepted_beats;
    fork
      run_entry(0);
      begin
        while (accepted_beats < base + 20) @(posedge core_clk);
        #(core_phase());
        pulse_cfg_reset();
        reg_check(ADDR_LEVELS, 5);
        reg_check(ADDR_CTRL, 0);
        reg_check(ADDR_SCORE_THRESHOLD, 32'h4000);
        reg_check(ADDR_STATUS, 0, 1 << FRAME_DONE | 1 << FRAME_ERROR);
      end
    join
    wait_outputs();
    cfg_wait(8);
    reg_check(ADDR_STATUS, 1 << FRAME_DONE, 1 << FRAME_DONE | 1 << FRAME_ERROR);

    // ENABLE is 0 after the configuration reset
    input_forbidden = 1;
    fork
      begin
        bit accepted;
        send_beat(input_beats[entry_word(1, 0)], 0, accepted);
      end
      begin
        core_wait(80);
        source_abort = 1;
      end
    join
    source_idle();
    input_forbidden = 0;
    reg_write(ADDR_CTRL, 1);
    run_entry(1);
    wait_outputs();
    check_frame_registers(1);

    // configuration reset with a B and then an R response held back
    bready_hold = 1;
    fork
      axil_write(ADDR_SCORE_THRESHOLD, 32'h1234, 4'hF, resp);
      begin
        while (!s_axil_bvalid) @(posedge cfg_clk);
        cfg_wait(2);
        #(core_phase());
        pulse_cfg_reset();
      end
    join
    bready_hold = 0;
    if (resp !== NO_RESPONSE) fail("B response accepted through a configuration reset");
    rready_hold = 1;
    fork
      axil_read(ADDR_IOU_THRESHOLD, data, resp);
      begin
        while (!s_axil_rvalid) @(posedge cfg_clk);
        cfg_wait(1);
        #(core_phase());
        pulse_cfg_reset(4 + $urandom_range(3));
      end
    join
    rready_hold = 0;
    if (resp !== NO_RESPONSE) fail("R response accepted through a configuration reset");
    reg_check(ADDR_SCORE_THRESHOLD, 32'h4000);

    // TRST alone in the middle of a scan while a frame runs
    reg_write(ADDR_CTRL, 1);
    fork
      run_entry(0);
      begin
        tap_ir(IR_BYPASS, ir);
        fork
          tap_dr(32, '0, dr);
          begin
            repeat (12) @(posedge tck);
            #($urandom_range(9000, 1000) / 1000.0);
            pulse_trst(20.0);
          end
        join
        tap_dr(32, '0, dr);
        if (dr[31:0] !== IDCODE) fail($sformatf("IDCODE after TRST reads %08x", dr[31:0]));
      end
    join
    wait_outputs();
    check_frame_registers(0);

    // each reset alone and both together: first accesses after the release, a reset in each cycle of a
    // weight commit and of a register access, and the weights against the model afterwards
    for (int which = 1; which <= 3; which++) begin
      release_access(which, which == 2 ? 0 : $urandom_range(1));
      if (which == 2) release_access(which, 1);
      commit_sweep(which);
      access_sweep(which);
    end
    probe_weights();
    run_entry(1);
    wait_outputs();
    check_frame_registers(1);

    // configuration reset as a waiting commit reaches the end of a W5 burst
    for (int phase = 0; phase < 2; phase++) begin
      logic [128:0] during [$];
      burst_end_resets(phase, during);
      burst_outcomes(phase, during);
    end
    $display("FIGURE burst_words_old %0d", burst_old);
    $display("FIGURE burst_words_new %0d", burst_new);

    // frame-done crossing: configuration reset around the trailer handshake
    for (int step = -6; step <= 22; step++) begin
      realtime fall;
      realtime rise;
      reg_write(ADDR_CTRL, 1);
      sink_hold_trailer = 1;
      fork
        run_entry(2);
      join_none
      while (!(m_axis_tvalid && m_axis_tlast)) @(posedge core_clk);
      fork
        begin
          #(6 * core_period + core_phase());
          fall = $realtime;
          pulse_cfg_reset();
          rise = $realtime;
        end
        begin
          core_wait(6 + step);
          core_slot();
          sink_hold_trailer = 0;
        end
      join
      wait_outputs();
      cfg_wait(8);
      reg_read(ADDR_STATUS, data);
      if (trailer_time < fall - core_period && data[FRAME_DONE])
        fail($sformatf("FRAME_DONE set by a configuration reset (step %0d)", step));
      if (trailer_time > rise + 12 * core_period && !data[FRAME_DONE])
        fail($sformatf("FRAME_DONE lost for a trailer after the reset (step %0d)", step));
      clear_frame_flags();
    end

    // a core reset alone does not set FRAME_DONE, whatever the toggle state
    reg_write(ADDR_CTRL, 1);
    for (int i = 0; i < 2; i++) begin
      run_entry(2);
      wait_outputs();
      clear_frame_flags();
      #(core_phase());
      pulse_core_reset();
      core_wait(10);
      reg_check(ADDR_STATUS, 0, 1 << FRAME_DONE | 1 << FRAME_ERROR);
    end

    // trailer accepted in the last core edges before the core enters reset
    reg_write(ADDR_CTRL, 3);
    sink_ready_percent = 100;
    for (int phase = 0; phase < 2; phase++)
      for (int offset = TRAILER_EARLIEST; offset <= 1; offset++)
        trailer_at_core_reset(offset, phase, (offset - TRAILER_EARLIEST + phase) % 4);
    sink_ready_percent = 80;

    // both resets together with an output beat and a B response on offer
    reg_write(ADDR_CTRL, 1);
    sink_hold = 1;
    fork
      run_entry(PROBE_ENTRY);
      begin
        while (!m_axis_tvalid) @(posedge core_clk);
        bready_hold = 1;
        fork
          axil_write(ADDR_SCORE_THRESHOLD, 32'h1234, 4'hF, resp);
          begin
            while (!s_axil_bvalid) @(posedge cfg_clk);
            #(core_phase());
            pulse_resets(3);
          end
        join
      end
    join
    sink_hold = 0;
    bready_hold = 0;
    if (resp !== NO_RESPONSE) fail("B response accepted through both resets");
    core_wait(10);
    reg_check(ADDR_CTRL, 0);
    reg_check(ADDR_SCORE_THRESHOLD, 32'h4000);

    // all three together at a random moment of traffic, at their minimum lengths
    write_frame_registers(0);
    reg_write(ADDR_CTRL, 3);
    fork
      run_entry(0, 0);
      begin
        repeat (6) begin
          axil_read(ADDR_STATUS, data, resp);
          axil_write(ADDR_IOU_THRESHOLD, 32'h40, 4'hF, resp);
        end
      end
      begin
        tap_ir(IR_IDCODE, ir);
        tap_dr(32, '0, dr);
      end
      begin
        core_wait($urandom_range(400, 100));
        fork
          begin
            #(core_phase());
            pulse_core_reset();
          end
          begin
            #(core_phase() + $urandom_range(3) * core_period);
            pulse_cfg_reset();
          end
          begin
            #($urandom_range(4000) / 1000.0);
            pulse_trst(20.0);
          end
        join
      end
    join
    core_wait(10);
    reg_check(ADDR_CTRL, 0);
    reg_check(ADDR_STATUS, 0);
    reg_check(ADDR_FRAME_COUNT, 0);
    tap_ir(IR_IDCODE, ir);
    tap_dr(32, '0, dr);
    if (dr[31:0] !== IDCODE) fail($sformatf("IDCODE after all resets reads %08x", dr[31:0]));
    reg_write(ADDR_CTRL, 1);
    run_entry(0);
    wait_outputs();
    check_frame_registers(0);
  endtask

  // entry 2 of the short case is a single location, which reads only the centre tap
  localparam int SOLO_ENTRY = 2;

  task automatic load_centre_weights();
    for (int word = 4 * 42; word < 5 * 42; word++) load_word(word);
    for (int word = 378; word < USED_WORDS; word++) load_word(word);
  endtask

  // A level-0 start beat offered as a BIST request reaches the core, on its own or waiting behind a held
  // trailer that is released instead. The offset counts core cycles from the falling tck edge in
  // Update-DR to the drive. Either the frame runs to its trailer and the BIST follows, or the BIST runs
  // and the beat is not accepted. The runs leave the weight macros out, so the weights loaded before
  // the first one stay.
  localparam logic [12:0] WEIGHT_MACROS = 13'b0001111110000;

  task automatic bist_meets_frame(int offset, bit behind, real tck_phase);
    logic [3:0] ir;
    logic [3:0] flags;
    logic [511:0] dr;
    string place;
    bit taken;
    realtime tck_fall;
    realtime taken_time;
    place = "start beat offered";
    if (behind) place = "start beat behind a trailer released";
    place = $sformatf("%s %0d core cycles after the falling tck edge in Update-DR, that edge %0.2f of a core cycle after a rising one",
                      place, offset, tck_phase);
    #(core_phase());
    pulse_core_reset();
    core_wait(8);
    tap_ir(IR_MBIST_CTRL, ir);
    if (behind) begin
      sink_hold_trailer = 1;
      run_entry(SOLO_ENTRY, 0, 0);
      while (!(m_axis_tvalid && m_axis_tlast)) @(posedge core_clk);
    end
    taken = 0;
    source_abort = 0;
    fork
      begin
        bit accepted;
        int first;
        first = entry_word(SOLO_ENTRY, 0);
        if (!behind) begin
          @(update_dr);
          #(TCK_HALF + offset * core_period);
          core_slot();
        end
        send_beat(input_beats[first], 0, taken, !behind);
        if (taken) begin
          taken_time = $realtime;
          push_expected(SOLO_ENTRY, 0);
          for (int i = 1; i < entry_word(SOLO_ENTRY, 1); i++)
            send_beat(input_beats[first + i], i == entry_word(SOLO_ENTRY, 2), accepted);
        end
        source_idle();
      end
      begin
        @(update_dr);
        tck_fall = $realtime + TCK_HALF;
        if (behind) begin
          #(TCK_HALF + offset * core_period);
          core_slot();
          sink_hold_trailer = 0;
        end
      end
      begin
        realtime fall;
        real lag;

        // the scan falls in Update-DR 34 tck cycles after the next falling edge, and the low phase after
        // that edge is stretched to bring it tck_phase of a core cycle after a rising core edge
        @(posedge tck);
        fall = $realtime + 69 * TCK_HALF;
        lag = fall - core_rise_time;
        lag = tck_phase * core_period - (lag - $floor(lag / core_period) * core_period);
        tck_stretch = lag < 0 ? lag + core_period : lag;
        tap_dr(30, bist_control(16'($urandom_range(16'hFFFF)), WEIGHT_MACROS, 1), dr);
        tap_ir(IR_MBIST_STATUS, ir);
        tap_idle(100);
        for (int poll = 0; poll < 200; poll++) begin
          tap_dr(4, '0, dr);
          flags = dr[3:0];
          if (flags[0]) break;
        end
        source_abort = 1;
      end
    join
    sink_hold_trailer = 0;
    if (taken && expect_queue.size() != 0)
      fail($sformatf("%s: start beat accepted %0.1f core cycles after that edge, and no trailer before the BIST was done",
                     place, (taken_time - tck_fall) / core_period));
    if (flags !== 4'b0011) fail($sformatf("%s: aborted,busy,pass,done = %b, expected 0011", place, flags));
  endtask

  // TAP instructions, BIST, faults and the BIST handshake against resets

  task automatic test_tap();
    logic [3:0] ir;
    logic [511:0] dr;
    logic [STATUS_BITS-1:0] status;
    logic [3:0] flags;
    logic [15:0] seed;
    longint unsigned start_cycle;
    int failures;
    int cfg_edges;
    int core_edges;
    bit accepted;

    load_case("short");
    start_up(0);

    // an access from the first TCK edge after TRST release
    @(negedge tck);
    trst_n = 0;
    tms = 0;
    #($urandom_range(9000, 500) / 1000.0);
    trst_n = 1;
    @(posedge tck);
    tap_position = RTI;
    tap_ir(IR_BYPASS, ir);
    tap_dr(16, 512'h5A5A, dr);
    if (dr[15:0] !== 16'hB4B4) fail($sformatf("BYPASS returned %04x", dr[15:0]));

    // IDCODE after TRST and Test-Logic-Reset, BYPASS for unused codes
    pulse_trst(20.0);
    tap_dr(32, '0, dr);
    if (dr[31:0] !== IDCODE) fail($sformatf("IDCODE after TRST reads %08x", dr[31:0]));
    tap_ir(4'h3, ir);
    tap_dr(8, 512'hFF, dr);
    if (dr[7:0] !== 8'hFE) fail($sformatf("unused instruction is not BYPASS (%02x)", dr[7:0]));
    tap_reset_by_tms();
    tap_dr(32, '0, dr);
    if (dr[31:0] !== IDCODE) fail($sformatf("IDCODE after Test-Logic-Reset reads %08x", dr[31:0]));
    tap_ir(IR_IDCODE, ir);
    tap_dr(32, '0, dr);
    if (dr[31:0] !== IDCODE) fail($sformatf("IDCODE reads %08x", dr[31:0]));

    // scan mode register and the reset synchronizers that it bypasses
    tap_ir(IR_SCAN_MODE, ir);
    tap_dr(1, 1, dr);
    scan_mode_set = 1;
    release_edges(cfg_edges, core_edges);
    if (cfg_edges != 1 || core_edges != 1)
      fail($sformatf("in scan mode ready rose %0d cfg_clk and %0d core_clk edges after the reset release, expected 1",
                     cfg_edges, core_edges));
    tap_dr(1, 0, dr);
    scan_mode_set = 0;
    if (dr[0] !== 1'b1) fail("SCAN_MODE did not capture 1");
    release_edges(cfg_edges, core_edges);
    if (cfg_edges != RESET_SYNC_EDGES + 1 || core_edges != RESET_SYNC_EDGES + 1)
      fail($sformatf("out of scan mode ready rose %0d cfg_clk and %0d core_clk edges after the reset release, expected %0d",
                     cfg_edges, core_edges, RESET_SYNC_EDGES + 1));
    tap_dr(1, 0, dr);
    if (dr[0] !== 1'b0) fail("SCAN_MODE did not capture 0");

    // an update with nothing shifted keeps the mode, and scans through Pause
    tap_dr(1, 1, dr);
    tap_dr_unshifted();
    tap_dr(1, 0, dr);
    if (dr[0] !== 1'b1) fail("SCAN_MODE changed by an update with nothing shifted");
    tap_ir_paused(IR_IDCODE, 2, ir);
    tap_dr_paused(32, 13, '0, dr);
    if (dr[31:0] !== IDCODE) fail($sformatf("IDCODE read through Pause-DR is %08x", dr[31:0]));

    // BIST from TAP reset to the last status bit
    seed = 16'($urandom_range(16'hFFFE, 1));
    @(negedge tck);
    trst_n = 0;
    tms = 0;
    #(5.0);
    trst_n = 1;
    start_cycle = cycle;
    @(posedge tck);
    tap_position = RTI;
    bist_start(seed, '0);
    bist_wait_done();
    bist_read(status);
    $display("FIGURE bist_cycles %0d", cycle - start_cycle);
    bist_check(status, '0, -1, 0);
    reg_check(ADDR_STATUS, 1 << BIST_LOCK, 1 << BIST_LOCK);
    tap_ir(IR_MBIST_CTRL, ir);
    tap_dr(30, '0, dr);
    if (dr[29:1] !== {13'h0, seed}) fail($sformatf("MBIST_CTRL captured %08x", dr[29:0]));

    // frames are refused after a BIST until a core reset
    reg_write(ADDR_CTRL, 1);
    input_forbidden = 1;
    fork
      send_beat(input_beats[0], 0, accepted);
      begin
        core_wait(60);
        source_abort = 1;
      end
    join
    source_idle();
    input_forbidden = 0;
    #(core_phase());
    pulse_core_reset();
    core_wait(8);
    reg_check(ADDR_STATUS, 0, 1 << BIST_LOCK);

    // a stuck bit in every macro of one shape, some macros masked out
    for (int shape = 0; shape < 3; shape++) begin
      logic [12:0] excluded;
      string when;
      excluded = shape == 0 ? 13'b0000010000100 : shape == 1 ? 13'b0000001000000 : '0;
      seed = 16'($urandom_range(16'hFFFF));
      choose_fault(shape, seed, failures);
      bist_start(seed, excluded);
      bist_wait_done();
      fault_shape = -1;

      // the results outlast a core reset after the acknowledge, before the first read or after it
      when = "";
      if (shape == 1) begin
        #(core_phase());
        pulse_core_reset(10);
        core_wait(8);
        when = ", read after a core reset";
      end
      bist_read(status);
      bist_check(status, excluded, shape, failures, when);
      if (shape == 0) begin
        #(core_phase());
        pulse_core_reset(10);
        core_wait(8);
        bist_read(status, status_length(excluded, shape, 1));
        bist_check(status, excluded, shape, failures, ", read again after a core reset");
        bist_cleared_by_trst(excluded, shape);
      end
      #(core_phase());
      pulse_core_reset();
    end

    // core reset while the request crosses or the run goes on, answered as aborted
    for (int step = 0; step < 16; step++) begin
      tap_ir(IR_MBIST_CTRL, ir);
      fork
        tap_dr(30, bist_control(16'h1234, '0, 1), dr);
        begin
          @(update_dr);
          #(6.0 + step * 1.5 * core_period + core_phase());
          pulse_core_reset();
        end
      join
      tap_idle(8);
      bist_flags(flags);
      if (flags !== 4'b1001) fail($sformatf("step %0d: aborted,busy,pass,done = %b, expected 1001", step, flags));
    end
    reg_check(ADDR_STATUS, 0, 1 << BIST_LOCK);

    // the request raised while the core is held in reset
    fork
      begin
        #(core_phase());
        pulse_core_reset(1500);
      end
      begin
        core_wait(20);
        bist_start(16'h0, '0);
      end
    join
    tap_idle(8);
    bist_flags(flags);
    if (flags !== 4'b1001) fail($sformatf("request during core reset: flags %b, expected 1001", flags));
    reg_check(ADDR_STATUS, 0, 1 << BIST_LOCK);

    // TRST during a run, then a normal start
    bist_start(16'h0, '0);
    tap_idle(40);
    pulse_trst(20.0);
    tap_idle(150);
    bist_flags(flags);
    if (flags !== 4'b0000) fail($sformatf("after TRST in a run: flags %b, expected 0000", flags));
    reg_check(ADDR_STATUS, 1 << BIST_LOCK, 1 << BIST_LOCK);
    seed = 16'($urandom_range(16'hFFFF));
    bist_start(seed, '0);
    bist_wait_done();
    bist_read(status);
    bist_check(status, '0, -1, 0);

    // after a completed BIST, neither TRST alone nor a core reset alone starts another
    #(core_phase());
    pulse_core_reset();
    core_wait(8);
    load_weights();
    reg_write(ADDR_CTRL, 1);
    fork
      run_entry(0);
      begin
        core_wait(400);
        pulse_trst(20.0 + $urandom_range(20));
      end
    join
    wait_outputs();
    check_frame_registers(0);
    reg_check(ADDR_STATUS, 0, 1 << BIST_LOCK);
    #(core_phase());
    pulse_core_reset();
    core_wait(8);
    run_entry(1);
    wait_outputs();
    check_frame_registers(1);
    reg_check(ADDR_STATUS, 0, 1 << BIST_LOCK);
    bist_flags(flags);
    if (flags[2]) fail("BIST request high after TRST");

    // a request during a frame waits for the trailer, and TRST withdraws it there
    #(core_phase());
    pulse_core_reset();
    core_wait(8);
    fork
      run_entry(0);
      begin
        core_wait(300);
        bist_start(16'h0, '0);
        tap_idle(20);
        pulse_trst(20.0);
      end
    join
    wait_outputs();
    tap_idle(40);
    bist_flags(flags);
    if (flags !== 4'b0000) fail($sformatf("request withdrawn during a frame: flags %b, expected 0000", flags));

    // a request during a frame runs after its trailer
    #(core_phase());
    pulse_core_reset();
    core_wait(8);
    seed = 16'($urandom_range(16'hFFFF));
    fork
      run_entry(0);
      begin
        core_wait(300);
        bist_start(seed, '0);
      end
    join
    wait_outputs();
    bist_wait_done();
    bist_read(status);
    bist_check(status, '0, -1, 0);

    // a level-0 start beat meeting the request, alone or right behind a trailer
    #(core_phase());
    pulse_core_reset();
    core_wait(8);
    load_centre_weights();
    write_frame_registers(SOLO_ENTRY);
    reg_write(ADDR_CTRL, 1);
    for (int half = 0; half < 2; half++) begin
      for (int offset = 0; offset <= 3; offset++) bist_meets_frame(offset, 0, 0.25 + 0.5 * half);
      for (int offset = -2; offset <= 1; offset++) bist_meets_frame(offset, 1, 0.25 + 0.5 * half);
    end
  endtask

  // run selection

  initial begin
    string test;
    int seed;
    seed = 1;
    test = "workload";
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($urandom(seed));
    $display("test %s, seed %0d, core period %0.3f ns", test, seed, core_period);

    // about twice the cycles that each run needs
    case (test)
      "workload": begin
        watchdog_cycles = 1_200_000;
        test_workload();
      end
      "frame": test_frame();
      "nms_worst": test_nms_worst();
      "rank": test_rank();
      "ties": test_ties();
      "stream": test_stream();
      "axil": test_axil();
      "resets": begin
        watchdog_cycles = 800_000;
        test_resets();
      end
      "tap": test_tap();
      default: fail({"unknown test ", test});
    endcase

    core_wait(20);
    if (expect_queue.size() != 0) fail($sformatf("%0d expected output beats left", expect_queue.size()));
    $display("%0d output beats checked in %0d frames, %0d core cycles", beats_checked, trailers_checked, cycle);
    finish_run();
  end

endmodule
