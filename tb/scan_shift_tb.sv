`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int LONGEST = 4096;

  logic clock = 1'b0;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  int chain_length [CHAINS];
  logic chain_inverted [CHAINS];
  logic [LONGEST-1:0] sent [CHAINS];
  int errors = 0;
  int chain_errors [CHAINS];
  int failed_chains = 0;
  int checked = 0;
  int cycles;
  logic [31:0] lfsr = 32'h1d872b41;

  // every domain shifts at 100 MHz in the shift mode
  always #5 clock = !clock;

  penpont_mkr dut (
    .clk_rf         (clock),
    .rst_rf_n       (1'b1),
    .rf_iq_valid    (1'b0),
    .rf_iq_data     (32'd0),
    .rf_trig        (),
    .rf_trig_marker (),
    .clk_acq        (clock),
    .rst_acq_n      (1'b1),
    .acq_evt_valid  (1'b0),
    .acq_evt_ready  (),
    .acq_evt_time   (48'd0),
    .clk_dig        (clock),
    .rst_dig_n      (1'b1),
    .dig_evt_valid  (1'b0),
    .dig_evt_ready  (),
    .dig_evt_time   (48'd0),
    .clk_mem        (clock),
    .rst_mem_n      (1'b1),
    .rec_tvalid     (),
    .rec_tready     (1'b0),
    .rec_tdata      (),
    .rec_tlast      (),
    .pclk           (clock),
    .rst_apb_n      (1'b1),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      (12'd0),
    .apb_pwdata     (32'd0),
    .apb_prdata     (),
    .apb_pready     (),
    .apb_pslverr    (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  initial begin
    `include "chains.svh"
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_errors[chain] = 0;
      if (chain_length[chain] + 512 > cycles) begin
        cycles = chain_length[chain] + 512;
      end
    end

    // pseudo-random bits into every chain at once
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        scan_in[chain] = lfsr[0];
        sent[chain][cycle % LONGEST] = lfsr[0];
      end

      // a bit sent L edges ago shows on the output once the chain of L registers is full
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= chain_length[chain]) begin
          checked++;
          if (scan_out[chain] !== (sent[chain][(cycle - chain_length[chain]) % LONGEST] ^ chain_inverted[chain])) begin
            errors++;
            chain_errors[chain]++;
            if (errors <= 10) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       sent[chain][(cycle - chain_length[chain]) % LONGEST] ^ chain_inverted[chain]);
            end
          end
        end
      end
    end

    $display("scan shift: %0d bits compared over %0d cycles, %0d mismatches", checked, cycles, errors);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d registers, %0d mismatches", chain, chain_length[chain], chain_errors[chain]);
      if (chain_errors[chain] != 0) begin
        failed_chains++;
      end
    end
    $display("%0d passed, %0d failed", CHAINS - failed_chains, failed_chains);
    $finish;
  end

endmodule
