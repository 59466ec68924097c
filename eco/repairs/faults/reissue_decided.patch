deliberate test bug: a transfer issued again after a crossing reset is decided again

--- a/eco/repairs/rtl.patch
+++ b/eco/repairs/rtl.patch
@@ -107,7 +107,7 @@
 -  assign launch_rf   = apb_state == APB_IDLE && apb_psel && access_rf && !rst_apb_rf;
 +  // The transfer issued again keeps the decision that it was first given, because rst_rf_n returns the committed
 +  // window that refusal reads to the reset configuration's.
-+  assign launch_rf   = apb_state == APB_IDLE && apb_psel && (access_rf || reissue_rf) && !rst_apb_rf;
++  assign launch_rf   = apb_state == APB_IDLE && apb_psel && access_rf && !rst_apb_rf;
    assign launch_mem  = apb_state == APB_IDLE && apb_psel && access_mem && !rst_apb_mem;
    assign write_local = apb_state == APB_DONE && apb_psel && apb_penable && apb_pwrite && !apb_pslverr;
  
