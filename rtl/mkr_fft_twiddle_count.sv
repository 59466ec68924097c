module mkr_fft_twiddle_count #(
  parameter int BLOCK = 16,
  localparam int BLOCK_BITS = $clog2(BLOCK)
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          restart,
  output logic [BLOCK_BITS-1:0] exponent
);

  logic [BLOCK_BITS-1:0] position;
  logic [1:0]    quarter;
  logic [BLOCK_BITS-3:0] offset;

  assign quarter = position[BLOCK_BITS-1:BLOCK_BITS-2];
  assign offset = position[BLOCK_BITS-3:0];

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      position <= '0;
    end else begin
      position <= position + 1'b1;
    end
  end

  // e = n (0, 2, 1, 3)[q]
  always_comb begin
    case (quarter)
      2'd1: exponent = BLOCK_BITS'({offset, 1'b0});
      2'd2: exponent = BLOCK_BITS'(offset);
      2'd3: exponent = BLOCK_BITS'({offset, 1'b0}) + BLOCK_BITS'(offset);
      default: exponent = '0;
    endcase
  end

endmodule
