module mkr_record (
  input  logic          clk_rf_t,
  input  logic          clk_mem,
  input  logic          rst_rf,
  input  logic          rst_mem,
  input  logic          rst_cross_rf,
  input  logic          rst_cross_mem,
  input  logic          test_mode,
  input  logic          res_valid,
  input  logic [15:0]   res_tag,
  input  logic [4:0]    res_flags,
  input  logic [174:0]  res_triples,
  input  logic          res_cfg_new,
  input  logic          ev_valid,
  input  logic [15:0]   ev_tag,
  input  logic [47:0]   ev_start,
  input  logic [23:0]   ev_fields,
  input  logic [1:0]    ev_late,
  output logic [15:0]   cnt_rec_lost,
  output logic [15:0]   cnt_frames,
  output logic          record_busy,
  input  logic          bridge_mem,
  input  logic          mem_reset_hold,
  output logic          rec_tvalid,
  input  logic          rec_tready,
  output logic [63:0]   rec_tdata,
  output logic          rec_tlast,
  output logic [15:0]   cnt_rec_overwrite,
  output logic [15:0]   cnt_rec_written
);

  logic          res_held;
  logic [15:0]   res_tag_held;
  logic [4:0]    res_flags_held;
  logic [174:0]  res_triples_held;
  logic          res_cfg_held;

  logic [15:0]   queue_tag    [4];
  logic [47:0]   queue_start  [4];
  logic [23:0]   queue_fields [4];
  logic [1:0]    queue_late   [4];
  logic [1:0]    queue_head;
  logic [15:0]   head_tag;
  logic [1:0]    queue_tail;
  logic [2:0]    queue_count;
  logic          queue_full;
  logic          push;
  logic          pop;

  logic          join_ready;
  logic [15:0]   tag_gap;
  logic          tag_match;
  logic          event_older;
  logic          res_older;
  logic          res_release;
  logic          record_ready;
  logic          idle;
  logic          launch;
  logic          lost_join;
  logic          lost_queue;
  logic          lost_cross;
  logic          lost_any;
  logic          lost_flag;
  logic [1:0]    lost_step;
  logic          launched;

  logic          req;
  logic          ack;
  logic          req_sync;
  logic          ack_sync;
  logic [255:0]  rec_data;

  logic          gate_enable;
  logic          clk_mem_g;
  logic          bank_en;
  logic          bank_we;
  logic [7:0]    bank_addr;
  logic [63:0]   bank_rdata [4];
  logic [7:0]    wptr;
  logic [7:0]    rptr;
  logic [8:0]    ring_count;
  logic          ring_full;
  logic          write_due;
  logic          launch_due;
  logic          read_pending;
  logic          capture_valid;
  logic [255:0]  capture;
  logic          tvalid_next;
  logic [1:0]    beat;
  logic [1:0]    beat_next;
  logic [255:0]  out_data;
  logic          beat_accept;

  // clk_rf side: trace results, one frame held
  always_ff @(posedge clk_rf_t) begin
    if (rst_rf) begin
      res_held <= 1'b0;
    end else if (res_valid) begin
      res_held <= 1'b1;
    end else if (res_release) begin
      res_held <= 1'b0;
    end
  end

  always_ff @(posedge clk_rf_t) begin
    if (res_valid) begin
      res_tag_held <= res_tag;
      res_flags_held <= res_flags;
      res_triples_held <= res_triples;
      res_cfg_held <= res_cfg_new;
    end
  end

  // event fields, in frame order
  assign queue_full = queue_count[2];
  assign push = ev_valid && !queue_full;

  always_ff @(posedge clk_rf_t) begin
    if (rst_rf) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(push) - 3'(pop);
    end
  end

  // copy of the head entry's tag, to keep the entry select out of the join
  always_ff @(posedge clk_rf_t) begin
    if (push && (queue_count == 3'd0 || (queue_count == 3'd1 && pop))) begin
      head_tag <= ev_tag;
    end else if (pop) begin
      head_tag <= queue_tag[queue_head + 2'd1];
    end
  end

  always_ff @(posedge clk_rf_t) begin
    if (push) begin
      queue_tag[queue_tail] <= ev_tag;
      queue_start[queue_tail] <= ev_start;
      queue_fields[queue_tail] <= ev_fields;
      queue_late[queue_tail] <= ev_late;
    end
  end

  // join by tag
  // Results without event fields are dropped uncounted, because their frame was discarded.
  // Event fields without results count as a lost record. Both halves wait out a crossing reset.
  assign join_ready = res_held && queue_count != '0 && !rst_cross_rf;
  assign tag_gap = res_tag_held - head_tag;
  assign tag_match = res_tag_held == head_tag;
  assign event_older = !tag_match && !tag_gap[15];
  assign res_older = !tag_match && tag_gap[15];
  assign pop = join_ready && (tag_match || event_older);
  assign res_release = join_ready && (tag_match || res_older);
  assign record_ready = join_ready && tag_match;

  // held record and request
  assign idle = !req && !ack_sync;
  assign launch = record_ready && idle;

  always_ff @(posedge clk_rf_t) begin
    if (rst_cross_rf) begin
      req <= 1'b0;
    end else if (launch) begin
      req <= 1'b1;
    end else if (ack_sync) begin
      req <= 1'b0;
    end
  end

  always_ff @(posedge clk_rf_t) begin
    if (launch) begin
      rec_data <= {res_triples_held, lost_flag, res_cfg_held, queue_late[queue_head], res_flags_held,
                   queue_fields[queue_head], queue_start[queue_head]};
    end
  end

  // losses
  assign lost_join = join_ready && (event_older || (tag_match && !idle));
  assign lost_queue = ev_valid && queue_full;
  assign lost_cross = rst_cross_rf && req && !ack_sync;
  assign lost_any = lost_join || lost_queue || lost_cross;

  // counters are added one cycle late to keep the tag compare out of their paths
  always_ff @(posedge clk_rf_t) begin
    if (rst_rf) begin
      lost_flag <= 1'b0;
      lost_step <= '0;
      launched <= 1'b0;
      cnt_rec_lost <= '0;
      cnt_frames <= '0;
    end else begin
      if (lost_any) begin
        lost_flag <= 1'b1;
      end else if (launch) begin
        lost_flag <= 1'b0;
      end
      lost_step <= 2'(lost_join) + 2'(lost_queue) + 2'(lost_cross);
      launched <= launch;
      cnt_rec_lost <= cnt_rec_lost + 16'(lost_step);
      if (launched) begin
        cnt_frames <= cnt_frames + 16'd1;
      end
    end
  end

  always_ff @(posedge clk_rf_t) begin
    if (rst_rf) begin
      record_busy <= 1'b0;
    end else begin
      // held results wait for their event fields, which the alignment unit is busy with until it pushes them; results
      // of a frame that a stop discarded wait for none and must not hold gates root and T open
      record_busy <= queue_count != '0 || req || ack_sync || lost_step != '0;
    end
  end

  // crossing
  mkr_sync u_req_sync (
    .clk      (clk_mem),
    .async_in (req),
    .sync_out (req_sync)
  );

  mkr_sync u_ack_sync (
    .clk      (clk_rf_t),
    .async_in (ack),
    .sync_out (ack_sync)
  );

  // clk_mem side: mem clock gate
  always_ff @(posedge clk_mem) begin
    if (rst_mem) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= req_sync != ack || ring_count != '0 || bank_en || read_pending || capture_valid || rec_tvalid
                     || bridge_mem || mem_reset_hold;
    end
  end

  mkr_clock_gate u_mem_gate (
    .clk         (clk_mem),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_mem_g)
  );

  // bank commands, write before read
  assign ring_full = ring_count[8];
  assign write_due = req_sync && !ack && !(bank_en && bank_we) && !rst_cross_mem;
  assign launch_due = ring_count != '0 && !rec_tvalid && !bank_en && !read_pending && !capture_valid;

  always_ff @(posedge clk_mem_g) begin
    if (rst_mem) begin
      bank_en <= 1'b0;
      bank_we <= 1'b0;
      bank_addr <= '0;
      wptr <= '0;
      rptr <= '0;
      ring_count <= '0;
      cnt_rec_overwrite <= '0;
      cnt_rec_written <= '0;
    end else if (write_due) begin
      bank_en <= 1'b1;
      bank_we <= 1'b1;
      bank_addr <= wptr;
      wptr <= wptr + 8'd1;
      cnt_rec_written <= cnt_rec_written + 16'd1;
      if (ring_full) begin
        rptr <= rptr + 8'd1;
        cnt_rec_overwrite <= cnt_rec_overwrite + 16'd1;
      end else begin
        ring_count <= ring_count + 9'd1;
      end
    end else if (launch_due) begin
      bank_en <= 1'b1;
      bank_we <= 1'b0;
      bank_addr <= rptr;
      rptr <= rptr + 8'd1;
      ring_count <= ring_count - 9'd1;
    end else begin
      bank_en <= 1'b0;
      bank_we <= 1'b0;
    end
  end

  always_ff @(posedge clk_mem_g) begin
    if (rst_cross_mem) begin
      ack <= 1'b0;
    end else if (bank_en && bank_we) begin
      ack <= 1'b1;
    end else if (!req_sync) begin
      ack <= 1'b0;
    end
  end

  // record banks
  // Write data comes straight from the held clk_rf register, which is stable from the request
  // until the acknowledge.
  mkr_sram_sp #(
    .DEPTH (256),
    .WIDTH (64)
  ) u_bank0 (
    .clk   (clk_mem_g),
    .en    (bank_en),
    .we    (bank_we),
    .addr  (bank_addr),
    .wdata (rec_data[63:0]),
    .rdata (bank_rdata[0])
  );

  mkr_sram_sp #(
    .DEPTH (256),
    .WIDTH (64)
  ) u_bank1 (
    .clk   (clk_mem_g),
    .en    (bank_en),
    .we    (bank_we),
    .addr  (bank_addr),
    .wdata (rec_data[127:64]),
    .rdata (bank_rdata[1])
  );

  mkr_sram_sp #(
    .DEPTH (256),
    .WIDTH (64)
  ) u_bank2 (
    .clk   (clk_mem_g),
    .en    (bank_en),
    .we    (bank_we),
    .addr  (bank_addr),
    .wdata (rec_data[191:128]),
    .rdata (bank_rdata[2])
  );

  mkr_sram_sp #(
    .DEPTH (256),
    .WIDTH (64)
  ) u_bank3 (
    .clk   (clk_mem_g),
    .en    (bank_en),
    .we    (bank_we),
    .addr  (bank_addr),
    .wdata (rec_data[255:192]),
    .rdata (bank_rdata[3])
  );

  // read data register, taken every cycle and used only after a read
  always_ff @(posedge clk_mem_g) begin
    capture <= {bank_rdata[3], bank_rdata[2], bank_rdata[1], bank_rdata[0]};
  end

  always_ff @(posedge clk_mem_g) begin
    if (rst_mem) begin
      read_pending <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      read_pending <= bank_en && !bank_we;
      capture_valid <= read_pending;
    end
  end

  // output register and stream, rec_tvalid set while it holds a record
  assign beat_accept = rec_tvalid && rec_tready;
  assign tvalid_next = capture_valid || (rec_tvalid && !(beat_accept && beat == 2'd3));
  assign beat_next = capture_valid ? 2'd0 : beat + 2'(beat_accept);

  always_ff @(posedge clk_mem_g) begin
    if (rst_mem) begin
      rec_tvalid <= 1'b0;
      beat <= '0;
      rec_tlast <= 1'b0;
    end else begin
      rec_tvalid <= tvalid_next;
      beat <= beat_next;
      rec_tlast <= tvalid_next && beat_next == 2'd3;
    end
  end

  always_ff @(posedge clk_mem_g) begin
    if (capture_valid) begin
      out_data[255:192] <= capture[255:192];
    end
  end

  always_ff @(posedge clk_mem_g) begin
    if (capture_valid) begin
      out_data[191:64] <= capture[191:64];
    end else if (beat_accept) begin
      out_data[191:64] <= out_data[255:128];
    end
  end

  always_ff @(posedge clk_mem_g) begin
    if (rst_mem) begin
      out_data[63:0] <= '0;
    end else if (capture_valid) begin
      out_data[63:0] <= capture[63:0];
    end else if (beat_accept) begin
      out_data[63:0] <= out_data[127:64];
    end
  end

  assign rec_tdata = out_data[63:0];

endmodule
