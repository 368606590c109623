// ----------------------------------------------------------------
// fakeram_256x64.v : simulation model of the 256x64 SRAM macro
// ----------------------------------------------------------------

module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] mem [0:255];

  integer word;

  // A write replaces the word, and a read of the same address in the
  // same cycle returns the old word. rd_out holds while ce_in is low.
  always @(posedge clk) begin
    if (ce_in === 1'bx || (ce_in && (^addr_in === 1'bx || we_in === 1'bx))) begin
      for (word = 0; word < 256; word = word + 1)
        mem[word] <= {64{1'bx}};
      rd_out <= {64{1'bx}};
    end else if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
  end

endmodule
