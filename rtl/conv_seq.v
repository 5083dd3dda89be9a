module conv_seq (
  input clk,
  input rst_n,
  input scan_en,
  input frame_start,
  input abort_flush,
  input conv_done,
  input [2:0] cfg_levels,
  input [39:0] cfg_width,
  input [34:0] cfg_height,
  input [2:0] written_level,
  input [13:0] written_count,
  output reg busy,
  output seq_valid,
  output [8:0] seq_cycle,
  output [4:0] seq_output,
  output seq_first,
  output seq_last,
  output seq_frame_end,
  output [7:0] seq_x,
  output [6:0] seq_y,
  output [2:0] seq_level,
  output lb_rd_valid,
  output [9:0] lb_rd_addr,
  output lb_rd_zero,
  output lb_rd_release
);

  localparam [8:0] LAST_CYCLE = 9'd377;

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

  // location run state
  reg running;
  reg pending;
  reg ready;
  reg moved;
  reg [8:0] cycle_q;
  wire last_cycle;
  wire begin_location;

  assign last_cycle = cycle_q == LAST_CYCLE;
  assign begin_location = busy && pending && ready && (!running || last_cycle);

  // next location to run
  reg [7:0] next_x;
  reg [6:0] next_y;
  reg [2:0] next_level;
  reg [7:0] next_last_column;
  reg [6:0] next_last_row;
  reg [8:0] next_window;
  reg [8:0] next_row_step;
  reg [13:0] need;
  wire next_column_last;
  wire next_row_last;
  wire next_level_last;
  wire next_clk;

  assign next_column_last = next_x == next_last_column;
  assign next_row_last = next_y == next_last_row;
  assign next_level_last = next_level == last_level;

  // level after the next location's, registered a cycle behind a level change
  reg [7:0] following_width;
  reg [6:0] following_height;
  reg [7:0] following_last_column;
  reg [6:0] following_last_row;
  reg [8:0] following_window;
  reg [8:0] following_row_step;
  reg [13:0] following_need;
  wire following_clk;

  always @* begin
    case (next_level)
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

  clock_gate u_following_gate (
    .clk(clk),
    .enable(busy),
    .test_enable(scan_en),
    .gated_clk(following_clk)
  );

  always @(posedge following_clk) begin
    following_last_column <= following_width - 8'd1;
    following_last_row <= following_height - 7'd1;
    following_window <= 9'd511 - {1'b0, following_width};
    following_row_step <= {1'b0, following_width} - 9'd2;
    if (following_height == 7'd1)
      following_need <= {6'd0, following_width} - 14'd1;
    else
      following_need <= {6'd0, following_width} + {13'd0, following_width != 8'd1};
  end

  // need is the last pixel that the next location reads, as an index into its
  // level, taken as the last pixel of the level all through the last row
  wire [13:0] first_need;

  assign first_need = cfg_height[6:0] == 7'd1 ? {6'd0, cfg_width[7:0]} - 14'd1 : {6'd0, cfg_width[7:0]} + {13'd0, cfg_width[7:0] != 8'd1};

  clock_gate u_next_gate (
    .clk(clk),
    .enable(frame_start || begin_location),
    .test_enable(scan_en),
    .gated_clk(next_clk)
  );

  // the window origin is the slot of pixel (y - 1, x - 1)
  always @(posedge next_clk) begin
    if (frame_start) begin
      next_x <= 8'd0;
      next_y <= 7'd0;
      next_level <= 3'd0;
      next_last_column <= cfg_width[7:0] - 8'd1;
      next_last_row <= cfg_height[6:0] - 7'd1;
      next_window <= 9'd511 - {1'b0, cfg_width[7:0]};
      next_row_step <= {1'b0, cfg_width[7:0]} - 9'd2;
      need <= first_need;
    end else if (!next_column_last) begin
      next_x <= next_x + 8'd1;
      next_window <= next_window + 9'd1;
      if (!next_row_last && next_x + 8'd1 != next_last_column)
        need <= need + 14'd1;
    end else if (!next_row_last) begin
      next_x <= 8'd0;
      next_y <= next_y + 7'd1;
      next_window <= next_window + 9'd1;
      if (next_y + 7'd1 != next_last_row)
        need <= need + (next_last_column == 8'd0 ? 14'd1 : 14'd2);
    end else begin
      next_x <= 8'd0;
      next_y <= 7'd0;
      next_level <= next_level + 3'd1;
      next_last_column <= following_last_column;
      next_last_row <= following_last_row;
      next_window <= following_window;
      next_row_step <= following_row_step;
      need <= following_need;
    end
  end

  // frame, run and readiness flags, readiness held low while its compare
  // follows a move of the next location
  always @(posedge clk) begin
    if (!rst_n || abort_flush) begin
      busy <= 1'b0;
      running <= 1'b0;
      pending <= 1'b0;
      ready <= 1'b0;
      moved <= 1'b0;
    end else begin
      if (frame_start)
        busy <= 1'b1;
      else if (conv_done)
        busy <= 1'b0;

      if (begin_location)
        running <= 1'b1;
      else if (last_cycle)
        running <= 1'b0;

      if (frame_start)
        pending <= 1'b1;
      else if (begin_location && next_column_last && next_row_last && next_level_last)
        pending <= 1'b0;

      moved <= frame_start || begin_location;
      if (frame_start || begin_location || moved)
        ready <= 1'b0;
      else
        ready <= written_level > next_level || (written_level == next_level && written_count > need);
    end
  end

  // current location
  wire location_clk;
  reg [7:0] x_q;
  reg [6:0] y_q;
  reg [2:0] level_q;
  reg [8:0] row_step;
  reg column_first;
  reg column_last;
  reg row_first;
  reg row_last;
  reg frame_end;

  clock_gate u_location_gate (
    .clk(clk),
    .enable(begin_location),
    .test_enable(scan_en),
    .gated_clk(location_clk)
  );

  always @(posedge location_clk) begin
    x_q <= next_x;
    y_q <= next_y;
    level_q <= next_level;
    row_step <= next_row_step;
    column_first <= next_x == 8'd0;
    column_last <= next_column_last;
    row_first <= next_y == 7'd0;
    row_last <= next_row_last;
    frame_end <= next_row_last && next_column_last && next_level_last;
  end

  // cycle, output, half and tap counters
  wire counter_clk;
  reg [4:0] output_q;
  reg half_q;
  reg [1:0] tap_x;
  reg [1:0] tap_y;
  reg [8:0] tap_slot;
  wire segment_end;

  assign segment_end = output_q == 5'd20;

  clock_gate u_counter_gate (
    .clk(clk),
    .enable(begin_location || running),
    .test_enable(scan_en),
    .gated_clk(counter_clk)
  );

  // the tap slot walks the 3x3 window from its origin
  always @(posedge counter_clk) begin
    if (begin_location) begin
      cycle_q <= 9'd0;
      output_q <= 5'd0;
      half_q <= 1'b0;
      tap_x <= 2'd0;
      tap_y <= 2'd0;
      tap_slot <= next_window;
    end else begin
      cycle_q <= cycle_q + 9'd1;
      if (segment_end) begin
        output_q <= 5'd0;
        half_q <= !half_q;
        if (half_q) begin
          if (tap_x == 2'd2) begin
            tap_x <= 2'd0;
            tap_y <= tap_y + 2'd1;
            tap_slot <= tap_slot + row_step;
          end else begin
            tap_x <= tap_x + 2'd1;
            tap_slot <= tap_slot + 9'd1;
          end
        end
      end else begin
        output_q <= output_q + 5'd1;
      end
    end
  end

  // line buffer request at the start of each segment
  wire outside;

  assign outside = (tap_y == 2'd0 && row_first) || (tap_y == 2'd2 && row_last) || (tap_x == 2'd0 && column_first) || (tap_x == 2'd2 && column_last);
  assign lb_rd_valid = running && output_q == 5'd0;
  assign lb_rd_addr = {tap_slot, half_q};
  assign lb_rd_zero = outside;

  // the last location that reads a pixel frees its slot with the read of half 1
  assign lb_rd_release = half_q && !outside && (tap_x == 2'd0 || (column_last && tap_x == 2'd1)) && (tap_y == 2'd0 || (row_last && tap_y == 2'd1));

  // step to the weight store and the array
  assign seq_valid = running;
  assign seq_cycle = cycle_q;
  assign seq_output = output_q;
  assign seq_first = tap_y == 2'd0 && tap_x == 2'd0 && !half_q;
  assign seq_last = tap_y == 2'd2 && tap_x == 2'd2 && half_q;
  assign seq_frame_end = frame_end;
  assign seq_x = x_q;
  assign seq_y = y_q;
  assign seq_level = level_q;

endmodule
