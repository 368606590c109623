Release 1.1: the model gives the reading of a counter register, which
holds at all ones rather than wrap.

--- a/model/dr_model_pkg.sv
+++ b/model/dr_model_pkg.sv
@@ -18,6 +18,8 @@
   localparam int     THRESHOLD_RESET   = 3;
   localparam int     LIMIT_RESET       = 3;
 
+  localparam longint COUNTER_MAX       = 64'hFFFF_FFFF;
+
   // ----------------------------------------------------------------
   // Configuration and outcome of one candidate
   // ----------------------------------------------------------------
@@ -55,6 +57,11 @@
     return setting;
   endfunction
 
+  // Counter registers hold at all ones, also after a double increment.
+  function automatic longint counter_reading(longint count);
+    return (count > COUNTER_MAX) ? COUNTER_MAX : count;
+  endfunction
+
   function automatic record_t marker_record();
     record_t record;
     record             = '0;
--- a/model/README.rst
+++ b/model/README.rst
@@ -43,3 +43,9 @@
 ``DUPLICATE_DROPS``      ``duplicate_drops``
 ``SINGULAR_BLOCKS``      ``singular_blocks``
 =======================  =============================
+
+The counts are totals since the last reset and never wrap. A counter
+register holds at all ones (0xFFFF_FFFF) rather than wrap, and a double
+increment of ``SINGULAR_BLOCKS`` that would pass all ones reads all ones.
+``counter_reading`` gives the value that a register must read for a count
+since its last clearing write.
