// ----------------------------------------------------------------
// dr_latency_monitor.sv : SRAM pin and decision monitors for RTL runs
// ----------------------------------------------------------------

module dr_sram_monitor (
  input logic       clk,
  input logic       chip_enable,
  input logic       write_enable,
  input logic [7:0] address
);

  import dr_probe_pkg::*;

  int bank = -1;
  bit high = 1'b0;

  // The wrapper carries no index, so bank and half come from its
  // instance name (u_bankN.u_sram_low or u_sram_high).
  initial begin
    string path;
    path = $sformatf("%m");
    for (int index = 0; index + 6 < path.len(); index++) begin
      if (path.substr(index, index + 5) == "u_bank")
        bank = int'(path.getc(index + 6)) - int'("0");
      if (index + 10 < path.len() && path.substr(index, index + 10) == "u_sram_high")
        high = 1'b1;
    end
    if (bank < 0 || bank >= 4)
      $fatal(1, "BENCH FAIL latency monitor: no bank in the instance name %s", path);
    sram_monitors++;
  end

  // The values sampled at an edge are those that the macro takes at it,
  // loaded at the edge before. The testbench reads them at the falling edge.
  always @(posedge clk) begin
    access_t access;
    if (chip_enable === 1'b1) begin
      access.bank    = bank;
      access.high    = high;
      access.write   = write_enable === 1'b1;
      access.address = address;
      accesses.push_back(access);
    end
  end

endmodule

module dr_decision_monitor
  import dr_pkg::*;
(
  input logic                  clk,
  input logic                  decision_valid,
  input logic                  decision_merge,
  input logic                  decision_cascade,
  input logic                  decision_half,
  input logic [SEED_WIDTH-1:0] decision_seed,
  input logic [2:0]            decision_slot
);

  import dr_probe_pkg::*;

  initial
    decision_monitors++;

  always @(posedge clk) begin
    decision_t decision;
    if (decision_valid === 1'b1) begin
      decision.merge   = decision_merge === 1'b1;
      decision.cascade = decision_cascade === 1'b1;
      decision.half    = decision_half;
      decision.seed    = decision_seed;
      decision.slot    = decision_slot;
      decisions.push_back(decision);
    end
  end

endmodule

// ----------------------------------------------------------------
// Placement
// ----------------------------------------------------------------
bind sram_256x128 dr_sram_monitor u_latency_monitor (
  .clk          (clk),
  .chip_enable  (chip_enable),
  .write_enable (write_enable),
  .address      (address)
);

bind dedup_control dr_decision_monitor u_latency_monitor (
  .clk              (clk),
  .decision_valid   (decision_valid),
  .decision_merge   (decision_merge),
  .decision_cascade (decision_cascade),
  .decision_half    (decision_half),
  .decision_seed    (decision_seed),
  .decision_slot    (decision_slot)
);
