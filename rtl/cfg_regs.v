module cfg_regs #(
  parameter LIST_DEPTH = 64
) (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          core_rst_sync_n,

  input  [15:0]  s_axil_awaddr,
  input          s_axil_awvalid,
  output         s_axil_awready,
  input  [31:0]  s_axil_wdata,
  input  [3:0]   s_axil_wstrb,
  input          s_axil_wvalid,
  output         s_axil_wready,
  output [1:0]   s_axil_bresp,
  output         s_axil_bvalid,
  input          s_axil_bready,
  input  [15:0]  s_axil_araddr,
  input          s_axil_arvalid,
  output         s_axil_arready,
  output [31:0]  s_axil_rdata,
  output [1:0]   s_axil_rresp,
  output         s_axil_rvalid,
  input          s_axil_rready,
  output         irq,

  output         cfg_enable,
  output [2:0]   cfg_levels,
  output [39:0]  cfg_width,
  output [34:0]  cfg_height,
  output [15:0]  cfg_score_threshold,
  output [7:0]   cfg_iou_threshold,
  output [4:0]   cfg_cls_shift,
  output [4:0]   cfg_box_shift,
  output [79:0]  cfg_box_scale,

  output         wgt_req,
  output [8:0]   wgt_addr,
  output [255:0] wgt_data,
  input          wgt_ack,

  input          frame_idle,
  input          bist_lock,
  input  [15:0]  frame_count,
  input  [15:0]  det_count,
  input  [15:0]  nms_cycles,
  input  [7:0]   rank_cycles,
  input          frame_done_toggle,
  input          frame_error_toggle,
  input          toggle_rst_n
);

  localparam [1:0] OKAY   = 2'b00;
  localparam [1:0] SLVERR = 2'b10;

  // word addresses
  localparam [13:0] ID              = 14'h00;
  localparam [13:0] CTRL            = 14'h01;
  localparam [13:0] STATUS          = 14'h02;
  localparam [13:0] DEPTH           = 14'h03;
  localparam [13:0] LEVELS          = 14'h04;
  localparam [13:0] SCORE_THRESHOLD = 14'h05;
  localparam [13:0] IOU_THRESHOLD   = 14'h06;
  localparam [13:0] SHIFT           = 14'h07;
  localparam [13:0] LEVEL_SIZE      = 14'h08;
  localparam [13:0] BOX_SCALE       = 14'h10;
  localparam [13:0] FRAME_COUNT     = 14'h18;
  localparam [13:0] DET_COUNT       = 14'h19;
  localparam [13:0] NMS_CYCLES      = 14'h1a;
  localparam [13:0] RANK_CYCLES     = 14'h1b;
  localparam [13:0] WEIGHT_CMD      = 14'h1c;
  localparam [13:0] WEIGHT_DATA     = 14'h20;

  localparam [31:0] ID_VALUE = 32'hde7d0100;

  // core reset seen from this domain
  // every decision on the core's state takes this one flop, so that no two
  // of them can see the reset differently in a cycle
  wire core_running;

  sync_2ff u_core_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_rst_sync_n),
    .q     (core_running)
  );

  wire core_in_reset = ~core_running;

  // write address and data
  reg         write_ready;
  reg         write_busy;
  reg         write_exec;
  reg         commit;
  reg         weight_busy;
  reg         bvalid;
  reg  [1:0]  bresp;
  reg  [13:0] write_word;
  reg  [31:0] write_data;
  reg  [3:0]  write_strobe;
  wire        write_capture_clk;

  wire write_accept = write_ready & s_axil_awvalid & s_axil_wvalid;

  clock_gate u_write_capture_gate (
    .clk         (clk),
    .enable      (write_accept),
    .test_enable (scan_en),
    .gated_clk   (write_capture_clk)
  );

  always @(posedge write_capture_clk) begin
    write_word   <= s_axil_awaddr[15:2];
    write_data   <= s_axil_wdata;
    write_strobe <= s_axil_wstrb;
  end

  // register fields
  reg         enable_reg;
  reg         irq_en_reg;
  reg         frame_done;
  reg         frame_error;
  reg  [2:0]  levels_reg;
  reg  [15:0] score_threshold_reg;
  reg  [7:0]  iou_threshold_reg;
  reg  [4:0]  cls_shift_reg;
  reg  [4:0]  box_shift_reg;
  reg  [8:0]  weight_word;

  // new field values, old bytes where the strobe is low
  wire [1:0]  ctrl_next       = write_strobe[0] ? write_data[1:0] : {irq_en_reg, enable_reg};
  wire [2:0]  levels_next     = write_strobe[0] ? write_data[2:0] : levels_reg;
  wire [7:0]  score_low_next  = write_strobe[0] ? write_data[7:0] : score_threshold_reg[7:0];
  wire [7:0]  score_high_next = write_strobe[1] ? write_data[15:8] : score_threshold_reg[15:8];
  wire [7:0]  iou_next        = write_strobe[0] ? write_data[7:0] : iou_threshold_reg;
  wire [4:0]  cls_shift_next  = write_strobe[0] ? write_data[4:0] : cls_shift_reg;
  wire [4:0]  box_shift_next  = write_strobe[1] ? write_data[12:8] : box_shift_reg;
  wire [7:0]  word_low_next   = write_strobe[0] ? write_data[7:0] : weight_word[7:0];
  wire        word_high_next  = write_strobe[1] ? write_data[8] : weight_word[8];
  wire [8:0]  word_next       = {word_high_next, word_low_next};

  wire levels_valid = (levels_next >= 3'd1) & (levels_next <= 3'd5);
  wire word_valid   = (word_next <= 9'd383);

  // write decode
  wire hit_ctrl       = write_exec & (write_word == CTRL);
  wire hit_status     = write_exec & (write_word == STATUS);
  wire hit_levels     = write_exec & (write_word == LEVELS);
  wire hit_score      = write_exec & (write_word == SCORE_THRESHOLD);
  wire hit_iou        = write_exec & (write_word == IOU_THRESHOLD);
  wire hit_shift      = write_exec & (write_word == SHIFT);
  wire hit_weight_cmd = write_exec & (write_word == WEIGHT_CMD);

  wire [4:0] hit_level_size;
  wire [4:0] level_size_valid;
  wire [4:0] hit_box_scale;
  wire [7:0] hit_weight_data;

  // a commit waits for the acknowledge of the previous one to fall
  wire commit_hold  = hit_weight_cmd & ~core_in_reset & word_valid & wgt_ack;
  wire commit_start = hit_weight_cmd & ~core_in_reset & word_valid & ~wgt_ack;
  wire commit_end   = commit & (wgt_ack | core_in_reset);

  wire commit_okay = wgt_ack & ~core_in_reset;

  reg write_error;

  always @* begin
    write_error = 1'b0;
    case (write_word)
      CTRL, STATUS, SCORE_THRESHOLD, IOU_THRESHOLD, SHIFT,
      BOX_SCALE, BOX_SCALE + 14'd1, BOX_SCALE + 14'd2, BOX_SCALE + 14'd3, BOX_SCALE + 14'd4,
      WEIGHT_DATA, WEIGHT_DATA + 14'd1, WEIGHT_DATA + 14'd2, WEIGHT_DATA + 14'd3,
      WEIGHT_DATA + 14'd4, WEIGHT_DATA + 14'd5, WEIGHT_DATA + 14'd6, WEIGHT_DATA + 14'd7:
        write_error = 1'b0;
      LEVELS:
        write_error = ~levels_valid;
      LEVEL_SIZE:
        write_error = ~level_size_valid[0];
      LEVEL_SIZE + 14'd1:
        write_error = ~level_size_valid[1];
      LEVEL_SIZE + 14'd2:
        write_error = ~level_size_valid[2];
      LEVEL_SIZE + 14'd3:
        write_error = ~level_size_valid[3];
      LEVEL_SIZE + 14'd4:
        write_error = ~level_size_valid[4];
      WEIGHT_CMD:
        write_error = ~word_valid | core_in_reset;
      default:
        write_error = 1'b1;
    endcase
  end

  // write handshake
  // one write at a time, the channel stays busy until the response is taken
  always @(posedge clk) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
      write_busy  <= 1'b0;
      write_exec  <= 1'b0;
      commit      <= 1'b0;
      weight_busy <= 1'b0;
      bvalid      <= 1'b0;
      bresp       <= OKAY;
    end else begin
      write_ready <= s_axil_awvalid & s_axil_wvalid & ~write_ready & ~write_busy;
      if (write_accept) begin
        write_busy <= 1'b1;
        write_exec <= 1'b1;
      end
      if (hit_weight_cmd)
        weight_busy <= 1'b1;
      if (write_exec && !commit_hold) begin
        write_exec <= 1'b0;
        if (commit_start) begin
          commit <= 1'b1;
        end else begin
          bvalid <= 1'b1;
          bresp  <= write_error ? SLVERR : OKAY;
        end
      end
      if (commit_end) begin
        commit <= 1'b0;
        bvalid <= 1'b1;
        bresp  <= commit_okay ? OKAY : SLVERR;
      end
      if (bvalid && s_axil_bready) begin
        bvalid      <= 1'b0;
        write_busy  <= 1'b0;
        weight_busy <= 1'b0;
      end
    end
  end

  // registers
  wire ctrl_clk;
  wire levels_clk;
  wire score_clk;
  wire iou_clk;
  wire shift_clk;
  wire weight_cmd_clk;

  clock_gate u_ctrl_gate (
    .clk         (clk),
    .enable      (hit_ctrl | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  always @(posedge ctrl_clk) begin
    if (!rst_n) begin
      enable_reg <= 1'b0;
      irq_en_reg <= 1'b0;
    end else begin
      enable_reg <= ctrl_next[0];
      irq_en_reg <= ctrl_next[1];
    end
  end

  clock_gate u_levels_gate (
    .clk         (clk),
    .enable      ((hit_levels & levels_valid) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (levels_clk)
  );

  always @(posedge levels_clk) begin
    if (!rst_n)
      levels_reg <= 3'd5;
    else
      levels_reg <= levels_next;
  end

  clock_gate u_score_gate (
    .clk         (clk),
    .enable      (hit_score | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (score_clk)
  );

  always @(posedge score_clk) begin
    if (!rst_n)
      score_threshold_reg <= 16'h4000;
    else
      score_threshold_reg <= {score_high_next, score_low_next};
  end

  clock_gate u_iou_gate (
    .clk         (clk),
    .enable      (hit_iou | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (iou_clk)
  );

  always @(posedge iou_clk) begin
    if (!rst_n)
      iou_threshold_reg <= 8'h80;
    else
      iou_threshold_reg <= iou_next;
  end

  clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (hit_shift | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always @(posedge shift_clk) begin
    if (!rst_n) begin
      cls_shift_reg <= 5'd8;
      box_shift_reg <= 5'd8;
    end else begin
      cls_shift_reg <= cls_shift_next;
      box_shift_reg <= box_shift_next;
    end
  end

  // the word number is kept when the commit starts, before the response
  clock_gate u_weight_cmd_gate (
    .clk         (clk),
    .enable      (commit_start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (weight_cmd_clk)
  );

  always @(posedge weight_cmd_clk) begin
    if (!rst_n)
      weight_word <= 9'd0;
    else
      weight_word <= word_next;
  end

  // per level registers
  genvar level;

  generate
    for (level = 0; level < 5; level = level + 1) begin : per_level
      localparam [7:0]  WIDTH_RESET  = (level == 0) ? 8'd160 : (level == 1) ? 8'd80 : (level == 2) ? 8'd40 :
                                       (level == 3) ? 8'd20 : 8'd10;
      localparam [6:0]  HEIGHT_RESET = (level == 0) ? 7'd90 : (level == 1) ? 7'd45 : (level == 2) ? 7'd23 :
                                       (level == 3) ? 7'd12 : 7'd6;
      localparam [15:0] SCALE_RESET  = 16'd128 << level;

      reg  [7:0]  width;
      reg  [6:0]  height;
      reg  [15:0] scale;
      wire        size_clk;
      wire        scale_clk;

      wire [7:0]  width_next      = write_strobe[0] ? write_data[7:0] : width;
      wire [6:0]  height_next     = write_strobe[2] ? write_data[22:16] : height;
      wire [7:0]  scale_low_next  = write_strobe[0] ? write_data[7:0] : scale[7:0];
      wire [7:0]  scale_high_next = write_strobe[1] ? write_data[15:8] : scale[15:8];

      assign level_size_valid[level] = (width_next >= 8'd1) & (width_next <= 8'd160) &
                                       (height_next >= 7'd1) & (height_next <= 7'd90);
      assign hit_level_size[level]   = write_exec & (write_word == LEVEL_SIZE + level);
      assign hit_box_scale[level]    = write_exec & (write_word == BOX_SCALE + level);

      clock_gate u_size_gate (
        .clk         (clk),
        .enable      ((hit_level_size[level] & level_size_valid[level]) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (size_clk)
      );

      always @(posedge size_clk) begin
        if (!rst_n) begin
          width  <= WIDTH_RESET;
          height <= HEIGHT_RESET;
        end else begin
          width  <= width_next;
          height <= height_next;
        end
      end

      clock_gate u_scale_gate (
        .clk         (clk),
        .enable      (hit_box_scale[level] | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (scale_clk)
      );

      always @(posedge scale_clk) begin
        if (!rst_n)
          scale <= SCALE_RESET;
        else
          scale <= {scale_high_next, scale_low_next};
      end

      assign cfg_width[8*level +: 8]       = width;
      assign cfg_height[7*level +: 7]      = height;
      assign cfg_box_scale[16*level +: 16] = scale;
    end
  endgenerate

  // staged weight word
  genvar part;

  generate
    for (part = 0; part < 8; part = part + 1) begin : weight_data
      reg  [31:0] data;
      wire        data_clk;

      assign hit_weight_data[part] = write_exec & (write_word == WEIGHT_DATA + part);

      clock_gate u_data_gate (
        .clk         (clk),
        .enable      (hit_weight_data[part] | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
      );

      always @(posedge data_clk) begin
        if (!rst_n)
          data <= 32'd0;
        else
          data <= {write_strobe[3] ? write_data[31:24] : data[31:24],
                   write_strobe[2] ? write_data[23:16] : data[23:16],
                   write_strobe[1] ? write_data[15:8] : data[15:8],
                   write_strobe[0] ? write_data[7:0] : data[7:0]};
      end

      assign wgt_data[32*part +: 32] = data;
    end
  endgenerate

  // frame events
  // the toggles clear on toggle_rst_n, a delayed copy of the core's reset, after the flip of any
  // trailer accepted before the core entered reset has been taken here. the clear's own flip passes two
  // flops, the depth of u_toggle_reset_sync, so it reaches the compare only once toggles_live is
  // low. the copies follow the toggles through a configuration reset, so that reset raises no event
  // either.
  wire toggles_live;

  sync_2ff u_toggle_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (toggle_rst_n),
    .q     (toggles_live)
  );

  reg [1:0] done_toggle_seen;
  reg [1:0] error_toggle_seen;
  reg       done_toggle_last;
  reg       error_toggle_last;

  always @(posedge clk) begin
    done_toggle_seen  <= {done_toggle_seen[0], frame_done_toggle};
    error_toggle_seen <= {error_toggle_seen[0], frame_error_toggle};
    done_toggle_last  <= done_toggle_seen[1];
    error_toggle_last <= error_toggle_seen[1];
  end

  wire done_event  = (done_toggle_seen[1] != done_toggle_last) & toggles_live;
  wire error_event = (error_toggle_seen[1] != error_toggle_last) & toggles_live;
  wire clear_done  = hit_status & write_strobe[0] & write_data[1];
  wire clear_error = hit_status & write_strobe[0] & write_data[2];

  // a new event wins over a clear in the same cycle
  reg irq_reg;

  always @(posedge clk) begin
    if (!rst_n) begin
      frame_done  <= 1'b0;
      frame_error <= 1'b0;
      irq_reg     <= 1'b0;
    end else begin
      frame_done  <= done_event | (frame_done & ~clear_done);
      frame_error <= error_event | (frame_error & ~clear_error);
      irq_reg     <= (frame_done | frame_error) & irq_en_reg;
    end
  end

  // read
  reg         arready;
  reg         read_busy;
  reg         read_exec;
  reg         rvalid;
  reg  [1:0]  rresp;
  reg  [31:0] rdata;
  reg  [13:0] read_word;
  wire        read_capture_clk;
  wire        read_data_clk;

  wire read_accept = arready & s_axil_arvalid;

  clock_gate u_read_capture_gate (
    .clk         (clk),
    .enable      (read_accept),
    .test_enable (scan_en),
    .gated_clk   (read_capture_clk)
  );

  always @(posedge read_capture_clk)
    read_word <= s_axil_araddr[15:2];

  reg [31:0] read_value;
  reg        read_error;

  always @* begin
    read_value = 32'd0;
    read_error = 1'b0;
    case (read_word)
      ID:                 read_value = ID_VALUE;
      CTRL:               read_value = {30'd0, irq_en_reg, enable_reg};
      STATUS:             read_value = {26'd0, bist_lock, weight_busy, core_in_reset, frame_error, frame_done, ~frame_idle};
      DEPTH:              read_value = LIST_DEPTH;
      LEVELS:             read_value = {29'd0, levels_reg};
      SCORE_THRESHOLD:    read_value = {16'd0, score_threshold_reg};
      IOU_THRESHOLD:      read_value = {24'd0, iou_threshold_reg};
      SHIFT:              read_value = {19'd0, box_shift_reg, 3'd0, cls_shift_reg};
      LEVEL_SIZE:         read_value = {9'd0, cfg_height[6:0], 8'd0, cfg_width[7:0]};
      LEVEL_SIZE + 14'd1: read_value = {9'd0, cfg_height[13:7], 8'd0, cfg_width[15:8]};
      LEVEL_SIZE + 14'd2: read_value = {9'd0, cfg_height[20:14], 8'd0, cfg_width[23:16]};
      LEVEL_SIZE + 14'd3: read_value = {9'd0, cfg_height[27:21], 8'd0, cfg_width[31:24]};
      LEVEL_SIZE + 14'd4: read_value = {9'd0, cfg_height[34:28], 8'd0, cfg_width[39:32]};
      BOX_SCALE:          read_value = {16'd0, cfg_box_scale[15:0]};
      BOX_SCALE + 14'd1:  read_value = {16'd0, cfg_box_scale[31:16]};
      BOX_SCALE + 14'd2:  read_value = {16'd0, cfg_box_scale[47:32]};
      BOX_SCALE + 14'd3:  read_value = {16'd0, cfg_box_scale[63:48]};
      BOX_SCALE + 14'd4:  read_value = {16'd0, cfg_box_scale[79:64]};
      FRAME_COUNT:        read_value = {16'd0, frame_count};
      DET_COUNT:          read_value = {16'd0, det_count};
      NMS_CYCLES:         read_value = {16'd0, nms_cycles};
      RANK_CYCLES:        read_value = {24'd0, rank_cycles};
      WEIGHT_CMD:         read_value = {23'd0, weight_word};
      WEIGHT_DATA:        read_value = wgt_data[31:0];
      WEIGHT_DATA + 14'd1: read_value = wgt_data[63:32];
      WEIGHT_DATA + 14'd2: read_value = wgt_data[95:64];
      WEIGHT_DATA + 14'd3: read_value = wgt_data[127:96];
      WEIGHT_DATA + 14'd4: read_value = wgt_data[159:128];
      WEIGHT_DATA + 14'd5: read_value = wgt_data[191:160];
      WEIGHT_DATA + 14'd6: read_value = wgt_data[223:192];
      WEIGHT_DATA + 14'd7: read_value = wgt_data[255:224];
      default:            read_error = 1'b1;
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      arready   <= 1'b0;
      read_busy <= 1'b0;
      read_exec <= 1'b0;
      rvalid    <= 1'b0;
    end else begin
      arready <= s_axil_arvalid & ~arready & ~read_busy;
      if (read_accept) begin
        read_busy <= 1'b1;
        read_exec <= 1'b1;
      end
      if (read_exec) begin
        read_exec <= 1'b0;
        rvalid    <= 1'b1;
      end
      if (rvalid && s_axil_rready) begin
        rvalid    <= 1'b0;
        read_busy <= 1'b0;
      end
    end
  end

  // the value is taken in the cycle after the address, so a write accepted
  // together with the read has not changed any register yet
  clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (read_exec | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always @(posedge read_data_clk) begin
    if (!rst_n) begin
      rdata <= 32'd0;
      rresp <= OKAY;
    end else begin
      rdata <= read_value;
      rresp <= read_error ? SLVERR : OKAY;
    end
  end

  // outputs
  assign s_axil_awready      = write_ready;
  assign s_axil_wready       = write_ready;
  assign s_axil_bvalid       = bvalid;
  assign s_axil_bresp        = bresp;
  assign s_axil_arready      = arready;
  assign s_axil_rvalid       = rvalid;
  assign s_axil_rresp        = rresp;
  assign s_axil_rdata        = rdata;
  assign irq                 = irq_reg;

  assign cfg_enable          = enable_reg;
  assign cfg_levels          = levels_reg;
  assign cfg_score_threshold = score_threshold_reg;
  assign cfg_iou_threshold   = iou_threshold_reg;
  assign cfg_cls_shift       = cls_shift_reg;
  assign cfg_box_shift       = box_shift_reg;

  assign wgt_req             = commit;
  assign wgt_addr            = weight_word;

endmodule
