`timescale 1ns/1ps

module power_window;

  string test = "workload";
  string dump_path;
  real settle_ns = 500.0;

  // the dump runs on to the end of the run, and scripts/power_vcd_window.py keeps the window
  initial begin
    void'($value$plusargs("test=%s", test));
    if ($value$plusargs("power_vcd=%s", dump_path)) begin
      if (test == "workload") begin
        // four frames into the stream every unit holds a frame
        wait (penpont_mkr_tb.current_segment == 0 && penpont_mkr_tb.segment_driven >= 4 * penpont_mkr_tb.N);
      end else begin
        // The idle phase opens with a burst of link events taken with the channel off. The window starts after
        // it, so that it holds the block at rest with only the input stream and the clocks running.
        wait (penpont_mkr_tb.stream_fill);
        #(settle_ns);
        wait (penpont_mkr_tb.link_free[0] == 0 && penpont_mkr_tb.link_free[1] == 0);
      end
      $dumpfile(dump_path);
      $dumpvars(0, penpont_mkr_tb.dut);
    end
  end

endmodule

bind penpont_mkr_tb power_window u_power_window ();
