// ----------------------------------------------------------------
// slot_table.sv : slot valid bits, in-flight records and selects
// ----------------------------------------------------------------

module slot_table
  import dr_pkg::*;
#(
  parameter int NUM_ENTRIES = 3,
  parameter int SOURCES     = NUM_ENTRIES + 2
) (
  input  logic                                     clk,
  input  logic                                     rst,
  input  logic                                     scan_en,

  // Admission
  input  logic [NUM_PORTS-1:0][RECORD_WIDTH-1:0]   port_record,
  input  logic [1:0]                               granted_port,
  output logic [SEED_WIDTH-1:0]                    admit_seed,
  input  logic                                     load_entry,
  input  logic [1:0]                               load_index,

  // Record selects
  input  logic                                     probe_from_merge,
  input  logic [1:0]                               probe_entry,
  input  logic [RECORD_WIDTH-1:0]                  merge_record,
  output logic [RECORD_WIDTH-1:0]                  probe_record,
  input  logic [NUM_BANKS-1:0][RECORD_WIDTH-1:0]   bank_read_data,
  input  logic [NUM_LANES-1:0][SOURCES-1:0]       lane_source,
  output logic [NUM_LANES-1:0][RECORD_WIDTH-1:0]   lane_record,
  input  logic [1:0]                               side_bank,
  output logic [RECORD_WIDTH-1:0]                  side_record,
  input  logic [1:0]                               insertion_entry,
  output logic [RECORD_WIDTH-1:0]                  insertion_record,

  // Valid bits
  input  logic                                     update_valid,
  input  logic                                     update_set,
  input  logic                                     update_half,
  input  logic [SEED_WIDTH-1:0]                    update_seed,
  input  logic [2:0]                               update_slot,
  input  logic                                     clear_half,
  input  logic                                     clear_half_index,
  input  logic                                     pass_half,
  input  logic [SEED_WIDTH-1:0]                    pass_seed,
  output logic [NUM_SLOTS-1:0]                     pass_slots,
  input  logic                                     drain_half,
  input  logic [SEED_WIDTH-1:0]                    drain_seed,
  output logic [NUM_SLOTS-1:0]                     drain_slots
);

  logic [1:0][NUM_SEEDS-1:0][NUM_SLOTS-1:0] slot_valid;
  logic [NUM_ENTRIES-1:0][RECORD_WIDTH-1:0] entry_record;
  logic [NUM_ENTRIES-1:0]                   entry_clk;
  logic [RECORD_WIDTH-1:0]                  admit_record;
  logic [NUM_SLOTS-1:0]                     update_mask;
  logic                                     update_hits_pass;

  // ----------------------------------------------------------------
  // Valid bits
  // ----------------------------------------------------------------
  assign update_mask = NUM_SLOTS'(1) << update_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
    end else begin
      if (update_valid) begin
        if (update_set)
          slot_valid[update_half][update_seed] <= slot_valid[update_half][update_seed] | update_mask;
        else
          slot_valid[update_half][update_seed] <= slot_valid[update_half][update_seed] & ~update_mask;
      end
      if (clear_half)
        slot_valid[clear_half_index] <= '0;
    end
  end

  // The update loads at the next edge, so the pass read sees it one cycle
  // early through this bypass.
  assign update_hits_pass = update_valid && update_half == pass_half && update_seed == pass_seed;

  always_comb begin
    pass_slots = slot_valid[pass_half][pass_seed];
    if (update_hits_pass) begin
      if (update_set)
        pass_slots = pass_slots | update_mask;
      else
        pass_slots = pass_slots & ~update_mask;
    end
  end

  assign drain_slots = slot_valid[drain_half][drain_seed];

  // ----------------------------------------------------------------
  // In-flight records
  // ----------------------------------------------------------------
  assign admit_record = port_record[granted_port];
  assign admit_seed   = admit_record[SEED_LSB +: SEED_WIDTH];

  for (genvar entry = 0; entry < NUM_ENTRIES; entry++) begin : gen_entry
    logic [RECORD_WIDTH-1:0] record;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (load_entry && load_index == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      record <= admit_record;
    end

    assign entry_record[entry] = record;
  end

  // ----------------------------------------------------------------
  // Record selects
  // ----------------------------------------------------------------
  always_comb begin
    probe_record     = merge_record;
    insertion_record = '0;
    for (int entry = 0; entry < NUM_ENTRIES; entry++) begin
      if (!probe_from_merge && probe_entry == 2'(entry))
        probe_record = entry_record[entry];
      if (insertion_entry == 2'(entry))
        insertion_record = entry_record[entry];
    end
  end

  assign side_record = bank_read_data[side_bank];

  // The sources are one-hot, so the select is an AND-OR and the SRAM data
  // passes two gates on its way into the lane.
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : gen_lane_select
    always_comb begin
      lane_record[lane] = ({RECORD_WIDTH{lane_source[lane][0]}} & bank_read_data[lane]) |
                          ({RECORD_WIDTH{lane_source[lane][1]}} & bank_read_data[lane + 2]);
      for (int entry = 0; entry < NUM_ENTRIES; entry++)
        lane_record[lane] = lane_record[lane] | ({RECORD_WIDTH{lane_source[lane][entry + 2]}} & entry_record[entry]);
    end
  end

endmodule
