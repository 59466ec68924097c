module mkr_input #(
  parameter int FFT_POINTS = 256
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        chan_on,
  input  logic [47:0] start_ts,
  input  logic        rf_iq_valid,
  input  logic [31:0] rf_iq_data,
  output logic        smp_valid,
  output logic        smp_first,
  output logic        smp_last,
  output logic [31:0] smp_data,
  output logic [15:0] smp_tag,
  output logic [47:0] sample_count,
  output logic [47:0] stream_start,
  output logic        intake_on,
  output logic        frame_open,
  output logic [15:0] open_tag,
  output logic        frame_done,
  output logic [15:0] done_tag,
  output logic        intake_stop,
  output logic [15:0] next_tag,
  output logic        break_flag,
  output logic [15:0] cnt_breaks,
  output logic        input_busy
);

  localparam int LN = $clog2(FFT_POINTS);
  localparam int WA = LN - 1;

  // port register
  logic        port_valid;
  logic [31:0] port_data;
  logic        prev_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      prev_valid <= 1'b0;
    end else begin
      port_valid <= rf_iq_valid;
      prev_valid <= port_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= rf_iq_data;
  end

  // stream start and break
  logic          chan_prev;
  logic          armed;
  logic [1:0]    low_count;
  logic [LN-1:0] position;
  logic [23:0]   count_high_next;
  logic          warm;

  wire rise   = chan_on && !chan_prev;
  wire start  = armed && chan_on && port_valid && low_count[1];
  wire slip   = port_valid && prev_valid;
  wire gap    = !port_valid && !prev_valid;
  wire stop   = intake_on && (!chan_on || slip || gap);
  wire broken = intake_on && chan_on && (slip || gap);
  wire take   = start || (intake_on && chan_on && port_valid && !slip);

  wire opening = take && (position[WA-1:0] == '0);
  wire closing = take && (position[WA-1:0] == '1) && (warm || position[LN-1]);

  // the frame before the one opening is read from here on
  wire read_start = opening && (warm || position[LN-1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      chan_prev   <= 1'b0;
      armed       <= 1'b0;
      low_count   <= '0;
      intake_on   <= 1'b0;
      intake_stop <= 1'b0;
      break_flag  <= 1'b0;
      cnt_breaks  <= '0;
    end else begin
      chan_prev   <= chan_on;
      intake_stop <= stop;

      if (!chan_on || start) begin
        armed <= 1'b0;
      end else if (rise) begin
        armed <= 1'b1;
      end

      // lows count only once armed, because the port register is stale when gate A reopens
      if (!armed || port_valid) begin
        low_count <= '0;
      end else if (!low_count[1]) begin
        low_count <= low_count + 2'd1;
      end

      if (start) begin
        intake_on <= 1'b1;
      end else if (stop) begin
        intake_on <= 1'b0;
      end

      if (rise) begin
        break_flag <= 1'b0;
      end else if (broken) begin
        break_flag <= 1'b1;
      end

      if (broken) begin
        cnt_breaks <= cnt_breaks + 16'd1;
      end
    end
  end

  // frame position and tags
  always_ff @(posedge clk) begin
    if (rst) begin
      position     <= '0;
      warm         <= 1'b0;
      next_tag     <= '0;
      frame_open   <= 1'b0;
      frame_done   <= 1'b0;
      sample_count <= '0;
      stream_start <= '0;
    end else begin
      frame_open <= opening;
      frame_done <= closing;

      if (take) begin
        position <= position + 1'b1;
      end else if (armed) begin
        position <= '0;
      end

      if (armed) begin
        warm <= 1'b0;
      end else if (closing) begin
        warm <= 1'b1;
      end

      if (opening) begin
        next_tag <= next_tag + 16'd1;
      end

      if (take) begin
        sample_count[23:0] <= sample_count[23:0] + 24'd1;
        if (sample_count[23:0] == '1) begin
          sample_count[47:24] <= count_high_next;
        end
      end else if (armed) begin
        sample_count <= start_ts;
      end

      if (start) begin
        stream_start <= sample_count;
      end
    end
  end

  // upper half incremented a cycle ahead, which is safe because no two samples are taken in
  // consecutive cycles
  always_ff @(posedge clk) begin
    count_high_next <= sample_count[47:24] + 24'd1;
  end

  always_ff @(posedge clk) begin
    open_tag <= next_tag;
    done_tag <= next_tag - 16'd2;
  end

  // pairing and buffer write
  logic          write_enable;
  logic [WA-1:0] write_word;
  logic [63:0]   write_data;
  logic [31:0]   even_sample;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= take && position[0];
    end
  end

  always_ff @(posedge clk) begin
    if (take && !position[0]) begin
      even_sample <= port_data;
    end
    write_word <= position[LN-1:1];
    write_data <= {port_data, even_sample};
  end

  // frame read sequencer
  logic          read_on;
  logic          read_phase;
  logic          read_issue;
  logic [WA-1:0] read_word;
  logic          read_half;
  logic          read_zero;

  wire read_at_first = (read_word == {read_half, {(WA-1){1'b0}}});
  wire read_at_last  = (read_word == {!read_half, {(WA-1){1'b1}}});
  wire issue         = read_on && !read_phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_on    <= 1'b0;
      read_phase <= 1'b0;
      read_issue <= 1'b0;
      read_zero  <= 1'b0;
    end else begin
      read_issue <= issue && !read_zero;

      if (read_start) begin
        read_on    <= 1'b1;
        read_phase <= 1'b0;
        read_zero  <= 1'b0;
      end else begin
        if (read_on) begin
          read_phase <= !read_phase;
        end

        if (read_on && read_phase && read_at_last) begin
          read_on <= 1'b0;
        end

        // after a stop the rest of an incomplete frame goes out as zeros, so that it still has
        // N samples and the buffer is free for the next stream. A complete frame has issued its
        // last read by the earliest cycle in which intake can stop.
        if (stop) begin
          read_zero <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      read_word <= {!position[LN-1], {(WA-1){1'b0}}};
      read_half <= !position[LN-1];
      smp_tag   <= next_tag - 16'd1;
    end else if (read_on && read_phase) begin
      read_word <= read_word + 1'b1;
    end
  end

  // overlap buffer
  logic [63:0] overlap_rdata;
  logic [63:0] overlap_word;

  mkr_sram_2p #(
    .DEPTH (FFT_POINTS / 2),
    .WIDTH (64)
  ) u_overlap (
    .clk   (clk),
    .ren   (read_issue),
    .raddr (read_word),
    .rdata (overlap_rdata),
    .wen   (write_enable),
    .waddr (write_word),
    .wdata (write_data)
  );

  always_ff @(posedge clk) begin
    overlap_word <= overlap_rdata;
  end

  // read tokens {valid, first, last, zero} at issue, macro read and output register
  logic [3:0]  token_issue;
  logic [3:0]  token_read;
  logic [3:0]  token_word;
  logic [1:0]  token_odd;
  logic [31:0] odd_sample;

  always_ff @(posedge clk) begin
    if (rst) begin
      token_issue <= '0;
      token_read  <= '0;
      token_word  <= '0;
      token_odd   <= '0;
      smp_valid   <= 1'b0;
      smp_first   <= 1'b0;
      smp_last    <= 1'b0;
    end else begin
      token_issue <= {issue, issue && read_at_first, issue && read_at_last, read_zero};
      token_read  <= token_issue;
      token_word  <= token_read;
      token_odd   <= {token_word[3], token_word[1]};

      smp_valid <= token_word[3] || token_odd[1];
      smp_first <= token_word[3] && token_word[2];
      smp_last  <= token_odd[1] && token_odd[0];
    end
  end

  always_ff @(posedge clk) begin
    odd_sample <= token_word[0] ? 32'd0 : overlap_word[63:32];

    if (token_word[3]) begin
      smp_data <= token_word[0] ? 32'd0 : overlap_word[31:0];
    end else begin
      smp_data <= odd_sample;
    end
  end

  // busy
  always_ff @(posedge clk) begin
    if (rst) begin
      input_busy <= 1'b0;
    end else begin
      input_busy <= intake_on || read_on || write_enable || smp_valid
                    || token_issue[3] || token_read[3] || token_word[3] || token_odd[1];
    end
  end

endmodule
