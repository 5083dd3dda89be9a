module box_decode (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             frame_start,
  input      [7:0]  cfg_width,
  input      [6:0]  cfg_height,
  input      [79:0] cfg_box_scale,
  input             dec_valid,
  input      [63:0] pay_rd_p0,
  input      [63:0] pay_rd_p1,
  output            box_soon,
  output            box_valid,
  output     [10:0] box_x1,
  output     [9:0]  box_y1,
  output     [10:0] box_x2,
  output     [9:0]  box_y2,
  output     [19:0] box_area
);

  reg  [10:3]  frame_width;
  reg  [9:3]   frame_height;
  reg  [79:0]  box_scale;
  reg          e1_valid;
  reg          e1_second;
  reg  [31:0]  e1_pair;
  reg  [31:0]  e1_hold;
  reg  [15:0]  e1_scale;
  reg  [15:2]  e1_cx;
  reg  [15:2]  e1_cy;
  reg          e2_valid;
  reg          e2_second;
  reg  [63:0]  e2_sum;
  reg  [63:0]  e2_carry;
  reg  [15:2]  e2_cx;
  reg  [15:2]  e2_cy;
  reg  [16:2]  e2_x_excess;
  reg  [16:2]  e2_y_excess;
  reg  [16:2]  e2_x_room;
  reg  [16:2]  e2_y_room;
  reg          e3_valid;
  reg  [23:0]  e3_dist_left;
  reg  [23:0]  e3_dist_top;
  reg  [23:0]  e3_dist_right;
  reg  [23:0]  e3_dist_bottom;
  reg  [15:2]  e3_cx;
  reg  [15:2]  e3_cy;
  reg  [16:2]  e3_x_excess;
  reg  [16:2]  e3_y_excess;
  reg  [16:2]  e3_x_room;
  reg  [16:2]  e3_y_room;
  reg          e4_valid;
  reg  [10:0]  e4_x1;
  reg  [9:0]   e4_y1;
  reg  [10:0]  e4_x2;
  reg  [9:0]   e4_y2;
  reg          e5_valid;
  reg  [10:0]  e5_x1;
  reg  [9:0]   e5_y1;
  reg  [10:0]  e5_x2;
  reg  [9:0]   e5_y2;
  reg  [10:0]  e5_width;
  reg  [9:0]   e5_height;
  reg          e6_valid;
  reg  [10:0]  e6_x1;
  reg  [9:0]   e6_y1;
  reg  [10:0]  e6_x2;
  reg  [9:0]   e6_y2;
  reg  [20:0]  e6_sum;
  reg  [20:0]  e6_carry;
  wire [2:0]   level;
  reg  [15:0]  scale;
  wire [63:0]  product_sum;
  wire [63:0]  product_carry;
  wire [31:0]  product [0:1];
  wire [10:0]  width;
  wire [9:0]   height;
  wire [15:0]  center_x;
  wire [15:0]  center_y;
  wire [16:0]  x_excess;
  wire [16:0]  y_excess;
  wire [16:0]  x_room;
  wire [16:0]  y_room;
  wire [10:0]  left;
  wire [9:0]   top;
  wire [10:0]  right;
  wire [9:0]   bottom;
  wire [10:0]  x1;
  wire [9:0]   y1;
  wire [10:0]  x2;
  wire [9:0]   y2;
  wire [20:0]  area_sum;
  wire [20:0]  area_carry;
  wire [20:0]  area;
  wire         param_clk;
  wire         e1_clk;
  wire         pair_clk;
  wire         pair_enable;
  wire         e2_clk;
  wire         side_clk;
  wire         near_clk;
  wire         far_clk;
  wire         e4_clk;
  wire         e5_clk;
  wire         e6_clk;
  wire         e2_enable;

  // frame parameters
  // Frame sizes are multiples of eight and centers multiples of four, so
  // the registers leave out the low bits, which are always zero.
  clock_gate u_cg_param (
    .clk         (clk),
    .enable      (frame_start),
    .test_enable (scan_en),
    .gated_clk   (param_clk)
  );

  always @(posedge param_clk) begin
    frame_width <= cfg_width;
    frame_height <= cfg_height;
    box_scale <= cfg_box_scale;
  end

  // stage valids
  always @(posedge clk) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
      e1_second <= 1'b0;
      e2_valid <= 1'b0;
      e2_second <= 1'b0;
      e3_valid <= 1'b0;
      e4_valid <= 1'b0;
      e5_valid <= 1'b0;
      e6_valid <= 1'b0;
    end else begin
      e1_valid <= dec_valid;
      e1_second <= e1_valid;
      e2_valid <= e1_valid;
      e2_second <= e2_valid;
      e3_valid <= e2_second;
      e4_valid <= e3_valid;
      e5_valid <= e4_valid;
      e6_valid <= e5_valid;
    end
  end

  // location center and level scale
  assign level = pay_rd_p1[22:20];

  always @(*) begin
    case (level)
      3'd0:    scale = box_scale[15:0];
      3'd1:    scale = box_scale[31:16];
      3'd2:    scale = box_scale[47:32];
      3'd3:    scale = box_scale[63:48];
      default: scale = box_scale[79:64];
    endcase
  end

  clock_gate u_cg_e1 (
    .clk         (clk),
    .enable      (dec_valid),
    .test_enable (scan_en),
    .gated_clk   (e1_clk)
  );

  always @(posedge e1_clk) begin
    e1_hold <= pay_rd_p0[63:32];
    e1_scale <= scale;
    e1_cx <= {5'd0, pay_rd_p1[30:23], 1'b1} << level;
    e1_cy <= {6'd0, pay_rd_p1[37:31], 1'b1} << level;
  end

  // scaled distances, two per cycle
  // The list is read at most every other cycle during the pass, so the
  // multipliers take d0 and d1 in the first cycle and d2 and d3 in the next.
  assign pair_enable = dec_valid | e1_valid;

  clock_gate u_cg_pair (
    .clk         (clk),
    .enable      (pair_enable),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always @(posedge pair_clk) begin
    e1_pair <= dec_valid ? pay_rd_p0[31:0] : e1_hold;
  end

  genvar k;
  generate
    for (k = 0; k < 2; k = k + 1) begin : g_scale
      carry_save_multiplier #(
        .A_WIDTH (16),
        .B_WIDTH (16)
      ) u_product (
        .a     (e1_pair[16*k+15:16*k]),
        .b     (e1_scale),
        .sum   (product_sum[32*k+31:32*k]),
        .carry (product_carry[32*k+31:32*k])
      );
    end
  endgenerate

  assign e2_enable = e1_valid | e1_second;

  clock_gate u_cg_e2 (
    .clk         (clk),
    .enable      (e2_enable),
    .test_enable (scan_en),
    .gated_clk   (e2_clk)
  );

  always @(posedge e2_clk) begin
    e2_sum <= product_sum;
    e2_carry <= product_carry;
  end

  // center margins to the frame edges
  clock_gate u_cg_side (
    .clk         (clk),
    .enable      (e1_valid),
    .test_enable (scan_en),
    .gated_clk   (side_clk)
  );

  always @(posedge side_clk) begin
    e2_cx <= e1_cx;
    e2_cy <= e1_cy;
    e2_x_excess <= {1'b0, e1_cx} - {6'd0, frame_width, 1'b0};
    e2_y_excess <= {1'b0, e1_cy} - {7'd0, frame_height, 1'b0};
    e2_x_room <= {6'd0, frame_width, 1'b0} - {1'b0, e1_cx};
    e2_y_room <= {7'd0, frame_height, 1'b0} - {1'b0, e1_cy};
  end

  // scaled distances
  generate
    for (k = 0; k < 2; k = k + 1) begin : g_add
      assign product[k] = e2_sum[32*k+31:32*k] + e2_carry[32*k+31:32*k];
    end
  endgenerate

  clock_gate u_cg_near (
    .clk         (clk),
    .enable      (e2_valid),
    .test_enable (scan_en),
    .gated_clk   (near_clk)
  );

  always @(posedge near_clk) begin
    e3_dist_left <= product[0][31:8];
    e3_dist_top <= product[1][31:8];
  end

  clock_gate u_cg_far (
    .clk         (clk),
    .enable      (e2_second),
    .test_enable (scan_en),
    .gated_clk   (far_clk)
  );

  always @(posedge far_clk) begin
    e3_dist_right <= product[0][31:8];
    e3_dist_bottom <= product[1][31:8];
    e3_cx <= e2_cx;
    e3_cy <= e2_cy;
    e3_x_excess <= e2_x_excess;
    e3_y_excess <= e2_y_excess;
    e3_x_room <= e2_x_room;
    e3_y_room <= e2_y_room;
  end

  // corners clipped to the frame
  // The excess and room values are signed, so the clip tests are compares
  // against the distance. An unclipped corner lies inside the frame, so its
  // sum or difference only needs the low bits.
  assign width = {frame_width, 3'b000};
  assign height = {frame_height, 3'b000};
  assign center_x = {e3_cx, 2'b00};
  assign center_y = {e3_cy, 2'b00};
  assign x_excess = {e3_x_excess, 2'b00};
  assign y_excess = {e3_y_excess, 2'b00};
  assign x_room = {e3_x_room, 2'b00};
  assign y_room = {e3_y_room, 2'b00};

  assign left = center_x[10:0] - e3_dist_left[10:0];
  assign top = center_y[9:0] - e3_dist_top[9:0];
  assign right = center_x[10:0] + e3_dist_right[10:0];
  assign bottom = center_y[9:0] + e3_dist_bottom[9:0];

  assign x1 = ((|e3_dist_left[23:16]) || ({8'd0, center_x} <= e3_dist_left)) ? 11'd0 : ((!x_excess[16] && ({7'd0, x_excess} > e3_dist_left)) ? width : left);
  assign y1 = ((|e3_dist_top[23:16]) || ({8'd0, center_y} <= e3_dist_top)) ? 10'd0 : ((!y_excess[16] && ({7'd0, y_excess} > e3_dist_top)) ? height : top);
  assign x2 = (x_room[16] || ({7'd0, x_room} < e3_dist_right)) ? width : right;
  assign y2 = (y_room[16] || ({7'd0, y_room} < e3_dist_bottom)) ? height : bottom;

  clock_gate u_cg_e4 (
    .clk         (clk),
    .enable      (e3_valid),
    .test_enable (scan_en),
    .gated_clk   (e4_clk)
  );

  always @(posedge e4_clk) begin
    e4_x1 <= x1;
    e4_y1 <= y1;
    e4_x2 <= x2;
    e4_y2 <= y2;
  end

  // box size
  clock_gate u_cg_e5 (
    .clk         (clk),
    .enable      (e4_valid),
    .test_enable (scan_en),
    .gated_clk   (e5_clk)
  );

  always @(posedge e5_clk) begin
    e5_width <= e4_x2 - e4_x1;
    e5_height <= e4_y2 - e4_y1;
    e5_x1 <= e4_x1;
    e5_y1 <= e4_y1;
    e5_x2 <= e4_x2;
    e5_y2 <= e4_y2;
  end

  // area
  // The carry save rows are added on the way into the window.
  carry_save_multiplier #(
    .A_WIDTH (11),
    .B_WIDTH (10)
  ) u_area (
    .a     (e5_width),
    .b     (e5_height),
    .sum   (area_sum),
    .carry (area_carry)
  );

  clock_gate u_cg_e6 (
    .clk         (clk),
    .enable      (e5_valid),
    .test_enable (scan_en),
    .gated_clk   (e6_clk)
  );

  always @(posedge e6_clk) begin
    e6_sum <= area_sum;
    e6_carry <= area_carry;
    e6_x1 <= e5_x1;
    e6_y1 <= e5_y1;
    e6_x2 <= e5_x2;
    e6_y2 <= e5_y2;
  end

  assign area = e6_sum + e6_carry;
  assign box_soon = e5_valid;
  assign box_valid = e6_valid;
  assign box_x1 = e6_x1;
  assign box_y1 = e6_y1;
  assign box_x2 = e6_x2;
  assign box_y2 = e6_y2;
  assign box_area = area[19:0];

endmodule
