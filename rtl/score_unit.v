module score_unit (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             frame_start,
  input             frame_abort,
  input      [15:0] cfg_score_threshold,
  input      [4:0]  cfg_cls_shift,
  input      [4:0]  cfg_box_shift,
  input             res_valid,
  input      [4:0]  res_index,
  input      [25:0] res_value,
  input      [7:0]  res_x,
  input      [6:0]  res_y,
  input      [2:0]  res_level,
  output reg        cand_valid,
  output reg [15:0] cand_score,
  output     [63:0] cand_p0,
  output     [63:0] cand_p1,
  output            score_busy
);

  reg  [15:0] score_threshold;
  reg  [4:0]  cls_shift;
  reg  [4:0]  box_shift;
  reg         a_valid;
  reg  [4:0]  a_index;
  reg  signed [25:0] a_value;
  reg         b_valid;
  reg  [4:0]  b_index;
  reg  [25:0] b_value;
  reg         c_valid;
  reg  [4:0]  c_index;
  reg  [15:0] c_value;
  reg         d_valid;
  reg  [4:0]  d_index;
  reg  [7:0]  d_sig;
  reg  [7:0]  logit_sig [0:15];
  reg  [7:0]  center_sig;
  reg  [15:0] box_dist [0:3];
  reg  [7:0]  loc_x;
  reg  [6:0]  loc_y;
  reg  [2:0]  loc_level;
  reg         loop_active;
  reg  [3:0]  loop_class;
  reg         p_valid;
  reg  [3:0]  p_class;
  reg  [15:0] p_sum;
  reg  [15:0] p_carry;
  reg         s_valid;
  reg  [3:0]  s_class;
  reg  [15:0] s_score;
  reg  [3:0]  cand_class;
  wire [4:0]  a_shift;
  wire [25:0] a_shifted;
  wire        b_class;
  wire        b_high;
  wire        b_low;
  wire [15:0] b_clamped;
  wire [7:0]  c_sig;
  wire        c_dist;
  wire        d_class;
  wire        d_center;
  wire        d_last;
  wire [15:0] product_sum;
  wire [15:0] product_carry;
  wire        passes;
  wire        param_clk;
  wire        a_clk;
  wire        b_clk;
  wire        c_clk;
  wire        d_clk;
  wire        logit_clk;
  wire        center_clk;
  wire        box_dist_clk;
  wire        loc_clk;
  wire        loop_clk;
  wire        p_clk;
  wire        s_clk;
  wire        cand_clk;
  wire        loop_enable;
  wire        loc_enable;
  wire        logit_enable;
  integer     n;

  // frame parameters
  clock_gate u_cg_param (
    .clk         (clk),
    .enable      (frame_start),
    .test_enable (scan_en),
    .gated_clk   (param_clk)
  );

  always @(posedge param_clk) begin
    score_threshold <= cfg_score_threshold;
    cls_shift <= cfg_cls_shift;
    box_shift <= cfg_box_shift;
  end

  // result capture
  always @(posedge clk) begin
    if (!rst_n || frame_abort) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      c_valid <= 1'b0;
      d_valid <= 1'b0;
    end else begin
      a_valid <= res_valid;
      b_valid <= a_valid;
      c_valid <= b_valid;
      d_valid <= c_valid;
    end
  end

  clock_gate u_cg_a (
    .clk         (clk),
    .enable      (res_valid),
    .test_enable (scan_en),
    .gated_clk   (a_clk)
  );

  always @(posedge a_clk) begin
    a_index <= res_index;
    a_value <= res_value;
  end

  assign loc_enable = res_valid & (res_index == 5'd20);

  clock_gate u_cg_loc (
    .clk         (clk),
    .enable      (loc_enable),
    .test_enable (scan_en),
    .gated_clk   (loc_clk)
  );

  always @(posedge loc_clk) begin
    loc_x <= res_x;
    loc_y <= res_y;
    loc_level <= res_level;
  end

  // arithmetic shift
  assign a_shift = (a_index <= 5'd16) ? cls_shift : box_shift;
  assign a_shifted = a_value >>> a_shift;

  clock_gate u_cg_b (
    .clk         (clk),
    .enable      (a_valid),
    .test_enable (scan_en),
    .gated_clk   (b_clk)
  );

  always @(posedge b_clk) begin
    b_index <= a_index;
    b_value <= a_shifted;
  end

  // saturate logits, clamp distances
  assign b_class = b_index <= 5'd16;
  assign b_high = ~b_value[25] & (|b_value[24:7]);
  assign b_low = b_value[25] & ~(&b_value[24:7]);
  assign b_clamped = b_value[25] ? 16'd0 : ((|b_value[24:16]) ? 16'hffff : b_value[15:0]);

  clock_gate u_cg_c (
    .clk         (clk),
    .enable      (b_valid),
    .test_enable (scan_en),
    .gated_clk   (c_clk)
  );

  always @(posedge c_clk) begin
    c_index <= b_index;
    if (!b_class)
      c_value <= b_clamped;
    else if (b_high)
      c_value <= 16'h007f;
    else if (b_low)
      c_value <= 16'h0080;
    else
      c_value <= {8'd0, b_value[7:0]};
  end

  // sigmoid
  // The table output has a register of its own, so synthesis that folds a
  // register into the table keeps this stage boundary.
  sigmoid_rom u_sigmoid (
    .q   (c_value[7:0]),
    .sig (c_sig)
  );

  clock_gate u_cg_d (
    .clk         (clk),
    .enable      (c_valid),
    .test_enable (scan_en),
    .gated_clk   (d_clk)
  );

  always @(posedge d_clk) begin
    d_index <= c_index;
    d_sig <= c_sig;
  end

  // result store
  assign c_dist = c_valid & (c_index >= 5'd17);
  assign d_class = d_valid & (d_index <= 5'd15);
  assign d_center = d_valid & (d_index == 5'd16);
  assign d_last = d_valid & (d_index == 5'd20);

  // class sigmoids
  // One shift register takes them in class order and feeds them to the loop.
  assign logit_enable = d_class | loop_active;

  clock_gate u_cg_logit (
    .clk         (clk),
    .enable      (logit_enable),
    .test_enable (scan_en),
    .gated_clk   (logit_clk)
  );

  always @(posedge logit_clk) begin
    for (n = 0; n < 15; n = n + 1)
      logit_sig[n] <= logit_sig[n+1];
    logit_sig[15] <= d_sig;
  end

  clock_gate u_cg_center (
    .clk         (clk),
    .enable      (d_center),
    .test_enable (scan_en),
    .gated_clk   (center_clk)
  );

  always @(posedge center_clk) begin
    center_sig <= d_sig;
  end

  clock_gate u_cg_box_dist (
    .clk         (clk),
    .enable      (c_dist),
    .test_enable (scan_en),
    .gated_clk   (box_dist_clk)
  );

  always @(posedge box_dist_clk) begin
    box_dist[0] <= box_dist[1];
    box_dist[1] <= box_dist[2];
    box_dist[2] <= box_dist[3];
    box_dist[3] <= c_value;
  end

  // class loop
  assign loop_enable = d_last | loop_active | frame_abort | ~rst_n;

  clock_gate u_cg_loop (
    .clk         (clk),
    .enable      (loop_enable),
    .test_enable (scan_en),
    .gated_clk   (loop_clk)
  );

  always @(posedge loop_clk) begin
    if (!rst_n || frame_abort) begin
      loop_active <= 1'b0;
      loop_class <= 4'd0;
    end else if (d_last) begin
      loop_active <= 1'b1;
      loop_class <= 4'd0;
    end else begin
      loop_active <= loop_class != 4'd15;
      loop_class <= loop_class + 4'd1;
    end
  end

  // class times centerness
  carry_save_multiplier #(
    .A_WIDTH (8),
    .B_WIDTH (8)
  ) u_product (
    .a     (logit_sig[0]),
    .b     (center_sig),
    .sum   (product_sum),
    .carry (product_carry)
  );

  always @(posedge clk) begin
    if (!rst_n || frame_abort) begin
      p_valid <= 1'b0;
      s_valid <= 1'b0;
    end else begin
      p_valid <= loop_active;
      s_valid <= p_valid;
    end
  end

  clock_gate u_cg_p (
    .clk         (clk),
    .enable      (loop_active),
    .test_enable (scan_en),
    .gated_clk   (p_clk)
  );

  always @(posedge p_clk) begin
    p_class <= loop_class;
    p_sum <= product_sum;
    p_carry <= product_carry;
  end

  clock_gate u_cg_s (
    .clk         (clk),
    .enable      (p_valid),
    .test_enable (scan_en),
    .gated_clk   (s_clk)
  );

  always @(posedge s_clk) begin
    s_class <= p_class;
    s_score <= p_sum + p_carry;
  end

  // threshold compare
  assign passes = s_score >= score_threshold;

  always @(posedge clk) begin
    if (!rst_n || frame_abort)
      cand_valid <= 1'b0;
    else
      cand_valid <= s_valid & passes;
  end

  clock_gate u_cg_cand (
    .clk         (clk),
    .enable      (s_valid),
    .test_enable (scan_en),
    .gated_clk   (cand_clk)
  );

  always @(posedge cand_clk) begin
    cand_score <= s_score;
    cand_class <= s_class;
  end

  assign cand_p0 = {box_dist[3], box_dist[2], box_dist[1], box_dist[0]};
  assign cand_p1 = {26'd0, loc_y, loc_x, loc_level, cand_class, cand_score};
  assign score_busy = a_valid | b_valid | c_valid | d_valid | loop_active | p_valid | s_valid | cand_valid;

endmodule
