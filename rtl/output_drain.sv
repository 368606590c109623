// ----------------------------------------------------------------
// output_drain.sv : survivors of a closed event to the output port
// ----------------------------------------------------------------

module output_drain
  import dr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    ports_open,
  input  logic                    drain_start,
  input  logic                    drain_half,
  output logic [SEED_WIDTH-1:0]   scan_seed,
  input  logic [NUM_SLOTS-1:0]    seed_valid,
  output logic                    read_request,
  output logic [1:0]              read_bank,
  output logic [7:0]              read_address,
  input  logic                    read_granted,
  input  logic [RECORD_WIDTH-1:0] read_data,
  output logic                    clear_half,
  output logic                    busy,
  output logic                    out_valid,
  input  logic                    out_ready,
  output logic [RECORD_WIDTH-1:0] out_data,
  output logic                    count_survivor,
  output logic                    count_event
);

  localparam logic [RECORD_WIDTH-1:0] MARKER_RECORD = RECORD_WIDTH'(1) << MARKER_BIT;

  typedef enum logic [1:0] {
    IDLE,
    SCAN,
    MARKER,
    CLOSE
  } drain_state_t;

  drain_state_t            state;
  logic                    half;
  logic                    seeds_left;
  logic [SEED_WIDTH-1:0]   current_seed;
  logic [NUM_SLOTS-1:0]    current_bits;
  logic [2:0]              next_slot;
  logic [NUM_SLOTS-1:0]    next_slot_bit;
  logic                    load_seed;
  logic                    read_issued;
  logic                    read_in_address;
  logic                    read_in_data;
  logic                    room;
  logic                    marker_push;
  logic                    push;
  logic [RECORD_WIDTH-1:0] push_data;
  logic                    head_valid;
  logic                    skid_valid;
  logic [RECORD_WIDTH-1:0] skid_data;
  logic                    take;
  logic                    head_free;
  logic                    head_load;
  logic                    skid_load;
  logic                    head_clk;
  logic                    skid_clk;

  // ----------------------------------------------------------------
  // Drain sequence
  // ----------------------------------------------------------------
  assign load_seed   = (state == SCAN) && current_bits == '0 && seeds_left;
  assign marker_push = (state == MARKER) && !read_in_address && !read_in_data && !(head_valid && skid_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE   : if (drain_start) state <= SCAN;
        SCAN   : if (current_bits == '0 && !seeds_left) state <= MARKER;
        MARKER : if (marker_push) state <= CLOSE;
        CLOSE  : if (take && out_data[MARKER_BIT]) state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      clear_half <= 1'b0;
    else
      clear_half <= (state == CLOSE) && take && out_data[MARKER_BIT];
  end

  assign busy = (state != IDLE) || clear_half;

  // ----------------------------------------------------------------
  // Seed scan
  // ----------------------------------------------------------------
  // The valid bits of the next seed are loaded while the current seed
  // empties, so an empty seed costs one cycle.
  always_ff @(posedge clk) begin
    if (state == IDLE && drain_start) begin
      half       <= drain_half;
      scan_seed  <= '0;
      seeds_left <= 1'b1;
    end else if (load_seed) begin
      scan_seed  <= scan_seed + 1'b1;
      seeds_left <= scan_seed != '1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      current_bits <= '0;
    else if (load_seed)
      current_bits <= seed_valid;
    else if (read_issued)
      current_bits <= current_bits & ~next_slot_bit;
  end

  always_ff @(posedge clk) begin
    if (load_seed)
      current_seed <= scan_seed;
  end

  always_comb begin
    next_slot = '0;
    for (int slot = NUM_SLOTS - 1; slot >= 0; slot--) begin
      if (current_bits[slot])
        next_slot = 3'(slot);
    end
  end

  assign next_slot_bit = NUM_SLOTS'(1) << next_slot;

  // ----------------------------------------------------------------
  // Bank reads
  // ----------------------------------------------------------------
  // A read is asked for only while the queue and the reads in flight
  // hold at most one record, so every read that returns finds a place.
  assign room = 2'(head_valid) + 2'(skid_valid) + 2'(read_in_address) + 2'(read_in_data) < 2'd2;

  assign read_request = (state == SCAN) && current_bits != '0 && room;
  assign read_bank    = next_slot[1:0];
  assign read_address = {half, current_seed, next_slot[2]};
  assign read_issued  = read_request && read_granted;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_in_address <= 1'b0;
      read_in_data    <= 1'b0;
    end else begin
      read_in_address <= read_issued;
      read_in_data    <= read_in_address;
    end
  end

  // ----------------------------------------------------------------
  // Output queue: head register and one skid entry
  // ----------------------------------------------------------------
  assign push      = read_in_data || marker_push;
  assign push_data = marker_push ? MARKER_RECORD : read_data;

  assign take      = out_valid && out_ready;
  assign head_free = !head_valid || take;
  assign head_load = head_free && (skid_valid || push);
  assign skid_load = push && !(head_free && !skid_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      head_valid <= !head_free || skid_valid || push;
      skid_valid <= skid_load || (skid_valid && !head_free);
    end
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load || rst),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    if (rst)
      out_data <= '0;
    else
      out_data <= skid_valid ? skid_data : push_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= push_data;
  end

  assign out_valid      = head_valid && ports_open;
  assign count_survivor = take && !out_data[MARKER_BIT];
  assign count_event    = take && out_data[MARKER_BIT];

endmodule
