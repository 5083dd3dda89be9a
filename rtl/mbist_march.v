module mbist_march #(
  parameter ADDR_BITS = 8
) (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         start,
  input         stop,
  input  [15:0] seed,
  output        ce,
  output        we,
  output [7:0]  address,
  output [15:0] background,
  output        write_invert,
  output        load,
  output        descending,
  output        expect_invert,
  output        done
);

  localparam [7:0] TOP   = (1 << ADDR_BITS) - 1;
  localparam [2:0] DRAIN = 3'd6;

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

  localparam [255:0] JUMP = jump_matrix((1 << ADDR_BITS) - 1);

  // background of the top address, where descending elements start
  reg [15:0] top_seed;
  integer column;

  always @* begin
    top_seed = 16'd0;
    for (column = 0; column < 16; column = column + 1)
      if (seed[column])
        top_seed = top_seed ^ JUMP[16*column +: 16];
  end

  // element sequence: w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, r0
  reg        active;
  reg        slot;
  reg  [2:0] element;
  reg        second;
  reg  [1:0] drain_count;
  reg        finished;
  reg  [7:0] address_reg;
  reg [15:0] lfsr;

  wire single       = (element == 3'd0) | (element == 3'd5);
  wire going_down   = (element == 3'd3) | (element == 3'd4);
  wire operating    = active & ~slot & (element != DRAIN);
  wire last_address = going_down ? (address_reg == 8'd0) : (address_reg == TOP);
  wire advance      = operating & (single | second);

  wire [15:0] lfsr_forward  = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
  wire [15:0] lfsr_backward = {lfsr[14:0], lfsr[15] ^ lfsr[1] ^ lfsr[2] ^ lfsr[4]};

  wire march_clk;

  clock_gate u_march_gate (
    .clk         (clk),
    .enable      (active | start | stop | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (march_clk)
  );

  // sequence control
  always @(posedge march_clk) begin
    if (!rst_n || stop) begin
      active      <= 1'b0;
      slot        <= 1'b0;
      element     <= 3'd0;
      second      <= 1'b0;
      drain_count <= 2'd0;
      finished    <= 1'b0;
    end else if (start) begin
      active      <= 1'b1;
      slot        <= 1'b1;
      element     <= 3'd0;
      second      <= 1'b0;
      drain_count <= 2'd0;
      finished    <= 1'b0;
    end else if (slot) begin
      slot <= 1'b0;
    end else if (element == DRAIN) begin
      drain_count <= drain_count + 2'd1;
      if (drain_count == 2'd3) begin
        active   <= 1'b0;
        finished <= 1'b1;
      end
    end else begin
      if (!single)
        second <= ~second;
      if (advance && last_address) begin
        element <= element + 3'd1;
        slot    <= (element != 3'd5);
      end
    end
  end

  // address and background
  always @(posedge march_clk) begin
    if (active && slot) begin
      address_reg <= going_down ? TOP : 8'd0;
      lfsr        <= going_down ? top_seed : seed;
    end else if (advance) begin
      address_reg <= going_down ? address_reg - 8'd1 : address_reg + 8'd1;
      lfsr        <= going_down ? lfsr_backward : lfsr_forward;
    end
  end

  assign ce            = operating;
  assign we            = operating & ((element == 3'd0) | second);
  assign address       = address_reg;
  assign background    = lfsr;
  assign write_invert  = (element == 3'd1) | (element == 3'd3);
  assign load          = active & slot;
  assign descending    = going_down;
  assign expect_invert = (element == 3'd2) | (element == 3'd4);
  assign done          = finished;

endmodule
