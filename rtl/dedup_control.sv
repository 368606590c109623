// ----------------------------------------------------------------
// dedup_control.sv : compare passes, decisions, merge cascade, events
// ----------------------------------------------------------------

module dedup_control
  import dr_pkg::*;
#(
  parameter int TAG_WIDTH   = 4,
  parameter int NUM_ENTRIES = 3,
  parameter int SOURCES     = NUM_ENTRIES + 2
) (
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   scan_en,

  // Ports and arbiter
  input  logic [NUM_PORTS-1:0]                   fw_valid,
  input  logic [NUM_PORTS-1:0]                   fw_ready,
  input  logic [NUM_PORTS-1:0]                   port_request,
  input  logic [NUM_PORTS-1:0]                   marker_passed,
  output logic [NUM_PORTS-1:0]                   next_half_free,
  output logic                                   pass_slot,
  input  logic [1:0]                             granted_port,
  input  logic [SEED_WIDTH-1:0]                  admit_seed,

  // Configuration
  input  logic [31:0]                            chi2_cut,
  input  logic [2:0]                             stub_threshold,
  input  logic [2:0]                             merge_limit,

  // Slot table
  output logic                                   load_entry,
  output logic [1:0]                             load_index,
  output logic                                   probe_from_merge,
  output logic [1:0]                             probe_entry,
  output logic [NUM_LANES-1:0][SOURCES-1:0]     lane_source,
  output logic [1:0]                             side_bank,
  output logic [1:0]                             insertion_entry,
  output logic                                   update_valid,
  output logic                                   update_set,
  output logic                                   update_half,
  output logic [SEED_WIDTH-1:0]                  update_seed,
  output logic [2:0]                             update_slot,
  output logic                                   pass_half,
  output logic [SEED_WIDTH-1:0]                  pass_seed,
  input  logic [NUM_SLOTS-1:0]                   pass_slots,

  // Compare lanes
  output logic [NUM_LANES-1:0]                   pair_valid,
  output logic [NUM_LANES-1:0][TAG_WIDTH-1:0]    pair_tag,
  input  logic [NUM_LANES-1:0]                   result_valid,
  input  logic [NUM_LANES-1:0][31:0]             distance,
  input  logic [NUM_LANES-1:0][2:0]              shared_stubs,
  input  logic [NUM_LANES-1:0][COUNT_WIDTH-1:0]  stored_count,
  input  logic [NUM_LANES-1:0][TAG_WIDTH-1:0]    result_tag,

  // Merge unit
  output logic                                   merge_start,
  input  logic                                   merge_done,
  input  logic [1:0]                             merge_singular,
  input  logic [COUNT_WIDTH-1:0]                 merge_count,

  // Banks
  output logic [NUM_BANKS-1:0]                   bank_access,
  output logic [NUM_BANKS-1:0]                   bank_write,
  output logic [NUM_BANKS-1:0]                   bank_write_merge,
  output logic [NUM_BANKS-1:0][7:0]              bank_address,

  // Drain
  output logic                                   drain_start,
  output logic                                   drain_half,
  input  logic                                   drain_request,
  input  logic [1:0]                             drain_bank,
  input  logic [7:0]                             drain_address,
  output logic                                   drain_granted,
  input  logic                                   clear_half,

  // Counters and monitors
  output logic                                   count_admitted,
  output logic                                   count_merge,
  output logic                                   count_overflow,
  output logic                                   count_duplicate,
  output logic                                   count_stall,
  output logic [1:0]                             count_singular,
  output logic                                   decision_latency_valid,
  output logic [4:0]                             decision_latency,
  output logic                                   merge_latency_valid,
  output logic [4:0]                             merge_latency
);

  localparam int SLOT_BITS   = 3;
  localparam int FROM_OLDER  = SLOT_BITS;

  typedef enum logic [2:0] {
    ENTRY_FREE,
    ENTRY_ACTIVE,
    ENTRY_KEPT,
    ENTRY_WAITING,
    ENTRY_MERGING
  } entry_state_t;

  // ----------------------------------------------------------------
  // Declarations
  // ----------------------------------------------------------------
  // Edge counter for the latency monitors
  logic [4:0]                   edge_count;

  // In-flight entries
  entry_state_t                 entry_state     [NUM_ENTRIES];
  logic [NUM_ENTRIES-1:0]       entry_half;
  logic [SEED_WIDTH-1:0]        entry_seed      [NUM_ENTRIES];
  logic [31:0]                  entry_cut       [NUM_ENTRIES];
  logic [2:0]                   entry_threshold [NUM_ENTRIES];
  logic [2:0]                   entry_limit     [NUM_ENTRIES];
  logic [NUM_ENTRIES-1:0]       admitted_before [NUM_ENTRIES];
  logic [NUM_ENTRIES-1:0]       entry_free;
  logic [NUM_ENTRIES-1:0]       entry_waiting;
  logic [1:0]                   free_index;
  logic [1:0]                   replay_index;
  logic                         replay_half;
  logic [SEED_WIDTH-1:0]        replay_seed;

  // Pass start
  logic                         merge_busy;
  logic                         merge_decided;
  logic                         start_allowed;
  logic                         new_start;
  logic                         replay_start;
  logic                         cascade_start;
  logic                         any_start;
  logic                         start_half;
  logic [SEED_WIDTH-1:0]        start_seed;
  logic [1:0]                   start_entry;
  logic                         read_advance;
  logic                         next_read_active;
  logic [1:0]                   next_read_age;
  logic                         next_read_half;
  logic [SEED_WIDTH-1:0]        next_read_seed;

  // Read stage
  logic                         read_valid;
  logic [1:0]                   read_age;
  logic [1:0]                   read_entry;
  logic                         read_cascade;
  logic                         read_half;
  logic [SEED_WIDTH-1:0]        read_seed;
  logic [2:0]                   read_own_slot;
  logic [4:0]                   read_stamp;
  logic [31:0]                  read_cut;
  logic [2:0]                   read_threshold;
  logic [2:0]                   read_limit;
  logic [2:0]                   lowest_free;
  logic                         older_in_seed;
  logic                         insertion_in_seed;

  // Fold stage
  logic                         fold_valid;
  logic [1:0]                   fold_age;
  logic [1:0]                   fold_entry;
  logic                         fold_cascade;
  logic                         fold_half;
  logic [SEED_WIDTH-1:0]        fold_seed;
  logic [2:0]                   fold_own_slot;
  logic [4:0]                   fold_stamp;
  logic [NUM_SLOTS-1:0]         fold_slots;
  logic [NUM_SLOTS-1:0]         fold_slots_now;
  logic [31:0]                  fold_cut;
  logic [2:0]                   fold_threshold;
  logic signed [4:0]            fold_count_bound;
  logic [2:0]                   fold_free_slot;
  logic                         fold_has_free;
  logic                         update_hits_fold;
  logic [NUM_SLOTS-1:0]         update_mask;
  logic                         last_drop;
  logic                         older_dropped;

  logic [NUM_LANES-1:0]         pair_usable;
  logic [NUM_LANES-1:0]         pair_match;
  logic [NUM_LANES-1:0]         pair_over;
  logic                         lane1_below_lane0;
  logic                         lane0_below_best;
  logic                         lane1_below_best;
  logic                         take_lane0;
  logic                         take_lane1;
  logic                         best_valid;
  logic [31:0]                  best_distance;
  logic [2:0]                   best_slot;
  logic                         best_over;
  logic                         update_best;
  logic                         final_valid;
  logic                         best_clk;
  logic                         deciding;

  // Decision register
  logic                         decision_valid;
  logic                         decision_found;
  logic [2:0]                   decision_free_slot;
  logic                         decision_has_free;
  logic [4:0]                   decision_edges;
  logic                         decision_keep;
  logic                         decision_merge;
  logic                         decision_duplicate;
  logic                         decision_overflow;
  logic                         decision_cascade;
  logic [1:0]                   decision_entry;
  logic                         decision_half;
  logic [SEED_WIDTH-1:0]        decision_seed;
  logic [2:0]                   decision_slot;
  logic [2:0]                   decision_own_slot;
  logic                         decision_finish;

  // Insertion write
  logic                         insertion_pending;
  logic [1:0]                   pending_entry;
  logic                         pending_half;
  logic [SEED_WIDTH-1:0]        pending_seed;
  logic [2:0]                   pending_slot;
  logic                         insertion_request;
  logic                         insertion_half;
  logic [SEED_WIDTH-1:0]        insertion_seed;
  logic [2:0]                   insertion_slot;
  logic                         insertion_issue;
  logic                         commit_valid;
  logic                         commit_half;

  // Merge
  logic [1:0]                   merge_entry;
  logic                         merge_cascade;
  logic                         merge_half;
  logic [SEED_WIDTH-1:0]        merge_seed;
  logic [2:0]                   merge_slot;
  logic                         merge_read_now;
  logic                         merge_reading;
  logic                         merge_write_now;
  logic                         merge_written;
  logic [4:0]                   merge_stamp;

  // Banks
  logic [NUM_BANKS-1:0]         pass_read;
  logic [NUM_BANKS-1:0]         bank_taken;
  logic [1:0]                   side_bank_at_pins;

  // Events
  logic                         oldest_half;
  logic [NUM_PORTS-1:0]         port_passed;
  logic                         draining;
  logic [2:0]                   uncommitted [2];
  logic                         event_closed;

  // Invariants
  bit                           reset_seen = 1'b0;
  bit                           checks_on  = 1'b0;

  // ----------------------------------------------------------------
  // Edge counter
  // ----------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst)
      edge_count <= '0;
    else
      edge_count <= edge_count + 5'd1;
  end

  // ----------------------------------------------------------------
  // Entry search
  // ----------------------------------------------------------------
  always_comb begin
    for (int entry = 0; entry < NUM_ENTRIES; entry++) begin
      entry_free[entry]    = entry_state[entry] == ENTRY_FREE;
      entry_waiting[entry] = entry_state[entry] == ENTRY_WAITING;
    end
  end

  always_comb begin
    free_index = '0;
    for (int entry = NUM_ENTRIES - 1; entry >= 0; entry--) begin
      if (entry_free[entry])
        free_index = 2'(entry);
    end
  end

  // Replays go in admission order: the next one is the waiting entry that
  // no other waiting entry was admitted before.
  always_comb begin
    replay_index = '0;
    for (int entry = NUM_ENTRIES - 1; entry >= 0; entry--) begin
      if (entry_waiting[entry] && (entry_waiting & admitted_before[entry]) == '0)
        replay_index = 2'(entry);
    end
  end

  // Fields of the entry that replays and of the entry that reads
  always_comb begin
    replay_half    = 1'b0;
    replay_seed    = '0;
    read_cut       = '0;
    read_threshold = '0;
    read_limit     = '0;
    for (int entry = 0; entry < NUM_ENTRIES; entry++) begin
      if (replay_index == 2'(entry)) begin
        replay_half = entry_half[entry];
        replay_seed = entry_seed[entry];
      end
      if (read_entry == 2'(entry)) begin
        read_cut       = entry_cut[entry];
        read_threshold = entry_threshold[entry];
        read_limit     = entry_limit[entry];
      end
    end
  end

  // ----------------------------------------------------------------
  // Pass start
  // ----------------------------------------------------------------
  assign merge_decided = decision_valid && decision_merge;
  assign start_allowed = (!read_valid || read_age == 2'd3) && !merge_busy && !merge_decided;
  assign pass_slot     = start_allowed && entry_waiting == '0 && entry_free != '0;
  assign new_start     = pass_slot && port_request != '0;
  assign replay_start  = start_allowed && entry_waiting != '0;
  assign cascade_start = merge_written;
  assign any_start     = new_start | replay_start | cascade_start;

  always_comb begin
    if (cascade_start) begin
      start_half  = merge_half;
      start_seed  = merge_seed;
      start_entry = merge_entry;
    end else if (replay_start) begin
      start_half  = replay_half;
      start_seed  = replay_seed;
      start_entry = replay_index;
    end else begin
      start_half  = oldest_half ^ port_passed[granted_port];
      start_seed  = admit_seed;
      start_entry = free_index;
    end
  end

  assign read_advance     = read_valid && read_age != 2'd3 && !merge_decided;
  assign next_read_active = any_start || read_advance;
  assign next_read_age    = any_start ? 2'd0 : read_age + 2'd1;
  assign next_read_half   = any_start ? start_half : read_half;
  assign next_read_seed   = any_start ? start_seed : read_seed;

  assign load_entry = new_start;
  assign load_index = free_index;

  // ----------------------------------------------------------------
  // Entries
  // ----------------------------------------------------------------
  for (genvar entry = 0; entry < NUM_ENTRIES; entry++) begin : gen_entry
    logic this_start;
    logic this_squash;
    logic this_decision;
    logic this_written;

    assign this_start    = (new_start || replay_start) && start_entry == 2'(entry);
    assign this_squash   = merge_decided && ((read_valid && read_entry == 2'(entry)) ||
                                             (fold_valid && fold_entry == 2'(entry)));
    assign this_decision = decision_valid && decision_entry == 2'(entry);
    assign this_written  = insertion_issue && insertion_entry == 2'(entry);

    always_ff @(posedge clk) begin
      if (rst)
        entry_state[entry] <= ENTRY_FREE;
      else if (this_start)
        entry_state[entry] <= ENTRY_ACTIVE;
      else if (this_squash)
        entry_state[entry] <= ENTRY_WAITING;
      else if (this_written)
        entry_state[entry] <= ENTRY_FREE;
      else if (this_decision && decision_keep)
        entry_state[entry] <= ENTRY_KEPT;
      else if (this_decision && decision_merge)
        entry_state[entry] <= ENTRY_MERGING;
      else if (this_decision)
        entry_state[entry] <= ENTRY_FREE;
    end

    // Row of the age order: the entries admitted before this one. A new
    // entry is younger than every other.
    always_ff @(posedge clk) begin
      if (new_start) begin
        if (free_index == 2'(entry))
          admitted_before[entry] <= ~(NUM_ENTRIES'(1) << entry);
        else
          admitted_before[entry] <= admitted_before[entry] & ~(NUM_ENTRIES'(1) << free_index);
      end
    end

    always_ff @(posedge clk) begin
      if (new_start && free_index == 2'(entry)) begin
        entry_half[entry]      <= start_half;
        entry_seed[entry]      <= admit_seed;
        entry_cut[entry]       <= chi2_cut;
        entry_threshold[entry] <= stub_threshold;
        entry_limit[entry]     <= merge_limit;
      end
    end
  end

  // ----------------------------------------------------------------
  // Read stage
  // ----------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst)
      read_valid <= 1'b0;
    else
      read_valid <= next_read_active;
  end

  always_ff @(posedge clk) begin
    if (next_read_active) begin
      read_age  <= next_read_age;
      read_half <= next_read_half;
      read_seed <= next_read_seed;
    end
    if (any_start) begin
      read_entry    <= start_entry;
      read_cascade  <= cascade_start;
      read_own_slot <= merge_slot;
      read_stamp    <= edge_count + 5'd1;
    end
  end

  assign pass_half = read_half;
  assign pass_seed = read_seed;

  always_comb begin
    lowest_free = '0;
    for (int slot = NUM_SLOTS - 1; slot >= 0; slot--) begin
      if (!pass_slots[slot])
        lowest_free = 3'(slot);
    end
  end

  assign older_in_seed     = fold_valid && !fold_cascade && fold_half == read_half && fold_seed == read_seed;
  assign insertion_in_seed = insertion_request && insertion_half == read_half && insertion_seed == read_seed;

  // A younger pass takes the record of the older undecided candidate at
  // the slot that it would be kept in, the lowest free slot of the seed.
  // No decision falls between this read and the older candidate's own,
  // so that slot is where the record ends up if it is kept.
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : gen_read
    logic [2:0]         slot;
    logic               own;
    logic               stored;
    logic               older;
    logic               pending;
    logic [SOURCES-1:0] source;

    assign slot    = {read_age, 1'(lane)};
    assign own     = read_cascade && slot == read_own_slot;
    assign stored  = pass_slots[slot] && !own;
    assign older   = !pass_slots[slot] && slot == lowest_free && older_in_seed;
    assign pending = insertion_in_seed && insertion_slot == slot;

    always_ff @(posedge clk) begin
      if (rst)
        pair_valid[lane] <= 1'b0;
      else
        pair_valid[lane] <= read_valid && !merge_decided && (stored || older);
    end

    // One-hot source: the low or high bank of the lane, or an entry.
    always_comb begin
      source = '0;
      if (older)
        source[2 + int'(fold_entry)] = 1'b1;
      else if (pending)
        source[2 + int'(insertion_entry)] = 1'b1;
      else
        source[int'(read_age[0])] = 1'b1;
    end

    always_ff @(posedge clk) begin
      pair_tag[lane]    <= TAG_WIDTH'({older, slot});
      lane_source[lane] <= source;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      probe_from_merge <= read_cascade;
      probe_entry      <= read_entry;
    end else begin
      probe_from_merge <= merge_cascade;
      probe_entry      <= merge_entry;
    end
  end

  // ----------------------------------------------------------------
  // Fold stage
  // ----------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst)
      fold_valid <= 1'b0;
    else if (merge_decided)
      fold_valid <= 1'b0;
    else if (read_valid && read_age == 2'd3)
      fold_valid <= 1'b1;
    else if (deciding)
      fold_valid <= 1'b0;
  end

  assign deciding = fold_valid && fold_age == 2'd3;

  assign update_mask      = NUM_SLOTS'(1) << update_slot;
  assign update_hits_fold = update_valid && update_half == fold_half && update_seed == fold_seed;

  always_comb begin
    fold_slots_now = fold_slots;
    if (update_hits_fold) begin
      if (update_set)
        fold_slots_now = fold_slots | update_mask;
      else
        fold_slots_now = fold_slots & ~update_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid && read_age == 2'd3) begin
      fold_age         <= '0;
      fold_entry       <= read_entry;
      fold_cascade     <= read_cascade;
      fold_half        <= read_half;
      fold_seed        <= read_seed;
      fold_own_slot    <= read_own_slot;
      fold_stamp       <= read_stamp;
      fold_slots       <= pass_slots;
      fold_cut         <= read_cut;
      fold_threshold   <= read_threshold;
      fold_count_bound <= $signed({2'b00, read_limit}) - 5'sd1 -
                          $signed({2'b00, read_cascade ? merge_count : 3'd0});
    end else begin
      fold_age   <= fold_age + 2'd1;
      fold_slots <= fold_slots_now;
    end
  end

  always_comb begin
    fold_free_slot = '0;
    for (int slot = NUM_SLOTS - 1; slot >= 0; slot--) begin
      if (!fold_slots_now[slot])
        fold_free_slot = 3'(slot);
    end
  end

  assign fold_has_free = fold_slots_now != '1;

  // Pair results
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : gen_fold
    assign pair_usable[lane] = result_valid[lane] && !(result_tag[lane][FROM_OLDER] && older_dropped);
    assign pair_match[lane]  = pair_usable[lane] && distance[lane] < fold_cut &&
                               shared_stubs[lane] >= fold_threshold;
    assign pair_over[lane]   = $signed({2'b00, stored_count[lane]}) > fold_count_bound;
  end

  // Best match: smallest distance, lowest slot on a tie. Pairs arrive in
  // slot order and lane 0 holds the lower slot, so only a strictly smaller
  // distance replaces the best.
  assign lane1_below_lane0 = distance[1] < distance[0];
  assign lane0_below_best  = distance[0] < best_distance;
  assign lane1_below_best  = distance[1] < best_distance;

  assign take_lane0 = fold_valid && pair_match[0] && !(pair_match[1] && lane1_below_lane0) &&
                      (!best_valid || lane0_below_best);
  assign take_lane1 = fold_valid && pair_match[1] && !(pair_match[0] && !lane1_below_lane0) &&
                      (!best_valid || lane1_below_best);

  assign update_best = take_lane0 || take_lane1;
  assign final_valid = best_valid || update_best;

  always_ff @(posedge clk) begin
    if (rst)
      best_valid <= 1'b0;
    else if (read_valid && read_age == 2'd3)
      best_valid <= 1'b0;
    else
      best_valid <= final_valid;
  end

  // The best-match record loads through a clock gate, so the late take
  // signals drive one gate enable rather than the select of every bit. It
  // holds the last fold of a pass through the decision cycle, because the
  // next pass folds for the first time at the edge after its decision.
  clock_gate u_best_gate (
    .clk         (clk),
    .enable      (update_best),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_distance <= take_lane1 ? distance[1] : distance[0];
    best_slot     <= take_lane1 ? result_tag[1][SLOT_BITS-1:0] : result_tag[0][SLOT_BITS-1:0];
    best_over     <= take_lane1 ? pair_over[1] : pair_over[0];
  end

  // ----------------------------------------------------------------
  // Decision
  // ----------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst)
      decision_valid <= 1'b0;
    else
      decision_valid <= deciding && !merge_decided;
  end

  // Only whether a match was found is registered here. The match itself is
  // read from the best-match record in the decision cycle, which keeps the
  // decode off the path from the lanes.
  always_ff @(posedge clk) begin
    decision_found     <= final_valid;
    decision_free_slot <= fold_free_slot;
    decision_has_free  <= fold_has_free;
    decision_cascade   <= fold_cascade;
    decision_entry     <= fold_entry;
    decision_half      <= fold_half;
    decision_seed      <= fold_seed;
    decision_own_slot  <= fold_own_slot;
    decision_edges     <= edge_count + 5'd1 - fold_stamp;
  end

  assign decision_merge     = decision_found && !best_over;
  assign decision_duplicate = decision_found && best_over;
  assign decision_keep      = !decision_cascade && !decision_found && decision_has_free;
  assign decision_overflow  = !decision_cascade && !decision_found && !decision_has_free;
  assign decision_slot      = decision_found ? best_slot : decision_free_slot;

  // The latest decision is that of the older candidate whose record the
  // folding pass took, so a drop there removes the pair as well. The
  // decision register is read directly in its own cycle.
  always_ff @(posedge clk) begin
    if (rst)
      last_drop <= 1'b0;
    else if (decision_valid)
      last_drop <= decision_duplicate || decision_overflow;
  end

  assign older_dropped = decision_valid ? decision_duplicate || decision_overflow : last_drop;

  assign decision_finish = decision_valid && !decision_keep && !decision_merge;

  // ----------------------------------------------------------------
  // Valid bit updates
  // ----------------------------------------------------------------
  // A keep sets its slot, and a cascade that merges on or drops its
  // record frees the slot that the record held.
  assign update_valid = decision_valid &&
                        (decision_keep || (decision_cascade && (decision_merge || decision_duplicate)));
  assign update_set   = decision_keep;
  assign update_half  = decision_half;
  assign update_seed  = decision_seed;
  assign update_slot  = decision_keep ? decision_slot : decision_own_slot;

  // ----------------------------------------------------------------
  // Insertion write
  // ----------------------------------------------------------------
  assign insertion_request = (decision_valid && decision_keep) || insertion_pending;
  assign insertion_entry   = insertion_pending ? pending_entry : decision_entry;
  assign insertion_half    = insertion_pending ? pending_half  : decision_half;
  assign insertion_seed    = insertion_pending ? pending_seed  : decision_seed;
  assign insertion_slot    = insertion_pending ? pending_slot  : decision_slot;
  assign insertion_issue   = insertion_request && !pass_read[insertion_slot[1:0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      insertion_pending <= 1'b0;
      commit_valid      <= 1'b0;
    end else begin
      insertion_pending <= insertion_request && !insertion_issue;
      commit_valid      <= insertion_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (decision_valid && decision_keep) begin
      pending_entry <= decision_entry;
      pending_half  <= decision_half;
      pending_seed  <= decision_seed;
      pending_slot  <= decision_slot;
    end
    commit_half <= insertion_half;
  end

  // ----------------------------------------------------------------
  // Merge
  // ----------------------------------------------------------------
  assign merge_read_now  = merge_decided;
  assign merge_write_now = merge_done && merge_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_busy    <= 1'b0;
      merge_reading <= 1'b0;
      merge_start   <= 1'b0;
      merge_written <= 1'b0;
    end else begin
      if (merge_decided)
        merge_busy <= 1'b1;
      else if (decision_finish && decision_cascade)
        merge_busy <= 1'b0;
      merge_reading <= merge_read_now;
      merge_start   <= merge_reading;
      merge_written <= merge_write_now;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      merge_cascade <= 1'b0;
    else if (merge_decided)
      merge_cascade <= decision_cascade;
  end

  always_ff @(posedge clk) begin
    if (merge_decided) begin
      merge_entry   <= decision_entry;
      merge_half    <= decision_half;
      merge_seed    <= decision_seed;
      merge_slot    <= decision_slot;
      merge_stamp   <= edge_count;
    end
  end

  // ----------------------------------------------------------------
  // Bank access
  // ----------------------------------------------------------------
  // Pass reads own their cycles, then insertion writes, the merge and the
  // drain take what is left.
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      pass_read[bank] = next_read_active && (bank / 2) == int'(next_read_age[0]);
    end
  end

  always_comb begin
    bank_access      = '0;
    bank_write       = '0;
    bank_write_merge = '0;
    bank_taken       = '0;
    drain_granted    = 1'b0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      bank_address[bank] = {next_read_half, next_read_seed, next_read_age[1]};
      if (pass_read[bank]) begin
        bank_access[bank] = 1'b1;
        bank_taken[bank]  = 1'b1;
      end else if (insertion_request && insertion_slot[1:0] == 2'(bank)) begin
        bank_access[bank]  = 1'b1;
        bank_write[bank]   = 1'b1;
        bank_taken[bank]   = 1'b1;
        bank_address[bank] = {insertion_half, insertion_seed, insertion_slot[2]};
      end else if (merge_read_now && decision_slot[1:0] == 2'(bank)) begin
        bank_access[bank]  = 1'b1;
        bank_taken[bank]   = 1'b1;
        bank_address[bank] = {decision_half, decision_seed, decision_slot[2]};
      end else if (merge_write_now && merge_slot[1:0] == 2'(bank)) begin
        bank_access[bank]      = 1'b1;
        bank_write[bank]       = 1'b1;
        bank_write_merge[bank] = 1'b1;
        bank_taken[bank]       = 1'b1;
        bank_address[bank]     = {merge_half, merge_seed, merge_slot[2]};
      end
    end

    // The drain shares the read data select with the merge, so it waits
    // while the merge reads.
    if (drain_request && !bank_taken[drain_bank] && !merge_read_now) begin
      drain_granted            = 1'b1;
      bank_access[drain_bank]  = 1'b1;
      bank_address[drain_bank] = drain_address;
    end
  end

  always_ff @(posedge clk) begin
    side_bank_at_pins <= merge_read_now ? decision_slot[1:0] : drain_bank;
    side_bank         <= side_bank_at_pins;
  end

  // ----------------------------------------------------------------
  // Events
  // ----------------------------------------------------------------
  // A port is in the oldest undrained event or in the one after it. Its
  // marker waits while its next event would reuse the oldest half.
  assign next_half_free = ~port_passed;
  assign event_closed   = port_passed == '1 && uncommitted[oldest_half] == '0 && !draining;

  always_ff @(posedge clk) begin
    if (rst) begin
      oldest_half <= 1'b0;
      port_passed <= '0;
      draining    <= 1'b0;
      drain_start <= 1'b0;
    end else begin
      drain_start <= event_closed;
      if (clear_half) begin
        oldest_half <= ~oldest_half;
        port_passed <= '0;
        draining    <= 1'b0;
      end else begin
        port_passed <= port_passed | marker_passed;
        if (event_closed)
          draining <= 1'b1;
      end
    end
  end

  assign drain_half = oldest_half;

  for (genvar half = 0; half < 2; half++) begin : gen_count
    logic up;
    logic down;

    assign up   = new_start && start_half == 1'(half);
    assign down = (commit_valid && commit_half == 1'(half)) ||
                  (decision_finish && decision_half == 1'(half));

    assert property (@(posedge clk) disable iff (rst || !checks_on)
      down && !up |-> uncommitted[half] != '0);

    always_ff @(posedge clk) begin
      if (rst)
        uncommitted[half] <= '0;
      else if (up && !down)
        uncommitted[half] <= uncommitted[half] + 3'd1;
      else if (down && !up)
        uncommitted[half] <= uncommitted[half] - 3'd1;
    end
  end

  // ----------------------------------------------------------------
  // Counters and monitors
  // ----------------------------------------------------------------
  // Every count leaves from a register, so the counter adders in the
  // register file get a whole cycle and the late port inputs see only a
  // gate before their register.
  always_ff @(posedge clk) begin
    if (rst) begin
      count_stall            <= 1'b0;
      count_admitted         <= 1'b0;
      count_merge            <= 1'b0;
      count_duplicate        <= 1'b0;
      count_overflow         <= 1'b0;
      count_singular         <= '0;
      decision_latency_valid <= 1'b0;
      merge_latency_valid    <= 1'b0;
    end else begin
      count_stall            <= (fw_valid & ~fw_ready) != '0;
      count_admitted         <= new_start;
      count_merge            <= decision_valid && decision_merge;
      count_duplicate        <= decision_valid && decision_duplicate;
      count_overflow         <= decision_valid && decision_overflow;
      count_singular         <= merge_done ? 2'(merge_singular[0]) + 2'(merge_singular[1]) : 2'd0;
      decision_latency_valid <= decision_valid;
      merge_latency_valid    <= merge_written;
    end
  end

  // The merged record is written into the SRAM at the edge after its write
  // cycle, hence the extra edge.
  always_ff @(posedge clk) begin
    decision_latency <= decision_edges;
    merge_latency    <= edge_count + 5'd1 - merge_stamp;
  end

  // ----------------------------------------------------------------
  // Invariants
  // ----------------------------------------------------------------
  // Registers may start at any value, the reset chain's too, so the checks
  // wait for the first logic reset. They start an edge later, because the
  // values sampled at the reset's own edge predate it.
  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
    checks_on <= reset_seen;
  end

  // Passes start at least four cycles apart, and an entry is always free
  // for a new candidate when a pass may start.
  assert property (@(posedge clk) disable iff (rst || !checks_on)
    start_allowed && entry_waiting == '0 |-> entry_free != '0);

  assert property (@(posedge clk) disable iff (rst || !checks_on)
    any_start |-> !read_valid || read_age == 2'd3);

  // The merge never meets a pass read or an insertion write in its bank.
  assert property (@(posedge clk) disable iff (rst || !checks_on)
    merge_read_now |-> !pass_read[decision_slot[1:0]] &&
                       !(insertion_request && insertion_slot[1:0] == decision_slot[1:0]));

  assert property (@(posedge clk) disable iff (rst || !checks_on)
    merge_write_now |-> !pass_read[merge_slot[1:0]] && !insertion_request);

  // An insertion write waits at most one cycle, and never meets the next keep.
  assert property (@(posedge clk) disable iff (rst || !checks_on)
    insertion_pending |-> insertion_issue);

  assert property (@(posedge clk) disable iff (rst || !checks_on)
    decision_valid && decision_keep |-> !insertion_pending);

  // No decision lands while a pass decides, so its free slot is current.
  assert property (@(posedge clk) disable iff (rst || !checks_on)
    deciding |-> !decision_valid);

  // The older candidate is read at the slot that it would be kept in: its
  // own view of the seed is the one that the reading pass has.
  assert property (@(posedge clk) disable iff (rst || !checks_on)
    read_valid && older_in_seed |-> fold_slots_now == pass_slots);

endmodule
