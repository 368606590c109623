--- a/rtl/sram_256x128.sv
+++ b/rtl/sram_256x128.sv
@@ -1,5 +1,5 @@
 // ----------------------------------------------------------------
-// sram_256x128.sv : one 256x128 single-port SRAM macro
+// sram_256x128.sv : 256x128 store word from two 256x64 macros
 // ----------------------------------------------------------------
 
 module sram_256x128 (
@@ -11,13 +11,24 @@
   output logic [127:0] read_data
 );
 
-  fakeram_256x128 u_macro (
+  // Bits 63:0
+  fakeram_256x64 u_macro_lo (
     .clk     (clk),
     .ce_in   (chip_enable),
     .we_in   (write_enable),
     .addr_in (address),
-    .wd_in   (write_data),
-    .rd_out  (read_data)
+    .wd_in   (write_data[63:0]),
+    .rd_out  (read_data[63:0])
+  );
+
+  // Bits 127:64
+  fakeram_256x64 u_macro_hi (
+    .clk     (clk),
+    .ce_in   (chip_enable),
+    .we_in   (write_enable),
+    .addr_in (address),
+    .wd_in   (write_data[127:64]),
+    .rd_out  (read_data[127:64])
   );
 
 endmodule
