module mkr_fft_tb #(
  parameter int FFT_POINTS = 256
);

  localparam int LN = $clog2(FFT_POINTS);
  localparam int FRAMES = 14;
  localparam int WORDS = FFT_POINTS / 4;
  localparam int LATENCY = FFT_POINTS - 1 + LN + 4 * ((LN - 1) / 2);

  logic        clk = 1'b0;
  logic        rst;
  logic        w_valid;
  logic        w_first;
  logic        w_last;
  logic [31:0] w_re;
  logic [31:0] w_im;
  logic [15:0] w_tag;
  logic        f_valid;
  logic        f_first;
  logic        f_last;
  logic [23:0] f_re;
  logic [23:0] f_im;
  logic [15:0] f_tag;
  logic        tbl_req;
  logic        tbl_write;
  logic [7:0]  tbl_addr;
  logic        tbl_select;
  logic [31:0] tbl_wdata;
  logic        tbl_ack;
  logic [31:0] tbl_rdata;
  logic        fft_busy;

  mkr_fft #(
    .FFT_POINTS (FFT_POINTS)
  ) dut (
    .*
  );

  always #5 clk = ~clk;

  // cases
  logic [27:0] tables [2*WORDS];
  logic [47:0] frames [FRAMES];
  logic [63:0] samples [FRAMES*FFT_POINTS];
  logic [47:0] expected_bins [FRAMES*FFT_POINTS];
  string       cases;

  function automatic logic [15:0] frame_gap(int f);
    return frames[f][47:32];
  endfunction

  function automatic logic [15:0] frame_tag(int f);
    return frames[f][31:16];
  endfunction

  function automatic logic [15:0] frame_abort(int f);
    return frames[f][15:0];
  endfunction

  // results
  int  passed = 0;
  int  failed = 0;
  int  frame_errors [FRAMES];
  int  frame_bins [FRAMES];
  int  busy_errors = 0;
  int  latency_seen = -1;
  bit  frames_on = 1'b0;
  bit  tables_on = 1'b0;
  bit  busy_seen = 1'b0;
  bit  drained = 1'b0;

  task automatic report(bit ok, string name);
    if (ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // stimulus
  task automatic idle_cycle();
    @(posedge clk);
    w_valid <= 1'b0;
    w_first <= 1'b0;
    w_last <= 1'b0;
  endtask

  task automatic sample_cycle(int f, int t);
    @(posedge clk);
    w_valid <= 1'b1;
    w_first <= t == 0;
    w_last <= t == FFT_POINTS - 1;
    w_re <= samples[f*FFT_POINTS+t][63:32];
    w_im <= samples[f*FFT_POINTS+t][31:0];
    w_tag <= (t == 0) ? frame_tag(f) : ~frame_tag(f);
  endtask

  task automatic table_access(bit write, bit select, int address, logic [27:0] data, output logic [27:0] read);
    int wait_cycles;
    @(posedge clk);
    tbl_req <= 1'b1;
    tbl_write <= write;
    tbl_select <= select;
    tbl_addr <= 8'(address);
    tbl_wdata <= {4'hA, data};
    wait_cycles = 0;
    do begin
      @(posedge clk);
      wait_cycles++;
    end while (!tbl_ack && wait_cycles < 16);
    read = tbl_rdata[27:0];
    tbl_req <= 1'b0;
    if (!tbl_ack) begin
      $display("ERROR no tbl_ack for table %0d word %0d", select, address);
      read = ~data;
    end
  endtask

  // frames sent and bins received
  int cycle = 0;
  int started = 0;
  int finished = 0;
  int output_frame = 0;
  int position = 0;
  bit output_on = 1'b0;
  int last_input [FRAMES];

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (tables_on && fft_busy) begin
      busy_seen = 1'b1;
    end

    if (frames_on) begin
      if (fft_busy !== (started > finished)) begin
        busy_errors++;
        if (busy_errors < 5) begin
          $display("ERROR cycle %0d: fft_busy %b with %0d frames in flight", cycle, fft_busy, started - finished);
        end
      end
    end

    if (w_valid && w_first) begin
      started++;
    end
    if (w_valid && w_last) begin
      last_input[started-1] = cycle;
    end

    if (f_valid) begin
      if (!output_on) begin
        output_on = 1'b1;
        position = 0;
        if (output_frame >= started) begin
          $display("ERROR cycle %0d: bins without a frame", cycle);
          busy_errors++;
        end else if (f_tag !== frame_tag(output_frame)) begin
          $display("ERROR frame %0d: f_tag %h, expected %h", output_frame, f_tag, frame_tag(output_frame));
          frame_errors[output_frame]++;
        end
      end
      if (output_frame < FRAMES) begin
        if ({f_re, f_im} !== expected_bins[output_frame*FFT_POINTS+position]) begin
          if (frame_errors[output_frame] < 4) begin
            $display("ERROR frame %0d position %0d: bin %h %h, expected %h %h", output_frame, position,
                     f_re, f_im, expected_bins[output_frame*FFT_POINTS+position][47:24], expected_bins[output_frame*FFT_POINTS+position][23:0]);
          end
          frame_errors[output_frame]++;
        end
        if (f_first !== (position == 0) || f_last !== (position == FFT_POINTS - 1)) begin
          $display("ERROR frame %0d position %0d: f_first %b f_last %b", output_frame, position, f_first, f_last);
          frame_errors[output_frame]++;
        end
        frame_bins[output_frame]++;
      end
      if (position == FFT_POINTS - 1) begin
        if (cycle - last_input[output_frame] != LATENCY) begin
          $display("ERROR frame %0d: last bin %0d cycles after the last sample, expected %0d", output_frame,
                   cycle - last_input[output_frame], LATENCY);
          frame_errors[output_frame]++;
        end
        latency_seen = cycle - last_input[output_frame];
        output_on = 1'b0;
        output_frame++;
        finished++;
      end
      position++;
    end else if (output_on) begin
      $display("ERROR frame %0d: f_valid low at position %0d", output_frame, position);
      frame_errors[output_frame]++;
      output_on = 1'b0;
      output_frame++;
      finished++;
    end

    // a reset drops every frame in flight
    if (rst) begin
      output_on = 1'b0;
      output_frame = started;
      finished = started;
    end
  end

  // sequence
  initial begin
    logic [27:0] read;
    int          mismatches;
    bit          reset_clean;

    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/fft";
    end
    $readmemh($sformatf("%s/fft_%0d_tables.hex", cases, FFT_POINTS), tables);
    $readmemh($sformatf("%s/fft_%0d_frames.hex", cases, FFT_POINTS), frames);
    $readmemh($sformatf("%s/fft_%0d_input.hex", cases, FFT_POINTS), samples);
    $readmemh($sformatf("%s/fft_%0d_expected.hex", cases, FFT_POINTS), expected_bins);

    rst = 1'b1;
    w_valid = 1'b0;
    w_first = 1'b0;
    w_last = 1'b0;
    w_re = '0;
    w_im = '0;
    w_tag = '0;
    tbl_req = 1'b0;
    tbl_write = 1'b0;
    tbl_addr = '0;
    tbl_select = 1'b0;
    tbl_wdata = '0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    reset_clean = f_valid === 1'b0 && f_first === 1'b0 && f_last === 1'b0 && tbl_ack === 1'b0 && fft_busy === 1'b0
                  && !$isunknown(f_tag) && !$isunknown(tbl_rdata);
    report(reset_clean, "control outputs low and tag and table data known after reset");

    // twiddle tables through the table port
    tables_on = 1'b1;
    for (int i = 0; i < 2 * WORDS; i++) begin
      table_access(1'b1, i >= WORDS, i % WORDS, tables[i], read);
    end
    tables_on = 1'b0;
    report(busy_seen, "fft_busy during a table access");
    for (int select = 0; select < 2; select++) begin
      mismatches = 0;
      for (int i = 0; i < WORDS; i++) begin
        table_access(1'b0, select[0], i, tables[select*WORDS+i], read);
        if (read !== tables[select*WORDS+i]) begin
          if (mismatches < 4) begin
            $display("ERROR table %0d word %0d: read %h, expected %h", select, i, read, tables[select*WORDS+i]);
          end
          mismatches++;
        end
      end
      report(mismatches == 0, $sformatf("twiddle table %0d written and read back", select));
    end
    repeat (4) @(posedge clk);

    // frames
    frames_on = 1'b1;
    for (int f = 0; f < FRAMES; f++) begin
      repeat (frame_gap(f)) idle_cycle();
      for (int t = 0; t < FFT_POINTS; t++) begin
        sample_cycle(f, t);
      end
      if (frame_abort(f) != 0) begin
        repeat (frame_abort(f)) idle_cycle();
        rst <= 1'b1;
        idle_cycle();
        idle_cycle();
        rst <= 1'b0;
      end
    end
    idle_cycle();
    repeat (LATENCY + 8) @(posedge clk);
    drained = !fft_busy && !f_valid;
    frames_on = 1'b0;

    for (int f = 0; f < FRAMES; f++) begin
      if (frame_abort(f) != 0) begin
        report(frame_errors[f] == 0 && frame_bins[f] < FFT_POINTS,
               $sformatf("frame %0d cut by a reset after %0d of its bins", f, frame_bins[f]));
      end else begin
        report(frame_errors[f] == 0 && frame_bins[f] == FFT_POINTS, $sformatf("frame %0d, gap %0d before it", f, frame_gap(f)));
      end
    end
    report(busy_errors == 0, "fft_busy from the first sample to the last bin of every frame");
    report(drained, "idle after the last frame drained");

    $display("FIGURE fft_latency_cycles %0d", latency_seen);
    $display("RESULT N=%0d passed=%0d failed=%0d", FFT_POINTS, passed, failed);
    $finish;
  end

  initial begin
    #(10 * (FRAMES * (3 * FFT_POINTS + 100) + 8 * WORDS * 10));
    $display("ERROR timeout");
    $display("RESULT N=%0d passed=%0d failed=%0d", FFT_POINTS, passed, failed + 1);
    $finish;
  end

endmodule
