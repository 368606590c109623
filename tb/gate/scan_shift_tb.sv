// ----------------------------------------------------------------
// scan_shift_tb.sv : pattern shifted through every scan chain
// ----------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS       = 16;
  localparam int  EXTRA_BITS   = 256;
  localparam real PERIOD_NS    = 10.0;

  // ----------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------
  logic         clk       = 1'b0;
  logic         reg_clk   = 1'b0;
  logic         rst_n     = 1'b1;
  logic         reg_rst_n = 1'b1;
  logic         fw0_valid = 1'b0;
  logic         fw1_valid = 1'b0;
  logic         fw2_valid = 1'b0;
  logic         fw3_valid = 1'b0;
  logic [255:0] fw0_data  = '0;
  logic [255:0] fw1_data  = '0;
  logic [255:0] fw2_data  = '0;
  logic [255:0] fw3_data  = '0;
  logic         out_ready = 1'b0;
  logic         csr_req   = 1'b0;
  logic         csr_we    = 1'b0;
  logic [15:0]  csr_addr  = '0;
  logic [31:0]  csr_wdata = '0;
  logic         scan_en   = 1'b1;
  logic         test_mode = 1'b1;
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

  always #(PERIOD_NS / 2) clk     = ~clk;
  always #(PERIOD_NS / 2) reg_clk = ~reg_clk;

  // ----------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------
  int unsigned length   [CHAINS];
  bit          inverted [CHAINS];
  bit          sent     [CHAINS][$];
  int unsigned compared [CHAINS];
  int unsigned wrong    [CHAINS];
  int unsigned longest;
  int unsigned failed;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain]))
        $fatal(1, "scan_shift: no length or polarity given for chain %0d", chain);
      longest = (length[chain] > longest) ? length[chain] : longest;
    end

    // A bit driven at one falling edge reaches scan_out after as many
    // rising edges as the chain has flip-flops.
    for (int cycle = 0; cycle < longest + EXTRA_BITS; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (sent[chain][cycle - length[chain]] ^ inverted[chain])) begin
            if (wrong[chain] == 0)
              $display("scan_shift: chain %0d, cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], sent[chain][cycle - length[chain]] ^ inverted[chain]);
            wrong[chain]++;
          end
        end
        scan_in[chain] = $urandom_range(1);
        sent[chain].push_back(scan_in[chain]);
      end
    end

    // ----------------------------------------------------------------
    // Verdict
    // ----------------------------------------------------------------
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %2d  %4d flip-flops  %s  %4d bits  %4d wrong", chain, length[chain],
               inverted[chain] ? "inverting    " : "non-inverting", compared[chain], wrong[chain]);
      failed += (wrong[chain] != 0);
    end
    if (failed != 0)
      $error("scan_shift: FAIL, %0d of %0d chains did not shift", failed, CHAINS);
    else
      $display("scan_shift: PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
