module mkr_trace #(
  parameter int FFT_POINTS = 256,
  localparam int LN = $clog2(FFT_POINTS)
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          f_valid,
  input  logic          f_first,
  input  logic          f_last,
  input  logic [23:0]   f_re,
  input  logic [23:0]   f_im,
  input  logic [15:0]   f_tag,
  input  logic          cfg_pending,
  input  logic [15:0]   cfg_tag,
  input  logic          cfg_now,
  input  logic [4:0]    cfg_trig_en,
  input  logic [35:0]   cfg_marker,
  input  logic [69:0]   cfg_thresh,
  output logic          trace_loaded,
  output logic          trig_valid,
  output logic [4:0]    trig_flags,
  output logic          res_valid,
  output logic [15:0]   res_tag,
  output logic [4:0]    res_flags,
  output logic [174:0]  res_triples,
  output logic          res_cfg_new,
  output logic          trace_busy
);

  localparam int DEPTH = 8;

  logic [DEPTH:1] valid_d;
  logic [DEPTH:1] first_d;
  logic [DEPTH:1] last_d;
  logic [47:0]    bin_d [1:DEPTH];
  logic [13:0]    level;
  logic [23:0]    bin_re;
  logic [23:0]    bin_im;
  logic [15:0]    tag_in;
  logic [15:0]    tag_done;
  logic [15:0]    tag_distance;
  logic           load_frame;
  logic           load_at_frame;
  logic           load_now;
  logic           load;
  logic           new_pending;
  logic           frame_new;
  logic           idle;
  logic [LN-1:0]  position;
  logic [LN-1:0]  bin;
  logic [4:0]     shadow_trig_en;
  logic [35:0]    shadow_marker;
  logic [69:0]    shadow_thresh;
  logic [LN-1:0]  marker_bin [4];
  logic [3:0]     marker_hit;
  logic           peak_take;
  logic [13:0]    peak_level;
  logic [LN-1:0]  peak_bin;
  logic [23:0]    peak_re;
  logic [23:0]    peak_im;
  logic [13:0]    marker_level [4];
  logic [95:0]    marker_re;
  logic [95:0]    marker_im;
  logic           decide;
  logic [13:0]    point_level [5];
  logic [8:0]     point_frequency [5];
  logic [4:0]     flags;
  logic [4:0]     phase_write;
  logic [11:0]    phase;
  logic           cordic_busy;

  // bins travel beside the level pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_d <= '0;
      first_d <= '0;
      last_d <= '0;
    end else begin
      valid_d <= {valid_d[DEPTH-1:1], f_valid};
      first_d <= {first_d[DEPTH-1:1], f_valid && f_first};
      last_d <= {last_d[DEPTH-1:1], f_valid && f_last};
    end
  end

  always_ff @(posedge clk) begin
    bin_d[1] <= {f_re, f_im};
    for (int k = 2; k <= DEPTH; k++) begin
      bin_d[k] <= bin_d[k - 1];
    end
  end

  assign bin_re = bin_d[DEPTH][47:24];
  assign bin_im = bin_d[DEPTH][23:0];

  mkr_trace_level u_level (
    .clk   (clk),
    .re    (f_re),
    .im    (f_im),
    .level (level)
  );

  // frame tags
  always_ff @(posedge clk) begin
    if (f_valid && f_first) begin
      tag_in <= f_tag;
    end
    if (f_valid && f_last) begin
      tag_done <= tag_in;
    end
  end

  // snapshot, decided one stage ahead of the compare
  // cfg_now comes from registered busy flags and can lag a first bin, so a load at once also
  // needs this unit idle
  assign tag_distance = tag_in - cfg_tag;
  assign idle = !f_valid && valid_d == '0 && !decide;
  assign load_now = cfg_pending && !trace_loaded && cfg_now && idle;
  assign load_at_frame = load_frame && cfg_pending;
  assign load = load_at_frame || load_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_frame <= 1'b0;
    end else begin
      load_frame <= valid_d[DEPTH-1] && first_d[DEPTH-1] && cfg_pending && !trace_loaded && !tag_distance[15];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_trig_en <= '0;
      shadow_marker <= '0;
      shadow_thresh <= '0;
    end else if (load) begin
      shadow_trig_en <= cfg_trig_en;
      shadow_marker <= cfg_marker;
      shadow_thresh <= cfg_thresh;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      trace_loaded <= 1'b0;
      new_pending <= 1'b0;
      frame_new <= 1'b0;
    end else begin
      if (!cfg_pending) begin
        trace_loaded <= 1'b0;
      end else if (load) begin
        trace_loaded <= 1'b1;
      end
      if (load_now) begin
        new_pending <= 1'b1;
      end else if (first_d[DEPTH]) begin
        new_pending <= 1'b0;
      end
      if (first_d[DEPTH]) begin
        frame_new <= load_at_frame || new_pending;
      end
    end
  end

  // output position and bin at the compare
  always_ff @(posedge clk) begin
    if (rst) begin
      position <= '0;
    end else if (valid_d[DEPTH-1]) begin
      position <= first_d[DEPTH-1] ? '0 : position + 1'b1;
    end
  end

  for (genvar k = 0; k < LN; k++) begin : g_bitrev
    assign bin[k] = position[LN-1-k];
  end

  // running peak, bin 0 first, replaced only by a greater level
  assign peak_take = valid_d[DEPTH] && (first_d[DEPTH] || level > peak_level);

  always_ff @(posedge clk) begin
    if (peak_take) begin
      peak_level <= level;
      peak_bin <= bin;
      peak_re <= bin_re;
      peak_im <= bin_im;
    end
  end

  // markers, with the new snapshot already at the first bin of a loading frame
  for (genvar i = 0; i < 4; i++) begin : g_marker
    assign marker_bin[i] = load_at_frame ? cfg_marker[9*i +: LN] : shadow_marker[9*i +: LN];
    assign marker_hit[i] = valid_d[DEPTH] && bin == marker_bin[i];

    always_ff @(posedge clk) begin
      if (marker_hit[i]) begin
        marker_level[i] <= level;
        marker_re[24*i +: 24] <= bin_re;
        marker_im[24*i +: 24] <= bin_im;
      end
    end
  end

  // frame end
  always_ff @(posedge clk) begin
    if (rst) begin
      decide <= 1'b0;
    end else begin
      decide <= valid_d[DEPTH] && last_d[DEPTH];
    end
  end

  assign point_level[0] = peak_level;
  assign point_frequency[0] = 9'($signed(peak_bin));

  for (genvar i = 0; i < 4; i++) begin : g_point
    assign point_level[i + 1] = marker_level[i];
    assign point_frequency[i + 1] = shadow_marker[9*i +: 9];
  end

  for (genvar p = 0; p < 5; p++) begin : g_flag
    assign flags[p] = shadow_trig_en[p] && point_level[p] >= shadow_thresh[14*p +: 14];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      trig_valid <= 1'b0;
      trig_flags <= '0;
      res_cfg_new <= 1'b0;
    end else begin
      trig_valid <= decide;
      if (decide) begin
        trig_flags <= flags;
        res_cfg_new <= frame_new;
      end
    end
  end

  assign res_flags = trig_flags;

  // phase of the five points
  mkr_trace_cordic u_cordic (
    .clk         (clk),
    .rst         (rst),
    .start       (decide),
    .point_re    ({marker_re, peak_re}),
    .point_im    ({marker_im, peak_im}),
    .phase_write (phase_write),
    .phase       (phase),
    .busy        (cordic_busy)
  );

  // levels and frequencies at the frame end, phases as the cordic stores them
  always_ff @(posedge clk) begin
    if (decide) begin
      res_tag <= tag_done;
    end
    for (int p = 0; p < 5; p++) begin
      if (decide) begin
        res_triples[35*p +: 9] <= point_frequency[p];
        res_triples[35*p + 9 +: 14] <= point_level[p];
      end
      if (phase_write[p]) begin
        res_triples[35*p + 23 +: 12] <= phase;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
      trace_busy <= 1'b0;
    end else begin
      res_valid <= phase_write[4];
      trace_busy <= !idle || cordic_busy || res_valid;
    end
  end

endmodule
