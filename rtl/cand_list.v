module cand_list #(
  parameter LIST_DEPTH = 64
) (
  input            clk,
  input            rst_n,
  input            scan_en,
  input            frame_start,
  input            frame_abort,
  input            cand_valid,
  input     [15:0] cand_score,
  output           pay_wr,
  output    [6:0]  pay_wr_slot,
  input            list_rd,
  input     [6:0]  list_rd_index,
  output reg [6:0] list_rd_slot,
  output reg [6:0] list_count,
  output           list_busy,
  output reg [7:0] rank_cycles_run
);

  localparam BANKS = LIST_DEPTH / 16;

  wire                    clear;
  wire [BANKS:0]          link_valid;
  wire [BANKS:0]          link_evicted;
  wire [16*(BANKS+1)-1:0] link_score;
  wire [7*(BANKS+1)-1:0]  link_slot;
  wire [7*LIST_DEPTH-1:0] entry_slot;
  reg  [6:0]              fresh;
  reg  [6:0]              spare [0:7];
  reg  [2:0]              spare_rd;
  reg  [2:0]              spare_wr;
  reg  [3:0]              spare_count;
  wire                    spare_any;
  wire [6:0]              free_slot;
  wire                    give_back;
  wire                    take_spare;
  reg  [BANKS-1:0]        reached;
  reg  [6:0]              rd_pick;
  wire                    count_clk;
  wire                    free_clk;
  wire                    spare_clk;
  wire                    read_clk;
  wire                    reach_clk;
  wire                    count_enable;
  wire                    free_enable;
  wire                    reach_enable;
  integer                 e;
  integer                 b;

  assign clear = frame_start | frame_abort;

  // bank chain
  assign link_valid[0] = cand_valid;
  assign link_evicted[0] = 1'b0;
  assign link_score[15:0] = cand_score;
  assign link_slot[6:0] = free_slot;

  genvar k;
  generate
    for (k = 0; k < BANKS; k = k + 1) begin : g_bank
      cand_bank u_bank (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .clear       (clear),
        .in_valid    (link_valid[k]),
        .in_evicted  (link_evicted[k]),
        .in_score    (link_score[16*k+15:16*k]),
        .in_slot     (link_slot[7*k+6:7*k]),
        .out_valid   (link_valid[k+1]),
        .out_evicted (link_evicted[k+1]),
        .out_score   (link_score[16*k+31:16*k+16]),
        .out_slot    (link_slot[7*k+13:7*k+7]),
        .entry_slot  (entry_slot[112*k+111:112*k])
      );
    end
  endgenerate

  assign list_busy = |link_valid[BANKS:1];

  // entry count
  assign count_enable = cand_valid | clear | ~rst_n;

  clock_gate u_cg_count (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always @(posedge count_clk) begin
    if (!rst_n || clear)
      list_count <= 7'd0;
    else if (list_count != LIST_DEPTH[6:0])
      list_count <= list_count + 7'd1;
  end

  // free slots
  // Returned slots are reused before fresh ones, so no more than
  // LIST_DEPTH + BANKS + 1 slots are ever live and eight spares suffice.
  assign give_back = link_valid[BANKS];
  assign spare_any = spare_count != 4'd0;
  assign take_spare = cand_valid & spare_any;
  assign free_slot = spare_any ? spare[spare_rd] : fresh;
  assign pay_wr = cand_valid;
  assign pay_wr_slot = free_slot;
  assign free_enable = cand_valid | give_back | clear | ~rst_n;

  clock_gate u_cg_free (
    .clk         (clk),
    .enable      (free_enable),
    .test_enable (scan_en),
    .gated_clk   (free_clk)
  );

  always @(posedge free_clk) begin
    if (!rst_n || clear) begin
      fresh <= 7'd0;
      spare_rd <= 3'd0;
      spare_wr <= 3'd0;
      spare_count <= 4'd0;
    end else begin
      if (cand_valid && !spare_any)
        fresh <= fresh + 7'd1;
      if (take_spare)
        spare_rd <= spare_rd + 3'd1;
      if (give_back)
        spare_wr <= spare_wr + 3'd1;
      spare_count <= spare_count + {3'd0, give_back} - {3'd0, take_spare};
    end
  end

  clock_gate u_cg_spare (
    .clk         (clk),
    .enable      (give_back),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always @(posedge spare_clk) begin
    spare[spare_wr] <= link_slot[7*BANKS+6:7*BANKS];
  end

  // read port for the pass
  always @(*) begin
    rd_pick = 7'd0;
    for (e = 0; e < LIST_DEPTH; e = e + 1)
      rd_pick = rd_pick | ({7{list_rd_index == e[6:0]}} & entry_slot[7*e+:7]);
  end

  clock_gate u_cg_read (
    .clk         (clk),
    .enable      (list_rd),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always @(posedge read_clk) begin
    list_rd_slot <= rd_pick;
  end

  // rank latency
  // Every bank takes its input in the cycle after the previous one, so the
  // latency of a candidate is two plus the deepest bank that its insertion
  // reaches (one cycle of threshold compare and one per bank).
  assign reach_enable = (|link_valid[BANKS-1:0]) | frame_start | ~rst_n;

  clock_gate u_cg_reach (
    .clk         (clk),
    .enable      (reach_enable),
    .test_enable (scan_en),
    .gated_clk   (reach_clk)
  );

  always @(posedge reach_clk) begin
    if (!rst_n || frame_start)
      reached <= {BANKS{1'b0}};
    else
      reached <= reached | link_valid[BANKS-1:0];
  end

  always @(*) begin
    rank_cycles_run = 8'd0;
    for (b = 0; b < BANKS; b = b + 1)
      if (reached[b])
        rank_cycles_run = b[7:0] + 8'd2;
  end

endmodule
