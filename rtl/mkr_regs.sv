module mkr_regs #(
  parameter int FFT_POINTS = 256
) (
  input  logic         pclk,
  input  logic         clk_rf,
  input  logic         clk_rf_t,
  input  logic         clk_mem,
  input  logic         rst_apb,
  input  logic         rst_apb_rf,
  input  logic         rst_apb_mem,
  input  logic         rst_rf,
  input  logic         rst_rf_apb,
  input  logic         rst_mem_apb,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  output logic         rf_on,
  output logic [47:0]  start_ts,

  output logic         bridge_a,
  output logic         bridge_f,
  output logic         bridge_t,

  input  logic [15:0]  next_tag,
  input  logic         break_flag,
  input  logic         input_busy,
  input  logic         window_busy,
  input  logic         fft_busy,
  input  logic         trace_busy,
  input  logic [1:0]   win_active,
  input  logic         win_in_use,

  output logic         cfg_pending,
  output logic [15:0]  cfg_tag,
  output logic         cfg_now,
  output logic [1:0]   cfg_window,
  output logic [4:0]   cfg_trig_en,
  output logic [35:0]  cfg_marker,
  output logic [69:0]  cfg_thresh,
  input  logic         win_loaded,
  input  logic         trace_loaded,

  output logic         win_tbl_req,
  input  logic         win_tbl_ack,
  input  logic [31:0]  win_tbl_rdata,
  output logic         fft_tbl_req,
  input  logic         fft_tbl_ack,
  input  logic [31:0]  fft_tbl_rdata,
  output logic         tbl_write,
  output logic [7:0]   tbl_addr,
  output logic         tbl_select,
  output logic [31:0]  tbl_wdata,

  input  logic [15:0]  cnt_acq_off_gray,
  input  logic [15:0]  cnt_dig_off_gray,
  input  logic [15:0]  cnt_acq_ahead,
  input  logic [15:0]  cnt_acq_missed,
  input  logic [15:0]  cnt_acq_late,
  input  logic [15:0]  cnt_dig_ahead,
  input  logic [15:0]  cnt_dig_missed,
  input  logic [15:0]  cnt_dig_late,
  input  logic [15:0]  cnt_rec_lost,
  input  logic [15:0]  cnt_frames,
  input  logic [15:0]  cnt_breaks,
  input  logic [15:0]  cnt_rec_overwrite,
  input  logic [15:0]  cnt_rec_written
);

  localparam int         LN            = $clog2(FFT_POINTS);
  localparam int         TWIDDLE_WORDS = FFT_POINTS / 4;
  localparam logic [1:0] WINDOW_MASK   = 2'(512 / FFT_POINTS - 1);
  localparam logic [31:0] ID_VALUE     = 32'h504E_4D4B;

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT_RF,
    APB_WAIT_MEM,
    APB_DONE
  } apb_state_t;

  function automatic logic [1:0] window_of(input logic [7:0] word_addr);
    return 2'({1'b0, word_addr} >> (LN - 1)) & WINDOW_MASK;
  endfunction

  function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
    logic [15:0] binary;
    binary[15] = gray[15];
    for (int i = 14; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  apb_state_t  apb_state;
  logic [9:0]  word;
  logic        window_access;
  logic        twiddle_access;
  logic        register_mapped;
  logic        register_writable;
  logic        register_rf;
  logic        register_mem;
  logic        refused;
  logic        access_rf;
  logic        access_mem;
  logic        launch_rf;
  logic        launch_mem;
  logic        write_local;
  logic [31:0] local_rdata;

  logic [1:0]  stage_window;
  logic [4:0]  stage_trig_en;
  logic [35:0] stage_marker;
  logic [69:0] stage_thresh;

  logic        rf_request;
  logic        mem_request;
  logic        bridge_window;
  logic        bridge_twiddle;
  logic        bridge_commit;
  logic        bridge_write;
  logic [8:0]  bridge_addr;
  logic [31:0] bridge_wdata;
  logic        rf_ack_seen;
  logic        mem_ack_seen;
  logic        pending_seen;
  logic        break_seen;
  logic [1:0]  committed_window;
  logic [31:0] off_gray_seen;

  logic        rf_request_seen;
  logic        rf_ack;
  logic        rf_pending;
  logic        serving;
  logic [31:0] rf_answer;
  logic [1:0]  applied_window;
  logic [1:0]  target_window;
  logic        window_held;
  logic        rf_free;
  logic        start_read;
  logic        start_commit;
  logic        start_window;
  logic        start_twiddle;
  logic        table_done;
  logic [15:0] counter_value;

  logic        mem_request_seen;
  logic        mem_ack;
  logic        mem_pending;
  logic [15:0] mem_answer;

  // pclk copies of clk_rf state
  // cfg_pending and cfg_window change with the bridge answer of a commit and settle here
  // at most one pclk cycle after it, which is before the next transfer can be decoded
  mkr_sync #(
    .WIDTH (4)
  ) u_status_sync (
    .clk      (pclk),
    .async_in ({cfg_window, break_flag, cfg_pending}),
    .sync_out ({committed_window, break_seen, pending_seen})
  );

  mkr_sync #(
    .WIDTH (32)
  ) u_off_sync (
    .clk      (pclk),
    .async_in ({cnt_dig_off_gray, cnt_acq_off_gray}),
    .sync_out (off_gray_seen)
  );

  mkr_sync u_rf_ack_sync (
    .clk      (pclk),
    .async_in (rf_ack),
    .sync_out (rf_ack_seen)
  );

  mkr_sync u_mem_ack_sync (
    .clk      (pclk),
    .async_in (mem_ack),
    .sync_out (mem_ack_seen)
  );

  // address decode
  assign word           = apb_paddr[11:2];
  assign window_access  = apb_paddr[11:10] == 2'b01;
  assign twiddle_access = apb_paddr[11] && (apb_paddr[9:2] < 8'(TWIDDLE_WORDS));

  always_comb begin
    register_mapped   = 1'b1;
    register_writable = 1'b0;
    register_rf       = 1'b0;
    register_mem      = 1'b0;
    case (word)
      10'd0, 10'd2, 10'd64, 10'd65: begin
      end
      10'd1, 10'd4, 10'd5, 10'd8, 10'd9,
      10'd12, 10'd13, 10'd14, 10'd15,
      10'd16, 10'd17, 10'd18, 10'd19, 10'd20: begin
        register_writable = 1'b1;
      end
      10'd10: begin
        register_writable = 1'b1;
        register_rf       = apb_pwrite;
      end
      10'd68, 10'd69, 10'd70,
      10'd72, 10'd73, 10'd74,
      10'd76, 10'd77, 10'd78: begin
        register_rf = 1'b1;
      end
      10'd80, 10'd81: begin
        register_mem = 1'b1;
      end
      default: begin
        register_mapped = 1'b0;
      end
    endcase
  end

  always_comb begin
    if (window_access || twiddle_access) begin
      refused = rf_on && (twiddle_access || (apb_pwrite && window_of(apb_paddr[9:2]) == (committed_window & WINDOW_MASK)));
    end else begin
      refused = !register_mapped
             || (apb_pwrite && !register_writable)
             || (apb_pwrite && rf_on && (word == 10'd4 || word == 10'd5));
    end
  end

  assign access_rf  = !refused && (window_access || twiddle_access || register_rf);
  assign access_mem = !refused && register_mem;

  always_comb begin
    local_rdata = 32'd0;
    case (word)
      10'd0:  local_rdata = ID_VALUE;
      10'd1:  local_rdata = {31'd0, rf_on};
      10'd2:  local_rdata = {30'd0, break_seen, pending_seen};
      10'd4:  local_rdata = start_ts[31:0];
      10'd5:  local_rdata = {16'd0, start_ts[47:32]};
      10'd8:  local_rdata = {30'd0, stage_window};
      10'd9:  local_rdata = {27'd0, stage_trig_en};
      10'd12: local_rdata = {23'd0, stage_marker[8:0]};
      10'd13: local_rdata = {23'd0, stage_marker[17:9]};
      10'd14: local_rdata = {23'd0, stage_marker[26:18]};
      10'd15: local_rdata = {23'd0, stage_marker[35:27]};
      10'd16: local_rdata = {18'd0, stage_thresh[13:0]};
      10'd17: local_rdata = {18'd0, stage_thresh[27:14]};
      10'd18: local_rdata = {18'd0, stage_thresh[41:28]};
      10'd19: local_rdata = {18'd0, stage_thresh[55:42]};
      10'd20: local_rdata = {18'd0, stage_thresh[69:56]};
      10'd64: local_rdata = {16'd0, gray_to_binary(off_gray_seen[15:0])};
      10'd65: local_rdata = {16'd0, gray_to_binary(off_gray_seen[31:16])};
      default: local_rdata = 32'd0;
    endcase
  end

  // apb transfer
  // a crossing reset sends a transfer waiting on it back to idle; the master still holds
  // its access phase, so the transfer is issued again once the crossing is released
  assign launch_rf   = apb_state == APB_IDLE && apb_psel && access_rf && !rst_apb_rf;
  assign launch_mem  = apb_state == APB_IDLE && apb_psel && access_mem && !rst_apb_mem;
  assign write_local = apb_state == APB_DONE && apb_psel && apb_penable && apb_pwrite && !apb_pslverr;

  always_ff @(posedge pclk) begin
    if (rst_apb) begin
      apb_state   <= APB_IDLE;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
    end else begin
      case (apb_state)
        APB_IDLE: begin
          if (launch_rf) begin
            apb_state <= APB_WAIT_RF;
          end else if (launch_mem) begin
            apb_state <= APB_WAIT_MEM;
          end else if (apb_psel && !access_rf && !access_mem) begin
            apb_state   <= APB_DONE;
            apb_pready  <= 1'b1;
            apb_pslverr <= refused;
            apb_prdata  <= refused ? 32'd0 : local_rdata;
          end
        end
        APB_WAIT_RF: begin
          if (rst_apb_rf) begin
            apb_state <= APB_IDLE;
          end else if (rf_ack_seen == rf_request) begin
            apb_state  <= APB_DONE;
            apb_pready <= 1'b1;
            apb_prdata <= rf_answer;
          end
        end
        APB_WAIT_MEM: begin
          if (rst_apb_mem) begin
            apb_state <= APB_IDLE;
          end else if (mem_ack_seen == mem_request) begin
            apb_state  <= APB_DONE;
            apb_pready <= 1'b1;
            apb_prdata <= {16'd0, mem_answer};
          end
        end
        APB_DONE: begin
          if (apb_psel && apb_penable) begin
            apb_state   <= APB_IDLE;
            apb_pready  <= 1'b0;
            apb_pslverr <= 1'b0;
          end
        end
        default: begin
          apb_state <= APB_IDLE;
        end
      endcase
    end
  end

  // control and staging registers
  always_ff @(posedge pclk) begin
    if (rst_apb) begin
      rf_on         <= 1'b0;
      start_ts      <= 48'd0;
      stage_window  <= 2'd0;
      stage_trig_en <= 5'd0;
      stage_marker  <= 36'd0;
      stage_thresh  <= 70'd0;
    end else if (write_local) begin
      case (word)
        10'd1:  rf_on                <= apb_pwdata[0];
        10'd4:  start_ts[31:0]       <= apb_pwdata;
        10'd5:  start_ts[47:32]      <= apb_pwdata[15:0];
        10'd8:  stage_window         <= apb_pwdata[1:0];
        10'd9:  stage_trig_en        <= apb_pwdata[4:0];
        10'd12: stage_marker[8:0]    <= apb_pwdata[8:0];
        10'd13: stage_marker[17:9]   <= apb_pwdata[8:0];
        10'd14: stage_marker[26:18]  <= apb_pwdata[8:0];
        10'd15: stage_marker[35:27]  <= apb_pwdata[8:0];
        10'd16: stage_thresh[13:0]   <= apb_pwdata[13:0];
        10'd17: stage_thresh[27:14]  <= apb_pwdata[13:0];
        10'd18: stage_thresh[41:28]  <= apb_pwdata[13:0];
        10'd19: stage_thresh[55:42]  <= apb_pwdata[13:0];
        10'd20: stage_thresh[69:56]  <= apb_pwdata[13:0];
        default: begin
        end
      endcase
    end
  end

  // bridge requests
  always_ff @(posedge pclk) begin
    if (rst_apb_rf) begin
      rf_request <= 1'b0;
    end else if (launch_rf) begin
      rf_request <= !rf_request;
    end
  end

  always_ff @(posedge pclk) begin
    if (rst_apb_mem) begin
      mem_request <= 1'b0;
    end else if (launch_mem) begin
      mem_request <= !mem_request;
    end
  end

  // held while the request is up
  always_ff @(posedge pclk) begin
    if (launch_rf || launch_mem) begin
      bridge_window  <= window_access;
      bridge_twiddle <= twiddle_access;
      bridge_commit  <= word == 10'd10;
      bridge_write   <= apb_pwrite;
      bridge_addr    <= apb_paddr[10:2];
      bridge_wdata   <= apb_pwdata;
    end
  end

  // clk_rf request side, on the ungated clock
  mkr_sync u_rf_request_sync (
    .clk      (clk_rf),
    .async_in (rf_request),
    .sync_out (rf_request_seen)
  );

  assign rf_pending = rf_request_seen != rf_ack;

  // a snapshot keeps gates A and T open until both units have loaded it and dropped
  // their loaded flags, because the units cannot see it while their gates are closed
  always_ff @(posedge clk_rf) begin
    if (rst_rf_apb) begin
      bridge_a <= 1'b0;
      bridge_f <= 1'b0;
      bridge_t <= 1'b0;
    end else begin
      bridge_a <= (rf_pending && bridge_window) || win_tbl_req || cfg_pending || win_loaded;
      bridge_f <= (rf_pending && bridge_twiddle) || fft_tbl_req;
      bridge_t <= rf_pending || serving || win_tbl_req || fft_tbl_req || cfg_pending || win_loaded || trace_loaded;
    end
  end

  // table hold rules
  assign target_window = window_of(bridge_addr[7:0]);

  always_comb begin
    if (rf_on) begin
      window_held = (win_in_use && (win_active & WINDOW_MASK) == target_window)
                 || (applied_window & WINDOW_MASK) == target_window;
    end else begin
      window_held = input_busy || window_busy;
    end
  end

  assign rf_free       = !rst_rf_apb && rf_pending && !serving && !win_tbl_req && !fft_tbl_req;
  assign start_window  = rf_free && bridge_window && !(bridge_write && window_held);
  assign start_twiddle = rf_free && bridge_twiddle && !input_busy && !window_busy && !fft_busy;
  assign start_commit  = rf_free && bridge_commit && !cfg_pending && !win_loaded && !trace_loaded;
  assign start_read    = rf_free && !bridge_window && !bridge_twiddle && !bridge_commit;
  assign table_done    = (win_tbl_req && win_tbl_ack) || (fft_tbl_req && fft_tbl_ack);

  always_comb begin
    case (bridge_addr[3:0])
      4'd4:    counter_value = cnt_acq_ahead;
      4'd5:    counter_value = cnt_acq_missed;
      4'd6:    counter_value = cnt_acq_late;
      4'd8:    counter_value = cnt_dig_ahead;
      4'd9:    counter_value = cnt_dig_missed;
      4'd10:   counter_value = cnt_dig_late;
      4'd12:   counter_value = cnt_rec_lost;
      4'd13:   counter_value = cnt_frames;
      4'd14:   counter_value = cnt_breaks;
      default: counter_value = 16'd0;
    endcase
  end

  // clk_rf answer side
  // serving is cleared by the crossing reset while a table access may still be in
  // flight, so that access completes with its unit and its answer is dropped
  always_ff @(posedge clk_rf_t) begin
    if (rst_rf_apb) begin
      rf_ack  <= 1'b0;
      serving <= 1'b0;
    end else begin
      if (start_read || start_commit || (serving && table_done)) begin
        rf_ack <= !rf_ack;
      end
      if (start_window || start_twiddle) begin
        serving <= 1'b1;
      end else if (table_done) begin
        serving <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_rf_t) begin
    if (start_read) begin
      rf_answer <= {16'd0, counter_value};
    end else if (win_tbl_req && win_tbl_ack) begin
      rf_answer <= win_tbl_rdata;
    end else if (fft_tbl_req && fft_tbl_ack) begin
      rf_answer <= {4'd0, fft_tbl_rdata[27:0]};
    end
  end

  // table ports
  always_ff @(posedge clk_rf_t) begin
    if (rst_rf) begin
      win_tbl_req <= 1'b0;
      fft_tbl_req <= 1'b0;
      tbl_write   <= 1'b0;
      tbl_select  <= 1'b0;
      tbl_addr    <= 8'd0;
    end else begin
      if (start_window) begin
        win_tbl_req <= 1'b1;
      end else if (win_tbl_ack) begin
        win_tbl_req <= 1'b0;
      end
      if (start_twiddle) begin
        fft_tbl_req <= 1'b1;
      end else if (fft_tbl_ack) begin
        fft_tbl_req <= 1'b0;
      end
      if (start_window || start_twiddle) begin
        tbl_write  <= bridge_write;
        tbl_select <= bridge_addr[8];
        tbl_addr   <= bridge_addr[7:0];
      end
    end
  end

  always_ff @(posedge clk_rf_t) begin
    if (start_window || start_twiddle) begin
      tbl_wdata <= bridge_wdata;
    end
  end

  // configuration snapshot
  always_ff @(posedge clk_rf_t) begin
    if (rst_rf) begin
      cfg_pending    <= 1'b0;
      cfg_now        <= 1'b0;
      cfg_window     <= 2'd0;
      cfg_trig_en    <= 5'd0;
      applied_window <= 2'd0;
    end else begin
      cfg_now <= !(input_busy || window_busy || fft_busy || trace_busy);
      if (start_commit) begin
        cfg_pending <= 1'b1;
        cfg_window  <= stage_window;
        cfg_trig_en <= stage_trig_en;
      end else if (cfg_pending && win_loaded && trace_loaded) begin
        cfg_pending    <= 1'b0;
        applied_window <= cfg_window;
      end
    end
  end

  always_ff @(posedge clk_rf_t) begin
    if (start_commit) begin
      cfg_tag    <= next_tag;
      cfg_marker <= stage_marker;
      cfg_thresh <= stage_thresh;
    end
  end

  // clk_mem side
  // runs on the ungated clk_mem and reads the record counters while the mem gate may be
  // closed, which is safe because a closed gate freezes them
  mkr_sync u_mem_request_sync (
    .clk      (clk_mem),
    .async_in (mem_request),
    .sync_out (mem_request_seen)
  );

  assign mem_pending = mem_request_seen != mem_ack;

  always_ff @(posedge clk_mem) begin
    if (rst_mem_apb) begin
      mem_ack <= 1'b0;
    end else if (mem_pending) begin
      mem_ack <= !mem_ack;
    end
  end

  always_ff @(posedge clk_mem) begin
    if (mem_pending) begin
      mem_answer <= bridge_addr[0] ? cnt_rec_written : cnt_rec_overwrite;
    end
  end

endmodule
