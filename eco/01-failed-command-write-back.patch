--- a/rtl/ccm_cmd_seq.sv
+++ b/rtl/ccm_cmd_seq.sv
@@ -220,6 +220,7 @@
   logic [4:0]  slot_state;
   logic [2:0]  endpoint_state;
   logic        endpoint_allowed;
+  logic        second_read;
   logic        slot_configured;
   logic [4:0]  response_entries;
   logic [255:0] work;
@@ -411,13 +412,24 @@
     step_dci <= next_dci;
   end
 
-  // single-endpoint update
+  // single-endpoint update. A command that fails its state check reads its
+  // line once more and writes it back as read, so that host memory shows the
+  // state it failed on. Such a command holds Success (1) until the check and
+  // Context State Error (19) after it, so a code of 16 or more marks the
+  // second read.
+  assign second_read = (code[7:4] != 4'd0);
+
+  // The code never changes in the endpoint wait state, so the mark of the
+  // second read has two cycles to reach the working line and the state.
+  code_stable_in_wait: assert property (@(posedge clk) disable iff (!rst_n)
+    (state == S_ENDPOINT_WAIT) |-> $stable(code));
+
   always_comb begin
     endpoint_update = cache_rsp_data;
-    if (is_set_dequeue) begin
+    if (!second_read & is_set_dequeue) begin
       endpoint_update[95:64] = {command_pointer[31:4], cache_rsp_data[67:65], command_cycle};
       endpoint_update[127:96] = command_pointer[63:32];
-    end else begin
+    end else if (!second_read) begin
       endpoint_update[2:0] = EP_STOPPED;
     end
   end
@@ -766,7 +778,7 @@
               state <= S_RELEASE;
             end else if (!endpoint_allowed) begin
               code <= CC_CONTEXT_STATE_ERROR;
-              state <= S_RELEASE;
+              state <= second_read ? S_WRITE : S_READ_ENDPOINT;
             end else begin
               state <= S_WRITE;
             end
