module cand_bank (
  input              clk,
  input              rst_n,
  input              scan_en,
  input              clear,
  input              in_valid,
  input              in_evicted,
  input      [15:0]  in_score,
  input      [6:0]   in_slot,
  output reg         out_valid,
  output reg         out_evicted,
  output reg [15:0]  out_score,
  output reg [6:0]   out_slot,
  output     [111:0] entry_slot
);

  reg  [15:0] score [0:15];
  reg  [6:0]  slot [0:15];
  reg  [15:0] valid;
  wire [15:0] above;
  wire        entry_clk;
  wire        valid_clk;
  wire        out_clk;
  wire        valid_enable;
  wire        evict;

  // broadcast compare
  // A new candidate arrives after every entry, so an equal score keeps it
  // below them. An entry evicted by the previous bank outranks this whole
  // bank and goes to the head.
  genvar i;
  generate
    for (i = 0; i < 16; i = i + 1) begin : g_compare
      assign above[i] = valid[i] & ~in_evicted & (score[i] >= in_score);
      assign entry_slot[7*i+6:7*i] = slot[i];
    end
  endgenerate

  // insert and shift
  clock_gate u_cg_entry (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always @(posedge entry_clk) begin
    if (!above[0]) begin
      score[0] <= in_score;
      slot[0] <= in_slot;
    end
  end

  generate
    for (i = 1; i < 16; i = i + 1) begin : g_shift
      always @(posedge entry_clk) begin
        if (!above[i]) begin
          if (above[i-1]) begin
            score[i] <= in_score;
            slot[i] <= in_slot;
          end else begin
            score[i] <= score[i-1];
            slot[i] <= slot[i-1];
          end
        end
      end
    end
  endgenerate

  // occupancy
  assign valid_enable = in_valid | clear | ~rst_n;

  clock_gate u_cg_valid (
    .clk         (clk),
    .enable      (valid_enable),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always @(posedge valid_clk) begin
    if (!rst_n || clear)
      valid <= 16'd0;
    else
      valid <= {valid[14:0], 1'b1};
  end

  // entry passed to the next bank
  assign evict = in_valid & valid[15];

  always @(posedge clk) begin
    if (!rst_n || clear)
      out_valid <= 1'b0;
    else
      out_valid <= evict;
  end

  clock_gate u_cg_out (
    .clk         (clk),
    .enable      (evict),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always @(posedge out_clk) begin
    out_evicted <= ~above[15];
    if (above[15]) begin
      out_score <= in_score;
      out_slot <= in_slot;
    end else begin
      out_score <= score[15];
      out_slot <= slot[15];
    end
  end

endmodule
