module mkr_sram_2p #(
  parameter int DEPTH = 128,
  parameter int WIDTH = 64,
  localparam int AW = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             ren,
  input  logic [AW-1:0]    raddr,
  output logic [WIDTH-1:0] rdata,
  input  logic             wen,
  input  logic [AW-1:0]    waddr,
  input  logic [WIDTH-1:0] wdata
);

  // kit register files where the shape matches, flops elsewhere (FFT lengths other than 256)
  if (DEPTH == 128 && WIDTH == 64) begin : g_rf128x64
    fakeregfile_128x64 u_macro (
      .rclk      (clk),
      .ren_in    (ren),
      .raddr_in  (raddr),
      .rdata_out (rdata),
      .wclk      (clk),
      .wen_in    (wen),
      .waddr_in  (waddr),
      .wdata_in  (wdata),
      .wmask_in  ({WIDTH{1'b1}})
    );
  end else if (DEPTH == 64 && WIDTH == 64) begin : g_rf64x64
    fakeregfile_64x64 u_macro (
      .rclk      (clk),
      .ren_in    (ren),
      .raddr_in  (raddr),
      .rdata_out (rdata),
      .wclk      (clk),
      .wen_in    (wen),
      .waddr_in  (waddr),
      .wdata_in  (wdata),
      .wmask_in  ({WIDTH{1'b1}})
    );
  end else if (DEPTH == 32 && WIDTH == 46) begin : g_rf32x46
    fakeregfile_32x46 u_macro (
      .rclk      (clk),
      .ren_in    (ren),
      .raddr_in  (raddr),
      .rdata_out (rdata),
      .wclk      (clk),
      .wen_in    (wen),
      .waddr_in  (waddr),
      .wdata_in  (wdata),
      .wmask_in  ({WIDTH{1'b1}})
    );
  end else begin : g_flops
    logic [WIDTH-1:0] store [DEPTH];

    always_ff @(posedge clk) begin
      if (wen) begin
        store[waddr] <= wdata;
      end
      if (ren) begin
        rdata <= store[raddr];
      end
    end
  end

endmodule
