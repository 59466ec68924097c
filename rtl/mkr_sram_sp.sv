module mkr_sram_sp #(
  parameter int DEPTH = 256,
  parameter int WIDTH = 32,
  localparam int AW = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             en,
  input  logic             we,
  input  logic [AW-1:0]    addr,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] rdata
);

  // kit memories where the shape matches, flops elsewhere (FFT lengths other than 256)
  if (DEPTH == 256 && WIDTH == 32) begin : g_ram256x32
    fakeram7_256x32 u_macro (
      .clk     (clk),
      .ce_in   (en),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wdata),
      .rd_out  (rdata)
    );
  end else if (DEPTH == 64 && WIDTH == 28) begin : g_ram64x28
    fakeram7_64x28 u_macro (
      .clk     (clk),
      .ce_in   (en),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wdata),
      .rd_out  (rdata)
    );
  end else if (DEPTH == 256 && WIDTH == 64) begin : g_ram256x64
    fakeram_256x64 u_macro (
      .clk     (clk),
      .ce_in   (en),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wdata),
      .rd_out  (rdata)
    );
  end else begin : g_flops
    logic [WIDTH-1:0] store [DEPTH];

    always_ff @(posedge clk) begin
      if (en && we) begin
        store[addr] <= wdata;
      end
      if (en && !we) begin
        rdata <= store[addr];
      end
    end
  end

endmodule
