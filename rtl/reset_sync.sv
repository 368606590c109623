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

  // Ports close with the second stage, one edge ahead of the logic reset,
  // and open one edge after the logic leaves reset.
  assign rst        = test_mode ? ~reset_n : ~third_stage;
  assign ports_open = test_mode ? reset_n : second_stage & released;

endmodule
