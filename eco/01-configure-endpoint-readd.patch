diff --git a/rtl/ccm_cmd_seq.sv b/rtl/ccm_cmd_seq.sv
index b1d57b0..0b971fa 100644
--- a/rtl/ccm_cmd_seq.sv
+++ b/rtl/ccm_cmd_seq.sv
@@ -719,7 +719,10 @@ module ccm_cmd_seq
         S_DONE_WAIT: begin
           if (check_done_valid & check_done_ready) begin
             add_mask <= is_endpoint_list ? check_add & 32'hffff_fffc : check_add;
-            drop_mask <= check_drop & 32'hffff_fffc;
+            // An added endpoint that is not Disabled is dropped and added
+            // again, so its old reservation is released. The drop pass
+            // clears the flag of every endpoint that is Disabled.
+            drop_mask <= (check_drop | check_add) & 32'hffff_fffc;
             if (check_code == CC_TRB_ERROR) begin
               code <= CC_TRB_ERROR;
               read_failed <= 1'b1;
