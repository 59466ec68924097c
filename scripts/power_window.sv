`timescale 1ns/1ps

module power_window;

  string test = "workload";
  string dump_path;
  real settle_ns = 500.0;
  longint window_ps = 0;
  realtime opened_ns;
  int accepted [2];

  // the dump runs on to the end of the run, and scripts/power_vcd_window.py keeps the window
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("power_window_ps=%d", window_ps));
    if ($value$plusargs("power_vcd=%s", dump_path)) begin
      if (test == "workload") begin
        // four frames into the stream every unit holds a frame
        wait (penpont_mkr_tb.current_segment == 0 && penpont_mkr_tb.segment_driven >= 4 * penpont_mkr_tb.N);
      end else begin
        // The idle phase offers link events with the channel off for longer than the window lasts. The window
        // opens once the stream has filled and settled, so that it holds the links dropping events.
        wait (penpont_mkr_tb.stream_fill);
        #(settle_ns);
      end
      $dumpfile(dump_path);
      $dumpvars(0, penpont_mkr_tb.dut);

      // events taken inside the window
      if (test != "workload" && window_ps > 0) begin
        opened_ns = $realtime;
        accepted = penpont_mkr_tb.link_accepted;
        #(real'(window_ps) / 1000.0);
        $display("WINDOW from_ps %0d length_ps %0d acq_events %0d dig_events %0d acq_offering %0d dig_offering %0d",
                 longint'(opened_ns * 1000.0), window_ps, penpont_mkr_tb.link_accepted[0] - accepted[0],
                 penpont_mkr_tb.link_accepted[1] - accepted[1], penpont_mkr_tb.link_free[0] > 0,
                 penpont_mkr_tb.link_free[1] > 0);
      end
    end
  end

endmodule

bind penpont_mkr_tb power_window u_power_window ();
