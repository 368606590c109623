--- a/rtl/csr_bridge.sv
+++ b/rtl/csr_bridge.sv
@@ -15,6 +15,7 @@
   output logic [31:0] csr_rdata,
   input  logic        clk,
   input  logic        rst,
+  input  logic        scan_en,
   output logic        core_req,
   output logic        core_we,
   output logic [15:0] core_addr,
@@ -39,6 +40,8 @@
   logic        request_start;
   logic        ack_level;
   logic [31:0] read_data_hold;
+  logic        access_clk;
+  logic        hold_clk;
 
   // ================================================================
   // reg_clk domain
@@ -127,12 +130,17 @@
 
   assign request_start = request_synced & ~request_seen;
 
-  always_ff @(posedge clk) begin
-    if (request_start) begin
-      core_we    <= write_hold;
-      core_addr  <= address_hold;
-      core_wdata <= write_data_hold;
-    end
+  clock_gate u_access_gate (
+    .clk         (clk),
+    .enable      (request_start),
+    .test_enable (scan_en),
+    .gated_clk   (access_clk)
+  );
+
+  always_ff @(posedge access_clk) begin
+    core_we    <= write_hold;
+    core_addr  <= address_hold;
+    core_wdata <= write_data_hold;
   end
 
   // ----------------------------------------------------------------
@@ -145,9 +153,15 @@
       core_req <= request_start;
   end
 
-  always_ff @(posedge clk) begin
-    if (core_req)
-      read_data_hold <= core_rdata;
+  clock_gate u_hold_gate (
+    .clk         (clk),
+    .enable      (core_req),
+    .test_enable (scan_en),
+    .gated_clk   (hold_clk)
+  );
+
+  always_ff @(posedge hold_clk) begin
+    read_data_hold <= core_rdata;
   end
 
   always_ff @(posedge clk) begin
--- a/rtl/csr_file.sv
+++ b/rtl/csr_file.sv
@@ -5,6 +5,7 @@
 module csr_file (
   input  logic        clk,
   input  logic        rst,
+  input  logic        scan_en,
   input  logic        access,
   input  logic        write,
   input  logic [15:0] address,
@@ -71,6 +72,7 @@
   };
 
   logic        write_access;
+  logic        config_clk;
   logic [1:0]  increment [NUM_COUNTERS];
   logic [31:0] counter   [NUM_COUNTERS];
   logic [32:0] count_sum [NUM_COUNTERS];
@@ -82,7 +84,14 @@
   // ----------------------------------------------------------------
   // Configuration
   // ----------------------------------------------------------------
-  always_ff @(posedge clk) begin
+  clock_gate u_config_gate (
+    .clk         (clk),
+    .enable      (rst || write_access),
+    .test_enable (scan_en),
+    .gated_clk   (config_clk)
+  );
+
+  always_ff @(posedge config_clk) begin
     if (rst) begin
       chi2_cut       <= RESET_CHI2_CUT;
       stub_threshold <= RESET_STUB_THRESHOLD;
--- a/rtl/dedup_control.sv
+++ b/rtl/dedup_control.sv
@@ -174,6 +174,8 @@
   logic [NUM_SLOTS-1:0]         update_mask;
   logic                         last_drop;
   logic                         older_dropped;
+  logic                         fold_load;
+  logic                         fold_clk;
 
   logic [NUM_LANES-1:0]         pair_usable;
   logic [NUM_LANES-1:0]         pair_match;
@@ -519,26 +521,39 @@
     end
   end
 
+  assign fold_load = read_valid && read_age == 2'd3;
+
   always_ff @(posedge clk) begin
