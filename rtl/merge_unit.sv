// ----------------------------------------------------------------
// merge_unit.sv : information-weighted merge of two records
// ----------------------------------------------------------------

module merge_unit
  import dr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    start,
  input  logic [RECORD_WIDTH-1:0] probe_record,
  input  logic [RECORD_WIDTH-1:0] stored_record,
  output logic                    result_valid,
  output logic [RECORD_WIDTH-1:0] result_record,
  output logic [1:0]              singular
);

  localparam int NUM_BLOCKS       = 2;
  localparam int NUM_PARAMS       = 2 * NUM_BLOCKS;
  localparam int DIFF_WIDTH       = PARAM_WIDTH + 1;
  localparam int SUM_WIDTH        = WEIGHT_WIDTH + 1;
  localparam int X_WIDTH          = WEIGHT_WIDTH + 1;
  localparam int Y_WIDTH          = 36;
  localparam int DOT_WIDTH        = 54;
  localparam int WEIGHTED_WIDTH   = 36;
  localparam int ADJUGATE_WIDTH   = 53;
  localparam int SPLIT            = 35;
  localparam int HIGH_WIDTH       = ADJUGATE_WIDTH - SPLIT;
  localparam int DET_WIDTH        = 33;
  localparam int MANTISSA_WIDTH   = 16;
  localparam int RECIPROCAL_WIDTH = 16;
  localparam int CLAMP_WIDTH      = PARAM_WIDTH + 1;
  localparam int PARAM_MAX        = 2 ** (PARAM_WIDTH - 1) - 1;
  localparam int PARAM_MIN        = -(2 ** (PARAM_WIDTH - 1));
  localparam int PARAMS_WIDTH     = NUM_PARAMS * PARAM_WIDTH;
  localparam int WEIGHTS_WIDTH    = NUM_BLOCKS * 3 * WEIGHT_WIDTH;
  localparam int STUBS_WIDTH      = NUM_LAYERS * STUB_WIDTH;

  typedef logic [RECORD_WIDTH-1:0]       record_t;
  typedef logic signed [X_WIDTH-1:0]     operand_x_t;
  typedef logic signed [Y_WIDTH-1:0]     operand_y_t;
  typedef logic signed [DOT_WIDTH-1:0]   dot_t;
  typedef logic signed [PARAM_WIDTH-1:0] param_t;

  function automatic param_t param_of(record_t record, int index);
    return record[PARAM_LSB + PARAM_WIDTH * index +: PARAM_WIDTH];
  endfunction

  // element 0 = w11, 1 = w12, 2 = w22
  function automatic logic [WEIGHT_WIDTH-1:0] weight_of(record_t record, int block, int element);
    return record[RPHI_LSB + 3 * WEIGHT_WIDTH * block + WEIGHT_WIDTH * element +: WEIGHT_WIDTH];
  endfunction

  // ----------------------------------------------------------------
  // Step sequence
  // ----------------------------------------------------------------
  // step[i] is high in cycle t+i of a merge started in cycle t.
  logic [8:1] step;

  always_ff @(posedge clk) begin
    if (rst) begin
      step         <= '0;
      result_valid <= 1'b0;
    end else begin
      step         <= {step[7:1], start};
      result_valid <= step[8];
    end
  end

  // ----------------------------------------------------------------
  // Cycle t: weight sum, differences, stub union
  // ----------------------------------------------------------------
  logic [SUM_WIDTH-1:0]         sum11       [NUM_BLOCKS];
  logic [SUM_WIDTH-1:0]         sum11_up    [NUM_BLOCKS];
  logic [SUM_WIDTH-1:0]         sum22       [NUM_BLOCKS];
  logic [SUM_WIDTH-1:0]         sum22_up    [NUM_BLOCKS];
  logic signed [SUM_WIDTH-1:0]  sum12       [NUM_BLOCKS];
  logic signed [SUM_WIDTH-1:0]  sum12_up    [NUM_BLOCKS];
  logic [NUM_BLOCKS-1:0]        overflow;
  logic [WEIGHT_WIDTH-1:0]      summed_w11  [NUM_BLOCKS];
  logic [WEIGHT_WIDTH-1:0]      summed_w12  [NUM_BLOCKS];
  logic [WEIGHT_WIDTH-1:0]      summed_w22  [NUM_BLOCKS];
  logic signed [DIFF_WIDTH-1:0] difference  [NUM_PARAMS];
  logic [WEIGHTS_WIDTH-1:0]     summed_weights;
  logic [STUB_WIDTH-1:0]        probe_stub  [NUM_LAYERS];
  logic [STUB_WIDTH-1:0]        stored_stub [NUM_LAYERS];
  logic [STUBS_WIDTH-1:0]       merged_stubs;
  logic [CHI2_WIDTH-1:0]        probe_chi2;
  logic [CHI2_WIDTH-1:0]        stored_chi2;
  logic                         probe_better;
  logic [COUNT_WIDTH:0]         count_sum;
  logic [COUNT_WIDTH-1:0]       merged_count;

  always_comb begin
    for (int b = 0; b < NUM_BLOCKS; b++) begin
      sum11[b]    = SUM_WIDTH'(weight_of(probe_record, b, 0)) + SUM_WIDTH'(weight_of(stored_record, b, 0));
      sum11_up[b] = SUM_WIDTH'(weight_of(probe_record, b, 0)) + SUM_WIDTH'(weight_of(stored_record, b, 0)) + 1'b1;
      sum22[b]    = SUM_WIDTH'(weight_of(probe_record, b, 2)) + SUM_WIDTH'(weight_of(stored_record, b, 2));
      sum22_up[b] = SUM_WIDTH'(weight_of(probe_record, b, 2)) + SUM_WIDTH'(weight_of(stored_record, b, 2)) + 1'b1;
      sum12[b]    = $signed(weight_of(probe_record, b, 1)) + $signed(weight_of(stored_record, b, 1));
      sum12_up[b] = $signed(weight_of(probe_record, b, 1)) + $signed(weight_of(stored_record, b, 1)) + SUM_WIDTH'(1);

      overflow[b] = sum11[b][WEIGHT_WIDTH] || sum22[b][WEIGHT_WIDTH]
                 || (sum12[b][WEIGHT_WIDTH] != sum12[b][WEIGHT_WIDTH-1]);

      // Halving rounds the diagonals up and the off-diagonal toward zero.
      if (overflow[b]) begin
        summed_w11[b] = sum11_up[b][WEIGHT_WIDTH:1];
        summed_w22[b] = sum22_up[b][WEIGHT_WIDTH:1];
        summed_w12[b] = sum12[b][WEIGHT_WIDTH] ? sum12_up[b][WEIGHT_WIDTH:1] : sum12[b][WEIGHT_WIDTH:1];
      end else begin
        summed_w11[b] = sum11[b][WEIGHT_WIDTH-1:0];
        summed_w22[b] = sum22[b][WEIGHT_WIDTH-1:0];
        summed_w12[b] = sum12[b][WEIGHT_WIDTH-1:0];
      end

      summed_weights[3 * WEIGHT_WIDTH * b +: 3 * WEIGHT_WIDTH] = {summed_w22[b], summed_w12[b], summed_w11[b]};
    end

    for (int i = 0; i < NUM_PARAMS; i++)
      difference[i] = param_of(probe_record, i) - param_of(stored_record, i);

    probe_chi2   = probe_record[CHI2_LSB +: CHI2_WIDTH];
    stored_chi2  = stored_record[CHI2_LSB +: CHI2_WIDTH];
    probe_better = probe_chi2 < stored_chi2;

    for (int l = 0; l < NUM_LAYERS; l++) begin
      probe_stub[l]  = probe_record[STUB_LSB + STUB_WIDTH * l +: STUB_WIDTH];
      stored_stub[l] = stored_record[STUB_LSB + STUB_WIDTH * l +: STUB_WIDTH];
      if (probe_stub[l] == NO_STUB || probe_stub[l] == stored_stub[l])
        merged_stubs[STUB_WIDTH * l +: STUB_WIDTH] = stored_stub[l];
      else if (stored_stub[l] == NO_STUB || probe_better)
        merged_stubs[STUB_WIDTH * l +: STUB_WIDTH] = probe_stub[l];
      else
        merged_stubs[STUB_WIDTH * l +: STUB_WIDTH] = stored_stub[l];
    end

    count_sum    = (COUNT_WIDTH + 1)'(probe_record[COUNT_LSB +: COUNT_WIDTH])
                 + (COUNT_WIDTH + 1)'(stored_record[COUNT_LSB +: COUNT_WIDTH]) + 1'b1;
    merged_count = (count_sum > (COUNT_WIDTH + 1)'(COUNT_LIMIT)) ? COUNT_WIDTH'(COUNT_LIMIT) : count_sum[COUNT_WIDTH-1:0];
  end

  // ----------------------------------------------------------------
  // Capture at edge t+1
  // ----------------------------------------------------------------
  logic                           capture_clk;
  logic signed [DIFF_WIDTH-1:0]   captured_difference [NUM_PARAMS];
  logic [WEIGHT_WIDTH-1:0]        probe_w11           [NUM_BLOCKS];
  logic signed [WEIGHT_WIDTH-1:0] probe_w12           [NUM_BLOCKS];
  logic [WEIGHT_WIDTH-1:0]        probe_w22           [NUM_BLOCKS];
  logic [NUM_BLOCKS-1:0]          halved;
  logic [WEIGHTS_WIDTH-1:0]       result_weights;
  logic [STUBS_WIDTH-1:0]         result_stubs;
  logic [CHI2_WIDTH-1:0]          result_chi2;
  logic [SEED_WIDTH-1:0]          result_seed;
  logic [COUNT_WIDTH-1:0]         result_count;

  clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured_difference <= difference;
    for (int b = 0; b < NUM_BLOCKS; b++) begin
      probe_w11[b] <= weight_of(probe_record, b, 0);
      probe_w12[b] <= weight_of(probe_record, b, 1);
      probe_w22[b] <= weight_of(probe_record, b, 2);
    end
    halved         <= overflow;
    result_weights <= summed_weights;
    result_stubs   <= merged_stubs;
    result_chi2    <= probe_better ? probe_chi2 : stored_chi2;
    result_seed    <= stored_record[SEED_LSB +: SEED_WIDTH];
    result_count   <= merged_count;
  end

  // ----------------------------------------------------------------
  // Summed weights of each block
  // ----------------------------------------------------------------
  logic [WEIGHT_WIDTH-1:0]        w11 [NUM_BLOCKS];
  logic signed [WEIGHT_WIDTH-1:0] w12 [NUM_BLOCKS];
  logic [WEIGHT_WIDTH-1:0]        w22 [NUM_BLOCKS];

  always_comb begin
    for (int b = 0; b < NUM_BLOCKS; b++) begin
      w11[b] = result_weights[3 * WEIGHT_WIDTH * b                    +: WEIGHT_WIDTH];
      w12[b] = result_weights[3 * WEIGHT_WIDTH * b + WEIGHT_WIDTH     +: WEIGHT_WIDTH];
      w22[b] = result_weights[3 * WEIGHT_WIDTH * b + 2 * WEIGHT_WIDTH +: WEIGHT_WIDTH];
    end
  end

  // ----------------------------------------------------------------
  // Shared multiplier array
  // ----------------------------------------------------------------
  // Each block has two dot products, x0 y0 + x1 y1 + a0 and
  // x2 y2 + x3 y3 + a1, used by one step of the merge in each cycle:
  //
  //   step  dot 0                           dot 1
  //   1     det = w11 w22 + w12 ~w12 + w12  g_u = p11 e_u + p12 e_v
  //   2     -                               g_v = p12 e_u + p22 e_v
  //   3     h_u = w22 g_u - w12 g_v         h_v = w11 g_v - w12 g_u
  //   4     -mh y0 = mh ~y0 + mh            -
  //   5     y0 t                            -
  //   6     y1 h_u[34:0]                    y1 h_v[34:0]
  //   7     y1 h_u[52:35] + (step 6 >> 35)  y1 h_v[52:35] + (step 6 >> 35)
  //
  // Steps 6 and 7 form the 70-bit scaling product in two halves.
  logic signed [WEIGHTED_WIDTH-1:0] weighted_u      [NUM_BLOCKS];
  logic signed [X_WIDTH-1:0]        negated_w12     [NUM_BLOCKS];
  dot_t                             dot0_result     [NUM_BLOCKS];
  dot_t                             dot1_result     [NUM_BLOCKS];
  logic signed [ADJUGATE_WIDTH-1:0] adjugate_u      [NUM_BLOCKS];
  logic signed [HIGH_WIDTH-1:0]     adjugate_v_high [NUM_BLOCKS];
  logic [MANTISSA_WIDTH-1:0]        mantissa        [NUM_BLOCKS];
  logic [4:0]                       zeros           [NUM_BLOCKS];
  logic [RECIPROCAL_WIDTH-2:0]      reciprocal_seed [NUM_BLOCKS];
  logic [RECIPROCAL_WIDTH-1:0]      reciprocal      [NUM_BLOCKS];

  operand_x_t x0   [NUM_BLOCKS];
  operand_x_t x1   [NUM_BLOCKS];
  operand_x_t x2   [NUM_BLOCKS];
  operand_x_t x3   [NUM_BLOCKS];
  operand_y_t y0   [NUM_BLOCKS];
  operand_y_t y1   [NUM_BLOCKS];
  operand_y_t y2   [NUM_BLOCKS];
  operand_y_t y3   [NUM_BLOCKS];
  operand_y_t a0   [NUM_BLOCKS];
  operand_y_t a1   [NUM_BLOCKS];
  dot_t       dot0 [NUM_BLOCKS];
  dot_t       dot1 [NUM_BLOCKS];

  // One-hot operand selects, since only one step is active at a time.
  // A widened part-select of a dot_t goes through $unsigned, since one
  // synthesis reader extends a part-select of a signed typedef by its sign.
  always_comb begin
    for (int b = 0; b < NUM_BLOCKS; b++) begin
      x0[b] = ({X_WIDTH{step[1]}}             & X_WIDTH'(w11[b]))
            | ({X_WIDTH{step[3]}}             & X_WIDTH'(w22[b]))
            | ({X_WIDTH{step[4]}}             & X_WIDTH'(mantissa[b]))
            | ({X_WIDTH{step[5]}}             & X_WIDTH'({1'b1, reciprocal_seed[b]}))
            | ({X_WIDTH{step[6] | step[7]}}   & X_WIDTH'(reciprocal[b]));
      y0[b] = ({Y_WIDTH{step[1]}}             & Y_WIDTH'(w22[b]))
            | ({Y_WIDTH{step[3]}}             & Y_WIDTH'(weighted_u[b]))
            | ({Y_WIDTH{step[4]}}             & Y_WIDTH'($signed({2'b10, ~reciprocal_seed[b]})))
            | ({Y_WIDTH{step[5]}}             & Y_WIDTH'($unsigned(dot0_result[b][31:0])))
            | ({Y_WIDTH{step[6]}}             & Y_WIDTH'(adjugate_u[b][SPLIT-1:0]))
            | ({Y_WIDTH{step[7]}}             & Y_WIDTH'($signed(adjugate_u[b][ADJUGATE_WIDTH-1:SPLIT])));
      x1[b] = ({X_WIDTH{step[1]}}             & X_WIDTH'(w12[b]))
            | ({X_WIDTH{step[3]}}             & negated_w12[b]);
      y1[b] = ({Y_WIDTH{step[1]}}             & Y_WIDTH'(~w12[b]))
            | ({Y_WIDTH{step[3]}}             & dot1_result[b][Y_WIDTH-1:0]);
      a0[b] = ({Y_WIDTH{step[1]}}             & Y_WIDTH'(w12[b]))
            | ({Y_WIDTH{step[4]}}             & Y_WIDTH'(mantissa[b]))
            | ({Y_WIDTH{step[7]}}             & Y_WIDTH'($unsigned(dot0_result[b][50:SPLIT])));

      x2[b] = ({X_WIDTH{step[1]}}             & X_WIDTH'(probe_w11[b]))
            | ({X_WIDTH{step[2]}}             & X_WIDTH'(probe_w12[b]))
            | ({X_WIDTH{step[3]}}             & X_WIDTH'(w11[b]))
            | ({X_WIDTH{step[6] | step[7]}}   & X_WIDTH'(reciprocal[b]));
      y2[b] = ({Y_WIDTH{step[1] | step[2]}}   & Y_WIDTH'(captured_difference[2 * b]))
            | ({Y_WIDTH{step[3]}}             & dot1_result[b][Y_WIDTH-1:0])
            | ({Y_WIDTH{step[6]}}             & Y_WIDTH'($unsigned(dot1_result[b][SPLIT-1:0])))
            | ({Y_WIDTH{step[7]}}             & Y_WIDTH'(adjugate_v_high[b]));
      x3[b] = ({X_WIDTH{step[1]}}             & X_WIDTH'(probe_w12[b]))
            | ({X_WIDTH{step[2]}}             & X_WIDTH'(probe_w22[b]))
            | ({X_WIDTH{step[3]}}             & negated_w12[b]);
      y3[b] = ({Y_WIDTH{step[1] | step[2]}}   & Y_WIDTH'(captured_difference[2 * b + 1]))
            | ({Y_WIDTH{step[3]}}             & Y_WIDTH'(weighted_u[b]));
      a1[b] = ({Y_WIDTH{step[7]}}             & Y_WIDTH'($unsigned(dot1_result[b][50:SPLIT])));

      dot0[b] = x0[b] * y0[b] + x1[b] * y1[b] + DOT_WIDTH'(a0[b]);
      dot1[b] = x2[b] * y2[b] + x3[b] * y3[b] + DOT_WIDTH'(a1[b]);
    end
  end

  // ----------------------------------------------------------------
  // Array result registers
  // ----------------------------------------------------------------
  logic dot0_clk;
  logic dot1_clk;
  logic step1_clk;
  logic step3_clk;
  logic step5_clk;
  logic step6_clk;

  clock_gate u_gate_dot0 (
    .clk         (clk),
    .enable      (|step[7:1]),
    .test_enable (scan_en),
    .gated_clk   (dot0_clk)
  );

  clock_gate u_gate_dot1 (
    .clk         (clk),
    .enable      (step[2] | step[3] | step[6] | step[7]),
    .test_enable (scan_en),
    .gated_clk   (dot1_clk)
  );

  clock_gate u_gate_step1 (
    .clk         (clk),
    .enable      (step[1]),
    .test_enable (scan_en),
    .gated_clk   (step1_clk)
  );

  clock_gate u_gate_step3 (
    .clk         (clk),
    .enable      (step[3]),
    .test_enable (scan_en),
    .gated_clk   (step3_clk)
  );

  clock_gate u_gate_step5 (
    .clk         (clk),
    .enable      (step[5]),
    .test_enable (scan_en),
    .gated_clk   (step5_clk)
  );

  clock_gate u_gate_step6 (
    .clk         (clk),
    .enable      (step[6]),
    .test_enable (scan_en),
    .gated_clk   (step6_clk)
  );

  // Step 7 keeps bits 34:16 of the low half, so dot*_result ends as
  // bits 69:16 of the scaling product.
  always_ff @(posedge dot0_clk) begin
    for (int b = 0; b < NUM_BLOCKS; b++) begin
      if (step[7])
        dot0_result[b] <= {dot0[b][SPLIT-1:0], dot0_result[b][SPLIT-1:16]};
      else
        dot0_result[b] <= dot0[b];
    end
  end

  always_ff @(posedge dot1_clk) begin
    for (int b = 0; b < NUM_BLOCKS; b++) begin
      if (step[7])
        dot1_result[b] <= {dot1[b][SPLIT-1:0], dot1_result[b][SPLIT-1:16]};
      else if (step[2] && halved[b])
        dot1_result[b] <= dot1[b] >>> 1;
      else
        dot1_result[b] <= dot1[b];
    end
  end

  always_ff @(posedge step1_clk) begin
    for (int b = 0; b < NUM_BLOCKS; b++) begin
      weighted_u[b]  <= halved[b] ? dot1[b][WEIGHTED_WIDTH:1] : dot1[b][WEIGHTED_WIDTH-1:0];
      negated_w12[b] <= -X_WIDTH'(w12[b]);
    end
  end

  always_ff @(posedge step3_clk) begin
    for (int b = 0; b < NUM_BLOCKS; b++)
      adjugate_u[b] <= dot0[b][ADJUGATE_WIDTH-1:0];
  end

  // y1 = (y0 t) >> 31 lies between 32768 and 65535 for every mantissa,
  // so 16 bits hold it.
  always_ff @(posedge step5_clk) begin
    for (int b = 0; b < NUM_BLOCKS; b++)
      reciprocal[b] <= dot0[b][31 +: RECIPROCAL_WIDTH];
  end

  always_ff @(posedge step6_clk) begin
    for (int b = 0; b < NUM_BLOCKS; b++)
      adjugate_v_high[b] <= dot1_result[b][ADJUGATE_WIDTH-1:SPLIT];
  end

  // ----------------------------------------------------------------
  // Determinant sign and normalization (step 2)
  // ----------------------------------------------------------------
  logic                  step2_clk;
  logic [DET_WIDTH-1:0]  det           [NUM_BLOCKS];
  logic [4:0]            leading_zeros [NUM_BLOCKS];
  logic [31:0]           normalized    [NUM_BLOCKS];
  logic [NUM_BLOCKS-1:0] not_positive;
  logic [NUM_BLOCKS-1:0] singular_block;

  always_comb begin
    for (int b = 0; b < NUM_BLOCKS; b++) begin
      det[b]           = dot0_result[b][DET_WIDTH-1:0];
      not_positive[b]  = det[b][DET_WIDTH-1] || (det[b][31:0] == '0);
      leading_zeros[b] = '0;
      for (int i = 0; i < 32; i++)
        if (det[b][i])
          leading_zeros[b] = 5'(31 - i);
      normalized[b]    = det[b][31:0] << leading_zeros[b];
    end
  end

  clock_gate u_gate_step2 (
    .clk         (clk),
    .enable      (step[2]),
    .test_enable (scan_en),
    .gated_clk   (step2_clk)
  );

  always_ff @(posedge step2_clk) begin
    for (int b = 0; b < NUM_BLOCKS; b++) begin
      mantissa[b] <= normalized[b][31 -: MANTISSA_WIDTH];
      zeros[b]    <= leading_zeros[b];
    end
    singular_block <= not_positive;
  end

  assign singular = singular_block;

  // ----------------------------------------------------------------
  // Reciprocal seed table (step 3)
  // ----------------------------------------------------------------
  logic [RECIPROCAL_WIDTH-1:0] table_seed [NUM_BLOCKS];

  for (genvar b = 0; b < NUM_BLOCKS; b++) begin : gen_table
    recip_table u_table (
      .index (mantissa[b][MANTISSA_WIDTH-2 -: 8]),
      .seed  (table_seed[b])
    );
  end

  // Every seed lies between 32800 and 65408, so bit 15 is always set
  // and is not stored.
  always_ff @(posedge step3_clk) begin
    for (int b = 0; b < NUM_BLOCKS; b++)
      reciprocal_seed[b] <= table_seed[b][RECIPROCAL_WIDTH-2:0];
  end

  // ----------------------------------------------------------------
  // Denormalization and saturation (step 8)
  // ----------------------------------------------------------------
  // dot*_result holds the scaling product shifted right by 16, so the
  // remaining shift is 47 - n - 16 = 31 - n.
  dot_t                          shifted    [NUM_PARAMS];
  logic signed [CLAMP_WIDTH-1:0] correction [NUM_PARAMS];
  logic signed [CLAMP_WIDTH:0]   moved      [NUM_PARAMS];
  param_t                        refitted   [NUM_PARAMS];
  logic [PARAMS_WIDTH-1:0]       result_params;
  logic [PARAMS_WIDTH-1:0]       next_params;

  always_comb begin
    for (int i = 0; i < NUM_PARAMS; i++) begin
      if (i % 2 == 0)
        shifted[i] = dot0_result[i / 2] >>> ~zeros[i / 2];
      else
        shifted[i] = dot1_result[i / 2] >>> ~zeros[i / 2];

      // A correction beyond 19 bits saturates the parameter either way.
      if (shifted[i][DOT_WIDTH-1:CLAMP_WIDTH-1] == '0 || shifted[i][DOT_WIDTH-1:CLAMP_WIDTH-1] == '1)
        correction[i] = shifted[i][CLAMP_WIDTH-1:0];
      else if (shifted[i][DOT_WIDTH-1])
        correction[i] = {1'b1, {(CLAMP_WIDTH-1){1'b0}}};
      else
        correction[i] = {1'b0, {(CLAMP_WIDTH-1){1'b1}}};

      moved[i] = (CLAMP_WIDTH + 1)'(param_t'(result_params[PARAM_WIDTH * i +: PARAM_WIDTH])) + (CLAMP_WIDTH + 1)'(correction[i]);

      if (moved[i] > (CLAMP_WIDTH + 1)'(PARAM_MAX))
        refitted[i] = param_t'(PARAM_MAX);
      else if (moved[i] < (CLAMP_WIDTH + 1)'(PARAM_MIN))
        refitted[i] = param_t'(PARAM_MIN);
      else
        refitted[i] = moved[i][PARAM_WIDTH-1:0];
    end

    for (int i = 0; i < NUM_PARAMS; i++) begin
      if (!step[8])
        next_params[PARAM_WIDTH * i +: PARAM_WIDTH] = param_of(stored_record, i);
      else if (singular_block[i / 2])
        next_params[PARAM_WIDTH * i +: PARAM_WIDTH] = result_params[PARAM_WIDTH * i +: PARAM_WIDTH];
      else
        next_params[PARAM_WIDTH * i +: PARAM_WIDTH] = refitted[i];
    end
  end

  // ----------------------------------------------------------------
  // Result record
  // ----------------------------------------------------------------
  // The parameters load S's values at edge t+1 and the refitted ones
  // at edge t+9; the other fields load only at edge t+1.
  logic params_clk;

  clock_gate u_gate_params (
    .clk         (clk),
    .enable      (start | step[8]),
    .test_enable (scan_en),
    .gated_clk   (params_clk)
  );

  always_ff @(posedge params_clk) begin
    result_params <= next_params;
  end

  assign result_record = {2'b00, result_count, 1'b0, result_seed, result_chi2,
                          result_stubs, result_weights, result_params};

endmodule
