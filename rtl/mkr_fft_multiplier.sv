module mkr_fft_multiplier #(
  parameter int IN_WIDTH = 24,
  parameter int SHIFT = 6
) (
  input  logic                       clk,
  input  logic [1:0]                 quadrant,
  input  logic signed [IN_WIDTH-1:0] x_re,
  input  logic signed [IN_WIDTH-1:0] x_im,
  input  logic [13:0]                twiddle_cos,
  input  logic [13:0]                twiddle_sin,
  output logic signed [21:0]         y_re,
  output logic signed [21:0]         y_im
);

  // input rounding
  // the quarter-wave symmetry turns the data instead of the twiddle (by -j in
  // quadrant 1, by -1 in quadrant 2) because -C or -S of a table word can need 15 bits
  logic [IN_WIDTH-1:0] a_source;
  logic [IN_WIDTH-1:0] b_source;
  logic                a_negate;
  logic                b_negate;
  logic signed [17:0]  a;
  logic signed [17:0]  b;

  assign a_source = quadrant[0] ? x_im : x_re;
  assign b_source = quadrant[0] ? x_re : x_im;
  assign a_negate = quadrant[1];
  assign b_negate = quadrant[1] | quadrant[0];

  // -(h + r) is ~h + ~r for the kept bits h and the rounding bit r
  always_ff @(posedge clk) begin
    a <= (a_source[IN_WIDTH-1:SHIFT] ^ {18{a_negate}}) + 18'(a_source[SHIFT-1] ^ a_negate);
    b <= (b_source[IN_WIDTH-1:SHIFT] ^ {18{b_negate}}) + 18'(b_source[SHIFT-1] ^ b_negate);
  end

  // radix-4 Booth digits of the twiddle
  function automatic logic [20:0] booth_digits(logic [13:0] t);
    logic [20:0] digits;
    logic        low;
    for (int i = 0; i < 7; i++) begin
      low = (i == 0) ? 1'b0 : t[2*i-1];
      digits[3*i] = t[2*i] ^ low;
      digits[3*i+1] = (t[2*i+1] & ~t[2*i] & ~low) | (~t[2*i+1] & t[2*i] & low);
      digits[3*i+2] = t[2*i+1];
    end
    return digits;
  endfunction

  logic [20:0] cos_digits;
  logic [20:0] sin_digits;

  always_ff @(posedge clk) begin
    cos_digits <= booth_digits(twiddle_cos);
    sin_digits <= booth_digits(twiddle_sin);
  end

  // re = a C + b S, im = b C - a S
  mkr_fft_dot_product #(
    .SUBTRACT (1'b0)
  ) u_real (
    .clk       (clk),
    .x0        (a),
    .x1        (b),
    .t0_digits (cos_digits),
    .t1_digits (sin_digits),
    .y         (y_re)
  );

  mkr_fft_dot_product #(
    .SUBTRACT (1'b1)
  ) u_imaginary (
    .clk       (clk),
    .x0        (b),
    .x1        (a),
    .t0_digits (cos_digits),
    .t1_digits (sin_digits),
    .y         (y_im)
  );

endmodule
