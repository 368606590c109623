// ----------------------------------------------------------------
// store_bank.sv : one candidate bank, two SRAM halves
// ----------------------------------------------------------------

module store_bank
  import dr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    access,
  input  logic                    write,
  input  logic                    write_merge,
  input  logic [7:0]              address,
  input  logic [RECORD_WIDTH-1:0] insertion_record,
  input  logic [RECORD_WIDTH-1:0] merge_record,
  output logic [RECORD_WIDTH-1:0] read_data
);

  localparam int HALF_WIDTH = RECORD_WIDTH / 2;

  logic                    chip_enable;
  logic                    write_enable;
  logic [7:0]              address_q;
  logic [RECORD_WIDTH-1:0] write_data;
  logic                    write_load;
  logic                    write_clk;

  // ----------------------------------------------------------------
  // Address and enables
  // ----------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      chip_enable  <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      chip_enable  <= access;
      write_enable <= access & write;
    end
  end

  always_ff @(posedge clk) begin
    if (access)
      address_q <= address;
  end

  // ----------------------------------------------------------------
  // Write register
  // ----------------------------------------------------------------
  assign write_load = access & write;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= write_merge ? merge_record : insertion_record;
  end

  // ----------------------------------------------------------------
  // Macros
  // ----------------------------------------------------------------
  sram_256x128 u_sram_low (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address_q),
    .write_data   (write_data[HALF_WIDTH-1:0]),
    .read_data    (read_data[HALF_WIDTH-1:0])
  );

  sram_256x128 u_sram_high (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address_q),
    .write_data   (write_data[RECORD_WIDTH-1:HALF_WIDTH]),
    .read_data    (read_data[RECORD_WIDTH-1:HALF_WIDTH])
  );

endmodule
