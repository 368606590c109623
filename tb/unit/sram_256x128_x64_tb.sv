// ----------------------------------------------------------------
// sram_256x128_x64_tb.sv : store wrapper on two 256x64 macros
// ----------------------------------------------------------------

module sram_256x128_x64_tb;

  localparam int WORDS         = 256;
  localparam int WIDTH         = 128;
  localparam int HALF          = 64;
  localparam int RANDOM_READS  = 200;
  localparam int HELD_CYCLES   = 16;

  logic             clk = 1'b0;
  logic             chip_enable;
  logic             write_enable;
  logic [7:0]       address;
  logic [WIDTH-1:0] write_data;
  logic [WIDTH-1:0] read_data;

  sram_256x128 dut (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  always #5 clk = ~clk;

  // ----------------------------------------------------------------
  // Expected contents and counts
  // ----------------------------------------------------------------
  logic [WIDTH-1:0] image [WORDS];
  int               passed;
  int               failed;

  task automatic check(input bit good, input string what);
    if (good) begin
      passed++;
    end else begin
      $display("FAIL at %0d ns: %s", $time, what);
      failed++;
    end
  endtask

  function automatic logic [WIDTH-1:0] random_word();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // ----------------------------------------------------------------
  // Port access
  // ----------------------------------------------------------------
  // Inputs change after the falling edge and are sampled by the next
  // rising edge. Results are read 1 ns after that edge.
  task automatic clock_edge(input logic enable, input logic write,
                            input logic [7:0] where, input logic [WIDTH-1:0] data);
    @(negedge clk);
    chip_enable  = enable;
    write_enable = write;
    address      = where;
    write_data   = data;
    @(posedge clk);
    #1;
  endtask

  // Each half in its own macro, at the word's own address
  task automatic check_macros(input logic [7:0] where, input string what);
    logic [HALF-1:0] low;
    logic [HALF-1:0] high;
    low  = dut.u_macro_lo.mem[where];
    high = dut.u_macro_hi.mem[where];
    check(low === image[where][HALF-1:0],
          $sformatf("%s: u_macro_lo.mem[%0d] holds %h, bits 63:0 of the word are %h",
                    what, where, low, image[where][HALF-1:0]));
    check(high === image[where][WIDTH-1:HALF],
          $sformatf("%s: u_macro_hi.mem[%0d] holds %h, bits 127:64 of the word are %h",
                    what, where, high, image[where][WIDTH-1:HALF]));
  endtask

  task automatic write_word(input logic [7:0] where, input logic [WIDTH-1:0] data, input string what);
    clock_edge(1'b1, 1'b1, where, data);
    image[where] = data;
    check_macros(where, what);
  endtask

  task automatic read_word(input logic [7:0] where, input string what);
    clock_edge(1'b1, 1'b0, where, random_word());
    check(read_data === image[where],
          $sformatf("%s: read of address %0d gave %h, expected %h", what, where, read_data, image[where]));
  endtask

  // ----------------------------------------------------------------
  // Walking patterns
  // ----------------------------------------------------------------
  task automatic walk(input logic [7:0] where);
    logic [WIDTH-1:0] one_hot;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      one_hot = '0;
      one_hot[bit_index] = 1'b1;
      write_word(where, one_hot, $sformatf("walking one, bit %0d", bit_index));
      read_word(where, $sformatf("walking one, bit %0d", bit_index));
      write_word(where, ~one_hot, $sformatf("walking zero, bit %0d", bit_index));
      read_word(where, $sformatf("walking zero, bit %0d", bit_index));
    end
  endtask

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------
  localparam int WALK_ADDRESSES = 12;
  localparam logic [7:0] WALKED [WALK_ADDRESSES] = '{
    8'd0, 8'd255, 8'd1, 8'd2, 8'd4, 8'd8, 8'd16, 8'd32, 8'd64, 8'd128, 8'd85, 8'd170
  };

  initial begin
    logic [7:0]       where;
    logic [7:0]       other;
    logic [WIDTH-1:0] previous;
    logic [WIDTH-1:0] held;
    logic [WIDTH-1:0] old_word;

    passed       = 0;
    failed       = 0;
    chip_enable  = 1'b0;
    write_enable = 1'b0;
    address      = '0;
    write_data   = '0;
    repeat (2) @(negedge clk);

    // Background of random words
    for (int word = 0; word < WORDS; word++)
      write_word(8'(word), random_word(), "background");
    for (int word = 0; word < WORDS; word++)
      read_word(8'(word), "background");

    // Every bit of both macros
    foreach (WALKED[n])
      walk(WALKED[n]);

    // Read data appears at the edge that samples the address, not before
    where = 8'($urandom_range(WORDS - 1, 0));
    read_word(where, "first read");
    previous = image[where];
    for (int n = 0; n < RANDOM_READS; n++) begin
      do
        other = 8'($urandom_range(WORDS - 1, 0));
      while (image[other] === previous);
      @(negedge clk);
      chip_enable  = 1'b1;
      write_enable = 1'b0;
      address      = other;
      write_data   = random_word();
      #4;
      check(read_data === previous,
            $sformatf("read of address %0d changed read data to %h before its clock edge", other, read_data));
      @(posedge clk);
      #1;
      check(read_data === image[other],
            $sformatf("read of address %0d gave %h one edge after its address, expected %h",
                      other, read_data, image[other]));
      previous = image[other];
    end

    // A write returns the old word and the next read the new one
    foreach (WALKED[n]) begin
      where    = WALKED[n];
      old_word = image[where];
      clock_edge(1'b1, 1'b1, where, ~old_word);
      check(read_data === old_word,
            $sformatf("write of address %0d returned %h, the old word is %h", where, read_data, old_word));
      image[where] = ~old_word;
      check_macros(where, "write with read");
      read_word(where, "read after write with read");
    end

    // Read data held, and nothing written, while chip_enable is low
    foreach (WALKED[n]) begin
      where = WALKED[n];
      read_word(where, "read before chip_enable low");
      held = image[where];
      for (int cycle = 0; cycle < HELD_CYCLES; cycle++) begin
        other = 8'($urandom_range(WORDS - 1, 0));
        clock_edge(1'b0, cycle[0], other, ~image[other]);
        check(read_data === held,
              $sformatf("read data %h with chip_enable low, %h held from address %0d", read_data, held, where));
        check_macros(other, "chip_enable low");
      end
    end

    // Every word at the end, by the ports and in the macros
    for (int word = 0; word < WORDS; word++) begin
      read_word(8'(word), "final");
      check_macros(8'(word), "final");
    end

    $display("sram_256x128_x64: %0d addresses walked, %0d back-to-back reads", WALK_ADDRESSES, RANDOM_READS);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("sram_256x128_x64 checks failed");
    $finish;
  end

  initial begin
    #1000000;
    $display("FAIL watchdog");
    $error("sram_256x128_x64 watchdog");
    $finish;
  end

endmodule
