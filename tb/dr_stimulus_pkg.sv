// ----------------------------------------------------------------
// dr_stimulus_pkg.sv : record builders and traffic generators
// ----------------------------------------------------------------

package dr_stimulus_pkg;

  import dr_arith_pkg::*;

  // ----------------------------------------------------------------
  // Record fields
  // ----------------------------------------------------------------
  typedef struct {
    longint x     [4];
    longint w     [6];
    int     stubs [6];
    int     chi2;
    int     seed;
    int     count;
    int     reserved;
  } fields_t;

  typedef struct {
    fields_t base;
    longint  spread [4];
  } track_t;

  // Static methods are called, not expanded at every use, which keeps the
  // testbench quick to build.
  class stimulus;

    static function string describe(record_t record);
      if (is_marker(record))
        return $sformatf("marker %064h", record);
      return $sformatf("seed %0d count %0d chi2 %0d x (%0d %0d %0d %0d) rphi (%0d %0d %0d) rz (%0d %0d %0d) stubs (%0d %0d %0d %0d %0d %0d)",
                       seed(record), merge_count(record), chi2(record),
                       param(record, 0), param(record, 1), param(record, 2), param(record, 3),
                       weight(record, 0, 0), weight(record, 0, 1), weight(record, 0, 2),
                       weight(record, 1, 0), weight(record, 1, 1), weight(record, 1, 2),
                       stub(record, 0), stub(record, 1), stub(record, 2),
                       stub(record, 3), stub(record, 4), stub(record, 5));
    endfunction

    static function record_t pack(fields_t fields);
      record_t record;
      record = '0;
      for (int index = 0; index < 4; index++)
        record[18 * index +: 18] = fields.x[index][17:0];
      for (int index = 0; index < 6; index++)
        record[RPHI_LSB + 16 * index +: 16] = fields.w[index][15:0];
      for (int layer = 0; layer < 6; layer++)
        record[STUB_LSB + 10 * layer +: 10] = 10'(fields.stubs[layer]);
      record[CHI2_LSB +: 16]     = 16'(fields.chi2);
      record[SEED_LSB +: 6]      = 6'(fields.seed);
      record[COUNT_LSB +: 3]     = 3'(fields.count);
      record[RESERVED_LSB +: 2]  = 2'(fields.reserved);
      return record;
    endfunction

    static function fields_t unpack(record_t record);
      fields_t fields;
      for (int index = 0; index < 4; index++)
        fields.x[index] = param(record, index);
      for (int block = 0; block < 2; block++)
        for (int element = 0; element < 3; element++)
          fields.w[3 * block + element] = weight(record, block, element);
      for (int layer = 0; layer < 6; layer++)
        fields.stubs[layer] = stub(record, layer);
      fields.chi2     = chi2(record);
      fields.seed     = seed(record);
      fields.count    = merge_count(record);
      fields.reserved = int'(record[RESERVED_LSB +: 2]);
      return fields;
    endfunction

    static function longint random_range(longint low, longint high);
      longint span;
      span = high - low + 1;
      return low + longint'({$urandom, $urandom} % span);
    endfunction

    static function longint clamp(longint value, longint low, longint high);
      return (value < low) ? low : (value > high) ? high : value;
    endfunction

    static function fields_t plain_fields(int seed_index, int chi2_value);
      fields_t fields;
      for (int index = 0; index < 4; index++)
        fields.x[index] = 1000 * (index + 1);
      fields.w[0] = 1000;
      fields.w[1] = 100;
      fields.w[2] = 1000;
      fields.w[3] = 1000;
      fields.w[4] = -100;
      fields.w[5] = 1000;
      for (int layer = 0; layer < 6; layer++)
        fields.stubs[layer] = 100 * seed_index + layer + 1;
      fields.chi2     = chi2_value;
      fields.seed     = seed_index;
      fields.count    = 0;
      fields.reserved = 0;
      return fields;
    endfunction

    static function record_t marker_with_noise(bit noise);
      record_t record;
      record = noise ? {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom} : '0;
      record[MARKER_BIT] = 1'b1;
      return record;
    endfunction

    static function void positive_block(longint precision, output longint w11, output longint w12,
                                        output longint w22);
      real correlation;
      w11 = clamp(precision * random_range(80, 120) / 100, 1, 65535);
      w22 = clamp(precision * random_range(80, 120) / 100, 1, 65535);
      correlation = real'(random_range(-60, 60)) / 100.0;
      w12 = clamp(longint'(correlation * $sqrt(real'(w11) * real'(w22))), -32768, 32767);
    endfunction

    // Spreads are set so that a typical refit lies inside the default cut,
    // and stay within the duplicate spread of the reference model.
    static function track_t new_track(int seed_index, int seed_stub_0, int seed_stub_1, longint phi_centre);
      track_t track;
      longint precision [2];
      for (int block = 0; block < 2; block++) begin
        if (random_range(0, 9) == 0)
          precision[block] = random_range(8000, 30000);
        else
          precision[block] = random_range(150, 1000);
        positive_block(precision[block], track.base.w[3 * block], track.base.w[3 * block + 1],
                       track.base.w[3 * block + 2]);
      end
      track.base.x[0] = random_range(-120000, 120000);
      track.base.x[1] = clamp(phi_centre + random_range(-3000, 3000), -131072, 131071);
      track.base.x[2] = random_range(-100000, 100000);
      track.base.x[3] = random_range(-100000, 100000);
      for (int index = 0; index < 4; index++) begin
        real    residual_sigma;
        longint limit;
        residual_sigma      = $sqrt(real'(1 << 24) / (6.0 * real'(precision[index / 2])));
        limit               = (index < 2) ? 8188 : 16376;
        track.spread[index] = clamp(longint'(residual_sigma * real'(1 << residual_shift(index))), 4, limit);
      end
      track.base.stubs[0] = seed_stub_0;
      track.base.stubs[1] = seed_stub_1;
      for (int layer = 2; layer < 6; layer++)
        track.base.stubs[layer] = (random_range(0, 9) == 0) ? NO_STUB : int'(random_range(0, 1022));
      track.base.chi2     = 0;
      track.base.seed     = seed_index;
      track.base.count    = 0;
      track.base.reserved = 0;
      return track;
    endfunction

    static function record_t fit_of(track_t track, int wide_percent);
      fields_t fields;
      int      scale;
      fields = track.base;
      scale  = (int'(random_range(0, 99)) < wide_percent) ? 3 : 1;
      for (int index = 0; index < 4; index++) begin
        longint limit;
        limit = (index < 2) ? 8188 : 16376;
        fields.x[index] = clamp(track.base.x[index]
                              + clamp(scale * random_range(-track.spread[index], track.spread[index]), -limit, limit),
                                -131072, 131071);
      end
      for (int index = 0; index < 6; index++) begin
        longint varied;
        varied = track.base.w[index] + track.base.w[index] * random_range(-10, 10) / 100;
        fields.w[index] = (index % 3 == 1) ? clamp(varied, -32768, 32767) : clamp(varied, 1, 65535);
      end
      for (int layer = 2; layer < 6; layer++)
        if (random_range(0, 99) < 12)
          fields.stubs[layer] = (random_range(0, 1) == 0) ? NO_STUB : int'(random_range(0, 1022));
      fields.chi2 = int'(random_range(100, 6000));
      return pack(fields);
    endfunction

    static function void shuffle_records(ref record_t records [$]);
      for (int index = records.size() - 1; index > 0; index--) begin
        int      other;
        record_t swap;
        other          = int'(random_range(0, index));
        swap           = records[index];
        records[index] = records[other];
        records[other] = swap;
      end
    endfunction

    static function longint random_weight(bit diagonal);
      int roll;
      roll = int'(random_range(0, 99));
      if (diagonal) begin
        if (roll < 10)
          return random_range(50000, 65535);
        if (roll < 15)
          return random_range(0, 4);
        return random_range(100, 3000);
      end
      if (roll < 10)
        return random_range(-32768, 32767);
      if (roll < 15)
        return (random_range(0, 1) == 0) ? 32767 : -32768;
      return random_range(-300, 300);
    endfunction

    static function record_t random_candidate(int seed_low, int seed_high, int stub_alphabet);
      fields_t fields;
      for (int index = 0; index < 4; index++) begin
        int roll;
        roll = int'(random_range(0, 99));
        if (roll < 5)
          fields.x[index] = (random_range(0, 1) == 0) ? -131072 : 131071;
        else if (roll < 50)
          fields.x[index] = random_range(-400, 400);
        else
          fields.x[index] = random_range(-131072, 131071);
      end
      for (int index = 0; index < 6; index++)
        fields.w[index] = random_weight(index % 3 != 1);
      for (int layer = 0; layer < 6; layer++)
        fields.stubs[layer] = (random_range(0, 7) == 0) ? NO_STUB : int'(random_range(0, stub_alphabet - 1));
      fields.chi2     = int'(random_range(0, 65535));
      fields.seed     = int'(random_range(seed_low, seed_high));
      fields.count    = int'(random_range(0, 7));
      fields.reserved = int'(random_range(0, 3));
      return pack(fields);
    endfunction

    // A near copy of an earlier record, so that merges and cascades happen.
    static function record_t random_refit(record_t original);
      fields_t fields;
      fields = unpack(original);
      for (int index = 0; index < 4; index++)
        fields.x[index] = clamp(fields.x[index] + random_range(-40, 40), -131072, 131071);
      for (int layer = 0; layer < 6; layer++)
        if (random_range(0, 9) == 0)
          fields.stubs[layer] = (random_range(0, 1) == 0) ? NO_STUB : int'(random_range(0, 7));
      if (random_range(0, 3) == 0)
        for (int index = 0; index < 6; index++)
          fields.w[index] = random_weight(index % 3 != 1);
      fields.chi2     = int'(random_range(0, 65535));
      fields.count    = int'(random_range(0, 7));
      fields.reserved = int'(random_range(0, 3));
      return pack(fields);
    endfunction

  endclass

endpackage
