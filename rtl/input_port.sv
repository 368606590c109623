// ----------------------------------------------------------------
// input_port.sv : one-entry buffer of a fit-worker port
// ----------------------------------------------------------------

module input_port
  import dr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    ports_open,
  input  logic                    fw_valid,
  input  logic [RECORD_WIDTH-1:0] fw_data,
  output logic                    fw_ready,
  output logic                    holds_candidate,
  output logic                    holds_marker,
  output logic [RECORD_WIDTH-1:0] record,
  input  logic                    grant,
  input  logic                    next_half_free,
  output logic                    marker_passed
);

  logic                 full;
  logic                 load;
  logic                 buffer_clk;
  logic [MARKER_BIT:0]  buffer;

  assign fw_ready = ~full & ports_open;
  assign load     = fw_valid & fw_ready;

  // ----------------------------------------------------------------
  // Occupancy
  // ----------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst)
      full <= 1'b0;
    else if (load)
      full <= 1'b1;
    else if (grant | marker_passed)
      full <= 1'b0;
  end

  // ----------------------------------------------------------------
  // Record buffer
  // ----------------------------------------------------------------
  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  // Merge count and reserved bits are not stored, so they read zero.
  always_ff @(posedge buffer_clk) begin
    buffer <= fw_data[MARKER_BIT:0];
  end

  assign record          = {{(RECORD_WIDTH-1-MARKER_BIT){1'b0}}, buffer};
  assign holds_candidate = full & ~buffer[MARKER_BIT];
  assign holds_marker    = full & buffer[MARKER_BIT];
  assign marker_passed   = holds_marker & next_half_free;

endmodule
