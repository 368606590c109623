Release 1.1: every event counter holds at all ones instead of wrapping.
A write still clears a counter and wins over an increment.

--- a/rtl/csr_file.sv
+++ b/rtl/csr_file.sv
@@ -73,6 +73,7 @@
   logic        write_access;
   logic [1:0]  increment [NUM_COUNTERS];
   logic [31:0] counter   [NUM_COUNTERS];
+  logic [32:0] count_sum [NUM_COUNTERS];
   logic [4:0]  max_decision_latency;
   logic [4:0]  max_merge_latency;
 
@@ -109,15 +110,20 @@
   assign increment[SINGULAR_BLOCKS] = count_singular;
 
   // A write of any value clears a counter and wins over an increment in
-  // the same cycle. The counters wrap at 32 bits.
+  // the same cycle. A sum that carries out of 32 bits holds the counter at
+  // all ones, so a double increment clamps there.
   for (genvar index = 0; index < NUM_COUNTERS; index++) begin : gen_counter
+    assign count_sum[index] = {1'b0, counter[index]} + 33'(increment[index]);
+
     always_ff @(posedge clk) begin
       if (rst)
         counter[index] <= '0;
       else if (write_access && address == COUNTER_ADDRESS[index])
         counter[index] <= '0;
+      else if (count_sum[index][32])
+        counter[index] <= '1;
       else
-        counter[index] <= counter[index] + 32'(increment[index]);
+        counter[index] <= count_sum[index][31:0];
     end
   end
 
