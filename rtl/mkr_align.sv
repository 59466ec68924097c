module mkr_align #(
  parameter int FFT_POINTS = 256,
  localparam int LN = $clog2(FFT_POINTS)
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_acq_cross,
  input  logic         rst_dig_cross,
  input  logic         chan_on,
  input  logic [47:0]  sample_count,
  input  logic [47:0]  stream_start,
  input  logic         frame_open,
  input  logic [15:0]  open_tag,
  input  logic         frame_done,
  input  logic [15:0]  done_tag,
  input  logic         intake_stop,
  input  logic [383:0] acq_fifo_data,
  input  logic [3:0]   acq_fifo_wptr_gray,
  output logic [3:0]   acq_fifo_rptr_gray,
  input  logic [383:0] dig_fifo_data,
  input  logic [3:0]   dig_fifo_wptr_gray,
  output logic [3:0]   dig_fifo_rptr_gray,
  input  logic         trig_valid,
  input  logic [4:0]   trig_flags,
  input  logic [15:0]  trig_tag,
  output logic         rf_trig,
  output logic [4:0]   rf_trig_marker,
  output logic         ev_valid,
  output logic [15:0]  ev_tag,
  output logic [47:0]  ev_start,
  output logic [23:0]  ev_fields,
  output logic [1:0]   ev_late,
  output logic [15:0]  cnt_acq_ahead,
  output logic [15:0]  cnt_acq_missed,
  output logic [15:0]  cnt_acq_late,
  output logic [15:0]  cnt_dig_ahead,
  output logic [15:0]  cnt_dig_missed,
  output logic [15:0]  cnt_dig_late,
  output logic         align_busy
);

  logic [15:0] last_done_tag;
  logic [15:0] done_distance;
  logic        trig_complete;

  localparam logic [47:0] HOP = 48'(FFT_POINTS / 2);

  logic        running;
  logic        stopped;
  logic        open_delayed;
  logic [2:0]  opened;
  logic [15:0] last_tag;
  logic [47:0] next_start;
  logic [47:0] next_advanced;
  logic [47:0] advance_split;
  logic        advance_carry;
  logic [47:0] close_start;
  logic [47:0] close_advanced;
  logic [3:0]  slot_open;
  logic [3:0]  slot_done;
  logic [3:0]  done_hit;
  logic        channel_off;
  logic        hold;

  logic        draining;
  logic        drain_wait;
  logic [1:0]  drain_step;
  logic [3:0]  closing;
  logic [1:0]  emit_step;
  logic [15:0] emit_tag;
  logic [1:0]  emit_slot;
  logic        emit;

  logic          place        [2];
  logic [1:0]    place_delta  [2];
  logic          place_both   [2];
  logic          place_late   [2];
  logic [LN-2:0] place_offset [2];
  logic          reader_busy  [2];
  logic [1:0]    later_slot   [2];
  logic [1:0]    earlier_slot [2];
  logic [8:0]    later_offset [2];
  logic [8:0]    earlier_offset [2];

  logic       field_valid  [2][4];
  logic [8:0] field_offset [2][4];
  logic [1:0] field_count  [2][4];
  logic       field_late   [2][4];

  // fifo read sides
  mkr_align_reader #(
    .FFT_POINTS (FFT_POINTS)
  ) u_read_acq (
    .clk            (clk),
    .rst            (rst),
    .rst_cross      (rst_acq_cross),
    .fifo_data      (acq_fifo_data),
    .fifo_wptr_gray (acq_fifo_wptr_gray),
    .fifo_rptr_gray (acq_fifo_rptr_gray),
    .next_start     (next_start),
    .stream_start   (stream_start),
    .sample_count   (sample_count),
    .opened         (opened),
    .running        (running),
    .channel_off    (channel_off),
    .hold           (hold),
    .place          (place[0]),
    .place_delta    (place_delta[0]),
    .place_both     (place_both[0]),
    .place_late     (place_late[0]),
    .place_offset   (place_offset[0]),
    .cnt_ahead      (cnt_acq_ahead),
    .cnt_missed     (cnt_acq_missed),
    .cnt_late       (cnt_acq_late),
    .busy           (reader_busy[0])
  );

  mkr_align_reader #(
    .FFT_POINTS (FFT_POINTS)
  ) u_read_dig (
    .clk            (clk),
    .rst            (rst),
    .rst_cross      (rst_dig_cross),
    .fifo_data      (dig_fifo_data),
    .fifo_wptr_gray (dig_fifo_wptr_gray),
    .fifo_rptr_gray (dig_fifo_rptr_gray),
    .next_start     (next_start),
    .stream_start   (stream_start),
    .sample_count   (sample_count),
    .opened         (opened),
    .running        (running),
    .channel_off    (channel_off),
    .hold           (hold),
    .place          (place[1]),
    .place_delta    (place_delta[1]),
    .place_both     (place_both[1]),
    .place_late     (place_late[1]),
    .place_offset   (place_offset[1]),
    .cnt_ahead      (cnt_dig_ahead),
    .cnt_missed     (cnt_dig_missed),
    .cnt_late       (cnt_dig_late),
    .busy           (reader_busy[1])
  );

  // stream and frame state
  // Decisions pause in the cycle of a frame open and the one after, while the readers
  // recompute their gap from the new next_start.
  assign channel_off = !chan_on || stopped;
  assign hold = frame_open || open_delayed;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      stopped <= 1'b0;
      open_delayed <= 1'b0;
      opened <= '0;
      last_tag <= '0;
      next_start <= '0;
    end else begin
      open_delayed <= frame_open;
      if (intake_stop) begin
        running <= 1'b0;
        stopped <= 1'b1;
      end else if (frame_open) begin
        running <= 1'b1;
      end else if (!chan_on) begin
        stopped <= 1'b0;
      end
      if (frame_open) begin
        last_tag <= open_tag;
        if (!running) begin
          opened <= 3'd1;
          next_start <= stream_start + HOP;
        end else begin
          if (opened != 3'd5) begin
            opened <= opened + 3'd1;
          end
          next_start <= next_advanced;
        end
      end
    end
  end

  // first sample of frame last_tag - 3, the next one to close
  // The starts step by N/2 from sums registered a cycle earlier. These are current because
  // frames open N cycles apart and the drain closes a frame only every other cycle.
  // next_start changes only when a frame opens, N cycles before next_advanced is used, so its
  // 48-bit sum takes two cycles with the carry between the halves registered
  always_ff @(posedge clk) begin
    {advance_carry, advance_split[27:0]} <= {1'b0, next_start[27:0]} + 29'(HOP);
    advance_split[47:28] <= next_start[47:28];
    next_advanced <= {advance_split[47:28] + 20'(advance_carry), advance_split[27:0]};
    close_advanced <= close_start + HOP;
    if (frame_open && !running) begin
      close_start <= stream_start - 3 * HOP;
    end else if (frame_open || (draining && !drain_wait)) begin
      close_start <= close_advanced;
    end
  end

  // open and complete frames, slot = tag mod 4
  for (genvar s = 0; s < 4; s++) begin : g_done
    assign done_hit[s] = frame_done && done_tag[1:0] == 2'(s);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_open <= '0;
      slot_done <= '0;
    end else if (intake_stop) begin
      slot_open <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (frame_open && open_tag[1:0] == 2'(s)) begin
          slot_open[s] <= 1'b1;
          slot_done[s] <= 1'b0;
        end else if (done_hit[s]) begin
          slot_done[s] <= 1'b1;
        end
      end
    end
  end

  // event fields
  for (genvar l = 0; l < 2; l++) begin : g_link
    assign later_slot[l] = last_tag[1:0] - place_delta[l];
    assign earlier_slot[l] = later_slot[l] - 2'd1;
    assign later_offset[l] = 9'(place_offset[l]);
    assign earlier_offset[l] = 9'({1'b1, place_offset[l]});

    for (genvar s = 0; s < 4; s++) begin : g_slot
      logic renew;
      logic hit_later;
      logic hit_earlier;

      assign renew = frame_open && open_tag[1:0] == 2'(s);
      assign hit_later = place[l] && later_slot[l] == 2'(s);
      assign hit_earlier = place[l] && place_both[l] && earlier_slot[l] == 2'(s);

      always_ff @(posedge clk) begin
        if (rst) begin
          field_valid[l][s] <= 1'b0;
          field_count[l][s] <= '0;
          field_late[l][s] <= 1'b0;
        end else if (renew) begin
          field_valid[l][s] <= 1'b0;
          field_count[l][s] <= '0;
          field_late[l][s] <= 1'b0;
        end else if (hit_later || hit_earlier) begin
          field_valid[l][s] <= 1'b1;
          if (field_count[l][s] != 2'd3) begin
            field_count[l][s] <= field_count[l][s] + 2'd1;
          end
          if (hit_later && place_late[l]) begin
            field_late[l][s] <= 1'b1;
          end
        end
      end

      always_ff @(posedge clk) begin
        if (renew) begin
          field_offset[l][s] <= '0;
        end else if (hit_later && !field_valid[l][s]) begin
          field_offset[l][s] <= later_offset[l];
        end else if (hit_earlier && !field_valid[l][s]) begin
          field_offset[l][s] <= earlier_offset[l];
        end
      end
    end
  end

  // closing at intake stop: frames last_tag - 3 to last_tag - 1 in order, every other cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      draining <= 1'b0;
      drain_wait <= 1'b0;
      drain_step <= '0;
      closing <= '0;
    end else if (intake_stop) begin
      draining <= running;
      drain_wait <= 1'b0;
      drain_step <= 2'd3;
      closing <= slot_open & (slot_done | done_hit);
    end else if (draining) begin
      drain_wait <= !drain_wait;
      if (drain_wait) begin
        drain_step <= drain_step - 2'd1;
        if (drain_step == 2'd1) begin
          draining <= 1'b0;
        end
      end
    end
  end

  // emission, at a frame open for frame last_tag - 3 or while draining
  assign emit_step = draining ? drain_step : 2'd3;
  assign emit_tag = last_tag - 16'(emit_step);
  assign emit_slot = emit_tag[1:0];
  assign emit = draining ? !drain_wait && closing[emit_slot]
                         : frame_open && slot_open[emit_slot] && slot_done[emit_slot];

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_valid <= 1'b0;
    end else begin
      ev_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      ev_tag <= emit_tag;
      ev_start <= close_start;
      ev_fields <= {field_count[1][emit_slot], field_offset[1][emit_slot], field_valid[1][emit_slot],
                    field_count[0][emit_slot], field_offset[0][emit_slot], field_valid[0][emit_slot]};
      ev_late <= {field_late[1][emit_slot], field_late[0][emit_slot]};
    end
  end

  // last complete frame
  // a frame cut off by a stop still runs through the FFT and the trace unit whole, so its
  // decision is dropped here unless the frame was reported complete
  always_ff @(posedge clk) begin
    if (rst) begin
      last_done_tag <= 16'hffff;
    end else if (frame_done) begin
      last_done_tag <= done_tag;
    end
  end

  assign done_distance = last_done_tag - trig_tag;
  assign trig_complete = !done_distance[15];

  // rf trigger output
  always_ff @(posedge clk) begin
    if (rst) begin
      rf_trig <= 1'b0;
      rf_trig_marker <= '0;
    end else begin
      rf_trig <= trig_valid && trig_complete && trig_flags != '0;
      rf_trig_marker <= trig_valid && trig_complete ? trig_flags : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      align_busy <= 1'b0;
    end else begin
      align_busy <= slot_open != '0 || draining || emit || reader_busy[0] || reader_busy[1];
    end
  end

endmodule
