deliberate test bug: the reset configuration holds its window against a waiting write

--- a/eco/repairs/rtl.patch
+++ b/eco/repairs/rtl.patch
@@ -148,7 +148,7 @@
      if (rf_on) begin
        window_held = (win_in_use && (win_active & WINDOW_MASK) == target_window)
 -                 || (applied_window & WINDOW_MASK) == target_window;
-+                 || (applied_loaded && (applied_window & WINDOW_MASK) == target_window);
++                 || (applied_window & WINDOW_MASK) == target_window;
      end else begin
        window_held = input_busy || window_busy;
      end
