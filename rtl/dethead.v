module dethead #(
  parameter LIST_DEPTH = 48
) (
  input          core_clk,
  input          core_rst_n,
  input          cfg_clk,
  input          cfg_rst_n,

  input  [127:0] s_axis_tdata,
  input          s_axis_tvalid,
  output         s_axis_tready,
  input          s_axis_tlast,
  input  [3:0]   s_axis_tuser,

  output [127:0] m_axis_tdata,
  output         m_axis_tvalid,
  input          m_axis_tready,
  output         m_axis_tlast,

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

  input          tck,
  input          tms,
  input          tdi,
  input          trst_n,
  output         tdo,
  output         tdo_en,

  input          scan_en,
  input  [15:0]  scan_in,
  output [15:0]  scan_out
);

  // resets and test mode
  wire scan_mode;
  wire core_rst_sync_n;
  wire cfg_rst_sync_n;
  wire core_rst_settled_n;
  wire cfg_rst_settled_n;
  wire core_rst_west_n;
  wire core_rst_east_n;
  wire cfg_rst_north_n;
  wire cfg_rst_bvalid_n;

  reset_sync u_core_reset_sync (
    .clk           (core_clk),
    .rst_n_in      (core_rst_n),
    .scan_mode     (scan_mode),
    .rst_n_out     (core_rst_sync_n),
    .rst_n_settled (core_rst_settled_n)
  );

  reset_sync u_cfg_reset_sync (
    .clk           (cfg_clk),
    .rst_n_in      (cfg_rst_n),
    .scan_mode     (scan_mode),
    .rst_n_out     (cfg_rst_sync_n),
    .rst_n_settled (cfg_rst_settled_n)
  );

  // the handshake gates take the reset state from copies of the third stage
  // beside them: s_axis_tready (west), m_axis_tvalid (east) and the AXI4-Lite
  // ready and valid outputs (north). the bvalid register stands apart from the
  // other AXI4-Lite registers, so its gate has a copy of its own
  reset_copy u_core_reset_west (
    .clk           (core_clk),
    .rst_n_settled (core_rst_settled_n),
    .rst_n_out     (core_rst_west_n)
  );

  reset_copy u_core_reset_east (
    .clk           (core_clk),
    .rst_n_settled (core_rst_settled_n),
    .rst_n_out     (core_rst_east_n)
  );

  reset_copy u_cfg_reset_north (
    .clk           (cfg_clk),
    .rst_n_settled (cfg_rst_settled_n),
    .rst_n_out     (cfg_rst_north_n)
  );

  reset_copy u_cfg_reset_bvalid (
    .clk           (cfg_clk),
    .rst_n_settled (cfg_rst_settled_n),
    .rst_n_out     (cfg_rst_bvalid_n)
  );

  // chains are stitched after placement
  assign scan_out = 16'd0;

  // configuration
  wire         cfg_enable;
  wire [2:0]   cfg_levels;
  wire [39:0]  cfg_width;
  wire [34:0]  cfg_height;
  wire [15:0]  cfg_score_threshold;
  wire [7:0]   cfg_iou_threshold;
  wire [4:0]   cfg_cls_shift;
  wire [4:0]   cfg_box_shift;
  wire [79:0]  cfg_box_scale;
  wire         wgt_req;
  wire [8:0]   wgt_addr;
  wire [255:0] wgt_data;
  wire         wgt_ack;
  wire         core_idle;
  wire         frame_idle;
  wire         bist_lock;
  wire [15:0]  frame_count;
  wire [15:0]  det_count;
  wire [15:0]  nms_cycles;
  wire [7:0]   rank_cycles;
  wire         frame_done_toggle;
  wire         frame_error_toggle;
  wire         toggle_rst_n;
  wire         awready_q;
  wire         wready_q;
  wire         bvalid_q;
  wire         arready_q;
  wire         rvalid_q;

  cfg_regs #(
    .LIST_DEPTH (LIST_DEPTH)
  ) u_cfg_regs (
    .clk                 (cfg_clk),
    .rst_n               (cfg_rst_sync_n),
    .scan_en             (scan_en),
    .core_rst_sync_n     (core_rst_sync_n),
    .s_axil_awaddr       (s_axil_awaddr),
    .s_axil_awvalid      (s_axil_awvalid),
    .s_axil_awready      (awready_q),
    .s_axil_wdata        (s_axil_wdata),
    .s_axil_wstrb        (s_axil_wstrb),
    .s_axil_wvalid       (s_axil_wvalid),
    .s_axil_wready       (wready_q),
    .s_axil_bresp        (s_axil_bresp),
    .s_axil_bvalid       (bvalid_q),
    .s_axil_bready       (s_axil_bready),
    .s_axil_araddr       (s_axil_araddr),
    .s_axil_arvalid      (s_axil_arvalid),
    .s_axil_arready      (arready_q),
    .s_axil_rdata        (s_axil_rdata),
    .s_axil_rresp        (s_axil_rresp),
    .s_axil_rvalid       (rvalid_q),
    .s_axil_rready       (s_axil_rready),
    .irq                 (irq),
    .cfg_enable          (cfg_enable),
    .cfg_levels          (cfg_levels),
    .cfg_width           (cfg_width),
    .cfg_height          (cfg_height),
    .cfg_score_threshold (cfg_score_threshold),
    .cfg_iou_threshold   (cfg_iou_threshold),
    .cfg_cls_shift       (cfg_cls_shift),
    .cfg_box_shift       (cfg_box_shift),
    .cfg_box_scale       (cfg_box_scale),
    .wgt_req             (wgt_req),
    .wgt_addr            (wgt_addr),
    .wgt_data            (wgt_data),
    .wgt_ack             (wgt_ack),
    .frame_idle          (frame_idle),
    .bist_lock           (bist_lock),
    .frame_count         (frame_count),
    .det_count           (det_count),
    .nms_cycles          (nms_cycles),
    .rank_cycles         (rank_cycles),
    .frame_done_toggle   (frame_done_toggle),
    .frame_error_toggle  (frame_error_toggle),
    .toggle_rst_n        (toggle_rst_n)
  );

  // handshake outputs held low while their domain is in reset. the flops
  // clear one edge after the synchronized reset falls, and the gate keeps a
  // handshake from completing on that edge. each gate takes the reset state
  // from the copy of the third stage beside it, which falls and rises on the
  // same edge as the domain's reset.
  reset_gate u_gate_s_axil_awready (
    .a     (awready_q),
    .rst_n (cfg_rst_north_n),
    .y     (s_axil_awready)
  );

  reset_gate u_gate_s_axil_wready (
    .a     (wready_q),
    .rst_n (cfg_rst_north_n),
    .y     (s_axil_wready)
  );

  reset_gate u_gate_s_axil_bvalid (
    .a     (bvalid_q),
    .rst_n (cfg_rst_bvalid_n),
    .y     (s_axil_bvalid)
  );

  reset_gate u_gate_s_axil_arready (
    .a     (arready_q),
    .rst_n (cfg_rst_north_n),
    .y     (s_axil_arready)
  );

  reset_gate u_gate_s_axil_rvalid (
    .a     (rvalid_q),
    .rst_n (cfg_rst_north_n),
    .y     (s_axil_rvalid)
  );

  // test access and memory BIST
  wire         bist_req;
  wire [15:0]  bist_seed;
  wire [12:0]  bist_mask;
  wire         bist_ack;
  wire         bist_aborted;
  wire [324:0] bist_result;
  wire [47:0]  bist_in_lb0;
  wire [47:0]  bist_in_lb1;
  wire [47:0]  bist_in_lb2;
  wire [47:0]  bist_in_lb3;
  wire [47:0]  bist_in_w0;
  wire [47:0]  bist_in_w1;
  wire [47:0]  bist_in_w2;
  wire [47:0]  bist_in_w3;
  wire [47:0]  bist_in_w4;
  wire [47:0]  bist_in_w5;
  wire [47:0]  bist_in_p0;
  wire [47:0]  bist_in_p1;
  wire [47:0]  bist_in_k;
  wire [24:0]  bist_out_lb0;
  wire [24:0]  bist_out_lb1;
  wire [24:0]  bist_out_lb2;
  wire [24:0]  bist_out_lb3;
  wire [24:0]  bist_out_w0;
  wire [24:0]  bist_out_w1;
  wire [24:0]  bist_out_w2;
  wire [24:0]  bist_out_w3;
  wire [24:0]  bist_out_w4;
  wire [24:0]  bist_out_w5;
  wire [24:0]  bist_out_p0;
  wire [24:0]  bist_out_p1;
  wire [24:0]  bist_out_k;

  jtag_tap u_jtag_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .tdo_en       (tdo_en),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .bist_req     (bist_req),
    .bist_seed    (bist_seed),
    .bist_mask    (bist_mask),
    .bist_ack     (bist_ack),
    .bist_aborted (bist_aborted),
    .bist_result  (bist_result)
  );

  mbist_ctrl u_mbist_ctrl (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .bist_req     (bist_req),
    .bist_seed    (bist_seed),
    .bist_mask    (bist_mask),
    .bist_ack     (bist_ack),
    .bist_aborted (bist_aborted),
    .bist_result  (bist_result),
    .core_idle    (core_idle),
    .bist_lock    (bist_lock),
    .bist_in_lb0  (bist_in_lb0),
    .bist_in_lb1  (bist_in_lb1),
    .bist_in_lb2  (bist_in_lb2),
    .bist_in_lb3  (bist_in_lb3),
    .bist_in_w0   (bist_in_w0),
    .bist_in_w1   (bist_in_w1),
    .bist_in_w2   (bist_in_w2),
    .bist_in_w3   (bist_in_w3),
    .bist_in_w4   (bist_in_w4),
    .bist_in_w5   (bist_in_w5),
    .bist_in_p0   (bist_in_p0),
    .bist_in_p1   (bist_in_p1),
    .bist_in_k    (bist_in_k),
    .bist_out_lb0 (bist_out_lb0),
    .bist_out_lb1 (bist_out_lb1),
    .bist_out_lb2 (bist_out_lb2),
    .bist_out_lb3 (bist_out_lb3),
    .bist_out_w0  (bist_out_w0),
    .bist_out_w1  (bist_out_w1),
    .bist_out_w2  (bist_out_w2),
    .bist_out_w3  (bist_out_w3),
    .bist_out_w4  (bist_out_w4),
    .bist_out_w5  (bist_out_w5),
    .bist_out_p0  (bist_out_p0),
    .bist_out_p1  (bist_out_p1),
    .bist_out_k   (bist_out_k)
  );

  // stream input and line buffer
  wire         s_axis_tready_q;
  wire         conv_busy;
  wire         frame_start;
  wire         frame_discarded;
  wire         frame_abort;
  wire         abort_flush;
  wire         lb_wr_valid;
  wire [9:0]   lb_wr_addr;
  wire [255:0] lb_wr_data;
  wire         lb_wr_ready;
  wire [2:0]   written_level;
  wire [13:0]  written_count;

  axis_in u_axis_in (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tready_q (s_axis_tready_q),
    .cfg_enable      (cfg_enable),
    .cfg_levels      (cfg_levels),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .frame_idle      (frame_idle),
    .bist_lock       (bist_lock),
    .busy            (conv_busy),
    .frame_start     (frame_start),
    .frame_discarded (frame_discarded),
    .frame_abort     (frame_abort),
    .abort_flush     (abort_flush),
    .core_idle       (core_idle),
    .wr_valid        (lb_wr_valid),
    .wr_addr         (lb_wr_addr),
    .wr_data         (lb_wr_data),
    .wr_ready        (lb_wr_ready),
    .written_level   (written_level),
    .written_count   (written_count)
  );

  reset_gate u_gate_s_axis_tready (
    .a     (s_axis_tready_q),
    .rst_n (core_rst_west_n),
    .y     (s_axis_tready)
  );

  wire         lb_rd_valid;
  wire [9:0]   lb_rd_addr;
  wire         lb_rd_zero;
  wire         lb_rd_release;
  wire [255:0] act_word;

  line_buffer u_line_buffer (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .abort_flush   (abort_flush),
    .wr_valid      (lb_wr_valid),
    .wr_addr       (lb_wr_addr),
    .wr_data       (lb_wr_data),
    .wr_ready      (lb_wr_ready),
    .lb_rd_valid   (lb_rd_valid),
    .lb_rd_addr    (lb_rd_addr),
    .lb_rd_zero    (lb_rd_zero),
    .lb_rd_release (lb_rd_release),
    .act_word      (act_word),
    .bist_in_lb0   (bist_in_lb0),
    .bist_in_lb1   (bist_in_lb1),
    .bist_in_lb2   (bist_in_lb2),
    .bist_in_lb3   (bist_in_lb3),
    .bist_out_lb0  (bist_out_lb0),
    .bist_out_lb1  (bist_out_lb1),
    .bist_out_lb2  (bist_out_lb2),
    .bist_out_lb3  (bist_out_lb3)
  );

  // sequencer, weights and MAC array
  wire         conv_done;
  wire         seq_valid;
  wire [8:0]   seq_cycle;
  wire [4:0]   seq_output;
  wire         seq_first;
  wire         seq_last;
  wire         seq_frame_end;
  wire [7:0]   seq_x;
  wire [6:0]   seq_y;
  wire [2:0]   seq_level;

  conv_seq u_conv_seq (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .frame_start   (frame_start),
    .abort_flush   (abort_flush),
    .conv_done     (conv_done),
    .cfg_levels    (cfg_levels),
    .cfg_width     (cfg_width),
    .cfg_height    (cfg_height),
    .written_level (written_level),
    .written_count (written_count),
    .busy          (conv_busy),
    .seq_valid     (seq_valid),
    .seq_cycle     (seq_cycle),
    .seq_output    (seq_output),
    .seq_first     (seq_first),
    .seq_last      (seq_last),
    .seq_frame_end (seq_frame_end),
    .seq_x         (seq_x),
    .seq_y         (seq_y),
    .seq_level     (seq_level),
    .lb_rd_valid   (lb_rd_valid),
    .lb_rd_addr    (lb_rd_addr),
    .lb_rd_zero    (lb_rd_zero),
    .lb_rd_release (lb_rd_release)
  );

  wire [255:0] weight_word;
  wire [23:0]  bias_word;

  weight_store u_weight_store (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .seq_valid   (seq_valid),
    .seq_cycle   (seq_cycle),
    .wgt_req     (wgt_req),
    .wgt_addr    (wgt_addr),
    .wgt_data    (wgt_data),
    .wgt_ack     (wgt_ack),
    .weight_word (weight_word),
    .bias_word   (bias_word),
    .bist_in_w0  (bist_in_w0),
    .bist_in_w1  (bist_in_w1),
    .bist_in_w2  (bist_in_w2),
    .bist_in_w3  (bist_in_w3),
    .bist_in_w4  (bist_in_w4),
    .bist_in_w5  (bist_in_w5),
    .bist_out_w0 (bist_out_w0),
    .bist_out_w1 (bist_out_w1),
    .bist_out_w2 (bist_out_w2),
    .bist_out_w3 (bist_out_w3),
    .bist_out_w4 (bist_out_w4),
    .bist_out_w5 (bist_out_w5)
  );

  wire         res_valid;
  wire [4:0]   res_index;
  wire [25:0]  res_value;
  wire [7:0]   res_x;
  wire [6:0]   res_y;
  wire [2:0]   res_level;

  mac_array u_mac_array (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .abort_flush   (abort_flush),
    .seq_valid     (seq_valid),
    .seq_output    (seq_output),
    .seq_first     (seq_first),
    .seq_last      (seq_last),
    .seq_frame_end (seq_frame_end),
    .seq_x         (seq_x),
    .seq_y         (seq_y),
    .seq_level     (seq_level),
    .act_word      (act_word),
    .weight_word   (weight_word),
    .bias_word     (bias_word),
    .res_valid     (res_valid),
    .res_index     (res_index),
    .res_value     (res_value),
    .res_x         (res_x),
    .res_y         (res_y),
    .res_level     (res_level),
    .conv_done     (conv_done)
  );

  // scoring and candidate list
  wire         cand_valid;
  wire [15:0]  cand_score;
  wire [63:0]  cand_p0;
  wire [63:0]  cand_p1;
  wire         score_busy;

  score_unit u_score_unit (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .scan_en             (scan_en),
    .frame_start         (frame_start),
    .frame_abort         (frame_abort),
    .cfg_score_threshold (cfg_score_threshold),
    .cfg_cls_shift       (cfg_cls_shift),
    .cfg_box_shift       (cfg_box_shift),
    .res_valid           (res_valid),
    .res_index           (res_index),
    .res_value           (res_value),
    .res_x               (res_x),
    .res_y               (res_y),
    .res_level           (res_level),
    .cand_valid          (cand_valid),
    .cand_score          (cand_score),
    .cand_p0             (cand_p0),
    .cand_p1             (cand_p1),
    .score_busy          (score_busy)
  );

  wire         pay_wr;
  wire [6:0]   pay_wr_slot;
  wire         list_rd;
  wire [6:0]   list_rd_index;
  wire [6:0]   list_rd_slot;
  wire [6:0]   list_count;
  wire         list_busy;
  wire [7:0]   rank_cycles_run;

  cand_list #(
    .LIST_DEPTH (LIST_DEPTH)
  ) u_cand_list (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .frame_start     (frame_start),
    .frame_abort     (frame_abort),
    .cand_valid      (cand_valid),
    .cand_score      (cand_score),
    .pay_wr          (pay_wr),
    .pay_wr_slot     (pay_wr_slot),
    .list_rd         (list_rd),
    .list_rd_index   (list_rd_index),
    .list_rd_slot    (list_rd_slot),
    .list_count      (list_count),
    .list_busy       (list_busy),
    .rank_cycles_run (rank_cycles_run)
  );

  wire         pay_rd;
  wire [6:0]   pay_rd_slot;
  wire [63:0]  pay_rd_p0;
  wire [63:0]  pay_rd_p1;

  payload_store u_payload_store (
    .clk         (core_clk),
    .scan_en     (scan_en),
    .pay_wr      (pay_wr),
    .pay_wr_slot (pay_wr_slot),
    .cand_p0     (cand_p0),
    .cand_p1     (cand_p1),
    .pay_rd      (pay_rd),
    .pay_rd_slot (pay_rd_slot),
    .pay_rd_p0   (pay_rd_p0),
    .pay_rd_p1   (pay_rd_p1),
    .bist_in_p0  (bist_in_p0),
    .bist_out_p0 (bist_out_p0),
    .bist_in_p1  (bist_in_p1),
    .bist_out_p1 (bist_out_p1)
  );

  // decode, NMS and stream output
  wire         dec_valid;
  wire         box_soon;
  wire         box_valid;
  wire [10:0]  box_x1;
  wire [9:0]   box_y1;
  wire [10:0]  box_x2;
  wire [9:0]   box_y2;
  wire [19:0]  box_area;

  box_decode u_box_decode (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .frame_start   (frame_start),
    .cfg_width     (cfg_width[7:0]),
    .cfg_height    (cfg_height[6:0]),
    .cfg_box_scale (cfg_box_scale),
    .dec_valid     (dec_valid),
    .box_soon      (box_soon),
    .pay_rd_p0     (pay_rd_p0),
    .pay_rd_p1     (pay_rd_p1),
    .box_valid     (box_valid),
    .box_x1        (box_x1),
    .box_y1        (box_y1),
    .box_x2        (box_x2),
    .box_y2        (box_y2),
    .box_area      (box_area)
  );

  wire         det_valid;
  wire [127:0] det_beat;
  wire         det_ready;
  wire         end_valid;
  wire         end_aborted;
  wire         end_ready;
  wire [15:0]  nms_cycles_run;

  nms_unit u_nms_unit (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .frame_start       (frame_start),
    .frame_abort       (frame_abort),
    .conv_done         (conv_done),
    .cfg_iou_threshold (cfg_iou_threshold),
    .score_busy        (score_busy),
    .list_busy         (list_busy),
    .list_count        (list_count),
    .list_rd           (list_rd),
    .list_rd_index     (list_rd_index),
    .list_rd_slot      (list_rd_slot),
    .pay_rd            (pay_rd),
    .pay_rd_slot       (pay_rd_slot),
    .pay_rd_p1         (pay_rd_p1),
    .dec_valid         (dec_valid),
    .box_soon          (box_soon),
    .box_valid         (box_valid),
    .box_x1            (box_x1),
    .box_y1            (box_y1),
    .box_x2            (box_x2),
    .box_y2            (box_y2),
    .box_area          (box_area),
    .det_valid         (det_valid),
    .det_beat          (det_beat),
    .det_ready         (det_ready),
    .end_valid         (end_valid),
    .end_aborted       (end_aborted),
    .end_ready         (end_ready),
    .nms_cycles_run    (nms_cycles_run),
    .bist_in_k         (bist_in_k),
    .bist_out_k        (bist_out_k)
  );

  wire m_axis_tvalid_q;

  axis_out u_axis_out (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .frame_start        (frame_start),
    .frame_discarded    (frame_discarded),
    .det_valid          (det_valid),
    .det_beat           (det_beat),
    .det_ready          (det_ready),
    .end_valid          (end_valid),
    .end_aborted        (end_aborted),
    .end_ready          (end_ready),
    .nms_cycles_run     (nms_cycles_run),
    .rank_cycles_run    (rank_cycles_run),
    .m_axis_tdata       (m_axis_tdata),
    .m_axis_tlast       (m_axis_tlast),
    .m_axis_tvalid_q    (m_axis_tvalid_q),
    .m_axis_tready      (m_axis_tready),
    .frame_idle         (frame_idle),
    .frame_count        (frame_count),
    .det_count          (det_count),
    .nms_cycles         (nms_cycles),
    .rank_cycles        (rank_cycles),
    .frame_done_toggle  (frame_done_toggle),
    .frame_error_toggle (frame_error_toggle),
    .toggle_rst_n       (toggle_rst_n)
  );

  reset_gate u_gate_m_axis_tvalid (
    .a     (m_axis_tvalid_q),
    .rst_n (core_rst_east_n),
    .y     (m_axis_tvalid)
  );

endmodule
