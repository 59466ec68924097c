module mkr_trace_tb;

  parameter int FFT_POINTS = 256;

  logic          clk = 1'b0;
  logic          rst = 1'b1;
  logic          f_valid = 1'b0;
  logic          f_first = 1'b0;
  logic          f_last = 1'b0;
  logic [23:0]   f_re = '0;
  logic [23:0]   f_im = '0;
  logic [15:0]   f_tag = '0;
  logic          cfg_pending = 1'b0;
  logic [15:0]   cfg_tag = '0;
  logic          cfg_now = 1'b0;
  logic [4:0]    cfg_trig_en = '0;
  logic [35:0]   cfg_marker = '0;
  logic [69:0]   cfg_thresh = '0;
  logic          trace_loaded;
  logic          trig_valid;
  logic [4:0]    trig_flags;
  logic          res_valid;
  logic [15:0]   res_tag;
  logic [4:0]    res_flags;
  logic [174:0]  res_triples;
  logic          res_cfg_new;
  logic          trace_busy;

  mkr_trace #(
    .FFT_POINTS (FFT_POINTS)
  ) dut (
    .clk          (clk),
    .rst          (rst),
    .f_valid      (f_valid),
    .f_first      (f_first),
    .f_last       (f_last),
    .f_re         (f_re),
    .f_im         (f_im),
    .f_tag        (f_tag),
    .cfg_pending  (cfg_pending),
    .cfg_tag      (cfg_tag),
    .cfg_now      (cfg_now),
    .cfg_trig_en  (cfg_trig_en),
    .cfg_marker   (cfg_marker),
    .cfg_thresh   (cfg_thresh),
    .trace_loaded (trace_loaded),
    .trig_valid   (trig_valid),
    .trig_flags   (trig_flags),
    .res_valid    (res_valid),
    .res_tag      (res_tag),
    .res_flags    (res_flags),
    .res_triples  (res_triples),
    .res_cfg_new  (res_cfg_new),
    .trace_busy   (trace_busy)
  );

  always #5 clk = !clk;

  int            stimulus;
  int            log;
  string         stimulus_path;
  string         log_path;
  int            cycle;
  int            fields;
  int            unknown_outputs;
  logic          running;
  logic          loaded_seen;
  logic          waiting;
  logic [15:0]   waiting_tag;
  logic [4:0]    waiting_trig_en;
  logic [35:0]   waiting_marker;
  logic [69:0]   waiting_thresh;
  logic [31:0]   line_valid;
  logic [31:0]   line_first;
  logic [31:0]   line_last;
  logic [31:0]   line_re;
  logic [31:0]   line_im;
  logic [31:0]   line_tag;
  logic [31:0]   line_commit;
  logic [31:0]   line_commit_tag;
  logic [31:0]   line_trig_en;
  logic [35:0]   line_marker;
  logic [69:0]   line_thresh;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("log=%s", log_path)) begin
      $display("FAIL bench needs +stimulus= and +log=");
      $finish;
    end
    stimulus = $fopen(stimulus_path, "r");
    log = $fopen(log_path, "w");
    if (stimulus == 0 || log == 0) begin
      $display("FAIL cannot open %s or %s", stimulus_path, log_path);
      $finish;
    end
    cycle = -1;
    unknown_outputs = 0;
    running = 1'b0;
    loaded_seen = 1'b0;
    waiting = 1'b0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    running <= 1'b1;
  end

  // one stimulus line a cycle, outputs logged with the cycle in which they are seen
  always @(posedge clk) begin
    if (running) begin
      if ((^{trace_loaded, trig_valid, trig_flags, res_valid, res_flags, res_cfg_new, trace_busy}) === 1'bx) begin
        unknown_outputs++;
      end
      if (cycle >= 0) begin
        if (trig_valid) begin
          $fwrite(log, "trig %0d %h\n", cycle, trig_flags);
        end
        if (res_valid) begin
          $fwrite(log, "res %0d %h %h %h %h\n", cycle, res_tag, res_flags, res_cfg_new, res_triples);
        end
        if (trace_loaded && !loaded_seen) begin
          $fwrite(log, "load %0d\n", cycle);
        end
        if (dut.valid_d[8]) begin
          $fwrite(log, "level %0d %h\n", cycle, dut.level);
        end
      end
      loaded_seen <= trace_loaded;

      // configuration side, as the registers drive it
      cfg_now <= !trace_busy;
      if (cfg_pending && trace_loaded) begin
        cfg_pending <= 1'b0;
      end

      fields = $fscanf(stimulus, "%h %h %h %h %h %h %h %h %h %h %h\n", line_valid, line_first, line_last,
                       line_re, line_im, line_tag, line_commit, line_commit_tag, line_trig_en, line_marker,
                       line_thresh);
      if (fields != 11) begin
        $fwrite(log, "end %0d\n", cycle);
        $fclose(log);
        if (unknown_outputs != 0) begin
          $display("FAIL control outputs unknown in %0d cycles after reset", unknown_outputs);
        end
        $display("DONE %0d cycles", cycle + 1);
        $finish;
      end

      f_valid <= line_valid[0];
      f_first <= line_first[0];
      f_last <= line_last[0];
      f_re <= line_re[23:0];
      f_im <= line_im[23:0];
      f_tag <= line_tag[15:0];

      if (line_commit[0]) begin
        waiting <= 1'b1;
        waiting_tag <= line_commit_tag[15:0];
        waiting_trig_en <= line_trig_en[4:0];
        waiting_marker <= line_marker;
        waiting_thresh <= line_thresh;
      end else if (waiting && !cfg_pending && !trace_loaded) begin
        waiting <= 1'b0;
        cfg_pending <= 1'b1;
        cfg_tag <= waiting_tag;
        cfg_trig_en <= waiting_trig_en;
        cfg_marker <= waiting_marker;
        cfg_thresh <= waiting_thresh;
        $fwrite(log, "commit %0d\n", cycle + 1);
      end

      cycle <= cycle + 1;
    end
  end

endmodule
