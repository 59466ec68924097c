module mkr_fft_butterfly #(
  parameter int DELAY = 1,
  parameter int IN_WIDTH = 22,
  parameter int OUT_WIDTH = 23,
  parameter bit ROTATE = 1'b0,
  parameter bit HALVE = 1'b0,
  parameter bit BOTH_PAIRINGS = 1'b0
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        advance,
  input  logic                        restart,
  input  logic signed [IN_WIDTH-1:0]  x_re,
  input  logic signed [IN_WIDTH-1:0]  x_im,
  input  logic signed [OUT_WIDTH-1:0] delayed_re,
  input  logic signed [OUT_WIDTH-1:0] delayed_im,
  output logic signed [OUT_WIDTH-1:0] feedback_re,
  output logic signed [OUT_WIDTH-1:0] feedback_im,
  output logic signed [OUT_WIDTH-1:0] y_re,
  output logic signed [OUT_WIDTH-1:0] y_im
);

  localparam int MODE_BIT = $clog2(DELAY);
  localparam int COUNT_WIDTH = MODE_BIT + 1 + int'(ROTATE);
  localparam int SUM_WIDTH = IN_WIDTH + 1;

  // input position, restarted the cycle before position 0
  logic [COUNT_WIDTH-1:0] position;
  logic                   combine;
  logic                   rotate;

  assign combine = position[MODE_BIT];
  assign rotate = ROTATE && position[COUNT_WIDTH-1];

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      position <= '0;
    end else if (advance) begin
      position <= position + 1'b1;
    end
  end

  // sum and difference
  logic signed [SUM_WIDTH-1:0] a_re;
  logic signed [SUM_WIDTH-1:0] a_im;
  logic signed [SUM_WIDTH-1:0] b_re;
  logic signed [SUM_WIDTH-1:0] b_im;
  logic signed [OUT_WIDTH-1:0] top_re;
  logic signed [OUT_WIDTH-1:0] top_im;
  logic signed [OUT_WIDTH-1:0] bottom_re;
  logic signed [OUT_WIDTH-1:0] bottom_im;

  // in combine cycles the delay line holds an input sample, which has IN_WIDTH bits
  assign a_re = SUM_WIDTH'(signed'(delayed_re[IN_WIDTH-1:0]));
  assign a_im = SUM_WIDTH'(signed'(delayed_im[IN_WIDTH-1:0]));
  assign b_re = SUM_WIDTH'(x_re);
  assign b_im = SUM_WIDTH'(x_im);

  function automatic logic signed [OUT_WIDTH-1:0] plus(logic signed [SUM_WIDTH-1:0] p, logic signed [SUM_WIDTH-1:0] q);
    logic signed [SUM_WIDTH-1:0] total;
    total = HALVE ? p + q + 1'b1 : p + q;
    return OUT_WIDTH'(HALVE ? total >>> 1 : total);
  endfunction

  function automatic logic signed [OUT_WIDTH-1:0] minus(logic signed [SUM_WIDTH-1:0] p, logic signed [SUM_WIDTH-1:0] q);
    logic signed [SUM_WIDTH-1:0] total;
    total = HALVE ? p - q + 1'b1 : p - q;
    return OUT_WIDTH'(HALVE ? total >>> 1 : total);
  endfunction

  // -j on b swaps its parts and exchanges the imaginary sum and difference
  if (ROTATE && BOTH_PAIRINGS) begin : g_pairings
    assign top_re = rotate ? plus(a_re, b_im) : plus(a_re, b_re);
    assign top_im = rotate ? minus(a_im, b_re) : plus(a_im, b_im);
    assign bottom_re = rotate ? minus(a_re, b_im) : minus(a_re, b_re);
    assign bottom_im = rotate ? plus(a_im, b_re) : minus(a_im, b_im);
  end else begin : g_swap
    logic signed [SUM_WIDTH-1:0] c_re;
    logic signed [SUM_WIDTH-1:0] c_im;

    assign c_re = rotate ? b_im : b_re;
    assign c_im = rotate ? b_re : b_im;
    assign top_re = plus(a_re, c_re);
    assign top_im = rotate ? minus(a_im, c_im) : plus(a_im, c_im);
    assign bottom_re = minus(a_re, c_re);
    assign bottom_im = rotate ? plus(a_im, c_im) : minus(a_im, c_im);
  end

  assign feedback_re = combine ? bottom_re : OUT_WIDTH'(x_re);
  assign feedback_im = combine ? bottom_im : OUT_WIDTH'(x_im);

  always_ff @(posedge clk) begin
    y_re <= combine ? top_re : delayed_re;
    y_im <= combine ? top_im : delayed_im;
  end

endmodule
