--- a/rtl/csr_bridge.sv
+++ b/rtl/csr_bridge.sv
@@ -33,6 +33,7 @@
   logic        ack_synced;
   logic        ack_seen;
   logic        ack_rise;
+  logic        request_acked;
 
   // clk side
   logic        request_synced;
@@ -53,14 +54,29 @@
   // A new request is taken only when the acknowledge of the previous
   // one has returned to low on both sides, so the core always sees a
   // falling request between two accesses.
-  assign request_taken = csr_req & ~request_level & ~ack_synced & ~ack_seen & ~reg_rst;
+  //
+  // request_acked marks a request that the host has seen acknowledged
+  // and still holds. No reset clears it: only csr_req low does. A
+  // request that it marks is not taken again after a register reset,
+  // and a core reset drops its request level, so that the core does not
+  // perform it again when it leaves reset. A request not yet
+  // acknowledged is taken again after a register reset, and stays
+  // raised through a core reset, so that it completes after either.
+  always_ff @(posedge reg_clk) begin
+    if (~csr_req)
+      request_acked <= 1'b0;
+    else if (csr_ack)
+      request_acked <= 1'b1;
+  end
+
+  assign request_taken = csr_req & ~request_level & ~request_acked & ~ack_synced & ~ack_seen & ~reg_rst;
 
   always_ff @(posedge reg_clk) begin
     if (reg_rst)
       request_level <= 1'b0;
     else if (request_taken)
       request_level <= 1'b1;
-    else if (~csr_req)
+    else if (~csr_req | (request_acked & reg_core_rst))
       request_level <= 1'b0;
   end
 
@@ -75,9 +91,10 @@
   // ----------------------------------------------------------------
   // Acknowledge return
   // ----------------------------------------------------------------
-  // A core reset clears the returning acknowledge as well as the port,
-  // so an access cut by that reset is acknowledged only when the core
-  // performs it again after the reset.
+  // A core reset clears the returning acknowledge as well as the port.
+  // An access that the host has not seen acknowledged by then is
+  // performed and acknowledged after the reset; one that it has seen
+  // acknowledged is not (request_acked).
   assign ack_clear = reg_rst | reg_core_rst;
 
   sync_2ff u_sync_ack (
@@ -119,8 +136,10 @@
     .data_out (request_synced)
   );
 
-  // request_seen stays low through a core reset, so a request that is
-  // still raised is performed again in the first cycle after it.
+  // request_seen stays low through a core reset, so a request level
+  // still raised when the reset ends, which only a request not yet
+  // acknowledged to the host keeps, is performed in the first cycle
+  // after it.
   always_ff @(posedge clk) begin
     if (rst)
       request_seen <= 1'b0;
