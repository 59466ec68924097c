module mkr_fft_start_delay #(
  parameter int DELAY = 2
) (
  input  logic clk,
  input  logic rst,
  input  logic start_in,
  output logic start_out
);

  // one timer is enough because starts come at least N cycles apart and DELAY is below N
  if (DELAY == 1) begin : g_register
    always_ff @(posedge clk) begin
      if (rst) begin
        start_out <= 1'b0;
      end else begin
        start_out <= start_in;
      end
    end
  end else begin : g_timer
    localparam int TIMER_WIDTH = $clog2(DELAY);

    logic [TIMER_WIDTH-1:0] timer;

    always_ff @(posedge clk) begin
      if (rst) begin
        timer <= '0;
        start_out <= 1'b0;
      end else begin
        if (start_in) begin
          timer <= TIMER_WIDTH'(DELAY - 1);
        end else if (timer != '0) begin
          timer <= timer - 1'b1;
        end
        start_out <= timer == TIMER_WIDTH'(1);
      end
    end
  end

endmodule
