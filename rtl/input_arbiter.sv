// ----------------------------------------------------------------
// input_arbiter.sv : round-robin grant among full input buffers
// ----------------------------------------------------------------

module input_arbiter
  import dr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic [NUM_PORTS-1:0] request,
  input  logic                 pass_slot,
  output logic [NUM_PORTS-1:0] grant,
  output logic [1:0]           granted_port
);

  logic [1:0] last_port;
  logic [1:0] offset;
  logic [1:0] candidate_port;
  logic       found;

  // ----------------------------------------------------------------
  // Search after the last grant
  // ----------------------------------------------------------------
  always_comb begin
    found        = 1'b0;
    granted_port = last_port;
    for (int step = 1; step <= NUM_PORTS; step++) begin
      offset         = 2'(step);
      candidate_port = last_port + offset;
      if (!found && request[candidate_port]) begin
        found        = 1'b1;
        granted_port = candidate_port;
      end
    end
  end

  always_comb begin
    grant = '0;
    grant[granted_port] = found & pass_slot;
  end

  // ----------------------------------------------------------------
  // Round-robin pointer
  // ----------------------------------------------------------------
  // The pointer starts at port 3 so that port 0 comes first after reset.
  always_ff @(posedge clk) begin
    if (rst)
      last_port <= 2'd3;
    else if (found & pass_slot)
      last_port <= granted_port;
  end

endmodule
