// ----------------------------------------------------------------
// dr_model_pkg.sv : sequential reference model of duplicate removal
// ----------------------------------------------------------------

package dr_model_pkg;

  import dr_arith_pkg::*;

  // ----------------------------------------------------------------
  // Sizes and register reset values
  // ----------------------------------------------------------------
  localparam int     NUM_PORTS         = 4;
  localparam int     NUM_HALVES        = 2;
  localparam int     NUM_SEEDS         = 64;
  localparam int     NUM_SLOTS         = 8;

  localparam longint CUT_RESET         = 64'h0001_0000;
  localparam int     THRESHOLD_RESET   = 3;
  localparam int     LIMIT_RESET       = 3;

  // ----------------------------------------------------------------
  // Configuration and outcome of one candidate
  // ----------------------------------------------------------------
  typedef struct {
    longint cut;
    int     threshold;
    int     limit;
  } config_t;

  typedef enum int {
    KEPT,
    MERGED,
    OVERFLOW_DROP,
    DUPLICATE_DROP
  } outcome_kind_t;

  typedef struct {
    outcome_kind_t kind;
    int            port;
    int            event_number;
    int            half;
    int            seed;
    int            slot;            // slot kept in, or merged into first
    int            final_slot;      // slot holding the result after the cascade
    int            merges;          // first merge and cascade merges
    bit            cascade_drop;    // the cascade ended by freeing its record
    int            singular_blocks;
  } outcome_t;

  function automatic config_t default_config();
    config_t setting;
    setting.cut       = CUT_RESET;
    setting.threshold = THRESHOLD_RESET;
    setting.limit     = LIMIT_RESET;
    return setting;
  endfunction

  function automatic record_t marker_record();
    record_t record;
    record             = '0;
    record[MARKER_BIT] = 1'b1;
    return record;
  endfunction

  // Count and reserved bits are zeroed at admission.
  function automatic record_t admitted_record(record_t candidate);
    record_t record;
    record                      = candidate;
    record[COUNT_LSB +: 3]      = '0;
    record[RESERVED_LSB +: 2]   = '0;
    return record;
  endfunction

  // ----------------------------------------------------------------
  // Sequential process
  // ----------------------------------------------------------------
  class dr_model;

    bit      valid   [NUM_HALVES][NUM_SEEDS][NUM_SLOTS];
    record_t records [NUM_HALVES][NUM_SEEDS][NUM_SLOTS];

    int      port_event [NUM_PORTS];
    int      markers_seen [int];
    int      next_event_to_close;

    // records and markers to be sent, in order
    record_t expected [$];

    longint  admitted;
    longint  merges;
    longint  overflow_drops;
    longint  duplicate_drops;
    longint  singular_blocks;
    longint  survivors_closed;
    longint  events_closed;

    function new();
      reset();
    endfunction

    function void reset();
      foreach (valid[half, seed_index, slot])
        valid[half][seed_index][slot] = 1'b0;
      foreach (port_event[port])
        port_event[port] = 0;
      markers_seen.delete();
      next_event_to_close = 0;
      expected.delete();
      admitted         = 0;
      merges           = 0;
      overflow_drops   = 0;
      duplicate_drops  = 0;
      singular_blocks  = 0;
      survivors_closed = 0;
      events_closed    = 0;
    endfunction

    function bit is_match(record_t probe, record_t stored, config_t setting, output longint pair_distance);
      pair_distance = distance(probe, stored);
      return (pair_distance < setting.cut) && (shared_stubs(probe, stored) >= setting.threshold);
    endfunction

    // Best match among the valid slots other than skip_slot, -1 when none.
    function int best_match(int half, int seed_index, record_t probe, config_t setting, int skip_slot);
      int     best;
      longint best_distance;
      longint pair_distance;
      best          = -1;
      best_distance = 0;
      for (int slot = 0; slot < NUM_SLOTS; slot++) begin
        if (!valid[half][seed_index][slot] || slot == skip_slot)
          continue;
        if (!is_match(probe, records[half][seed_index][slot], setting, pair_distance))
          continue;
        if (best < 0 || pair_distance < best_distance) begin
          best          = slot;
          best_distance = pair_distance;
        end
      end
      return best;
    endfunction

    function int lowest_free(int half, int seed_index);
      for (int slot = 0; slot < NUM_SLOTS; slot++)
        if (!valid[half][seed_index][slot])
          return slot;
      return -1;
    endfunction

    function int merge_into(int half, int seed_index, record_t probe, int slot);
      logic [1:0] singular;
      record_t    merged;
      merged = merge(probe, records[half][seed_index][slot], singular);
      records[half][seed_index][slot] = merged;
      merges++;
      singular_blocks += singular[0] + singular[1];
      return singular[0] + singular[1];
    endfunction

    function outcome_t admit(int port, record_t candidate, config_t setting);
      outcome_t result;
      record_t  probe;
      int       half;
      int       seed_index;
      int       best;
      int       held;

      probe      = admitted_record(candidate);
      half       = port_event[port] % NUM_HALVES;
      seed_index = seed(probe);
      admitted++;

      result.port            = port;
      result.event_number    = port_event[port];
      result.half            = half;
      result.seed            = seed_index;
      result.slot            = -1;
      result.final_slot      = -1;
      result.merges          = 0;
      result.cascade_drop    = 1'b0;
      result.singular_blocks = 0;

      // compare with the seed
      best = best_match(half, seed_index, probe, setting, -1);

      // no match: store or overflow
      if (best < 0) begin
        result.slot = lowest_free(half, seed_index);
        if (result.slot < 0) begin
          result.kind = OVERFLOW_DROP;
          overflow_drops++;
          return result;
        end
        result.kind       = KEPT;
        result.final_slot = result.slot;
        valid[half][seed_index][result.slot]   = 1'b1;
        records[half][seed_index][result.slot] = probe;
        return result;
      end

      // merge limit on the new candidate
      if (merge_count(probe) + merge_count(records[half][seed_index][best]) + 1 > setting.limit) begin
        result.kind = DUPLICATE_DROP;
        result.slot = best;
        duplicate_drops++;
        return result;
      end

      result.kind            = MERGED;
      result.slot            = best;
      result.singular_blocks = merge_into(half, seed_index, probe, best);
      result.merges          = 1;

      // cascade from the merged record
      held = best;
      forever begin
        record_t cascade_probe;
        int      target;
        cascade_probe = records[half][seed_index][held];
        target        = best_match(half, seed_index, cascade_probe, setting, held);
        if (target < 0)
          break;
        if (merge_count(cascade_probe) + merge_count(records[half][seed_index][target]) + 1 > setting.limit) begin
          valid[half][seed_index][held] = 1'b0;
          duplicate_drops++;
          result.cascade_drop = 1'b1;
          held                = -1;
          break;
        end
        result.singular_blocks += merge_into(half, seed_index, cascade_probe, target);
        result.merges++;
        valid[half][seed_index][held] = 1'b0;
        held = target;
      end
      result.final_slot = held;
      return result;
    endfunction

    // A marker leaves its buffer. Returns the number of events it closes.
    function int pass_marker(int port);
      int closed;
      markers_seen[port_event[port]] = markers_seen.exists(port_event[port])
                                     ? markers_seen[port_event[port]] + 1 : 1;
      port_event[port]++;
      closed = 0;
      while (markers_seen.exists(next_event_to_close) && markers_seen[next_event_to_close] == NUM_PORTS) begin
        close_event(next_event_to_close % NUM_HALVES);
        markers_seen.delete(next_event_to_close);
        next_event_to_close++;
        closed++;
      end
      return closed;
    endfunction

    function void close_event(int half);
      for (int seed_index = 0; seed_index < NUM_SEEDS; seed_index++)
        for (int slot = 0; slot < NUM_SLOTS; slot++)
          if (valid[half][seed_index][slot]) begin
            expected.push_back(records[half][seed_index][slot]);
            survivors_closed++;
            valid[half][seed_index][slot] = 1'b0;
          end
      expected.push_back(marker_record());
      events_closed++;
    endfunction

    function int valid_count(int half, int seed_index);
      int count;
      count = 0;
      for (int slot = 0; slot < NUM_SLOTS; slot++)
        count += valid[half][seed_index][slot];
      return count;
    endfunction

  endclass

endpackage
