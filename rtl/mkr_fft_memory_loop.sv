module mkr_fft_memory_loop #(
  parameter int DEPTH = 128,
  parameter int WIDTH = 64,
  localparam int AW = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] feedback,
  output logic [WIDTH-1:0] delayed,
  output logic [AW-1:0]    mem_raddr,
  input  logic [WIDTH-1:0] mem_rdata,
  output logic [AW-1:0]    mem_waddr,
  output logic [WIDTH-1:0] mem_wdata
);

  // the write register, the read cycle and the read register take 3 of the DEPTH
  // cycles of the loop, so the read address runs 3 words ahead of the write address
  always_ff @(posedge clk) begin
    if (rst) begin
      mem_waddr <= '0;
      mem_raddr <= AW'(3);
    end else begin
      mem_waddr <= mem_waddr + 1'b1;
      mem_raddr <= mem_raddr + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    mem_wdata <= feedback;
    delayed <= mem_rdata;
  end

endmodule
