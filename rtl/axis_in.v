module axis_in (
  input clk,
  input rst_n,
  input scan_en,
  input [127:0] s_axis_tdata,
  input s_axis_tvalid,
  input s_axis_tlast,
  input [3:0] s_axis_tuser,
  output reg s_axis_tready_q,
  input cfg_enable,
  input [2:0] cfg_levels,
  input [39:0] cfg_width,
  input [34:0] cfg_height,
  input frame_idle,
  input bist_lock,
  input busy,
  output reg frame_start,
  output reg frame_discarded,
  output reg frame_abort,
  output reg abort_flush,
  output core_idle,
  output wr_valid,
  output [9:0] wr_addr,
  output [255:0] wr_data,
  input wr_ready,
  output reg [2:0] written_level,
  output reg [13:0] written_count
);

  localparam STREAM_IDLE = 2'd0;
  localparam STREAM_FRAME = 2'd1;
  localparam STREAM_CLOSED = 2'd2;

  localparam WORD_EMPTY = 2'd0;
  localparam WORD_FULL = 2'd1;
  localparam WORD_WRITING = 2'd2;

  reg [1:0] stream_state;
  reg [1:0] word_state;
  wire idle;
  wire receiving;

  assign idle = stream_state == STREAM_IDLE;
  assign receiving = stream_state == STREAM_FRAME;

  // port register slice, a main entry and a skid entry
  wire accept;
  wire take;
  wire main_enable;
  wire skid_enable;
  wire skid_fill;
  wire main_clk;
  wire skid_clk;
  reg main_valid;
  reg skid_valid;
  reg [132:0] main_q;
  reg [132:0] skid_q;

  // the gates open on a free entry whether or not a beat arrives, and the valid flags say what was taken.
  // this keeps s_axis_tvalid, which comes late from the port, off the gate enables
  assign accept = s_axis_tvalid && s_axis_tready_q;
  assign main_enable = skid_valid ? take : s_axis_tready_q && (!main_valid || take);
  assign skid_enable = !skid_valid && s_axis_tready_q && main_valid && !take;
  assign skid_fill = skid_enable && s_axis_tvalid;

  clock_gate u_main_gate (
    .clk(clk),
    .enable(main_enable),
    .test_enable(scan_en),
    .gated_clk(main_clk)
  );

  always @(posedge main_clk) begin
    if (skid_valid)
      main_q <= skid_q;
    else
      main_q <= {s_axis_tlast, s_axis_tuser, s_axis_tdata};
  end

  clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_enable),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always @(posedge skid_clk)
    skid_q <= {s_axis_tlast, s_axis_tuser, s_axis_tdata};

  always @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      main_valid <= skid_valid || accept || (main_valid && !take);
      skid_valid <= skid_fill || (skid_valid && !take);
    end
  end

  // frame parameters
  wire parameter_clk;
  reg [2:0] last_level;
  reg [31:0] later_width;
  reg [27:0] later_height;

  clock_gate u_parameter_gate (
    .clk(clk),
    .enable(frame_start),
    .test_enable(scan_en),
    .gated_clk(parameter_clk)
  );

  always @(posedge parameter_clk) begin
    last_level <= cfg_levels - 3'd1;
    later_width <= cfg_width[39:8];
    later_height <= cfg_height[34:7];
  end

  // beat classification
  reg level_start_q;
  reg expect_last_q;
  reg frame_last_q;
  reg frame_penult_q;
  reg [2:0] level_q;
  reg [1:0] beat_q;
  wire [127:0] main_data;
  wire [3:0] main_user;
  wire main_last;
  wire odd;
  wire word_loadable;
  wire start;
  wire start_error;
  wire marker_error;
  wire frame_error;
  wire start_store;
  wire frame_store;
  wire store;
  wire frame_end;

  assign main_data = main_q[127:0];
  assign main_user = main_q[131:128];
  assign main_last = main_q[132];
  assign odd = beat_q[0];
  assign word_loadable = word_state != WORD_FULL;
  // a start beat that the port accepted starts its frame. the port stops taking beats once the lock
  // is up, and the BIST controller waits for the frame, so a lock raised after the accept loses nothing
  assign start = idle && main_valid && main_user == 4'd1;
  assign start_error = start && main_last;
  assign marker_error = main_user[0] != level_start_q || (level_start_q && main_user[3:1] != level_q) || main_last != expect_last_q;
  assign frame_error = receiving && main_valid && marker_error;
  assign start_store = start && !main_last;
  assign frame_store = receiving && main_valid && !marker_error && (!odd || word_loadable);
  assign store = start_store || frame_store;
  assign frame_end = frame_store && frame_last_q;

  // an odd beat waits in the slice while the word register is still full
  assign take = main_valid && (!receiving || marker_error || !odd || word_loadable);

  // position of the beat in the main entry
  wire position_clk;
  wire level_clk;
  reg [6:0] row_q;
  reg [7:0] column_q;
  reg [13:0] pixel_q;
  reg [7:0] last_column;
  reg [6:0] last_row;
  wire column_last;
  wire row_last;
  wire level_last;
  wire level_end;
  wire single_pixel;

  assign column_last = column_q == last_column;
  assign row_last = row_q == last_row;
  assign level_last = level_q == last_level;
  assign level_end = !idle && beat_q == 2'd3 && column_last && row_last;
  assign single_pixel = cfg_levels == 3'd1 && cfg_width[7:0] == 8'd1 && cfg_height[6:0] == 7'd1;

  clock_gate u_position_gate (
    .clk(clk),
    .enable(store),
    .test_enable(scan_en),
    .gated_clk(position_clk)
  );

  always @(posedge position_clk) begin
    if (idle) begin
      beat_q <= 2'd1;
      level_q <= 3'd0;
      row_q <= 7'd0;
      column_q <= 8'd0;
      pixel_q <= 14'd0;
      level_start_q <= 1'b0;
      expect_last_q <= 1'b0;
      frame_last_q <= 1'b0;
      frame_penult_q <= 1'b0;
    end else begin
      beat_q <= beat_q + 2'd1;
      expect_last_q <= beat_q == 2'd2 && column_last;
      frame_last_q <= beat_q == 2'd2 && column_last && row_last && level_last;
      // beat 1 can be taken in the frame_start cycle, before the level registers load
      frame_penult_q <= beat_q == 2'd1 && (frame_start ? single_pixel : column_last && row_last && level_last);
      level_start_q <= level_end;
      if (beat_q == 2'd3) begin
        if (!column_last) begin
          column_q <= column_q + 8'd1;
          pixel_q <= pixel_q + 14'd1;
        end else if (!row_last) begin
          column_q <= 8'd0;
          row_q <= row_q + 7'd1;
          pixel_q <= pixel_q + 14'd1;
        end else begin
          column_q <= 8'd0;
          row_q <= 7'd0;
          level_q <= level_q + 3'd1;
          pixel_q <= 14'd0;
        end
      end
    end
  end

  // size of the level being received, loaded at frame start and at each level end
  reg [7:0] following_width;
  reg [6:0] following_height;

  always @* begin
    case (level_q)
      3'd0: begin
        following_width = later_width[7:0];
        following_height = later_height[6:0];
      end
      3'd1: begin
        following_width = later_width[15:8];
        following_height = later_height[13:7];
      end
      3'd2: begin
        following_width = later_width[23:16];
        following_height = later_height[20:14];
      end
      default: begin
        following_width = later_width[31:24];
        following_height = later_height[27:21];
      end
    endcase
  end

  clock_gate u_level_gate (
    .clk(clk),
    .enable(frame_start || (frame_store && level_end)),
    .test_enable(scan_en),
    .gated_clk(level_clk)
  );

  always @(posedge level_clk) begin
    if (frame_start) begin
      last_column <= cfg_width[7:0] - 8'd1;
      last_row <= cfg_height[6:0] - 7'd1;
    end else begin
      last_column <= following_width - 8'd1;
      last_row <= following_height - 7'd1;
    end
  end

  // word assembly, two beats to one line buffer word
  wire commit;
  wire low_clk;
  wire word_clk;
  reg [127:0] low_q;
  reg [255:0] word_q;
  reg [9:0] address_q;
  reg [2:0] word_level_q;
  reg [13:0] word_count_q;

  assign commit = frame_store && odd;

  clock_gate u_low_gate (
    .clk(clk),
    .enable(start_store || (frame_store && !odd)),
    .test_enable(scan_en),
    .gated_clk(low_clk)
  );

  always @(posedge low_clk)
    low_q <= main_data;

  clock_gate u_word_gate (
    .clk(clk),
    .enable(commit),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always @(posedge word_clk) begin
    word_q <= {main_data, low_q};
    address_q <= {pixel_q[8:0], beat_q[1]};
    word_level_q <= level_q;
    word_count_q <= pixel_q + 14'd1;
  end

  assign wr_valid = word_state == WORD_FULL;
  assign wr_addr = address_q;
  assign wr_data = word_q;

  // the word register feeds the macros directly, so it holds its word through
  // the cycle after the grant and takes a new one only from then on
  always @(posedge clk) begin
    if (!rst_n || frame_error)
      word_state <= WORD_EMPTY;
    else if (commit)
      word_state <= WORD_FULL;
    else if (word_state == WORD_FULL && wr_ready)
      word_state <= WORD_WRITING;
    else if (word_state == WORD_WRITING)
      word_state <= WORD_EMPTY;
  end

  // pixels complete in the line buffer
  wire written_clk;

  clock_gate u_written_gate (
    .clk(clk),
    .enable(start || (wr_ready && address_q[0])),
    .test_enable(scan_en),
    .gated_clk(written_clk)
  );

  always @(posedge written_clk) begin
    if (idle) begin
      written_level <= 3'd0;
      written_count <= 14'd0;
    end else begin
      written_level <= word_level_q;
      written_count <= word_count_q;
    end
  end

  // stream state
  reg idle_seen;
  reg [1:0] stream_state_next;
  wire closed_exit;

  assign closed_exit = idle_seen && frame_idle && !busy && word_state == WORD_EMPTY && !main_valid;

  always @* begin
    stream_state_next = stream_state;
    case (stream_state)
      STREAM_IDLE:
        if (start_error)
          stream_state_next = STREAM_CLOSED;
        else if (start)
          stream_state_next = STREAM_FRAME;
      STREAM_FRAME:
        if (frame_error || frame_end)
          stream_state_next = STREAM_CLOSED;
      default:
        if (closed_exit)
          stream_state_next = STREAM_IDLE;
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n)
      stream_state <= STREAM_IDLE;
    else
      stream_state <= stream_state_next;
  end

  always @(posedge clk) begin
    if (!rst_n || start)
      idle_seen <= 1'b0;
    else if (!idle && !frame_idle)
      idle_seen <= 1'b1;
  end

  // ready, dropped on the port side right after the frame's last beat
  reg port_closed;
  wire last_accept;
  wire skid_valid_next;
  wire port_closed_next;

  assign last_accept = accept && receiving && (main_valid ? frame_penult_q : frame_last_q);
  assign skid_valid_next = skid_fill || (skid_valid && !take);
  assign port_closed_next = (port_closed || last_accept) && stream_state_next != STREAM_IDLE;

  always @(posedge clk) begin
    if (!rst_n) begin
      port_closed <= 1'b0;
      s_axis_tready_q <= 1'b0;
    end else begin
      port_closed <= port_closed_next;
      if (stream_state_next == STREAM_IDLE)
        s_axis_tready_q <= cfg_enable && frame_idle && !bist_lock && !skid_valid_next;
      else if (stream_state_next == STREAM_FRAME)
        s_axis_tready_q <= !port_closed_next && !skid_valid_next;
      else
        s_axis_tready_q <= 1'b0;
    end
  end

  // frame events. beats dropped while idle mark the next frame, but not those that follow a marker
  // error into the slice, which go with the aborted frame
  always @(posedge clk) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
      abort_flush <= 1'b0;
      frame_abort <= 1'b0;
      frame_discarded <= 1'b0;
    end else begin
      frame_start <= start;
      abort_flush <= frame_error || start_error;
      frame_abort <= abort_flush;
      if (frame_start)
        frame_discarded <= 1'b0;
      else if (main_valid && !start && idle)
        frame_discarded <= 1'b1;
    end
  end

  assign core_idle = idle && !s_axis_tready_q && !main_valid && frame_idle;

endmodule
