// ----------------------------------------------------------------
// csr_bridge.sv : register port crossing between reg_clk and clk
// ----------------------------------------------------------------

module csr_bridge (
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        reg_core_rst,
  input  logic        ports_open,
  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [15:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  input  logic        clk,
  input  logic        rst,
  output logic        core_req,
  output logic        core_we,
  output logic [15:0] core_addr,
  output logic [31:0] core_wdata,
  input  logic [31:0] core_rdata
);

  // reg_clk side
  logic        request_level;
  logic        request_taken;
  logic        write_hold;
  logic [15:0] address_hold;
  logic [31:0] write_data_hold;
  logic        ack_clear;
  logic        ack_synced;
  logic        ack_seen;
  logic        ack_rise;

  // clk side
  logic        request_synced;
  logic        request_seen;
  logic        request_start;
  logic        ack_level;
  logic [31:0] read_data_hold;

  // ================================================================
  // reg_clk domain
  // ================================================================

  // ----------------------------------------------------------------
  // Request level and held access
  // ----------------------------------------------------------------
  // A new request is taken only when the acknowledge of the previous
  // one has returned to low on both sides, so the core always sees a
  // falling request between two accesses.
  assign request_taken = csr_req & ~request_level & ~ack_synced & ~ack_seen & ~reg_rst;

  always_ff @(posedge reg_clk) begin
    if (reg_rst)
      request_level <= 1'b0;
    else if (request_taken)
      request_level <= 1'b1;
    else if (~csr_req)
      request_level <= 1'b0;
  end

  always_ff @(posedge reg_clk) begin
    if (request_taken) begin
      write_hold      <= csr_we;
      address_hold    <= csr_addr;
      write_data_hold <= csr_wdata;
    end
  end

  // ----------------------------------------------------------------
  // Acknowledge return
  // ----------------------------------------------------------------
  // A core reset clears the returning acknowledge as well as the port,
  // so an access cut by that reset is acknowledged only when the core
  // performs it again after the reset.
  assign ack_clear = reg_rst | reg_core_rst;

  sync_2ff u_sync_ack (
    .clk      (reg_clk),
    .clear    (ack_clear),
    .data_in  (ack_level),
    .data_out (ack_synced)
  );

  always_ff @(posedge reg_clk) begin
    if (ack_clear)
      ack_seen <= 1'b0;
    else
      ack_seen <= ack_synced;
  end

  assign ack_rise = ack_synced & ~ack_seen;

  always_ff @(posedge reg_clk) begin
    if (reg_rst)
      csr_rdata <= '0;
    else if (ack_rise)
      csr_rdata <= write_hold ? 32'd0 : read_data_hold;
  end

  assign csr_ack = ack_seen & ports_open;

  // ================================================================
  // clk domain
  // ================================================================

  // ----------------------------------------------------------------
  // Request capture
  // ----------------------------------------------------------------
  sync_2ff u_sync_request (
    .clk      (clk),
    .clear    (1'b0),
    .data_in  (request_level),
    .data_out (request_synced)
  );

  // request_seen stays low through a core reset, so a request that is
  // still raised is performed again in the first cycle after it.
  always_ff @(posedge clk) begin
    if (rst)
      request_seen <= 1'b0;
    else
      request_seen <= request_synced;
  end

  assign request_start = request_synced & ~request_seen;

  always_ff @(posedge clk) begin
    if (request_start) begin
      core_we    <= write_hold;
      core_addr  <= address_hold;
      core_wdata <= write_data_hold;
    end
  end

  // ----------------------------------------------------------------
  // Access and acknowledge level
  // ----------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst)
      core_req <= 1'b0;
    else
      core_req <= request_start;
  end

  always_ff @(posedge clk) begin
    if (core_req)
      read_data_hold <= core_rdata;
  end

  always_ff @(posedge clk) begin
    if (rst)
      ack_level <= 1'b0;
    else if (core_req)
      ack_level <= 1'b1;
    else if (~request_synced)
      ack_level <= 1'b0;
  end

endmodule
