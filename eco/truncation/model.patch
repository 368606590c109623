Release 1.4: the model sets bit 254 of a marker record when its event lost a
candidate to an overflow drop, with one flag for each event half.

--- a/model/README.rst
+++ b/model/README.rst
@@ -49,3 +49,10 @@
 increment of ``SINGULAR_BLOCKS`` that would pass all ones reads all ones.
 ``counter_reading`` gives the value that a register must read for a count
 since its last clearing write.
+
+Release 1.4 sets bit 254 of a marker record when its event lost a
+candidate to an overflow drop. The model keeps one flag for each half in
+``truncated``. An overflow drop sets the flag of its half, and
+``close_event`` copies the flag into bit 254 (``TRUNCATED_BIT``) of the
+half's marker and clears it. ``reset`` clears both flags. Survivor records
+keep zero in both reserved bits, because admission zeroes them.
--- a/model/dr_model_pkg.sv
+++ b/model/dr_model_pkg.sv
@@ -20,6 +20,9 @@
 
   localparam longint COUNTER_MAX       = 64'hFFFF_FFFF;
 
+  // Marker bit of an event that lost a candidate to a full seed
+  localparam int     TRUNCATED_BIT     = RESERVED_LSB;
+
   // ----------------------------------------------------------------
   // Configuration and outcome of one candidate
   // ----------------------------------------------------------------
@@ -86,6 +89,8 @@
     bit      valid   [NUM_HALVES][NUM_SEEDS][NUM_SLOTS];
     record_t records [NUM_HALVES][NUM_SEEDS][NUM_SLOTS];
 
+    bit      truncated [NUM_HALVES];
+
     int      port_event [NUM_PORTS];
     int      markers_seen [int];
     int      next_event_to_close;
@@ -108,6 +113,8 @@
     function void reset();
       foreach (valid[half, seed_index, slot])
         valid[half][seed_index][slot] = 1'b0;
+      foreach (truncated[half])
+        truncated[half] = 1'b0;
       foreach (port_event[port])
         port_event[port] = 0;
       markers_seen.delete();
@@ -196,6 +203,7 @@
         if (result.slot < 0) begin
           result.kind = OVERFLOW_DROP;
           overflow_drops++;
+          truncated[half] = 1'b1;
           return result;
         end
         result.kind       = KEPT;
@@ -260,6 +268,7 @@
     endfunction
 
     function void close_event(int half);
+      record_t marker;
       for (int seed_index = 0; seed_index < NUM_SEEDS; seed_index++)
         for (int slot = 0; slot < NUM_SLOTS; slot++)
           if (valid[half][seed_index][slot]) begin
@@ -267,7 +276,10 @@
             survivors_closed++;
             valid[half][seed_index][slot] = 1'b0;
           end
-      expected.push_back(marker_record());
+      marker                = marker_record();
+      marker[TRUNCATED_BIT] = truncated[half];
+      truncated[half]       = 1'b0;
+      expected.push_back(marker);
       events_closed++;
     endfunction
 
