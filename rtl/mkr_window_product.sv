module mkr_window_product (
  input  logic [15:0] x,
  input  logic [17:0] x_triple,
  input  logic [15:0] coef,
  output logic [31:0] sum,
  output logic [31:0] carry
);

  logic [31:0] rows [8];
  logic [63:0] level1a;
  logic [63:0] level1b;
  logic [63:0] level2a;
  logic [63:0] level2b;
  logic [63:0] level3;
  logic [63:0] level4;

  function automatic logic [63:0] compress(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [31:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {majority << 1, a ^ b ^ c};
  endfunction

  // radix-4 digits of the coefficient select 0, x, 2x or 3x
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      case (coef[2*i +: 2])
        2'd0:    rows[i] = '0;
        2'd1:    rows[i] = 32'($signed(x)) << (2 * i);
        2'd2:    rows[i] = 32'($signed(x)) << (2 * i + 1);
        default: rows[i] = 32'($signed(x_triple)) << (2 * i);
      endcase
    end
  end

  // eight rows to two
  assign level1a = compress(rows[0], rows[1], rows[2]);
  assign level1b = compress(rows[3], rows[4], rows[5]);
  assign level2a = compress(level1a[31:0], level1a[63:32], level1b[31:0]);
  assign level2b = compress(level1b[63:32], rows[6], rows[7]);
  assign level3  = compress(level2a[31:0], level2a[63:32], level2b[31:0]);
  assign level4  = compress(level3[31:0], level3[63:32], level2b[63:32]);

  assign sum   = level4[31:0];
  assign carry = level4[63:32];

endmodule
