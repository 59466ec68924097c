module mkr_align_reader #(
  parameter int FFT_POINTS = 256,
  localparam int LN = $clog2(FFT_POINTS)
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          rst_cross,
  input  logic [383:0]  fifo_data,
  input  logic [3:0]    fifo_wptr_gray,
  output logic [3:0]    fifo_rptr_gray,
  input  logic [47:0]   next_start,
  input  logic [47:0]   stream_start,
  input  logic [47:0]   sample_count,
  input  logic [2:0]    opened,
  input  logic          running,
  input  logic          channel_off,
  input  logic          hold,
  output logic          place,
  output logic [1:0]    place_delta,
  output logic          place_both,
  output logic          place_late,
  output logic [LN-2:0] place_offset,
  output logic [15:0]   cnt_ahead,
  output logic [15:0]   cnt_missed,
  output logic [15:0]   cnt_late,
  output logic          busy
);

  logic [3:0]  wptr_gray;
  logic [3:0]  rptr;
  logic [3:0]  rptr_next;
  logic        not_empty;
  logic        load;
  logic [47:0] entry [8];

  logic        head_valid;
  logic        head_ready;
  logic [47:0] head_time;
  logic [47:0] gap;
  logic [47:0] lead;
  logic [47:0] distance;
  logic        ahead;
  logic        preceding;

  logic        decide;
  logic        reached;
  logic        in_range;
  logic        exists;
  logic        earlier;
  logic        placeable;
  logic        missed;
  logic        dropped_ahead;
  logic        consume;
  logic        hit_ahead;
  logic        hit_missed;
  logic        hit_late;

  // write pointer from the link
  mkr_sync #(
    .WIDTH (4)
  ) u_wptr_sync (
    .clk      (clk),
    .async_in (fifo_wptr_gray),
    .sync_out (wptr_gray)
  );

  assign not_empty = wptr_gray != fifo_rptr_gray;

  for (genvar i = 0; i < 8; i++) begin : g_entry
    assign entry[i] = fifo_data[48*i +: 48];
  end

  // head of the fifo
  assign load = not_empty && (!head_valid || consume);
  assign rptr_next = rptr + 4'd1;

  always_ff @(posedge clk) begin
    if (rst_cross) begin
      rptr <= '0;
      fifo_rptr_gray <= '0;
      head_valid <= 1'b0;
      head_ready <= 1'b0;
    end else begin
      if (load) begin
        rptr <= rptr_next;
        fifo_rptr_gray <= rptr_next ^ (rptr_next >> 1);
      end
      head_valid <= load || (head_valid && !consume);
      head_ready <= head_valid && !consume;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      head_time <= entry[rptr[2:0]];
    end
  end

  // distances to the stream start, the next frame start and the sample counter
  // The gap next_start - 1 - t stays negative until frame k opens. Then its bits above
  // LN - 2 count the frames opened since k, and its low bits are the complement of the offset.
  assign lead = head_time - sample_count;
  assign distance = head_time - stream_start;

  always_ff @(posedge clk) begin
    gap <= next_start + ~head_time;
    ahead <= $signed(lead) > 48'sd1048576;
    preceding <= distance[47];
  end

  // placement decision: before the stream, ahead, placed or closed, off, else wait
  assign decide = head_ready && !hold;
  assign reached = running && !preceding && !ahead && !gap[47];
  assign in_range = gap[47:LN+1] == '0;
  assign place_delta = gap[LN:LN-1];
  assign exists = {1'b0, place_delta} < opened;
  assign earlier = {1'b0, place_delta} + 3'd1 < opened;
  assign placeable = reached && in_range && exists;
  assign missed = (running && preceding) || (reached && !placeable) || (!reached && !ahead && channel_off);
  assign dropped_ahead = !(running && preceding) && ahead;
  assign consume = decide && (placeable || missed || dropped_ahead);

  assign place = decide && placeable;
  assign place_both = earlier && place_delta != 2'd3;
  assign place_late = earlier && place_delta == 2'd3;
  assign place_offset = ~gap[LN-2:0];

  // counters, one cycle after the decision
  always_ff @(posedge clk) begin
    if (rst) begin
      hit_ahead <= 1'b0;
      hit_missed <= 1'b0;
      hit_late <= 1'b0;
      cnt_ahead <= '0;
      cnt_missed <= '0;
      cnt_late <= '0;
    end else begin
      hit_ahead <= decide && dropped_ahead;
      hit_missed <= decide && missed;
      hit_late <= place && place_late;
      if (hit_ahead) begin
        cnt_ahead <= cnt_ahead + 16'd1;
      end
      if (hit_missed) begin
        cnt_missed <= cnt_missed + 16'd1;
      end
      if (hit_late) begin
        cnt_late <= cnt_late + 16'd1;
      end
    end
  end

  assign busy = head_valid || not_empty || hit_ahead || hit_missed || hit_late;

endmodule
