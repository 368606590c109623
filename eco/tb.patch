Release 1.1: the testbench expects the counter registers to hold at all
ones, and the directed run adds the case counter_saturation, which loads
each counter near all ones through a deposit inside the register file.

--- a/tb/duplicate_removal_tb.sv
+++ b/tb/duplicate_removal_tb.sv
@@ -8,7 +8,8 @@
 // Reports of the latency monitors
 // ----------------------------------------------------------------
 // RTL runs add tb/dr_latency_monitor.sv, whose monitors fill these
-// queues. In a netlist run nothing attaches and the counts stay zero.
+// queues and whose counter deposit serves the requests below. In a
+// netlist run nothing attaches and the counts stay zero.
 package dr_probe_pkg;
 
   typedef struct {
@@ -31,6 +32,11 @@
   access_t   accesses [$];
   decision_t decisions [$];
 
+  int          counter_deposits = 0;
+  bit          deposit_pending  = 0;
+  int          deposit_index    = 0;
+  logic [31:0] deposit_value    = 0;
+
 endpackage
 
 module duplicate_removal_tb;
@@ -1094,11 +1100,11 @@
       check_latency_register(index, value, total_before, total_after);
       return;
     end
-    low  = total_before - base_high[index];
-    high = total_after - base_low[index];
+    low  = counter_reading(total_before - base_high[index]);
+    high = counter_reading(total_after - base_low[index]);
     if (exact && total_before != total_after)
       fail($sformatf("bench: %s changed during a check at rest", counter_name(index)));
-    if (longint'(value) < (low & 64'hFFFF_FFFF) || longint'(value) > (high & 64'hFFFF_FFFF))
+    if (longint'(value) < low || longint'(value) > high)
       fail($sformatf("%s reads %0d, expected %0d to %0d", counter_name(index), value, low, high));
   endtask
 
@@ -1134,6 +1140,27 @@
       fail($sformatf("%0d merge decisions seen by the monitors, %0d merges in the model", merge_decisions, model.merges));
   endtask
 
