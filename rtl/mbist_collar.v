module mbist_collar #(
  parameter ADDR_BITS = 8,
  parameter WIDTH     = 256
) (
  input              clk,
  input              scan_en,
  input              mode,
  input              ce,
  input              we,
  input  [7:0]       address,
  input  [15:0]      seed,
  input              load,
  input              clear,
  input              descending,
  input              invert,
  input  [WIDTH-1:0] rdata,
  output [24:0]      bist_out
);

  localparam DEPTH  = 1 << ADDR_BITS;
  localparam REPEAT = WIDTH / 16;

  // column c is the state reached from seed bit c alone after the given
  // number of forward steps
  function [255:0] jump_matrix;
    input integer steps;
    integer column;
    integer step;
    reg [15:0] state;
    begin
      for (column = 0; column < 16; column = column + 1) begin
        state = 16'd1 << column;
        for (step = 0; step < steps; step = step + 1)
          state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
        jump_matrix[16*column +: 16] = state;
      end
    end
  endfunction

  localparam [255:0] JUMP = jump_matrix(DEPTH - 1);

  // background of the top address, where descending elements start
  reg [15:0] top_seed;
  integer column;

  always @* begin
    top_seed = 16'd0;
    for (column = 0; column < 16; column = column + 1)
      if (seed[column])
        top_seed = top_seed ^ JUMP[16*column +: 16];
  end

  // control pipeline
  // read data reaches the compare two cycles after the read is issued
  wire issue_read = mode & ce & ~we;
  wire issue_load = mode & load;

  reg  read_1;
  reg  read_2;
  reg  load_1;
  reg  load_2;
  reg  descending_1;
  reg  descending_2;
  reg  invert_1;
  reg  invert_2;
  reg  error_3;

  always @(posedge clk) begin
    read_1       <= issue_read;
    read_2       <= read_1;
    load_1       <= issue_load;
    load_2       <= load_1;
    descending_1 <= descending;
    descending_2 <= descending_1;
    invert_1     <= invert;
    invert_2     <= invert_1;
  end

  // address pipeline
  wire       address_clk;
  reg  [7:0] address_1;
  reg  [7:0] address_2;
  reg  [7:0] address_3;

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (issue_read | read_1 | read_2),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always @(posedge address_clk) begin
    address_1 <= address;
    address_2 <= address_1;
    address_3 <= address_2;
  end

  // checker lfsr, seeded on its own
  wire        check_clk;
  reg  [15:0] check_lfsr;
  wire [15:0] check_forward  = {check_lfsr[0] ^ check_lfsr[2] ^ check_lfsr[3] ^ check_lfsr[5], check_lfsr[15:1]};
  wire [15:0] check_backward = {check_lfsr[14:0], check_lfsr[15] ^ check_lfsr[1] ^ check_lfsr[2] ^ check_lfsr[4]};

  clock_gate u_check_gate (
    .clk         (clk),
    .enable      (load_2 | read_2),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  always @(posedge check_clk) begin
    if (load_2)
      check_lfsr <= descending_2 ? top_seed : seed;
    else if (descending_2)
      check_lfsr <= check_backward;
    else
      check_lfsr <= check_forward;
  end

  // compare
  wire [WIDTH-1:0] expected = {REPEAT{check_lfsr}} ^ {WIDTH{invert_2}};
  wire             mismatch = |(rdata ^ expected);

  always @(posedge clk)
    error_3 <= read_2 & mismatch;

  // results
  wire        result_clk;
  reg         fail;
  reg  [7:0]  fail_address;
  reg  [15:0] error_count;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (error_3 | clear),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always @(posedge result_clk) begin
    if (clear) begin
      fail         <= 1'b0;
      fail_address <= 8'd0;
      error_count  <= 16'd0;
    end else begin
      fail <= 1'b1;
      if (!fail)
        fail_address <= address_3;
      if (error_count != 16'hffff)
        error_count <= error_count + 16'd1;
    end
  end

  assign bist_out = {error_count, fail_address, fail};

endmodule
