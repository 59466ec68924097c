`timescale 1ns/1ps

module x_reset_tb;

  localparam int RESET_PCLK_CYCLES  = 16;
  localparam int SETTLE_PCLK_CYCLES = 10;
  localparam int RUN_PCLK_CYCLES    = 300;
  localparam int IDLE_PCLK_CYCLES   = 20;
  localparam int MIN_RESET_EDGES    = 8;

  logic clk_rf  = 1'b0;
  logic clk_acq = 1'b0;
  logic clk_dig = 1'b0;
  logic clk_mem = 1'b0;
  logic pclk    = 1'b0;

  always #0.4705 clk_rf  = !clk_rf;
  always #0.8    clk_acq = !clk_acq;
  always #1.0    clk_dig = !clk_dig;
  always #0.625  clk_mem = !clk_mem;
  always #5.0    pclk    = !pclk;

  logic rst_rf_n  = 1'b0;
  logic rst_acq_n = 1'b0;
  logic rst_dig_n = 1'b0;
  logic rst_mem_n = 1'b0;
  logic rst_apb_n = 1'b0;

  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = 12'd0;
  logic [31:0] apb_pwdata  = 32'd0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        rf_trig;
  logic [4:0]  rf_trig_marker;
  logic        acq_evt_ready;
  logic        dig_evt_ready;
  logic        rec_tvalid;
  logic [63:0] rec_tdata;
  logic        rec_tlast;
  logic [7:0]  scan_out;

  penpont_mkr u_dut (
    .clk_rf         (clk_rf),
    .rst_rf_n       (rst_rf_n),
    .rf_iq_valid    (1'b0),
    .rf_iq_data     (32'd0),
    .rf_trig        (rf_trig),
    .rf_trig_marker (rf_trig_marker),
    .clk_acq        (clk_acq),
    .rst_acq_n      (rst_acq_n),
    .acq_evt_valid  (1'b0),
    .acq_evt_ready  (acq_evt_ready),
    .acq_evt_time   (48'd0),
    .clk_dig        (clk_dig),
    .rst_dig_n      (rst_dig_n),
    .dig_evt_valid  (1'b0),
    .dig_evt_ready  (dig_evt_ready),
    .dig_evt_time   (48'd0),
    .clk_mem        (clk_mem),
    .rst_mem_n      (rst_mem_n),
    .rec_tvalid     (rec_tvalid),
    .rec_tready     (1'b1),
    .rec_tdata      (rec_tdata),
    .rec_tlast      (rec_tlast),
    .pclk           (pclk),
    .rst_apb_n      (rst_apb_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // control outputs, checked from the release of the resets to the end
  localparam int OUTPUTS = 9;

  logic       checking = 1'b0;
  logic [OUTPUTS-1:0] unknown;
  logic [OUTPUTS-1:0] seen_unknown = '0;
  realtime    first_unknown [OUTPUTS];
  string      output_name [OUTPUTS] = '{
    "rf_trig", "rf_trig_marker", "acq_evt_ready", "dig_evt_ready", "rec_tvalid",
    "rec_tlast", "apb_pready", "apb_pslverr", "scan_out"
  };

  assign unknown[0] = $isunknown(rf_trig);
  assign unknown[1] = $isunknown(rf_trig_marker);
  assign unknown[2] = $isunknown(acq_evt_ready);
  assign unknown[3] = $isunknown(dig_evt_ready);
  assign unknown[4] = $isunknown(rec_tvalid);
  assign unknown[5] = $isunknown(rec_tlast);
  assign unknown[6] = $isunknown(apb_pready);
  assign unknown[7] = $isunknown(apb_pslverr);
  assign unknown[8] = $isunknown(scan_out);

  // sampled between the edges of the fastest clock
  always @(negedge clk_rf) begin
    if (checking) begin
      for (int i = 0; i < OUTPUTS; i++) begin
        if (unknown[i] && !seen_unknown[i]) begin
          seen_unknown[i]  = 1'b1;
          first_unknown[i] = $realtime;
        end
      end
    end
  end

  // clean rising edges of the clk_rf regions while the watched reset is asserted
  // an X enable makes the gate cell pass X pulses, which the flip-flop models take as
  // edges, so only 0 to 1 transitions count as the edges that a reset needs
  localparam int REGIONS = 3;

  int                 phase = 4;

  logic [REGIONS-1:0] region_clock;
  logic [REGIONS-1:0] region_last = '0;
  logic               watched_reset;
  logic               watching = 1'b0;
  int                 reset_edges [REGIONS];
  int                 idle_edges [REGIONS];
  string              region_name [REGIONS] = '{"A", "F", "T"};

  assign region_clock = {u_dut.u_clocking.clk_rf_t, u_dut.u_clocking.clk_rf_f, u_dut.u_clocking.clk_rf_a};

  always @(region_clock) begin
    for (int i = 0; i < REGIONS; i++) begin
      if (region_last[i] === 1'b0 && region_clock[i] === 1'b1) begin
        if (watching && watched_reset === 1'b1) begin
          reset_edges[i]++;
        end
        if (!watching) begin
          idle_edges[i]++;
        end
      end
    end
    region_last = region_clock;
  end

  int passed = 0;
  int failed = 0;
  int wait_cycles;

  task automatic check_regions(input string reset_name, input logic expect_idle);
    for (int i = 0; i < REGIONS; i++) begin
      if (expect_idle && idle_edges[i] != 0) begin
        failed++;
        $display("FAIL region %s was not closed before %s: %0d edges in %0d idle pclk cycles",
                 region_name[i], reset_name, idle_edges[i], IDLE_PCLK_CYCLES);
      end else if (reset_edges[i] < MIN_RESET_EDGES) begin
        failed++;
        $display("FAIL region %s had %0d clean clock edges during %s, at least %0d needed",
                 region_name[i], reset_edges[i], reset_name, MIN_RESET_EDGES);
      end else begin
        passed++;
      end
    end
  endtask

  task automatic clear_counts();
    for (int i = 0; i < REGIONS; i++) begin
      reset_edges[i] = 0;
      idle_edges[i]  = 0;
    end
  endtask

  // one domain reset while the others run, channel off
  task automatic reset_alone(input int domain);
    string name;
    clear_counts();
    repeat (IDLE_PCLK_CYCLES) @(posedge pclk);
    watching = 1'b1;
    #1.3;
    case (domain)
      0: begin
        name      = "rst_acq_n";
        rst_acq_n = 1'b0;
      end
      1: begin
        name      = "rst_dig_n";
        rst_dig_n = 1'b0;
      end
      2: begin
        name      = "rst_mem_n";
        rst_mem_n = 1'b0;
      end
      3: begin
        name      = "rst_apb_n";
        rst_apb_n = 1'b0;
      end
      default: begin
        name     = "rst_rf_n";
        rst_rf_n = 1'b0;
      end
    endcase
    repeat (RESET_PCLK_CYCLES) @(posedge pclk);
    #1.3;
    rst_acq_n = 1'b1;
    rst_dig_n = 1'b1;
    rst_mem_n = 1'b1;
    rst_apb_n = 1'b1;
    rst_rf_n  = 1'b1;
    repeat (SETTLE_PCLK_CYCLES) @(posedge pclk);
    watching = 1'b0;
    check_regions(name, 1'b1);
  endtask

  always_comb begin
    case (phase)
      0:       watched_reset = u_dut.rst_rf_acq;
      1:       watched_reset = u_dut.rst_rf_dig;
      2:       watched_reset = u_dut.rst_rf_mem;
      3:       watched_reset = u_dut.rst_rf_apb;
      default: watched_reset = u_dut.rst_rf;
    endcase
  end

  initial begin
    // every domain at once
    phase    = 4;
    watching = 1'b1;
    repeat (RESET_PCLK_CYCLES) @(posedge pclk);
    #1.3;
    rst_rf_n  = 1'b1;
    rst_acq_n = 1'b1;
    rst_dig_n = 1'b1;
    rst_mem_n = 1'b1;
    rst_apb_n = 1'b1;
    checking  = 1'b1;
    repeat (SETTLE_PCLK_CYCLES) @(posedge pclk);
    watching = 1'b0;
    check_regions("the reset of every domain", 1'b0);
    repeat (RUN_PCLK_CYCLES) @(posedge pclk);

    // one register read, which must complete without a wait state
    #1;
    apb_psel  = 1'b1;
    apb_paddr = 12'h000;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    wait_cycles = 0;
    @(posedge pclk);
    while (apb_pready !== 1'b1 && wait_cycles < 16) begin
      wait_cycles++;
      @(posedge pclk);
    end
    if (apb_pready === 1'b1 && wait_cycles == 0 && apb_prdata === 32'h504E_4D4B && apb_pslverr === 1'b0) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL ID read after reset: pready %b after %0d wait cycles, prdata %h, pslverr %b",
               apb_pready, wait_cycles, apb_prdata, apb_pslverr);
    end
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;

    // each domain alone
    for (int domain = 0; domain < 5; domain++) begin
      phase = domain;
      reset_alone(domain);
    end

    checking = 1'b0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (seen_unknown[i]) begin
        failed++;
        $display("FAIL %s is X or Z at %0.3f ns, after the resets were released", output_name[i], first_unknown[i]);
      end else begin
        passed++;
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
