module nms_unit (
  input              clk,
  input              rst_n,
  input              scan_en,
  input              frame_start,
  input              frame_abort,
  input              conv_done,
  input      [7:0]   cfg_iou_threshold,
  input              score_busy,
  input              list_busy,
  input      [6:0]   list_count,
  output             list_rd,
  output     [6:0]   list_rd_index,
  input      [6:0]   list_rd_slot,
  output             pay_rd,
  output     [6:0]   pay_rd_slot,
  input      [63:0]  pay_rd_p1,
  output             dec_valid,
  input              box_soon,
  input              box_valid,
  input      [10:0]  box_x1,
  input      [9:0]   box_y1,
  input      [10:0]  box_x2,
  input      [9:0]   box_y2,
  input      [19:0]  box_area,
  output             det_valid,
  output     [127:0] det_beat,
  input              det_ready,
  output             end_valid,
  output             end_aborted,
  input              end_ready,
  output reg [15:0]  nms_cycles_run,
  input      [47:0]  bist_in_k,
  output     [24:0]  bist_out_k
);

  localparam IDLE    = 2'd0;
  localparam COLLECT = 2'd1;
  localparam PASS    = 2'd2;
  localparam FINISH  = 2'd3;

  localparam [6:0] ZERO = 7'd0;
  localparam [6:0] ONE = 7'd1;
  localparam [6:0] SLOTS = 7'd8;

  reg  [1:0]   state;
  reg          done_seen;
  reg          aborted;
  reg          counting;
  reg  [7:0]   iou_threshold;
  reg  [6:0]   total;
  reg  [6:0]   alloc_ptr;
  reg  [6:0]   fill_ptr;
  reg  [6:0]   box_ptr;
  reg  [6:0]   issue_ptr;
  reg  [6:0]   issue_prev;
  reg  [6:0]   verdict_ptr;
  reg  [6:0]   head_ptr;
  reg  [6:0]   out_ptr;
  reg  [6:0]   kept_count;
  reg  [6:0]   kept_last;
  reg          list_rd_valid;
  reg          pay_rd_valid;
  reg          dec_pending;
  reg  [7:0]   win_kept;
  reg          iss_busy;
  reg          iss_window;
  reg  [6:0]   iss_addr;
  reg  [6:0]   iss_j;
  reg          t1_valid;
  reg  [5:0]   t1_tag;
  reg  [2:0]   t1_c_slot;
  reg  [2:0]   t1_b_slot;
  reg          t2_valid;
  reg  [5:0]   t2_tag;
  reg  [2:0]   t2_c_slot;
  reg  [2:0]   t2_b_slot;
  reg          s1_valid;
  reg  [5:0]   s1_tag;
  reg  [61:0]  s1_c;
  reg  [61:0]  s1_b;
  reg          s2_valid;
  reg  [5:0]   s2_tag;
  reg  [11:0]  s2_width_raw;
  reg  [10:0]  s2_height_raw;
  reg  [19:0]  s2_c_area;
  reg  [19:0]  s2_b_area;
  reg          s3_valid;
  reg  [5:0]   s3_tag;
  reg  [20:0]  s3_inter_sum;
  reg  [20:0]  s3_inter_carry;
  reg  [28:0]  s3_tsum_sum;
  reg  [28:0]  s3_tsum_carry;
  reg          s4_valid;
  reg  [5:0]   s4_tag;
  reg  [19:0]  s4_inter;
  reg  [28:0]  s4_tsum_sum;
  reg  [28:0]  s4_tsum_carry;
  reg          s5_valid;
  reg  [5:0]   s5_tag;
  reg  [19:0]  s5_inter;
  reg  [27:0]  s5_tinter_sum;
  reg  [27:0]  s5_tinter_carry;
  reg  [28:0]  s5_tsum_sum;
  reg  [28:0]  s5_tsum_carry;
  reg          s6_valid;
  reg  [5:0]   s6_tag;
  reg          s6_hit;
  reg          sram_acc;
  reg  [6:0]   win_acc;
  reg  [6:0]   kept_hist;

  wire         in_pass;
  wire         drained;
  wire         pass_init;
  wire         pass_done;
  wire [6:0]   head_lead;
  wire [6:0]   out_lead;
  wire         prefetch;
  wire [37:0]  win_info [0:7];
  wire [61:0]  win_box [0:7];
  wire         caught_none;
  wire         caught_one;
  wire         caught_two;
  wire         cand_ready;
  wire         start;
  wire         kept_any;
  wire         head_at_issue;
  wire         head_before_issue;
  wire         window_empty;
  wire         sram_now;
  wire         win_now;
  wire         dummy_now;
  wire [6:0]   addr_now;
  wire [6:0]   j_now;
  wire         sram_last;
  wire         win_last;
  wire         pair_valid;
  wire         pair_last;
  wire [2:0]   pair_dist;
  wire [5:0]   pair_tag;
  wire         head_decided;
  wire         head_kept;
  wire         head_skip;
  wire         k_write;
  wire         k_ce;
  wire [6:0]   k_addr;
  wire [63:0]  k_rdata;
  wire [61:0]  operand_b;
  wire         c_left;
  wire         c_right;
  wire         c_top;
  wire         c_bottom;
  wire [11:0]  width_cc;
  wire [11:0]  width_cb;
  wire [11:0]  width_bc;
  wire [11:0]  width_bb;
  wire [10:0]  height_cc;
  wire [10:0]  height_cb;
  wire [10:0]  height_bc;
  wire [10:0]  height_bb;
  wire [11:0]  width_raw;
  wire [10:0]  height_raw;
  wire         overlap;
  wire [20:0]  inter_sum;
  wire [20:0]  inter_carry;
  wire [27:0]  tc_sum;
  wire [27:0]  tc_carry;
  wire [27:0]  tb_sum;
  wire [27:0]  tb_carry;
  wire [28:0]  fold_sum;
  wire [28:0]  fold_carry;
  wire [28:0]  tsum_sum;
  wire [28:0]  tsum_carry;
  wire [20:0]  inter_full;
  wire [27:0]  tinter_sum;
  wire [27:0]  tinter_carry;
  wire [31:0]  margin;
  wire         s6_last;
  wire         s6_sram;
  wire         s6_dummy;
  wire [2:0]   s6_dist;
  wire         hit;
  wire         sram_hit_all;
  wire [6:0]   win_hit_all;
  wire         kept_now;
  wire         verdict_fire;
  wire         out_decided;
  wire         out_kept;
  wire         out_step;
  wire [37:0]  out_info;
  wire [41:0]  out_box;

  wire         param_clk;
  wire         total_clk;
  wire         cycles_clk;
  wire         alloc_clk;
  wire         fill_clk;
  wire         box_clk;
  wire         iss_clk;
  wire         issue_clk;
  wire         head_clk;
  wire         kept_count_clk;
  wire         t1_clk;
  wire         t2_clk;
  wire         s1_clk;
  wire         s2_clk;
  wire         s3_clk;
  wire         s4_clk;
  wire         s5_clk;
  wire         s6_clk;
  wire         acc_clk;
  wire         verdict_clk;
  wire         kept_clk;
  wire         out_clk;

  wire         cycles_enable;
  wire         alloc_enable;
  wire         fill_enable;
  wire         box_enable;
  wire         iss_enable;
  wire         issue_enable;
  wire         head_enable;
  wire         kept_count_enable;
  wire         acc_enable;
  wire         verdict_enable;
  wire         out_enable;

  // frame control
  assign in_pass = state == PASS;
  assign drained = done_seen & ~score_busy & ~list_busy;
  assign pass_init = (state == COLLECT) & ~frame_abort & drained & (list_count != ZERO);
  assign pass_done = (verdict_ptr == total) & (out_ptr == total);

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      done_seen <= 1'b0;
      aborted <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (frame_start) begin
            state <= COLLECT;
            done_seen <= 1'b0;
            aborted <= 1'b0;
          end
        end
        COLLECT: begin
          if (frame_abort) begin
            state <= FINISH;
            aborted <= 1'b1;
          end else if (drained) begin
            state <= (list_count == ZERO) ? FINISH : PASS;
          end else if (conv_done) begin
            done_seen <= 1'b1;
          end
        end
        PASS: begin
          if (pass_done)
            state <= FINISH;
        end
        default: begin
          if (end_ready)
            state <= IDLE;
        end
      endcase
    end
  end

  assign end_valid = state == FINISH;
  assign end_aborted = aborted;

  clock_gate u_cg_param (
    .clk         (clk),
    .enable      (frame_start),
    .test_enable (scan_en),
    .gated_clk   (param_clk)
  );

  always @(posedge param_clk) begin
    iou_threshold <= cfg_iou_threshold;
  end

  clock_gate u_cg_total (
    .clk         (clk),
    .enable      (pass_init),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always @(posedge total_clk) begin
    total <= list_count;
  end

  // pass length
  always @(posedge clk) begin
    if (!rst_n)
      counting <= 1'b0;
    else if (pass_init)
      counting <= 1'b1;
    else if (verdict_ptr == total)
      counting <= 1'b0;
  end

  assign cycles_enable = counting | frame_start | ~rst_n;

  clock_gate u_cg_cycles (
    .clk         (clk),
    .enable      (cycles_enable),
    .test_enable (scan_en),
    .gated_clk   (cycles_clk)
  );

  always @(posedge cycles_clk) begin
    if (!rst_n || frame_start)
      nms_cycles_run <= 16'd0;
    else if (nms_cycles_run != 16'hffff)
      nms_cycles_run <= nms_cycles_run + 16'd1;
  end

  // list, payload and decode prefetch
  // One candidate is read every other cycle, the rate of the shared box
  // multipliers.
  assign head_lead = alloc_ptr - head_ptr;
  assign out_lead = alloc_ptr - out_ptr;
  assign prefetch = in_pass & ~list_rd_valid & (alloc_ptr != total) & (head_lead < SLOTS) & (out_lead < SLOTS);
  assign list_rd = prefetch;
  assign list_rd_index = alloc_ptr;
  assign pay_rd = list_rd_valid;
  assign pay_rd_slot = list_rd_slot;
  assign dec_valid = dec_pending;

  always @(posedge clk) begin
    if (!rst_n) begin
      list_rd_valid <= 1'b0;
      pay_rd_valid <= 1'b0;
      dec_pending <= 1'b0;
    end else begin
      list_rd_valid <= prefetch;
      pay_rd_valid <= list_rd_valid;
      dec_pending <= pay_rd_valid;
    end
  end

  assign alloc_enable = prefetch | pass_init;

  clock_gate u_cg_alloc (
    .clk         (clk),
    .enable      (alloc_enable),
    .test_enable (scan_en),
    .gated_clk   (alloc_clk)
  );

  always @(posedge alloc_clk) begin
    if (pass_init)
      alloc_ptr <= ZERO;
    else
      alloc_ptr <= alloc_ptr + ONE;
  end

  assign fill_enable = dec_pending | pass_init;

  clock_gate u_cg_fill (
    .clk         (clk),
    .enable      (fill_enable),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always @(posedge fill_clk) begin
    if (pass_init)
      fill_ptr <= ZERO;
    else
      fill_ptr <= fill_ptr + ONE;
  end

  assign box_enable = box_valid | pass_init;

  clock_gate u_cg_box (
    .clk         (clk),
    .enable      (box_enable),
    .test_enable (scan_en),
    .gated_clk   (box_clk)
  );

  always @(posedge box_clk) begin
    if (pass_init)
      box_ptr <= ZERO;
    else
      box_ptr <= box_ptr + ONE;
  end

  // window of decoded candidates
  // A slot is refilled only after both the head and the output have passed it.
  // Its box is rewritten more than two cycles after that, later than any
  // window compare still in flight reads it.
  genvar s;
  generate
    for (s = 0; s < 8; s = s + 1) begin : g_window
      reg  [37:0] info;
      reg  [61:0] box;
      wire        info_clk;
      wire        slot_box_clk;

      assign win_info[s] = info;
      assign win_box[s] = box;

      clock_gate u_cg_info (
        .clk         (clk),
        .enable      (dec_pending & (fill_ptr[2:0] == s)),
        .test_enable (scan_en),
        .gated_clk   (info_clk)
      );

      always @(posedge info_clk) begin
        info <= pay_rd_p1[37:0];
      end

      clock_gate u_cg_box (
        .clk         (clk),
        .enable      (box_valid & (box_ptr[2:0] == s)),
        .test_enable (scan_en),
        .gated_clk   (slot_box_clk)
      );

      always @(posedge slot_box_clk) begin
        box <= {box_area, box_y2, box_x2, box_y1, box_x1};
      end
    end
  endgenerate

  // pair issue
  // Each candidate is compared with the kept boxes in K first, then with the
  // window.
  // Operands are read two cycles after issue, so a candidate may issue while
  // its own box is still in the last two decode stages. It waits only when
  // the issue pointer has reached the boxes written or about to be written.
  // The port is busy through the K phase, so the head can only skip a
  // suppressed entry there and the window start is known one cycle ahead.
  assign caught_none = (issue_ptr == box_ptr) & ~box_valid & ~box_soon;
  assign caught_one = (issue_ptr == box_ptr + ONE) & (box_valid ^ box_soon);
  assign caught_two = (issue_ptr == box_ptr + 7'd2) & box_valid & box_soon;
  assign cand_ready = in_pass & ~caught_none & ~caught_one & ~caught_two;
  assign start = ~iss_busy & cand_ready;
  assign kept_any = kept_count != ZERO;
  assign head_at_issue = head_ptr == issue_ptr;
  assign head_before_issue = head_ptr == issue_prev;
  assign window_empty = head_skip ? head_before_issue : head_at_issue;
  assign sram_now = in_pass & ((start & kept_any) | (iss_busy & ~iss_window));
  assign win_now = in_pass & ((start & ~kept_any & ~head_at_issue) | (iss_busy & iss_window));
  assign dummy_now = start & ~kept_any & head_at_issue;
  assign addr_now = iss_busy ? iss_addr : ZERO;
  assign j_now = iss_busy ? iss_j : head_ptr;
  assign sram_last = iss_busy ? (iss_addr == kept_last) : (kept_last == ZERO);
  assign win_last = iss_busy ? (iss_j == issue_prev) : head_before_issue;
  assign pair_valid = sram_now | win_now | dummy_now;
  assign pair_last = (sram_now & sram_last & window_empty) | (win_now & win_last) | dummy_now;
  assign pair_dist = issue_ptr[2:0] - j_now[2:0] - 3'd1;
  assign pair_tag = {pair_last, sram_now, dummy_now, pair_dist};

  assign iss_enable = pair_valid | pass_init;

  clock_gate u_cg_iss (
    .clk         (clk),
    .enable      (iss_enable),
    .test_enable (scan_en),
    .gated_clk   (iss_clk)
  );

  always @(posedge iss_clk) begin
    if (pass_init || pair_last) begin
      iss_busy <= 1'b0;
    end else begin
      iss_busy <= 1'b1;
      if (sram_now && !sram_last) begin
        iss_window <= 1'b0;
        iss_addr <= addr_now + ONE;
      end else if (sram_now) begin
        iss_window <= 1'b1;
        iss_j <= head_skip ? head_ptr + ONE : head_ptr;
      end else begin
        iss_window <= 1'b1;
        iss_j <= j_now + ONE;
      end
    end
  end

  assign issue_enable = (pair_valid & pair_last) | pass_init;

  clock_gate u_cg_issue (
    .clk         (clk),
    .enable      (issue_enable),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always @(posedge issue_clk) begin
    if (pass_init) begin
      issue_ptr <= ZERO;
      issue_prev <= 7'h7f;
    end else begin
      issue_ptr <= issue_ptr + ONE;
      issue_prev <= issue_ptr;
    end
  end

  // window to K moves
  // A kept box moves into K in a cycle without a K read.
  assign head_decided = head_ptr != verdict_ptr;
  assign head_kept = win_kept[head_ptr[2:0]];
  assign head_skip = in_pass & head_decided & ~head_kept;
  assign k_write = in_pass & head_decided & head_kept & ~sram_now;

  assign head_enable = head_skip | k_write | pass_init;

  clock_gate u_cg_head (
    .clk         (clk),
    .enable      (head_enable),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always @(posedge head_clk) begin
    if (pass_init)
      head_ptr <= ZERO;
    else
      head_ptr <= head_ptr + ONE;
  end

  assign kept_count_enable = k_write | pass_init;

  clock_gate u_cg_kept_count (
    .clk         (clk),
    .enable      (kept_count_enable),
    .test_enable (scan_en),
    .gated_clk   (kept_count_clk)
  );

  always @(posedge kept_count_clk) begin
    if (pass_init) begin
      kept_count <= ZERO;
      kept_last <= 7'h7f;
    end else begin
      kept_count <= kept_count + ONE;
      kept_last <= kept_count;
    end
  end

  assign k_ce = sram_now | k_write;
  assign k_addr = k_write ? kept_count : addr_now;

  sram_128x64 u_k (
    .clk      (clk),
    .ce       (k_ce),
    .we       (k_write),
    .addr     (k_addr),
    .wdata    ({2'b00, win_box[head_ptr[2:0]]}),
    .rdata    (k_rdata),
    .scan_en  (scan_en),
    .bist_in  (bist_in_k),
    .bist_out (bist_out_k)
  );

  // pair tags and operand fetch
  always @(posedge clk) begin
    if (!rst_n) begin
      t1_valid <= 1'b0;
      t2_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
    end else begin
      t1_valid <= pair_valid;
      t2_valid <= t1_valid;
      s1_valid <= t2_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
    end
  end

  clock_gate u_cg_t1 (
    .clk         (clk),
    .enable      (pair_valid),
    .test_enable (scan_en),
    .gated_clk   (t1_clk)
  );

  always @(posedge t1_clk) begin
    t1_tag <= pair_tag;
    t1_c_slot <= issue_ptr[2:0];
    t1_b_slot <= j_now[2:0];
  end

  clock_gate u_cg_t2 (
    .clk         (clk),
    .enable      (t1_valid),
    .test_enable (scan_en),
    .gated_clk   (t2_clk)
  );

  always @(posedge t2_clk) begin
    t2_tag <= t1_tag;
    t2_c_slot <= t1_c_slot;
    t2_b_slot <= t1_b_slot;
  end

  assign operand_b = t2_tag[4] ? k_rdata[61:0] : win_box[t2_b_slot];

  clock_gate u_cg_s1 (
    .clk         (clk),
    .enable      (t2_valid),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always @(posedge s1_clk) begin
    s1_tag <= t2_tag;
    s1_c <= win_box[t2_c_slot];
    s1_b <= operand_b;
  end

  // intersection sides
  // All four edge differences are formed while the edges are compared, so
  // the subtract does not wait for the min and max.
  assign c_left = s1_c[10:0] >= s1_b[10:0];
  assign c_right = s1_c[31:21] <= s1_b[31:21];
  assign c_top = s1_c[20:11] >= s1_b[20:11];
  assign c_bottom = s1_c[41:32] <= s1_b[41:32];
  assign width_cc = {1'b0, s1_c[31:21]} - {1'b0, s1_c[10:0]};
  assign width_cb = {1'b0, s1_c[31:21]} - {1'b0, s1_b[10:0]};
  assign width_bc = {1'b0, s1_b[31:21]} - {1'b0, s1_c[10:0]};
  assign width_bb = {1'b0, s1_b[31:21]} - {1'b0, s1_b[10:0]};
  assign height_cc = {1'b0, s1_c[41:32]} - {1'b0, s1_c[20:11]};
  assign height_cb = {1'b0, s1_c[41:32]} - {1'b0, s1_b[20:11]};
  assign height_bc = {1'b0, s1_b[41:32]} - {1'b0, s1_c[20:11]};
  assign height_bb = {1'b0, s1_b[41:32]} - {1'b0, s1_b[20:11]};
  assign width_raw = c_right ? (c_left ? width_cc : width_cb) : (c_left ? width_bc : width_bb);
  assign height_raw = c_bottom ? (c_top ? height_cc : height_cb) : (c_top ? height_bc : height_bb);

  clock_gate u_cg_s2 (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always @(posedge s2_clk) begin
    s2_tag <= s1_tag;
    s2_width_raw <= width_raw;
    s2_height_raw <= height_raw;
    s2_c_area <= s1_c[61:42];
    s2_b_area <= s1_b[61:42];
  end

  // intersection and threshold products
  // Boxes apart on either axis clear the product rows after the multiply,
  // which keeps the overlap test off the multiplier inputs.
  assign overlap = ~s2_width_raw[11] & ~s2_height_raw[10];

  carry_save_multiplier #(
    .A_WIDTH (11),
    .B_WIDTH (10)
  ) u_inter (
    .a     (s2_width_raw[10:0]),
    .b     (s2_height_raw[9:0]),
    .sum   (inter_sum),
    .carry (inter_carry)
  );

  carry_save_multiplier #(
    .A_WIDTH (20),
    .B_WIDTH (8)
  ) u_tc (
    .a     (s2_c_area),
    .b     (iou_threshold),
    .sum   (tc_sum),
    .carry (tc_carry)
  );

  carry_save_multiplier #(
    .A_WIDTH (20),
    .B_WIDTH (8)
  ) u_tb (
    .a     (s2_b_area),
    .b     (iou_threshold),
    .sum   (tb_sum),
    .carry (tb_carry)
  );

  assign fold_sum = {1'b0, tc_sum} ^ {1'b0, tc_carry} ^ {1'b0, tb_sum};
  assign fold_carry = {(tc_sum & tc_carry) | (tc_sum & tb_sum) | (tc_carry & tb_sum), 1'b0};
  assign tsum_sum = fold_sum ^ fold_carry ^ {1'b0, tb_carry};
  assign tsum_carry = {(fold_sum[27:0] & fold_carry[27:0]) | (fold_sum[27:0] & tb_carry) | (fold_carry[27:0] & tb_carry), 1'b0};

  clock_gate u_cg_s3 (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always @(posedge s3_clk) begin
    s3_tag <= s2_tag;
    s3_inter_sum <= inter_sum & {21{overlap}};
    s3_inter_carry <= inter_carry & {21{overlap}};
    s3_tsum_sum <= tsum_sum;
    s3_tsum_carry <= tsum_carry;
  end

  assign inter_full = s3_inter_sum + s3_inter_carry;

  clock_gate u_cg_s4 (
    .clk         (clk),
    .enable      (s3_valid),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  always @(posedge s4_clk) begin
    s4_tag <= s3_tag;
    s4_inter <= inter_full[19:0];
    s4_tsum_sum <= s3_tsum_sum;
    s4_tsum_carry <= s3_tsum_carry;
  end

  // threshold times the intersection
  carry_save_multiplier #(
    .A_WIDTH (20),
    .B_WIDTH (8)
  ) u_tinter (
    .a     (s4_inter),
    .b     (iou_threshold),
    .sum   (tinter_sum),
    .carry (tinter_carry)
  );

  clock_gate u_cg_s5 (
    .clk         (clk),
    .enable      (s4_valid),
    .test_enable (scan_en),
    .gated_clk   (s5_clk)
  );

  always @(posedge s5_clk) begin
    s5_tag <= s4_tag;
    s5_inter <= s4_inter;
    s5_tinter_sum <= tinter_sum;
    s5_tinter_carry <= tinter_carry;
    s5_tsum_sum <= s4_tsum_sum;
    s5_tsum_carry <= s4_tsum_carry;
  end

  // 256*inter > T*(sum - inter) is tested as (256 + T)*inter - T*sum - 1 >= 0.
  // With both rows of T*sum complemented to 30 bits and one added, that
  // difference plus 2^31 is the margin, so bit 31 is the hit.
  assign margin = {4'd0, s5_inter, 8'd0} + {4'd0, s5_tinter_sum} + {4'd0, s5_tinter_carry}
                + {3'b001, ~s5_tsum_sum} + {3'b001, ~s5_tsum_carry} + 32'd1;

  clock_gate u_cg_s6 (
    .clk         (clk),
    .enable      (s5_valid),
    .test_enable (scan_en),
    .gated_clk   (s6_clk)
  );

  always @(posedge s6_clk) begin
    s6_tag <= s5_tag;
    s6_hit <= margin[31];
  end

  // verdicts in rank order
  // A window hit counts only if the earlier candidate was kept, and that
  // verdict is always settled before the last pair of the later one arrives.
  assign s6_last = s6_tag[5];
  assign s6_sram = s6_tag[4];
  assign s6_dummy = s6_tag[3];
  assign s6_dist = s6_tag[2:0];
  assign hit = s6_hit & ~s6_dummy;
  assign sram_hit_all = sram_acc | (s6_sram & hit);
  assign win_hit_all = win_acc | ({6'd0, ~s6_sram & hit} << s6_dist);
  assign kept_now = ~(sram_hit_all | (|(win_hit_all & kept_hist)));
  assign verdict_fire = s6_valid & s6_last;

  assign acc_enable = s6_valid | pass_init;

  clock_gate u_cg_acc (
    .clk         (clk),
    .enable      (acc_enable),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  always @(posedge acc_clk) begin
    if (pass_init) begin
      sram_acc <= 1'b0;
      win_acc <= 7'd0;
      kept_hist <= 7'd0;
    end else if (s6_last) begin
      sram_acc <= 1'b0;
      win_acc <= 7'd0;
      kept_hist <= {kept_hist[5:0], kept_now};
    end else begin
      sram_acc <= sram_hit_all;
      win_acc <= win_hit_all;
    end
  end

  assign verdict_enable = verdict_fire | pass_init;

  clock_gate u_cg_verdict (
    .clk         (clk),
    .enable      (verdict_enable),
    .test_enable (scan_en),
    .gated_clk   (verdict_clk)
  );

  always @(posedge verdict_clk) begin
    if (pass_init)
      verdict_ptr <= ZERO;
    else
      verdict_ptr <= verdict_ptr + ONE;
  end

  clock_gate u_cg_kept (
    .clk         (clk),
    .enable      (verdict_fire),
    .test_enable (scan_en),
    .gated_clk   (kept_clk)
  );

  always @(posedge kept_clk) begin
    win_kept[verdict_ptr[2:0]] <= kept_now;
  end

  // detection beats in rank order
  assign out_decided = out_ptr != verdict_ptr;
  assign out_kept = win_kept[out_ptr[2:0]];
  assign det_valid = in_pass & out_decided & out_kept;
  assign out_step = in_pass & out_decided & (~out_kept | det_ready);
  assign out_info = win_info[out_ptr[2:0]];
  assign out_box = win_box[out_ptr[2:0]][41:0];

  assign det_beat = {17'd0, out_info[37:31], out_info[30:23], 9'd0, out_info[22:20], out_info[19:16],
                     out_info[15:0], 4'd0, 2'b00, out_box[41:32], 4'd0, 1'b0, out_box[31:21],
                     4'd0, 2'b00, out_box[20:11], 4'd0, 1'b0, out_box[10:0]};

  assign out_enable = out_step | pass_init;

  clock_gate u_cg_out (
    .clk         (clk),
    .enable      (out_enable),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always @(posedge out_clk) begin
    if (pass_init)
      out_ptr <= ZERO;
    else
      out_ptr <= out_ptr + ONE;
  end

endmodule
