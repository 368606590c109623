// ----------------------------------------------------------------
// reset_x_tb.sv : control outputs known after reset from X
// ----------------------------------------------------------------
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD_NS = 1.176;
  localparam real REG_PERIOD_NS = 10.0;
  localparam real RESET_NS      = 64.0;
  localparam int  CHECK_CYCLES  = 500;

  // ----------------------------------------------------------------
  // Design under test, inputs idle
  // ----------------------------------------------------------------
  logic         clk       = 1'b0;
  logic         reg_clk   = 1'b0;
  logic         rst_n     = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         fw0_valid = 1'b0;
  logic         fw1_valid = 1'b0;
  logic         fw2_valid = 1'b0;
  logic         fw3_valid = 1'b0;
  logic [255:0] fw0_data  = '0;
  logic [255:0] fw1_data  = '0;
  logic [255:0] fw2_data  = '0;
  logic [255:0] fw3_data  = '0;
  logic         out_ready = 1'b1;
  logic         csr_req   = 1'b0;
  logic         csr_we    = 1'b0;
  logic [15:0]  csr_addr  = '0;
  logic [31:0]  csr_wdata = '0;
  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in   = '0;

  logic         fw0_ready;
  logic         fw1_ready;
  logic         fw2_ready;
  logic         fw3_ready;
  logic         out_valid;
  logic [255:0] out_data;
  logic         csr_ack;
  logic [31:0]  csr_rdata;
  logic [15:0]  scan_out;

  duplicate_removal dut (.*);

  always #(CLK_PERIOD_NS / 2) clk     = ~clk;
  always #(REG_PERIOD_NS / 2) reg_clk = ~reg_clk;

  // ----------------------------------------------------------------
  // Reset from X, then watch the controls
  // ----------------------------------------------------------------
  logic [5:0]  controls;
  int unsigned unknown;

  assign controls = {fw0_ready, fw1_ready, fw2_ready, fw3_ready, out_valid, csr_ack};

  initial begin
    #(RESET_NS);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    $display("reset_x: both resets released at %0.3f ns, controls %b", $realtime, controls);

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      if ($isunknown(controls)) begin
        if (unknown == 0)
          $display("reset_x: cycle %0d after reset, {fw0..3_ready, out_valid, csr_ack} = %b", cycle, controls);
        unknown++;
      end
      @(negedge clk);
    end

    if (unknown != 0)
      $error("reset_x: FAIL, a control output unknown in %0d of %0d cycles", unknown, CHECK_CYCLES);
    else
      $display("reset_x: PASS, controls known for %0d cycles after reset, last %b", CHECK_CYCLES, controls);
    $finish;
  end

endmodule
