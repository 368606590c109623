// ----------------------------------------------------------------
// dr_pkg.sv : record layout and sizes of duplicate_removal
// ----------------------------------------------------------------

package dr_pkg;

  // ----------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------
  localparam int NUM_PORTS     = 4;
  localparam int NUM_LANES     = 2;
  localparam int NUM_BANKS     = 4;
  localparam int NUM_SLOTS     = 8;
  localparam int NUM_SEEDS     = 64;
  localparam int RECORD_WIDTH  = 256;
  localparam int PASS_CYCLES   = NUM_SLOTS / NUM_LANES;

  // ----------------------------------------------------------------
  // Record fields (low bit and width)
  // ----------------------------------------------------------------
  localparam int PARAM_WIDTH   = 18;
  localparam int WEIGHT_WIDTH  = 16;
  localparam int STUB_WIDTH    = 10;
  localparam int NUM_LAYERS    = 6;

  localparam int PARAM_LSB     = 0;      // x0..x3 at 0, 18, 36, 54
  localparam int RPHI_LSB      = 72;     // a11, a12, a22
  localparam int RZ_LSB        = 120;    // b11, b12, b22
  localparam int STUB_LSB      = 168;    // layer l at 168 + 10 l
  localparam int CHI2_LSB      = 228;
  localparam int CHI2_WIDTH    = 16;
  localparam int SEED_LSB      = 244;
  localparam int SEED_WIDTH    = 6;
  localparam int MARKER_BIT    = 250;
  localparam int COUNT_LSB     = 251;
  localparam int COUNT_WIDTH   = 3;
  localparam int RESERVED_LSB  = 254;

  localparam logic [STUB_WIDTH-1:0] NO_STUB = '1;

  // ----------------------------------------------------------------
  // Arithmetic constants
  // ----------------------------------------------------------------
  localparam int RESIDUAL_WIDTH = 12;
  localparam int RESIDUAL_LIMIT = 2047;
  localparam int FORM_WIDTH     = 42;
  localparam int DISTANCE_WIDTH = 32;
  localparam int DISTANCE_SHIFT = 8;
  localparam int COUNT_LIMIT    = 7;

  function automatic int residual_shift(input int parameter_index);
    return (parameter_index < 2) ? 2 : 3;
  endfunction

endpackage
