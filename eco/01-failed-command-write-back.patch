--- a/rtl/ccm_cmd_seq.sv
+++ b/rtl/ccm_cmd_seq.sv
@@ -220,6 +220,7 @@
   logic [4:0]  slot_state;
   logic [2:0]  endpoint_state;
   logic        endpoint_allowed;
+  logic        state_error;
   logic        slot_configured;
   logic [4:0]  response_entries;
   logic [255:0] work;
@@ -411,13 +412,16 @@
     step_dci <= next_dci;
   end
 
-  // single-endpoint update
+  // single-endpoint update. A command that fails its state check writes the
+  // context back as it was read, so that host memory shows the state it failed on.
+  assign state_error = rsp_ok & (endpoint_state != EP_DISABLED) & ~endpoint_allowed;
+
   always_comb begin
     endpoint_update = cache_rsp_data;
-    if (is_set_dequeue) begin
+    if (!state_error & is_set_dequeue) begin
       endpoint_update[95:64] = {command_pointer[31:4], cache_rsp_data[67:65], command_cycle};
       endpoint_update[127:96] = command_pointer[63:32];
-    end else begin
+    end else if (!state_error) begin
       endpoint_update[2:0] = EP_STOPPED;
     end
   end
@@ -764,10 +768,10 @@
             if (endpoint_state == EP_DISABLED) begin
               code <= CC_ENDPOINT_NOT_ENABLED;
               state <= S_RELEASE;
-            end else if (!endpoint_allowed) begin
-              code <= CC_CONTEXT_STATE_ERROR;
-              state <= S_RELEASE;
             end else begin
+              if (state_error) begin
+                code <= CC_CONTEXT_STATE_ERROR;
+              end
               state <= S_WRITE;
             end
           end
