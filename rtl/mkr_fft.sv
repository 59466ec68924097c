module mkr_fft #(
  parameter int FFT_POINTS = 256,
  localparam int LN = $clog2(FFT_POINTS),
  localparam int TABLE_BITS = LN - 2
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        w_valid,
  input  logic        w_first,
  input  logic        w_last,
  input  logic [31:0] w_re,
  input  logic [31:0] w_im,
  input  logic [15:0] w_tag,

  output logic        f_valid,
  output logic        f_first,
  output logic        f_last,
  output logic [23:0] f_re,
  output logic [23:0] f_im,
  output logic [15:0] f_tag,

  input  logic        tbl_req,
  input  logic        tbl_write,
  input  logic [7:0]  tbl_addr,
  input  logic        tbl_select,
  input  logic [31:0] tbl_wdata,
  output logic        tbl_ack,
  output logic [31:0] tbl_rdata,

  output logic        fft_busy
);

  localparam int D1 = FFT_POINTS / 2;
  localparam int D2 = FFT_POINTS / 4;
  localparam int D3 = FFT_POINTS / 8;
  localparam int D4 = FFT_POINTS / 16;
  localparam int D5 = FFT_POINTS / 32;
  localparam int D6 = FFT_POINTS / 64;
  localparam int D7 = FFT_POINTS / 128;

  // frames in flight
  logic       start1;
  logic       output_start;
  logic [1:0] frames;
  logic [1:0] frames_next;
  logic       frame_busy;

  assign start1 = w_valid & w_first;

  always_comb begin
    frames_next = frames;
    if (start1) begin
      frames_next = frames_next + 1'b1;
    end
    if (f_last) begin
      frames_next = frames_next - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frames <= '0;
      frame_busy <= 1'b0;
    end else begin
      frames <= frames_next;
      frame_busy <= frames_next != '0;
    end
  end

  // every step restarts its position the cycle before the first sample of a frame reaches it,
  // and the twiddles are read 3 cycles (tables) or looked up 1 cycle (constants) ahead of
  // the 4-cycle multipliers
  logic restart2;
  logic restart3;
  logic restart4;
  logic restart5;
  logic restart6;
  logic restart7;
  logic twiddle_restart1;
  logic twiddle_restart2;
  logic twiddle_restart3;

  mkr_fft_start_delay #(.DELAY (D1)) u_restart2 (.clk (clk), .rst (rst), .start_in (start1), .start_out (restart2));
  mkr_fft_start_delay #(.DELAY (D2 - 2)) u_twiddle_restart1 (.clk (clk), .rst (rst), .start_in (restart2), .start_out (twiddle_restart1));
  mkr_fft_start_delay #(.DELAY (7)) u_restart3 (.clk (clk), .rst (rst), .start_in (twiddle_restart1), .start_out (restart3));
  mkr_fft_start_delay #(.DELAY (D3 + 1)) u_restart4 (.clk (clk), .rst (rst), .start_in (restart3), .start_out (restart4));
  mkr_fft_start_delay #(.DELAY (D4 - 2)) u_twiddle_restart2 (.clk (clk), .rst (rst), .start_in (restart4), .start_out (twiddle_restart2));
  mkr_fft_start_delay #(.DELAY (7)) u_restart5 (.clk (clk), .rst (rst), .start_in (twiddle_restart2), .start_out (restart5));
  mkr_fft_start_delay #(.DELAY (D5 + 1)) u_restart6 (.clk (clk), .rst (rst), .start_in (restart5), .start_out (restart6));
  mkr_fft_start_delay #(.DELAY (D6)) u_twiddle_restart3 (.clk (clk), .rst (rst), .start_in (restart6), .start_out (twiddle_restart3));
  mkr_fft_start_delay #(.DELAY (5)) u_restart7 (.clk (clk), .rst (rst), .start_in (twiddle_restart3), .start_out (restart7));

  // table port
  logic        table_issue;
  logic [2:0]  table_step;
  logic        table_select;
  logic [27:0] table0_word;
  logic [27:0] table1_word;

  assign table_issue = tbl_req & ~(|table_step) & ~tbl_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_step <= '0;
      table_select <= 1'b0;
      tbl_ack <= 1'b0;
      tbl_rdata <= '0;
      fft_busy <= 1'b0;
    end else begin
      table_step <= {table_step[1:0], table_issue};
      if (table_issue) begin
        table_select <= tbl_select;
      end
      tbl_ack <= table_step[2];
      if (table_step[2]) begin
        tbl_rdata <= {4'd0, table_select ? table1_word : table0_word};
      end
      fft_busy <= frames_next != '0 || table_issue || table_step != '0;
    end
  end

  // stage 1
  logic signed [31:0] stage1_re;
  logic signed [31:0] stage1_im;
  logic signed [31:0] stage1_feedback_re;
  logic signed [31:0] stage1_feedback_im;
  logic signed [31:0] stage1_delayed_re;
  logic signed [31:0] stage1_delayed_im;

  mkr_fft_butterfly #(
    .DELAY     (D1),
    .IN_WIDTH  (31),
    .OUT_WIDTH (32)
  ) u_stage1 (
    .clk         (clk),
    .rst         (rst),
    .advance     (w_valid),
    .restart     (w_valid & w_last),
    .x_re        (w_re[30:0]),
    .x_im        (w_im[30:0]),
    .delayed_re  (stage1_delayed_re),
    .delayed_im  (stage1_delayed_im),
    .feedback_re (stage1_feedback_re),
    .feedback_im (stage1_feedback_im),
    .y_re        (stage1_re),
    .y_im        (stage1_im)
  );

  logic [LN-2:0] delay1_raddr;
  logic [LN-2:0] delay1_waddr;
  logic [63:0]   delay1_rdata;
  logic [63:0]   delay1_wdata;

  mkr_fft_memory_loop #(
    .DEPTH (D1),
    .WIDTH (64)
  ) u_loop1 (
    .clk       (clk),
    .rst       (rst),
    .feedback  ({stage1_feedback_re, stage1_feedback_im}),
    .delayed   ({stage1_delayed_re, stage1_delayed_im}),
    .mem_raddr (delay1_raddr),
    .mem_rdata (delay1_rdata),
    .mem_waddr (delay1_waddr),
    .mem_wdata (delay1_wdata)
  );

  mkr_sram_2p #(
    .DEPTH (D1),
    .WIDTH (64)
  ) u_delay1 (
    .clk   (clk),
    .ren   (frame_busy),
    .raddr (delay1_raddr),
    .rdata (delay1_rdata),
    .wen   (frame_busy),
    .waddr (delay1_waddr),
    .wdata (delay1_wdata)
  );

  // stage 2
  logic signed [31:0] stage2_re;
  logic signed [31:0] stage2_im;
  logic signed [31:0] stage2_feedback_re;
  logic signed [31:0] stage2_feedback_im;
  logic signed [31:0] stage2_delayed_re;
  logic signed [31:0] stage2_delayed_im;

  // both pairings are added so that the rotate select stays off the 33-bit carry paths
  mkr_fft_butterfly #(
    .DELAY         (D2),
    .IN_WIDTH      (32),
    .OUT_WIDTH     (32),
    .ROTATE        (1'b1),
    .HALVE         (1'b1),
    .BOTH_PAIRINGS (1'b1)
  ) u_stage2 (
    .clk         (clk),
    .rst         (rst),
    .advance     (1'b1),
    .restart     (restart2),
    .x_re        (stage1_re),
    .x_im        (stage1_im),
    .delayed_re  (stage2_delayed_re),
    .delayed_im  (stage2_delayed_im),
    .feedback_re (stage2_feedback_re),
    .feedback_im (stage2_feedback_im),
    .y_re        (stage2_re),
    .y_im        (stage2_im)
  );

  logic [LN-3:0] delay2_raddr;
  logic [LN-3:0] delay2_waddr;
  logic [63:0]   delay2_rdata;
  logic [63:0]   delay2_wdata;

  mkr_fft_memory_loop #(
    .DEPTH (D2),
    .WIDTH (64)
  ) u_loop2 (
    .clk       (clk),
    .rst       (rst),
    .feedback  ({stage2_feedback_re, stage2_feedback_im}),
    .delayed   ({stage2_delayed_re, stage2_delayed_im}),
    .mem_raddr (delay2_raddr),
    .mem_rdata (delay2_rdata),
    .mem_waddr (delay2_waddr),
    .mem_wdata (delay2_wdata)
  );

  mkr_sram_2p #(
    .DEPTH (D2),
    .WIDTH (64)
  ) u_delay2 (
    .clk   (clk),
    .ren   (frame_busy),
    .raddr (delay2_raddr),
    .rdata (delay2_rdata),
    .wen   (frame_busy),
    .waddr (delay2_waddr),
    .wdata (delay2_wdata)
  );

  // twiddle table 0, quarter wave of W_N
  logic [LN-1:0]      exponent1;
  logic               table0_en;
  logic               table0_we;
  logic [TABLE_BITS-1:0]      table0_addr;
  logic [27:0]        table0_wdata;
  logic [27:0]        table0_rdata;
  logic [1:0]         quadrant_address;
  logic [1:0]         quadrant_read;
  logic [1:0]         quadrant;

  mkr_fft_twiddle_count #(
    .BLOCK (FFT_POINTS)
  ) u_twiddle_count1 (
    .clk      (clk),
    .rst      (rst),
    .restart  (twiddle_restart1),
    .exponent (exponent1)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      table0_en <= 1'b0;
      table0_we <= 1'b0;
      quadrant_address <= '0;
      quadrant_read <= '0;
      quadrant <= '0;
    end else begin
      table0_en <= frame_busy | (table_issue & ~tbl_select);
      table0_we <= table_issue & ~tbl_select & tbl_write;
      quadrant_address <= exponent1[LN-1:LN-2];
      quadrant_read <= quadrant_address;
      quadrant <= quadrant_read;
    end
  end

  always_ff @(posedge clk) begin
    table0_addr <= table_issue ? tbl_addr[TABLE_BITS-1:0] : exponent1[TABLE_BITS-1:0];
    table0_wdata <= tbl_wdata[27:0];
    table0_word <= table0_rdata;
  end

  mkr_sram_sp #(
    .DEPTH (FFT_POINTS / 4),
    .WIDTH (28)
  ) u_twiddle0 (
    .clk   (clk),
    .en    (table0_en),
    .we    (table0_we),
    .addr  (table0_addr),
    .wdata (table0_wdata),
    .rdata (table0_rdata)
  );

  // multiplier 1
  logic signed [21:0] product1_re;
  logic signed [21:0] product1_im;

  mkr_fft_multiplier #(
    .IN_WIDTH (32),
    .SHIFT    (14)
  ) u_multiplier1 (
    .clk         (clk),
    .quadrant    (quadrant),
    .x_re        (stage2_re),
    .x_im        (stage2_im),
    .twiddle_cos (table0_word[27:14]),
    .twiddle_sin (table0_word[13:0]),
    .y_re        (product1_re),
    .y_im        (product1_im)
  );

  // stage 3
  logic signed [22:0] stage3_re;
  logic signed [22:0] stage3_im;
  logic signed [22:0] stage3_feedback_re;
  logic signed [22:0] stage3_feedback_im;
  logic signed [22:0] stage3_delayed_re;
  logic signed [22:0] stage3_delayed_im;

  mkr_fft_butterfly #(
    .DELAY     (D3),
    .IN_WIDTH  (22),
    .OUT_WIDTH (23)
  ) u_stage3 (
    .clk         (clk),
    .rst         (rst),
    .advance     (1'b1),
    .restart     (restart3),
    .x_re        (product1_re),
    .x_im        (product1_im),
    .delayed_re  (stage3_delayed_re),
    .delayed_im  (stage3_delayed_im),
    .feedback_re (stage3_feedback_re),
    .feedback_im (stage3_feedback_im),
    .y_re        (stage3_re),
    .y_im        (stage3_im)
  );

  logic [LN-4:0] delay3_raddr;
  logic [LN-4:0] delay3_waddr;
  logic [45:0]   delay3_rdata;
  logic [45:0]   delay3_wdata;

  mkr_fft_memory_loop #(
    .DEPTH (D3),
    .WIDTH (46)
  ) u_loop3 (
    .clk       (clk),
    .rst       (rst),
    .feedback  ({stage3_feedback_re, stage3_feedback_im}),
    .delayed   ({stage3_delayed_re, stage3_delayed_im}),
    .mem_raddr (delay3_raddr),
    .mem_rdata (delay3_rdata),
    .mem_waddr (delay3_waddr),
    .mem_wdata (delay3_wdata)
  );

  mkr_sram_2p #(
    .DEPTH (D3),
    .WIDTH (46)
  ) u_delay3 (
    .clk   (clk),
    .ren   (frame_busy),
    .raddr (delay3_raddr),
    .rdata (delay3_rdata),
    .wen   (frame_busy),
    .waddr (delay3_waddr),
    .wdata (delay3_wdata)
  );

  // stage 4
  logic signed [23:0] stage4_re;
  logic signed [23:0] stage4_im;
  logic signed [23:0] stage4_feedback_re;
  logic signed [23:0] stage4_feedback_im;
  logic signed [23:0] stage4_delayed_re;
  logic signed [23:0] stage4_delayed_im;

  mkr_fft_butterfly #(
    .DELAY     (D4),
    .IN_WIDTH  (23),
    .OUT_WIDTH (24),
    .ROTATE    (1'b1)
  ) u_stage4 (
    .clk         (clk),
    .rst         (rst),
    .advance     (1'b1),
    .restart     (restart4),
    .x_re        (stage3_re),
    .x_im        (stage3_im),
    .delayed_re  (stage4_delayed_re),
    .delayed_im  (stage4_delayed_im),
    .feedback_re (stage4_feedback_re),
    .feedback_im (stage4_feedback_im),
    .y_re        (stage4_re),
    .y_im        (stage4_im)
  );

  mkr_fft_delay #(
    .DEPTH (D4),
    .WIDTH (48)
  ) u_delay4 (
    .clk      (clk),
    .data_in  ({stage4_feedback_re, stage4_feedback_im}),
    .data_out ({stage4_delayed_re, stage4_delayed_im})
  );

  // twiddle table 1, W_(N/4) direct
  logic [TABLE_BITS-1:0] exponent2;
  logic          table1_en;
  logic          table1_we;
  logic [TABLE_BITS-1:0] table1_addr;
  logic [27:0]   table1_wdata;
  logic [27:0]   table1_rdata;

  mkr_fft_twiddle_count #(
    .BLOCK (FFT_POINTS / 4)
  ) u_twiddle_count2 (
    .clk      (clk),
    .rst      (rst),
    .restart  (twiddle_restart2),
    .exponent (exponent2)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      table1_en <= 1'b0;
      table1_we <= 1'b0;
    end else begin
      table1_en <= frame_busy | (table_issue & tbl_select);
      table1_we <= table_issue & tbl_select & tbl_write;
    end
  end

  always_ff @(posedge clk) begin
    table1_addr <= table_issue ? tbl_addr[TABLE_BITS-1:0] : exponent2;
    table1_wdata <= tbl_wdata[27:0];
    table1_word <= table1_rdata;
  end

  mkr_sram_sp #(
    .DEPTH (FFT_POINTS / 4),
    .WIDTH (28)
  ) u_twiddle1 (
    .clk   (clk),
    .en    (table1_en),
    .we    (table1_we),
    .addr  (table1_addr),
    .wdata (table1_wdata),
    .rdata (table1_rdata)
  );

  // multiplier 2
  logic signed [21:0] product2_re;
  logic signed [21:0] product2_im;

  mkr_fft_multiplier #(
    .IN_WIDTH (24),
    .SHIFT    (6)
  ) u_multiplier2 (
    .clk         (clk),
    .quadrant    (2'd0),
    .x_re        (stage4_re),
    .x_im        (stage4_im),
    .twiddle_cos (table1_word[27:14]),
    .twiddle_sin (table1_word[13:0]),
    .y_re        (product2_re),
    .y_im        (product2_im)
  );

  // stage 5
  logic signed [22:0] stage5_re;
  logic signed [22:0] stage5_im;
  logic signed [22:0] stage5_feedback_re;
  logic signed [22:0] stage5_feedback_im;
  logic signed [22:0] stage5_delayed_re;
  logic signed [22:0] stage5_delayed_im;

  mkr_fft_butterfly #(
    .DELAY     (D5),
    .IN_WIDTH  (22),
    .OUT_WIDTH (23)
  ) u_stage5 (
    .clk         (clk),
    .rst         (rst),
    .advance     (1'b1),
    .restart     (restart5),
    .x_re        (product2_re),
    .x_im        (product2_im),
    .delayed_re  (stage5_delayed_re),
    .delayed_im  (stage5_delayed_im),
    .feedback_re (stage5_feedback_re),
    .feedback_im (stage5_feedback_im),
    .y_re        (stage5_re),
    .y_im        (stage5_im)
  );

  mkr_fft_delay #(
    .DEPTH (D5),
    .WIDTH (46)
  ) u_delay5 (
    .clk      (clk),
    .data_in  ({stage5_feedback_re, stage5_feedback_im}),
    .data_out ({stage5_delayed_re, stage5_delayed_im})
  );

  // stage 6
  logic signed [23:0] stage6_re;
  logic signed [23:0] stage6_im;
  logic signed [23:0] stage6_feedback_re;
  logic signed [23:0] stage6_feedback_im;
  logic signed [23:0] stage6_delayed_re;
  logic signed [23:0] stage6_delayed_im;

  mkr_fft_butterfly #(
    .DELAY     (D6),
    .IN_WIDTH  (23),
    .OUT_WIDTH (24),
    .ROTATE    (1'b1)
  ) u_stage6 (
    .clk         (clk),
    .rst         (rst),
    .advance     (1'b1),
    .restart     (restart6),
    .x_re        (stage5_re),
    .x_im        (stage5_im),
    .delayed_re  (stage6_delayed_re),
    .delayed_im  (stage6_delayed_im),
    .feedback_re (stage6_feedback_re),
    .feedback_im (stage6_feedback_im),
    .y_re        (stage6_re),
    .y_im        (stage6_im)
  );

  mkr_fft_delay #(
    .DEPTH (D6),
    .WIDTH (48)
  ) u_delay6 (
    .clk      (clk),
    .data_in  ({stage6_feedback_re, stage6_feedback_im}),
    .data_out ({stage6_delayed_re, stage6_delayed_im})
  );

  // multiplier 3, constants of W_(N/16)
  logic [LN-5:0]      exponent3;
  logic signed [13:0] constant3_cos;
  logic signed [13:0] constant3_sin;
  logic signed [13:0] twiddle3_cos;
  logic signed [13:0] twiddle3_sin;
  logic signed [21:0] product3_re;
  logic signed [21:0] product3_im;

  mkr_fft_twiddle_count #(
    .BLOCK (FFT_POINTS / 16)
  ) u_twiddle_count3 (
    .clk      (clk),
    .rst      (rst),
    .restart  (twiddle_restart3),
    .exponent (exponent3)
  );

  mkr_fft_twiddle_rom #(
    .BLOCK (FFT_POINTS / 16)
  ) u_twiddle_rom3 (
    .exponent    (exponent3),
    .twiddle_cos (constant3_cos),
    .twiddle_sin (constant3_sin)
  );

  always_ff @(posedge clk) begin
    twiddle3_cos <= constant3_cos;
    twiddle3_sin <= constant3_sin;
  end

  mkr_fft_multiplier #(
    .IN_WIDTH (24),
    .SHIFT    (6)
  ) u_multiplier3 (
    .clk         (clk),
    .quadrant    (2'd0),
    .x_re        (stage6_re),
    .x_im        (stage6_im),
    .twiddle_cos (twiddle3_cos),
    .twiddle_sin (twiddle3_sin),
    .y_re        (product3_re),
    .y_im        (product3_im)
  );

  // stage 7
  logic signed [22:0] stage7_re;
  logic signed [22:0] stage7_im;
  logic signed [22:0] stage7_feedback_re;
  logic signed [22:0] stage7_feedback_im;
  logic signed [22:0] stage7_delayed_re;
  logic signed [22:0] stage7_delayed_im;

  mkr_fft_butterfly #(
    .DELAY     (D7),
    .IN_WIDTH  (22),
    .OUT_WIDTH (23)
  ) u_stage7 (
    .clk         (clk),
    .rst         (rst),
    .advance     (1'b1),
    .restart     (restart7),
    .x_re        (product3_re),
    .x_im        (product3_im),
    .delayed_re  (stage7_delayed_re),
    .delayed_im  (stage7_delayed_im),
    .feedback_re (stage7_feedback_re),
    .feedback_im (stage7_feedback_im),
    .y_re        (stage7_re),
    .y_im        (stage7_im)
  );

  mkr_fft_delay #(
    .DEPTH (D7),
    .WIDTH (46)
  ) u_delay7 (
    .clk      (clk),
    .data_in  ({stage7_feedback_re, stage7_feedback_im}),
    .data_out ({stage7_delayed_re, stage7_delayed_im})
  );

  // last stages
  logic signed [23:0] bin_re;
  logic signed [23:0] bin_im;

  if (LN == 7) begin : g_last7
    assign bin_re = 24'(stage7_re);
    assign bin_im = 24'(stage7_im);

    mkr_fft_start_delay #(.DELAY (D7 + 1)) u_output_start (.clk (clk), .rst (rst), .start_in (restart7), .start_out (output_start));
  end else begin : g_stage8
    logic               restart8;
    logic signed [23:0] stage8_re;
    logic signed [23:0] stage8_im;
    logic signed [23:0] stage8_feedback_re;
    logic signed [23:0] stage8_feedback_im;
    logic signed [23:0] stage8_delayed_re;
    logic signed [23:0] stage8_delayed_im;

    mkr_fft_start_delay #(.DELAY (D7 + 1)) u_restart8 (.clk (clk), .rst (rst), .start_in (restart7), .start_out (restart8));

    mkr_fft_butterfly #(
      .DELAY     (FFT_POINTS / 256),
      .IN_WIDTH  (23),
      .OUT_WIDTH (24),
      .ROTATE    (1'b1)
    ) u_stage8 (
      .clk         (clk),
      .rst         (rst),
      .advance     (1'b1),
      .restart     (restart8),
      .x_re        (stage7_re),
      .x_im        (stage7_im),
      .delayed_re  (stage8_delayed_re),
      .delayed_im  (stage8_delayed_im),
      .feedback_re (stage8_feedback_re),
      .feedback_im (stage8_feedback_im),
      .y_re        (stage8_re),
      .y_im        (stage8_im)
    );

    mkr_fft_delay #(
      .DEPTH (FFT_POINTS / 256),
      .WIDTH (48)
    ) u_delay8 (
      .clk      (clk),
      .data_in  ({stage8_feedback_re, stage8_feedback_im}),
      .data_out ({stage8_delayed_re, stage8_delayed_im})
    );

    if (LN == 8) begin : g_last8
      assign bin_re = stage8_re;
      assign bin_im = stage8_im;

      mkr_fft_start_delay #(.DELAY (2)) u_output_start (.clk (clk), .rst (rst), .start_in (restart8), .start_out (output_start));
    end else begin : g_stage9
      // multiplier 4, constants of W_8
      logic               twiddle_restart4;
      logic               restart9;
      logic [2:0]         exponent4;
      logic signed [13:0] constant4_cos;
      logic signed [13:0] constant4_sin;
      logic signed [13:0] twiddle4_cos;
      logic signed [13:0] twiddle4_sin;
      logic signed [21:0] product4_re;
      logic signed [21:0] product4_im;

      mkr_fft_start_delay #(.DELAY (FFT_POINTS / 256)) u_twiddle_restart4 (.clk (clk), .rst (rst), .start_in (restart8), .start_out (twiddle_restart4));
      mkr_fft_start_delay #(.DELAY (5)) u_restart9 (.clk (clk), .rst (rst), .start_in (twiddle_restart4), .start_out (restart9));

      mkr_fft_twiddle_count #(
        .BLOCK (8)
      ) u_twiddle_count4 (
        .clk      (clk),
        .rst      (rst),
        .restart  (twiddle_restart4),
        .exponent (exponent4)
      );

      mkr_fft_twiddle_rom #(
        .BLOCK (8)
      ) u_twiddle_rom4 (
        .exponent    (exponent4),
        .twiddle_cos (constant4_cos),
        .twiddle_sin (constant4_sin)
      );

      always_ff @(posedge clk) begin
        twiddle4_cos <= constant4_cos;
        twiddle4_sin <= constant4_sin;
      end

      mkr_fft_multiplier #(
        .IN_WIDTH (24),
        .SHIFT    (6)
      ) u_multiplier4 (
        .clk         (clk),
        .quadrant    (2'd0),
        .x_re        (stage8_re),
        .x_im        (stage8_im),
        .twiddle_cos (twiddle4_cos),
        .twiddle_sin (twiddle4_sin),
        .y_re        (product4_re),
        .y_im        (product4_im)
      );

      // stage 9
      logic signed [22:0] stage9_re;
      logic signed [22:0] stage9_im;
      logic signed [22:0] stage9_feedback_re;
      logic signed [22:0] stage9_feedback_im;
      logic signed [22:0] stage9_delayed_re;
      logic signed [22:0] stage9_delayed_im;

      mkr_fft_butterfly #(
        .DELAY     (1),
        .IN_WIDTH  (22),
        .OUT_WIDTH (23)
      ) u_stage9 (
        .clk         (clk),
        .rst         (rst),
        .advance     (1'b1),
        .restart     (restart9),
        .x_re        (product4_re),
        .x_im        (product4_im),
        .delayed_re  (stage9_delayed_re),
        .delayed_im  (stage9_delayed_im),
        .feedback_re (stage9_feedback_re),
        .feedback_im (stage9_feedback_im),
        .y_re        (stage9_re),
        .y_im        (stage9_im)
      );

      mkr_fft_delay #(
        .DEPTH (1),
        .WIDTH (46)
      ) u_delay9 (
        .clk      (clk),
        .data_in  ({stage9_feedback_re, stage9_feedback_im}),
        .data_out ({stage9_delayed_re, stage9_delayed_im})
      );

      assign bin_re = 24'(stage9_re);
      assign bin_im = 24'(stage9_im);

      mkr_fft_start_delay #(.DELAY (2)) u_output_start (.clk (clk), .rst (rst), .start_in (restart9), .start_out (output_start));
    end
  end

  assign f_re = bin_re;
  assign f_im = bin_im;

  // bin stream
  logic [LN-1:0] output_count;
  logic          output_run;
  logic [15:0]   tag_input;
  logic [15:0]   tag_middle;

  always_ff @(posedge clk) begin
    if (rst) begin
      output_count <= '0;
      output_run <= 1'b0;
      f_valid <= 1'b0;
      f_first <= 1'b0;
      f_last <= 1'b0;
      f_tag <= '0;
      tag_input <= '0;
      tag_middle <= '0;
    end else begin
      if (output_start) begin
        output_count <= LN'(1);
        output_run <= 1'b1;
        f_tag <= tag_middle;
      end else if (output_run) begin
        output_count <= output_count + 1'b1;
        output_run <= output_count != '1;
      end
      f_valid <= output_start | output_run;
      f_first <= output_start;
      f_last <= output_run & (output_count == '1);

      // two frames can be in flight before the first bin, so the tag is handed on halfway
      if (start1) begin
        tag_input <= w_tag;
      end
      if (restart2) begin
        tag_middle <= tag_input;
      end
    end
  end

endmodule
