// ----------------------------------------------------------------
// duplicate_removal.sv : duplicate-removal stage, top level
// ----------------------------------------------------------------

module duplicate_removal
  import dr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    reg_clk,
  input  logic                    reg_rst_n,

  input  logic                    fw0_valid,
  output logic                    fw0_ready,
  input  logic [RECORD_WIDTH-1:0] fw0_data,
  input  logic                    fw1_valid,
  output logic                    fw1_ready,
  input  logic [RECORD_WIDTH-1:0] fw1_data,
  input  logic                    fw2_valid,
  output logic                    fw2_ready,
  input  logic [RECORD_WIDTH-1:0] fw2_data,
  input  logic                    fw3_valid,
  output logic                    fw3_ready,
  input  logic [RECORD_WIDTH-1:0] fw3_data,

  output logic                    out_valid,
  input  logic                    out_ready,
  output logic [RECORD_WIDTH-1:0] out_data,

  input  logic                    csr_req,
  input  logic                    csr_we,
  input  logic [15:0]             csr_addr,
  input  logic [31:0]             csr_wdata,
  output logic                    csr_ack,
  output logic [31:0]             csr_rdata,

  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [15:0]             scan_in,
  output logic [15:0]             scan_out
);

  localparam int TAG_WIDTH   = 4;
  localparam int NUM_ENTRIES = 3;
  localparam int SOURCES     = NUM_ENTRIES + 2;

  // ----------------------------------------------------------------
  // Declarations
  // ----------------------------------------------------------------
  // Resets
  logic                                   rst;
  logic                                   ports_open;
  logic                                   reg_rst;
  logic                                   reg_ports_open;
  logic                                   reg_core_rst;
  logic                                   reg_core_ports_open;

  // Input ports
  logic [NUM_PORTS-1:0]                   fw_valid;
  logic [NUM_PORTS-1:0]                   fw_ready;
  logic [NUM_PORTS-1:0][RECORD_WIDTH-1:0] fw_data;
  logic [NUM_PORTS-1:0]                   holds_candidate;
  logic [NUM_PORTS-1:0]                   holds_marker;
  logic [NUM_PORTS-1:0][RECORD_WIDTH-1:0] port_record;
  logic [NUM_PORTS-1:0]                   grant;
  logic [NUM_PORTS-1:0]                   next_half_free;
  logic [NUM_PORTS-1:0]                   marker_passed;
  logic                                   pass_slot;
  logic [1:0]                             granted_port;

  // Slot table
  logic [SEED_WIDTH-1:0]                  admit_seed;
  logic                                   load_entry;
  logic [1:0]                             load_index;
  logic                                   probe_from_merge;
  logic [1:0]                             probe_entry;
  logic [RECORD_WIDTH-1:0]                probe_record;
  logic [NUM_LANES-1:0][SOURCES-1:0]     lane_source;
  logic [NUM_LANES-1:0][RECORD_WIDTH-1:0] lane_record;
  logic [1:0]                             side_bank;
  logic [RECORD_WIDTH-1:0]                side_record;
  logic [1:0]                             insertion_entry;
  logic [RECORD_WIDTH-1:0]                insertion_record;
  logic                                   update_valid;
  logic                                   update_set;
  logic                                   update_half;
  logic [SEED_WIDTH-1:0]                  update_seed;
  logic [2:0]                             update_slot;
  logic                                   pass_half;
  logic [SEED_WIDTH-1:0]                  pass_seed;
  logic [NUM_SLOTS-1:0]                   pass_slots;
  logic [SEED_WIDTH-1:0]                  drain_seed;
  logic [NUM_SLOTS-1:0]                   drain_slots;

  // Banks
  logic [NUM_BANKS-1:0]                   bank_access;
  logic [NUM_BANKS-1:0]                   bank_write;
  logic [NUM_BANKS-1:0]                   bank_write_merge;
  logic [NUM_BANKS-1:0][7:0]              bank_address;
  logic [NUM_BANKS-1:0][RECORD_WIDTH-1:0] bank_read_data;

  // Lanes
  logic [NUM_LANES-1:0]                   pair_valid;
  logic [NUM_LANES-1:0][TAG_WIDTH-1:0]    pair_tag;
  logic [NUM_LANES-1:0]                   result_valid;
  logic [NUM_LANES-1:0][31:0]             distance;
  logic [NUM_LANES-1:0][2:0]              shared_stubs;
  logic [NUM_LANES-1:0][COUNT_WIDTH-1:0]  stored_count;
  logic [NUM_LANES-1:0][TAG_WIDTH-1:0]    result_tag;

  // Merge
  logic                                   merge_start;
  logic                                   merge_done;
  logic [RECORD_WIDTH-1:0]                merge_record;
  logic [1:0]                             merge_singular;

  // Drain
  logic                                   drain_start;
  logic                                   drain_half;
  logic                                   drain_request;
  logic [1:0]                             drain_bank;
  logic [7:0]                             drain_address;
  logic                                   drain_granted;
  logic                                   clear_half;

  // Registers
  logic                                   core_req;
  logic                                   core_we;
  logic [15:0]                            core_addr;
  logic [31:0]                            core_wdata;
  logic [31:0]                            core_rdata;
  logic [31:0]                            chi2_cut;
  logic [2:0]                             stub_threshold;
  logic [2:0]                             merge_limit;
  logic                                   count_admitted;
  logic                                   count_merge;
  logic                                   count_overflow;
  logic                                   count_duplicate;
  logic                                   count_survivor;
  logic                                   count_event;
  logic                                   count_stall;
  logic [1:0]                             count_singular;
  logic                                   decision_latency_valid;
  logic [4:0]                             decision_latency;
  logic                                   merge_latency_valid;
  logic [4:0]                             merge_latency;

  // ----------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------
  reset_sync u_core_reset (
    .clk        (clk),
    .reset_n    (rst_n),
    .test_mode  (test_mode),
    .rst        (rst),
    .ports_open (ports_open)
  );

  reset_sync u_reg_reset (
    .clk        (reg_clk),
    .reset_n    (reg_rst_n),
    .test_mode  (test_mode),
    .rst        (reg_rst),
    .ports_open (reg_ports_open)
  );

  reset_sync u_core_reset_reg (
    .clk        (reg_clk),
    .reset_n    (rst_n),
    .test_mode  (test_mode),
    .rst        (reg_core_rst),
    .ports_open (reg_core_ports_open)
  );

  // ----------------------------------------------------------------
  // Input ports and arbiter
  // ----------------------------------------------------------------
  assign fw_valid = {fw3_valid, fw2_valid, fw1_valid, fw0_valid};
  assign fw_data  = {fw3_data, fw2_data, fw1_data, fw0_data};

  assign fw0_ready = fw_ready[0];
  assign fw1_ready = fw_ready[1];
  assign fw2_ready = fw_ready[2];
  assign fw3_ready = fw_ready[3];

  input_port u_port0 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .ports_open      (ports_open),
    .fw_valid        (fw_valid[0]),
    .fw_data         (fw_data[0]),
    .fw_ready        (fw_ready[0]),
    .holds_candidate (holds_candidate[0]),
    .holds_marker    (holds_marker[0]),
    .record          (port_record[0]),
    .grant           (grant[0]),
    .next_half_free  (next_half_free[0]),
    .marker_passed   (marker_passed[0])
  );

  input_port u_port1 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .ports_open      (ports_open),
    .fw_valid        (fw_valid[1]),
    .fw_data         (fw_data[1]),
    .fw_ready        (fw_ready[1]),
    .holds_candidate (holds_candidate[1]),
    .holds_marker    (holds_marker[1]),
    .record          (port_record[1]),
    .grant           (grant[1]),
    .next_half_free  (next_half_free[1]),
    .marker_passed   (marker_passed[1])
  );

  input_port u_port2 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .ports_open      (ports_open),
    .fw_valid        (fw_valid[2]),
    .fw_data         (fw_data[2]),
    .fw_ready        (fw_ready[2]),
    .holds_candidate (holds_candidate[2]),
    .holds_marker    (holds_marker[2]),
    .record          (port_record[2]),
    .grant           (grant[2]),
    .next_half_free  (next_half_free[2]),
    .marker_passed   (marker_passed[2])
  );

  input_port u_port3 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .ports_open      (ports_open),
    .fw_valid        (fw_valid[3]),
    .fw_data         (fw_data[3]),
    .fw_ready        (fw_ready[3]),
    .holds_candidate (holds_candidate[3]),
    .holds_marker    (holds_marker[3]),
    .record          (port_record[3]),
    .grant           (grant[3]),
    .next_half_free  (next_half_free[3]),
    .marker_passed   (marker_passed[3])
  );

  input_arbiter u_arbiter (
    .clk          (clk),
    .rst          (rst),
    .request      (holds_candidate),
    .pass_slot    (pass_slot),
    .grant        (grant),
    .granted_port (granted_port)
  );

  // ----------------------------------------------------------------
  // Slot table and pass engine
  // ----------------------------------------------------------------
  slot_table #(
    .NUM_ENTRIES (NUM_ENTRIES)
  ) u_slot_table (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .port_record        (port_record),
    .granted_port       (granted_port),
    .admit_seed         (admit_seed),
    .load_entry         (load_entry),
    .load_index         (load_index),
    .probe_from_merge   (probe_from_merge),
    .probe_entry        (probe_entry),
    .merge_record       (merge_record),
    .probe_record       (probe_record),
    .bank_read_data     (bank_read_data),
    .lane_source        (lane_source),
    .lane_record        (lane_record),
    .side_bank          (side_bank),
    .side_record        (side_record),
    .insertion_entry    (insertion_entry),
    .insertion_record   (insertion_record),
    .update_valid       (update_valid),
    .update_set         (update_set),
    .update_half        (update_half),
    .update_seed        (update_seed),
    .update_slot        (update_slot),
    .clear_half         (clear_half),
    .clear_half_index   (drain_half),
    .pass_half          (pass_half),
    .pass_seed          (pass_seed),
    .pass_slots         (pass_slots),
    .drain_half         (drain_half),
    .drain_seed         (drain_seed),
    .drain_slots        (drain_slots)
  );

  dedup_control #(
    .TAG_WIDTH   (TAG_WIDTH),
    .NUM_ENTRIES (NUM_ENTRIES)
  ) u_dedup_control (
    .clk                    (clk),
    .rst                    (rst),
    .scan_en                (scan_en),
    .fw_valid               (fw_valid),
    .fw_ready               (fw_ready),
    .port_request           (holds_candidate),
    .marker_passed          (marker_passed),
    .next_half_free         (next_half_free),
    .pass_slot              (pass_slot),
    .granted_port           (granted_port),
    .admit_seed             (admit_seed),
    .chi2_cut               (chi2_cut),
    .stub_threshold         (stub_threshold),
    .merge_limit            (merge_limit),
    .load_entry             (load_entry),
    .load_index             (load_index),
    .probe_from_merge       (probe_from_merge),
    .probe_entry            (probe_entry),
    .lane_source            (lane_source),
    .side_bank              (side_bank),
    .insertion_entry        (insertion_entry),
    .update_valid           (update_valid),
    .update_set             (update_set),
    .update_half            (update_half),
    .update_seed            (update_seed),
    .update_slot            (update_slot),
    .pass_half              (pass_half),
    .pass_seed              (pass_seed),
    .pass_slots             (pass_slots),
    .pair_valid             (pair_valid),
    .pair_tag               (pair_tag),
    .result_valid           (result_valid),
    .distance               (distance),
    .shared_stubs           (shared_stubs),
    .stored_count           (stored_count),
    .result_tag             (result_tag),
    .merge_start            (merge_start),
    .merge_done             (merge_done),
    .merge_singular         (merge_singular),
    .merge_count            (merge_record[COUNT_LSB +: COUNT_WIDTH]),
    .bank_access            (bank_access),
    .bank_write             (bank_write),
    .bank_write_merge       (bank_write_merge),
    .bank_address           (bank_address),
    .drain_start            (drain_start),
    .drain_half             (drain_half),
    .drain_request          (drain_request),
    .drain_bank             (drain_bank),
    .drain_address          (drain_address),
    .drain_granted          (drain_granted),
    .clear_half             (clear_half),
    .count_admitted         (count_admitted),
    .count_merge            (count_merge),
    .count_overflow         (count_overflow),
    .count_duplicate        (count_duplicate),
    .count_stall            (count_stall),
    .count_singular         (count_singular),
    .decision_latency_valid (decision_latency_valid),
    .decision_latency       (decision_latency),
    .merge_latency_valid    (merge_latency_valid),
    .merge_latency          (merge_latency)
  );

  // ----------------------------------------------------------------
  // Candidate store
  // ----------------------------------------------------------------
  store_bank u_bank0 (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .access           (bank_access[0]),
    .write            (bank_write[0]),
    .write_merge      (bank_write_merge[0]),
    .address          (bank_address[0]),
    .insertion_record (insertion_record),
    .merge_record     (merge_record),
    .read_data        (bank_read_data[0])
  );

  store_bank u_bank1 (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .access           (bank_access[1]),
    .write            (bank_write[1]),
    .write_merge      (bank_write_merge[1]),
    .address          (bank_address[1]),
    .insertion_record (insertion_record),
    .merge_record     (merge_record),
    .read_data        (bank_read_data[1])
  );

  store_bank u_bank2 (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .access           (bank_access[2]),
    .write            (bank_write[2]),
    .write_merge      (bank_write_merge[2]),
    .address          (bank_address[2]),
    .insertion_record (insertion_record),
    .merge_record     (merge_record),
    .read_data        (bank_read_data[2])
  );

  store_bank u_bank3 (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .access           (bank_access[3]),
    .write            (bank_write[3]),
    .write_merge      (bank_write_merge[3]),
    .address          (bank_address[3]),
    .insertion_record (insertion_record),
    .merge_record     (merge_record),
    .read_data        (bank_read_data[3])
  );

  // ----------------------------------------------------------------
  // Compare lanes and merge
  // ----------------------------------------------------------------
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : gen_lane
    compare_lane #(
      .TAG_WIDTH (TAG_WIDTH)
    ) u_lane (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .pair_valid    (pair_valid[lane]),
      .probe_record  (probe_record),
      .stored_record (lane_record[lane]),
      .pair_tag      (pair_tag[lane]),
      .result_valid  (result_valid[lane]),
      .distance      (distance[lane]),
      .shared_stubs  (shared_stubs[lane]),
      .stored_count  (stored_count[lane]),
      .result_tag    (result_tag[lane])
    );
  end

  merge_unit u_merge_unit (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .start         (merge_start),
    .probe_record  (probe_record),
    .stored_record (side_record),
    .result_valid  (merge_done),
    .result_record (merge_record),
    .singular      (merge_singular)
  );

  // ----------------------------------------------------------------
  // Output drain
  // ----------------------------------------------------------------
  output_drain u_output_drain (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .ports_open     (ports_open),
    .drain_start    (drain_start),
    .drain_half     (drain_half),
    .scan_seed      (drain_seed),
    .seed_valid     (drain_slots),
    .read_request   (drain_request),
    .read_bank      (drain_bank),
    .read_address   (drain_address),
    .read_granted   (drain_granted),
    .read_data      (side_record),
    .clear_half     (clear_half),
    .busy           (),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .count_survivor (count_survivor),
    .count_event    (count_event)
  );

  // ----------------------------------------------------------------
  // Register port
  // ----------------------------------------------------------------
  csr_bridge u_csr_bridge (
    .reg_clk      (reg_clk),
    .reg_rst      (reg_rst),
    .reg_core_rst (reg_core_rst),
    .ports_open   (reg_ports_open & reg_core_ports_open),
    .csr_req      (csr_req),
    .csr_we       (csr_we),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_ack      (csr_ack),
    .csr_rdata    (csr_rdata),
    .clk          (clk),
    .rst          (rst),
    .core_req     (core_req),
    .core_we      (core_we),
    .core_addr    (core_addr),
    .core_wdata   (core_wdata),
    .core_rdata   (core_rdata)
  );

  csr_file u_csr_file (
    .clk                    (clk),
    .rst                    (rst),
    .access                 (core_req),
    .write                  (core_we),
    .address                (core_addr),
    .write_data             (core_wdata),
    .read_data              (core_rdata),
    .chi2_cut               (chi2_cut),
    .stub_threshold         (stub_threshold),
    .merge_limit            (merge_limit),
    .count_admitted         (count_admitted),
    .count_merge            (count_merge),
    .count_overflow         (count_overflow),
    .count_duplicate        (count_duplicate),
    .count_survivor         (count_survivor),
    .count_event            (count_event),
    .count_stall            (count_stall),
    .count_singular         (count_singular),
    .decision_latency_valid (decision_latency_valid),
    .decision_latency       (decision_latency),
    .merge_latency_valid    (merge_latency_valid),
    .merge_latency          (merge_latency)
  );

  // ----------------------------------------------------------------
  // Scan
  // ----------------------------------------------------------------
  // The chains are stitched after placement and drive these outputs then.
  assign scan_out = '0;

endmodule
