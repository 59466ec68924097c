module penpont_mkr #(
  parameter int FFT_POINTS = 256
) (
  input  logic         clk_rf,
  input  logic         rst_rf_n,
  input  logic         rf_iq_valid,
  input  logic [31:0]  rf_iq_data,
  output logic         rf_trig,
  output logic [4:0]   rf_trig_marker,

  input  logic         clk_acq,
  input  logic         rst_acq_n,
  input  logic         acq_evt_valid,
  output logic         acq_evt_ready,
  input  logic [47:0]  acq_evt_time,

  input  logic         clk_dig,
  input  logic         rst_dig_n,
  input  logic         dig_evt_valid,
  output logic         dig_evt_ready,
  input  logic [47:0]  dig_evt_time,

  input  logic         clk_mem,
  input  logic         rst_mem_n,
  output logic         rec_tvalid,
  input  logic         rec_tready,
  output logic [63:0]  rec_tdata,
  output logic         rec_tlast,

  input  logic         pclk,
  input  logic         rst_apb_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // resets
  logic rst_rf;
  logic rst_rf_apb;
  logic rst_rf_mem;
  logic rst_rf_acq;
  logic rst_rf_dig;
  logic rst_acq;
  logic rst_acq_rf;
  logic rst_dig;
  logic rst_dig_rf;
  logic rst_mem;
  logic rst_mem_rf;
  logic rst_mem_apb;
  logic rst_apb;
  logic rst_apb_rf;
  logic rst_apb_mem;

  // clocks and channel
  logic clk_rf_a;
  logic clk_rf_f;
  logic clk_rf_t;
  logic rf_on;
  logic chan_on;
  logic [47:0] start_ts;

  // busy flags and wake requests
  logic input_busy;
  logic window_busy;
  logic fft_busy;
  logic trace_busy;
  logic align_busy;
  logic record_busy;
  logic bridge_a;
  logic bridge_f;
  logic bridge_t;
  logic [4:0] mem_hold_count;
  logic mem_reset_hold;

  // sample stream
  logic        smp_valid;
  logic        smp_first;
  logic        smp_last;
  logic [31:0] smp_data;
  logic [15:0] smp_tag;

  // windowed stream
  logic        w_valid;
  logic        w_first;
  logic        w_last;
  logic [31:0] w_re;
  logic [31:0] w_im;
  logic [15:0] w_tag;

  // bin stream
  logic        f_valid;
  logic        f_first;
  logic        f_last;
  logic [23:0] f_re;
  logic [23:0] f_im;
  logic [15:0] f_tag;

  // trace results
  logic         trig_valid;
  logic [4:0]   trig_flags;
  logic         res_valid;
  logic [15:0]  res_tag;
  logic [4:0]   res_flags;
  logic [174:0] res_triples;
  logic         res_cfg_new;

  // frame events
  logic [47:0] sample_count;
  logic [47:0] stream_start;
  logic        frame_open;
  logic [15:0] open_tag;
  logic        frame_done;
  logic [15:0] done_tag;
  logic        intake_stop;
  logic [15:0] next_tag;
  logic        break_flag;

  // event fields
  logic        ev_valid;
  logic [15:0] ev_tag;
  logic [47:0] ev_start;
  logic [23:0] ev_fields;
  logic [1:0]  ev_late;

  // event fifos
  logic [383:0] acq_fifo_data;
  logic [3:0]   acq_fifo_wptr_gray;
  logic [3:0]   acq_fifo_rptr_gray;
  logic [383:0] dig_fifo_data;
  logic [3:0]   dig_fifo_wptr_gray;
  logic [3:0]   dig_fifo_rptr_gray;

  // configuration snapshot
  logic        cfg_pending;
  logic [15:0] cfg_tag;
  logic        cfg_now;
  logic [1:0]  cfg_window;
  logic [4:0]  cfg_trig_en;
  logic [35:0] cfg_marker;
  logic [69:0] cfg_thresh;
  logic        win_loaded;
  logic        trace_loaded;
  logic [1:0]  win_active;
  logic        win_in_use;

  // table ports
  logic        win_tbl_req;
  logic        win_tbl_ack;
  logic [31:0] win_tbl_rdata;
  logic        fft_tbl_req;
  logic        fft_tbl_ack;
  logic [31:0] fft_tbl_rdata;
  logic        tbl_write;
  logic [7:0]  tbl_addr;
  logic        tbl_select;
  logic [31:0] tbl_wdata;

  // counters
  logic [15:0] cnt_acq_off_gray;
  logic [15:0] cnt_dig_off_gray;
  logic [15:0] cnt_acq_ahead;
  logic [15:0] cnt_acq_missed;
  logic [15:0] cnt_acq_late;
  logic [15:0] cnt_dig_ahead;
  logic [15:0] cnt_dig_missed;
  logic [15:0] cnt_dig_late;
  logic [15:0] cnt_rec_lost;
  logic [15:0] cnt_frames;
  logic [15:0] cnt_breaks;
  logic [15:0] cnt_rec_overwrite;
  logic [15:0] cnt_rec_written;

  // clk_rf reset synchronizers
  mkr_reset_sync u_rst_rf (
    .clk         (clk_rf),
    .async_rst_n (rst_rf_n),
    .rst         (rst_rf)
  );

  mkr_reset_sync u_rst_rf_apb (
    .clk         (clk_rf),
    .async_rst_n (rst_rf_n && rst_apb_n),
    .rst         (rst_rf_apb)
  );

  mkr_reset_sync u_rst_rf_mem (
    .clk         (clk_rf),
    .async_rst_n (rst_rf_n && rst_mem_n),
    .rst         (rst_rf_mem)
  );

  mkr_reset_sync u_rst_rf_acq (
    .clk         (clk_rf),
    .async_rst_n (rst_rf_n && rst_acq_n),
    .rst         (rst_rf_acq)
  );

  mkr_reset_sync u_rst_rf_dig (
    .clk         (clk_rf),
    .async_rst_n (rst_rf_n && rst_dig_n),
    .rst         (rst_rf_dig)
  );

  // clk_acq and clk_dig reset synchronizers
  mkr_reset_sync u_rst_acq (
    .clk         (clk_acq),
    .async_rst_n (rst_acq_n),
    .rst         (rst_acq)
  );

  mkr_reset_sync u_rst_acq_rf (
    .clk         (clk_acq),
    .async_rst_n (rst_acq_n && rst_rf_n),
    .rst         (rst_acq_rf)
  );

  mkr_reset_sync u_rst_dig (
    .clk         (clk_dig),
    .async_rst_n (rst_dig_n),
    .rst         (rst_dig)
  );

  mkr_reset_sync u_rst_dig_rf (
    .clk         (clk_dig),
    .async_rst_n (rst_dig_n && rst_rf_n),
    .rst         (rst_dig_rf)
  );

  // clk_mem reset synchronizers
  mkr_reset_sync u_rst_mem (
    .clk         (clk_mem),
    .async_rst_n (rst_mem_n),
    .rst         (rst_mem)
  );

  mkr_reset_sync u_rst_mem_rf (
    .clk         (clk_mem),
    .async_rst_n (rst_mem_n && rst_rf_n),
    .rst         (rst_mem_rf)
  );

  mkr_reset_sync u_rst_mem_apb (
    .clk         (clk_mem),
    .async_rst_n (rst_mem_n && rst_apb_n),
    .rst         (rst_mem_apb)
  );

  // pclk reset synchronizers
  mkr_reset_sync u_rst_apb (
    .clk         (pclk),
    .async_rst_n (rst_apb_n),
    .rst         (rst_apb)
  );

  mkr_reset_sync u_rst_apb_rf (
    .clk         (pclk),
    .async_rst_n (rst_apb_n && rst_rf_n),
    .rst         (rst_apb_rf)
  );

  mkr_reset_sync u_rst_apb_mem (
    .clk         (pclk),
    .async_rst_n (rst_apb_n && rst_mem_n),
    .rst         (rst_apb_mem)
  );

  // clk_mem reset hold
  always_ff @(posedge clk_mem) begin
    if (rst_mem || rst_mem_rf || rst_mem_apb) begin
      mem_hold_count <= 5'd16;
    end else if (mem_hold_count != 5'd0) begin
      mem_hold_count <= mem_hold_count - 5'd1;
    end
  end

  assign mem_reset_hold = rst_mem || rst_mem_rf || rst_mem_apb || mem_hold_count != 5'd0;

  // clk_rf clocking
  mkr_rf_clocking u_clocking (
    .clk_rf      (clk_rf),
    .test_mode   (test_mode),
    .rst_rf      (rst_rf),
    .rst_rf_apb  (rst_rf_apb),
    .rst_rf_mem  (rst_rf_mem),
    .rst_rf_acq  (rst_rf_acq),
    .rst_rf_dig  (rst_rf_dig),
    .rf_on       (rf_on),
    .input_busy  (input_busy),
    .window_busy (window_busy),
    .fft_busy    (fft_busy),
    .trace_busy  (trace_busy),
    .align_busy  (align_busy),
    .record_busy (record_busy),
    .bridge_a    (bridge_a),
    .bridge_f    (bridge_f),
    .bridge_t    (bridge_t),
    .chan_on     (chan_on),
    .clk_rf_a    (clk_rf_a),
    .clk_rf_f    (clk_rf_f),
    .clk_rf_t    (clk_rf_t)
  );

  // region A
  mkr_input #(
    .FFT_POINTS (FFT_POINTS)
  ) u_input (
    .clk          (clk_rf_a),
    .rst          (rst_rf),
    .chan_on      (chan_on),
    .start_ts     (start_ts),
    .rf_iq_valid  (rf_iq_valid),
    .rf_iq_data   (rf_iq_data),
    .smp_valid    (smp_valid),
    .smp_first    (smp_first),
    .smp_last     (smp_last),
    .smp_data     (smp_data),
    .smp_tag      (smp_tag),
    .sample_count (sample_count),
    .stream_start (stream_start),
    .intake_on    (),
    .frame_open   (frame_open),
    .open_tag     (open_tag),
    .frame_done   (frame_done),
    .done_tag     (done_tag),
    .intake_stop  (intake_stop),
    .next_tag     (next_tag),
    .break_flag   (break_flag),
    .cnt_breaks   (cnt_breaks),
    .input_busy   (input_busy)
  );

  mkr_window #(
    .FFT_POINTS (FFT_POINTS)
  ) u_window (
    .clk         (clk_rf_a),
    .rst         (rst_rf),
    .smp_valid   (smp_valid),
    .smp_first   (smp_first),
    .smp_last    (smp_last),
    .smp_data    (smp_data),
    .smp_tag     (smp_tag),
    .w_valid     (w_valid),
    .w_first     (w_first),
    .w_last      (w_last),
    .w_re        (w_re),
    .w_im        (w_im),
    .w_tag       (w_tag),
    .cfg_pending (cfg_pending),
    .cfg_tag     (cfg_tag),
    .cfg_now     (cfg_now),
    .cfg_window  (cfg_window),
    .win_loaded  (win_loaded),
    .win_active  (win_active),
    .win_in_use  (win_in_use),
    .tbl_req     (win_tbl_req),
    .tbl_write   (tbl_write),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata),
    .tbl_ack     (win_tbl_ack),
    .tbl_rdata   (win_tbl_rdata),
    .window_busy (window_busy)
  );

  // region F
  mkr_fft #(
    .FFT_POINTS (FFT_POINTS)
  ) u_fft (
    .clk        (clk_rf_f),
    .rst        (rst_rf),
    .w_valid    (w_valid),
    .w_first    (w_first),
    .w_last     (w_last),
    .w_re       (w_re),
    .w_im       (w_im),
    .w_tag      (w_tag),
    .f_valid    (f_valid),
    .f_first    (f_first),
    .f_last     (f_last),
    .f_re       (f_re),
    .f_im       (f_im),
    .f_tag      (f_tag),
    .tbl_req    (fft_tbl_req),
    .tbl_write  (tbl_write),
    .tbl_addr   (tbl_addr),
    .tbl_select (tbl_select),
    .tbl_wdata  (tbl_wdata),
    .tbl_ack    (fft_tbl_ack),
    .tbl_rdata  (fft_tbl_rdata),
    .fft_busy   (fft_busy)
  );

  // region T
  mkr_trace #(
    .FFT_POINTS (FFT_POINTS)
  ) u_trace (
    .clk          (clk_rf_t),
    .rst          (rst_rf),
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

  mkr_align #(
    .FFT_POINTS (FFT_POINTS)
  ) u_align (
    .clk                (clk_rf_t),
    .rst                (rst_rf),
    .rst_acq_cross      (rst_rf_acq),
    .rst_dig_cross      (rst_rf_dig),
    .chan_on            (chan_on),
    .sample_count       (sample_count),
    .stream_start       (stream_start),
    .frame_open         (frame_open),
    .open_tag           (open_tag),
    .frame_done         (frame_done),
    .done_tag           (done_tag),
    .intake_stop        (intake_stop),
    .trig_valid         (trig_valid),
    .trig_flags         (trig_flags),
    .trig_tag           (res_tag),
    .rf_trig            (rf_trig),
    .rf_trig_marker     (rf_trig_marker),
    .acq_fifo_data      (acq_fifo_data),
    .acq_fifo_wptr_gray (acq_fifo_wptr_gray),
    .acq_fifo_rptr_gray (acq_fifo_rptr_gray),
    .dig_fifo_data      (dig_fifo_data),
    .dig_fifo_wptr_gray (dig_fifo_wptr_gray),
    .dig_fifo_rptr_gray (dig_fifo_rptr_gray),
    .ev_valid           (ev_valid),
    .ev_tag             (ev_tag),
    .ev_start           (ev_start),
    .ev_fields          (ev_fields),
    .ev_late            (ev_late),
    .cnt_acq_ahead      (cnt_acq_ahead),
    .cnt_acq_missed     (cnt_acq_missed),
    .cnt_acq_late       (cnt_acq_late),
    .cnt_dig_ahead      (cnt_dig_ahead),
    .cnt_dig_missed     (cnt_dig_missed),
    .cnt_dig_late       (cnt_dig_late),
    .align_busy         (align_busy)
  );

  mkr_record u_record (
    .clk_rf_t          (clk_rf_t),
    .clk_mem           (clk_mem),
    .rst_rf            (rst_rf),
    .rst_mem           (rst_mem),
    .rst_cross_rf      (rst_rf_mem),
    .rst_cross_mem     (rst_mem_rf),
    .test_mode         (test_mode),
    .res_valid         (res_valid),
    .res_tag           (res_tag),
    .res_flags         (res_flags),
    .res_triples       (res_triples),
    .res_cfg_new       (res_cfg_new),
    .ev_valid          (ev_valid),
    .ev_tag            (ev_tag),
    .ev_start          (ev_start),
    .ev_fields         (ev_fields),
    .ev_late           (ev_late),
    // the clk_mem side of the bridge runs on the ungated clock
    .bridge_mem        (1'b0),
    .mem_reset_hold    (mem_reset_hold),
    .rec_tvalid        (rec_tvalid),
    .rec_tready        (rec_tready),
    .rec_tdata         (rec_tdata),
    .rec_tlast         (rec_tlast),
    .cnt_rec_lost      (cnt_rec_lost),
    .cnt_frames        (cnt_frames),
    .cnt_rec_overwrite (cnt_rec_overwrite),
    .cnt_rec_written   (cnt_rec_written),
    .record_busy       (record_busy)
  );

  // event links
  mkr_event_link u_link_acq (
    .clk            (clk_acq),
    .rst            (rst_acq),
    .rst_cross      (rst_acq_rf),
    .rf_on          (rf_on),
    .evt_valid      (acq_evt_valid),
    .evt_ready      (acq_evt_ready),
    .evt_time       (acq_evt_time),
    .fifo_data      (acq_fifo_data),
    .fifo_wptr_gray (acq_fifo_wptr_gray),
    .fifo_rptr_gray (acq_fifo_rptr_gray),
    .cnt_off_gray   (cnt_acq_off_gray)
  );

  mkr_event_link u_link_dig (
    .clk            (clk_dig),
    .rst            (rst_dig),
    .rst_cross      (rst_dig_rf),
    .rf_on          (rf_on),
    .evt_valid      (dig_evt_valid),
    .evt_ready      (dig_evt_ready),
    .evt_time       (dig_evt_time),
    .fifo_data      (dig_fifo_data),
    .fifo_wptr_gray (dig_fifo_wptr_gray),
    .fifo_rptr_gray (dig_fifo_rptr_gray),
    .cnt_off_gray   (cnt_dig_off_gray)
  );

  // registers and bridge
  mkr_regs #(
    .FFT_POINTS (FFT_POINTS)
  ) u_regs (
    .pclk              (pclk),
    .clk_rf            (clk_rf),
    .clk_rf_t          (clk_rf_t),
    .clk_mem           (clk_mem),
    .rst_apb           (rst_apb),
    .rst_apb_rf        (rst_apb_rf),
    .rst_apb_mem       (rst_apb_mem),
    .rst_rf            (rst_rf),
    .rst_rf_apb        (rst_rf_apb),
    .rst_mem_apb       (rst_mem_apb),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .rf_on             (rf_on),
    .start_ts          (start_ts),
    .bridge_a          (bridge_a),
    .bridge_f          (bridge_f),
    .bridge_t          (bridge_t),
    .next_tag          (next_tag),
    .break_flag        (break_flag),
    .input_busy        (input_busy),
    .window_busy       (window_busy),
    .fft_busy          (fft_busy),
    .trace_busy        (trace_busy),
    .win_active        (win_active),
    .win_in_use        (win_in_use),
    .cfg_pending       (cfg_pending),
    .cfg_tag           (cfg_tag),
    .cfg_now           (cfg_now),
    .cfg_window        (cfg_window),
    .cfg_trig_en       (cfg_trig_en),
    .cfg_marker        (cfg_marker),
    .cfg_thresh        (cfg_thresh),
    .win_loaded        (win_loaded),
    .trace_loaded      (trace_loaded),
    .win_tbl_req       (win_tbl_req),
    .win_tbl_ack       (win_tbl_ack),
    .win_tbl_rdata     (win_tbl_rdata),
    .fft_tbl_req       (fft_tbl_req),
    .fft_tbl_ack       (fft_tbl_ack),
    .fft_tbl_rdata     (fft_tbl_rdata),
    .tbl_write         (tbl_write),
    .tbl_addr          (tbl_addr),
    .tbl_select        (tbl_select),
    .tbl_wdata         (tbl_wdata),
    .cnt_acq_off_gray  (cnt_acq_off_gray),
    .cnt_dig_off_gray  (cnt_dig_off_gray),
    .cnt_acq_ahead     (cnt_acq_ahead),
    .cnt_acq_missed    (cnt_acq_missed),
    .cnt_acq_late      (cnt_acq_late),
    .cnt_dig_ahead     (cnt_dig_ahead),
    .cnt_dig_missed    (cnt_dig_missed),
    .cnt_dig_late      (cnt_dig_late),
    .cnt_rec_lost      (cnt_rec_lost),
    .cnt_frames        (cnt_frames),
    .cnt_breaks        (cnt_breaks),
    .cnt_rec_overwrite (cnt_rec_overwrite),
    .cnt_rec_written   (cnt_rec_written)
  );

  // scan chains are stitched after placement
  assign scan_out = 8'd0;

endmodule
