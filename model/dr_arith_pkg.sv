// ----------------------------------------------------------------
// dr_arith_pkg.sv : bit-exact distance, weight sum and merge
// ----------------------------------------------------------------

package dr_arith_pkg;

  // ----------------------------------------------------------------
  // Types and record fields
  // ----------------------------------------------------------------
  typedef logic [255:0]        record_t;
  typedef logic signed [127:0] wide_t;

  localparam int    PARAM_LSB     = 0;
  localparam int    RPHI_LSB      = 72;
  localparam int    RZ_LSB        = 120;
  localparam int    STUB_LSB      = 168;
  localparam int    CHI2_LSB      = 228;
  localparam int    SEED_LSB      = 244;
  localparam int    MARKER_BIT    = 250;
  localparam int    COUNT_LSB     = 251;
  localparam int    RESERVED_LSB  = 254;
  localparam int    NUM_LAYERS    = 6;
  localparam int    NO_STUB       = 1023;

  localparam longint PARAM_MIN    = -131072;
  localparam longint PARAM_MAX    = 131071;
  localparam longint RESIDUAL_MAX = 2047;
  localparam longint DISTANCE_MAX = 64'h0000_0000_FFFF_FFFF;

  function automatic longint param(record_t record, int index);
    logic signed [17:0] value;
    value = record[PARAM_LSB + 18 * index +: 18];
    return longint'(value);
  endfunction

  // element 0 = w11, 1 = w12 (signed), 2 = w22 of block 0 (r-phi) or 1 (r-z)
  function automatic longint weight(record_t record, int block, int element);
    logic        [15:0] diagonal;
    logic signed [15:0] offdiagonal;
    int                 lsb;
    lsb = (block == 0 ? RPHI_LSB : RZ_LSB) + 16 * element;
    diagonal    = record[lsb +: 16];
    offdiagonal = record[lsb +: 16];
    if (element == 1)
      return longint'(offdiagonal);
    return longint'(diagonal);
  endfunction

  function automatic int stub(record_t record, int layer);
    return int'(record[STUB_LSB + 10 * layer +: 10]);
  endfunction

  function automatic int chi2(record_t record);
    return int'(record[CHI2_LSB +: 16]);
  endfunction

  function automatic int seed(record_t record);
    return int'(record[SEED_LSB +: 6]);
  endfunction

  function automatic bit is_marker(record_t record);
    return record[MARKER_BIT];
  endfunction

  function automatic int merge_count(record_t record);
    return int'(record[COUNT_LSB +: 3]);
  endfunction

  function automatic wide_t saturate(wide_t value, wide_t low, wide_t high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  // ----------------------------------------------------------------
  // Distance and shared stubs
  // ----------------------------------------------------------------
  function automatic int residual_shift(int index);
    return (index < 2) ? 2 : 3;
  endfunction

  function automatic longint residual(record_t probe, record_t stored, int index);
    wide_t difference;
    difference = wide_t'(param(probe, index)) - wide_t'(param(stored, index));
    difference = difference >>> residual_shift(index);
    return longint'(saturate(difference, -RESIDUAL_MAX, RESIDUAL_MAX));
  endfunction

  // One block of the quadratic form, weighted by the stored record.
  function automatic longint block_form(record_t probe, record_t stored, int block);
    longint r_u;
    longint r_v;
    r_u = residual(probe, stored, 2 * block);
    r_v = residual(probe, stored, 2 * block + 1);
    return weight(stored, block, 0) * r_u * r_u
         + 2 * weight(stored, block, 1) * r_u * r_v
         + weight(stored, block, 2) * r_v * r_v;
  endfunction

  function automatic longint quadratic_form(record_t probe, record_t stored);
    return block_form(probe, stored, 0) + block_form(probe, stored, 1);
  endfunction

  function automatic longint distance(record_t probe, record_t stored);
    longint form;
    longint scaled;
    form = quadratic_form(probe, stored);
    if (form < 0)
      return DISTANCE_MAX;
    scaled = form >>> 8;
    if (scaled > DISTANCE_MAX)
      return DISTANCE_MAX;
    return scaled;
  endfunction

  function automatic int shared_stubs(record_t probe, record_t stored);
    int count;
    count = 0;
    for (int layer = 0; layer < NUM_LAYERS; layer++)
      if (stub(probe, layer) == stub(stored, layer) && stub(probe, layer) != NO_STUB)
        count++;
    return count;
  endfunction

  // ----------------------------------------------------------------
  // Weight sum with halving
  // ----------------------------------------------------------------
  typedef struct {
    longint w11;
    longint w12;
    longint w22;
    int     shift;
  } weight_sum_t;

  function automatic weight_sum_t weight_sum(longint p11, longint p12, longint p22,
                                             longint s11, longint s12, longint s22);
    weight_sum_t sum;
    longint      a11;
    longint      a12;
    longint      a22;
    a11 = p11 + s11;
    a12 = p12 + s12;
    a22 = p22 + s22;
    if (a11 > 65535 || a22 > 65535 || a12 > 32767 || a12 < -32768) begin
      sum.w11   = (a11 + 1) >> 1;
      sum.w22   = (a22 + 1) >> 1;
      sum.w12   = a12 / 2;
      sum.shift = 1;
    end else begin
      sum.w11   = a11;
      sum.w12   = a12;
      sum.w22   = a22;
      sum.shift = 0;
    end
    return sum;
  endfunction

  // ----------------------------------------------------------------
  // Reciprocal
  // ----------------------------------------------------------------
  function automatic longint reciprocal_seed(int index);
    longint c;
    c = 32768 + 128 * longint'(index) + 64;
    return ((longint'(1) << 31) + c / 2) / c;
  endfunction

  function automatic int leading_zeros(longint value);
    for (int bit_index = 31; bit_index >= 0; bit_index--)
      if (value[bit_index])
        return 31 - bit_index;
    return 32;
  endfunction

  typedef struct {
    int     zeros;
    longint mantissa;
    longint seed;
    longint refined;
  } reciprocal_t;

  // Valid for det > 0 only. refined approximates 2^47 / (det << zeros).
  function automatic reciprocal_t reciprocal(longint det);
    reciprocal_t result;
    longint      shifted;
    longint      newton;
    result.zeros    = leading_zeros(det);
    shifted         = (det << result.zeros) & 64'hFFFF_FFFF;
    result.mantissa = shifted >> 16;
    result.seed     = reciprocal_seed(int'(result.mantissa >> 7) - 256);
    newton          = (longint'(1) << 32) - result.mantissa * result.seed;
    result.refined  = longint'((wide_t'(result.seed) * wide_t'(newton)) >>> 31);
    return result;
  endfunction

  // ----------------------------------------------------------------
  // Merge of one block
  // ----------------------------------------------------------------
  typedef struct {
    longint      u;
    longint      v;
    weight_sum_t weights;
    longint      det;
    bit          singular;
  } block_merge_t;

  function automatic block_merge_t merge_block(record_t probe, record_t stored, int block);
    block_merge_t result;
    reciprocal_t  inverse;
    wide_t        e_u;
    wide_t        e_v;
    wide_t        g_u;
    wide_t        g_v;
    wide_t        h_u;
    wide_t        h_v;
    wide_t        z_u;
    wide_t        z_v;
    wide_t        p11;
    wide_t        p12;
    wide_t        p22;
    wide_t        w11;
    wide_t        w12;
    wide_t        w22;
    wide_t        refined;
    int           scale;

    result.weights = weight_sum(weight(probe, block, 0), weight(probe, block, 1),
                                weight(probe, block, 2), weight(stored, block, 0),
                                weight(stored, block, 1), weight(stored, block, 2));
    result.u = param(stored, 2 * block);
    result.v = param(stored, 2 * block + 1);

    p11 = wide_t'(weight(probe, block, 0));
    p12 = wide_t'(weight(probe, block, 1));
    p22 = wide_t'(weight(probe, block, 2));
    w11 = wide_t'(result.weights.w11);
    w12 = wide_t'(result.weights.w12);
    w22 = wide_t'(result.weights.w22);

    e_u = wide_t'(param(probe, 2 * block)) - wide_t'(result.u);
    e_v = wide_t'(param(probe, 2 * block + 1)) - wide_t'(result.v);
    g_u = (p11 * e_u + p12 * e_v) >>> result.weights.shift;
    g_v = (p12 * e_u + p22 * e_v) >>> result.weights.shift;

    result.det      = longint'(w11 * w22 - w12 * w12);
    result.singular = (result.det <= 0);
    if (result.singular)
      return result;

    h_u = w22 * g_u - w12 * g_v;
    h_v = w11 * g_v - w12 * g_u;

    inverse = reciprocal(result.det);
    refined = wide_t'(inverse.refined);
    scale   = 47 - inverse.zeros;
    z_u     = (h_u * refined) >>> scale;
    z_v     = (h_v * refined) >>> scale;

    result.u = longint'(saturate(wide_t'(result.u) + z_u, PARAM_MIN, PARAM_MAX));
    result.v = longint'(saturate(wide_t'(result.v) + z_v, PARAM_MIN, PARAM_MAX));
    return result;
  endfunction

  // ----------------------------------------------------------------
  // Merged record
  // ----------------------------------------------------------------
  function automatic int merged_stub(record_t probe, record_t stored, int layer);
    int from_probe;
    int from_stored;
    from_probe  = stub(probe, layer);
    from_stored = stub(stored, layer);
    if (from_probe == NO_STUB || from_probe == from_stored)
      return from_stored;
    if (from_stored == NO_STUB)
      return from_probe;
    if (chi2(probe) < chi2(stored))
      return from_probe;
    return from_stored;
  endfunction

  // singular: bit 0 r-phi, bit 1 r-z had det <= 0
  function automatic record_t merge(record_t probe, record_t stored, output logic [1:0] singular);
    record_t      merged;
    block_merge_t blocks [2];
    int           count;

    merged = '0;
    for (int block = 0; block < 2; block++) begin
      int lsb;
      blocks[block]   = merge_block(probe, stored, block);
      singular[block] = blocks[block].singular;
      merged[PARAM_LSB + 36 * block      +: 18] = blocks[block].u[17:0];
      merged[PARAM_LSB + 36 * block + 18 +: 18] = blocks[block].v[17:0];
      lsb = (block == 0) ? RPHI_LSB : RZ_LSB;
      merged[lsb      +: 16] = blocks[block].weights.w11[15:0];
      merged[lsb + 16 +: 16] = blocks[block].weights.w12[15:0];
      merged[lsb + 32 +: 16] = blocks[block].weights.w22[15:0];
    end

    for (int layer = 0; layer < NUM_LAYERS; layer++)
      merged[STUB_LSB + 10 * layer +: 10] = 10'(merged_stub(probe, stored, layer));

    merged[CHI2_LSB +: 16] = 16'((chi2(probe) < chi2(stored)) ? chi2(probe) : chi2(stored));
    merged[SEED_LSB +: 6]  = stored[SEED_LSB +: 6];

    count = merge_count(probe) + merge_count(stored) + 1;
    merged[COUNT_LSB +: 3] = 3'((count > 7) ? 7 : count);
    return merged;
  endfunction

endpackage
