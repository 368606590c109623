Release 1.4: the testbench checks bit 254 of every marker record against the
model, and the directed run adds the truncated-event cases.

--- a/tb/README.rst
+++ b/tb/README.rst
@@ -313,3 +313,98 @@
 plants it at a release: ``make eco-source`` then rebuilds the copy, and
 the directed run of ``make eco-bench`` must fail. With the fault,
 sign-off's own bench passes, because it cannot reach all ones.
+
+8. Release 1.4
+--------------
+
+Release 1.4 sets bit 254 of a marker record whose event lost a candidate to
+an overflow drop (block specification, section 16). ``eco/truncation/``
+holds the patches, which ``make truncation-source`` applies to a copy of
+release 1.3's sources under ``build/truncation``, and ``make
+truncation-bench`` makes every run of section 1 on that copy in both
+simulators. Every record sent is compared with the model, which now carries
+the flag of each half into bit 254 of its marker, so every run checks the bit.
+
+The testbench also keeps every record that it takes from ``out_*`` with the
+edge at which it was taken, and each case below checks, beside the model,
+that marker n of the case carries the expected bit 254 and that no survivor
+carries bit 254 or 255. A case limits out_ready by count with
+``ready_limit``: out_ready stays high until that many records have been
+taken in the run, so a hold starts after an exact record. The other runs
+draw out_ready as before. The following table lists the cases, which the
+directed run makes after ``counter_saturation``.
+
+==============================================  ==================================================
+Case                                            Content
+==============================================  ==================================================
+``t_a_overflow_in_each_half``                   an overflow drop in two consecutive events, then
+                                                in two events open at once: four markers with
+                                                bit 254 set
+``t_b_overflow_while_previous_event_drains``    event e has three survivors and no overflow, and
+                                                the ninth candidate of a seed in event e+1 is
+                                                decided while e drains: once with out_ready held
+                                                low, then at each edge from 10 cycles before to 3
+                                                after the edge that sends e's marker. e's marker
+                                                is clear and e+1's is set
+``t_c_flagged_marker_held_with_out_ready_low``  out_ready falls after 6, 7 and 8 of the flagged
+                                                event's nine records, so the marker waits in the
+                                                drain, behind the last survivor and alone at the
+                                                port, for at least 168 cycles, while the next
+                                                event closes behind it. The held marker keeps bit
+                                                254, and the next event's marker is clear
+``t_d_clean_events_after_a_flagged_one``        a flagged event, then three events of both halves
+                                                without an overflow: a full seed, a merge into a
+                                                full seed and a duplicate drop from one at merge
+                                                limit 0, with both reserved bits set on the input
+                                                markers and reserved bits on every candidate
+``t_e_reset_mid_event``                         a core reset with both halves flagged and open and
+                                                candidates in flight. Records are offered from the
+                                                reset on, and one must be taken in the first cycle
+                                                that the ports open. The next two events, one a
+                                                half, are clear, and a third with an overflow is
+                                                set
+``t_e_reset_falls_in_cycle_DN``                 the ninth candidate of a seed is decided at edge
+                                                D, and rst_n falls in cycle D+N for N from -6 to
+                                                +2, alternately in each half, followed by the same
+                                                first-cycle offer and the same three events
+==============================================  ==================================================
+
+The ports do not show a flag that is set inside a reset and cleared again
+before the reset ends. The cases hold the flag to zero from the first event
+after every reset on.
+
+The directed run now ends with core resets, so the run's closing checks of
+the counters and of the admission log are also made before the first of
+them.
+
+Changes of the flag logic, each made in a scratch copy of the patched RTL
+whose testbench compares every bit but bit 254 with the model and makes
+the named case first, were caught by the case's own check, as the
+following table shows.
+
+=====================================  =================================================================
+Change                                 First failure
+=====================================  =================================================================
+set in the other half                  ``t_a``: marker of event 0 has bit 254 = 0, expected 1
+clear_half clears both halves          ``t_a``: marker of event 1 has bit 254 = 0, expected 1
+set in both halves                     ``t_b``: marker of event 0 has bit 254 = 1, expected 0
+skid entry drops bit 254               ``t_c``: marker of event 0 has bit 254 = 0, expected 1
+head register drops bit 254 of a push  ``t_c``, trials in reverse: the marker held at the port has
+                                       bit 254 = 0
+never cleared by clear_half            ``t_d``: marker of event 2 has bit 254 = 1, expected 0
+not cleared by the core reset          ``t_e_reset_mid_event``: marker of event 0 has bit 254 = 1,
+                                       expected 0
+half 1 not cleared by the core reset   ``t_e_reset_falls_in_cycle_D-1``: marker of event 1 has bit
+                                       254 = 1, expected 0
+survivors take the flag                ``t_a``: survivor sent with bit 254 = 1
+=====================================  =================================================================
+
+A set that wins over the core reset passes every case, because the reset
+clears the flag again at its next edge, and no port shows the flag inside
+a reset.
+
+``tests/faults/t1_flag_never_cleared.patch`` changes ``eco/truncation/rtl.patch``
+so that clear_half never clears a flag, for ``patch -p1`` from the
+project's root. With it, ``make truncation-source`` and the directed run
+of ``make truncation-bench`` fail in ``r2_full_seed_refit``, where the
+model comparison reports a marker of ``4400...`` against ``0400...``.
--- a/tb/duplicate_removal_tb.sv
+++ b/tb/duplicate_removal_tb.sv
@@ -205,6 +205,7 @@
   int gap_percent    = 0;
   int gap_longest    = 0;
   bit junk_while_low = 0;