-    if (read_valid && read_age == 2'd3) begin
-      fold_age         <= '0;
-      fold_entry       <= read_entry;
-      fold_cascade     <= read_cascade;
-      fold_half        <= read_half;
-      fold_seed        <= read_seed;
-      fold_own_slot    <= read_own_slot;
-      fold_stamp       <= read_stamp;
-      fold_slots       <= pass_slots;
-      fold_cut         <= read_cut;
-      fold_threshold   <= read_threshold;
-      fold_count_bound <= $signed({2'b00, read_limit}) - 5'sd1 -
-                          $signed({2'b00, read_cascade ? merge_count : 3'd0});
+    if (fold_load) begin
+      fold_age   <= '0;
+      fold_slots <= pass_slots;
     end else begin
       fold_age   <= fold_age + 2'd1;
       fold_slots <= fold_slots_now;
     end
   end
 
+  // The pass's own fields change only as a pass enters the fold stage
+  clock_gate u_fold_gate (
+    .clk         (clk),
+    .enable      (fold_load),
+    .test_enable (scan_en),
+    .gated_clk   (fold_clk)
+  );
+
+  always_ff @(posedge fold_clk) begin
+    fold_entry       <= read_entry;
+    fold_cascade     <= read_cascade;
+    fold_half        <= read_half;
+    fold_seed        <= read_seed;
+    fold_own_slot    <= read_own_slot;
+    fold_stamp       <= read_stamp;
+    fold_cut         <= read_cut;
+    fold_threshold   <= read_threshold;
+    fold_count_bound <= $signed({2'b00, read_limit}) - 5'sd1 -
+                        $signed({2'b00, read_cascade ? merge_count : 3'd0});
+  end
+
   always_comb begin
     fold_free_slot = '0;
     for (int slot = NUM_SLOTS - 1; slot >= 0; slot--) begin
--- a/rtl/duplicate_removal.sv
+++ b/rtl/duplicate_removal.sv
@@ -497,6 +497,7 @@
     .csr_rdata    (csr_rdata),
     .clk          (clk),
     .rst          (rst),
+    .scan_en      (scan_en),
     .core_req     (core_req),
     .core_we      (core_we),
     .core_addr    (core_addr),
@@ -507,6 +508,7 @@
   csr_file u_csr_file (
     .clk                    (clk),
     .rst                    (rst),
+    .scan_en                (scan_en),
     .access                 (core_req),
     .write                  (core_we),
     .address                (core_addr),
--- a/rtl/slot_table.sv
+++ b/rtl/slot_table.sv
@@ -48,6 +48,10 @@
   output logic [NUM_SLOTS-1:0]                     drain_slots
 );
 
+  localparam int VALID_GROUPS = 8;
+  localparam int GROUP_BITS   = $clog2(VALID_GROUPS);
+  localparam int GROUP_SEEDS  = NUM_SEEDS / VALID_GROUPS;
+
   logic [1:0][NUM_SEEDS-1:0][NUM_SLOTS-1:0] slot_valid;
   logic [NUM_ENTRIES-1:0][RECORD_WIDTH-1:0] entry_record;
   logic [NUM_ENTRIES-1:0]                   entry_clk;
@@ -60,18 +64,46 @@
   // ----------------------------------------------------------------
   assign update_mask = NUM_SLOTS'(1) << update_slot;
 
-  always_ff @(posedge clk) begin
-    if (rst) begin
-      slot_valid <= '0;
-    end else begin
-      if (update_valid) begin
-        if (update_set)
-          slot_valid[update_half][update_seed] <= slot_valid[update_half][update_seed] | update_mask;
-        else
-          slot_valid[update_half][update_seed] <= slot_valid[update_half][update_seed] & ~update_mask;
+  // Each half loads behind eight clock gates of eight seeds each. A gate
+  // opens for the reset, for a clear of its half and for an update of one
+  // of its seeds, which are all the loads of its rows.
+  for (genvar half = 0; half < 2; half++) begin : gen_valid_half
+    logic                 half_clear;
+    logic [NUM_SLOTS-1:0] set_mask;
+    logic [NUM_SLOTS-1:0] clear_mask;
+
+    assign half_clear = rst || (clear_half && clear_half_index == 1'(half));
+    assign set_mask   = update_set && !half_clear ? update_mask : '0;
+    assign clear_mask = half_clear ? '1 : (update_set ? '0 : update_mask);
+
+    for (genvar group = 0; group < VALID_GROUPS; group++) begin : gen_valid_group
+      logic group_load;
+      logic group_clk;
+
+      assign group_load = half_clear ||
+                          (update_valid && update_half == 1'(half) &&
+                           update_seed[SEED_WIDTH-1 -: GROUP_BITS] == GROUP_BITS'(group));
+
+      clock_gate u_valid_gate (
+        .clk         (clk),
+        .enable      (group_load),
+        .test_enable (scan_en),
+        .gated_clk   (group_clk)
+      );
+
+      // The rows of the group that do not load take their own value back.
+      // Written as masks, this costs one gate per bit.
+      for (genvar row = 0; row < GROUP_SEEDS; row++) begin : gen_row
+        localparam int SEED = GROUP_SEEDS * group + row;
+        logic row_load;
+
+        assign row_load = half_clear || (update_valid && update_half == 1'(half) && update_seed == SEED_WIDTH'(SEED));
+
+        always_ff @(posedge group_clk) begin
+          slot_valid[half][SEED] <= (slot_valid[half][SEED] & ~({NUM_SLOTS{row_load}} & clear_mask)) |
+                                    ({NUM_SLOTS{row_load}} & set_mask);
+        end
       end
-      if (clear_half)
-        slot_valid[clear_half_index] <= '0;
     end
   end
 
