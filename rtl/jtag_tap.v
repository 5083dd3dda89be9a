module jtag_tap (
  input          tck,
  input          trst_n,
  input          tms,
  input          tdi,
  output         tdo,
  output         tdo_en,
  input          scan_en,

  output         scan_mode,

  output         bist_req,
  output [15:0]  bist_seed,
  output [12:0]  bist_mask,
  input          bist_ack,
  input          bist_aborted,
  input  [324:0] bist_result
);

  localparam [3:0] TEST_LOGIC_RESET = 4'hf;
  localparam [3:0] RUN_TEST_IDLE    = 4'hc;
  localparam [3:0] SELECT_DR        = 4'h7;
  localparam [3:0] CAPTURE_DR       = 4'h6;
  localparam [3:0] SHIFT_DR         = 4'h2;
  localparam [3:0] EXIT1_DR         = 4'h1;
  localparam [3:0] PAUSE_DR         = 4'h3;
  localparam [3:0] EXIT2_DR         = 4'h0;
  localparam [3:0] UPDATE_DR        = 4'h5;
  localparam [3:0] SELECT_IR        = 4'h4;
  localparam [3:0] CAPTURE_IR       = 4'he;
  localparam [3:0] SHIFT_IR         = 4'ha;
  localparam [3:0] EXIT1_IR         = 4'h9;
  localparam [3:0] PAUSE_IR         = 4'hb;
  localparam [3:0] EXIT2_IR         = 4'h8;
  localparam [3:0] UPDATE_IR        = 4'hd;

  localparam [3:0]  IR_IDCODE       = 4'h1;
  localparam [3:0]  IR_SCAN_MODE    = 4'h8;
  localparam [3:0]  IR_MBIST_CTRL   = 4'h9;
  localparam [3:0]  IR_MBIST_STATUS = 4'ha;
  localparam [31:0] ID_VALUE        = 32'h1de7d001;

  // controller
  reg [3:0] state;
  reg [3:0] next_state;

  always @* begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      default:          next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= next_state;
  end

  wire in_reset   = (state == TEST_LOGIC_RESET);
  wire capture_ir = (state == CAPTURE_IR);
  wire shift_ir   = (state == SHIFT_IR);
  wire update_ir  = (state == UPDATE_IR);
  wire capture_dr = (state == CAPTURE_DR);
  wire shift_dr   = (state == SHIFT_DR);
  wire update_dr  = (state == UPDATE_DR);

  // update stages load on the falling edge in update-ir and update-dr, as
  // 1149.1 asks. their gates run on the inverted tck, so the enable is taken
  // in the high phase of the update state.
  wire tck_inverted = ~tck;

  // instruction register
  wire      ir_shift_clk;
  wire      ir_clk;
  reg [3:0] ir_shift;
  reg [3:0] ir;

  clock_gate u_ir_shift_gate (
    .clk         (tck),
    .enable      (capture_ir | shift_ir),
    .test_enable (scan_en),
    .gated_clk   (ir_shift_clk)
  );

  always @(posedge ir_shift_clk or negedge trst_n) begin
    if (!trst_n)
      ir_shift <= 4'b0001;
    else if (capture_ir)
      ir_shift <= 4'b0001;
    else
      ir_shift <= {tdi, ir_shift[3:1]};
  end

  clock_gate u_ir_gate (
    .clk         (tck_inverted),
    .enable      (update_ir | in_reset),
    .test_enable (scan_en),
    .gated_clk   (ir_clk)
  );

  always @(posedge ir_clk or negedge trst_n) begin
    if (!trst_n)
      ir <= IR_IDCODE;
    else if (in_reset)
      ir <= IR_IDCODE;
    else
      ir <= ir_shift;
  end

  wire select_idcode = (ir == IR_IDCODE);
  wire select_scan   = (ir == IR_SCAN_MODE);
  wire select_ctrl   = (ir == IR_MBIST_CTRL);
  wire select_status = (ir == IR_MBIST_STATUS);

  // bist handshake
  wire        ack_seen;
  reg         request;
  reg         done;
  reg         aborted;
  reg         scan_mode_reg;
  reg  [15:0] seed;
  reg  [12:0] mask;
  reg [328:0] dr_shift;

  sync_2ff u_ack_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (bist_ack),
    .q     (ack_seen)
  );

  // a start is taken only once the previous acknowledge has gone
  wire ctrl_update = update_dr & select_ctrl & ~request;
  wire start       = ctrl_update & dr_shift[0] & ~ack_seen;
  wire answer      = request & ack_seen;

  always @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      request <= 1'b0;
      done    <= 1'b0;
      aborted <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
      done    <= 1'b0;
      aborted <= 1'b0;
    end else if (answer) begin
      request <= 1'b0;
      done    <= 1'b1;
      aborted <= bist_aborted;
    end
  end

  wire ctrl_clk;

  clock_gate u_ctrl_gate (
    .clk         (tck_inverted),
    .enable      (ctrl_update),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  always @(posedge ctrl_clk or negedge trst_n) begin
    if (!trst_n) begin
      seed <= 16'd0;
      mask <= 13'd0;
    end else begin
      seed <= dr_shift[16:1];
      mask <= dr_shift[29:17];
    end
  end

  // scan mode, also cleared in test-logic-reset
  always @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      scan_mode_reg <= 1'b0;
    else if (in_reset)
      scan_mode_reg <= 1'b0;
    else if (update_dr && select_scan)
      scan_mode_reg <= dr_shift[0];
  end

  // status, results only once the acknowledge has been seen
  wire [324:0] result = bist_result & {325{done}};
  reg          any_fail;
  integer      macro;

  always @* begin
    any_fail = 1'b0;
    for (macro = 0; macro < 13; macro = macro + 1)
      any_fail = any_fail | result[25*macro];
  end

  wire pass = done & ~aborted & ~any_fail;

  // data registers share one shift register, tdi enters at the top bit of
  // the selected register
  reg [328:0] capture_value;
  reg [328:0] shift_value;

  always @* begin
    capture_value = 329'd0;
    if (select_idcode)
      capture_value[31:0] = ID_VALUE;
    if (select_scan)
      capture_value[0] = scan_mode_reg;
    if (select_ctrl)
      capture_value[29:0] = {mask, seed, request};
    if (select_status)
      capture_value = {result, aborted, request, pass, done};
  end

  always @* begin
    shift_value = {tdi, dr_shift[328:1]};
    if (select_idcode)
      shift_value[31] = tdi;
    if (select_ctrl)
      shift_value[29] = tdi;
    if (!select_idcode && !select_ctrl && !select_status)
      shift_value[0] = tdi;
  end

  wire dr_clk;

  clock_gate u_dr_gate (
    .clk         (tck),
    .enable      (capture_dr | shift_dr),
    .test_enable (scan_en),
    .gated_clk   (dr_clk)
  );

  always @(posedge dr_clk or negedge trst_n) begin
    if (!trst_n)
      dr_shift <= 329'd0;
    else if (capture_dr)
      dr_shift <= capture_value;
    else
      dr_shift <= shift_value;
  end

  // tdo on the falling edge
  reg tdo_reg;
  reg tdo_en_reg;

  always @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_reg    <= 1'b0;
      tdo_en_reg <= 1'b0;
    end else begin
      tdo_reg    <= (shift_ir & ir_shift[0]) | (shift_dr & dr_shift[0]);
      tdo_en_reg <= shift_ir | shift_dr;
    end
  end

  assign tdo       = tdo_reg;
  assign tdo_en    = tdo_en_reg;
  assign bist_req  = request;
  assign bist_seed = seed;
  assign bist_mask = mask;

  test_buf u_scan_mode_buf (
    .a (scan_mode_reg),
    .y (scan_mode)
  );

endmodule
