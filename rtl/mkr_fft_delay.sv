module mkr_fft_delay #(
  parameter int DEPTH = 1,
  parameter int WIDTH = 48
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] taps [DEPTH];

  always_ff @(posedge clk) begin
    taps[0] <= data_in;
    for (int i = 1; i < DEPTH; i++) begin
      taps[i] <= taps[i-1];
    end
  end

  assign data_out = taps[DEPTH-1];

endmodule
