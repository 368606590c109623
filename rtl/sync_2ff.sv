// ----------------------------------------------------------------
// sync_2ff.sv : two-flop level synchronizer with clear
// ----------------------------------------------------------------

module sync_2ff (
  input  logic clk,
  input  logic clear,
  input  logic data_in,
  output logic data_out
);

  logic first_stage;
  logic second_stage;

  // Clear is synchronous to clk and comes from a reset synchronizer.
  always_ff @(posedge clk) begin
    first_stage  <= data_in & ~clear;
    second_stage <= first_stage & ~clear;
  end

  assign data_out = second_stage;

endmodule
