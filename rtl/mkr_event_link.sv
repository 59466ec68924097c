module mkr_event_link (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_cross,
  input  logic         rf_on,
  input  logic         evt_valid,
  output logic         evt_ready,
  input  logic [47:0]  evt_time,
  output logic [383:0] fifo_data,
  output logic [3:0]   fifo_wptr_gray,
  input  logic [3:0]   fifo_rptr_gray,
  output logic [15:0]  cnt_off_gray
);

  logic        chan_on;
  logic        link_on;
  logic [3:0]  rptr_gray;
  logic [3:0]  rptr;
  logic [3:0]  wptr;
  logic [3:0]  wptr_next;
  logic [3:0]  fill_next;
  logic        accept;
  logic        push;
  logic        drop;
  logic [15:0] cnt_off;
  logic [15:0] cnt_off_next;

  // synchronizers
  mkr_sync u_on_sync (
    .clk      (clk),
    .async_in (rf_on),
    .sync_out (chan_on)
  );

  mkr_sync #(
    .WIDTH (4)
  ) u_rptr_sync (
    .clk      (clk),
    .async_in (fifo_rptr_gray),
    .sync_out (rptr_gray)
  );

  assign rptr[3] = rptr_gray[3];
  assign rptr[2] = rptr[3] ^ rptr_gray[2];
  assign rptr[1] = rptr[2] ^ rptr_gray[1];
  assign rptr[0] = rptr[1] ^ rptr_gray[0];

  // transfer
  assign accept = evt_valid && evt_ready;
  assign push = accept && link_on;
  assign drop = accept && !link_on;

  // storage
  for (genvar i = 0; i < 8; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (push && wptr[2:0] == 3'(i)) begin
        fifo_data[48*i +: 48] <= evt_time;
      end
    end
  end

  // write pointer
  assign wptr_next = wptr + 4'(push);

  always_ff @(posedge clk) begin
    if (rst_cross) begin
      wptr <= '0;
      fifo_wptr_gray <= '0;
    end else begin
      wptr <= wptr_next;
      fifo_wptr_gray <= wptr_next ^ (wptr_next >> 1);
    end
  end

  // ready for the next cycle
  // The read pointer seen here lags the reader, so the fill level is an upper bound. A level
  // of 8 or more, including the values a one-sided reset can leave, counts as full. link_on
  // holds the mode that evt_ready was computed for, so a transfer never meets a changed mode.
  assign fill_next = wptr_next - rptr;

  always_ff @(posedge clk) begin
    if (rst || rst_cross) begin
      link_on <= 1'b0;
      evt_ready <= 1'b0;
    end else begin
      link_on <= chan_on;
      evt_ready <= !chan_on || !fill_next[3];
    end
  end

  // events dropped while off
  assign cnt_off_next = cnt_off + 16'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_off <= '0;
      cnt_off_gray <= '0;
    end else if (drop) begin
      cnt_off <= cnt_off_next;
      cnt_off_gray <= cnt_off_next ^ (cnt_off_next >> 1);
    end
  end

endmodule