+  // ----------------------------------------------------------------
+  // Counter deposit, in RTL runs
+  // ----------------------------------------------------------------
+  function automatic bit deposit_attached();
+    return dr_probe_pkg::counter_deposits > 0;
+  endfunction
+
+  // Loads an event counter at rest, between clk edges, and moves its base
+  // so that the bench expects the value from then on.
+  task automatic deposit_counter(int index, logic [31:0] value);
+    @(negedge clk);
+    if (!idle_now() || fw_valid != 4'b0000)
+      fail("bench: counter deposit outside rest");
+    dr_probe_pkg::deposit_index   = index;
+    dr_probe_pkg::deposit_value   = value;
+    dr_probe_pkg::deposit_pending = 1'b1;
+    wait (!dr_probe_pkg::deposit_pending);
+    base_low[index]  = counter_total(index) - longint'(value);
+    base_high[index] = base_low[index];
+  endtask
+
   function automatic void push_item(int port, record_t record, int gap);
     item_t item;
     item.record = record;
@@ -1953,6 +1980,143 @@
     end_case();
   endtask
 
+  // S, then P, which merges with S with both weight blocks singular, and
+  // with a third fit D, which the merge limit of 1 drops.
+  task automatic offer_singular_pair(int seed_index, int tag, int port, bit third_fit);
+    fields_t s_fields;
+    fields_t p_fields;
+    fields_t d_fields;
+    longint  singular_before;
+    s_fields = stimulus::plain_fields(seed_index, tag);
+    for (int block = 0; block < 2; block++) begin
+      s_fields.w[3 * block]     = 4;
+      s_fields.w[3 * block + 1] = 2;
+      s_fields.w[3 * block + 2] = 1;
+    end
+    p_fields      = s_fields;
+    p_fields.chi2 = tag + 1;
+    p_fields.x[0] += 20;
+    p_fields.x[2] += 40;
+    d_fields      = s_fields;
+    d_fields.chi2 = tag + 2;
+    d_fields.x[1] += 20;
+    singular_before = model.singular_blocks;
+    offer_on(port, stimulus::pack(s_fields));
+    offer_on(port, stimulus::pack(p_fields));
+    if (third_fit)
+      offer_on(port, stimulus::pack(d_fields));
+    wait_idle();
+    expect_outcome(tag + 1, MERGED, 0, 1);
+    if (third_fit)
+      expect_outcome(tag + 2, DUPLICATE_DROP);
+    if (model.singular_blocks != singular_before + 2)
+      case_fail("the merge did not count both weight blocks as singular");
+  endtask
+
+  // Each event counter is loaded a few counts below all ones and driven
+  // past it from the ports. Builds without the deposit report the case as
+  // not run.
+  task automatic case_counter_saturation();
+    record_t marker;
+    int      tag;
+    begin_case("counter_saturation");
+    if (!deposit_attached()) begin
+      $display("CASE %s NOT RUN: no counter deposit in this build", case_name);
+      return;
+    end
+    configure(CUT_RESET, 3, 1);
+    wait_idle();
+    marker = stimulus::marker_with_noise(1'b0);
+
+    // a few counts below all ones
+    for (int index = 0; index < 8; index++)
+      deposit_counter(index, (index == 7) ? 32'hFFFF_FFFE : 32'hFFFF_FFFC);
+    check_all_counters();
+
+    // five double singular merges and duplicate drops, one at a time
+    tag = 9800;
+    for (int pair = 0; pair < 5; pair++) begin
+      offer_singular_pair(40 + pair, tag, pair % 4, 1'b1);
+      check_all_counters();
+      if (pair == 0)
+        csr_expect(SINGULAR_BLOCKS, 32'hFFFF_FFFF, "case counter_saturation: two singular blocks from 0xFFFF_FFFE");
+      if (pair == 1)
+        csr_expect(SINGULAR_BLOCKS, 32'hFFFF_FFFF, "case counter_saturation: two singular blocks from 0xFFFF_FFFF");
+      tag += 10;
+    end
+
+    // thirteen distinct candidates of one seed: eight kept, five dropped
+    for (int index = 0; index < 13; index++) begin
+      fields_t fields;
+      fields      = stimulus::plain_fields(50, tag + index);
+      fields.x[0] = -120000 + 18000 * index;
+      for (int layer = 0; layer < 6; layer++)
+        fields.stubs[layer] = 100 + 12 * index + layer;
+      offer_on(0, stimulus::pack(fields));
+    end
+    wait_idle();
+    for (int index = 8; index < 13; index++)
+      expect_outcome(tag + index, OVERFLOW_DROP);
+    check_all_counters();
+
+    // survivors and markers of five events
+    for (int event_index = 0; event_index < 5; event_index++) begin
+      close_event();
+      check_all_counters();
+    end
+
+    // every counter past all ones reads all ones
+    for (int index = 0; index < 8; index++) begin
+      if (counter_total(index) - base_low[index] <= COUNTER_MAX)
+        case_fail($sformatf("%s was not driven past all ones", counter_name(index)));
+      csr_expect(counter_address(index), 32'hFFFF_FFFF,
+                 $sformatf("case counter_saturation: %s past all ones", counter_name(index)));
+    end
+
+    // a clearing write at all ones
+    for (int index = 0; index < 8; index++) begin
+      clear_counter(index);
+      csr_expect(counter_address(index), 32'd0,
+                 $sformatf("case counter_saturation: %s cleared at all ones", counter_name(index)));
+    end
+
+    // double increments that reach all ones exactly, then hold there
+    deposit_counter(7, 32'hFFFF_FFFB);
+    for (int pair = 0; pair < 3; pair++) begin
+      offer_singular_pair(40 + pair, tag, 1, 1'b0);
+      csr_expect(SINGULAR_BLOCKS, (pair == 0) ? 32'hFFFF_FFFD : 32'hFFFF_FFFF,
+                 $sformatf("case counter_saturation: two singular blocks from 0x%08h",
+                           (pair == 0) ? 32'hFFFF_FFFB : (pair == 1) ? 32'hFFFF_FFFD : 32'hFFFF_FFFF));
+      tag += 10;
+    end
+    close_event();
+    check_all_counters();
+
+    // Port 0 passes one marker and offers a second, which waits for the
+    // half of the first event, so STALL_CYCLES counts in every cycle and
+    // the clear meets an increment.
+    deposit_counter(6, 32'hFFFF_FFFC);
+    @(negedge clk);
+    push_item(0, marker, 0);
+    push_item(0, marker, 0);
+    push_item(0, stimulus::pack(stimulus::plain_fields(3, tag)), 0);
+    while (counter_total(6) - base_low[6] <= COUNTER_MAX + 16)
+      @(negedge clk);
+    csr_expect(STALL_CYCLES, 32'hFFFF_FFFF, "case counter_saturation: STALL_CYCLES while stalled");
+    if (buffer_content[0] != HOLDS_MARKER || !fw_valid[0] || fw_ready[0])
+      case_fail("port 0 does not wait with a marker in its buffer");
+    clear_counter(6);
+    check_counter(6, 1'b0);
+    if (buffer_content[0] != HOLDS_MARKER)
+      case_fail("port 0 stopped waiting during the clear");
+    @(negedge clk);
+    for (int port = 1; port < 4; port++)
+      push_item(port, marker, 0);
+    close_all_events();
+    check_all_counters();
+    end_case();
+  endtask
+
   task automatic run_directed();
     case_lone_candidate();
     case_distinct_run();
@@ -1971,6 +2135,7 @@
     case_tie_and_stub_union();
     case_correction_saturates();
     case_squash_beside_free_entry();
+    case_counter_saturation();
   endtask
 
   // ----------------------------------------------------------------
--- a/tb/dr_latency_monitor.sv
+++ b/tb/dr_latency_monitor.sv
@@ -1,5 +1,5 @@
 // ----------------------------------------------------------------
-// dr_latency_monitor.sv : SRAM pin and decision monitors for RTL runs
+// dr_latency_monitor.sv : pin monitors and counter deposit for RTL runs
 // ----------------------------------------------------------------
 
 module dr_sram_monitor (
@@ -76,6 +76,27 @@
 
 endmodule
 
+// The register file's counters are loaded on the testbench's request,
+// through an upward name to the instance that holds this one. The load is
+// made at a clock edge, because Verilator left the logic that reads the
+// counter stale after a load from a process that the request alone woke.
+module dr_counter_deposit (
+  input logic clk
+);
+
+  import dr_probe_pkg::*;
+
+  initial
+    counter_deposits++;
+
+  always @(negedge clk)
+    if (deposit_pending) begin
+      csr_file.counter[deposit_index] = deposit_value;
+      deposit_pending = 1'b0;
+    end
+
+endmodule
+
 // ----------------------------------------------------------------
 // Placement
 // ----------------------------------------------------------------
@@ -95,3 +116,7 @@
   .decision_seed    (decision_seed),
   .decision_slot    (decision_slot)
 );
+
+bind csr_file dr_counter_deposit u_counter_deposit (
+  .clk (clk)
+);
