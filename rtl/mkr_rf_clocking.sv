module mkr_rf_clocking (
  input  logic clk_rf,
  input  logic test_mode,
  input  logic rst_rf,
  input  logic rst_rf_apb,
  input  logic rst_rf_mem,
  input  logic rst_rf_acq,
  input  logic rst_rf_dig,
  input  logic rf_on,
  input  logic input_busy,
  input  logic window_busy,
  input  logic fft_busy,
  input  logic trace_busy,
  input  logic align_busy,
  input  logic record_busy,
  input  logic bridge_a,
  input  logic bridge_f,
  input  logic bridge_t,
  output logic chan_on,
  output logic clk_rf_a,
  output logic clk_rf_f,
  output logic clk_rf_t
);

  logic       reset_any;
  logic [4:0] hold_count;
  logic       reset_hold;
  logic [6:0] drain_count;
  logic       draining;
  logic       enable_root;
  logic       enable_a;
  logic       enable_f;
  logic       enable_t;
  logic       clk_rf_trunk;

  // rf channel
  mkr_sync u_chan_on_sync (
    .clk      (clk_rf),
    .async_in (rf_on),
    .sync_out (chan_on)
  );

  // reset hold
  assign reset_any = rst_rf || rst_rf_apb || rst_rf_mem || rst_rf_acq || rst_rf_dig;

  always_ff @(posedge clk_rf) begin
    if (reset_any) begin
      hold_count <= 5'd16;
    end else if (hold_count != 5'd0) begin
      hold_count <= hold_count - 5'd1;
    end
  end

  assign reset_hold = reset_any || (hold_count != 5'd0);

  // drain timer
  // held at 64 while the channel is on, so it runs out 64 cycles after chan_on falls
  always_ff @(posedge clk_rf) begin
    if (rst_rf) begin
      drain_count <= 7'd0;
    end else if (chan_on) begin
      drain_count <= 7'd64;
    end else if (draining) begin
      drain_count <= drain_count - 7'd1;
    end
  end

  assign draining = drain_count != 7'd0;

  // root gate
  always_ff @(posedge clk_rf) begin
    enable_root <= chan_on
                || draining
                || input_busy
                || window_busy
                || fft_busy
                || trace_busy
                || align_busy
                || record_busy
                || bridge_a
                || bridge_f
                || bridge_t
                || reset_hold;
  end

  mkr_clock_gate u_gate_root (
    .clk         (clk_rf),
    .enable      (enable_root),
    .test_enable (test_mode),
    .gated_clk   (clk_rf_trunk)
  );

  // regional gates
  // each term below is also a term of enable_root, so the trunk stops only after
  // these registers have taken their closing value
  always_ff @(posedge clk_rf_trunk) begin
    enable_a <= chan_on
             || input_busy
             || window_busy
             || bridge_a
             || reset_hold;
    enable_f <= window_busy
             || fft_busy
             || bridge_f
             || reset_hold;
    enable_t <= chan_on
             || draining
             || fft_busy
             || trace_busy
             || align_busy
             || record_busy
             || bridge_t
             || reset_hold;
  end

  mkr_clock_gate u_gate_a (
    .clk         (clk_rf_trunk),
    .enable      (enable_a),
    .test_enable (test_mode),
    .gated_clk   (clk_rf_a)
  );

  mkr_clock_gate u_gate_f (
    .clk         (clk_rf_trunk),
    .enable      (enable_f),
    .test_enable (test_mode),
    .gated_clk   (clk_rf_f)
  );

  mkr_clock_gate u_gate_t (
    .clk         (clk_rf_trunk),
    .enable      (enable_t),
    .test_enable (test_mode),
    .gated_clk   (clk_rf_t)
  );

endmodule
