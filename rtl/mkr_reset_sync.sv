module mkr_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst
);

  logic stage1_n;
  logic stage2_n;
  logic hold1;
  logic hold2;

  // asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  // two plain stages so that assertion also reaches the logic on a clock edge
  always_ff @(posedge clk) begin
    hold1 <= !stage2_n;
    hold2 <= hold1;
  end

  assign rst = hold2;

endmodule
