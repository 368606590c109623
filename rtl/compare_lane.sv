// ----------------------------------------------------------------
// compare_lane.sv : residuals, quadratic form and shared stubs
// ----------------------------------------------------------------

module compare_lane
  import dr_pkg::*;
#(
  parameter int TAG_WIDTH = 8
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      pair_valid,
  input  logic [RECORD_WIDTH-1:0]   probe_record,
  input  logic [RECORD_WIDTH-1:0]   stored_record,
  input  logic [TAG_WIDTH-1:0]      pair_tag,
  output logic                      result_valid,
  output logic [DISTANCE_WIDTH-1:0] distance,
  output logic [2:0]                shared_stubs,
  output logic [COUNT_WIDTH-1:0]    stored_count,
  output logic [TAG_WIDTH-1:0]      result_tag
);

  localparam int NUM_PARAMS    = 4;
  localparam int NUM_BLOCKS    = 2;
  localparam int DIFF_WIDTH    = PARAM_WIDTH + 1;
  localparam int SQUARE_WIDTH  = 2 * RESIDUAL_WIDTH - 2;
  localparam int CROSS_WIDTH   = 2 * RESIDUAL_WIDTH - 1;
  localparam int BLOCK_WIDTH   = FORM_WIDTH - 1;
  localparam int WEIGHTS_WIDTH = 2 * 3 * WEIGHT_WIDTH;

  typedef logic signed [RESIDUAL_WIDTH-1:0] residual_t;

  // ----------------------------------------------------------------
  // Read cycle: residuals, saturation and stub compare
  // ----------------------------------------------------------------
  logic signed [DIFF_WIDTH-1:0] difference  [NUM_PARAMS];
  logic signed [DIFF_WIDTH-1:0] scaled      [NUM_PARAMS];
  residual_t                    residual    [NUM_PARAMS];
  logic [STUB_WIDTH-1:0]        probe_stub  [NUM_LAYERS];
  logic [STUB_WIDTH-1:0]        stored_stub [NUM_LAYERS];
  logic [NUM_LAYERS-1:0]        stub_shared;

  always_comb begin
    for (int i = 0; i < NUM_PARAMS; i++) begin
      difference[i] = $signed(probe_record[PARAM_LSB + PARAM_WIDTH * i +: PARAM_WIDTH])
                    - $signed(stored_record[PARAM_LSB + PARAM_WIDTH * i +: PARAM_WIDTH]);
      scaled[i]     = difference[i] >>> residual_shift(i);

      if (scaled[i] > DIFF_WIDTH'(RESIDUAL_LIMIT))
        residual[i] = residual_t'(RESIDUAL_LIMIT);
      else if (scaled[i] < -DIFF_WIDTH'(RESIDUAL_LIMIT))
        residual[i] = -residual_t'(RESIDUAL_LIMIT);
      else
        residual[i] = scaled[i][RESIDUAL_WIDTH-1:0];
    end

    for (int l = 0; l < NUM_LAYERS; l++) begin
      probe_stub[l]  = probe_record[STUB_LSB + STUB_WIDTH * l +: STUB_WIDTH];
      stored_stub[l] = stored_record[STUB_LSB + STUB_WIDTH * l +: STUB_WIDTH];
      stub_shared[l] = (probe_stub[l] == stored_stub[l]) && (probe_stub[l] != NO_STUB);
    end
  end

  // ----------------------------------------------------------------
  // Stage 1 registers (edge k+2)
  // ----------------------------------------------------------------
  logic                     stage1_clk;
  logic                     stage1_valid;
  residual_t                stage1_residual [NUM_PARAMS];
  logic [NUM_LAYERS-1:0]    stage1_shared;
  logic [WEIGHTS_WIDTH-1:0] stage1_weights;
  logic [COUNT_WIDTH-1:0]   stage1_count;
  logic [TAG_WIDTH-1:0]     stage1_tag;

  clock_gate u_gate_stage1 (
    .clk         (clk),
    .enable      (pair_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_residual <= residual;
    stage1_shared   <= stub_shared;
    stage1_weights  <= stored_record[RPHI_LSB +: WEIGHTS_WIDTH];
    stage1_count    <= stored_record[COUNT_LSB +: COUNT_WIDTH];
    stage1_tag      <= pair_tag;
  end

  // ----------------------------------------------------------------
  // Products of residuals
  // ----------------------------------------------------------------
  logic signed [2*RESIDUAL_WIDTH-1:0] square_full   [NUM_PARAMS];
  logic signed [CROSS_WIDTH-1:0]      cross_product [NUM_BLOCKS];
  logic [2:0]                         shared_count;

  always_comb begin
    for (int i = 0; i < NUM_PARAMS; i++)
      square_full[i] = stage1_residual[i] * stage1_residual[i];

    for (int b = 0; b < NUM_BLOCKS; b++)
      cross_product[b] = stage1_residual[2 * b] * stage1_residual[2 * b + 1];

    shared_count = '0;
    for (int l = 0; l < NUM_LAYERS; l++)
      shared_count = shared_count + 3'(stage1_shared[l]);
  end

  // ----------------------------------------------------------------
  // Stage 2 registers (edge k+3)
  // ----------------------------------------------------------------
  logic                          stage2_clk;
  logic                          stage2_valid;
  logic [SQUARE_WIDTH-2:0]       stage2_square [NUM_PARAMS];
  logic signed [CROSS_WIDTH-1:0] stage2_cross  [NUM_BLOCKS];
  logic [WEIGHTS_WIDTH-1:0]      stage2_weights;
  logic [2:0]                    stage2_shared;
  logic [COUNT_WIDTH-1:0]        stage2_count;
  logic [TAG_WIDTH-1:0]          stage2_tag;

  clock_gate u_gate_stage2 (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  // Squares of residuals within +-2047 fit 22 bits. Bit 1 of a square is
  // always zero, so bits 21:2 and 0 are kept.
  always_ff @(posedge stage2_clk) begin
    for (int i = 0; i < NUM_PARAMS; i++)
      stage2_square[i] <= {square_full[i][SQUARE_WIDTH-1:2], square_full[i][0]};
    stage2_cross   <= cross_product;
    stage2_weights <= stage1_weights;
    stage2_shared  <= shared_count;
    stage2_count   <= stage1_count;
    stage2_tag     <= stage1_tag;
  end

  // ----------------------------------------------------------------
  // Weighted products and block sums
  // ----------------------------------------------------------------
  logic [WEIGHT_WIDTH-1:0]        w11        [NUM_BLOCKS];
  logic signed [WEIGHT_WIDTH-1:0] w12        [NUM_BLOCKS];
  logic [WEIGHT_WIDTH-1:0]        w22        [NUM_BLOCKS];
  logic signed [BLOCK_WIDTH-1:0]  block_form [NUM_BLOCKS];
  logic [SQUARE_WIDTH-1:0]        square     [NUM_PARAMS];

  always_comb begin
    for (int i = 0; i < NUM_PARAMS; i++)
      square[i] = {stage2_square[i][SQUARE_WIDTH-2:1], 1'b0, stage2_square[i][0]};

    for (int b = 0; b < NUM_BLOCKS; b++) begin
      w11[b] = stage2_weights[3 * WEIGHT_WIDTH * b                    +: WEIGHT_WIDTH];
      w12[b] = stage2_weights[3 * WEIGHT_WIDTH * b + WEIGHT_WIDTH     +: WEIGHT_WIDTH];
      w22[b] = stage2_weights[3 * WEIGHT_WIDTH * b + 2 * WEIGHT_WIDTH +: WEIGHT_WIDTH];

      block_form[b] = $signed({1'b0, w11[b]}) * $signed({1'b0, square[2 * b]})
                    + BLOCK_WIDTH'(2) * w12[b] * stage2_cross[b]
                    + $signed({1'b0, w22[b]}) * $signed({1'b0, square[2 * b + 1]});
    end
  end

  // ----------------------------------------------------------------
  // Stage 3 registers (edge k+4)
  // ----------------------------------------------------------------
  logic                          stage3_clk;
  logic                          stage3_valid;
  logic signed [BLOCK_WIDTH-1:0] stage3_form [NUM_BLOCKS];
  logic [2:0]                    stage3_shared;
  logic [COUNT_WIDTH-1:0]        stage3_count;
  logic [TAG_WIDTH-1:0]          stage3_tag;

  clock_gate u_gate_stage3 (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_form   <= block_form;
    stage3_shared <= stage2_shared;
    stage3_count  <= stage2_count;
    stage3_tag    <= stage2_tag;
  end

  // ----------------------------------------------------------------
  // Valid bits
  // ----------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= pair_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  // ----------------------------------------------------------------
  // Form sum and distance clamp
  // ----------------------------------------------------------------
  logic signed [FORM_WIDTH-1:0] form;

  assign form = FORM_WIDTH'(stage3_form[0]) + FORM_WIDTH'(stage3_form[1]);

  // A negative form or one of 2^40 and more saturates the distance.
  always_comb begin
    if (form[FORM_WIDTH-1] || form[FORM_WIDTH-2])
      distance = '1;
    else
      distance = form[DISTANCE_SHIFT +: DISTANCE_WIDTH];
  end

  assign result_valid = stage3_valid;
  assign shared_stubs = stage3_shared;
  assign stored_count = stage3_count;
  assign result_tag   = stage3_tag;

endmodule
