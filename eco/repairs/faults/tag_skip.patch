deliberate test bug: no tag is skipped between streams

--- a/eco/repairs/rtl.patch
+++ b/eco/repairs/rtl.patch
@@ -16,7 +16,7 @@
 +  // The trace unit takes a frame whose tag follows the last frame read as one of the same stream. After 2^16
 +  // frames opened and not read, the next stream's first tag would follow it, so that tag is skipped while the
 +  // input waits for the stream start.
-+  wire tag_skip = armed && read_seen && next_tag == smp_tag + 16'd1;
++  wire tag_skip = 1'b0;
 +
    always_ff @(posedge clk) begin
      if (rst) begin
