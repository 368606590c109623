// ----------------------------------------------------------------
// fakeram_256x128_split.v : 256x128 macro read as two 256x64 macros
// ----------------------------------------------------------------

module fakeram_256x128 (
  output wire [127:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  // Bits 63:0
  fakeram_256x64 u_macro_lo (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in[63:0]),
    .rd_out  (rd_out[63:0])
  );

  // Bits 127:64
  fakeram_256x64 u_macro_hi (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in[127:64]),
    .rd_out  (rd_out[127:64])
  );

endmodule
