module mac_array (
  input clk,
  input rst_n,
  input scan_en,
  input abort_flush,
  input seq_valid,
  input [4:0] seq_output,
  input seq_first,
  input seq_last,
  input seq_frame_end,
  input [7:0] seq_x,
  input [6:0] seq_y,
  input [2:0] seq_level,
  input [255:0] act_word,
  input [255:0] weight_word,
  input [23:0] bias_word,
  output reg res_valid,
  output [4:0] res_index,
  output [25:0] res_value,
  output reg [7:0] res_x,
  output reg [6:0] res_y,
  output reg [2:0] res_level,
  output reg conv_done
);

  // the memory words of a sequencer step are valid three cycles later
  localparam OPERAND_STEP = 3;
  localparam PRODUCT_STEP = 4;
  localparam REDUCE_STEP = 5;
  localparam MERGE_STEP = 6;
  localparam LOW_STEP = 7;
  localparam HIGH_STEP = 8;
  localparam ACC_STEP = 9;

  localparam PAIR_WIDTH = 18;
  localparam PAIR_ROWS = 9;
  localparam PAIR_LEVELS = 4;
  localparam SUM_WIDTH = 22;
  localparam SUM_ROWS = 32;
  localparam SUM_LEVELS = 6;
  localparam MERGE_ROWS = 6;
  localparam MERGE_LEVELS = 3;

  // inverting the sign bit of each partial product keeps the rows unsigned and
  // adds 43,520 to every lane product, so the merge subtracts 32 times that
  localparam [25:0] PRODUCT_OFFSET = 26'h3EAC000;

  // rows left after some levels of 3:2 compression
  function integer rows_after;
    input integer rows;
    input integer levels;
    integer level;
    begin
      rows_after = rows;
      for (level = 0; level < levels; level = level + 1)
        rows_after = 2 * (rows_after / 3) + rows_after % 3;
    end
  endfunction

  integer source;
  genvar step;
  genvar lane;
  genvar digit;
  genvar pair;
  genvar level;
  genvar group;

  // control pipeline
  reg [ACC_STEP:1] step_valid;
  wire [ACC_STEP:0] valid_in;
  wire [7:0] control [0:ACC_STEP];

  assign valid_in = {step_valid, seq_valid};
  assign control[0] = {seq_frame_end, seq_last, seq_first, seq_output};

  always @(posedge clk) begin
    if (!rst_n || abort_flush)
      step_valid <= {ACC_STEP{1'b0}};
    else
      step_valid <= valid_in[ACC_STEP-1:0];
  end

  generate
    for (step = 1; step <= ACC_STEP; step = step + 1) begin : control_stage
      wire stage_clk;
      reg [7:0] control_q;

      clock_gate u_gate (
        .clk(clk),
        .enable(valid_in[step-1]),
        .test_enable(scan_en),
        .gated_clk(stage_clk)
      );

      always @(posedge stage_clk)
        control_q <= control[step-1];

      assign control[step] = control_q;
    end
  endgenerate

  // location of the results
  wire location_enable;
  wire location_clk;

  assign location_enable = seq_valid && seq_last && seq_output == 5'd0;

  clock_gate u_location_gate (
    .clk(clk),
    .enable(location_enable),
    .test_enable(scan_en),
    .gated_clk(location_clk)
  );

  always @(posedge location_clk) begin
    res_x <= seq_x;
    res_y <= seq_y;
    res_level <= seq_level;
  end

  // operand registers, activation held and booth recoded once per 21 cycles
  wire act_enable;
  wire act_clk;
  wire weight_clk;
  wire [4*32-1:0] single_digits;
  wire [4*32-1:0] double_digits;
  wire [4*32-1:0] high_digits;
  reg [4*32-1:0] single_q;
  reg [4*32-1:0] double_q;
  reg [4*32-1:0] high_q;
  reg [255:0] weight_q;

  assign act_enable = valid_in[OPERAND_STEP] && control[OPERAND_STEP][4:0] == 5'd0;

  generate
    for (lane = 0; lane < 32; lane = lane + 1) begin : booth_recode
      wire [8:0] recode;

      assign recode = {act_word[8*lane+7:8*lane], 1'b0};

      for (digit = 0; digit < 4; digit = digit + 1) begin : booth_digit
        wire high;
        wire middle;
        wire low;

        assign high = recode[2*digit+2];
        assign middle = recode[2*digit+1];
        assign low = recode[2*digit];
        assign single_digits[4*lane+digit] = middle ^ low;
        assign double_digits[4*lane+digit] = (high && !middle && !low) || (!high && middle && low);
        assign high_digits[4*lane+digit] = high;
      end
    end
  endgenerate

  clock_gate u_act_gate (
    .clk(clk),
    .enable(act_enable),
    .test_enable(scan_en),
    .gated_clk(act_clk)
  );

  always @(posedge act_clk) begin
    single_q <= single_digits;
    double_q <= double_digits;
    high_q <= high_digits;
  end

  clock_gate u_weight_gate (
    .clk(clk),
    .enable(valid_in[OPERAND_STEP]),
    .test_enable(scan_en),
    .gated_clk(weight_clk)
  );

  always @(posedge weight_clk)
    weight_q <= weight_word;

  // booth partial products
  wire [40*32-1:0] partial_rows;

  generate
    for (lane = 0; lane < 32; lane = lane + 1) begin : booth_lane
      wire [9:0] multiplicand;

      assign multiplicand = {{2{weight_q[8*lane+7]}}, weight_q[8*lane+7:8*lane]};

      for (digit = 0; digit < 4; digit = digit + 1) begin : booth_digit
        wire [9:0] magnitude;
        wire [9:0] partial;

        assign magnitude = ({10{single_q[4*lane+digit]}} & multiplicand) | ({10{double_q[4*lane+digit]}} & {multiplicand[8:0], 1'b0});
        assign partial = magnitude ^ {10{high_q[4*lane+digit]}};
        assign partial_rows[40*lane+10*digit+9:40*lane+10*digit] = {~partial[9], partial[8:0]};
      end
    end
  endgenerate

  // two lanes to two rows
  wire product_clk;
  wire [PAIR_WIDTH*2*16-1:0] pair_bus;

  clock_gate u_product_gate (
    .clk(clk),
    .enable(valid_in[PRODUCT_STEP]),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  generate
    for (pair = 0; pair < 16; pair = pair + 1) begin : pair_tree
      wire [PAIR_WIDTH*PAIR_ROWS-1:0] level_rows [0:PAIR_LEVELS];
      wire [39:0] rows0;
      wire [39:0] rows1;
      wire [3:0] negate0;
      wire [3:0] negate1;
      reg [2*PAIR_WIDTH-1:0] rows_q;

      assign rows0 = partial_rows[80*pair+39:80*pair];
      assign rows1 = partial_rows[80*pair+79:80*pair+40];
      assign negate0 = high_q[8*pair+3:8*pair];
      assign negate1 = high_q[8*pair+7:8*pair+4];

      // the negate bit of a digit sits in the free low bits of the next row
      assign level_rows[0] = {
        {10'd0, negate0[3] && negate1[3], negate0[3] ^ negate1[3], 6'd0},
        {2'd0, rows1[39:30], 1'b0, negate1[2], 4'd0},
        {4'd0, rows1[29:20], 1'b0, negate1[1], 2'd0},
        {6'd0, rows1[19:10], 1'b0, negate1[0]},
        {8'd0, rows1[9:0]},
        {2'd0, rows0[39:30], 1'b0, negate0[2], 4'd0},
        {4'd0, rows0[29:20], 1'b0, negate0[1], 2'd0},
        {6'd0, rows0[19:10], 1'b0, negate0[0]},
        {8'd0, rows0[9:0]}
      };

      for (level = 0; level < PAIR_LEVELS; level = level + 1) begin : compress
        localparam integer GROUPS = rows_after(PAIR_ROWS, level) / 3;

        for (group = 0; group < GROUPS; group = group + 1) begin : adder
          wire [PAIR_WIDTH-1:0] a;
          wire [PAIR_WIDTH-1:0] b;
          wire [PAIR_WIDTH-1:0] c;

          assign a = level_rows[level][PAIR_WIDTH*(3*group)+PAIR_WIDTH-1:PAIR_WIDTH*(3*group)];
          assign b = level_rows[level][PAIR_WIDTH*(3*group+1)+PAIR_WIDTH-1:PAIR_WIDTH*(3*group+1)];
          assign c = level_rows[level][PAIR_WIDTH*(3*group+2)+PAIR_WIDTH-1:PAIR_WIDTH*(3*group+2)];
          assign level_rows[level+1][PAIR_WIDTH*(2*group)+PAIR_WIDTH-1:PAIR_WIDTH*(2*group)] = a ^ b ^ c;
          assign level_rows[level+1][PAIR_WIDTH*(2*group+1)+PAIR_WIDTH-1:PAIR_WIDTH*(2*group+1)] = {(a[PAIR_WIDTH-2:0] & b[PAIR_WIDTH-2:0]) | (a[PAIR_WIDTH-2:0] & c[PAIR_WIDTH-2:0]) | (b[PAIR_WIDTH-2:0] & c[PAIR_WIDTH-2:0]), 1'b0};
        end

        if (3 * GROUPS < PAIR_ROWS) begin : pass
          assign level_rows[level+1][PAIR_WIDTH*PAIR_ROWS-1:PAIR_WIDTH*2*GROUPS] = {{PAIR_WIDTH*GROUPS{1'b0}}, level_rows[level][PAIR_WIDTH*PAIR_ROWS-1:PAIR_WIDTH*3*GROUPS]};
        end else begin : clear
          assign level_rows[level+1][PAIR_WIDTH*PAIR_ROWS-1:PAIR_WIDTH*2*GROUPS] = {PAIR_WIDTH*GROUPS{1'b0}};
        end
      end

      always @(posedge product_clk)
        rows_q <= level_rows[PAIR_LEVELS][2*PAIR_WIDTH-1:0];

      assign pair_bus[2*PAIR_WIDTH*pair+2*PAIR_WIDTH-1:2*PAIR_WIDTH*pair] = rows_q;
    end
  endgenerate

  // thirty-two rows to four
  wire reduce_clk;
  wire [SUM_WIDTH*SUM_ROWS-1:0] sum_rows [0:SUM_LEVELS];
  reg [4*SUM_WIDTH-1:0] reduced_q;

  generate
    for (group = 0; group < SUM_ROWS; group = group + 1) begin : widen
      assign sum_rows[0][SUM_WIDTH*group+SUM_WIDTH-1:SUM_WIDTH*group] = {{SUM_WIDTH-PAIR_WIDTH{1'b0}}, pair_bus[PAIR_WIDTH*group+PAIR_WIDTH-1:PAIR_WIDTH*group]};
    end

    for (level = 0; level < SUM_LEVELS; level = level + 1) begin : reduce
      localparam integer GROUPS = rows_after(SUM_ROWS, level) / 3;

      for (group = 0; group < GROUPS; group = group + 1) begin : adder
        wire [SUM_WIDTH-1:0] a;
        wire [SUM_WIDTH-1:0] b;
        wire [SUM_WIDTH-1:0] c;

        assign a = sum_rows[level][SUM_WIDTH*(3*group)+SUM_WIDTH-1:SUM_WIDTH*(3*group)];
        assign b = sum_rows[level][SUM_WIDTH*(3*group+1)+SUM_WIDTH-1:SUM_WIDTH*(3*group+1)];
        assign c = sum_rows[level][SUM_WIDTH*(3*group+2)+SUM_WIDTH-1:SUM_WIDTH*(3*group+2)];
        assign sum_rows[level+1][SUM_WIDTH*(2*group)+SUM_WIDTH-1:SUM_WIDTH*(2*group)] = a ^ b ^ c;
        assign sum_rows[level+1][SUM_WIDTH*(2*group+1)+SUM_WIDTH-1:SUM_WIDTH*(2*group+1)] = {(a[SUM_WIDTH-2:0] & b[SUM_WIDTH-2:0]) | (a[SUM_WIDTH-2:0] & c[SUM_WIDTH-2:0]) | (b[SUM_WIDTH-2:0] & c[SUM_WIDTH-2:0]), 1'b0};
      end

      if (3 * GROUPS < SUM_ROWS) begin : pass
        assign sum_rows[level+1][SUM_WIDTH*SUM_ROWS-1:SUM_WIDTH*2*GROUPS] = {{SUM_WIDTH*GROUPS{1'b0}}, sum_rows[level][SUM_WIDTH*SUM_ROWS-1:SUM_WIDTH*3*GROUPS]};
      end else begin : clear
        assign sum_rows[level+1][SUM_WIDTH*SUM_ROWS-1:SUM_WIDTH*2*GROUPS] = {SUM_WIDTH*GROUPS{1'b0}};
      end
    end
  endgenerate

  clock_gate u_reduce_gate (
    .clk(clk),
    .enable(valid_in[REDUCE_STEP]),
    .test_enable(scan_en),
    .gated_clk(reduce_clk)
  );

  always @(posedge reduce_clk)
    reduced_q <= sum_rows[SUM_LEVELS][4*SUM_WIDTH-1:0];

  // bias follows its first product to the accumulator read
  wire [2:0] bias_enable;
  wire [23:0] bias_stage [0:3];

  assign bias_stage[0] = bias_word;

  generate
    for (step = 0; step < 3; step = step + 1) begin : bias_delay
      wire stage_clk;
      reg [23:0] bias_q;

      assign bias_enable[step] = valid_in[OPERAND_STEP+step] && control[OPERAND_STEP+step][5];

      clock_gate u_gate (
        .clk(clk),
        .enable(bias_enable[step]),
        .test_enable(scan_en),
        .gated_clk(stage_clk)
      );

      always @(posedge stage_clk)
        bias_q <= bias_stage[step];

      assign bias_stage[step+1] = bias_q;
    end
  endgenerate

  // accumulator read and merge, the read select decoded a step ahead
  wire merge_clk;
  wire select_clk;
  wire [4:0] select_output;
  wire read_first;
  wire [25:0] acc_pick [0:20];
  wire [25:0] acc_in;
  wire [26*MERGE_ROWS-1:0] merge_rows [0:MERGE_LEVELS];
  reg [25:0] acc_read;
  reg [51:0] merged_q;

  assign select_output = control[MERGE_STEP-1][4:0];
  assign read_first = control[MERGE_STEP][5];

  clock_gate u_select_gate (
    .clk(clk),
    .enable(valid_in[MERGE_STEP-1]),
    .test_enable(scan_en),
    .gated_clk(select_clk)
  );

  always @* begin
    acc_read = 26'd0;
    for (source = 0; source < 21; source = source + 1)
      acc_read = acc_read | acc_pick[source];
  end

  assign acc_in = read_first ? {{2{bias_stage[3][23]}}, bias_stage[3]} : acc_read;

  assign merge_rows[0] = {
    acc_in,
    PRODUCT_OFFSET,
    4'd0, reduced_q[87:66],
    4'd0, reduced_q[65:44],
    4'd0, reduced_q[43:22],
    4'd0, reduced_q[21:0]
  };

  generate
    for (level = 0; level < MERGE_LEVELS; level = level + 1) begin : merge
      localparam integer GROUPS = rows_after(MERGE_ROWS, level) / 3;

      for (group = 0; group < GROUPS; group = group + 1) begin : adder
        wire [25:0] a;
        wire [25:0] b;
        wire [25:0] c;

        assign a = merge_rows[level][26*(3*group)+25:26*(3*group)];
        assign b = merge_rows[level][26*(3*group+1)+25:26*(3*group+1)];
        assign c = merge_rows[level][26*(3*group+2)+25:26*(3*group+2)];
        assign merge_rows[level+1][26*(2*group)+25:26*(2*group)] = a ^ b ^ c;
        assign merge_rows[level+1][26*(2*group+1)+25:26*(2*group+1)] = {(a[24:0] & b[24:0]) | (a[24:0] & c[24:0]) | (b[24:0] & c[24:0]), 1'b0};
      end

      if (3 * GROUPS < MERGE_ROWS) begin : pass
        assign merge_rows[level+1][26*MERGE_ROWS-1:26*2*GROUPS] = {{26*GROUPS{1'b0}}, merge_rows[level][26*MERGE_ROWS-1:26*3*GROUPS]};
      end else begin : clear
        assign merge_rows[level+1][26*MERGE_ROWS-1:26*2*GROUPS] = {26*GROUPS{1'b0}};
      end
    end
  endgenerate

  clock_gate u_merge_gate (
    .clk(clk),
    .enable(valid_in[MERGE_STEP]),
    .test_enable(scan_en),
    .gated_clk(merge_clk)
  );

  always @(posedge merge_clk)
    merged_q <= merge_rows[MERGE_LEVELS][51:0];

  // carry-propagate add in two halves
  wire low_clk;
  wire high_clk;
  wire [13:0] low_sum;
  reg [12:0] low_q;
  reg carry_q;
  reg [12:0] upper0_q;
  reg [12:0] upper1_q;
  reg [25:0] sum_q;

  assign low_sum = {1'b0, merged_q[12:0]} + {1'b0, merged_q[38:26]};

  clock_gate u_low_gate (
    .clk(clk),
    .enable(valid_in[LOW_STEP]),
    .test_enable(scan_en),
    .gated_clk(low_clk)
  );

  always @(posedge low_clk) begin
    low_q <= low_sum[12:0];
    carry_q <= low_sum[13];
    upper0_q <= merged_q[25:13];
    upper1_q <= merged_q[51:39];
  end

  clock_gate u_high_gate (
    .clk(clk),
    .enable(valid_in[HIGH_STEP]),
    .test_enable(scan_en),
    .gated_clk(high_clk)
  );

  always @(posedge high_clk)
    sum_q <= {upper0_q + upper1_q + {12'd0, carry_q}, low_q};

  // accumulators, written from the sum register to keep the adder free of their load
  wire [4:0] write_output;
  wire write_last;
  wire write_valid;

  assign write_output = control[ACC_STEP][4:0];
  assign write_last = control[ACC_STEP][6];
  assign write_valid = valid_in[ACC_STEP];

  // the last write of a location goes to the result only, because the next
  // write of that accumulator starts from the bias
  generate
    for (group = 0; group < 21; group = group + 1) begin : accumulator
      wire acc_clk;
      wire acc_enable;
      reg [25:0] value;
      reg selected;

      assign acc_enable = write_valid && !write_last && write_output == group;

      clock_gate u_gate (
        .clk(clk),
        .enable(acc_enable),
        .test_enable(scan_en),
        .gated_clk(acc_clk)
      );

      always @(posedge acc_clk)
        value <= sum_q;

      always @(posedge select_clk)
        selected <= select_output == group;

      assign acc_pick[group] = value & {26{selected}};
    end
  endgenerate

  // results
  reg done_pending;

  assign res_index = write_output;
  assign res_value = sum_q;

  always @(posedge clk) begin
    if (!rst_n || abort_flush) begin
      res_valid <= 1'b0;
      done_pending <= 1'b0;
      conv_done <= 1'b0;
    end else begin
      res_valid <= valid_in[HIGH_STEP] && control[HIGH_STEP][6];
      done_pending <= valid_in[HIGH_STEP] && control[HIGH_STEP][7] && control[HIGH_STEP][6] && control[HIGH_STEP][4:0] == 5'd20;
      conv_done <= done_pending;
    end
  end

endmodule
