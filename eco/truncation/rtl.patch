--- a/rtl/dedup_control.sv
+++ b/rtl/dedup_control.sv
@@ -74,6 +74,7 @@
   input  logic [7:0]                             drain_address,
   output logic                                   drain_granted,
   input  logic                                   clear_half,
+  output logic                                   drain_truncated,
 
   // Counters and monitors
   output logic                                   count_admitted,
@@ -857,6 +858,47 @@
     end
   end
 
+  // ----------------------------------------------------------------
+  // Truncated events
+  // ----------------------------------------------------------------
+  // A flag of each event half records an overflow drop in that half. It
+  // is set from registers only, the overflow strobe and the decision's
+  // half of the same decision, so the decision logic gains no load. The
+  // drain clears it with the half's marker. The core reset clears it
+  // whatever else happens; outside reset a set wins over a clear. The
+  // drain reads the flag of the oldest half when it pushes the marker,
+  // which is after the last decision of that event.
+  logic       overflow_half;
+  logic [1:0] truncated;
+
+  always_ff @(posedge clk) begin
+    overflow_half <= decision_half;
+  end
+
+  for (genvar half = 0; half < 2; half++) begin : gen_truncated
+    logic set;
+    logic clear;
+
+    assign set   = count_overflow && overflow_half == 1'(half);
+    assign clear = clear_half && oldest_half == 1'(half);
+
+    // No candidate of a half's next event is decided before the half is
+    // cleared, so a set and a clear of one half never meet.
+    assert property (@(posedge clk) disable iff (rst || !checks_on)
+      !(set && clear));
+
+    always_ff @(posedge clk) begin
+      if (rst)
+        truncated[half] <= 1'b0;
+      else if (set)
+        truncated[half] <= 1'b1;
+      else if (clear)
+        truncated[half] <= 1'b0;
+    end
+  end
+
+  assign drain_truncated = truncated[oldest_half];
+
   // The merged record is written into the SRAM at the edge after its write
   // cycle, hence the extra edge.
   always_ff @(posedge clk) begin
--- a/rtl/dr_pkg.sv
+++ b/rtl/dr_pkg.sv
@@ -35,6 +35,8 @@
   localparam int COUNT_LSB     = 251;
   localparam int COUNT_WIDTH   = 3;
   localparam int RESERVED_LSB  = 254;
+  // Release 1.4: the first reserved bit of a marker flags a truncated event
+  localparam int TRUNCATED_BIT = RESERVED_LSB;
 
   localparam logic [STUB_WIDTH-1:0] NO_STUB = '1;
 
--- a/rtl/duplicate_removal.sv
+++ b/rtl/duplicate_removal.sv
@@ -135,6 +135,7 @@
   logic                                   count_admitted;
   logic                                   count_merge;
   logic                                   count_overflow;
+  logic                                   drain_truncated;
   logic                                   count_duplicate;
   logic                                   count_survivor;
   logic                                   count_event;
@@ -351,6 +352,7 @@
     .drain_address          (drain_address),
     .drain_granted          (drain_granted),
     .clear_half             (clear_half),
+    .drain_truncated        (drain_truncated),
     .count_admitted         (count_admitted),
     .count_merge            (count_merge),
     .count_overflow         (count_overflow),
@@ -469,6 +471,7 @@
     .read_address   (drain_address),
     .read_granted   (drain_granted),
     .read_data      (side_record),
+    .drain_truncated(drain_truncated),
     .clear_half     (clear_half),
     .busy           (),
     .out_valid      (out_valid),
--- a/rtl/output_drain.sv
+++ b/rtl/output_drain.sv
@@ -11,6 +11,7 @@
   input  logic                    ports_open,
   input  logic                    drain_start,
   input  logic                    drain_half,
+  input  logic                    drain_truncated,
   output logic [SEED_WIDTH-1:0]   scan_seed,
   input  logic [NUM_SLOTS-1:0]    seed_valid,
   output logic                    read_request,
@@ -155,7 +156,14 @@
   // Output queue: head register and one skid entry
   // ----------------------------------------------------------------
   assign push      = read_in_data || marker_push;
-  assign push_data = marker_push ? MARKER_RECORD : read_data;
+  // A marker carries its event's truncated flag in the first reserved bit.
+  always_comb begin
+    push_data = read_data;
+    if (marker_push) begin
+      push_data                 = MARKER_RECORD;
+      push_data[TRUNCATED_BIT] = drain_truncated;
+    end
+  end
 
   assign take      = out_valid && out_ready;
   assign head_free = !head_valid || take;
