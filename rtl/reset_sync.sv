// ----------------------------------------------------------------
// reset_sync.sv : reset chain with port enable and test bypass
// ----------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic rst,
  output logic ports_open
);

  logic first_stage;
  logic second_stage;
  logic third_stage;
  logic released;

  // Chain without asynchronous clear
  always_ff @(posedge clk) begin
    first_stage  <= reset_n;
    second_stage <= first_stage;
    third_stage  <= second_stage;
    released     <= third_stage;
  end

  // Test-mode select
  // Each select is an instantiated kit cell, so that synthesis cannot fold
  // the bypassed reset input into the functional term, where holding
  // test_mode low would no longer cut it off from the logic.
  logic functional_mode;
  logic reset_asserted;
  logic chain_reset;
  logic chain_open;

  assign functional_mode = ~test_mode;
  assign reset_asserted  = ~reset_n;
  assign chain_reset     = ~third_stage;

  // Ports close with the second stage, one edge ahead of the logic reset,
  // and open one edge after the logic leaves reset.
  assign chain_open      = second_stage & released;

  AO22x1_ASAP7_75t_L u_reset_select (
    .A1 (test_mode),
    .A2 (reset_asserted),
    .B1 (functional_mode),
    .B2 (chain_reset),
    .Y  (rst)
  );

  AO22x1_ASAP7_75t_L u_open_select (
    .A1 (test_mode),
    .A2 (reset_n),
    .B1 (functional_mode),
    .B2 (chain_open),
    .Y  (ports_open)
  );

endmodule
