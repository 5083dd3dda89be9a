module carry_save_multiplier #(
  parameter A_WIDTH = 8,
  parameter B_WIDTH = 8
) (
  input  [A_WIDTH-1:0]         a,
  input  [B_WIDTH-1:0]         b,
  output [A_WIDTH+B_WIDTH-1:0] sum,
  output [A_WIDTH+B_WIDTH-1:0] carry
);

  localparam WIDTH = A_WIDTH + B_WIDTH;
  localparam LEVELS = 8;

  // rows left after a number of 3:2 levels
  function integer rows_after;
    input integer level;
    integer count;
    integer step;
    begin
      count = B_WIDTH;
      for (step = 0; step < level; step = step + 1)
        if (count > 2)
          count = (count / 3) * 2 + (count % 3);
      rows_after = count;
    end
  endfunction

  wire [WIDTH*B_WIDTH-1:0] rows [0:LEVELS];

  // partial products
  genvar level;
  genvar group;
  genvar row;
  generate
    for (group = 0; group < B_WIDTH; group = group + 1) begin : g_partial
      wire [WIDTH-1:0] partial;

      assign partial = {{B_WIDTH{1'b0}}, a & {A_WIDTH{b[group]}}} << group;
      assign rows[0][WIDTH*group+WIDTH-1:WIDTH*group] = partial;
    end

    // 3:2 compression levels
    for (level = 0; level < LEVELS; level = level + 1) begin : g_level
      localparam COUNT = rows_after(level);
      localparam GROUPS = (COUNT > 2) ? COUNT / 3 : 0;
      localparam NEXT = rows_after(level + 1);

      for (group = 0; group < GROUPS; group = group + 1) begin : g_compress
        wire [WIDTH-1:0] x;
        wire [WIDTH-1:0] y;
        wire [WIDTH-1:0] z;
        wire [WIDTH-2:0] majority;

        assign x = rows[level][WIDTH*(3*group)+WIDTH-1:WIDTH*(3*group)];
        assign y = rows[level][WIDTH*(3*group+1)+WIDTH-1:WIDTH*(3*group+1)];
        assign z = rows[level][WIDTH*(3*group+2)+WIDTH-1:WIDTH*(3*group+2)];
        assign majority = (x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]);
        assign rows[level+1][WIDTH*(2*group)+WIDTH-1:WIDTH*(2*group)] = x ^ y ^ z;
        assign rows[level+1][WIDTH*(2*group+1)+WIDTH-1:WIDTH*(2*group+1)] = {majority, 1'b0};
      end

      for (row = 2 * GROUPS; row < B_WIDTH; row = row + 1) begin : g_row
        if (row < NEXT) begin : g_pass
          assign rows[level+1][WIDTH*row+WIDTH-1:WIDTH*row] = rows[level][WIDTH*(row+GROUPS)+WIDTH-1:WIDTH*(row+GROUPS)];
        end else begin : g_empty
          assign rows[level+1][WIDTH*row+WIDTH-1:WIDTH*row] = {WIDTH{1'b0}};
        end
      end
    end
  endgenerate

  assign sum = rows[LEVELS][WIDTH-1:0];
  assign carry = (B_WIDTH > 1) ? rows[LEVELS][2*WIDTH-1:WIDTH] : {WIDTH{1'b0}};

endmodule