+  int ready_limit    = -1;
 
   // totals since the last core reset
   longint admissions     = 0;
@@ -246,6 +247,8 @@
   int         latency_values [2][$];
 
   record_t  pending_out [$];
+  record_t  records_taken [$];
+  longint   records_taken_edge [$];
   outcome_t outcome_log [$];
   record_t  outcome_record [$];
   longint   outcome_edge [$];
@@ -529,6 +532,8 @@
     end
     if (taken_now) begin
       pending_out.push_back(taken_data);
+      records_taken.push_back(taken_data);
+      records_taken_edge.push_back(cycle);
       if (is_marker(taken_data))
         markers_sent++;
       else
@@ -576,7 +581,10 @@
         fw_valid[port] <= 1'b0;
       end
     end
-    out_ready <= (int'($urandom % 100) < ready_percent);
+    if (ready_limit >= 0)
+      out_ready <= (records_taken.size() < ready_limit);
+    else
+      out_ready <= (int'($urandom % 100) < ready_percent);
 
     // progress watchdog
     if (idle_now())
@@ -2117,6 +2125,406 @@
     end_case();
   endtask
 
+  // ----------------------------------------------------------------
+  // Truncated-event flag
+  // ----------------------------------------------------------------
+  // A distinct candidate of a seed: no two numbers share a stub, so nine
+  // of them in one seed keep eight and drop the ninth for want of a slot.
+  function automatic record_t distinct_candidate(int seed_index, int tag, int number, int reserved = 0);
+    fields_t fields;
+    fields          = stimulus::plain_fields(seed_index, tag);
+    fields.x[0]     = -120000 + 18000 * number;
+    fields.reserved = reserved;
+    for (int layer = 0; layer < 6; layer++)
+      fields.stubs[layer] = 100 + 12 * number + layer;
+    return stimulus::pack(fields);
+  endfunction
+
+  // The same track as that number, refitted
+  function automatic record_t refit_candidate(int seed_index, int tag, int number, int reserved = 0);
+    fields_t fields;
+    fields      = stimulus::unpack(distinct_candidate(seed_index, tag, number, reserved));
+    fields.x[0] += 12;
+    return stimulus::pack(fields);
+  endfunction
+
+  function automatic void push_full_seed(int port, int seed_index, int tag, int count, int reserved = 0);
+    for (int number = 0; number < count; number++)
+      push_item(port, distinct_candidate(seed_index, tag + number, number, reserved), 0);
+  endfunction
+
+  function automatic record_t flagged_input_marker();
+    record_t marker;
+    marker                    = stimulus::marker_with_noise(1'b0);
+    marker[RESERVED_LSB +: 2] = 2'b11;
+    return marker;
+  endfunction
+
+  function automatic int marker_position(int first, int number);
+    for (int index = first; index < records_taken.size(); index++)
+      if (is_marker(records_taken[index])) begin
+        if (number == 0)
+          return index;
+        number--;
+      end
+    return -1;
+  endfunction
+
+  // Checks the records sent from number first on: marker n must carry
+  // bit n of flags in bit 254, and no record may carry bit 255, nor a
+  // survivor bit 254.
+  function automatic void expect_truncation(int first, int events, logic [7:0] flags);
+    int number;
+    number = 0;
+    for (int index = first; index < records_taken.size(); index++) begin
+      record_t record;
+      record = records_taken[index];
+      if (record[RESERVED_LSB + 1] !== 1'b0)
+        case_fail($sformatf("record %0d sent with bit 255 = %b", index - first, record[RESERVED_LSB + 1]));
+      if (!is_marker(record)) begin
+        if (record[TRUNCATED_BIT] !== 1'b0)
+          case_fail($sformatf("survivor sent with bit 254 = %b: %s", record[TRUNCATED_BIT], stimulus::describe(record)));
+        continue;
+      end
+      if (number >= events)
+        case_fail($sformatf("%0d markers sent, the case closes %0d events", number + 1, events));
+      if (record[TRUNCATED_BIT] !== flags[number])
+        case_fail($sformatf("marker of event %0d of the case has bit 254 = %b, expected %b",
+                            number, record[TRUNCATED_BIT], flags[number]));
+      number++;
+    end
+    if (number != events)
+      case_fail($sformatf("%0d markers sent, the case closes %0d events", number, events));
+  endfunction
+
+  // Both halves flagged: first one event after the other, then both
+  // events open at once.
+  task automatic case_truncation_each_half();
+    int first;
+    int halves [2];
+    begin_case("t_a_overflow_in_each_half");
+    configure(CUT_RESET, 3, 3);
+    first = records_taken.size();
+    @(negedge clk);
+    push_full_seed(0, 5, 20000, 9);
+    wait_idle();
+    close_event();
+    @(negedge clk);
+    push_full_seed(1, 6, 20010, 9);
+    wait_idle();
+    close_event();
+    expect_outcome(20008, OVERFLOW_DROP);
+    expect_outcome(20018, OVERFLOW_DROP);
+    halves[0] = outcome_log[find_outcome(20008)].half;
+    halves[1] = outcome_log[find_outcome(20018)].half;
+    if (halves[0] == halves[1])
+      case_fail("both overflow drops fell in one half");
+    expect_truncation(first, 2, 8'b11);
+
+    // The ports other than port 0 pass the marker, so both events are
+    // open and both flags set when the first marker is sent.
+    first = records_taken.size();
+    @(negedge clk);
+    for (int port = 1; port < 4; port++)
+      push_item(port, stimulus::marker_with_noise(1'b0), 0);
+    push_full_seed(0, 12, 20020, 9);
+    push_full_seed(1, 13, 20030, 9);
+    wait_idle();
+    expect_outcome(20028, OVERFLOW_DROP);
+    expect_outcome(20038, OVERFLOW_DROP);
+    if (outcome_log[find_outcome(20028)].half == outcome_log[find_outcome(20038)].half)
+      case_fail("both overflow drops fell in one half");
+    if (records_taken.size() != first)
+      case_fail("a record was sent before the first event closed");
+    @(negedge clk);
+    push_item(0, stimulus::marker_with_noise(1'b0), 0);
+    wait_idle();
+    close_event();
+    expect_truncation(first, 2, 8'b11);
+    end_case();
+  endtask
+
+  // Event e holds three survivors and no overflow. Event e+1 fills a seed
+  // while e is open, and its ninth candidate is offered gap cycles after
+  // the marker that closes e. Returns the edges of the ninth candidate's
+  // decision and of e's marker at the port.
+  task automatic drain_overlap_trial(int tag, int gap, output longint decision_edge, output longint marker_edge);
+    int first;
+    first = records_taken.size();
+    @(negedge clk);
+    for (int number = 0; number < 3; number++)
+      push_item(2, distinct_candidate(20 + number, tag + 10 + number, 0, 3), 0);
+    for (int port = 1; port < 4; port++)
+      push_item(port, flagged_input_marker(), 0);
+    push_full_seed(1, 30, tag, 8);
+    wait_idle();
+    @(negedge clk);
+    push_item(0, flagged_input_marker(), 0);
+    push_item(1, distinct_candidate(30, tag + 8, 8), gap);
+    wait_idle();
+    expect_outcome(tag + 8, OVERFLOW_DROP);
+    close_event();
+    expect_truncation(first, 2, 8'b10);
+    decision_edge = outcome_edge[find_outcome(tag + 8)] + DECISION_LATENCY;
+    marker_edge   = records_taken_edge[marker_position(first, 0)];
+  endtask
+
+  task automatic case_truncation_during_drain();
+    longint decision_edge;
+    longint marker_edge;
+    longint lead;
+    int     first;
+    int     tag;
+    bit     reached [int];
+    int     earliest;
+    int     latest;
+    begin_case("t_b_overflow_while_previous_event_drains");
+    configure(CUT_RESET, 3, 3);
+    tag = 20100;
+
+    // e's drain held at the port while the ninth candidate is decided
+    first         = records_taken.size();
+    ready_percent = 0;
+    @(negedge clk);
+    for (int number = 0; number < 3; number++)
+      push_item(2, distinct_candidate(20 + number, tag + 10 + number, 0), 0);
+    for (int port = 0; port < 4; port++)
+      push_item(port, stimulus::marker_with_noise(1'b0), 0);
+    push_full_seed(1, 30, tag, 9);
+    wait_buffers_empty();
+    wait_cycles(3 * DECISION_LATENCY);
+    expect_outcome(tag + 8, OVERFLOW_DROP);
+    if (marker_position(first, 0) >= 0)
+      case_fail("the marker of the held event was sent");
+    ready_percent = 100;
+    wait_idle();
+    close_event();
+    expect_truncation(first, 2, 8'b10);
+    tag += 20;
+
+    // The ninth decision walks across the end of e's drain a cycle at a
+    // time, from the edge that measures the drain.
+    drain_overlap_trial(tag, 0, decision_edge, marker_edge);
+    lead = marker_edge - decision_edge;
+    earliest = 0;
+    latest   = 0;
+    if (lead < 12)
+      case_fail($sformatf("the ninth candidate was decided only %0d cycles before the drain's marker", lead));
+    for (int offset = -10; offset <= 3; offset++) begin
+      tag += 20;
+      drain_overlap_trial(tag, int'(lead) + offset, decision_edge, marker_edge);
+      reached[int'(decision_edge - marker_edge)] = 1'b1;
+      if (int'(marker_edge - decision_edge) > earliest)
+        earliest = int'(marker_edge - decision_edge);
+      if (int'(decision_edge - marker_edge) > latest)
+        latest = int'(decision_edge - marker_edge);
+    end
+    for (int offset = -8; offset <= 1; offset++)
+      if (!reached.exists(offset))
+        case_fail($sformatf("no overflow decided %0d cycles from the edge that sent the drained marker", offset));
+    $display("%s: the ninth candidate decided from %0d cycles before to %0d after the edge that sent the drained marker",
+             case_name, earliest, latest);
+    end_case();
+  endtask
+
+  // A flagged marker kept behind the last survivor (skid) or alone at the
+  // port (head) while out_ready is low, with the next event closed behind.
+  // out_ready falls once the given number of the event's nine records
+  // have been sent.
+  task automatic case_truncation_marker_held();
+    int first;
+    int taken;
+    int tag;
+    begin_case("t_c_flagged_marker_held_with_out_ready_low");
+    configure(CUT_RESET, 3, 3);
+    tag = 20500;
+    for (int before_hold = 6; before_hold <= 8; before_hold++) begin
+      first = records_taken.size();
+      @(negedge clk);
+      push_full_seed(3, 40 + before_hold, tag, 9);
+      wait_idle();
+      expect_outcome(tag + 8, OVERFLOW_DROP);
+      @(negedge clk);
+      ready_limit = first + before_hold;
+      for (int port = 0; port < 4; port++)
+        push_item(port, stimulus::marker_with_noise(1'b0), 0);
+      wait_cycles(2 * NUM_SEEDS + 40);
+      taken = records_taken.size() - first;
+      if (taken != before_hold)
+        case_fail($sformatf("%0d records sent before the hold, the trial needs %0d", taken, before_hold));
+      if (out_valid !== 1'b1)
+        case_fail($sformatf("out_valid is low with %0d of 9 records sent", taken));
+      if (taken == 8 && (!is_marker(out_data) || out_data[TRUNCATED_BIT] !== 1'b1))
+        case_fail($sformatf("the marker held at the port has bit 254 = %b", out_data[TRUNCATED_BIT]));
+
+      // next event, no overflow, closed behind the held marker
+      @(negedge clk);
+      push_item(0, distinct_candidate(3, tag + 9, 0), 0);
+      for (int port = 0; port < 4; port++)
+        push_item(port, stimulus::marker_with_noise(1'b0), 0);
+      wait_buffers_empty();
+      wait_cycles(2 * NUM_SEEDS);
+      if (records_taken.size() - first != taken)
+        case_fail("a record was sent while out_ready was low");
+      ready_limit = -1;
+      wait_idle();
+      expect_truncation(first, 2, 8'b01);
+      tag += 10;
+    end
+    end_case();
+  endtask
+
+  // After a flagged event, events of both halves without an overflow:
+  // a full seed, a merge into a full seed and a duplicate drop from one,
+  // with reserved bits set on every input record.
+  task automatic case_truncation_cleared();
+    int first;
+    begin_case("t_d_clean_events_after_a_flagged_one");
+    configure(CUT_RESET, 3, 3);
+    first = records_taken.size();
+    @(negedge clk);
+    push_full_seed(2, 17, 20600, 9, 2);
+    wait_idle();
+    close_event();
+
+    @(negedge clk);
+    push_full_seed(2, 17, 20610, 8, 3);
+    for (int port = 0; port < 4; port++)
+      push_item(port, flagged_input_marker(), 0);
+    wait_idle();
+
+    @(negedge clk);
+    push_full_seed(1, 17, 20620, 8, 1);
+    push_item(1, refit_candidate(17, 20628, 3, 3), 0);
+    for (int port = 0; port < 4; port++)
+      push_item(port, flagged_input_marker(), 0);
+    wait_idle();
+
+    configure(CUT_RESET, 3, 0);
+    @(negedge clk);
+    push_full_seed(3, 17, 20630, 8, 2);
+    push_item(3, refit_candidate(17, 20638, 5, 3), 0);
+    for (int port = 0; port < 4; port++)
+      push_item(port, flagged_input_marker(), 0);
+    wait_idle();
+    configure(CUT_RESET, 3, 3);
+
+    expect_outcome(20608, OVERFLOW_DROP);
+    expect_outcome(20617, KEPT, 7, 0);
+    expect_outcome(20628, MERGED, 3, 1);
+    expect_outcome(20638, DUPLICATE_DROP);
+    expect_truncation(first, 4, 8'b0001);
+    end_case();
+  endtask
+
+  // A core reset with records offered from the reset on, so that one is
+  // taken in the first cycle that the ports open. Clean events of both
+  // halves and one flagged event must follow.
+  task automatic reset_with_first_cycle_offer(int tag);
+    int transfers_before;
+    transfers_before = first_cycle_transfers;
+    fork
+      core_reset_pulse(RESET_MINIMUM);
+      begin
+        wait (core_logic_reset);
+        @(negedge clk);
+        for (int port = 0; port < 4; port++)
+          push_item(port, distinct_candidate(60 + port, tag + port, port, 3), 0);
+      end
+    join
+    wait_core_ports_open();
+    if (first_cycle_transfers == transfers_before)
+      case_fail("no record was taken in the first cycle after the reset");
+  endtask
+
+  task automatic expect_clean_after_reset(int tag);
+    int first;
+    first = records_taken.size();
+    close_event();
+    @(negedge clk);
+    push_item(3, distinct_candidate(61, tag, 1), 0);
+    wait_idle();
+    close_event();
+    @(negedge clk);
+    push_full_seed(0, 62, tag + 10, 9);
+    wait_idle();
+    close_event();
+    expect_outcome(tag + 18, OVERFLOW_DROP);
+    expect_truncation(first, 3, 8'b100);
+  endtask
+
+  task automatic case_truncation_reset_mid_event();
+    begin_case("t_e_reset_mid_event");
+    configure(CUT_RESET, 3, 3);
+
+    // The run's closing checks cover only the time since the last reset,
+    // so they are made here over everything before the first.
+    check_all_counters();
+    if (core_resets + reg_resets == 0 && outcome_log.size() != admissions)
+      fail("bench: admission log and count differ");
+
+    // both halves flagged and open
+    @(negedge clk);
+    for (int port = 1; port < 4; port++)
+      push_item(port, stimulus::marker_with_noise(1'b0), 0);
+    push_full_seed(0, 50, 20700, 9);
+    push_full_seed(1, 51, 20710, 9);
+    wait_idle();
+    expect_outcome(20708, OVERFLOW_DROP);
+    expect_outcome(20718, OVERFLOW_DROP);
+
+    // traffic of one candidate a seed in flight
+    @(negedge clk);
+    for (int number = 0; number < 12; number++)
+      push_item(number % 4, stimulus::pack(stimulus::plain_fields(number, 20720 + number)), 0);
+    wait_cycles(19);
+    reset_with_first_cycle_offer(20740);
+    expect_clean_after_reset(20750);
+    end_case();
+  endtask
+
+  // The ninth candidate of a seed is decided at edge D, and the core reset
+  // falls in each cycle from D-6 to D+2, alternately in either half, so
+  // that the synchronized reset meets the flag's set in some trial. Cycle
+  // D is the one that follows edge D.
+  task automatic case_truncation_reset_near_decision();
+    int tag;
+    tag = 20800;
+    for (int offset = -6; offset <= 2; offset++) begin
+      longint fall_cycle;
+      int     admitted_before;
+      bit     half;
+      begin_case($sformatf("t_e_reset_falls_in_cycle_D%s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset));
+      half = (offset % 2 != 0);
+      if (current_half(0) != half) begin
+        @(negedge clk);
+        push_item(0, distinct_candidate(2, tag + 9, 0), 0);
+        wait_idle();
+        close_event();
+      end
+      @(negedge clk);
+      push_full_seed(1, 9, tag, 8);
+      wait_idle();
+      admitted_before = outcome_log.size();
+      @(negedge clk);
+      push_item(1, distinct_candidate(9, tag + 8, 8), 0);
+      while (outcome_log.size() == admitted_before)
+        @(negedge clk);
+      expect_outcome(tag + 8, OVERFLOW_DROP);
+      if (outcome_log[outcome_log.size() - 1].half != half)
+        case_fail("the ninth candidate fell in the other half");
+      fall_cycle = outcome_edge[outcome_edge.size() - 1] + DECISION_LATENCY + offset;
+      if (cycle > fall_cycle)
+        case_fail("bench: the ninth admission was seen too late for the reset");
+      while (cycle < fall_cycle)
+        @(negedge clk);
+      reset_with_first_cycle_offer(tag + 20);
+      expect_clean_after_reset(tag + 30);
+      end_case();
+      tag += 50;
+    end
+  endtask
+
   task automatic run_directed();
     case_lone_candidate();
     case_distinct_run();
@@ -2136,6 +2544,12 @@
     case_correction_saturates();
     case_squash_beside_free_entry();
     case_counter_saturation();
+    case_truncation_each_half();
+    case_truncation_during_drain();
+    case_truncation_marker_held();
+    case_truncation_cleared();
+    case_truncation_reset_mid_event();
+    case_truncation_reset_near_decision();
   endtask
 
   // ----------------------------------------------------------------
