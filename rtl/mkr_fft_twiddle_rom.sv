module mkr_fft_twiddle_rom #(
  parameter int BLOCK = 16,
  localparam int BLOCK_BITS = $clog2(BLOCK)
) (
  input  logic [BLOCK_BITS-1:0]      exponent,
  output logic signed [13:0] twiddle_cos,
  output logic signed [13:0] twiddle_sin
);

  localparam real PI = 3.14159265358979323846;

  // series for |x| <= pi
  function automatic real series(real x, int first);
    real term;
    real total;
    term = (first == 0) ? 1.0 : x;
    total = term;
    for (int k = first + 2; k < 40; k += 2) begin
      term = -term * x * x / (k * (k - 1));
      total = total + term;
    end
    return total;
  endfunction

  // floor(8192 v + 0.5), clamped to 14 bits
  function automatic logic [13:0] scaled(real v);
    real    target;
    integer rounded;
    target = 8192.0 * v + 0.5;
    rounded = integer'(target);
    if (real'(rounded) > target) begin
      rounded = rounded - 1;
    end
    if (rounded > 8191) begin
      rounded = 8191;
    end
    if (rounded < -8192) begin
      rounded = -8192;
    end
    return 14'(rounded);
  endfunction

  function automatic logic [27:0] factor(int e);
    int  turn;
    real theta;
    turn = (2 * e > BLOCK) ? e - BLOCK : e;
    theta = 2.0 * PI * turn / BLOCK;
    return {scaled(series(theta, 0)), scaled(series(theta, 1))};
  endfunction

  logic [27:0] words [BLOCK];

  for (genvar e = 0; e < BLOCK; e++) begin : g_word
    assign words[e] = factor(e);
  end

  assign twiddle_cos = words[exponent][27:14];
  assign twiddle_sin = words[exponent][13:0];

endmodule
