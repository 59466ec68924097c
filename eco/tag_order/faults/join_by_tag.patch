deliberate test bug: the record unit takes every result, and results and event fields are joined by tag

--- a/eco/tag_order/rtl.patch
+++ b/eco/tag_order/rtl.patch
@@ -32,7 +32,7 @@
    always_ff @(posedge clk) begin
      if (emit) begin
 -      ev_tag <= emit_tag;
-+      ev_seq <= done_seq[emit_slot];
++      ev_seq <= emit_tag;
        ev_start <= close_start;
        ev_fields <= {field_count[1][emit_slot], field_offset[1][emit_slot], field_valid[1][emit_slot],
                      field_count[0][emit_slot], field_offset[0][emit_slot], field_valid[0][emit_slot]};
@@ -91,7 +91,7 @@
 -  assign trig_complete = !done_distance[15];
 +  always_ff @(posedge clk) begin
 +    if (trig_valid) begin
-+      res_seq <= done_seq[trig_slot];
++      res_seq <= trig_tag;
 +    end
 +  end
  
@@ -158,7 +158,7 @@
 +  // clk_rf side: trace results of complete frames, one frame held
 +  // The results of a frame that a stop cut off are not taken, without counting a lost record, since that frame has
 +  // no event fields.
-+  assign res_take = res_valid && res_keep;
++  assign res_take = res_valid;
 +
    always_ff @(posedge clk_rf_t) begin
      if (rst_rf) begin
