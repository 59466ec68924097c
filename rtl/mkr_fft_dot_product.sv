module mkr_fft_dot_product #(
  parameter bit SUBTRACT = 1'b0
) (
  input  logic               clk,
  input  logic signed [17:0] x0,
  input  logic signed [17:0] x1,
  input  logic [20:0]        t0_digits,
  input  logic [20:0]        t1_digits,
  output logic signed [21:0] y
);

  // digit i of a twiddle holds its sign in bit 3i + 2, double in 3i + 1 and single in 3i
  function automatic logic [31:0] booth_row(logic [17:0] x, logic [20:0] digits, int i, logic negate);
    logic        minus;
    logic [18:0] magnitude;
    logic [18:0] product;
    minus = digits[3*i+2] ^ negate;
    magnitude = digits[3*i] ? {x[17], x} : (digits[3*i+1] ? {x, 1'b0} : '0);
    product = magnitude ^ {19{minus}};
    return 32'({~product[18], product[17:0]}) << (2 * i);
  endfunction

  function automatic logic [31:0] booth_carries(logic [20:0] digits, logic negate);
    logic [31:0] carries;
    carries = '0;
    for (int i = 0; i < 7; i++) begin
      carries[2*i] = digits[3*i+2] ^ negate;
    end
    return carries;
  endfunction

  // every row carries its sign bit inverted, which adds 2^18 at the row's weight,
  // so the offset takes these out again and adds the rounding constant
  function automatic logic [31:0] row_offset();
    logic [31:0] offset;
    offset = 32'd512;
    for (int i = 0; i < 7; i++) begin
      offset = offset - (32'd2 << (18 + 2 * i));
    end
    return offset;
  endfunction

  function automatic logic [63:0] compress(logic [31:0] p, logic [31:0] q, logic [31:0] r);
    logic [31:0] sum;
    logic [31:0] carry;
    sum = p ^ q ^ r;
    carry = ((p & q) | (p & r) | (q & r)) << 1;
    return {carry, sum};
  endfunction

  // partial products
  logic [31:0] rows [16];
  logic [31:0] level1 [11];
  logic [31:0] level2 [8];
  logic [31:0] level3 [6];
  logic [31:0] level4 [4];

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      rows[i] = booth_row(x0, t0_digits, i, 1'b0);
      rows[7+i] = booth_row(x1, t1_digits, i, SUBTRACT);
    end
    rows[14] = booth_carries(t0_digits, 1'b0) | row_offset();
    rows[15] = booth_carries(t1_digits, SUBTRACT);

    for (int k = 0; k < 5; k++) begin
      {level1[2*k+1], level1[2*k]} = compress(rows[3*k], rows[3*k+1], rows[3*k+2]);
    end
    level1[10] = rows[15];

    for (int k = 0; k < 3; k++) begin
      {level2[2*k+1], level2[2*k]} = compress(level1[3*k], level1[3*k+1], level1[3*k+2]);
    end
    level2[6] = level1[9];
    level2[7] = level1[10];

    for (int k = 0; k < 2; k++) begin
      {level3[2*k+1], level3[2*k]} = compress(level2[3*k], level2[3*k+1], level2[3*k+2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];

    for (int k = 0; k < 2; k++) begin
      {level4[2*k+1], level4[2*k]} = compress(level3[3*k], level3[3*k+1], level3[3*k+2]);
    end
  end

  logic [31:0] partial [4];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      partial[k] <= level4[k];
    end
  end

  // sums
  logic [31:0] level5 [2];
  logic [31:0] sum;
  logic [31:0] carry;

  always_comb begin
    {level5[1], level5[0]} = compress(partial[0], partial[1], partial[2]);
  end

  always_ff @(posedge clk) begin
    {carry, sum} <= compress(level5[0], level5[1], partial[3]);
  end

  // output rounding
  logic [31:0] total;

  assign total = sum + carry;

  always_ff @(posedge clk) begin
    y <= total[31:10];
  end

endmodule
