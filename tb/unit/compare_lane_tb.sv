// ----------------------------------------------------------------
// compare_lane_tb.sv : compare_lane against the reference arithmetic
// ----------------------------------------------------------------

module compare_lane_tb;

  import dr_arith_pkg::*;

  localparam int TAG_WIDTH    = 8;
  localparam int RANDOM_PAIRS = 20000;
  localparam int LATENCY      = 3;

  logic                 clk = 1'b0;
  logic                 rst;
  logic                 pair_valid;
  record_t              probe_record;
  record_t              stored_record;
  logic [TAG_WIDTH-1:0] pair_tag;
  logic                 result_valid;
  logic [31:0]          distance_out;
  logic [2:0]           shared_out;
  logic [2:0]           count_out;
  logic [TAG_WIDTH-1:0] tag_out;

  compare_lane #(.TAG_WIDTH(TAG_WIDTH)) dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .pair_valid    (pair_valid),
    .probe_record  (probe_record),
    .stored_record (stored_record),
    .pair_tag      (pair_tag),
    .result_valid  (result_valid),
    .distance      (distance_out),
    .shared_stubs  (shared_out),
    .stored_count  (count_out),
    .result_tag    (tag_out)
  );

  always #5 clk = ~clk;

  // ----------------------------------------------------------------
  // Expected results
  // ----------------------------------------------------------------
  typedef struct {
    longint               cycle;
    longint               distance;
    int                   shared;
    int                   count;
    logic [TAG_WIDTH-1:0] tag;
  } expected_t;

  expected_t expected [$];
  longint    cycle;
  int        passed;
  int        failed;
  int        saturated_residuals;
  int        negative_forms;
  int        clamped_distances;

  always @(posedge clk)
    cycle <= rst ? 0 : cycle + 1;

  // ----------------------------------------------------------------
  // Record generation
  // ----------------------------------------------------------------
  function automatic logic [17:0] near_param(logic [17:0] base, int spread);
    int offset;
    offset = $signed($urandom_range(2 * spread, 0)) - spread;
    return base + 18'(offset);
  endfunction

  function automatic logic [9:0] random_stub();
    case ($urandom_range(3, 0))
      0:       return 10'h3FF;
      1:       return 10'($urandom_range(3, 0));
      default: return 10'($urandom());
    endcase
  endfunction

  function automatic record_t random_record();
    record_t record;
    for (int i = 0; i < 8; i++)
      record[32 * i +: 32] = $urandom();
    return record;
  endfunction

  // The stored weights are random, so positive, indefinite and
  // extreme weight blocks all occur.
  function automatic void make_pair(output record_t probe, output record_t stored);
    int mode;
    probe  = random_record();
    stored = random_record();
    mode   = $urandom_range(9, 0);
    for (int i = 0; i < 4; i++) begin
      case (mode)
        0, 1, 2: stored[18 * i +: 18] = near_param(probe[18 * i +: 18], 64);
        3, 4:    stored[18 * i +: 18] = near_param(probe[18 * i +: 18], 9000);
        5, 6:    stored[18 * i +: 18] = near_param(probe[18 * i +: 18], 20000);
        default: ;
      endcase
    end
    for (int layer = 0; layer < 6; layer++) begin
      probe[168 + 10 * layer +: 10]  = random_stub();
      stored[168 + 10 * layer +: 10] = ($urandom_range(1, 0) == 0) ? probe[168 + 10 * layer +: 10]
                                                                    : random_stub();
    end
    if (mode == 8) begin
      stored[72 +: 16]  = 16'hFFFF;
      stored[88 +: 16]  = 16'h7FFF;
      stored[104 +: 16] = 16'hFFFF;
      stored[120 +: 16] = 16'hFFFF;
      stored[136 +: 16] = 16'h7FFF;
      stored[152 +: 16] = 16'hFFFF;
    end
  endfunction

  // ----------------------------------------------------------------
  // Driver
  // ----------------------------------------------------------------
  task automatic send(record_t probe, record_t stored);
    expected_t entry;
    pair_valid     = 1'b1;
    probe_record   = probe;
    stored_record  = stored;
    pair_tag       = TAG_WIDTH'($urandom());
    entry.cycle    = cycle + LATENCY;
    entry.distance = distance(probe, stored);
    entry.shared   = shared_stubs(probe, stored);
    entry.count    = merge_count(stored);
    entry.tag      = pair_tag;
    expected.push_back(entry);

    for (int i = 0; i < 4; i++)
      if (residual(probe, stored, i) == RESIDUAL_MAX || residual(probe, stored, i) == -RESIDUAL_MAX)
        saturated_residuals++;
    if (quadratic_form(probe, stored) < 0)
      negative_forms++;
    else if (entry.distance == DISTANCE_MAX)
      clamped_distances++;

    @(negedge clk);
    pair_valid    = 1'b0;
    probe_record  = random_record();
    stored_record = random_record();
  endtask

  // Records that differ only in one parameter
  function automatic void residual_pair(output record_t probe, output record_t stored,
                                        input int index, input int difference);
    probe  = random_record();
    stored = probe;
    probe[18 * index +: 18] = stored[18 * index +: 18] + 18'(difference);
  endfunction

  task automatic directed();
    record_t probe;
    record_t stored;

    // Saturation limits of each residual, both signs
    for (int i = 0; i < 4; i++) begin
      int unit;
      unit = (i < 2) ? 4 : 8;
      for (int k = -1; k <= 1; k++) begin
        residual_pair(probe, stored, i, 2047 * unit + k * unit);
        send(probe, stored);
        residual_pair(probe, stored, i, -2047 * unit + k * unit);
        send(probe, stored);
        residual_pair(probe, stored, i, -2048 * unit - 1);
        send(probe, stored);
      end
      residual_pair(probe, stored, i, 131071);
      send(probe, stored);
      residual_pair(probe, stored, i, -131072);
      send(probe, stored);
      residual_pair(probe, stored, i, -1);
      send(probe, stored);
    end

    // Extreme parameters, largest difference of both signs
    probe  = random_record();
    stored = random_record();
    for (int i = 0; i < 4; i++) begin
      probe[18 * i +: 18]  = 18'h1FFFF;
      stored[18 * i +: 18] = 18'h20000;
    end
    send(probe, stored);
    send(stored, probe);

    // Largest positive form: all residuals saturated, largest weights
    stored[72 +: 16]  = 16'hFFFF;
    stored[88 +: 16]  = 16'h7FFF;
    stored[104 +: 16] = 16'hFFFF;
    stored[120 +: 16] = 16'hFFFF;
    stored[136 +: 16] = 16'h7FFF;
    stored[152 +: 16] = 16'hFFFF;
    send(probe, stored);

    // Indefinite weight with residuals (1, -2) gives a negative form
    probe  = random_record();
    stored = probe;
    stored[72 +: 16]  = 16'd65535;
    stored[88 +: 16]  = 16'd32000;
    stored[104 +: 16] = 16'd15000;
    probe[0 +: 18]    = stored[0 +: 18] + 18'd4;
    probe[18 +: 18]   = stored[18 +: 18] - 18'd8;
    send(probe, stored);

    // Identical records and records with no stubs
    probe  = random_record();
    send(probe, probe);
    probe[168 +: 60] = '1;
    send(probe, probe);
    stored = probe;
    stored[168 +: 60] = '0;
    send(probe, stored);
  endtask

  // ----------------------------------------------------------------
  // Checker
  // ----------------------------------------------------------------
  always @(negedge clk) begin
    if (!rst) begin
      if (result_valid) begin
        expected_t entry;
        if (expected.size() == 0) begin
          $display("FAIL cycle %0d: result without a pair", cycle);
          failed++;
        end else begin
          entry = expected.pop_front();
          if (entry.cycle != cycle || distance_out !== entry.distance[31:0]
              || shared_out !== 3'(entry.shared) || count_out !== 3'(entry.count)
              || tag_out !== entry.tag) begin
            $display("FAIL cycle %0d (due %0d): distance %h/%h shared %0d/%0d count %0d/%0d tag %h/%h",
                     cycle, entry.cycle, distance_out, entry.distance[31:0], shared_out, entry.shared,
                     count_out, entry.count, tag_out, entry.tag);
            failed++;
          end else begin
            passed++;
          end
        end
      end else if (expected.size() != 0 && expected[0].cycle <= cycle) begin
        $display("FAIL cycle %0d: no result for the pair due in cycle %0d", cycle, expected[0].cycle);
        void'(expected.pop_front());
        failed++;
      end
    end
  end

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------
  initial begin
    record_t probe;
    record_t stored;

    passed              = 0;
    failed              = 0;
    saturated_residuals = 0;
    negative_forms      = 0;
    clamped_distances   = 0;
    rst                 = 1'b1;
    pair_valid          = 1'b0;
    probe_record        = '0;
    stored_record       = '0;
    pair_tag            = '0;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    directed();

    // Random pairs, back to back and with gaps
    for (int n = 0; n < RANDOM_PAIRS; n++) begin
      make_pair(probe, stored);
      send(probe, stored);
      if ($urandom_range(3, 0) == 0)
        repeat ($urandom_range(3, 1)) @(negedge clk);
    end

    // Pairs in flight are dropped by a reset
    repeat (LATENCY + 2) @(negedge clk);
    make_pair(probe, stored);
    send(probe, stored);
    send(probe, stored);
    rst = 1'b1;
    expected.delete();
    repeat (2) @(negedge clk);
    rst = 1'b0;

    repeat (LATENCY + 2) @(negedge clk);
    if (expected.size() != 0) begin
      $display("FAIL %0d results missing at the end", expected.size());
      failed += expected.size();
    end

    if (saturated_residuals == 0 || negative_forms == 0 || clamped_distances == 0) begin
      $display("FAIL corner cases not reached: %0d saturated residuals, %0d negative forms, %0d clamped distances",
               saturated_residuals, negative_forms, clamped_distances);
      failed++;
    end
    $display("compare_lane: %0d saturated residuals, %0d negative forms, %0d clamped distances",
             saturated_residuals, negative_forms, clamped_distances);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("compare_lane checks failed");
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL watchdog");
    $error("compare_lane watchdog");
    $finish;
  end

endmodule
