// ----------------------------------------------------------------
// merge_unit_tb.sv : merge_unit against the reference arithmetic
// ----------------------------------------------------------------

module merge_unit_tb;

  import dr_arith_pkg::*;

  localparam int RANDOM_MERGES = 6000;
  localparam int LATENCY       = 9;

  logic       clk = 1'b0;
  logic       rst;
  logic       start;
  record_t    probe_record;
  record_t    stored_record;
  logic       result_valid;
  record_t    result_record;
  logic [1:0] singular;

  merge_unit dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .start         (start),
    .probe_record  (probe_record),
    .stored_record (stored_record),
    .result_valid  (result_valid),
    .result_record (result_record),
    .singular      (singular)
  );

  always #5 clk = ~clk;

  // ----------------------------------------------------------------
  // Expected result
  // ----------------------------------------------------------------
  longint     cycle;
  longint     due;
  logic       pending;
  logic       holding;
  record_t    expected_record;
  logic [1:0] expected_singular;
  int         passed;
  int         failed;

  int         singular_blocks;
  int         negative_dets;
  int         halved_blocks;
  int         saturated_params;
  int         refitted_blocks;
  int         saturated_counts;
  int         clamp_bits;

  always @(posedge clk)
    cycle <= rst ? 0 : cycle + 1;

  // ----------------------------------------------------------------
  // Record generation
  // ----------------------------------------------------------------
  function automatic record_t random_record();
    record_t record;
    for (int i = 0; i < 8; i++)
      record[32 * i +: 32] = $urandom();
    return record;
  endfunction

  function automatic logic [17:0] near_param(logic [17:0] base, int spread);
    int offset;
    offset = $signed($urandom_range(2 * spread, 0)) - spread;
    return base + 18'(offset);
  endfunction

  // A positive definite block with diagonals up to limit
  function automatic void set_block(inout record_t record, input int block, input int limit);
    int     lsb;
    longint w11;
    longint w22;
    longint bound;
    longint w12;
    lsb   = (block == 0) ? RPHI_LSB : RZ_LSB;
    w11   = $urandom_range(limit, 1);
    w22   = $urandom_range(limit, 1);
    bound = 0;
    while ((bound + 1) * (bound + 1) < w11 * w22 && bound < 32767)
      bound = bound + 1 + bound / 2;
    while (bound * bound >= w11 * w22)
      bound = bound - 1;
    w12   = longint'($urandom_range(2 * bound, 0)) - bound;
    record[lsb      +: 16] = 16'(w11);
    record[lsb + 16 +: 16] = 16'(w12);
    record[lsb + 32 +: 16] = 16'(w22);
  endfunction

  function automatic void make_merge(output record_t probe, output record_t stored);
    int mode;
    probe  = random_record();
    stored = random_record();
    mode   = $urandom_range(7, 0);
    if (mode <= 4) begin
      for (int block = 0; block < 2; block++) begin
        set_block(probe, block, (mode == 4) ? 65535 : (1 << $urandom_range(16, 1)) - 1);
        set_block(stored, block, (mode == 4) ? 65535 : (1 << $urandom_range(16, 1)) - 1);
      end
      for (int i = 0; i < 4; i++)
        probe[18 * i +: 18] = near_param(stored[18 * i +: 18], (mode < 2) ? 300 : 20000);
    end
    for (int layer = 0; layer < 6; layer++) begin
      case ($urandom_range(4, 0))
        0: probe[STUB_LSB + 10 * layer +: 10]  = 10'h3FF;
        1: stored[STUB_LSB + 10 * layer +: 10] = 10'h3FF;
        2: probe[STUB_LSB + 10 * layer +: 10]  = stored[STUB_LSB + 10 * layer +: 10];
        default: ;
      endcase
    end
    if ($urandom_range(3, 0) == 0)
      probe[CHI2_LSB +: 16] = stored[CHI2_LSB +: 16];
  endfunction

  // ----------------------------------------------------------------
  // Driver
  // ----------------------------------------------------------------
  task automatic merge_once(record_t probe, record_t stored);
    block_merge_t blocks [2];

    // Inputs change just after the falling edge, once the checker has
    // run. A start may share the result cycle of the previous merge.
    #1;
    while (pending) begin
      @(negedge clk);
      #1;
    end

    start             = 1'b1;
    probe_record      = probe;
    stored_record     = stored;
    expected_record   = merge(probe, stored, expected_singular);
    due               = cycle + LATENCY;
    pending           = 1'b1;

    for (int block = 0; block < 2; block++) begin
      blocks[block] = merge_block(probe, stored, block);
      if (blocks[block].singular) begin
        singular_blocks++;
        if (blocks[block].det < 0)
          negative_dets++;
      end else begin
        refitted_blocks++;
        for (int i = 0; i < 2; i++)
          if (param(expected_record, 2 * block + i) == PARAM_MAX
              || param(expected_record, 2 * block + i) == PARAM_MIN)
            saturated_params++;
      end
      if (blocks[block].weights.shift != 0)
        halved_blocks++;
    end
    if (merge_count(probe) + merge_count(stored) + 1 > 7)
      saturated_counts++;

    @(negedge clk);
    #1;
    start         = 1'b0;
    probe_record  = random_record();
    stored_record = random_record();
  endtask

  task automatic weights(inout record_t record, input int block,
                         input int w11, input int w12, input int w22);
    int lsb;
    lsb = (block == 0) ? RPHI_LSB : RZ_LSB;
    record[lsb      +: 16] = 16'(w11);
    record[lsb + 16 +: 16] = 16'(w12);
    record[lsb + 32 +: 16] = 16'(w22);
  endtask

  // ----------------------------------------------------------------
  // Clamp test bits
  // ----------------------------------------------------------------
  // The sum W = (65029, 32642, 16385) has det = 1, so the correction of v
  // is h_v = A e_u + B e_v with A = W11 p12 - W12 p11 and B = W11 p22 -
  // W12 p12: e_u places it coarsely and e_v within 2^17. Corrections of
  // 2^49 and more are out of this reach, and those of 2^51 and more are
  // out of any merge's.
  localparam longint SUM_W11     = 65029;
  localparam longint SUM_W12     = 32642;
  localparam longint SUM_W22     = 16385;
  localparam longint COARSE_STEP = 250000;
  localparam int     CLAMP_LSB   = 18;
  localparam int     CLAMP_MSB   = 48;

  // Correction of one parameter, as the reference arithmetic forms it
  function automatic wide_t correction_of(record_t probe, record_t stored, int index);
    weight_sum_t sum;
    reciprocal_t inverse;
    int          block;
    wide_t       e_u;
    wide_t       e_v;
    wide_t       g_u;
    wide_t       g_v;
    wide_t       h;
    block   = index / 2;
    sum     = weight_sum(weight(probe, block, 0), weight(probe, block, 1), weight(probe, block, 2),
                         weight(stored, block, 0), weight(stored, block, 1), weight(stored, block, 2));
    e_u     = wide_t'(param(probe, 2 * block)) - wide_t'(param(stored, 2 * block));
    e_v     = wide_t'(param(probe, 2 * block + 1)) - wide_t'(param(stored, 2 * block + 1));
    g_u     = (wide_t'(weight(probe, block, 0)) * e_u + wide_t'(weight(probe, block, 1)) * e_v) >>> sum.shift;
    g_v     = (wide_t'(weight(probe, block, 1)) * e_u + wide_t'(weight(probe, block, 2)) * e_v) >>> sum.shift;
    if (index % 2 == 0)
      h = wide_t'(sum.w22) * g_u - wide_t'(sum.w12) * g_v;
    else
      h = wide_t'(sum.w11) * g_v - wide_t'(sum.w12) * g_u;
    inverse = reciprocal(sum.w11 * sum.w22 - sum.w12 * sum.w12);
    return (h * wide_t'(inverse.refined)) >>> (47 - inverse.zeros);
  endfunction

  // A correction whose bits 53:18 have only bit_index set, or only it
  // clear, from a parameter of S at the opposite limit
  task automatic clamp_bit(int index, int bit_index, bit negative);
    record_t     probe;
    record_t     stored;
    reciprocal_t inverse;
    wide_t       target;
    wide_t       h;
    longint      p11;
    longint      p12;
    longint      p22;
    longint      e_u;
    longint      e_v;
    longint      a_coef;
    longint      b_coef;
    longint      base;
    longint      sign;
    int          block;
    int          other;
    wide_t       correction;

    // h for a correction of 2^bit_index + 2^17
    inverse = reciprocal(1);
    target  = (wide_t'(1) << bit_index) + (wide_t'(1) << 17);
    h       = ((target << (47 - inverse.zeros)) + wide_t'(inverse.refined) - 1) / wide_t'(inverse.refined);

    // Probe weights and differences
    if (h < (wide_t'(1) << 33)) begin
      p11 = 0;
      p12 = 0;
      p22 = 1;
      e_u = 0;
    end else begin
      e_u = COARSE_STEP;
      p12 = (longint'(h / wide_t'(COARSE_STEP)) + SUM_W11 - 1) / SUM_W11;
      p11 = (SUM_W11 * p12 - longint'(h / wide_t'(COARSE_STEP)) + SUM_W12 - 1) / SUM_W12;
      p22 = (SUM_W12 * p12 + SUM_W12 + SUM_W11 - 1) / SUM_W11;
    end
    a_coef = SUM_W11 * p12 - SUM_W12 * p11;
    b_coef = SUM_W11 * p22 - SUM_W12 * p12;
    e_v    = (longint'(h) - a_coef * e_u + b_coef / 2) / b_coef;

    // Records, with u and v swapped for a target u
    make_merge(probe, stored);
    block = index / 2;
    other = index ^ 1;
    base  = negative ? PARAM_MAX : PARAM_MIN;
    sign  = negative ? -1 : 1;
    if (index % 2 == 1) begin
      weights(probe, block, int'(p11), int'(p12), int'(p22));
      weights(stored, block, int'(SUM_W11 - p11), int'(SUM_W12 - p12), int'(SUM_W22 - p22));
    end else begin
      weights(probe, block, int'(p22), int'(p12), int'(p11));
      weights(stored, block, int'(SUM_W22 - p22), int'(SUM_W12 - p12), int'(SUM_W11 - p11));
    end
    stored[18 * index +: 18] = 18'(base);
    probe[18 * index +: 18]  = 18'(base + sign * e_v);
    stored[18 * other +: 18] = 18'(base);
    probe[18 * other +: 18]  = 18'(base + sign * e_u);

    // Aim check
    correction = correction_of(probe, stored, index);
    if (correction[53:18] == (negative ? ~(36'(1) << (bit_index - 18)) : (36'(1) << (bit_index - 18))))
      clamp_bits++;
    else
      $display("FAIL clamp bit %0d of parameter %0d (negative %0d) not reached: correction %0d",
               bit_index, index, negative, correction);

    merge_once(probe, stored);
  endtask

  task automatic directed();
    record_t probe;
    record_t stored;

    // r-z weights (4, 2, 1) on both records sum to a zero determinant
    make_merge(probe, stored);
    weights(probe, 1, 4, 2, 1);
    weights(stored, 1, 4, 2, 1);
    merge_once(probe, stored);
    check_block(1, 1'b1, 8, 4, 2);

    // r-phi weights (65535, 16000, 7500) twice overflow and are halved
    make_merge(probe, stored);
    weights(probe, 0, 65535, 16000, 7500);
    weights(stored, 0, 65535, 16000, 7500);
    merge_once(probe, stored);
    check_block(0, 1'b0, 65535, 16000, 7500);

    // (40000, 190, 1) and (40000, 280, 2) stay positive after halving
    make_merge(probe, stored);
    weights(probe, 0, 40000, 190, 1);
    weights(stored, 0, 40000, 280, 2);
    merge_once(probe, stored);
    check_block(0, 1'b0, 40000, 235, 2);

    // Negative determinant, and odd negative off-diagonal sums
    make_merge(probe, stored);
    weights(probe, 0, 1, 100, 1);
    weights(stored, 0, 1, 100, 1);
    weights(probe, 1, 65535, -32768, 65535);
    weights(stored, 1, 1, -1, 1);
    merge_once(probe, stored);
    check_block(0, 1'b1, 2, 200, 2);
    check_block(1, 1'b0, 32768, -16384, 32768);

    make_merge(probe, stored);
    weights(probe, 1, 30000, -32767, 60000);
    weights(stored, 1, 30000, -2, 10000);
    merge_once(probe, stored);
    check_block(1, 1'b0, 30000, -16384, 35000);

    // Largest weights, determinant with no leading zero
    make_merge(probe, stored);
    weights(probe, 0, 32768, 0, 32768);
    weights(stored, 0, 32767, 0, 32767);
    weights(probe, 1, 1, 0, 1);
    weights(stored, 1, 0, 0, 1);
    merge_once(probe, stored);
    check_block(0, 1'b0, 65535, 0, 65535);
    check_block(1, 1'b0, 1, 0, 2);

    // Largest parameter distance, both directions
    make_merge(probe, stored);
    weights(probe, 0, 65535, 0, 65535);
    weights(stored, 0, 1, 0, 1);
    for (int i = 0; i < 4; i++) begin
      probe[18 * i +: 18]  = 18'h1FFFF;
      stored[18 * i +: 18] = 18'h20000;
    end
    merge_once(probe, stored);
    merge_once(stored, probe);

    // Every table entry, with det = mantissa << k
    for (int entry = 0; entry < 256; entry++) begin
      make_merge(probe, stored);
      weights(probe, 0, 32768 + 128 * entry + $urandom_range(127, 0), 0, 1 << $urandom_range(15, 0));
      weights(stored, 0, 0, 0, 0);
      merge_once(probe, stored);
    end

    // Every clamp test bit, both signs
    for (int index = 0; index < 4; index++)
      for (int bit_index = CLAMP_LSB; bit_index <= CLAMP_MSB; bit_index++)
        for (int negative = 0; negative < 2; negative++)
          clamp_bit(index, bit_index, negative[0]);

    // Marker, count and reserved bits of the inputs
    make_merge(probe, stored);
    probe[MARKER_BIT]        = 1'b1;
    stored[MARKER_BIT]       = 1'b1;
    probe[COUNT_LSB +: 3]    = 3'd6;
    stored[COUNT_LSB +: 3]   = 3'd7;
    probe[RESERVED_LSB +: 2] = 2'b11;
    merge_once(probe, stored);
  endtask

  // Weights and singular flag of one block of the expected record
  task automatic check_block(int block, logic is_singular, int w11, int w12, int w22);
    if (expected_singular[block] !== is_singular || weight(expected_record, block, 0) != w11
        || weight(expected_record, block, 1) != w12 || weight(expected_record, block, 2) != w22) begin
      $display("FAIL directed block %0d: singular %0d weights %0d %0d %0d", block,
               expected_singular[block], weight(expected_record, block, 0),
               weight(expected_record, block, 1), weight(expected_record, block, 2));
      failed++;
    end
  endtask

  // ----------------------------------------------------------------
  // Checker
  // ----------------------------------------------------------------
  always @(negedge clk) begin
    if (!rst) begin
      if (start)
        holding = 1'b0;
      if (pending && cycle == due) begin
        if (!result_valid || result_record !== expected_record || singular !== expected_singular) begin
          $display("FAIL cycle %0d: valid %0d singular %b/%b\n  got      %h\n  expected %h",
                   cycle, result_valid, singular, expected_singular, result_record, expected_record);
          failed++;
        end else begin
          passed++;
        end
        pending = 1'b0;
        holding = 1'b1;
      end else if (result_valid) begin
        $display("FAIL cycle %0d: result_valid outside its cycle", cycle);
        failed++;
      end else if (holding && result_record !== expected_record) begin
        $display("FAIL cycle %0d: result not held", cycle);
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

    passed           = 0;
    failed           = 0;
    singular_blocks  = 0;
    negative_dets    = 0;
    halved_blocks    = 0;
    saturated_params = 0;
    refitted_blocks  = 0;
    saturated_counts = 0;
    clamp_bits       = 0;
    pending          = 1'b0;
    holding          = 1'b0;
    rst              = 1'b1;
    start            = 1'b0;
    probe_record     = '0;
    stored_record    = '0;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    directed();

    for (int n = 0; n < RANDOM_MERGES; n++) begin
      make_merge(probe, stored);
      merge_once(probe, stored);
      if ($urandom_range(1, 0) == 0)
        repeat ($urandom_range(12, 1)) @(negedge clk);
    end

    // A reset in the middle of a merge leaves no result
    make_merge(probe, stored);
    merge_once(probe, stored);
    repeat (3) @(negedge clk);
    rst     = 1'b1;
    pending = 1'b0;
    holding = 1'b0;
    @(negedge clk);
    rst = 1'b0;
    repeat (LATENCY + 2) @(negedge clk);

    make_merge(probe, stored);
    merge_once(probe, stored);
    while (pending)
      @(negedge clk);
    repeat (2) @(negedge clk);

    $display("merge_unit: %0d refitted blocks, %0d singular (%0d negative), %0d halved, %0d saturated parameters, %0d saturated counts, %0d clamp bits",
             refitted_blocks, singular_blocks, negative_dets, halved_blocks, saturated_params, saturated_counts, clamp_bits);
    if (singular_blocks == 0 || negative_dets == 0 || halved_blocks == 0 || saturated_params == 0
        || saturated_counts == 0 || clamp_bits != 4 * 2 * (CLAMP_MSB - CLAMP_LSB + 1)) begin
      $display("FAIL corner cases not reached");
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("merge_unit checks failed");
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL watchdog");
    $error("merge_unit watchdog");
    $finish;
  end

endmodule
