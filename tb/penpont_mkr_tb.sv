`timescale 1ns/1ps

module penpont_mkr_tb;

  localparam int N = 256;
  localparam int HOP = N / 2;
  localparam int TRIGGER_LIMIT = N + 44;
  localparam int SAMPLE_DEPTH = 65536;
  localparam int RECORD_DEPTH = 1024;
  localparam int EVENT_DEPTH = 1024;
  localparam int SEGMENTS = 6;
  localparam int FRAMES = 512;
  localparam int QUIET_GRACE = 6;
  localparam real RECORD_TIMEOUT_NS = 20000.0;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  localparam real PERIOD_ACQ = 1.6;
  localparam real PERIOD_DIG = 2.0;
  localparam real PERIOD_MEM = 1.25;
  localparam real PERIOD_APB = 10.0;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_START_LO = 12'h010;
  localparam logic [11:0] REG_START_HI = 12'h014;
  localparam logic [11:0] REG_CFG_WINDOW = 12'h020;
  localparam logic [11:0] REG_CFG_TRIG_EN = 12'h024;
  localparam logic [11:0] REG_CFG_COMMIT = 12'h028;
  localparam logic [11:0] REG_CFG_MARKER = 12'h030;
  localparam logic [11:0] REG_CFG_THRESH = 12'h040;
  localparam logic [11:0] REG_CNT_FRAMES = 12'h134;
  localparam logic [11:0] REG_CNT_BREAKS = 12'h138;
  localparam logic [11:0] REG_WINDOW = 12'h400;
  localparam logic [11:0] REG_TWIDDLE0 = 12'h800;
  localparam logic [11:0] REG_TWIDDLE1 = 12'hC00;
  localparam logic [31:0] ID_VALUE = 32'h504E4D4B;
  localparam logic [11:0] UNMAPPED [12] = '{12'h00C, 12'h018, 12'h02C, 12'h054, 12'h0FC, 12'h108,
      12'h148, 12'h3FC, 12'h900, 12'hBFC, 12'hD00, 12'hFFC};

  localparam int COUNTERS = 13;
  localparam string COUNTER_NAME [COUNTERS] = '{"acq_off", "dig_off", "acq_ahead", "acq_missed",
      "acq_late", "dig_ahead", "dig_missed", "dig_late", "rec_lost", "frames", "breaks",
      "rec_overwrite", "rec_written"};
  localparam logic [11:0] COUNTER_ADDRESS [COUNTERS] = '{12'h100, 12'h104, 12'h110, 12'h114,
      12'h118, 12'h120, 12'h124, 12'h128, 12'h130, 12'h134, 12'h138, 12'h140, 12'h144};

  typedef enum int {READY_HIGH, READY_RANDOM, READY_LOW, READY_BEATS} ready_mode_t;

  // ports
  logic clk_rf = 1'b0;
  logic rst_rf_n = 1'b0;
  logic rf_iq_valid = 1'b0;
  logic [31:0] rf_iq_data = '0;
  logic rf_trig;
  logic [4:0] rf_trig_marker;
  logic clk_acq = 1'b0;
  logic rst_acq_n = 1'b0;
  logic acq_evt_valid = 1'b0;
  logic acq_evt_ready;
  logic [47:0] acq_evt_time = '0;
  logic clk_dig = 1'b0;
  logic rst_dig_n = 1'b0;
  logic dig_evt_valid = 1'b0;
  logic dig_evt_ready;
  logic [47:0] dig_evt_time = '0;
  logic clk_mem = 1'b0;
  logic rst_mem_n = 1'b0;
  logic rec_tvalid;
  logic rec_tready = 1'b0;
  logic [63:0] rec_tdata;
  logic rec_tlast;
  logic pclk = 1'b0;
  logic rst_apb_n = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  penpont_mkr dut (.*);

  // run control
  string test = "workload";
  string case_folder;
  int unsigned seed = 1;
  int unsigned random_state = 1;
  int unsigned noise_state = 1;
  int errors = 0;
  int error_limit = 40;
  bit checking = 1'b0;
  real period_rf = 0.941;
  real clock_phase [5];
  bit clocks_on = 1'b0;
  longint rf_edge = 0;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // don't-care data of the links, kept apart so that it moves no other random choice
  function automatic int unsigned noise_word();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return noise_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic real random_fraction();
    return real'(random_word() % 1000) / 1000.0;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (errors == error_limit) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic real high_time(real period);
    return $floor(period * 500.0) / 1000.0;
  endfunction

  // clocks
  initial begin
    wait (clocks_on);
    #(clock_phase[0]);
    forever begin
      clk_rf = 1'b1;
      #(high_time(period_rf));
      clk_rf = 1'b0;
      #(period_rf - high_time(period_rf));
    end
  end

  initial begin
    wait (clocks_on);
    #(clock_phase[1]);
    forever begin
      clk_acq = 1'b1;
      #(high_time(PERIOD_ACQ));
      clk_acq = 1'b0;
      #(PERIOD_ACQ - high_time(PERIOD_ACQ));
    end
  end

  initial begin
    wait (clocks_on);
    #(clock_phase[2]);
    forever begin
      clk_dig = 1'b1;
      #(high_time(PERIOD_DIG));
      clk_dig = 1'b0;
      #(PERIOD_DIG - high_time(PERIOD_DIG));
    end
  end

  initial begin
    wait (clocks_on);
    #(clock_phase[3]);
    forever begin
      clk_mem = 1'b1;
      #(high_time(PERIOD_MEM));
      clk_mem = 1'b0;
      #(PERIOD_MEM - high_time(PERIOD_MEM));
    end
  end

  initial begin
    wait (clocks_on);
    #(clock_phase[4]);
    forever begin
      pclk = 1'b1;
      #(high_time(PERIOD_APB));
      pclk = 1'b0;
      #(PERIOD_APB - high_time(PERIOD_APB));
    end
  end

  always @(posedge clk_rf) rf_edge <= rf_edge + 1;

  // case files
  longint unsigned parameter_value [string];
  logic [31:0] sample_memory [SAMPLE_DEPTH];
  logic [255:0] record_memory [RECORD_DEPTH];
  logic [31:0] window_memory [256];
  logic [27:0] twiddle0_memory [64];
  logic [27:0] twiddle1_memory [64];
  int event_segment [EVENT_DEPTH];
  int event_send [EVENT_DEPTH];
  logic [47:0] event_time [EVENT_DEPTH];

  function automatic longint unsigned param(string key);
    if (!parameter_value.exists(key)) begin
      fail({"case has no parameter ", key});
      return 0;
    end
    return parameter_value[key];
  endfunction

  function automatic int param_int(string key);
    return int'(param(key));
  endfunction

  function automatic string segment_key(int segment, string name);
    return $sformatf("s%0d_%s", segment, name);
  endfunction

  task automatic load_case();
    int fd;
    int total;
    string line;
    string key;
    longint unsigned value;
    int segment;
    int link;
    int send;
    logic [47:0] timestamp;
    fd = $fopen({case_folder, "params.hex"}, "r");
    if (fd == 0) begin
      fail({"cannot open ", case_folder, "params.hex"});
      $finish;
    end
    while ($fgets(line, fd) > 0) begin
      if ($sscanf(line, "%s %h", key, value) == 2) parameter_value[key] = value;
    end
    $fclose(fd);
    total = param_int("samples_total");
    if (total > 0) $readmemh({case_folder, "samples.hex"}, sample_memory, 0, total - 1);
    total = param_int("records_total");
    if (total > 0) $readmemh({case_folder, "records.hex"}, record_memory, 0, total - 1);
    $readmemh({case_folder, "window.hex"}, window_memory);
    $readmemh({case_folder, "twiddle0.hex"}, twiddle0_memory);
    $readmemh({case_folder, "twiddle1.hex"}, twiddle1_memory);
    fd = $fopen({case_folder, "events.hex"}, "r");
    if (fd == 0) begin
      fail({"cannot open ", case_folder, "events.hex"});
      $finish;
    end
    total = 0;
    while ($fgets(line, fd) > 0) begin
      if ($sscanf(line, "%h %h %h %h", segment, link, send, timestamp) == 4) begin
        event_segment[total] = segment;
        event_send[total] = send;
        event_time[total] = timestamp;
        link_list[link][link_length[link]] = total;
        link_length[link]++;
        total++;
      end
    end
    $fclose(fd);
    if (total != param_int("events_total")) fail("events.hex does not hold every event");
  endtask

  // apb master
  bit apb_busy = 1'b0;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit slave_error,
                              output int wait_cycles, output bit abandoned);
    while (apb_busy) @(negedge pclk);
    apb_busy = 1'b1;
    abandoned = 1'b0;
    wait_cycles = 0;
    read_data = '0;
    slave_error = 1'b0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : random_word();
    @(negedge pclk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1 && rst_apb_n) begin
      @(negedge pclk);
      wait_cycles++;
      if (wait_cycles == 20000) begin
        fail($sformatf("APB access to %03h never completed", address));
        break;
      end
    end
    if (!rst_apb_n) begin
      abandoned = 1'b1;
    end else begin
      read_data = apb_prdata;
      slave_error = apb_pslverr;
      @(negedge pclk);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_busy = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    int cycles;
    bit abandoned;
    apb_transfer(1'b1, address, data, unused, error, cycles, abandoned);
    if (error) fail($sformatf("write of %08h to %03h refused", data, address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    int cycles;
    bit abandoned;
    apb_transfer(1'b0, address, '0, data, error, cycles, abandoned);
    if (error) fail($sformatf("read of %03h refused", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask, input string name);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s (%03h) reads %08h, expected %08h", name, address, data & mask, expected & mask));
  endtask

  task automatic expect_refused(input bit write, input logic [11:0] address, input logic [31:0] value,
                                input string name);
    logic [31:0] data;
    bit error;
    int cycles;
    bit abandoned;
    apb_transfer(write, address, value, data, error, cycles, abandoned);
    if (!error) fail($sformatf("%s %s at %03h completed without PSLVERR", name, write ? "write" : "read", address));
    if (cycles != 0) fail($sformatf("refused %s at %03h took %0d wait states", name, address, cycles));
    if (!write && data !== 32'h0) fail($sformatf("refused read at %03h returned %08h", address, data));
  endtask

  task automatic expect_counter(input int index, input longint unsigned expected);
    expect_register(COUNTER_ADDRESS[index], {16'h0, 16'(expected)}, '1, {"CNT_", COUNTER_NAME[index]});
  endtask

  task automatic check_counter_set(input string prefix);
    for (int i = 0; i < COUNTERS; i++) begin
      if (parameter_value.exists({prefix, COUNTER_NAME[i]})) expect_counter(i, param({prefix, COUNTER_NAME[i]}));
    end
  endtask

  task automatic check_counters();
    check_counter_set("end_");
  endtask

  task automatic expect_rf_counters_clear();
    for (int i = 2; i <= 10; i++) expect_counter(i, 0);
  endtask

  // event links
  int link_list [2][EVENT_DEPTH];
  int link_length [2] = '{0, 0};
  int link_next [2] = '{0, 0};
  int link_accepted [2] = '{0, 0};
  int link_withdrawn [2] = '{0, 0};
  int link_free [2] = '{0, 0};
  bit link_pending [2] = '{1'b0, 1'b0};
  bit link_current_free [2] = '{1'b0, 1'b0};
  int link_presented [2] = '{-1, -1};
  bit link_expect_ready [2] = '{1'b0, 1'b0};
  bit events_enabled = 1'b0;

  int current_segment = -1;
  int segment_base = 0;
  int segment_limit = 0;
  int segment_driven = 0;

  task automatic link_step(input int link, input logic reset_n, input logic ready,
                           inout logic valid, inout logic [47:0] timestamp);
    int index;
    if (link_pending[link]) begin
      link_pending[link] = 1'b0;
      link_accepted[link]++;
      valid = 1'b0;
      if (link_current_free[link]) link_free[link]--;
      else link_next[link]++;
      link_presented[link] = -1;
    end
    if (valid && !reset_n) begin
      valid = 1'b0;
      link_withdrawn[link]++;
      if (link_current_free[link]) link_free[link]--;
      else link_next[link]++;
      link_presented[link] = -1;
    end
    while (link_next[link] < link_length[link]
           && event_segment[link_list[link][link_next[link]]] < current_segment)
      link_next[link]++;
    if (!valid && reset_n) begin
      if (link_free[link] > 0) begin
        if (random_below(3) == 0) begin
          valid = 1'b1;
          timestamp = {random_word(), random_word()};
          link_current_free[link] = 1'b1;
        end
      end else if (events_enabled && link_next[link] < link_length[link]) begin
        index = link_list[link][link_next[link]];
        if (event_segment[index] == current_segment && segment_driven >= event_send[index]) begin
          valid = 1'b1;
          timestamp = event_time[index];
          link_current_free[link] = 1'b0;
          link_presented[link] = link_next[link];
        end
      end
    end
    if (!valid) timestamp = {noise_word(), noise_word()};
    if (link_expect_ready[link] && ready !== 1'b1)
      fail($sformatf("%s_evt_ready low with the channel off", link == 0 ? "acq" : "dig"));
    if (valid && ready === 1'b1) link_pending[link] = 1'b1;
  endtask

  always @(negedge clk_acq) link_step(0, rst_acq_n, acq_evt_ready, acq_evt_valid, acq_evt_time);
  always @(negedge clk_dig) link_step(1, rst_dig_n, dig_evt_ready, dig_evt_valid, dig_evt_time);

  // sample stream
  bit stream_fill = 1'b0;
  bit start_request = 1'b0;
  int start_gap = 0;
  int start_limit = 0;
  int low_remaining = 0;
  int double_at = -1;
  int skip_at = -1;
  int fill_driven = 0;
  longint frame_last_edge [SEGMENTS][FRAMES];

  always @(negedge clk_rf) begin
    bit driven;
    driven = 1'b0;
    if (low_remaining > 0) begin
      rf_iq_valid = 1'b0;
      rf_iq_data = random_word();
      low_remaining--;
      driven = 1'b1;
    end else if (start_request) begin
      start_request = 1'b0;
      segment_limit = start_limit;
      if (start_gap > 1) begin
        rf_iq_valid = 1'b0;
        rf_iq_data = random_word();
        low_remaining = start_gap - 2;
        driven = 1'b1;
      end
    end
    if (!driven) begin
      if (segment_driven < segment_limit) begin
        rf_iq_valid = 1'b1;
        rf_iq_data = sample_memory[segment_base + segment_driven];
        if (segment_driven >= N - 1 && (segment_driven - (N - 1)) % HOP == 0
            && current_segment >= 0 && (segment_driven - (N - 1)) / HOP < FRAMES)
          frame_last_edge[current_segment][(segment_driven - (N - 1)) / HOP] = rf_edge + 1;
        segment_driven++;
        low_remaining = segment_driven == double_at ? 0 : segment_driven == skip_at ? 2 : 1;
      end else if (stream_fill) begin
        rf_iq_valid = 1'b1;
        rf_iq_data = random_word();
        fill_driven++;
        low_remaining = 1;
      end else begin
        rf_iq_valid = 1'b0;
        rf_iq_data = random_word();
      end
    end
  end

  task automatic open_segment(input int segment);
    events_enabled = 1'b0;
    current_segment = segment;
    segment_base = param_int(segment_key(segment, "base"));
    segment_driven = 0;
    segment_limit = 0;
    events_enabled = 1'b1;
  endtask

  task automatic write_start(input int segment);
    longint unsigned start;
    start = param(segment_key(segment, "start"));
    reg_write(REG_START_LO, start[31:0]);
    reg_write(REG_START_HI, {16'h0, start[47:32]});
  endtask

  task automatic channel_on(input int segment);
    write_start(segment);
    reg_write(REG_CTRL, 32'h1);
    #200.0;
    open_segment(segment);
    #200.0;
  endtask

  task automatic start_stream(input int limit, input int gap);
    start_limit = limit;
    start_gap = gap;
    start_request = 1'b1;
    wait (!start_request);
  endtask

  task automatic wait_driven(input int count);
    wait (segment_driven >= count);
  endtask

  task automatic stop_stream();
    segment_limit = segment_driven;
  endtask

  task automatic switch_off_when(input int count);
    wait_driven(count);
    reg_write(REG_CTRL, 32'h0);
  endtask

  // record stream
  logic [255:0] rx_queue [$];
  realtime rx_time [$];
  realtime rx_offered = 0;
  bit rx_offer_seen = 1'b0;
  ready_mode_t ready_mode = READY_HIGH;
  int ready_beats = 0;
  int rx_beats = 0;
  logic [255:0] rx_assembly = '0;
  bit rx_pending = 1'b0;
  logic [63:0] rx_pending_data;
  logic rx_pending_last;
  bit stall_valid = 1'b0;
  logic [63:0] stall_data;
  logic stall_last;
  int mem_reset_recent = 0;

  always @(negedge clk_mem) begin
    // beats that pass before rst_mem_n reaches the logic belong to an abandoned record
    if (!rst_mem_n) begin
      rx_pending = 1'b0;
      rx_beats = 0;
      rx_offer_seen = 1'b0;
    end
    // a record's time is when its first beat is offered, so that rec_tready does not move it
    if (rx_beats == 0 && !rx_offer_seen && rec_tvalid === 1'b1) begin
      rx_offered = $realtime;
      rx_offer_seen = 1'b1;
    end
    if (rx_pending) begin
      rx_assembly[64 * rx_beats +: 64] = rx_pending_data;
      if (rx_pending_last !== (rx_beats == 3)) fail($sformatf("rec_tlast is %b on beat %0d", rx_pending_last, rx_beats));
      rx_beats++;
      if (ready_mode == READY_BEATS && ready_beats > 0) ready_beats--;
      if (rx_beats == 4) begin
        rx_queue.push_back(rx_assembly);
        rx_time.push_back(rx_offered);
        rx_offer_seen = 1'b0;
        rx_beats = 0;
      end
      rx_pending = 1'b0;
    end
    mem_reset_recent = !rst_mem_n ? 8 : mem_reset_recent > 0 ? mem_reset_recent - 1 : 0;
    if (checking) begin
      if ($isunknown(rec_tvalid)) fail("rec_tvalid unknown");
      if (stall_valid && mem_reset_recent == 0) begin
        if (rec_tvalid !== 1'b1) fail($sformatf("rec_tvalid fell before rec_tready (segment %0d, sample %0d)", current_segment, segment_driven));
        else if (rec_tdata !== stall_data || rec_tlast !== stall_last)
          fail("rec_tdata or rec_tlast changed while rec_tready was low");
      end
      if (rx_beats > 0 && mem_reset_recent == 0 && rec_tvalid !== 1'b1)
        fail($sformatf("rec_tvalid fell after beat %0d of a record", rx_beats - 1));
    end
    case (ready_mode)
      READY_HIGH: rec_tready = 1'b1;
      READY_RANDOM: rec_tready = random_below(4) != 0;
      READY_LOW: rec_tready = 1'b0;
      READY_BEATS: rec_tready = ready_beats > 0;
    endcase
    rx_pending = checking && rec_tvalid === 1'b1 && rec_tready;
    rx_pending_data = rec_tdata;
    rx_pending_last = rec_tlast;
    stall_valid = checking && rec_tvalid === 1'b1 && !rec_tready;
    stall_data = rec_tdata;
    stall_last = rec_tlast;
  end

  // rf trigger
  longint pulse_edge [$];
  logic [4:0] pulse_marker [$];
  bit trigger_previous = 1'b0;

  always @(negedge clk_rf) begin
    if (checking) begin
      if ($isunknown(rf_trig) || $isunknown(rf_trig_marker)) fail("rf_trig or rf_trig_marker unknown");
      if (rf_trig === 1'b1) begin
        if (trigger_previous) fail("rf_trig high for more than one cycle");
        if (rf_trig_marker == 5'b0) fail("rf_trig with rf_trig_marker 0");
        pulse_edge.push_back(rf_edge);
        pulse_marker.push_back(rf_trig_marker);
      end else if (rf_trig_marker !== 5'b0) begin
        fail($sformatf("rf_trig_marker %b without rf_trig", rf_trig_marker));
      end
      trigger_previous = rf_trig === 1'b1;
    end
  end

  // rst_apb_n during the access phase of a bridge read
  bit apb_reset_armed = 1'b0;

  always @(negedge pclk) begin
    if (apb_reset_armed && apb_psel && apb_penable) begin
      apb_reset_armed = 1'b0;
      #(5.0 * random_fraction());
      rst_apb_n = 1'b0;
    end
  end

  // ports in reset
  int acq_quiet = 0;
  int dig_quiet = 0;
  int mem_quiet = 0;
  int apb_quiet = 0;

  always @(negedge clk_acq) begin
    acq_quiet = (!rst_acq_n || !rst_rf_n) ? acq_quiet + 1 : 0;
    if (acq_quiet >= QUIET_GRACE && acq_evt_ready !== 1'b0) fail("acq_evt_ready not low in reset");
  end

  always @(negedge clk_dig) begin
    dig_quiet = (!rst_dig_n || !rst_rf_n) ? dig_quiet + 1 : 0;
    if (dig_quiet >= QUIET_GRACE && dig_evt_ready !== 1'b0) fail("dig_evt_ready not low in reset");
  end

  always @(negedge clk_mem) begin
    mem_quiet = !rst_mem_n ? mem_quiet + 1 : 0;
    if (mem_quiet >= QUIET_GRACE && rec_tvalid !== 1'b0) fail("rec_tvalid not low in reset");
  end

  always @(negedge pclk) begin
    apb_quiet = !rst_apb_n ? apb_quiet + 1 : 0;
    if (apb_quiet >= QUIET_GRACE && apb_pready !== 1'b0) fail("apb_pready not low in reset");
  end

`ifdef PENPONT_MKR_INTERNAL
  // clock gates and overlap buffer
  // These checks look inside the design through the probes of tb/penpont_mkr_internal.sv, so they are built
  // only by the [[extra_bench]] of signoff/penpont_mkr.toml and run on the RTL and on every mutant, never on
  // the netlists. The rules follow the gate enable table and the overlap buffer section of the specification,
  // judged from what the bench drives and sees at the ports, with margins for the synchronizers.
  import penpont_mkr_internal::*;

  localparam logic [4:0] RF_SIDE = 5'b11111;
  localparam logic [4:0] MEM_SIDE = 5'b11001;
  localparam int HOLD_CYCLES = 16;
  localparam int HOLD_ENTRY_CYCLES = 6;
  localparam int RF_SETTLE_CYCLES = 80;
  localparam int MEM_SETTLE_CYCLES = 48;
  localparam int BRIDGE_SETTLE_CYCLES = 64;
  localparam int DRAIN_TIMER_CYCLES = 64;
  localparam int CHANNEL_SETTLE_CYCLES = 8;
  // a stopped frame still goes through the window unit in full, then through the FFT and trace
  localparam int PIPELINE_CYCLES = 2 * (N + N + 44);
  // a record left in the ring is taken to reach the stream within this many clk_mem cycles
  localparam int OFFER_CYCLES = 64;

  logic [4:0] reset_n;
  logic [4:0] reset_seen = '0;
  real reset_fell_ns [5] = '{default: 0.0};
  real reset_rose_ns [5] = '{default: 0.0};

  assign reset_n = {rst_apb_n, rst_mem_n, rst_dig_n, rst_acq_n, rst_rf_n};

  always @(reset_n) begin
    for (int i = 0; i < 5; i++) begin
      if (reset_n[i] === 1'b1 && reset_seen[i] !== 1'b1) reset_rose_ns[i] = $realtime;
      if (reset_n[i] === 1'b0 && reset_seen[i] !== 1'b0) reset_fell_ns[i] = $realtime;
    end
    reset_seen = reset_n;
  end

  // the reset hold of a clock, sure to be on, or sure to be over
  function automatic bit hold_on(logic [4:0] side, real period);
    for (int i = 0; i < 5; i++) begin
      if (!side[i]) continue;
      if (reset_n[i] !== 1'b1 && $realtime >= reset_fell_ns[i] + HOLD_ENTRY_CYCLES * period) return 1'b1;
      if (reset_n[i] === 1'b1 && reset_rose_ns[i] > 0.0 && $realtime <= reset_rose_ns[i] + HOLD_CYCLES * period)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit hold_over(logic [4:0] side, real period, int settle);
    for (int i = 0; i < 5; i++)
      if (side[i] && (reset_n[i] !== 1'b1 || $realtime < reset_rose_ns[i] + settle * period)) return 1'b0;
    return 1'b1;
  endfunction

  // clk_rf copy of RF_ON: 0 or 1 when sure, 2 while a change may be under way
  bit rf_on_model = 1'b0;
  int channel_before = 0;
  int channel_after = 0;
  real channel_from_ns = 0.0;
  real channel_to_ns = 0.0;
  real drain_from_ns = -1.0;
  bit intake_armed = 1'b0;
  real intake_armed_ns = 0.0;

  function automatic int channel_state(real at);
    if (at < channel_from_ns) return channel_before;
    if (at >= channel_to_ns) return channel_after;
    return 2;
  endfunction

  function automatic void channel_change(bit value, real settle_ns);
    if (value == rf_on_model) return;
    channel_before = channel_state($realtime);
    channel_after = value;
    channel_from_ns = $realtime;
    channel_to_ns = $realtime + settle_ns;
    rf_on_model = value;
    if (value) begin
      intake_armed = 1'b1;
      intake_armed_ns = channel_to_ns;
    end else begin
      intake_armed = 1'b0;
      drain_from_ns = channel_before == 1 ? $realtime : -1.0;
    end
  endfunction

  function automatic bit draining();
    if (drain_from_ns < 0.0 || $realtime > drain_from_ns + (DRAIN_TIMER_CYCLES - 4) * period_rf) return 1'b0;
    for (int i = 0; i < 5; i++) if (reset_fell_ns[i] >= drain_from_ns) return 1'b0;
    return 1'b1;
  endfunction

  // intake stops as the rst_rf_n assertion reaches the logic, and looks for a new stream start after the release
  always @(negedge rst_rf_n) intake_armed = 1'b0;

  always @(posedge rst_rf_n) begin
    if (rf_on_model) begin
      intake_armed = 1'b1;
      intake_armed_ns = $realtime + CHANNEL_SETTLE_CYCLES * period_rf;
    end
  end

  always @(negedge rst_apb_n) channel_change(1'b0, 4.0 * PERIOD_APB + CHANNEL_SETTLE_CYCLES * period_rf);

  // bridge accesses into clk_rf
  real bridge_last_ns = -1.0e9;

  function automatic bit rf_bridge(logic [11:0] address, logic write);
    return (address == REG_CFG_COMMIT && write) || (address >= 12'h110 && address < 12'h140) || address >= REG_WINDOW;
  endfunction

  always @(posedge pclk) begin
    if (apb_psel === 1'b1 && rst_apb_n === 1'b1) begin
      if (rf_bridge(apb_paddr, apb_pwrite)) bridge_last_ns = $realtime;
      if (apb_penable === 1'b1 && apb_pready === 1'b1 && apb_pslverr !== 1'b1 && apb_pwrite && apb_paddr == REG_CTRL)
        channel_change(apb_pwdata[0], PERIOD_APB + CHANNEL_SETTLE_CYCLES * period_rf);
    end
  end

  function automatic bit bridge_quiet();
    return apb_psel !== 1'b1 && $realtime >= bridge_last_ns + PERIOD_APB + BRIDGE_SETTLE_CYCLES * period_rf;
  endfunction

  // samples at the port and the intake that the specification gives for them
  localparam int HISTORY = 8;
  localparam int NOT_TAKEN = 0;
  localparam int MAYBE_TAKEN = 1;
  localparam int TAKEN = 2;

  longint port_edge = 0;
  real last_sample_ns = -1.0e9;
  logic [31:0] history_data [HISTORY];
  int history_taken [HISTORY] = '{default: NOT_TAKEN};
  int history_offset [HISTORY] = '{default: 0};
  bit run_on = 1'b0;
  bit run_sure = 1'b0;
  int run_offset = 0;
  int idle_armed = 0;
  bit port_previous = 1'b0;

  always @(posedge clk_rf) begin
    bit valid;
    int slot;
    int channel;
    valid = rf_iq_valid === 1'b1;
    channel = channel_state($realtime);
    port_edge++;
    slot = int'(port_edge % HISTORY);
    if (valid && channel != 0) last_sample_ns = $realtime;
    if (run_on && (channel == 0 || reset_n[0] !== 1'b1 && $realtime >= reset_fell_ns[0] + HOLD_ENTRY_CYCLES * period_rf))
      run_on = 1'b0;
    if (run_on && (channel != 1 || reset_n[0] !== 1'b1)) run_sure = 1'b0;
    if (valid) begin
      if (run_on && !port_previous) begin
        run_offset++;
      end else if (run_on) begin
        run_on = 1'b0;
      end else if (intake_armed && idle_armed >= 2 && channel != 0 && reset_n[0] === 1'b1) begin
        run_on = 1'b1;
        run_sure = channel == 1 && $realtime >= reset_rose_ns[0] + RF_SETTLE_CYCLES * period_rf;
        run_offset = 0;
        intake_armed = 1'b0;
      end
      idle_armed = 0;
    end else begin
      if (!port_previous && run_on) run_on = 1'b0;
      if (intake_armed && $realtime >= intake_armed_ns) idle_armed++;
    end
    history_data[slot] = rf_iq_data;
    history_taken[slot] = !(valid && run_on) ? NOT_TAKEN : run_sure ? TAKEN : MAYBE_TAKEN;
    history_offset[slot] = run_offset;
    port_previous = valid;
  end

  // one overlap buffer write for each pair of samples taken, two cycles after the odd one
  longint overlap_seen = 0;
  longint overlap_checked = 0;
  longint overlap_demanded = 0;

  always @(negedge clk_rf) begin
    int odd;
    int even;
    int writes;
    bit possible;
    bit demanded;
    odd = int'((port_edge + HISTORY - 2) % HISTORY);
    even = int'((port_edge + HISTORY - 4) % HISTORY);
    writes = int'(overlap_writes - overlap_seen);
    overlap_seen = overlap_writes;
    possible = history_taken[odd] != NOT_TAKEN && history_taken[even] != NOT_TAKEN && history_offset[odd] % 2 == 1
               && history_offset[even] == history_offset[odd] - 1;
    demanded = possible && history_taken[odd] == TAKEN && history_taken[even] == TAKEN;
    if (checking && port_edge > 4) begin
      if (demanded) overlap_demanded++;
      if (writes != 0 && !possible) begin
        fail($sformatf("overlap buffer word %0d written with no pair of samples taken two cycles before", overlap_address));
      end else if (writes != 0) begin
        overlap_checked++;
        if (overlap_address != 7'((history_offset[odd] % N) / 2))
          fail($sformatf("samples %0d and %0d of the stream written to overlap word %0d, expected %0d",
                         history_offset[even], history_offset[odd], overlap_address, (history_offset[odd] % N) / 2));
        if (overlap_data !== {history_data[odd], history_data[even]})
          fail($sformatf("overlap word %0d written with %016h, expected %08h%08h", overlap_address, overlap_data,
                         history_data[odd], history_data[even]));
      end else if (demanded) begin
        fail($sformatf("samples %0d and %0d of the stream taken without an overlap buffer write",
                       history_offset[even], history_offset[odd]));
      end
    end
  end

  // gated clock edges against the gate enable table
  longint gate_seen [GATES] = '{default: 0};
  bit gate_closed_reported [GATES] = '{default: 1'b0};
  bit gate_open_reported [GATES] = '{default: 1'b0};
  int gate_closed_cycles [GATES] = '{default: 0};
  int gate_open_cycles [GATES] = '{default: 0};

  function automatic int take_pulses(int gate);
    int pulses;
    pulses = int'(gate_edges[gate] - gate_seen[gate]);
    gate_seen[gate] = gate_edges[gate];
    return pulses;
  endfunction

  function automatic void judge_gate(int gate, int pulses, bit closed, bit open);
    if (!checking) return;
    if (closed) begin
      gate_closed_cycles[gate]++;
      if (pulses != 0 && !gate_closed_reported[gate])
        fail($sformatf("gated clock of gate %s has an edge while the table holds the gate closed", GATE_NAME[gate]));
      gate_closed_reported[gate] = pulses != 0;
    end else begin
      gate_closed_reported[gate] = 1'b0;
    end
    if (open) begin
      gate_open_cycles[gate]++;
      if (pulses != 1 && !gate_open_reported[gate])
        fail($sformatf("gated clock of gate %s has %0d edges in a clock cycle in which the table holds the gate open",
                       GATE_NAME[gate], pulses));
      gate_open_reported[gate] = pulses != 1;
    end else begin
      gate_open_reported[gate] = 1'b0;
    end
  endfunction

  bit trunk_known = 1'b0;
  bit trunk_stopped = 1'b0;
  int trunk_restarts = 0;

  always @(negedge clk_rf) begin
    int pulses [GATES];
    bit quiet;
    bit channel_on_sure;
    bit hold;
    for (int g = GATE_ROOT; g <= GATE_T; g++) pulses[g] = take_pulses(g);
    quiet = !test_mode && hold_over(RF_SIDE, period_rf, RF_SETTLE_CYCLES) && bridge_quiet()
            && $realtime >= last_sample_ns + PIPELINE_CYCLES * period_rf;
    channel_on_sure = channel_state($realtime) == 1;
    hold = hold_on(RF_SIDE, period_rf) || test_mode;
    // the drain timer runs from the fall of the clk_rf copy
    judge_gate(GATE_ROOT, pulses[GATE_ROOT], quiet && channel_state($realtime) == 0
                          && $realtime >= channel_to_ns + DRAIN_TIMER_CYCLES * period_rf,
               hold || channel_on_sure || draining());
    judge_gate(GATE_A, pulses[GATE_A], quiet && channel_state($realtime) == 0, hold || channel_on_sure);
    judge_gate(GATE_F, pulses[GATE_F], quiet, hold);
    judge_gate(GATE_T, pulses[GATE_T], quiet && channel_state($realtime) == 0
                       && $realtime >= channel_to_ns + DRAIN_TIMER_CYCLES * period_rf,
               hold || channel_on_sure || draining());

    // Every term of A, F and T is also a term of the root, and their enable registers run on the trunk, so
    // they take a closing value at the trunk's last edge and hold it until the trunk's first edge after a stop.
    if (checking && !test_mode && trunk_known && trunk_stopped && pulses[GATE_ROOT] != 0) begin
      trunk_restarts++;
      for (int g = GATE_A; g <= GATE_T; g++)
        if (pulses[g] != 0)
          fail($sformatf("gate %s has an edge at the first trunk edge after the root gate stopped", GATE_NAME[g]));
    end
    if (checking && pulses[GATE_ROOT] != 0) trunk_known = 1'b1;
    trunk_stopped = pulses[GATE_ROOT] == 0;
  end

  // a record offered at the stream is a pending stream read
  int offer_idle = 0;
  bit offered [2] = '{1'b0, 1'b0};

  always @(negedge clk_mem) begin
    bit quiet;
    quiet = !test_mode && hold_over(MEM_SIDE, PERIOD_MEM, MEM_SETTLE_CYCLES)
            && $realtime >= last_sample_ns + PIPELINE_CYCLES * period_rf && offer_idle >= OFFER_CYCLES;
    judge_gate(GATE_MEM, take_pulses(GATE_MEM), quiet, hold_on(MEM_SIDE, PERIOD_MEM) || test_mode || offered[1]);
    offered[1] = offered[0];
    offered[0] = rec_tvalid === 1'b1;
    offer_idle = rec_tvalid === 1'b1 ? 0 : offer_idle + 1;
  end

  task automatic check_probes();
    for (int g = 0; g < GATES; g++)
      if (gate_probes[g] != 1) fail($sformatf("%0d probes on clock gate %s, expected 1", gate_probes[g], GATE_NAME[g]));
    if (overlap_probes != 1) fail($sformatf("%0d probes on the overlap buffer, expected 1", overlap_probes));
  endtask

  task automatic report_internal();
    string text;
    text = "";
    for (int g = 0; g < GATES; g++) begin
      text = {text, $sformatf(" %s %0d/%0d", GATE_NAME[g], gate_closed_cycles[g], gate_open_cycles[g])};
      if (gate_closed_cycles[g] == 0 || gate_open_cycles[g] == 0)
        fail($sformatf("gate %s was never judged both closed and open", GATE_NAME[g]));
    end
    $display("clock gate cycles judged closed/open:%s, trunk restarts %0d", text, trunk_restarts);
    if (trunk_restarts == 0) fail("the trunk never restarted after a stop");
    $display("overlap buffer writes: %0d checked, %0d demanded", overlap_checked, overlap_demanded);
  endtask
`else
  task automatic check_probes();
  endtask

  task automatic report_internal();
  endtask
`endif

  // expected records and triggers
  logic [255:0] expected_record [SEGMENTS][FRAMES];
  int trigger_frames [SEGMENTS] = '{default: 0};
  longint trigger_kill [SEGMENTS] = '{default: NEVER};
  int trigger_latency = -1;

  function automatic string record_fields(logic [255:0] record);
    string text;
    text = $sformatf("ts %012h acq %b/%0d/%0d dig %b/%0d/%0d flags %05b late %b%b new %b lost %b",
                     record[47:0], record[48], record[57:49], record[59:58], record[60],
                     record[69:61], record[71:70], record[76:72], record[78], record[77],
                     record[79], record[80]);
    for (int i = 0; i < 5; i++) begin
      logic [34:0] triple;
      triple = record[81 + 35 * i +: 35];
      text = {text, $sformatf(" p%0d %0d/%0d/%0d", i, $signed(triple[8:0]), triple[22:9], triple[34:23])};
    end
    return text;
  endfunction

  function automatic void compare_record(logic [255:0] got, logic [255:0] expected, string what);
    if (got !== expected)
      fail({what, " record mismatch\n  got      ", record_fields(got), "\n  expected ", record_fields(expected)});
  endfunction

  task automatic next_record(output logic [255:0] record, output realtime arrival, input string what,
                             output bit present);
    realtime limit;
    limit = $realtime + RECORD_TIMEOUT_NS;
    while (rx_queue.size() == 0 && $realtime < limit) @(negedge clk_mem);
    present = rx_queue.size() > 0;
    record = '0;
    arrival = 0;
    if (present) begin
      record = rx_queue.pop_front();
      arrival = rx_time.pop_front();
    end else begin
      fail({what, " record never arrived"});
    end
  endtask

  task automatic expect_record(input logic [255:0] expected, input string what);
    logic [255:0] record;
    realtime arrival;
    bit present;
    next_record(record, arrival, what, present);
    if (present) compare_record(record, expected, what);
  endtask

  task automatic expect_no_record(input real settle_ns, input string what);
    #(settle_ns);
    while (rx_queue.size() > 0) begin
      fail({"unexpected record ", what, ": ", record_fields(rx_queue[0])});
      void'(rx_queue.pop_front());
      void'(rx_time.pop_front());
    end
  endtask

  function automatic logic [255:0] file_record(string key, int frame);
    return record_memory[param_int({key, "_rbase"}) + frame];
  endfunction

  task automatic register_segment(input int segment, input int frames, input longint kill);
    for (int k = 0; k < frames; k++) expected_record[segment][k] = file_record($sformatf("s%0d", segment), k);
    trigger_frames[segment] = frames;
    trigger_kill[segment] = kill;
  endtask

  task automatic expect_segment(input int segment, input int first, input int count);
    for (int k = first; k < first + count; k++)
      expect_record(file_record($sformatf("s%0d", segment), k), $sformatf("segment %0d frame %0d", segment, k));
  endtask

  // every flagged frame pulses exactly latency cycles after its last sample
  task automatic check_triggers();
    longint reference = -1;
    longint fire;
    int used [longint];
    int index_of [longint];
    logic [4:0] flags;
    for (int i = 0; i < pulse_edge.size(); i++) index_of[pulse_edge[i]] = i;
    for (int s = 0; s < SEGMENTS; s++)
      for (int k = 0; k < trigger_frames[s]; k++)
        if (expected_record[s][k][76:72] != 5'b0 && (reference < 0 || frame_last_edge[s][k] < reference))
          reference = frame_last_edge[s][k];
    if (reference < 0) begin
      if (pulse_edge.size() != 0) fail($sformatf("%0d rf_trig pulses with no flagged frame", pulse_edge.size()));
      return;
    end
    if (pulse_edge.size() == 0) begin
      fail("no rf_trig pulse");
      return;
    end
    trigger_latency = int'(pulse_edge[0] - reference);
    if (trigger_latency < 1 || trigger_latency > TRIGGER_LIMIT)
      fail($sformatf("trigger latency %0d outside 1 to %0d", trigger_latency, TRIGGER_LIMIT));
    for (int s = 0; s < SEGMENTS; s++) begin
      for (int k = 0; k < trigger_frames[s]; k++) begin
        flags = expected_record[s][k][76:72];
        if (flags == 5'b0) continue;
        fire = frame_last_edge[s][k] + trigger_latency;
        if (index_of.exists(fire)) begin
          if (trigger_kill[s] != NEVER && fire > trigger_kill[s] + QUIET_GRACE)
            fail($sformatf("segment %0d frame %0d pulsed after rst_rf_n", s, k));
          if (pulse_marker[index_of[fire]] !== flags)
            fail($sformatf("segment %0d frame %0d rf_trig_marker %05b, expected %05b", s, k,
                           pulse_marker[index_of[fire]], flags));
          used[fire] = 1;
        end else if (fire < trigger_kill[s]) begin
          fail($sformatf("segment %0d frame %0d (flags %05b) gave no rf_trig %0d cycles after its last sample",
                         s, k, flags, trigger_latency));
        end
      end
    end
    foreach (index_of[edge_number]) begin
      if (!used.exists(edge_number)) begin
        longint nearest = NEVER;
        string place = "";
        for (int s = 0; s < SEGMENTS; s++)
          for (int k = 0; k < trigger_frames[s]; k++)
            if (edge_number - trigger_latency - frame_last_edge[s][k] >= 0
                && edge_number - trigger_latency - frame_last_edge[s][k] < nearest) begin
              nearest = edge_number - trigger_latency - frame_last_edge[s][k];
              place = $sformatf("%0d cycles after the last sample of segment %0d frame %0d plus the latency", nearest, s, k);
            end
        fail($sformatf("rf_trig pulse (marker %05b) at clk_rf edge %0d belongs to no complete frame, %s",
                       pulse_marker[index_of[edge_number]], edge_number, place));
      end
    end
  endtask

  // common steps
  task automatic power_up();
    #(100.0 + 20.0 * random_fraction());
    checking = 1'b1;
    #(30.0 + 20.0 * random_fraction());
    rst_rf_n = 1'b1;
    #(3.0 * random_fraction());
    rst_acq_n = 1'b1;
    #(3.0 * random_fraction());
    rst_dig_n = 1'b1;
    #(3.0 * random_fraction());
    rst_mem_n = 1'b1;
    #(3.0 * random_fraction());
    rst_apb_n = 1'b1;
    check_probes();
    #300.0;
    expect_register(REG_ID, ID_VALUE, '1, "ID");
  endtask

  task automatic load_tables(input int window_words);
    for (int w = 0; w < window_words; w++) reg_write(REG_WINDOW + 12'(4 * w), window_memory[w]);
    for (int r = 0; r < 64; r++) reg_write(REG_TWIDDLE0 + 12'(4 * r), {4'h0, twiddle0_memory[r]});
    for (int r = 0; r < 64; r++) reg_write(REG_TWIDDLE1 + 12'(4 * r), {4'h0, twiddle1_memory[r]});
  endtask

  task automatic write_config(input string name);
    reg_write(REG_CFG_WINDOW, 32'(param({name, "_window"})));
    reg_write(REG_CFG_TRIG_EN, 32'(param({name, "_trig"})));
    for (int i = 0; i < 4; i++) reg_write(REG_CFG_MARKER + 12'(4 * i), 32'(param($sformatf("%s_marker%0d", name, i))));
    for (int i = 0; i < 5; i++) reg_write(REG_CFG_THRESH + 12'(4 * i), 32'(param($sformatf("%s_thresh%0d", name, i))));
  endtask

  task automatic expect_config(input string name);
    expect_register(REG_CFG_WINDOW, 32'(param({name, "_window"})), '1, "CFG_WINDOW");
    expect_register(REG_CFG_TRIG_EN, 32'(param({name, "_trig"})), '1, "CFG_TRIG_EN");
    for (int i = 0; i < 4; i++)
      expect_register(REG_CFG_MARKER + 12'(4 * i), 32'(param($sformatf("%s_marker%0d", name, i))), '1, "CFG_MARKER");
    for (int i = 0; i < 5; i++)
      expect_register(REG_CFG_THRESH + 12'(4 * i), 32'(param($sformatf("%s_thresh%0d", name, i))), '1, "CFG_THRESH");
  endtask

  task automatic expect_reset_registers();
    expect_register(REG_CTRL, 32'h0, '1, "CTRL");
    expect_register(REG_START_LO, 32'h0, '1, "START_TS_LO");
    expect_register(REG_START_HI, 32'h0, '1, "START_TS_HI");
    expect_register(REG_CFG_WINDOW, 32'h0, '1, "CFG_WINDOW");
    expect_register(REG_CFG_TRIG_EN, 32'h0, '1, "CFG_TRIG_EN");
    for (int i = 0; i < 4; i++) expect_register(REG_CFG_MARKER + 12'(4 * i), 32'h0, '1, "CFG_MARKER");
    for (int i = 0; i < 5; i++) expect_register(REG_CFG_THRESH + 12'(4 * i), 32'h0, '1, "CFG_THRESH");
  endtask

  task automatic commit_config(input string name);
    write_config(name);
    reg_write(REG_CFG_COMMIT, 32'h1);
  endtask

  task automatic plain_segment(input int segment);
    channel_on(segment);
    start_stream(param_int(segment_key(segment, "count")), 0);
    switch_off_when(param_int(segment_key(segment, "off")));
    wait_driven(param_int(segment_key(segment, "count")));
    expect_segment(segment, 0, param_int(segment_key(segment, "frames")));
    register_segment(segment, param_int(segment_key(segment, "frames")), NEVER);
  endtask

  task automatic pulse_reset(input int which, input real length_ns);
    case (which)
      0: rst_rf_n = 1'b0;
      1: rst_acq_n = 1'b0;
      2: rst_dig_n = 1'b0;
      3: rst_mem_n = 1'b0;
      default: rst_apb_n = 1'b0;
    endcase
    #(length_ns);
    case (which)
      0: rst_rf_n = 1'b1;
      1: rst_acq_n = 1'b1;
      2: rst_dig_n = 1'b1;
      3: rst_mem_n = 1'b1;
      default: rst_apb_n = 1'b1;
    endcase
  endtask

  task automatic drain(input real settle_ns);
    #(settle_ns);
  endtask

  // runs
  function automatic int opened(int driven);
    return (driven + HOP - 1) / HOP;
  endfunction

  task automatic expect_unmapped(input logic [11:0] address);
    expect_refused(1'b0, address, '0, "unmapped");
    expect_refused(1'b1, address, random_word(), "unmapped");
  endtask

  task automatic expect_no_wait(input logic [11:0] address, input string name);
    logic [31:0] data;
    bit error;
    int cycles;
    bit abandoned;
    apb_transfer(1'b0, address, '0, data, error, cycles, abandoned);
    if (cycles != 0) fail($sformatf("%s read took %0d wait states", name, cycles));
  endtask

  task automatic check_register_map();
    expect_refused(1'b1, REG_ID, random_word(), "read-only ID");
    expect_refused(1'b1, REG_STATUS, random_word(), "read-only STATUS");
    expect_refused(1'b1, COUNTER_ADDRESS[0], random_word(), "read-only CNT_ACQ_OFF");
    expect_refused(1'b1, REG_CNT_FRAMES, random_word(), "read-only CNT_FRAMES");
    expect_refused(1'b1, COUNTER_ADDRESS[12], random_word(), "read-only CNT_REC_WRITTEN");
    foreach (UNMAPPED[i]) expect_unmapped(UNMAPPED[i]);
    expect_no_wait(REG_ID, "ID");
    expect_no_wait(REG_CTRL, "CTRL");
    expect_no_wait(REG_STATUS, "STATUS");
    expect_no_wait(REG_START_LO, "START_TS_LO");
    expect_no_wait(REG_CFG_THRESH, "CFG_THRESH0");
    expect_no_wait(COUNTER_ADDRESS[1], "CNT_DIG_OFF");
    expect_no_wait(REG_CFG_COMMIT, "CFG_COMMIT");
    expect_register(REG_CFG_COMMIT, 32'h0, '1, "CFG_COMMIT");
    expect_register(REG_ID, ID_VALUE, '1, "ID");
    expect_register(REG_STATUS, 32'h0, '1, "STATUS");
    expect_reset_registers();
  endtask

  task automatic run_workload();
    logic [255:0] record;
    realtime arrival;
    realtime first_arrival = 0;
    realtime last_arrival = 0;
    bit present;
    int frames;
    frames = param_int("s0_frames");
    load_tables(HOP);
    commit_config("cfg_a");
    ready_mode = READY_RANDOM;
    channel_on(0);
    start_stream(param_int("s0_count"), 0);
    switch_off_when(param_int("s0_off"));
    wait_driven(param_int("s0_count"));
    for (int k = 0; k < frames; k++) begin
      next_record(record, arrival, $sformatf("frame %0d", k), present);
      if (!present) break;
      compare_record(record, file_record("s0", k), $sformatf("frame %0d", k));
      if (k == 0) first_arrival = arrival;
      // the last two frames close at the switch-off, not at a frame opening
      if (k == frames - 3) last_arrival = arrival;
    end
    register_segment(0, frames, NEVER);
    expect_no_record(1000.0, "after the switch-off");
    check_counters();
    expect_register(REG_STATUS, 32'h0, '1, "STATUS");
    $display("FIGURE frame_cycles %0.1f", (last_arrival - first_arrival) / real'(frames - 3) / period_rf);
  endtask

  task automatic run_idle();
    check_register_map();
    stream_fill = 1'b1;
    link_expect_ready = '{1'b1, 1'b1};
    link_free[0] = param_int("acq_off_events");
    link_free[1] = param_int("dig_off_events");
    #(real'(param_int("idle_ns")));
    wait (link_free[0] == 0 && link_free[1] == 0);
    #100.0;
    link_expect_ready = '{1'b0, 1'b0};
    stream_fill = 1'b0;
    check_counters();
    expect_register(REG_STATUS, 32'h0, '1, "STATUS");
    expect_no_record(0.0, "with the channel off");
  endtask

  task automatic run_reset_each();
    longint kill;
    logic [31:0] data;
    bit error;
    int cycles;
    bit abandoned;
    int lost_first;
    int lost_count;
    lost_first = param_int("mem_lost_first");
    lost_count = param_int("mem_lost_count");
    link_free[0] = param_int("pre_acq_off");
    link_free[1] = param_int("pre_dig_off");
    wait (link_free[0] == 0 && link_free[1] == 0);
    #100.0;
    expect_counter(0, param("pre_acq_off"));
    expect_counter(1, param("pre_dig_off"));
    load_tables(256);
    commit_config("cfg_a");
    channel_on(0);
    start_stream(param_int("s0_count"), 0);
    wait_driven(param_int("acq_reset_at"));
    #(random_fraction());
    pulse_reset(1, 8.0 * PERIOD_ACQ);
    #100.0;
    expect_counter(0, 0);
    expect_counter(1, param("pre_dig_off"));
    wait_driven(param_int("dig_reset_at"));
    #(random_fraction());
    pulse_reset(2, 8.0 * PERIOD_DIG);
    #100.0;
    expect_counter(1, 0);
    wait_driven(param_int("mem_hold_at"));
    ready_beats = 2;
    ready_mode = READY_BEATS;
    wait_driven(param_int("mem_reset_at"));
    #(random_fraction());
    pulse_reset(3, 80.0);
    ready_mode = READY_HIGH;
    wait_driven(param_int("rf_hold_at"));
    ready_mode = READY_LOW;
    wait_driven(param_int("rf_reset_at"));
    #(random_fraction());
    stop_stream();
    kill = rf_edge;
    pulse_reset(0, 80.0);
    expect_counter(9, 0);
    #300.0;
    ready_mode = READY_HIGH;
    expect_segment(0, 0, lost_first);
    expect_segment(0, lost_first + lost_count, param_int("rf_kept") - lost_first - lost_count);
    register_segment(0, param_int("s0_frames"), kill);

    // the channel bit survived rst_rf_n: a new stream start from the same START_TS
    open_segment(1);
    #200.0;
    start_stream(param_int("s1_count"), 0);
    switch_off_when(param_int("s1_off"));
    wait_driven(param_int("s1_count"));
    expect_segment(1, 0, param_int("s1_frames"));
    register_segment(1, param_int("s1_frames"), NEVER);
    expect_no_record(1000.0, "after segment 1");

    // link and record resets with the channel off and the clocks gated
    pulse_reset(1, 8.0 * PERIOD_ACQ);
    #(50.0 * random_fraction());
    pulse_reset(2, 8.0 * PERIOD_DIG);
    #(50.0 * random_fraction());
    pulse_reset(3, 80.0);
    #300.0;
    expect_counter(11, 0);
    expect_counter(12, 0);
    commit_config("cfg_b");

    channel_on(2);
    start_stream(param_int("s2_count"), 0);
    wait_driven(param_int("apb_reset_at"));
    apb_reset_armed = 1'b1;
    apb_transfer(1'b0, REG_CNT_FRAMES, '0, data, error, cycles, abandoned);
    if (!abandoned) fail("rst_apb_n did not meet the bridge read in flight");
    #80.0;
    rst_apb_n = 1'b1;
    expect_register(REG_ID, ID_VALUE, '1, "ID after rst_apb_n");
    expect_counter(10, 0);
    expect_reset_registers();
    wait_driven(param_int("s2_count"));
    expect_segment(2, 0, param_int("s2_frames"));
    register_segment(2, param_int("s2_frames"), NEVER);
    expect_no_record(1000.0, "after rst_apb_n");
    plain_segment(3);
    expect_no_record(1000.0, "after segment 3");
    check_counter_set("mid_");

    // rst_rf_n alone with the channel off and the clocks stopped, then a switch-on without a commit
    #(real'(param_int("stop_ns")));
    pulse_reset(0, 80.0);
    #300.0;
    expect_rf_counters_clear();
    expect_register(REG_STATUS, 32'h0, '1, "STATUS after rst_rf_n");

    // on and off again with no stream, so that only the drain timer holds the root and T open
    reg_write(REG_CTRL, 32'h1);
    #300.0;
    reg_write(REG_CTRL, 32'h0);
    #300.0;
    plain_segment(4);
    expect_no_record(1000.0, "after segment 4");

    // the same inside rst_dig_n, so that the clk_rf reset hold is already up when rst_rf_n comes
    commit_config("cfg_b");
    #(real'(param_int("stop_ns")));
    rst_dig_n = 1'b0;
    #(20.0 + 20.0 * random_fraction());
    pulse_reset(0, 80.0);
    #(20.0 * random_fraction());
    rst_dig_n = 1'b1;
    #300.0;
    expect_rf_counters_clear();
    expect_register(REG_STATUS, 32'h0, '1, "STATUS after rst_rf_n");
    plain_segment(5);
    expect_no_record(1000.0, "after segment 5");
    check_counters();
  endtask

  task automatic run_reset_all();
    longint kill;
    int driven;
    int received;
    int kept_low;
    int kept_high;
    int complete;
    int first;
    int step;
    int count;
    int position [2];
    logic [15:0] placed [2];
    logic [15:0] decided [2];
    logic [255:0] record;
    logic [255:0] expected;
    logic [255:0] other;
    realtime arrival;
    realtime release_time = 0;
    bit present;
    int lost_flag;
    int outcome_a;
    int outcome_b;
    int outcome_c;
    int written;
    int total;
    string pattern;

    // every reset at once from a running state
    load_tables(256);
    commit_config("cfg_a");
    channel_on(0);
    start_stream(param_int("s0_count"), 0);
    wait_driven(param_int("all_reset_low") + random_below(param_int("all_reset_span")));
    #(random_fraction());
    stop_stream();
    driven = segment_driven;
    kill = rf_edge;
    rst_rf_n = 1'b0;
    rst_acq_n = 1'b0;
    rst_dig_n = 1'b0;
    rst_mem_n = 1'b0;
    rst_apb_n = 1'b0;
    #(80.0 + 20.0 * random_fraction());
    rst_rf_n = 1'b1;
    rst_acq_n = 1'b1;
    rst_dig_n = 1'b1;
    rst_mem_n = 1'b1;
    rst_apb_n = 1'b1;
    #400.0;
    kept_high = (driven - 1) / HOP - 3;
    kept_low = (driven - 41) / HOP - 3;
    received = rx_queue.size();
    $display("all resets after sample %0d: %0d records out, %0d to %0d allowed", driven, received, kept_low, kept_high);
    if (received < kept_low || received > kept_high)
      fail($sformatf("%0d records before the resets, expected %0d to %0d", received, kept_low, kept_high));
    for (int k = 0; k < received; k++) expect_record(file_record("s0", k), $sformatf("segment 0 frame %0d", k));
    complete = driven >= N ? (driven - N) / HOP + 1 : 0;
    register_segment(0, complete, kill);
    expect_reset_registers();
    expect_register(REG_STATUS, 32'h0, '1, "STATUS");
    for (int i = 0; i < COUNTERS; i++) expect_counter(i, 0);

    // link resets swept across one transfer per link
    placed = '{16'h0, 16'h0};
    decided = '{16'h0, 16'h0};
    first = param_int("sweep_first");
    step = param_int("sweep_step");
    count = param_int("sweep_count");
    for (int link = 0; link < 2; link++) begin
      position[link] = 0;
      for (int p = 0; p < link_length[link]; p++) if (event_segment[link_list[link][p]] < 1) position[link]++;
    end
    commit_config("cfg_b");
    channel_on(1);
    start_stream(param_int("s1_count"), 0);
    for (int i = 0; i < count; i++) begin
      wait (link_presented[0] == position[0] + i);
      #(0.8 * real'(i));
      pulse_reset(1, 8.0 * PERIOD_ACQ);
      wait (link_presented[1] == position[1] + i);
      #(1.0 * real'(i));
      pulse_reset(2, 8.0 * PERIOD_DIG);
    end
    switch_off_when(param_int("s1_off"));
    wait_driven(param_int("s1_count"));
    for (int k = 0; k < param_int("s1_frames"); k++) begin
      int sweep;
      next_record(record, arrival, $sformatf("segment 1 frame %0d", k), present);
      if (!present) break;
      expected = file_record("s1", k);
      other = file_record("s1_alt", k);
      sweep = -1;
      if (k >= first && (k - first) % step == 0) sweep = (k - first) / step;
      if (k + 1 >= first && (k + 1 - first) % step == 0) sweep = (k + 1 - first) / step;
      if (sweep >= 0 && sweep < count) begin
        if (!decided[0][sweep]) begin
          decided[0][sweep] = 1'b1;
          placed[0][sweep] = {record[77], record[59:48]} !== {other[77], other[59:48]};
        end
        if (!decided[1][sweep]) begin
          decided[1][sweep] = 1'b1;
          placed[1][sweep] = {record[78], record[71:60]} !== {other[78], other[71:60]};
        end
        if (!placed[0][sweep]) {expected[77], expected[59:48]} = {other[77], other[59:48]};
        if (!placed[1][sweep]) {expected[78], expected[71:60]} = {other[78], other[71:60]};
      end
      expected_record[1][k] = expected;
      compare_record(record, expected, $sformatf("segment 1 frame %0d", k));
    end
    trigger_frames[1] = param_int("s1_frames");
    pattern = "";
    for (int i = 0; i < count; i++) pattern = {pattern, placed[0][i] ? "1" : "0", placed[1][i] ? "1 " : "0 "};
    $display("link reset sweep, acq and dig event kept per step: %s", pattern);
    expect_no_record(1000.0, "after segment 1");

    // rst_mem_n swept across the record crossing
    first = param_int("mem_sweep_first");
    step = param_int("mem_sweep_step");
    count = param_int("mem_sweep_count");
    channel_on(2);
    start_stream(param_int("s2_count"), 0);
    for (int i = 0; i < count; i++) begin
      wait_driven((first + step * i + 4) * HOP);
      repeat (i) @(negedge clk_rf);
      #(0.2 * random_fraction());
      pulse_reset(3, 80.0);
      release_time = $realtime;
    end
    switch_off_when(param_int("s2_off"));
    wait_driven(param_int("s2_count"));
    drain(2000.0);
    total = param_int("s2_frames");
    lost_flag = 0;
    outcome_a = 0;
    outcome_b = 0;
    outcome_c = 0;
    written = 0;
    foreach (rx_time[i]) if (rx_time[i] > release_time) written++;
    for (int k = 0; k < total; k++) begin
      bit swept;
      expected = file_record("s2", k);
      expected_record[2][k] = expected;
      swept = k >= first && (k - first) % step == 0 && (k - first) / step < count;
      if (lost_flag == 2) begin
        // the swept record before was not delivered; this one tells whether it was counted lost
        if (rx_queue.size() > 0 && rx_queue[0][80]) outcome_c++;
        else outcome_b++;
        lost_flag = rx_queue.size() > 0 ? int'(rx_queue[0][80]) : 0;
      end
      expected[80] = lost_flag[0];
      lost_flag = 0;
      if (swept && (rx_queue.size() == 0 || rx_queue[0][47:0] !== expected[47:0])) begin
        lost_flag = 2;
        continue;
      end
      if (swept) outcome_a++;
      next_record(record, arrival, $sformatf("segment 2 frame %0d", k), present);
      if (!present) break;
      compare_record(record, expected, $sformatf("segment 2 frame %0d", k));
    end
    trigger_frames[2] = total;
    $display("record crossing sweep: %0d delivered, %0d emptied with the ring, %0d counted lost",
             outcome_a, outcome_b, outcome_c);
    if (outcome_c == 0) fail("no rst_mem_n of the sweep caught a record request outstanding");
    expect_no_record(1000.0, "after segment 2");
    check_counters();
    expect_counter(8, outcome_c);
    expect_counter(12, written);
  endtask

  task automatic run_channel();
    longint kill;
    int fill_start;
    load_tables(HOP);
    commit_config("cfg_a");
    channel_on(0);
    start_stream(param_int("s0_count"), 0);
    stream_fill = 1'b1;
    switch_off_when(param_int("s0_off"));
    wait_driven(param_int("s0_count"));

    // switched on again while frames drain and the stream runs without a gap
    write_start(1);
    reg_write(REG_CTRL, 32'h1);
    #200.0;
    open_segment(1);
    fill_start = fill_driven + param_int("fill_samples");
    wait (fill_driven >= fill_start);
    start_stream(param_int("s1_count"), 2);

    // rst_rf_n with the channel on; the stream runs on through it
    wait_driven(param_int("rf_reset_at"));
    #(random_fraction());
    stop_stream();
    kill = rf_edge;
    pulse_reset(0, 80.0);
    fill_start = fill_driven + param_int("fill_after_reset");
    wait (fill_driven >= fill_start);
    open_segment(2);
    start_stream(param_int("s2_count"), 3);
    switch_off_when(param_int("s2_off"));
    wait_driven(param_int("s2_count"));
    stream_fill = 1'b0;

    expect_segment(0, 0, param_int("s0_frames"));
    register_segment(0, param_int("s0_frames"), NEVER);
    expect_segment(1, 0, param_int("rf_kept"));
    register_segment(1, param_int("s1_frames"), kill);
    expect_segment(2, 0, param_int("s2_frames"));
    register_segment(2, param_int("s2_frames"), NEVER);
    expect_no_record(1000.0, "after the last segment");
    check_counters();
    expect_register(REG_STATUS, 32'h0, '1, "STATUS");
  endtask

  task automatic run_tables();
    int frames;
    int switch_frame;
    int low;
    int high;
    longint window_done;
    longint twiddle_done;
    logic [255:0] record;
    logic [255:0] expected;
    logic [255:0] next;
    realtime arrival;
    bit present;
    longint unsigned start;
    load_tables(256);
    for (int w = 0; w < 256; w++) expect_register(REG_WINDOW + 12'(4 * w), window_memory[w], '1, "WINDOW");
    for (int r = 0; r < 64; r++) expect_register(REG_TWIDDLE0 + 12'(4 * r), {4'h0, twiddle0_memory[r]}, '1, "TWIDDLE0");
    for (int r = 0; r < 64; r++) expect_register(REG_TWIDDLE1 + 12'(4 * r), {4'h0, twiddle1_memory[r]}, '1, "TWIDDLE1");
    write_config("cfg_a");
    expect_config("cfg_a");
    write_start(0);
    start = param("s0_start");
    expect_register(REG_START_LO, start[31:0], '1, "START_TS_LO");
    expect_register(REG_START_HI, {16'h0, start[47:32]}, '1, "START_TS_HI");
    reg_write(REG_CFG_COMMIT, 32'h1);
    channel_on(0);
    start_stream(param_int("s0_count"), 0);

    // access rules with the channel on
    wait_driven(param_int("refuse_at"));
    expect_refused(1'b0, REG_TWIDDLE0 + 12'(4 * 5), '0, "twiddle 0 with RF_ON");
    expect_refused(1'b1, REG_TWIDDLE1 + 12'(4 * param_int("refused_twiddle_addr")), 32'(param("refused_twiddle_value")),
                   "twiddle 1 with RF_ON");
    expect_refused(1'b1, REG_WINDOW + 12'(4 * param_int("win0_late_addr")), 32'(param("refused_window_value")),
                   "window write to the committed window");
    expect_refused(1'b1, REG_START_LO, random_word(), "START_TS_LO with RF_ON");
    expect_refused(1'b1, REG_START_HI, random_word(), "START_TS_HI with RF_ON");
    expect_register(REG_START_LO, start[31:0], '1, "START_TS_LO after a refused write");
    expect_register(REG_START_HI, {16'h0, start[47:32]}, '1, "START_TS_HI after a refused write");
    expect_register(REG_WINDOW + 12'(4 * param_int("win0_late_addr")), window_memory[param_int("win0_late_addr")], '1,
                    "WINDOW after a refused write");
    expect_register(REG_WINDOW, window_memory[0], '1, "WINDOW read while streaming");
    expect_register(REG_WINDOW + 12'(4 * 64), window_memory[64], '1, "WINDOW read while streaming");
    wait_driven(param_int("win1_early_at"));
    reg_write(REG_WINDOW + 12'(4 * param_int("win1_early_addr")), 32'(param("win1_early_value")));
    expect_register(REG_WINDOW + 12'(4 * param_int("win1_early_addr")), 32'(param("win1_early_value")), '1, "WINDOW 1");

    // switch to window 1, then rewrite window 0 while frames still use it
    wait_driven(param_int("commit_at"));
    write_config("cfg_b");
    low = opened(segment_driven);
    reg_write(REG_CFG_COMMIT, 32'h1);
    high = opened(segment_driven);
    reg_write(REG_WINDOW + 12'(4 * param_int("win0_late_addr")), 32'(param("win0_late_value")));
    window_done = rf_edge;

    // twiddle and window writes just after the switch-off, while the last frame drains
    switch_off_when(param_int("s0_off"));
    reg_write(REG_TWIDDLE1 + 12'(4 * param_int("twiddle1_addr")), 32'(param("twiddle1_value")));
    twiddle_done = rf_edge;
    reg_write(REG_TWIDDLE0 + 12'(4 * param_int("twiddle0_addr")), 32'(param("twiddle0_value")));
    reg_write(REG_WINDOW + 12'(4 * param_int("win1_off_addr")), 32'(param("win1_off_value")));
    wait_driven(param_int("s0_count"));

    frames = param_int("s0_frames");
    switch_frame = -1;
    for (int k = 0; k < frames; k++) begin
      next_record(record, arrival, $sformatf("segment 0 frame %0d", k), present);
      if (!present) break;
      expected = file_record("s0", k);
      if (switch_frame >= 0) begin
        expected = file_record("s0_b", k);
      end else begin
        next = file_record("s0_b", k);
        next[79] = 1'b1;
        if ($countones(record ^ next) < $countones(record ^ expected)) begin
          expected = next;
          switch_frame = k;
        end
      end
      expected_record[0][k] = expected;
      compare_record(record, expected, $sformatf("segment 0 frame %0d", k));
    end
    trigger_frames[0] = frames;
    $display("configuration with window 1 applied from frame %0d (commit allows %0d to %0d)", switch_frame, low, high);
    if (switch_frame < low || switch_frame > high)
      fail($sformatf("configuration applied from frame %0d, commit allows %0d to %0d", switch_frame, low, high));
    if (switch_frame > 0 && window_done <= frame_last_edge[0][switch_frame - 1] + 6)
      fail("window 0 write completed while a frame still used window 0");
    if (twiddle_done <= frame_last_edge[0][frames - 1] + N + 6)
      fail("twiddle write completed while the last frame was in the FFT");
    expect_no_record(1000.0, "after segment 0");

    expect_register(REG_TWIDDLE1 + 12'(4 * param_int("refused_twiddle_addr")),
                    {4'h0, twiddle1_memory[param_int("refused_twiddle_addr")]}, '1, "TWIDDLE1 after a refused write");
    expect_register(REG_TWIDDLE1 + 12'(4 * param_int("twiddle1_addr")), 32'(param("twiddle1_value")), '1, "TWIDDLE1");
    expect_register(REG_TWIDDLE0 + 12'(4 * param_int("twiddle0_addr")), 32'(param("twiddle0_value")), '1, "TWIDDLE0");
    expect_register(REG_WINDOW + 12'(4 * param_int("win0_late_addr")), 32'(param("win0_late_value")), '1, "WINDOW 0");
    expect_register(REG_WINDOW + 12'(4 * param_int("win1_off_addr")), 32'(param("win1_off_value")), '1, "WINDOW 1");
    plain_segment(1);
    expect_no_record(1000.0, "after segment 1");
    check_counters();
  endtask

  task automatic run_backpressure();
    int frames;
    frames = param_int("s0_frames");
    load_tables(HOP);
    commit_config("cfg_a");
    ready_mode = READY_LOW;
    channel_on(0);
    start_stream(param_int("s0_count"), 0);
    switch_off_when(param_int("s0_off"));
    wait_driven(param_int("s0_count"));
    drain(2000.0);
    if (rx_queue.size() != 0) fail("a record passed with rec_tready low");
    ready_mode = READY_RANDOM;
    expect_record(file_record("s0", 0), "frame 0 from the output register");
    for (int k = frames - 256; k < frames; k++) expect_record(file_record("s0", k), $sformatf("frame %0d", k));
    register_segment(0, frames, NEVER);
    expect_no_record(1000.0, "beyond the newest 256");
    check_counters();
  endtask

  task automatic run_events();
    load_tables(HOP);
    commit_config("cfg_a");
    ready_mode = READY_RANDOM;
    channel_on(0);
    start_stream(param_int("s0_count"), 0);
    wait_driven(param_int("fifo_check_at"));
    @(negedge clk_dig);
    #0.1;
    // the waiting event may sit in the FIFO or in the alignment unit's head register
    if (link_accepted[1] != param_int("fifo_check_accepted") && link_accepted[1] != param_int("fifo_check_accepted") + 1)
      fail($sformatf("%0d digital events taken behind a waiting head, expected %0d or %0d", link_accepted[1],
                     param_int("fifo_check_accepted"), param_int("fifo_check_accepted") + 1));
    if (dig_evt_ready !== 1'b0) fail("dig_evt_ready high with the FIFO full");
    switch_off_when(param_int("s0_off"));
    wait_driven(param_int("s0_count"));
    expect_segment(0, 0, param_int("s0_frames"));
    register_segment(0, param_int("s0_frames"), NEVER);
    expect_no_record(500.0, "after the switch-off");
    link_free[0] = param_int("post_acq");
    link_free[1] = param_int("post_dig");
    wait (link_free[0] == 0 && link_free[1] == 0);
    #100.0;
    check_counters();
  endtask

  task automatic run_fullscale();
    load_tables(HOP);
    commit_config("cfg_a");
    plain_segment(0);
    expect_no_record(1000.0, "after the switch-off");
    check_counters();
  endtask

  task automatic run_reconfig();
    string block [4] = '{"s0_a", "s0_b", "s0_c", "s0_d"};
    int low [4] = '{0, 0, 0, 0};
    int high [4] = '{0, 0, 0, 0};
    int applied [4];
    int current;
    logic [255:0] record;
    logic [255:0] expected;
    logic [255:0] next;
    realtime arrival;
    bit present;
    int frames;
    load_tables(256);
    commit_config("cfg_a");
    channel_on(0);
    start_stream(param_int("s0_count"), 0);
    wait_driven(param_int("commit_b_at"));
    write_config("cfg_b");
    low[1] = opened(segment_driven);
    reg_write(REG_CFG_COMMIT, 32'h1);
    high[1] = opened(segment_driven);
    // this commit is held until both units have loaded the previous one
    write_config("cfg_c");
    low[2] = opened(segment_driven);
    reg_write(REG_CFG_COMMIT, 32'h1);
    high[2] = opened(segment_driven);
    #50.0;
    expect_register(REG_STATUS, 32'h1, '1, "STATUS with a commit pending");
    wait_driven(param_int("commit_d_at"));
    write_config("cfg_d");
    low[3] = opened(segment_driven);
    reg_write(REG_CFG_COMMIT, 32'h1);
    high[3] = opened(segment_driven);
    #50.0;
    expect_register(REG_STATUS, 32'h1, '1, "STATUS with a commit pending");
    wait_driven(param_int("status_clear_at"));
    expect_register(REG_STATUS, 32'h0, '1, "STATUS after the commit applied");
    switch_off_when(param_int("s0_off"));
    wait_driven(param_int("s0_count"));
    frames = param_int("s0_a_frames");
    current = 0;
    applied = '{0, -1, -1, -1};
    for (int k = 0; k < frames; k++) begin
      next_record(record, arrival, $sformatf("frame %0d", k), present);
      if (!present) break;
      expected = file_record(block[current], k);
      if (current < 3) begin
        next = file_record(block[current + 1], k);
        next[79] = 1'b1;
        if ($countones(record ^ next) < $countones(record ^ expected)) begin
          current++;
          applied[current] = k;
          expected = next;
        end
      end
      expected_record[0][k] = expected;
      compare_record(record, expected, $sformatf("frame %0d under configuration %0d", k, current));
    end
    trigger_frames[0] = frames;
    $display("configurations applied from frames %0d %0d %0d", applied[1], applied[2], applied[3]);
    for (int c = 1; c < 4; c++)
      if (applied[c] < low[c] || applied[c] > high[c])
        fail($sformatf("configuration %0d applied from frame %0d, its commit allows %0d to %0d", c, applied[c], low[c], high[c]));
    if (applied[2] < applied[1] + 2) fail("a commit was taken before the previous snapshot was loaded");
    expect_no_record(1000.0, "after the switch-off");
    check_counters();
  endtask

  task automatic run_stream_break();
    int fill_start;
    load_tables(HOP);
    commit_config("cfg_a");
    double_at = param_int("double_at");
    channel_on(0);
    start_stream(param_int("s0_count"), 0);
    stream_fill = 1'b1;
    wait_driven(param_int("s0_count"));
    double_at = -1;

    // no stream start is taken after a break
    fill_start = fill_driven + param_int("fill_samples") / 2;
    wait (fill_driven >= fill_start);
    stream_fill = 1'b0;
    repeat (8) @(negedge clk_rf);
    stream_fill = 1'b1;
    fill_start = fill_driven + param_int("fill_samples") / 2;
    wait (fill_driven >= fill_start);
    stream_fill = 1'b0;
    expect_segment(0, 0, param_int("s0_frames"));
    register_segment(0, param_int("s0_frames"), NEVER);
    expect_no_record(1000.0, "after the early sample");
    expect_register(REG_STATUS, 32'h2, '1, "STATUS after a break");
    expect_counter(10, 1);

    reg_write(REG_CTRL, 32'h0);
    #300.0;
    channel_on(1);
    expect_register(REG_STATUS, 32'h0, '1, "STATUS after RF_ON set again");
    skip_at = param_int("skip_at");
    start_stream(param_int("s1_count"), 0);
    wait_driven(param_int("s1_count"));
    skip_at = -1;
    expect_segment(1, 0, param_int("s1_frames"));
    register_segment(1, param_int("s1_frames"), NEVER);
    expect_no_record(1000.0, "after the missing sample");
    expect_register(REG_STATUS, 32'h2, '1, "STATUS after a break");
    expect_counter(10, 2);

    reg_write(REG_CTRL, 32'h0);
    #300.0;
    plain_segment(2);
    expect_no_record(1000.0, "after segment 2");
    expect_register(REG_STATUS, 32'h0, '1, "STATUS");
    check_counters();
  endtask

  initial begin : main
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_rf));
    void'($value$plusargs("max_errors=%d", error_limit));
    random_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
    if (random_state == 0) random_state = 1;
    noise_state = 32'h2545F491 ^ (seed * 32'h9E3779B1);
    if (noise_state == 0) noise_state = 1;
    clock_phase[0] = period_rf * random_fraction();
    clock_phase[1] = PERIOD_ACQ * random_fraction();
    clock_phase[2] = PERIOD_DIG * random_fraction();
    clock_phase[3] = PERIOD_MEM * random_fraction();
    clock_phase[4] = PERIOD_APB * random_fraction();
    case_folder = {"tests/cases/", test, "/"};
    load_case();
    fork
      begin
        #(1000.0 * real'(param_int("watchdog_us")));
        fail("watchdog expired");
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    clocks_on = 1'b1;
    power_up();
    case (test)
      "workload": run_workload();
      "idle": run_idle();
      "reset_each": run_reset_each();
      "reset_all": run_reset_all();
      "channel": run_channel();
      "tables": run_tables();
      "backpressure": run_backpressure();
      "events": run_events();
      "fullscale": run_fullscale();
      "reconfig": run_reconfig();
      "stream_break": run_stream_break();
      default: fail({"unknown test ", test});
    endcase
    check_triggers();
    report_internal();
    if (trigger_latency >= 0) $display("FIGURE trigger_latency_cycles %0d", trigger_latency);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
