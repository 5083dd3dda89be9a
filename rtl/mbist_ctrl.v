module mbist_ctrl (
  input          clk,
  input          rst_n,
  input          scan_en,

  input          bist_req,
  input  [15:0]  bist_seed,
  input  [12:0]  bist_mask,
  output         bist_ack,
  output         bist_aborted,
  output [324:0] bist_result,

  input          core_idle,
  output         bist_lock,

  output [47:0]  bist_in_lb0,
  output [47:0]  bist_in_lb1,
  output [47:0]  bist_in_lb2,
  output [47:0]  bist_in_lb3,
  output [47:0]  bist_in_w0,
  output [47:0]  bist_in_w1,
  output [47:0]  bist_in_w2,
  output [47:0]  bist_in_w3,
  output [47:0]  bist_in_w4,
  output [47:0]  bist_in_w5,
  output [47:0]  bist_in_p0,
  output [47:0]  bist_in_p1,
  output [47:0]  bist_in_k,

  input  [24:0]  bist_out_lb0,
  input  [24:0]  bist_out_lb1,
  input  [24:0]  bist_out_lb2,
  input  [24:0]  bist_out_lb3,
  input  [24:0]  bist_out_w0,
  input  [24:0]  bist_out_w1,
  input  [24:0]  bist_out_w2,
  input  [24:0]  bist_out_w3,
  input  [24:0]  bist_out_w4,
  input  [24:0]  bist_out_w5,
  input  [24:0]  bist_out_p0,
  input  [24:0]  bist_out_p1,
  input  [24:0]  bist_out_k
);

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] WAIT = 2'd1;
  localparam [1:0] RUN  = 2'd2;
  localparam [1:0] ACK  = 2'd3;

  // request from the tap
  // the synchronizer has no reset, so at the end of a core reset it
  // already shows the true level of the request
  wire request;

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (bist_req),
    .q     (request)
  );

  // handshake state
  reg  [1:0] state;
  reg        seen_low;
  reg        lock;
  reg        ack;
  reg        aborted;
  reg  [1:0] idle_count;
  reg        clear;
  wire [2:0] group_done;

  // core_idle can lag a frame start by a few cycles, so the lock is raised
  // first and the run waits for four idle cycles in a row
  wire start  = (state == WAIT) & request & core_idle & (idle_count == 2'd3);
  wire finish = (state == RUN) & request & (&group_done);
  wire stop   = (state == RUN) & ~request;
  wire abort  = (state == IDLE) & request & ~seen_low;

  always @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      seen_low   <= 1'b0;
      lock       <= 1'b0;
      ack        <= 1'b0;
      aborted    <= 1'b0;
      idle_count <= 2'd0;
      clear      <= 1'b0;
    end else begin
      clear <= start;
      case (state)
        IDLE: begin
          if (!request)
            seen_low <= 1'b1;
          if (abort) begin
            state   <= ACK;
            ack     <= 1'b1;
            aborted <= 1'b1;
          end else if (request) begin
            state      <= WAIT;
            lock       <= 1'b1;
            idle_count <= 2'd0;
          end
        end
        WAIT: begin
          if (!request)
            state <= IDLE;
          if (start) begin
            state   <= RUN;
            aborted <= 1'b0;
          end
          if (core_idle)
            idle_count <= idle_count + 2'd1;
          else
            idle_count <= 2'd0;
        end
        RUN: begin
          if (stop) begin
            state <= IDLE;
          end else if (finish) begin
            state <= ACK;
            ack   <= 1'b1;
          end
        end
        default: begin
          if (!request) begin
            state <= IDLE;
            ack   <= 1'b0;
          end
        end
      endcase
    end
  end

  // run parameters, qualified by the request
  // a set mask bit leaves its macro out of the run
  wire        start_clk;
  reg  [15:0] seed;
  reg  [12:0] tested;

  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always @(posedge start_clk) begin
    seed   <= (bist_seed == 16'd0) ? 16'd1 : bist_seed;
    tested <= ~bist_mask;
  end

  // macro modes
  wire        run_clk;
  reg  [12:0] mode;

  clock_gate u_run_gate (
    .clk         (clk),
    .enable      (start | finish | stop | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  always @(posedge run_clk) begin
    if (!rst_n || stop || finish)
      mode <= 13'd0;
    else
      mode <= ~bist_mask;
  end

  // reported results
  // a core reset leaves them, like the collars' results and the tap's done, so that a run's results
  // read the same before and after it. every way to an acknowledge loads them, and the tap gates them
  // with done, which trst_n clears
  wire        report_clk;
  reg  [12:0] report;

  clock_gate u_report_gate (
    .clk         (clk),
    .enable      (start | finish | stop | abort),
    .test_enable (scan_en),
    .gated_clk   (report_clk)
  );

  always @(posedge report_clk) begin
    if (finish)
      report <= tested;
    else
      report <= 13'd0;
  end

  // one march sequencer per macro shape
  wire [2:0]  group_ce;
  wire [2:0]  group_we;
  wire [23:0] group_address;
  wire [47:0] group_background;
  wire [2:0]  group_write_invert;
  wire [2:0]  group_load;
  wire [2:0]  group_descending;
  wire [2:0]  group_expect_invert;

  mbist_march #(
    .ADDR_BITS (8)
  ) u_march_256x256 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (start),
    .stop          (stop),
    .seed          (seed),
    .ce            (group_ce[0]),
    .we            (group_we[0]),
    .address       (group_address[7:0]),
    .background    (group_background[15:0]),
    .write_invert  (group_write_invert[0]),
    .load          (group_load[0]),
    .descending    (group_descending[0]),
    .expect_invert (group_expect_invert[0]),
    .done          (group_done[0])
  );

  mbist_march #(
    .ADDR_BITS (6)
  ) u_march_64x256 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (start),
    .stop          (stop),
    .seed          (seed),
    .ce            (group_ce[1]),
    .we            (group_we[1]),
    .address       (group_address[15:8]),
    .background    (group_background[31:16]),
    .write_invert  (group_write_invert[1]),
    .load          (group_load[1]),
    .descending    (group_descending[1]),
    .expect_invert (group_expect_invert[1]),
    .done          (group_done[1])
  );

  mbist_march #(
    .ADDR_BITS (7)
  ) u_march_128x64 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (start),
    .stop          (stop),
    .seed          (seed),
    .ce            (group_ce[2]),
    .we            (group_we[2]),
    .address       (group_address[23:16]),
    .background    (group_background[47:32]),
    .write_invert  (group_write_invert[2]),
    .load          (group_load[2]),
    .descending    (group_descending[2]),
    .expect_invert (group_expect_invert[2]),
    .done          (group_done[2])
  );

  // macro buses, all fields but the mode bit are shared by a shape group
  wire [46:0] group_bus_256x256 = {group_expect_invert[0], group_descending[0], clear, group_load[0], seed,
                                   group_write_invert[0], group_background[15:0], group_address[7:0],
                                   group_we[0], group_ce[0]};
  wire [46:0] group_bus_64x256  = {group_expect_invert[1], group_descending[1], clear, group_load[1], seed,
                                   group_write_invert[1], group_background[31:16], group_address[15:8],
                                   group_we[1], group_ce[1]};
  wire [46:0] group_bus_128x64  = {group_expect_invert[2], group_descending[2], clear, group_load[2], seed,
                                   group_write_invert[2], group_background[47:32], group_address[23:16],
                                   group_we[2], group_ce[2]};

  assign bist_in_lb0 = {group_bus_256x256, mode[0]};
  assign bist_in_lb1 = {group_bus_256x256, mode[1]};
  assign bist_in_lb2 = {group_bus_256x256, mode[2]};
  assign bist_in_lb3 = {group_bus_256x256, mode[3]};
  assign bist_in_w0  = {group_bus_64x256, mode[4]};
  assign bist_in_w1  = {group_bus_64x256, mode[5]};
  assign bist_in_w2  = {group_bus_64x256, mode[6]};
  assign bist_in_w3  = {group_bus_64x256, mode[7]};
  assign bist_in_w4  = {group_bus_64x256, mode[8]};
  assign bist_in_w5  = {group_bus_64x256, mode[9]};
  assign bist_in_p0  = {group_bus_128x64, mode[10]};
  assign bist_in_p1  = {group_bus_128x64, mode[11]};
  assign bist_in_k   = {group_bus_128x64, mode[12]};

  // results, zero for untested macros and until a run completes
  wire [324:0] collar_results = {bist_out_k, bist_out_p1, bist_out_p0,
                                 bist_out_w5, bist_out_w4, bist_out_w3, bist_out_w2, bist_out_w1, bist_out_w0,
                                 bist_out_lb3, bist_out_lb2, bist_out_lb1, bist_out_lb0};
  genvar macro;

  generate
    for (macro = 0; macro < 13; macro = macro + 1) begin : result
      assign bist_result[25*macro +: 25] = collar_results[25*macro +: 25] & {25{report[macro]}};
    end
  endgenerate

  assign bist_ack     = ack;
  assign bist_aborted = aborted;
  assign bist_lock    = lock;

endmodule
