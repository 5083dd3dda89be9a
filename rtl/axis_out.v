module axis_out (
  input              clk,
  input              rst_n,
  input              scan_en,
  input              frame_start,
  input              frame_discarded,
  input              det_valid,
  input      [127:0] det_beat,
  output             det_ready,
  input              end_valid,
  input              end_aborted,
  output             end_ready,
  input      [15:0]  nms_cycles_run,
  input      [7:0]   rank_cycles_run,
  output reg [127:0] m_axis_tdata,
  output reg         m_axis_tlast,
  output reg         m_axis_tvalid_q,
  input              m_axis_tready,
  output reg         frame_idle,
  output reg [15:0]  frame_count,
  output reg [15:0]  det_count,
  output reg [15:0]  nms_cycles,
  output reg [7:0]   rank_cycles,
  output reg         frame_done_toggle,
  output reg         frame_error_toggle,
  output             toggle_rst_n
);

  reg          discarded;
  reg  [15:0]  det_run;
  reg          skid_valid;
  reg  [127:0] skid_data;
  reg          skid_last;
  wire         in_valid;
  wire [127:0] in_data;
  wire         in_fire;
  wire         main_free;
  wire         det_fire;
  wire         trailer_done;
  wire         main_load;
  wire         skid_load;
  wire         discard_clk;
  wire         run_clk;
  wire         main_clk;
  wire         skid_clk;
  wire         status_clk;
  wire         run_enable;
  wire         status_enable;

  // frame flags
  clock_gate u_cg_discard (
    .clk         (clk),
    .enable      (frame_start),
    .test_enable (scan_en),
    .gated_clk   (discard_clk)
  );

  always @(posedge discard_clk) begin
    discarded <= frame_discarded;
  end

  assign det_fire = det_valid & ~skid_valid;
  assign run_enable = det_fire | frame_start | ~rst_n;

  clock_gate u_cg_run (
    .clk         (clk),
    .enable      (run_enable),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  always @(posedge run_clk) begin
    if (!rst_n || frame_start)
      det_run <= 16'd0;
    else
      det_run <= det_run + 16'd1;
  end

  // detections, then the trailer
  assign in_valid = det_valid | end_valid;
  assign in_data = det_valid ? det_beat : {1'b1, 93'd0, discarded, end_aborted, frame_count, det_run};
  assign in_fire = in_valid & ~skid_valid;
  assign det_ready = ~skid_valid;
  assign end_ready = ~skid_valid & ~det_valid;

  // output register and skid
  // The skid register keeps m_axis_tready off every path into the pass,
  // so upstream ready is a flop.
  assign main_free = ~m_axis_tvalid_q | m_axis_tready;
  assign main_load = main_free & (skid_valid | in_fire);
  assign skid_load = ~main_free & in_fire;

  always @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid_q <= 1'b0;
      m_axis_tlast <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (main_load)
        m_axis_tlast <= skid_valid ? skid_last : ~det_valid;
      if (main_free)
        m_axis_tvalid_q <= skid_valid | in_fire;
      if (main_free)
        skid_valid <= 1'b0;
      else if (in_fire)
        skid_valid <= 1'b1;
    end
  end

  clock_gate u_cg_main (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  always @(posedge main_clk) begin
    if (skid_valid) begin
      m_axis_tdata <= skid_data;
    end else begin
      m_axis_tdata <= in_data;
    end
  end

  clock_gate u_cg_skid (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always @(posedge skid_clk) begin
    skid_data <= in_data;
    skid_last <= ~det_valid;
  end

  // frame status
  assign trailer_done = m_axis_tvalid_q & m_axis_tready & m_axis_tlast;

  always @(posedge clk) begin
    if (!rst_n)
      frame_idle <= 1'b1;
    else if (frame_start)
      frame_idle <= 1'b0;
    else if (trailer_done)
      frame_idle <= 1'b1;
  end

  assign status_enable = trailer_done | ~rst_n;

  clock_gate u_cg_status (
    .clk         (clk),
    .enable      (status_enable),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always @(posedge status_clk) begin
    if (!rst_n) begin
      frame_count <= 16'd0;
      det_count <= 16'd0;
      nms_cycles <= 16'd0;
      rank_cycles <= 8'd0;
    end else begin
      frame_count <= frame_count + 16'd1;
      det_count <= m_axis_tdata[15:0];
      nms_cycles <= nms_cycles_run;
      rank_cycles <= rank_cycles_run;
    end
  end

  // frame event toggles
  // a trailer can be accepted up to the edge at which the domain enters reset, and cfg_regs carries each
  // flip through three flops on cfg_clk. the toggles therefore clear TOGGLE_CLEAR_DELAY edges after the
  // domain's reset, on a delayed copy of it that cfg_regs also takes to hide the flip of the clear. from
  // the entry edge the gate holds m_axis_tvalid low, so the flip also waits for rst_n
  localparam TOGGLE_CLEAR_DELAY = 4;

  reg  [TOGGLE_CLEAR_DELAY-1:0] toggle_reset_delay;
  wire                          trailer_accepted;
  wire                          toggle_enable;
  wire                          toggle_clk;

  always @(posedge clk)
    toggle_reset_delay <= {toggle_reset_delay[TOGGLE_CLEAR_DELAY-2:0], rst_n};

  assign toggle_rst_n = toggle_reset_delay[TOGGLE_CLEAR_DELAY-1];
  assign trailer_accepted = trailer_done & rst_n;
  assign toggle_enable = trailer_accepted | ~toggle_rst_n;

  clock_gate u_cg_toggle (
    .clk         (clk),
    .enable      (toggle_enable),
    .test_enable (scan_en),
    .gated_clk   (toggle_clk)
  );

  always @(posedge toggle_clk) begin
    if (!toggle_rst_n) begin
      frame_done_toggle <= 1'b0;
      frame_error_toggle <= 1'b0;
    end else begin
      frame_done_toggle <= ~frame_done_toggle;
      frame_error_toggle <= frame_error_toggle ^ (m_axis_tdata[32] | m_axis_tdata[33]);
    end
  end

endmodule
