// ----------------------------------------------------------------
// duplicate_removal_tb.sv : self-checking top-level testbench
// ----------------------------------------------------------------

`timescale 1ns / 1ps

// ----------------------------------------------------------------
// Reports of the latency monitors
// ----------------------------------------------------------------
// RTL runs add tb/dr_latency_monitor.sv, whose monitors fill these
// queues. In a netlist run nothing attaches and the counts stay zero.
package dr_probe_pkg;

  typedef struct {
    int         bank;
    bit         high;
    bit         write;
    logic [7:0] address;
  } access_t;

  typedef struct {
    bit         merge;
    bit         cascade;
    bit         half;
    logic [5:0] seed;
    logic [2:0] slot;
  } decision_t;

  int        sram_monitors     = 0;
  int        decision_monitors = 0;
  access_t   accesses [$];
  decision_t decisions [$];

endpackage

module duplicate_removal_tb;

  import dr_arith_pkg::*;
  import dr_model_pkg::*;
  import dr_stimulus_pkg::*;

  // ----------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------
  localparam logic [15:0] CHI2_CUT             = 16'h0000;
  localparam logic [15:0] STUB_THRESHOLD       = 16'h0004;
  localparam logic [15:0] MERGE_LIMIT          = 16'h0008;
  localparam logic [15:0] ADMITTED             = 16'h0010;
  localparam logic [15:0] MERGES               = 16'h0014;
  localparam logic [15:0] OVERFLOW_DROPS       = 16'h0018;
  localparam logic [15:0] DUPLICATE_DROPS      = 16'h001C;
  localparam logic [15:0] SURVIVORS_SENT       = 16'h0020;
  localparam logic [15:0] EVENTS_CLOSED        = 16'h0024;
  localparam logic [15:0] STALL_CYCLES         = 16'h0028;
  localparam logic [15:0] SINGULAR_BLOCKS      = 16'h002C;
  localparam logic [15:0] MAX_DECISION_LATENCY = 16'h0030;
  localparam logic [15:0] MAX_MERGE_LATENCY    = 16'h0034;

  localparam int          NUM_COUNTERS         = 10;

  localparam int          DECISION_LATENCY     = 8;
  localparam int          MERGE_LATENCY        = 13;
  localparam int          ADMISSION_INTERVAL   = 4;
  localparam int          CASCADE_STEP         = MERGE_LATENCY + DECISION_LATENCY;
  localparam int          REPLAY_MARGIN        = 4 * ADMISSION_INTERVAL;

  localparam real         REG_PERIOD           = 10.0;
  localparam real         RESET_MINIMUM        = 64.0;

  function automatic logic [15:0] counter_address(int index);
    return ADMITTED + 16'(4 * index);
  endfunction

  function automatic string counter_name(int index);
    case (index)
      0:       return "ADMITTED";
      1:       return "MERGES";
      2:       return "OVERFLOW_DROPS";
      3:       return "DUPLICATE_DROPS";
      4:       return "SURVIVORS_SENT";
      5:       return "EVENTS_CLOSED";
      6:       return "STALL_CYCLES";
      7:       return "SINGULAR_BLOCKS";
      8:       return "MAX_DECISION_LATENCY";
      default: return "MAX_MERGE_LATENCY";
    endcase
  endfunction

  // ----------------------------------------------------------------
  // Run options
  // ----------------------------------------------------------------
  string test_name;
  int    seed_value  = 0;
  real   clk_period  = 0;
  real   reg_phase   = 0;
  bit    run_started = 0;
  bit    bypassed    = 0;
  bit    verbose     = 0;

  // ----------------------------------------------------------------
  // Clocks, resets and ports
  // ----------------------------------------------------------------
  logic    clk           = 0;
  logic    reg_clk       = 0;
  logic    rst_n         = 0;
  logic    reg_rst_n     = 0;
  realtime clk_edge_time = 0;
  realtime reg_edge_time = 0;

  logic [3:0]   fw_valid    = 0;
  logic [255:0] fw_data [4];
  wire [3:0]    fw_ready;
  wire          out_valid;
  logic         out_ready   = 0;
  wire [255:0]  out_data;
  logic         csr_req     = 0;
  logic         csr_we      = 0;
  logic [15:0]  csr_addr    = 0;
  logic [31:0]  csr_wdata   = 0;
  wire          csr_ack;
  wire [31:0]   csr_rdata;
  logic         scan_en     = 0;
  logic         test_mode   = 0;
  logic [15:0]  scan_in     = 0;
  wire [15:0]   scan_out;

  duplicate_removal dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .fw0_valid (fw_valid[0]),
    .fw0_ready (fw_ready[0]),
    .fw0_data  (fw_data[0]),
    .fw1_valid (fw_valid[1]),
    .fw1_ready (fw_ready[1]),
    .fw1_data  (fw_data[1]),
    .fw2_valid (fw_valid[2]),
    .fw2_ready (fw_ready[2]),
    .fw2_data  (fw_data[2]),
    .fw3_valid (fw_valid[3]),
    .fw3_ready (fw_ready[3]),
    .fw3_data  (fw_data[3]),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .csr_req   (csr_req),
    .csr_we    (csr_we),
    .csr_addr  (csr_addr),
    .csr_wdata (csr_wdata),
    .csr_ack   (csr_ack),
    .csr_rdata (csr_rdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ----------------------------------------------------------------
  // Failure report
  // ----------------------------------------------------------------
  longint cycle     = 0;
  longint reg_cycle = 0;

  function automatic void fail(string reason);
    $display("BENCH FAIL %s (run %s, seed %0d, clk cycle %0d, time %0.3f ns)",
             reason, test_name, seed_value, cycle, $realtime);
    $fatal(1, "%s", reason);
  endfunction

  // ----------------------------------------------------------------
  // Bench state
  // ----------------------------------------------------------------
  typedef enum int {
    EMPTY,
    HOLDS_CANDIDATE,
    HOLDS_MARKER
  } content_t;

  typedef struct {
    record_t record;
    int      gap;
  } item_t;

  dr_model model;
  config_t active_config;

  item_t    port_queue [4][$];
  bit       offering [4];
  bit       junk_cycle [4];
  content_t buffer_content [4];
  record_t  buffer_record [4];
  bit       just_taken [4];
  bit       eligible_before [4];
  int       last_granted           = 0;

  bit hold_offers    = 0;
  int ready_percent  = 0;
  int gap_percent    = 0;
  int gap_longest    = 0;
  bit junk_while_low = 0;

  // totals since the last core reset
  longint admissions     = 0;
  longint survivors_sent = 0;
  longint markers_sent   = 0;
  longint stall_count    = 0;

  // counter bases after clearing writes: value = total - base
  longint base_low [NUM_COUNTERS];
  longint base_high [NUM_COUNTERS];
  bit     latency_seen [2];

  // latency monitor state, in RTL runs
  typedef enum int {
    PASS_NEW,
    PASS_REPLAY,
    PASS_CASCADE
  } pass_kind_t;

  typedef struct {
    longint     edge_number;
    pass_kind_t kind;
    bit         half;
    logic [5:0] seed;
  } pass_t;

  pass_t      passes_in_flight [$];
  longint     admission_edges [$];
  longint     probe_resume_edge = 0;
  longint     last_pass_edge    = 0;
  bit         merge_active      = 0;
  bit         cascade_started   = 0;
  longint     merge_edge        = 0;
  int         merge_bank        = 0;
  logic [7:0] merge_address     = 0;
  longint     merge_write_edge  = 0;
  int         replays_waiting   = 0;
  longint     merge_decisions   = 0;
  int         latency_values [2][$];

  record_t  pending_out [$];
  outcome_t outcome_log [$];
  record_t  outcome_record [$];
  longint   outcome_edge [$];

  longint last_admission     = 0;
  longint busy_until         = 0;
  longint last_merging       = 0;
  longint last_disturbed     = 0;
  bit     gap_counts         = 0;
  int     longest_interval   = 0;
  int     measured_intervals = 0;
  longint last_progress      = 0;

  bit           out_valid_before = 0;
  bit           out_ready_before = 0;
  logic [255:0] out_data_before  = 0;

  // reset phases in edges of each clock
  int     core_low_edges        = 0;
  int     core_high_edges       = 0;
  bit     core_logic_reset      = 0;
  int     core_low_reg_edges    = 0;
  int     core_high_reg_edges   = 0;
  int     reg_low_edges         = 0;
  int     reg_high_edges        = 0;
  longint reg_edge_at_core_fall = 0;
  int     core_resets           = 0;
  bit     awaiting_open [4];
  int     first_cycle_transfers = 0;
  int     reg_resets            = 0;

  // register host
  bit     csr_write_in_flight = 0;
  bit     csr_aborted         = 0;
  int     csr_hold_extra      = 0;
  longint csr_ack_edge        = 0;

  function automatic longint counter_total(int index);
    case (index)
      0:       return admissions;
      1:       return model.merges;
      2:       return model.overflow_drops;
      3:       return model.duplicate_drops;
      4:       return survivors_sent;
      5:       return markers_sent;
      6:       return stall_count;
      7:       return model.singular_blocks;
      8:       return latency_values[0].size();
      default: return latency_values[1].size();
    endcase
  endfunction

  function automatic void restart_bench_state();
    model.reset();
    active_config = default_config();
    for (int port = 0; port < 4; port++) begin
      buffer_content[port]  = EMPTY;
      just_taken[port]      = 1'b0;
      eligible_before[port] = 1'b0;
    end
    last_granted   = 3;
    admissions     = 0;
    survivors_sent = 0;
    markers_sent   = 0;
    stall_count    = 0;
    for (int index = 0; index < NUM_COUNTERS; index++) begin
      base_low[index]  = 0;
      base_high[index] = 0;
    end
    latency_seen[0] = 1'b0;
    latency_seen[1] = 1'b0;
    pending_out.delete();
    last_admission = -1;
    busy_until     = 0;
    last_merging   = -100;
    gap_counts     = 1'b0;
    restart_probe_state();
  endfunction

  // ----------------------------------------------------------------
  // Clock generation and edge times
  // ----------------------------------------------------------------
  task automatic run_clk();
    forever begin
      #(clk_period / 2.0);
      clk_edge_time = $realtime;
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
    end
  endtask

  task automatic run_reg_clk();
    #(reg_phase);
    forever begin
      reg_edge_time = $realtime;
      reg_clk = 1'b1;
      #(REG_PERIOD / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD / 2.0);
    end
  endtask

  // An asynchronous input never changes in the time step of an edge, so
  // that the edge counts of the reset checks are exact.
  task automatic step_off_edges();
    longint now;
    longint clk_phase;
    longint reg_offset;
    now        = longint'($realtime * 1000.0 + 0.5);
    clk_phase  = (now - longint'(clk_period * 500.0 + 0.5)) % longint'(clk_period * 1000.0 + 0.5);
    reg_offset = (now - longint'(reg_phase * 1000.0 + 0.5)) % 10000;
    if (clk_phase == 0 || reg_offset == 0)
      #0.001;
  endtask

  // ----------------------------------------------------------------
  // Outputs change only at edges of their clock
  // ----------------------------------------------------------------
  // The checks of the reset chains' timing rest from the first use of test
  // mode until a functional reset has ended, because test mode bypasses the
  // chains.
  wire timing_checks = run_started && !bypassed;

  always @(fw_ready)
    if (timing_checks && $realtime != clk_edge_time)
      fail($sformatf("fwN_ready changed to %b between clk edges", fw_ready));

  always @(out_valid)
    if (timing_checks && $realtime != clk_edge_time)
      fail("out_valid changed between clk edges");

  always @(csr_ack)
    if (timing_checks && $realtime != reg_edge_time)
      fail("csr_ack changed between reg_clk edges");

  // ----------------------------------------------------------------
  // Register clock domain monitor
  // ----------------------------------------------------------------
  always @(posedge reg_clk) begin
    reg_cycle++;

    if (!rst_n) begin
      core_low_reg_edges++;
      core_high_reg_edges = 0;
    end else if (core_low_reg_edges > 0) begin
      core_low_reg_edges  = 0;
      core_high_reg_edges = 1;
    end else if (core_high_reg_edges > 0 && core_high_reg_edges < 1000) begin
      core_high_reg_edges++;
    end

    if (!reg_rst_n) begin
      reg_low_edges++;
      reg_high_edges = 0;
    end else if (reg_low_edges > 0) begin
      reg_low_edges  = 0;
      reg_high_edges = 1;
    end else if (reg_high_edges > 0 && reg_high_edges < 1000) begin
      reg_high_edges++;
    end

    if (timing_checks) begin
      bit closed;
      closed = core_low_reg_edges >= 3 || (core_high_reg_edges >= 1 && core_high_reg_edges <= 4)
            || reg_low_edges >= 3 || (reg_high_edges >= 1 && reg_high_edges <= 4);
      if (closed && csr_ack !== 1'b0)
        fail($sformatf("csr_ack is %b while the register port must be closed (core reset edges %0d/%0d, register reset edges %0d/%0d)",
                       csr_ack, core_low_reg_edges, core_high_reg_edges, reg_low_edges, reg_high_edges));
      if (reg_rst_n && rst_n && reg_high_edges != 1 && $isunknown(csr_ack))
        fail("csr_ack is unknown out of reset");
    end

    if (csr_ack === 1'b1 && csr_ack_edge < 0)
      csr_ack_edge = reg_cycle;
  end

  // ----------------------------------------------------------------
  // Core clock domain monitor and drivers
  // ----------------------------------------------------------------
  always @(posedge clk) begin
    bit           ports_closed;
    bit           stall;
    bit           some_candidate;
    bit           some_marker;
    int           admitted_port;
    logic [3:0]   ready_now;
    logic [3:0]   valid_now;
    bit           taken_now;
    logic [255:0] taken_data;

    cycle++;
    ready_now  = fw_ready;
    valid_now  = fw_valid;
    taken_now  = out_valid && out_ready;
    taken_data = out_data;

    // reset phase
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else if (core_low_edges > 0) begin
      core_low_edges  = 0;
      core_high_edges = 1;
    end else if (core_high_edges > 0 && core_high_edges < 1000) begin
      core_high_edges++;
    end
    ports_closed = core_low_edges >= 3 || (core_high_edges >= 1 && core_high_edges <= 4);

    if (timing_checks && ports_closed) begin
      if (ready_now !== 4'b0000)
        fail($sformatf("fwN_ready is %b while the ports must be closed (reset edges %0d/%0d)",
                       ready_now, core_low_edges, core_high_edges));
      if (out_valid !== 1'b0)
        fail($sformatf("out_valid is %b while the port must be closed (reset edges %0d/%0d)",
                       out_valid, core_low_edges, core_high_edges));
    end
    if (run_started && !ports_closed && rst_n && ($isunknown(ready_now) || $isunknown(out_valid)))
      fail("fwN_ready or out_valid is unknown out of reset");

    // stall cycles count while the logic is out of reset
    stall = (valid_now & ~ready_now) != 4'b0000;
    if (!core_logic_reset && stall)
      stall_count++;

    // buffer releases: admissions and markers that passed
    admitted_port = -1;
    for (int port = 0; port < 4; port++) begin
      if (just_taken[port] && ready_now[port])
        fail($sformatf("fw%0d_ready high in the cycle after a transfer", port));
      if (buffer_content[port] != EMPTY && ready_now[port]) begin
        if (buffer_content[port] == HOLDS_CANDIDATE) begin
          if (admitted_port >= 0)
            fail($sformatf("ports %0d and %0d admitted at one edge", admitted_port, port));
          admitted_port = port;
        end else begin
          void'(model.pass_marker(port));
        end
        buffer_content[port] = EMPTY;
        last_progress        = cycle;
      end
    end
    if (admitted_port >= 0)
      note_admission(admitted_port, cycle - 1);

    // admission interval bookkeeping for the cycle just ended
    some_candidate = 1'b0;
    some_marker    = 1'b0;
    for (int port = 0; port < 4; port++) begin
      some_candidate |= (buffer_content[port] == HOLDS_CANDIDATE);
      some_marker    |= (buffer_content[port] == HOLDS_MARKER);
      eligible_before[port] = (buffer_content[port] == HOLDS_CANDIDATE);
    end
    if (!some_candidate || some_marker || core_low_edges > 0 || hold_offers)
      gap_counts = 1'b0;

    // transfers into the buffers
    for (int port = 0; port < 4; port++) begin
      if (awaiting_open[port] && ready_now[port]) begin
        awaiting_open[port] = 1'b0;
        first_cycle_transfers += valid_now[port];
      end
      just_taken[port] = 1'b0;
      if (valid_now[port] && ready_now[port]) begin
        if (!offering[port] || junk_cycle[port])
          fail($sformatf("fw%0d took a record that was not offered", port));
        buffer_content[port] = is_marker(fw_data[port]) ? HOLDS_MARKER : HOLDS_CANDIDATE;
        buffer_record[port]  = fw_data[port];
        just_taken[port]     = 1'b1;
        offering[port]       = 1'b0;
        void'(port_queue[port].pop_front());
      end
    end

    // output port
    if (run_started && out_valid_before && !out_ready_before && core_low_edges == 0 && core_high_edges > 4) begin
      if (!out_valid)
        fail("out_valid fell before the record was taken");
      if (out_data !== out_data_before)
        fail("out_data changed before the record was taken");
    end
    if (taken_now) begin
      pending_out.push_back(taken_data);
      if (is_marker(taken_data))
        markers_sent++;
      else
        survivors_sent++;
      last_progress = cycle;
    end
    match_outputs();
    out_valid_before = out_valid;
    out_ready_before = out_ready;
    out_data_before  = out_data;

    // the logic enters reset at the third edge and leaves it at the third
    if (core_low_edges == 3) begin
      core_logic_reset = 1'b1;
      restart_bench_state();
      for (int port = 0; port < 4; port++) begin
        just_taken[port]    = 1'b0;
        awaiting_open[port] = 1'b1;
      end
    end
    if (core_high_edges == 3)
      core_logic_reset = 1'b0;

    // drive the next cycle; junk is offered only in the cycle after a
    // transfer, when the buffer is known to be full and ready is low
    for (int port = 0; port < 4; port++) begin
      junk_cycle[port] = 1'b0;
      if (!offering[port] && port_queue[port].size() > 0 && !hold_offers) begin
        if (port_queue[port][0].gap > 0)
          port_queue[port][0].gap--;
        else
          offering[port] = 1'b1;
      end
      if (hold_offers && offering[port] && !just_taken[port])
        offering[port] = 1'b0;
      if (offering[port] && junk_while_low && just_taken[port] && ($urandom % 4) == 0)
        junk_cycle[port] = 1'b1;
      if (offering[port] && !junk_cycle[port]) begin
        fw_valid[port] <= 1'b1;
        fw_data[port]  <= port_queue[port][0].record;
      end else if (junk_cycle[port]) begin
        fw_valid[port] <= 1'b1;
        fw_data[port]  <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      end else begin
        fw_valid[port] <= 1'b0;
      end
    end
    out_ready <= (int'($urandom % 100) < ready_percent);

    // progress watchdog
    if (idle_now())
      last_progress = cycle;
    if (run_started && cycle - last_progress > 4000)
      fail($sformatf("no admission, marker or output for 4000 cycles (queued %0d, valid %b, ready %b, held %0d, buffers %0d %0d %0d %0d, expected %0d, received %0d)",
                     queued_items(), valid_now, ready_now, hold_offers,
                     buffer_content[0], buffer_content[1], buffer_content[2], buffer_content[3],
                     model.expected.size(), pending_out.size()));
  end


  function automatic bit idle_now();
    for (int port = 0; port < 4; port++)
      if (port_queue[port].size() > 0 || buffer_content[port] != EMPTY)
        return 1'b0;
    return model.expected.size() == 0 && pending_out.size() == 0;
  endfunction

  // ----------------------------------------------------------------
  // Admission: model, arbitration order and admission interval
  // ----------------------------------------------------------------
  function automatic void note_admission(int port, longint grant_edge);
    outcome_t result;
    int       expected_port;

    // round robin after the last grant among the buffers that held a candidate
    expected_port = -1;
    for (int step = 1; step <= 4; step++)
      if (expected_port < 0 && eligible_before[(last_granted + step) % 4])
        expected_port = (last_granted + step) % 4;
    if (expected_port != port)
      fail($sformatf("port %0d admitted where round robin after port %0d gives port %0d", port, last_granted, expected_port));
    last_granted = port;

    if (csr_write_in_flight)
      fail("bench: admission while a configuration write was in flight");

    // interval between admissions
    if (last_admission >= 0 && grant_edge - last_admission < ADMISSION_INTERVAL)
      fail($sformatf("admissions %0d cycles apart", grant_edge - last_admission));
    if (verbose && last_admission >= 0)
      $display("%0d: interval %0d %s", grant_edge, grant_edge - last_admission,
               !gap_counts ? "not counted: no candidate waiting, marker or hold"
               : !clear_of_merges() ? "not counted: merge pending" : "counted");
    if (gap_counts && clear_of_merges()) begin
      int interval;
      interval = int'(grant_edge - last_admission);
      if (interval != ADMISSION_INTERVAL)
        fail($sformatf("admission interval of %0d cycles with a candidate waiting and no merge pending", interval));
      if (interval > longest_interval)
        longest_interval = interval;
      measured_intervals++;
    end

    result = model.admit(port, buffer_record[port], active_config);
    if (verbose)
      $display("%0d: admit port %0d event %0d seed %0d chi2 %0d: %s slot %0d merges %0d",
               grant_edge, port, result.event_number, result.seed, chi2(buffer_record[port]),
               result.kind.name(), result.final_slot, result.merges);
    outcome_log.push_back(result);
    outcome_record.push_back(buffer_record[port]);
    outcome_edge.push_back(grant_edge);
    if (probe_attached())
      admission_edges.push_back(grant_edge);
    admissions++;
    latency_seen[0] = 1'b1;
    if (result.merges > 0)
      latency_seen[1] = 1'b1;
    if (result.merges > 0) begin
      busy_until = ((grant_edge < busy_until) ? busy_until : grant_edge) + DECISION_LATENCY
                 + CASCADE_STEP * result.merges + ADMISSION_INTERVAL;
      last_merging = grant_edge;
    end else if (grant_edge <= last_merging + DECISION_LATENCY) begin
      busy_until += ADMISSION_INTERVAL;
    end
    last_admission = grant_edge;
    gap_counts     = 1'b1;
  endfunction

  // A gap between admissions counts only when no merge, cascade or replay
  // was in progress at any edge from the earlier admission on. Gaps with no
  // candidate waiting, with a marker in a buffer or with offers held are
  // not counted either.
  // RTL runs take the merges, cascades and replays from the latency
  // monitors. The monitors have processed every edge before the later
  // admission when it is noted, and none after it.
  // Netlist runs estimate them from the model's merges: the window ends at
  // busy_until plus REPLAY_MARGIN. A merging candidate decides 8 edges
  // after its admission, and each merge of its cascade takes 13 edges to
  // its write and 8 more to the decision of the cascade pass that reads it,
  // with one pass allowed for the restart. Candidates admitted up to that
  // decision are squashed and replayed after the cascade, one pass each,
  // and a merging replay starts its cascade where the last one ended.
  // REPLAY_MARGIN covers four passes of replays that the ports cannot show,
  // those squashed by a merging replay.
  function automatic bit clear_of_merges();
    if (probe_attached())
      return last_disturbed < last_admission;
    return last_admission >= busy_until + REPLAY_MARGIN;
  endfunction

  // ----------------------------------------------------------------
  // Latency monitors
  // ----------------------------------------------------------------
  // A pass is seen at the SRAM pins as a read of banks 0 and 1, both
  // halves, at one address of column 0. Its decision is the next one
  // loaded into the decision register, and a merge decision squashes
  // every younger pass. The merge start m is the merge decision's edge,
  // and its record is written at the first edge after m at which the
  // slot's bank writes. From that edge on a pass reads the merged record,
  // so it is also the edge at which the record is eligible for comparison.
  function automatic bit probe_attached();
    return dr_probe_pkg::decision_monitors > 0;
  endfunction

  function automatic void restart_probe_state();
    passes_in_flight.delete();
    admission_edges.delete();
    latency_values[0].delete();
    latency_values[1].delete();
    probe_resume_edge = cycle + 1;
    last_pass_edge    = -100;
    merge_active      = 1'b0;
    cascade_started   = 1'b0;
    merge_write_edge  = -1;
    replays_waiting   = 0;
    merge_decisions   = 0;
    last_disturbed    = cycle;
  endfunction

  always @(negedge clk)
    if (probe_attached())
      take_probe_reports();

  // Reports of the edge just passed describe edge cycle - 1. Those from
  // before the last logic reset are dropped.
  function automatic void take_probe_reports();
    longint                  edge_number;
    bit                      read [4][2];
    bit                      written [4][2];
    logic [7:0]              read_address [4][2];
    logic [7:0]              write_address [4][2];
    bit                      decided;
    dr_probe_pkg::decision_t decision;
    bit                      busy_before;

    edge_number = cycle - 1;
    for (int bank = 0; bank < 4; bank++)
      for (int half = 0; half < 2; half++) begin
        read[bank][half]    = 1'b0;
        written[bank][half] = 1'b0;
      end
    while (dr_probe_pkg::accesses.size() > 0) begin
      dr_probe_pkg::access_t access;
      access = dr_probe_pkg::accesses.pop_front();
      if (access.write) begin
        written[access.bank][access.high]       = 1'b1;
        write_address[access.bank][access.high] = access.address;
      end else begin
        read[access.bank][access.high]         = 1'b1;
        read_address[access.bank][access.high] = access.address;
      end
    end
    decided = dr_probe_pkg::decisions.size() > 0;
    if (dr_probe_pkg::decisions.size() > 1)
      fail($sformatf("%0d decisions loaded at edge %0d", dr_probe_pkg::decisions.size(), edge_number));
    if (decided)
      decision = dr_probe_pkg::decisions.pop_front();
    if (edge_number < probe_resume_edge)
      return;

    busy_before = merge_active || replays_waiting > 0;

    // merged record written
    for (int bank = 0; bank < 4; bank++)
      if (written[bank][0] || written[bank][1])
        note_write(edge_number, bank, written[bank], write_address[bank]);

    // pass start
    if (read[0][0] && read[0][1] && read[1][0] && read[1][1] && read_address[0][0][0] == 1'b0
        && read_address[0][1] == read_address[0][0] && read_address[1][0] == read_address[0][0]
        && read_address[1][1] == read_address[0][0])
      note_pass_start(edge_number, read_address[0][0]);
    if (admission_edges.size() > 0 && admission_edges[0] <= edge_number)
      fail($sformatf("candidate admitted at edge %0d without a pass read at the SRAM pins", admission_edges[0]));

    if (decided)
      note_decision(edge_number, decision);

    if (merge_active && merge_write_edge < 0 && edge_number - merge_edge > 2 * MERGE_LATENCY)
      fail($sformatf("no merged record written within %0d edges of the merge start at edge %0d",
                     2 * MERGE_LATENCY, merge_edge));

    if (busy_before || merge_active || replays_waiting > 0)
      last_disturbed = edge_number;
  endfunction

  function automatic void note_write(longint edge_number, int bank, bit written [2], logic [7:0] address [2]);
    int latency;
    if (!merge_active || merge_write_edge >= 0)
      return;
    if (!written[0] || !written[1] || address[0] != address[1])
      fail($sformatf("bank %0d writes one half only, or two addresses, at edge %0d", bank, edge_number + 1));
    if (bank != merge_bank || address[0] != merge_address)
      fail($sformatf("bank %0d written at address 0x%02h at edge %0d during the merge into bank %0d address 0x%02h",
                     bank, address[0], edge_number + 1, merge_bank, merge_address));
    merge_write_edge = edge_number + 1;
    latency          = int'(merge_write_edge - merge_edge);
    latency_values[1].push_back(latency);
    if (verbose)
      $display("%0d: merged record written into bank %0d address 0x%02h, %0d edges after the merge start",
               merge_write_edge, bank, merge_address, latency);
    if (latency != MERGE_LATENCY)
      fail($sformatf("merge latency %0d at the SRAM pins for the merge started at edge %0d, the specification gives %0d",
                     latency, merge_edge, MERGE_LATENCY));
  endfunction

  function automatic void note_pass_start(longint edge_number, logic [7:0] address);
    pass_t pass;
    pass.edge_number = edge_number;
    pass.half        = address[7];
    pass.seed        = address[6:1];
    if (edge_number - last_pass_edge < 4)
      fail($sformatf("passes read from edges %0d and %0d", last_pass_edge, edge_number));
    last_pass_edge = edge_number;

    if (merge_active) begin
      if (merge_write_edge < 0 || cascade_started)
        fail($sformatf("pass read from edge %0d while the merge started at edge %0d is pending", edge_number, merge_edge));
      if (edge_number < merge_write_edge)
        fail($sformatf("cascade pass read from edge %0d, before its record is written at edge %0d", edge_number, merge_write_edge));
      if (address[7:1] != merge_address[7:1])
        fail($sformatf("cascade pass reads address 0x%02h, the merge wrote 0x%02h", address, merge_address));
      if (verbose)
        $display("%0d: cascade pass, %0d edges after the merge start", edge_number, edge_number - merge_edge);
      pass.kind       = PASS_CASCADE;
      cascade_started = 1'b1;
    end else if (admission_edges.size() > 0 && admission_edges[0] == edge_number) begin
      if (replays_waiting > 0)
        fail($sformatf("candidate admitted at edge %0d while %0d squashed candidates wait for replay",
                       edge_number, replays_waiting));
      void'(admission_edges.pop_front());
      pass.kind = PASS_NEW;
    end else if (replays_waiting > 0) begin
      replays_waiting--;
      pass.kind = PASS_REPLAY;
    end else begin
      fail($sformatf("pass read from edge %0d with no admission, replay or cascade", edge_number));
    end
    passes_in_flight.push_back(pass);
  endfunction

  function automatic void note_decision(longint edge_number, dr_probe_pkg::decision_t decision);
    pass_t pass;
    int    latency;
    if (passes_in_flight.size() == 0)
      fail($sformatf("decision at edge %0d with no pass in flight", edge_number));
    pass = passes_in_flight.pop_front();
    if (decision.half != pass.half || decision.seed != pass.seed || decision.cascade != (pass.kind == PASS_CASCADE))
      fail($sformatf("decision at edge %0d for half %0d seed %0d%s, the oldest pass read half %0d seed %0d%s",
                     edge_number, decision.half, decision.seed, decision.cascade ? " (cascade)" : "",
                     pass.half, pass.seed, pass.kind == PASS_CASCADE ? " (cascade)" : ""));
    latency = int'(edge_number - pass.edge_number);
    latency_values[0].push_back(latency);
    if (latency != DECISION_LATENCY)
      fail($sformatf("decision latency %0d at the SRAM pins for the pass read from edge %0d, the specification gives %0d",
                     latency, pass.edge_number, DECISION_LATENCY));

    if (decision.merge) begin
      if (verbose)
        $display("%0d: merge start, slot %0d of half %0d seed %0d, %0d passes squashed",
                 edge_number, decision.slot, decision.half, decision.seed, passes_in_flight.size());
      merge_active     = 1'b1;
      cascade_started  = 1'b0;
      merge_edge       = edge_number;
      merge_bank       = int'(decision.slot[1:0]);
      merge_address    = {decision.half, decision.seed, decision.slot[2]};
      merge_write_edge = -1;
      merge_decisions++;
      replays_waiting += passes_in_flight.size();
      passes_in_flight.delete();
    end else if (pass.kind == PASS_CASCADE) begin
      merge_active = 1'b0;
    end
  endfunction

  // The largest of the latencies measured from number first up to last
  function automatic int largest_latency(int which, longint first, longint last);
    int largest;
    largest = 0;
    for (longint index = (first < 0 ? 0 : first); index < last && index < latency_values[which].size(); index++)
      if (latency_values[which][index] > largest)
        largest = latency_values[which][index];
    return largest;
  endfunction

  // ----------------------------------------------------------------
  // Output check
  // ----------------------------------------------------------------
  function automatic void match_outputs();
    while (pending_out.size() > 0 && model.expected.size() > 0) begin
      record_t got;
      record_t want;
      got  = pending_out.pop_front();
      want = model.expected.pop_front();
      if (got !== want)
        fail($sformatf("output record differs\n  expected %s\n  received %s", stimulus::describe(want), stimulus::describe(got)));
    end
  endfunction

  // ----------------------------------------------------------------
  // Register host
  // ----------------------------------------------------------------
  // Tests queue their accesses to one host process, so that each access is
  // built once.
  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
  } csr_request_t;

  csr_request_t csr_requests [$];
  longint       csr_issued       = 0;
  longint       csr_served       = 0;
  logic [31:0]  csr_result       = 0;
  longint       totals_at_ack [NUM_COUNTERS];

  task automatic csr_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    csr_request_t request;
    longint       ticket;
    request.write   = write;
    request.address = address;
    request.data    = data;
    ticket          = csr_issued;
    csr_issued++;
    csr_requests.push_back(request);
    wait (csr_served > ticket);
    read_data = csr_result;
  endtask

  task automatic run_csr_host();
    forever begin
      csr_request_t request;
      logic [31:0]  read_data;
      wait (csr_requests.size() > 0);
      request = csr_requests[0];
      serve_csr_access(request.write, request.address, request.data, read_data);
      void'(csr_requests.pop_front());
      csr_result = read_data;
      csr_served++;
    end
  endtask

  task automatic serve_csr_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                  output logic [31:0] read_data);
    int waited;
    @(negedge reg_clk);
    while (csr_ack !== 1'b0 || !reg_rst_n)
      @(negedge reg_clk);
    csr_aborted  = 1'b0;
    csr_ack_edge = -1;
    csr_req      = 1'b1;
    csr_we       = write;
    csr_addr     = address;
    csr_wdata    = write ? data : $urandom;
    if (write && address <= MERGE_LIMIT)
      csr_write_in_flight = 1'b1;

    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (!reg_rst_n) begin
        csr_req     = 1'b0;
        csr_aborted = 1'b1;
        break;
      end
      if (waited > 600)
        fail($sformatf("no csr_ack for the access to 0x%04h", address));
    end while (csr_ack !== 1'b1);

    read_data = csr_rdata;
    for (int index = 0; index < NUM_COUNTERS; index++)
      totals_at_ack[index] = counter_total(index);
    if (!csr_aborted) begin
      if (write && read_data !== 32'd0)
        fail($sformatf("csr_rdata is 0x%08h after a write", read_data));
      repeat (csr_hold_extra) begin
        @(negedge reg_clk);
        if (csr_rdata !== read_data && csr_ack === 1'b1)
          fail("csr_rdata changed while csr_ack was high");
      end
      csr_req = 1'b0;
    end

    waited = 0;
    while (csr_ack !== 1'b0 || !reg_rst_n) begin
      @(negedge reg_clk);
      if (csr_ack === 1'b1 && !csr_aborted && csr_req === 1'b0 && csr_rdata !== read_data)
        fail("csr_rdata changed while csr_ack was high");
      waited++;
      if (waited > 600)
        fail($sformatf("csr_ack stuck high after the access to 0x%04h", address));
    end
    csr_write_in_flight = 1'b0;
  endtask

  task automatic csr_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    csr_access(1'b1, address, data, ignored);
  endtask

  task automatic csr_read(input logic [15:0] address, output logic [31:0] data);
    csr_access(1'b0, address, 32'd0, data);
  endtask

  task automatic csr_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    csr_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register 0x%04h reads 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  // ----------------------------------------------------------------
  // Waiting
  // ----------------------------------------------------------------
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // A marker may stay in its buffer: it is no admission, and it can wait
  // for a drain that needs the markers of the other ports.
  task automatic wait_buffers_empty();
    int waited;
    waited = 0;
    forever begin
      bit busy;
      @(negedge clk);
      busy = 1'b0;
      for (int port = 0; port < 4; port++)
        busy |= offering[port] || buffer_content[port] == HOLDS_CANDIDATE;
      if (!busy)
        break;
      waited++;
      if (waited > 20000)
        fail("buffers did not empty");
    end
  endtask

  // Stops new offers and waits until every buffer has been released.
  task automatic hold_admissions();
    hold_offers = 1'b1;
    wait_buffers_empty();
  endtask

  task automatic release_admissions();
    hold_offers = 1'b0;
  endtask

  task automatic wait_idle(int settle = 64);
    int waited;
    waited = 0;
    while (!idle_now()) begin
      @(negedge clk);
      waited++;
      if (waited > 200000)
        fail("the block did not become idle");
    end
    wait_cycles(settle);
    if (pending_out.size() > 0)
      fail($sformatf("record sent that the model does not expect: %s", stimulus::describe(pending_out[0])));
  endtask

  // ----------------------------------------------------------------
  // Configuration
  // ----------------------------------------------------------------
  task automatic configure(longint cut, int threshold, int limit);
    hold_admissions();
    csr_write(CHI2_CUT, 32'(cut));
    csr_write(STUB_THRESHOLD, 32'(threshold));
    csr_write(MERGE_LIMIT, 32'(limit));
    active_config.cut       = cut;
    active_config.threshold = threshold & 7;
    active_config.limit     = limit & 7;
    release_admissions();
  endtask

  // ----------------------------------------------------------------
  // Counters
  // ----------------------------------------------------------------
  // Clears one counter. The clear lands at one clk edge before csr_ack
  // rises, because the acknowledge reports the access, so the base lies
  // between the totals at the request and at the acknowledge. A host that
  // keeps its request after csr_ack must not see later updates cleared.
  task automatic clear_counter(int index, int hold = 0);
    longint total_at_request;
    total_at_request = counter_total(index);
    csr_hold_extra   = hold;
    csr_write(counter_address(index), $urandom);
    csr_hold_extra   = 0;
    base_low[index]  = total_at_request;
    base_high[index] = totals_at_ack[index];
    if (index == 8)
      latency_seen[0] = 1'b0;
    if (index == 9)
      latency_seen[1] = 1'b0;
  endtask

  task automatic check_counter(int index, bit exact);
    logic [31:0] value;
    longint      total_before;
    longint      total_after;
    longint      low;
    longint      high;
    total_before = counter_total(index);
    csr_read(counter_address(index), value);
    total_after = counter_total(index);
    if (index == 8 || index == 9) begin
      check_latency_register(index, value, total_before, total_after);
      return;
    end
    low  = total_before - base_high[index];
    high = total_after - base_low[index];
    if (exact && total_before != total_after)
      fail($sformatf("bench: %s changed during a check at rest", counter_name(index)));
    if (longint'(value) < (low & 64'hFFFF_FFFF) || longint'(value) > (high & 64'hFFFF_FFFF))
      fail($sformatf("%s reads %0d, expected %0d to %0d", counter_name(index), value, low, high));
  endtask

  // RTL runs hold a latency register to the largest latency that the
  // monitors measured since its last clear. Measurements from before the
  // clearing write's request, or after the read's acknowledge, cannot be
  // in it, and those after the clear's acknowledge and before the read's
  // request must be. Netlist runs hold it to the specification's value
  // once a pass or merge has been seen at the ports.
  function automatic void check_latency_register(int index, logic [31:0] value, longint total_before, longint total_after);
    int which;
    int low;
    int high;
    which = index - 8;
    if (!probe_attached()) begin
      longint want;
      want = latency_seen[which] ? (which == 0 ? DECISION_LATENCY : MERGE_LATENCY) : 0;
      if (value != 32'(want))
        fail($sformatf("%s reads %0d, expected %0d", counter_name(index), value, want));
      return;
    end
    low  = largest_latency(which, base_high[index], total_before);
    high = largest_latency(which, base_low[index], total_after);
    if (value < 32'(low) || value > 32'(high))
      fail($sformatf("%s reads %0d, the monitors measured %0d to %0d since its last clear",
                     counter_name(index), value, low, high));
  endfunction

  task automatic check_all_counters();
    for (int index = 0; index < NUM_COUNTERS; index++)
      check_counter(index, 1'b1);
    if (probe_attached() && merge_decisions != model.merges)
      fail($sformatf("%0d merge decisions seen by the monitors, %0d merges in the model", merge_decisions, model.merges));
  endtask

  function automatic void push_item(int port, record_t record, int gap);
    item_t item;
    item.record = record;
    item.gap    = gap;
    port_queue[port].push_back(item);
  endfunction

  function automatic int random_gap();
    if (gap_percent == 0 || int'(stimulus::random_range(0, 99)) >= gap_percent)
      return 0;
    return int'(stimulus::random_range(1, gap_longest));
  endfunction

  // One event of realistic traffic: tracks in a subset of the seeds, each
  // fitted by one to four workers, with few, some or many refits, and one
  // seed crowded past its eight slots.
  function automatic void queue_workload_event(int seeds_used, int duplicate_level, bit crowded_seed);
    record_t per_port [4][$];
    bit      used [64];
    foreach (used[index])
      used[index] = 1'b0;
    for (int count = 0; count < seeds_used; count++) begin
      int     seed_index;
      int     tracks;
      int     stub_0;
      int     stub_1;
      longint phi_centre;
      do
        seed_index = int'(stimulus::random_range(0, 63));
      while (used[seed_index]);
      used[seed_index] = 1'b1;
      tracks     = (crowded_seed && count == 0) ? int'(stimulus::random_range(9, 11)) : int'(stimulus::random_range(1, 3));
      stub_0     = int'(stimulus::random_range(0, 1022));
      stub_1     = int'(stimulus::random_range(0, 1022));
      phi_centre = stimulus::random_range(-120000, 120000);
      for (int track_index = 0; track_index < tracks; track_index++) begin
        track_t track;
        int     fits;
        int     roll;
        int     ports [4];
        track = stimulus::new_track(seed_index, stub_0, stub_1, phi_centre);
        roll  = int'(stimulus::random_range(0, 99));
        case (duplicate_level)
          0:       fits = (roll < 92) ? 1 : 2;
          1:       fits = (roll < 60) ? 1 : (roll < 88) ? 2 : (roll < 98) ? 3 : 4;
          default: fits = (roll < 35) ? 1 : (roll < 70) ? 2 : (roll < 90) ? 3 : 4;
        endcase
        for (int port = 0; port < 4; port++)
          ports[port] = port;
        for (int index = 3; index > 0; index--) begin
          int other;
          int swap;
          other        = int'(stimulus::random_range(0, index));
          swap         = ports[index];
          ports[index] = ports[other];
          ports[other] = swap;
        end

        // least loaded workers first, so that the ports end their events together
        for (int pass = 0; pass < 3; pass++)
          for (int index = 0; index < 3; index++)
            if (per_port[ports[index]].size() > per_port[ports[index + 1]].size()) begin
              int swap;
              swap             = ports[index];
              ports[index]     = ports[index + 1];
              ports[index + 1] = swap;
            end
        for (int fit = 0; fit < fits; fit++)
          per_port[ports[fit]].push_back(stimulus::fit_of(track, 10));
      end
    end
    for (int port = 0; port < 4; port++) begin
      stimulus::shuffle_records(per_port[port]);
      for (int index = 0; index < per_port[port].size(); index++)
        push_item(port, per_port[port][index], random_gap());
      push_item(port, stimulus::marker_with_noise(1'b0), random_gap());
    end
  endfunction

  function automatic void queue_random_event(int candidates, int seed_low, int seed_high);
    record_t history [$];
    for (int index = 0; index < candidates; index++) begin
      record_t record;
      if (history.size() > 0 && stimulus::random_range(0, 99) < 55)
        record = stimulus::random_refit(history[stimulus::random_range(0, history.size() - 1)]);
      else
        record = stimulus::random_candidate(seed_low, seed_high, 8);
      history.push_back(record);
      push_item(int'(stimulus::random_range(0, 3)), record, random_gap());
    end
    for (int port = 0; port < 4; port++)
      push_item(port, stimulus::marker_with_noise(stimulus::random_range(0, 1) == 1), random_gap());
  endfunction

  function automatic int queued_items();
    int total;
    total = 0;
    for (int port = 0; port < 4; port++)
      total += port_queue[port].size();
    return total;
  endfunction

  // Brings every port to the same event and closes it, so that every
  // candidate admitted has been checked at the output. A core reset can
  // clear a marker from a buffer, which leaves the ports on different
  // events, and a marker that waits for a half counts as passed.
  task automatic close_all_events();
    int highest;
    int position [4];
    int waited;
    waited = 0;
    forever begin
      bit busy;
      @(negedge clk);
      busy = queued_items() > 0;
      for (int port = 0; port < 4; port++)
        busy |= offering[port] || buffer_content[port] == HOLDS_CANDIDATE;
      if (!busy)
        break;
      waited++;
      if (waited > 200000)
        fail("traffic did not end");
    end
    highest = 0;
    for (int port = 0; port < 4; port++) begin
      position[port] = model.port_event[port] + (buffer_content[port] == HOLDS_MARKER);
      if (position[port] > highest)
        highest = position[port];
    end
    for (int port = 0; port < 4; port++)
      for (int number = position[port]; number <= highest; number++)
        push_item(port, stimulus::marker_with_noise(1'b0), 0);
    wait_idle();
  endtask

  // ----------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------
  task automatic core_reset_pulse(real length);
    step_off_edges();
    rst_n = 1'b0;
    reg_edge_at_core_fall = reg_cycle;
    core_resets++;
    #(length);
    step_off_edges();
    rst_n = 1'b1;
  endtask

  task automatic reg_reset_pulse(real length);
    step_off_edges();
    reg_rst_n = 1'b0;
    reg_resets++;
    #(length);
    step_off_edges();
    reg_rst_n = 1'b1;
  endtask

  task automatic both_resets_pulse(real length);
    step_off_edges();
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    reg_edge_at_core_fall = reg_cycle;
    core_resets++;
    reg_resets++;
    #(length);
    step_off_edges();
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
  endtask

  task automatic wait_core_ports_open();
    int waited;
    waited = 0;
    while (!(rst_n && core_high_edges > 4)) begin
      @(negedge clk);
      waited++;
      if (waited > 1000)
        fail("core reset did not end");
    end
  endtask

  // The register file must read its reset values after a core reset.
  task automatic check_reset_values();
    csr_expect(CHI2_CUT, 32'h0001_0000, "reset value");
    csr_expect(STUB_THRESHOLD, 32'h0000_0003, "reset value");
    csr_expect(MERGE_LIMIT, 32'h0000_0003, "reset value");
  endtask

  // ----------------------------------------------------------------
  // Directed cases
  // ----------------------------------------------------------------
  string case_name;

  task automatic begin_case(string name);
    case_name = name;
  endtask

  task automatic end_case();
    $display("CASE %s PASS", case_name);
  endtask

  function automatic void case_fail(string reason);
    fail($sformatf("case %s: %s", case_name, reason));
  endfunction

  // Offers the records so that round robin admits them in list order, one
  // pass apart. Every buffer must be empty and every queue idle.
  task automatic offer_in_order(record_t records [$]);
    int first;
    first = (last_granted + 1) % 4;
    @(negedge clk);
    foreach (records[index])
      push_item((first + index) % 4, records[index], 0);
  endtask

  task automatic offer_on(int port, record_t record, int gap = 0);
    @(negedge clk);
    push_item(port, record, gap);
  endtask

  // Closes the current event on every port and waits for its records.
  task automatic close_event();
    @(negedge clk);
    for (int port = 0; port < 4; port++)
      push_item(port, stimulus::marker_with_noise(1'b0), 0);
    wait_idle();
  endtask

  function automatic int find_outcome(int chi2_tag);
    for (int index = outcome_log.size() - 1; index >= 0; index--)
      if (chi2(outcome_record[index]) == chi2_tag)
        return index;
    return -1;
  endfunction

  function automatic void expect_outcome(int chi2_tag, outcome_kind_t kind, int slot = -2, int merges = -1);
    int index;
    index = find_outcome(chi2_tag);
    if (index < 0)
      case_fail($sformatf("candidate %0d was not admitted", chi2_tag));
    if (outcome_log[index].kind != kind)
      case_fail($sformatf("candidate %0d has outcome %s in the model, the case needs %s",
                          chi2_tag, outcome_log[index].kind.name(), kind.name()));
    if (slot != -2 && outcome_log[index].final_slot != slot)
      case_fail($sformatf("candidate %0d ends in slot %0d, the case needs %0d",
                          chi2_tag, outcome_log[index].final_slot, slot));
    if (merges >= 0 && outcome_log[index].merges != merges)
      case_fail($sformatf("candidate %0d made %0d merges, the case needs %0d",
                          chi2_tag, outcome_log[index].merges, merges));
  endfunction

  function automatic void expect_admitted_in_order(int first_tag, int second_tag, int interval);
    int first;
    int second;
    first  = find_outcome(first_tag);
    second = find_outcome(second_tag);
    if (first < 0 || second != first + 1 || outcome_edge[second] - outcome_edge[first] != interval)
      case_fail($sformatf("candidates %0d and %0d were not admitted %0d cycles apart", first_tag, second_tag, interval));
  endfunction

  function automatic int current_half(int port);
    return model.port_event[port] % 2;
  endfunction

  function automatic record_t stored_record(int seed_index, int slot);
    return model.records[current_half(0)][seed_index][slot];
  endfunction

  // Fills slots 0 to count - 1 of a seed with records that match nothing.
  task automatic fill_seed(int seed_index, int count, int chi2_base);
    record_t records [$];
    for (int slot = 0; slot < count; slot++) begin
      fields_t fields;
      fields = stimulus::plain_fields(seed_index, chi2_base + slot);
      fields.x[0] = -100000 + 20000 * slot;
      for (int layer = 0; layer < 6; layer++)
        fields.stubs[layer] = 500 + 10 * slot + layer;
      records.push_back(stimulus::pack(fields));
    end
    foreach (records[index])
      offer_on(0, records[index]);
    wait_idle();
  endtask

  task automatic case_lone_candidate();
    fields_t fields;
    record_t record;
    begin_case("r1_lone_candidate");
    configure(CUT_RESET, 3, 3);
    fields          = stimulus::plain_fields(11, 1001);
    fields.count    = 5;
    fields.reserved = 3;
    record          = stimulus::pack(fields);
    offer_on(2, record);
    wait_idle();
    expect_outcome(1001, KEPT, 0, 0);
    if (stored_record(11, 0) !== admitted_record(record))
      case_fail("stored record differs from the candidate");
    close_event();
    end_case();
  endtask

  // Distinct candidates of one seed from one port, back to back, while the
  // drain of the previous event reads the same banks.
  task automatic case_distinct_run();
    int first_event;
    begin_case("r1_r10_distinct_run_during_drain");
    configure(CUT_RESET, 3, 3);
    for (int index = 0; index < 48; index++) begin
      fields_t fields;
      fields = stimulus::plain_fields(index % 48, 2000 + index);
      offer_on(1 + index % 3, stimulus::pack(fields));
    end
    @(negedge clk);
    first_event = model.port_event[0];
    for (int port = 0; port < 4; port++)
      push_item(port, stimulus::marker_with_noise(1'b1), 0);
    while (model.port_event[1] == first_event || model.port_event[2] == first_event
           || model.port_event[3] == first_event)
      @(negedge clk);
    for (int index = 0; index < 10; index++) begin
      fields_t fields;
      fields = stimulus::plain_fields(20, 2100 + index);
      fields.x[0] = -120000 + 24000 * index;
      for (int layer = 2; layer < 6; layer++)
        fields.stubs[layer] = 700 + 10 * index + layer;
      push_item(0, stimulus::pack(fields), 0);
    end
    wait_idle();
    for (int index = 0; index < 8; index++)
      expect_outcome(2100 + index, KEPT, index, 0);
    expect_outcome(2108, OVERFLOW_DROP);
    expect_outcome(2109, OVERFLOW_DROP);
    close_event();
    end_case();
  endtask

  // S is stored; A and B refit S back to back. A merges and squashes B,
  // whose replay must merge with the merged record.
  task automatic case_three_way_refit(bit full_seed, bit b_distinct);
    fields_t s_fields;
    fields_t a_fields;
    fields_t b_fields;
    record_t pair [$];
    int      seed_index;
    begin_case(full_seed ? (b_distinct ? "r2_full_seed_distinct" : "r2_full_seed_refit") : "r2_three_way_refit");
    configure(CUT_RESET, 3, 2);
    seed_index = 7;
    if (full_seed)
      fill_seed(seed_index, 6, 3100);
    s_fields = stimulus::plain_fields(seed_index, 3010);
    offer_on(0, stimulus::pack(s_fields));
    wait_idle();
    a_fields      = s_fields;
    a_fields.chi2 = 3011;
    a_fields.x[0] += 12;
    a_fields.x[3] -= 20;
    b_fields      = s_fields;
    b_fields.chi2 = 3012;
    b_fields.x[1] += 16;
    if (b_distinct) begin
      b_fields.x[0] = 90000;
      for (int layer = 2; layer < 6; layer++)
        b_fields.stubs[layer] = 900 + layer;
      b_fields.stubs[0] = 901;
      b_fields.stubs[1] = 902;
    end
    pair.push_back(stimulus::pack(a_fields));
    pair.push_back(stimulus::pack(b_fields));
    offer_in_order(pair);
    wait_idle();
    expect_admitted_in_order(3011, 3012, 4);
    expect_outcome(3011, MERGED, full_seed ? 6 : 0, 1);
    if (b_distinct)
      expect_outcome(3012, KEPT, 7, 0);
    else
      expect_outcome(3012, MERGED, full_seed ? 6 : 0, 1);
    close_event();
    end_case();
  endtask

  // The last candidate of an event with the markers of the other ports
  // already passed: kept, merged, or squashed by a candidate of the next
  // event.
  task automatic case_last_candidate(int variant);
    fields_t fields;
    fields_t refit;
    string   names [3];
    names = '{"r3_last_kept", "r3_last_merged", "r3_last_squashed"};
    begin_case(names[variant]);
    configure(CUT_RESET, 3, 3);
    fields = stimulus::plain_fields(30, 4000);
    if (variant == 1) begin
      offer_on(0, stimulus::pack(fields));
      wait_idle();
    end
    @(negedge clk);
    for (int port = 1; port < 4; port++)
      push_item(port, stimulus::marker_with_noise(1'b1), 0);
    wait_buffers_empty();
    if (variant == 2) begin
      fields_t next_s;
      fields_t next_x;
      record_t pair [$];
      next_s = stimulus::plain_fields(31, 4010);
      offer_on(1, stimulus::pack(next_s));
      wait_idle();
      next_x = next_s;
      next_x.chi2 = 4011;
      next_x.x[2] += 30;
      refit = fields;
      refit.chi2 = 4001;
      if (last_granted != 1)
        case_fail("port 1 was not the last granted");
      @(negedge clk);
      push_item(2, stimulus::pack(next_x), 0);
      push_item(0, stimulus::pack(refit), 0);
      push_item(0, stimulus::marker_with_noise(1'b0), 0);
      // port 2 then port 0 in round robin after port 1
      wait_idle();
      expect_admitted_in_order(4011, 4001, 4);
      expect_outcome(4011, MERGED, 0, 1);
      expect_outcome(4001, KEPT, 0, 0);
    end else begin
      refit = fields;
      refit.chi2 = 4001;
      refit.x[1] += 10;
      @(negedge clk);
      push_item(0, stimulus::pack(refit), 0);
      push_item(0, stimulus::marker_with_noise(1'b0), 0);
      wait_idle();
      expect_outcome(4001, variant == 0 ? KEPT : MERGED, 0, variant);
    end
    if (variant == 2)
      close_event();
    end_case();
  endtask

  // Merge limit 0: A matches S and is dropped, B matches A but not S and
  // must be kept. In the variant A holds the last free slot.
  task automatic case_limit_zero_dropped_probe(bit last_slot);
    fields_t s_fields;
    fields_t a_fields;
    fields_t b_fields;
    record_t pair [$];
    int      seed_index;
    begin_case(last_slot ? "review_a_limit0_last_slot" : "review_a_limit0_dropped_probe");
    configure(CUT_RESET, 3, 0);
    seed_index = 40;
    if (last_slot)
      fill_seed(seed_index, 6, 5100);
    s_fields       = stimulus::plain_fields(seed_index, 5000);
    s_fields.stubs = '{1, 2, 3, NO_STUB, NO_STUB, NO_STUB};
    offer_on(3, stimulus::pack(s_fields));
    wait_idle();
    a_fields       = s_fields;
    a_fields.chi2  = 5001;
    a_fields.stubs = '{1, 2, 3, 4, 5, 6};
    b_fields       = s_fields;
    b_fields.chi2  = 5002;
    b_fields.stubs = '{7, 8, 9, 4, 5, 6};
    pair.push_back(stimulus::pack(a_fields));
    pair.push_back(stimulus::pack(b_fields));
    offer_in_order(pair);
    wait_idle();
    expect_admitted_in_order(5001, 5002, 4);
    expect_outcome(5001, DUPLICATE_DROP);
    expect_outcome(5002, KEPT, last_slot ? 7 : 1, 0);
    close_event();
    end_case();
  endtask

  // Halving keeps the summed block semidefinite, and a residual along its
  // weakest direction gives a positive form.
  task automatic case_halving();
    fields_t s_fields;
    fields_t p_fields;
    fields_t probe;
    record_t merged;
    longint  form;
    begin_case("review_c_halving_semidefinite");
    configure(CUT_RESET, 3, 3);
    s_fields      = stimulus::plain_fields(50, 6000);
    s_fields.w[0] = 40000;
    s_fields.w[1] = 190;
    s_fields.w[2] = 1;
    p_fields      = s_fields;
    p_fields.chi2 = 6001;
    p_fields.w[0] = 40000;
    p_fields.w[1] = 280;
    p_fields.w[2] = 2;
    offer_on(1, stimulus::pack(s_fields));
    offer_on(1, stimulus::pack(p_fields));
    wait_idle();
    expect_outcome(6001, MERGED, 0, 1);
    merged = stored_record(50, 0);
    if (weight(merged, 0, 0) != 40000 || weight(merged, 0, 1) != 235 || weight(merged, 0, 2) != 2)
      case_fail($sformatf("merged r-phi block is (%0d %0d %0d), expected (40000 235 2)",
                          weight(merged, 0, 0), weight(merged, 0, 1), weight(merged, 0, 2)));
    probe      = stimulus::unpack(merged);
    probe.chi2 = 6002;
    probe.x[0] = param(merged, 0) + 4;
    probe.x[1] = param(merged, 1) - 940;
    form = block_form(stimulus::pack(probe), merged, 0);
    if (form != 40000)
      case_fail($sformatf("r-phi form of residuals (1, -235) is %0d, expected 40000", form));
    offer_on(3, stimulus::pack(probe));
    wait_idle();
    expect_outcome(6002, MERGED, 0, 1);
    close_event();
    end_case();
  endtask

  // A singular r-z sum keeps the parameters of S; an overflowing r-phi sum
  // is halved and stays positive definite.
  task automatic case_singular_and_overflow();
    fields_t s_fields;
    fields_t p_fields;
    fields_t probe;
    record_t merged;
    longint  singular_before;
    begin_case("r7_singular_rz");
    configure(CUT_RESET, 3, 3);
    s_fields      = stimulus::plain_fields(51, 7000);
    s_fields.w[3] = 4;
    s_fields.w[4] = 2;
    s_fields.w[5] = 1;
    p_fields      = s_fields;
    p_fields.chi2 = 7001;
    p_fields.x[2] += 40;
    p_fields.x[3] -= 40;
    p_fields.x[0] += 20;
    singular_before = model.singular_blocks;
    offer_on(0, stimulus::pack(s_fields));
    offer_on(0, stimulus::pack(p_fields));
    wait_idle();
    expect_outcome(7001, MERGED, 0, 1);
    merged = stored_record(51, 0);
    if (model.singular_blocks != singular_before + 1)
      case_fail("the r-z block was not counted as singular");
    if (param(merged, 2) != s_fields.x[2] || param(merged, 3) != s_fields.x[3])
      case_fail("the singular r-z block did not keep the parameters of S");
    close_event();
    end_case();

    begin_case("r7_overflow_halved");
    s_fields      = stimulus::plain_fields(52, 7100);
    s_fields.w[0] = 65535;
    s_fields.w[1] = 16000;
    s_fields.w[2] = 7500;
    p_fields      = s_fields;
    p_fields.chi2 = 7101;
    offer_on(2, stimulus::pack(s_fields));
    offer_on(2, stimulus::pack(p_fields));
    wait_idle();
    expect_outcome(7101, MERGED, 0, 1);
    merged = stored_record(52, 0);
    if (weight(merged, 0, 0) != 65535 || weight(merged, 0, 1) != 16000 || weight(merged, 0, 2) != 7500)
      case_fail("overflowing r-phi sum not halved to (65535 16000 7500)");
    probe      = stimulus::unpack(merged);
    probe.chi2 = 7102;
    probe.x[0] = param(merged, 0) + 4;
    probe.x[1] = param(merged, 1) - 8;
    if (block_form(stimulus::pack(probe), merged, 0) != 31535)
      case_fail("r-phi form of residuals (1, -2) is not 31535");
    offer_on(0, stimulus::pack(probe));
    wait_idle();
    expect_outcome(7102, MERGED, 0, 1);
    close_event();
    end_case();

    begin_case("r7_negative_form_clamped");
    s_fields      = stimulus::plain_fields(53, 7200);
    s_fields.w[0] = 1;
    s_fields.w[1] = -30000;
    s_fields.w[2] = 1;
    p_fields      = s_fields;
    p_fields.chi2 = 7201;
    p_fields.x[0] += 8;
    p_fields.x[1] += 8;
    offer_on(1, stimulus::pack(s_fields));
    offer_on(1, stimulus::pack(p_fields));
    wait_idle();
    if (distance(stimulus::pack(p_fields), stimulus::pack(s_fields)) != DISTANCE_MAX)
      case_fail("negative form not clamped to the largest distance");
    expect_outcome(7201, KEPT, 1, 0);
    close_event();
    end_case();
  endtask

  // For each merge limit: refits up to the limit merge, the next one is
  // dropped, and a cascade probe over the limit is freed.
  task automatic case_merge_limits();
    for (int limit = 1; limit <= 7; limit++) begin
      fields_t s_fields;
      fields_t s2_fields;
      fields_t p_fields;
      int      seed_index;
      begin_case($sformatf("review_d_merge_limit_%0d", limit));
      configure(CUT_RESET, 3, limit);
      seed_index = 60 - limit;

      // new candidates against the limit
      s_fields = stimulus::plain_fields(seed_index, 8000 + 100 * limit);
      offer_on(limit % 4, stimulus::pack(s_fields));
      for (int refit = 1; refit <= limit + 1; refit++) begin
        fields_t copy;
        copy       = s_fields;
        copy.chi2  = 8000 + 100 * limit + refit;
        copy.count = refit % 8;
        copy.x[0] += 3 * refit;
        offer_on(limit % 4, stimulus::pack(copy));
      end
      wait_idle();
      for (int refit = 1; refit <= limit; refit++)
        expect_outcome(8000 + 100 * limit + refit, MERGED, 0, 1);
      expect_outcome(8000 + 100 * limit + limit + 1, DUPLICATE_DROP);
      if (merge_count(stored_record(seed_index, 0)) != limit)
        case_fail("merge count of the stored record differs from the limit");
      close_event();

      // cascade probe over the limit
      s_fields        = stimulus::plain_fields(seed_index, 8050 + 100 * limit);
      s_fields.stubs  = '{1, 2, 3, NO_STUB, NO_STUB, NO_STUB};
      s2_fields       = s_fields;
      s2_fields.chi2  = 8051 + 100 * limit;
      s2_fields.stubs = '{NO_STUB, NO_STUB, NO_STUB, 4, 5, 6};
      offer_on(0, stimulus::pack(s_fields));
      offer_on(0, stimulus::pack(s2_fields));
      for (int refit = 1; refit < limit; refit++) begin
        fields_t copy;
        copy      = s2_fields;
        copy.chi2 = 8060 + 100 * limit + refit;
        offer_on(0, stimulus::pack(copy));
      end
      p_fields       = s_fields;
      p_fields.chi2  = 8070 + 100 * limit;
      p_fields.stubs = '{1, 2, 3, 4, 5, 6};
      offer_on(0, stimulus::pack(p_fields));
      wait_idle();
      expect_outcome(8070 + 100 * limit, MERGED, -1, 1);
      if (!outcome_log[find_outcome(8070 + 100 * limit)].cascade_drop)
        case_fail("the cascade did not end by freeing its record");
      close_event();
      end_case();
    end
  endtask

  // Merge limit 0 with a full seed drops a match as a duplicate, and input
  // merge counts are ignored.
  task automatic case_limit_zero_full_seed();
    fields_t s_fields;
    fields_t p_fields;
    begin_case("r12_limit0_full_seed");
    configure(CUT_RESET, 3, 0);
    fill_seed(33, 7, 9100);
    s_fields = stimulus::plain_fields(33, 9000);
    offer_on(0, stimulus::pack(s_fields));
    p_fields      = s_fields;
    p_fields.chi2 = 9001;
    offer_on(0, stimulus::pack(p_fields));
    wait_idle();
    expect_outcome(9001, DUPLICATE_DROP);
    close_event();
    end_case();

    begin_case("r12_input_count_ignored");
    configure(CUT_RESET, 3, 1);
    s_fields          = stimulus::plain_fields(34, 9010);
    s_fields.count    = 7;
    s_fields.reserved = 3;
    p_fields          = s_fields;
    p_fields.chi2     = 9011;
    offer_on(2, stimulus::pack(s_fields));
    offer_on(2, stimulus::pack(p_fields));
    wait_idle();
    expect_outcome(9011, MERGED, 0, 1);
    close_event();
    end_case();
  endtask

  // Ties in distance go to the lowest slot, and stubs are united by the
  // smaller fit chi-square.
  task automatic case_tie_and_stub_union();
    fields_t first;
    fields_t second;
    fields_t probe;
    record_t merged;
    begin_case("tie_lowest_slot_and_stub_union");
    configure(CUT_RESET, 2, 3);
    first        = stimulus::plain_fields(44, 9500);
    first.stubs  = '{1, 2, 3, NO_STUB, 50, NO_STUB};
    second       = first;
    second.chi2  = 9501;
    second.stubs = '{NO_STUB, NO_STUB, NO_STUB, 4, 5, 6};
    probe        = first;
    probe.chi2   = 9400;
    probe.stubs  = '{1, 2, 9, 4, 5, 6};
    offer_on(0, stimulus::pack(first));
    offer_on(0, stimulus::pack(second));
    wait_idle();
    offer_on(1, stimulus::pack(probe));
    wait_idle();
    expect_outcome(9400, MERGED, 1, 2);
    merged = stored_record(44, 1);
    if (stub(merged, 2) != 9 || stub(merged, 4) != 5)
      case_fail("stub union did not follow the smaller chi-square");
    close_event();
    end_case();
  endtask

  // A nearly singular sum with the probe's weight across its weak direction
  // moves the refit far outside the parameter range. W = (60000, 30000,
  // 15001) has determinant 60000, so a probe difference d along one
  // parameter gives corrections of 250 d and -500 d, or -500 d and 1000 d.
  // The differences put each correction just above a power of two from
  // 2^18 to 2^26, both ways, so every bit of the saturation test is used.
  task automatic case_correction_saturates();
    longint differences [$];
    int     tag;
    begin_case("merge_correction_saturates");
    configure(64'hFFFF_FFFF, 3, 3);
    for (int power = 18; power <= 26; power++)
      for (int gain = 250; gain <= 1000; gain *= 2)
        if ((longint'(1) << power) / gain + 1 <= 120000) begin
          differences.push_back((longint'(1) << power) / gain + 1);
          differences.push_back(-((longint'(1) << power) / gain + 1));
        end
    tag = 9600;
    for (int block = 0; block < 2; block++) begin
      for (int side = 0; side < 2; side++) begin
        foreach (differences[index]) begin
          fields_t s_fields;
          fields_t p_fields;
          int      parameter_index;
          s_fields                    = stimulus::plain_fields(index, tag);
          s_fields.w[3 * block]       = 59000;
          s_fields.w[3 * block + 1]   = 30000;
          s_fields.w[3 * block + 2]   = 14001;
          p_fields                    = s_fields;
          p_fields.chi2               = tag + 1;
          p_fields.w[3 * block]       = 1000;
          p_fields.w[3 * block + 1]   = 0;
          p_fields.w[3 * block + 2]   = 1000;
          parameter_index             = 2 * block + side;
          p_fields.x[parameter_index] = stimulus::clamp(s_fields.x[parameter_index] + differences[index],
                                                        -131072, 131071);
          offer_on(index % 4, stimulus::pack(s_fields));
          offer_on(index % 4, stimulus::pack(p_fields));
          tag += 2;
        end
        wait_idle();
        for (int pair = tag - 2 * differences.size(); pair < tag; pair += 2)
          expect_outcome(pair + 1, MERGED, 0, 1);
        close_event();
      end
    end
    end_case();
  endtask

  // S is stored, then come one to three kept candidates, A, which merges
  // with S, and C, offered a cycle later in each trial. A's merge squashes
  // C while C's pass reads, and must leave alone the entry that the last
  // kept candidate has just left. With one, two and three kept candidates
  // that entry is the first, second and third of the three in flight.
  task automatic case_squash_beside_free_entry();
    fields_t s_fields;
    fields_t a_fields;
    fields_t c_fields;
    int      seed_index;
    int      tag;
    int      first;
    bit      reached [4][int];
    begin_case("merge_squash_beside_free_entry");
    configure(CUT_RESET, 3, 3);
    seed_index = 0;
    tag        = 9700;
    for (int lead = 1; lead <= 3; lead++) begin
      for (int gap = 4 * lead + 3; gap <= 4 * lead + 9; gap++) begin
        if (seed_index + lead + 2 > 64) begin
          close_event();
          seed_index = 0;
        end

        s_fields = stimulus::plain_fields(seed_index, tag);
        offer_on(0, stimulus::pack(s_fields));
        wait_idle();

        // no stray replay merged
        check_counter(1, 1'b1);

        first = (last_granted + 1) % 4;
        @(negedge clk);
        for (int kept = 0; kept < lead; kept++)
          push_item((first + kept) % 4, stimulus::pack(stimulus::plain_fields(seed_index + 1 + kept, tag + 1 + kept)), 0);
        a_fields      = s_fields;
        a_fields.chi2 = tag + 5;
        a_fields.x[0] += 12;
        push_item((first + lead) % 4, stimulus::pack(a_fields), 0);
        c_fields = stimulus::plain_fields(seed_index + lead + 1, tag + 6);
        push_item((first + lead + 1) % 4, stimulus::pack(c_fields), gap);
        wait_idle();

        for (int kept = 0; kept < lead; kept++)
          expect_outcome(tag + 1 + kept, KEPT, 0, 0);
        expect_outcome(tag + 5, MERGED, 0, 1);
        expect_outcome(tag + 6, KEPT, 0, 0);
        reached[lead][int'(outcome_edge[find_outcome(tag + 6)] - outcome_edge[find_outcome(tag + 5)])] = 1'b1;
        seed_index += lead + 2;
        tag        += 10;
      end
      for (int interval = 4; interval <= 8; interval++)
        if (!reached[lead].exists(interval))
          case_fail($sformatf("with %0d kept candidates no C was admitted %0d cycles after A", lead, interval));
    end
    close_event();
    end_case();
  endtask

  task automatic run_directed();
    case_lone_candidate();
    case_distinct_run();
    case_three_way_refit(1'b0, 1'b0);
    case_three_way_refit(1'b1, 1'b0);
    case_three_way_refit(1'b1, 1'b1);
    case_last_candidate(0);
    case_last_candidate(1);
    case_last_candidate(2);
    case_limit_zero_dropped_probe(1'b0);
    case_limit_zero_dropped_probe(1'b1);
    case_halving();
    case_singular_and_overflow();
    case_merge_limits();
    case_limit_zero_full_seed();
    case_tie_and_stub_union();
    case_correction_saturates();
    case_squash_beside_free_entry();
  endtask

  // ----------------------------------------------------------------
  // Register access run
  // ----------------------------------------------------------------
  task automatic run_registers();
    logic [31:0] value;
    logic [15:0] unmapped [$];
    int          held_clears [4] = '{6, 0, 6, 0};   // stall cycles, admissions

    // reset values
    check_reset_values();
    for (int index = 0; index < NUM_COUNTERS; index++)
      csr_expect(counter_address(index), 32'd0, "counter after reset");

    // widths of the RW registers
    csr_write(CHI2_CUT, 32'hFFFF_FFFF);
    csr_expect(CHI2_CUT, 32'hFFFF_FFFF, "CHI2_CUT width");
    csr_write(STUB_THRESHOLD, 32'hFFFF_FFFF);
    csr_expect(STUB_THRESHOLD, 32'h0000_0007, "STUB_THRESHOLD width");
    csr_write(MERGE_LIMIT, 32'hFFFF_FFFF);
    csr_expect(MERGE_LIMIT, 32'h0000_0007, "MERGE_LIMIT width");
    for (int trial = 0; trial < 6; trial++) begin
      logic [31:0] pattern;
      pattern = $urandom;
      csr_write(CHI2_CUT, pattern);
      csr_write(STUB_THRESHOLD, ~pattern);
      csr_write(MERGE_LIMIT, pattern >> 3);
      csr_expect(CHI2_CUT, pattern, "CHI2_CUT pattern");
      csr_expect(STUB_THRESHOLD, {29'd0, ~pattern[2:0]}, "STUB_THRESHOLD pattern");
      csr_expect(MERGE_LIMIT, {29'd0, pattern[5:3]}, "MERGE_LIMIT pattern");
    end
    csr_write(CHI2_CUT, 32'h0001_0000);
    csr_write(STUB_THRESHOLD, 32'd3);
    csr_write(MERGE_LIMIT, 32'd3);

    // unmapped addresses read zero and ignore writes
    unmapped = '{16'h000C, 16'h0038, 16'h003C, 16'h0040, 16'h0001, 16'h0002, 16'h0003, 16'h0005,
                 16'h0011, 16'h0100, 16'h1000, 16'h8000, 16'hFFFC, 16'hFFFF};
    for (int trial = 0; trial < 6; trial++)
      unmapped.push_back(16'(stimulus::random_range(16'h0038, 16'hFFFF)));
    foreach (unmapped[index]) begin
      csr_write(unmapped[index], 32'hFFFF_FFFF);
      csr_expect(unmapped[index], 32'd0, "unmapped address");
    end
    check_reset_values();
    for (int index = 0; index < NUM_COUNTERS; index++)
      csr_expect(counter_address(index), 32'd0, "counter after unmapped writes");

    // traffic, then each counter against the model, cleared and read again
    ready_percent = 70;
    for (int event_index = 0; event_index < 3; event_index++)
      queue_random_event(30, 0, 5);
    wait_idle();
    check_all_counters();
    for (int index = 0; index < NUM_COUNTERS; index++) begin
      clear_counter(index);
      csr_expect(counter_address(index), 32'd0, "counter after a clearing write");
      for (int other = 0; other < NUM_COUNTERS; other++)
        check_counter(other, 1'b1);
    end

    // reads and clears of the port counters during traffic
    for (int event_index = 0; event_index < 4; event_index++)
      queue_random_event(40, 0, 7);
    for (int trial = 0; trial < 12; trial++) begin
      int index;
      index = int'(stimulus::random_range(0, 6));
      if (index >= 1 && index <= 3)
        index = 0;
      if (stimulus::random_range(0, 2) == 0)
        clear_counter(index);
      else
        check_counter(index, 1'b0);
      wait_cycles(int'(stimulus::random_range(5, 60)));
    end
    wait_idle();
    check_all_counters();

    // clears in traffic with the request held long after csr_ack
    for (int event_index = 0; event_index < 4; event_index++)
      queue_random_event(40, 0, 7);
    foreach (held_clears[trial]) begin
      clear_counter(held_clears[trial], 2 + 4 * (trial % 2));
      wait_cycles(20);
      check_counter(held_clears[trial], 1'b0);
    end
    wait_idle();
    check_all_counters();

    // configuration writes during traffic: held admissions, passes in flight
    for (int trial = 0; trial < 10; trial++) begin
      record_t burst [$];
      fields_t base;
      base = stimulus::plain_fields(int'(stimulus::random_range(0, 63)), 12000 + 10 * trial);
      for (int index = 0; index < 4; index++) begin
        fields_t copy;
        copy       = base;
        copy.chi2  = base.chi2 + index;
        copy.x[0] += 5 * index;
        burst.push_back(stimulus::pack(copy));
      end
      offer_in_order(burst);
      wait_buffers_empty();
      hold_offers = 1'b1;
      case (trial % 3)
        0: begin
          csr_write(CHI2_CUT, (trial % 2) ? 32'd0 : 32'h0001_0000);
          active_config.cut = (trial % 2) ? 0 : CUT_RESET;
        end
        1: begin
          csr_write(STUB_THRESHOLD, (trial % 2) ? 32'd7 : 32'd3);
          active_config.threshold = (trial % 2) ? 7 : 3;
        end
        default: begin
          csr_write(MERGE_LIMIT, 32'(trial % 4));
          active_config.limit = trial % 4;
        end
      endcase
      hold_offers = 1'b0;
      burst.delete();
      for (int index = 0; index < 4; index++) begin
        fields_t copy;
        copy       = base;
        copy.chi2  = base.chi2 + 4 + index;
        copy.x[1] += 5 * index;
        burst.push_back(stimulus::pack(copy));
      end
      offer_in_order(burst);
      wait_buffers_empty();
    end
    for (int port = 0; port < 4; port++)
      push_item(port, stimulus::marker_with_noise(1'b0), 0);
    wait_idle();
    configure(CUT_RESET, 3, 3);
    check_all_counters();

    // read data holds while the host keeps its request
    csr_hold_extra = 3;
    csr_expect(MERGE_LIMIT, 32'd3, "held request");
    csr_hold_extra = 0;
  endtask

  // ----------------------------------------------------------------
  // Workload run
  // ----------------------------------------------------------------
  task automatic run_workload();
    logic [31:0] decision;
    logic [31:0] merge_value;
    ready_percent = 100;
    gap_percent   = 0;
    for (int event_index = 0; event_index < 60; event_index++)
      queue_workload_event(int'(stimulus::random_range(18, 26)), event_index % 3, event_index % 4 == 1);

    // configuration writes between events, with admissions held
    while (queued_items() > 0) begin
      wait_cycles(int'(stimulus::random_range(2000, 4000)));
      if (queued_items() == 0)
        break;
      ready_percent = 90;
      hold_admissions();
      csr_write(CHI2_CUT, 32'h0001_0000 + 32'(stimulus::random_range(-8192, 8192)));
      csr_read(CHI2_CUT, decision);
      active_config.cut = longint'(decision);
      release_admissions();
      ready_percent = 100;
    end
    wait_idle();

    csr_read(MAX_DECISION_LATENCY, decision);
    csr_read(MAX_MERGE_LATENCY, merge_value);
    if (probe_attached()) begin
      $display("latency: %0d decisions and %0d merge writes measured at the SRAM pins, largest %0d and %0d; MAX_DECISION_LATENCY reads %0d, MAX_MERGE_LATENCY %0d",
               latency_values[0].size(), latency_values[1].size(),
               largest_latency(0, 0, latency_values[0].size()), largest_latency(1, 0, latency_values[1].size()),
               decision, merge_value);
      decision    = 32'(largest_latency(0, 0, latency_values[0].size()));
      merge_value = 32'(largest_latency(1, 0, latency_values[1].size()));
    end else begin
      $display("latency: no monitor in this build, the figures are MAX_DECISION_LATENCY and MAX_MERGE_LATENCY");
    end
    $display("FIGURE admission_interval_cycles %0d", longest_interval);
    $display("FIGURE decision_latency_cycles %0d", decision);
    $display("FIGURE merge_latency_cycles %0d", merge_value);
    $display("FIGURE cycles %0d", cycle);
    $display("workload: %0d admitted, %0d merges, %0d overflow drops, %0d duplicate drops, %0d singular blocks, %0d intervals measured",
             admissions, model.merges, model.overflow_drops, model.duplicate_drops, model.singular_blocks,
             measured_intervals);
    if (measured_intervals < 200)
      fail($sformatf("only %0d admission intervals measured", measured_intervals));
    if (longest_interval != ADMISSION_INTERVAL)
      fail($sformatf("admission interval %0d, expected %0d", longest_interval, ADMISSION_INTERVAL));
    if (decision != DECISION_LATENCY)
      fail($sformatf("decision latency %0d, expected %0d", decision, DECISION_LATENCY));
    if (merge_value != MERGE_LATENCY)
      fail($sformatf("merge latency %0d, expected %0d", merge_value, MERGE_LATENCY));
    if (model.merges == 0 || model.overflow_drops == 0)
      fail("workload made no merge or no overflow drop");
    check_all_counters();
  endtask

  // ----------------------------------------------------------------
  // Random traffic run
  // ----------------------------------------------------------------
  task automatic run_random();
    ready_percent  = int'(stimulus::random_range(30, 90));
    gap_percent    = int'(stimulus::random_range(10, 60));
    gap_longest    = int'(stimulus::random_range(2, 12));
    junk_while_low = 1'b1;
    for (int round = 0; round < 10; round++) begin
      longint cut;
      int     roll;
      roll = int'(stimulus::random_range(0, 9));
      cut  = (roll == 0) ? 0 : (roll == 1) ? 64'hFFFF_FFFF : (roll < 5) ? stimulus::random_range(256, 4096)
           : stimulus::random_range(32'h0000_8000, 32'h0010_0000);
      configure(cut, int'(stimulus::random_range(0, 7)), int'(stimulus::random_range(0, 7)));
      for (int event_index = 0; event_index < 3; event_index++)
        queue_random_event(int'(stimulus::random_range(0, 60)), int'(stimulus::random_range(0, 60)), int'(stimulus::random_range(60, 63)));
      queue_random_event(int'(stimulus::random_range(20, 40)), 0, 63);
      ready_percent = int'(stimulus::random_range(30, 100));
      wait_idle(16);
    end
    check_all_counters();
  endtask

  // ----------------------------------------------------------------
  // Reset runs
  // ----------------------------------------------------------------
  // Each reset alone, in mid traffic with valid high on every port, at a
  // random phase, with a register transfer often in flight; then both
  // together at the minimum length.
  task automatic run_resets();
    ready_percent  = 80;
    gap_percent    = 5;
    gap_longest    = 3;
    junk_while_low = 1'b0;
    for (int round = 0; round < 12; round++) begin
      int    kind;
      real   length;
      kind   = round % 4;
      length = (stimulus::random_range(0, 1) == 0) ? RESET_MINIMUM : RESET_MINIMUM + real'(stimulus::random_range(0, 200));
      configure(stimulus::random_range(256, 32'h0004_0000), int'(stimulus::random_range(1, 5)),
                int'(stimulus::random_range(0, 7)));
      for (int event_index = 0; event_index < 2; event_index++)
        queue_random_event(int'(stimulus::random_range(20, 40)), 0, 15);
      wait_cycles(int'(stimulus::random_range(40, 400)));
      fork
        begin
          logic [31:0] ignored;
          if (kind != 0)
            csr_read(16'(4 * stimulus::random_range(0, 13)), ignored);
        end
        begin
          // random phase, or just after an edge of either clock
          case (stimulus::random_range(0, 2))
            0: #(real'(stimulus::random_range(0, 30000)) / 1000.0);
            1: begin
              repeat (int'(stimulus::random_range(1, 20))) @(posedge clk);
              #0.001;
            end
            default: begin
              repeat (int'(stimulus::random_range(1, 3))) @(posedge reg_clk);
              #0.001;
            end
          endcase
          case (kind)
            0, 1: core_reset_pulse(length);
            2:    reg_reset_pulse(length);
            default: both_resets_pulse(RESET_MINIMUM);
          endcase
        end
      join
      if (kind != 2) begin
        wait_core_ports_open();
        check_reset_values();
      end else begin
        csr_expect(MERGE_LIMIT, 32'(active_config.limit), "after a register reset");
      end
      close_all_events();
      check_all_counters();
    end
    if (first_cycle_transfers == 0)
      fail("no record was offered in the first cycle after a core reset");
    $display("resets: %0d transfers in the first cycle after a core reset", first_cycle_transfers);
  endtask

  // A core reset in each cycle of a register read and of a register write:
  // the transfer completes after the reset against the reset state, unless
  // its acknowledge arrived before the reset closed the port.
  task automatic run_reset_transfer();
    for (int write = 0; write < 2; write++) begin
      for (int offset = 0; offset < 13; offset++) begin
        logic [31:0] value;
        bit          before_reset;
        csr_write(CHI2_CUT, 32'h1234_5678);
        fork
          csr_access(write[0], CHI2_CUT, 32'hCAFE_0001, value);
          begin
            @(posedge csr_req);
            #(real'(offset) * REG_PERIOD + real'(stimulus::random_range(100, 9900)) / 1000.0);
            core_reset_pulse(RESET_MINIMUM);
          end
        join
        before_reset = csr_ack_edge >= 0 && csr_ack_edge <= reg_edge_at_core_fall + 2;
        if (write == 0) begin
          if (value !== (before_reset ? 32'h1234_5678 : 32'h0001_0000))
            fail($sformatf("read with a core reset at offset %0d returned 0x%08h (acknowledged %s the reset)",
                           offset, value, before_reset ? "before" : "after"));
        end
        wait_core_ports_open();
        csr_expect(CHI2_CUT, (write == 1 && !before_reset) ? 32'hCAFE_0001 : 32'h0001_0000,
                   $sformatf("%s with a core reset at offset %0d", write ? "write" : "read", offset));
      end
    end

    // a register reset in each cycle of a transfer abandons it, and both
    // resets together leave the reset state
    for (int kind = 0; kind < 2; kind++) begin
      for (int write = 0; write < 2; write++) begin
        for (int offset = 0; offset < 13; offset++) begin
          logic [31:0] value;
          csr_write(MERGE_LIMIT, 32'd5);
          fork
            csr_access(write[0], MERGE_LIMIT, 32'd2, value);
            begin
              @(posedge csr_req);
              #(real'(offset) * REG_PERIOD + real'(stimulus::random_range(100, 9900)) / 1000.0);
              if (kind == 0)
                reg_reset_pulse(RESET_MINIMUM);
              else
                both_resets_pulse(RESET_MINIMUM);
            end
          join
          if (kind == 1)
            wait_core_ports_open();
          csr_read(MERGE_LIMIT, value);
          if (kind == 0 && !(value == 32'd5 || (write == 1 && value == 32'd2)))
            fail($sformatf("MERGE_LIMIT reads %0d after a register reset during a %s", value, write ? "write" : "read"));
          if (kind == 1 && value != 32'd3)
            fail($sformatf("MERGE_LIMIT reads %0d after both resets during a %s", value, write ? "write" : "read"));
        end
      end
    end

    // access in the first cycle after each reset ends
    for (int kind = 0; kind < 3; kind++) begin
      logic [31:0] value;
      csr_write(STUB_THRESHOLD, 32'd6);
      fork
        case (kind)
          0: core_reset_pulse(RESET_MINIMUM);
          1: reg_reset_pulse(RESET_MINIMUM);
          default: both_resets_pulse(RESET_MINIMUM);
        endcase
        begin
          #1;
          @(negedge reg_clk);
          while (!(rst_n && reg_rst_n))
            @(negedge reg_clk);
          csr_req   = 1'b1;
          csr_we    = 1'b0;
          csr_addr  = STUB_THRESHOLD;
          while (csr_ack !== 1'b1)
            @(negedge reg_clk);
          value   = csr_rdata;
          csr_req = 1'b0;
          while (csr_ack !== 1'b0)
            @(negedge reg_clk);
        end
      join
      if (value !== ((kind == 1) ? 32'd6 : 32'd3))
        fail($sformatf("first access after reset kind %0d read %0d", kind, value));
    end

    // a core reset while csr_ack is high and the host still holds its request
    for (int trial = 0; trial < 6; trial++) begin
      logic [31:0] value;
      csr_hold_extra = 6;
      fork
        csr_read(CHI2_CUT, value);
        begin
          wait (csr_ack === 1'b1);
          #(real'(stimulus::random_range(100, 19900)) / 1000.0);
          core_reset_pulse(RESET_MINIMUM);
        end
      join
      csr_hold_extra = 0;
      wait_core_ports_open();
      csr_expect(CHI2_CUT, 32'h0001_0000, "after a core reset with csr_ack high");
      $display("CASE review_b_core_reset_with_ack_high trial %0d PASS", trial);
    end

    // a request whose csr_ack rose before a reset, held by the host past the
    // reset, is acknowledged once: the core reset clears the write, and no
    // acknowledge rises for it after either reset
    for (int kind = 0; kind < 2; kind++) begin
      for (int trial = 0; trial < 10; trial++) begin
        logic [31:0] value;
        bit          stale;
        stale = 1'b0;
        csr_hold_extra = 8 + trial;
        fork
          csr_write(CHI2_CUT, (kind == 0) ? 32'h00AB_CDE1 : 32'h0001_0000);
          begin
            wait (csr_ack === 1'b1);
            #(real'(stimulus::random_range(100, 19900)) / 1000.0);
            if (kind == 0)
              core_reset_pulse(RESET_MINIMUM);
            else
              reg_reset_pulse(RESET_MINIMUM);
          end
          begin
            logic ack_before;
            ack_before = csr_ack;
            repeat (40) begin
              @(posedge reg_clk);
              #0.01;
              if (ack_before === 1'b0 && csr_ack === 1'b1 && csr_req === 1'b0)
                stale = 1'b1;
              ack_before = csr_ack;
            end
          end
        join
        csr_hold_extra = 0;
        csr_read(MERGE_LIMIT, value);
        if (stale)
          fail($sformatf("csr_ack rose while csr_req was low after a %s reset with a write held", kind ? "register" : "core"));
        if (value !== 32'd3)
          fail($sformatf("MERGE_LIMIT reads 0x%08h after a %s reset with a write held, expected 0x00000003",
                         value, kind ? "register" : "core"));
        wait_core_ports_open();
        csr_expect(CHI2_CUT, 32'h0001_0000, $sformatf("after a %s reset with an acknowledged write held", kind ? "register" : "core"));
        $display("CASE reset_with_write_held kind %0d trial %0d PASS", kind, trial);
      end
    end

    // test mode bypasses both reset chains
    begin
      logic [31:0] value;
      csr_write(STUB_THRESHOLD, 32'd5);
      @(negedge clk);
      bypassed  = 1'b1;
      test_mode = 1'b1;
      #(real'(stimulus::random_range(100, 900)) / 1000.0);
      rst_n = 1'b0;
      #0.01;
      if (fw_ready !== 4'b0000 || out_valid !== 1'b0)
        fail("test mode: the ports stay open while rst_n is low");
      #(RESET_MINIMUM);
      rst_n = 1'b1;
      #0.01;
      if (fw_ready !== 4'b1111)
        fail("test mode: the ports do not open when rst_n rises");
      csr_read(STUB_THRESHOLD, value);
      if (value !== 32'd3)
        fail($sformatf("test mode: STUB_THRESHOLD reads %0d after a bypassed reset", value));
      csr_write(STUB_THRESHOLD, 32'd6);
      @(negedge reg_clk);
      reg_rst_n = 1'b0;
      #0.01;
      reg_rst_n = 1'b1;
      @(negedge clk);
      test_mode = 1'b0;
      core_reset_pulse(RESET_MINIMUM);
      wait_core_ports_open();
      bypassed = 1'b0;
      csr_expect(STUB_THRESHOLD, 32'd3, "after test mode");
      $display("CASE test_mode_reset_bypass PASS");
    end

    // traffic after all of it
    queue_random_event(30, 0, 7);
    wait_idle();
    check_all_counters();
  endtask

  // ----------------------------------------------------------------
  // Test selection
  // ----------------------------------------------------------------
  bit bench_ready = 0;
  bit test_done   = 0;

  // One process per test keeps each one a separate function when built.
  initial begin
    wait (bench_ready);
    if (test_name == "workload") begin
      run_workload();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "random") begin
      run_random();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "registers") begin
      run_registers();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "directed") begin
      run_directed();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "resets") begin
      run_resets();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "reset_transfer") begin
      run_reset_transfer();
      test_done = 1'b1;
    end
  end

  // ----------------------------------------------------------------
  // Main sequence
  // ----------------------------------------------------------------
  initial begin
    longint limit_ns;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed_value))
      seed_value = 1;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.176;
    verbose = $test$plusargs("verbose");
    void'($urandom(seed_value));
    reg_phase = real'($urandom % 10000) / 1000.0 + 0.013;

    clk            = 1'b0;
    reg_clk        = 1'b0;
    rst_n          = 1'b0;
    reg_rst_n      = 1'b0;
    fw_valid       = 4'b0000;
    for (int port = 0; port < 4; port++)
      fw_data[port] = '0;
    out_ready      = 1'b0;
    csr_req        = 1'b0;
    csr_we         = 1'b0;
    csr_addr       = '0;
    csr_wdata      = '0;
    scan_en        = 1'b0;
    test_mode      = 1'b0;
    scan_in        = '0;
    hold_offers    = 1'b0;
    ready_percent  = 100;
    gap_percent    = 0;
    gap_longest    = 4;
    junk_while_low = 1'b0;
    csr_hold_extra = 0;
    csr_ack_edge   = -1;
    core_logic_reset = 1'b1;
    for (int port = 0; port < 4; port++) begin
      offering[port]   = 1'b0;
      junk_cycle[port] = 1'b0;
    end
    model = new();
    restart_bench_state();
    $display("run %s seed %0d clk %0.3f ns reg_clk phase %0.3f ns", test_name, seed_value, clk_period, reg_phase);

    fork
      run_clk();
      run_reg_clk();
      run_csr_host();
    join_none

    // watchdog
    case (test_name)
      "workload": limit_ns = 400_000;
      default:    limit_ns = 200_000;
    endcase
    fork
      begin
        #(real'(limit_ns));
        fail($sformatf("watchdog after %0d ns", limit_ns));
      end
    join_none

    // power-up reset of both domains
    #(RESET_MINIMUM + real'($urandom % 20000) / 1000.0);
    run_started = 1'b1;
    step_off_edges();
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    wait_core_ports_open();
    repeat (6) @(negedge reg_clk);

    if (probe_attached()) begin
      if (dr_probe_pkg::sram_monitors != 8 || dr_probe_pkg::decision_monitors != 1)
        fail($sformatf("latency monitors on %0d SRAM wrappers and %0d decision registers, expected 8 and 1",
                       dr_probe_pkg::sram_monitors, dr_probe_pkg::decision_monitors));
      $display("latency: measured at the pins of the 8 SRAM wrappers and at the decision register");
    end else begin
      $display("latency: no monitor in this build (netlist or port-only bench), so the latency registers are held to 8 and 13 and the merge windows are estimated from the model");
    end

    bench_ready = 1'b1;
    if (!(test_name inside {"workload", "random", "registers", "directed", "resets", "reset_transfer"}))
      fail($sformatf("unknown test %s", test_name));
    wait (test_done);

    close_all_events();
    check_all_counters();
    if (core_resets + reg_resets == 0 && outcome_log.size() != admissions)
      fail("bench: admission log and count differ");
    $display("run %s: %0d cycles, %0d core resets, %0d register resets; since the last reset %0d admitted, %0d merges, %0d overflow drops, %0d duplicate drops, %0d singular blocks, %0d sent, %0d events",
             test_name, cycle, core_resets, reg_resets, admissions, model.merges, model.overflow_drops,
             model.duplicate_drops, model.singular_blocks, survivors_sent, markers_sent);
    $display("BENCH PASS");
    $finish;
  end

endmodule
