// ----------------------------------------------------------------
// csr_file.sv : configuration, counters and latency monitors
// ----------------------------------------------------------------

module csr_file (
  input  logic        clk,
  input  logic        rst,
  input  logic        access,
  input  logic        write,
  input  logic [15:0] address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,
  output logic [31:0] chi2_cut,
  output logic [2:0]  stub_threshold,
  output logic [2:0]  merge_limit,
  input  logic        count_admitted,
  input  logic        count_merge,
  input  logic        count_overflow,
  input  logic        count_duplicate,
  input  logic        count_survivor,
  input  logic        count_event,
  input  logic        count_stall,
  input  logic [1:0]  count_singular,
  input  logic        decision_latency_valid,
  input  logic [4:0]  decision_latency,
  input  logic        merge_latency_valid,
  input  logic [4:0]  merge_latency
);

  // ----------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------
  localparam logic [15:0] ADDR_CHI2_CUT             = 16'h0000;
  localparam logic [15:0] ADDR_STUB_THRESHOLD       = 16'h0004;
  localparam logic [15:0] ADDR_MERGE_LIMIT          = 16'h0008;
  localparam logic [15:0] ADDR_ADMITTED             = 16'h0010;
  localparam logic [15:0] ADDR_MERGES               = 16'h0014;
  localparam logic [15:0] ADDR_OVERFLOW_DROPS       = 16'h0018;
  localparam logic [15:0] ADDR_DUPLICATE_DROPS      = 16'h001C;
  localparam logic [15:0] ADDR_SURVIVORS_SENT       = 16'h0020;
  localparam logic [15:0] ADDR_EVENTS_CLOSED        = 16'h0024;
  localparam logic [15:0] ADDR_STALL_CYCLES         = 16'h0028;
  localparam logic [15:0] ADDR_SINGULAR_BLOCKS      = 16'h002C;
  localparam logic [15:0] ADDR_MAX_DECISION_LATENCY = 16'h0030;
  localparam logic [15:0] ADDR_MAX_MERGE_LATENCY    = 16'h0034;

  localparam logic [31:0] RESET_CHI2_CUT            = 32'h0001_0000;
  localparam logic [2:0]  RESET_STUB_THRESHOLD      = 3'd3;
  localparam logic [2:0]  RESET_MERGE_LIMIT         = 3'd3;

  localparam int NUM_COUNTERS = 8;

  localparam int ADMITTED        = 0;
  localparam int MERGES          = 1;
  localparam int OVERFLOW_DROPS  = 2;
  localparam int DUPLICATE_DROPS = 3;
  localparam int SURVIVORS_SENT  = 4;
  localparam int EVENTS_CLOSED   = 5;
  localparam int STALL_CYCLES    = 6;
  localparam int SINGULAR_BLOCKS = 7;

  localparam logic [15:0] COUNTER_ADDRESS [NUM_COUNTERS] = '{
    ADDR_ADMITTED,
    ADDR_MERGES,
    ADDR_OVERFLOW_DROPS,
    ADDR_DUPLICATE_DROPS,
    ADDR_SURVIVORS_SENT,
    ADDR_EVENTS_CLOSED,
    ADDR_STALL_CYCLES,
    ADDR_SINGULAR_BLOCKS
  };

  logic        write_access;
  logic [1:0]  increment [NUM_COUNTERS];
  logic [31:0] counter   [NUM_COUNTERS];
  logic [4:0]  max_decision_latency;
  logic [4:0]  max_merge_latency;

  assign write_access = access & write;

  // ----------------------------------------------------------------
  // Configuration
  // ----------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      chi2_cut       <= RESET_CHI2_CUT;
      stub_threshold <= RESET_STUB_THRESHOLD;
      merge_limit    <= RESET_MERGE_LIMIT;
    end else if (write_access) begin
      if (address == ADDR_CHI2_CUT)
        chi2_cut <= write_data;
      if (address == ADDR_STUB_THRESHOLD)
        stub_threshold <= write_data[2:0];
      if (address == ADDR_MERGE_LIMIT)
        merge_limit <= write_data[2:0];
    end
  end

  // ----------------------------------------------------------------
  // Event counters
  // ----------------------------------------------------------------
  assign increment[ADMITTED]        = {1'b0, count_admitted};
  assign increment[MERGES]          = {1'b0, count_merge};
  assign increment[OVERFLOW_DROPS]  = {1'b0, count_overflow};
  assign increment[DUPLICATE_DROPS] = {1'b0, count_duplicate};
  assign increment[SURVIVORS_SENT]  = {1'b0, count_survivor};
  assign increment[EVENTS_CLOSED]   = {1'b0, count_event};
  assign increment[STALL_CYCLES]    = {1'b0, count_stall};
  assign increment[SINGULAR_BLOCKS] = count_singular;

  // A write of any value clears a counter and wins over an increment in
  // the same cycle. The counters wrap at 32 bits.
  for (genvar index = 0; index < NUM_COUNTERS; index++) begin : gen_counter
    always_ff @(posedge clk) begin
      if (rst)
        counter[index] <= '0;
      else if (write_access && address == COUNTER_ADDRESS[index])
        counter[index] <= '0;
      else
        counter[index] <= counter[index] + 32'(increment[index]);
    end
  end

  // ----------------------------------------------------------------
  // Latency monitors
  // ----------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst)
      max_decision_latency <= '0;
    else if (write_access && address == ADDR_MAX_DECISION_LATENCY)
      max_decision_latency <= '0;
    else if (decision_latency_valid && decision_latency > max_decision_latency)
      max_decision_latency <= decision_latency;
  end

  always_ff @(posedge clk) begin
    if (rst)
      max_merge_latency <= '0;
    else if (write_access && address == ADDR_MAX_MERGE_LATENCY)
      max_merge_latency <= '0;
    else if (merge_latency_valid && merge_latency > max_merge_latency)
      max_merge_latency <= merge_latency;
  end

  // ----------------------------------------------------------------
  // Read
  // ----------------------------------------------------------------
  always_comb begin
    case (address)
      ADDR_CHI2_CUT             : read_data = chi2_cut;
      ADDR_STUB_THRESHOLD       : read_data = {29'd0, stub_threshold};
      ADDR_MERGE_LIMIT          : read_data = {29'd0, merge_limit};
      ADDR_ADMITTED             : read_data = counter[ADMITTED];
      ADDR_MERGES               : read_data = counter[MERGES];
      ADDR_OVERFLOW_DROPS       : read_data = counter[OVERFLOW_DROPS];
      ADDR_DUPLICATE_DROPS      : read_data = counter[DUPLICATE_DROPS];
      ADDR_SURVIVORS_SENT       : read_data = counter[SURVIVORS_SENT];
      ADDR_EVENTS_CLOSED        : read_data = counter[EVENTS_CLOSED];
      ADDR_STALL_CYCLES         : read_data = counter[STALL_CYCLES];
      ADDR_SINGULAR_BLOCKS      : read_data = counter[SINGULAR_BLOCKS];
      ADDR_MAX_DECISION_LATENCY : read_data = {27'd0, max_decision_latency};
      ADDR_MAX_MERGE_LATENCY    : read_data = {27'd0, max_merge_latency};
      default                   : read_data = '0;
    endcase
  end

endmodule
