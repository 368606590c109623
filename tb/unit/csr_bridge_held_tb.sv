// ----------------------------------------------------------------
// csr_bridge_held_tb.sv : csr_bridge with requests held across resets
// ----------------------------------------------------------------

module csr_bridge_held_tb;

  localparam int REGISTERS   = 8;
  localparam int ROUNDS      = 12;
  localparam int ACK_LIMIT   = 64;
  localparam int HOLD_CYCLES = 30;
  localparam int SHOWN       = 10;

  logic        reg_clk   = 1'b0;
  logic        clk       = 1'b0;
  logic        rst_n     = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        reg_rst;
  logic        reg_core_rst;
  logic        ports_open;
  logic        rst;
  logic        csr_req   = 1'b0;
  logic        csr_we    = 1'b0;
  logic [15:0] csr_addr  = '0;
  logic [31:0] csr_wdata = '0;
  logic        csr_ack;
  logic [31:0] csr_rdata;
  logic        core_req;
  logic        core_we;
  logic [15:0] core_addr;
  logic [31:0] core_wdata;
  logic [31:0] core_rdata;

  csr_bridge dut (
    .reg_clk      (reg_clk),
    .reg_rst      (reg_rst),
    .reg_core_rst (reg_core_rst),
    .ports_open   (ports_open),
    .csr_req      (csr_req),
    .csr_we       (csr_we),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_ack      (csr_ack),
    .csr_rdata    (csr_rdata),
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .core_req     (core_req),
    .core_we      (core_we),
    .core_addr    (core_addr),
    .core_wdata   (core_wdata),
    .core_rdata   (core_rdata)
  );

  always #5 reg_clk = ~reg_clk;

  initial begin
    #0.413;
    forever #0.588 clk = ~clk;
  end

  // ----------------------------------------------------------------
  // Reset chains
  // ----------------------------------------------------------------
  logic [2:0] core_chain;
  logic [2:0] core_copy_chain;
  logic [2:0] register_chain;
  logic       core_copy_released;
  logic       register_released;

  always_ff @(posedge clk)
    core_chain <= {core_chain[1:0], rst_n};

  always_ff @(posedge reg_clk) begin
    core_copy_chain    <= {core_copy_chain[1:0], rst_n};
    core_copy_released <= core_copy_chain[2];
    register_chain     <= {register_chain[1:0], reg_rst_n};
    register_released  <= register_chain[2];
  end

  // Ports close with the second stage and open one edge after the logic
  // leaves reset.
  assign rst          = ~core_chain[2];
  assign reg_core_rst = ~core_copy_chain[2];
  assign reg_rst      = ~register_chain[2];
  assign ports_open   = core_copy_chain[1] & core_copy_released
                      & register_chain[1] & register_released;

  // ----------------------------------------------------------------
  // Register file
  // ----------------------------------------------------------------
  logic [31:0] registers [REGISTERS];

  function automatic logic [31:0] reset_value(int index);
    return 32'h5A00_0100 + 32'(index) * 32'h0001_0011;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < REGISTERS; i++)
        registers[i] <= reset_value(i);
    end else if (core_req && core_we) begin
      registers[core_addr[4:2]] <= core_wdata;
    end
  end

  assign core_rdata = registers[core_addr[4:2]];

  // ----------------------------------------------------------------
  // Results
  // ----------------------------------------------------------------
  int passed;
  int failed;

  task automatic check(bit condition, string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %t: %s", $realtime, message);
    end
  endtask

  // ----------------------------------------------------------------
  // Host state
  // ----------------------------------------------------------------
  bit          checking;
  bit          host_write;
  int          host_index;
  logic [31:0] host_data;
  logic [31:0] expected [REGISTERS];
  string       activity = "start";

  function automatic string direction(bit write);
    return write ? "write" : "read";
  endfunction

  // ----------------------------------------------------------------
  // Acknowledge monitor
  // ----------------------------------------------------------------
  // The values read at an edge are those before it, so an acknowledge
  // seen high here rose at the previous edge, against the request that
  // the bridge sampled there.
  int   ack_count;
  int   ack_errors;
  int   read_data_errors;
  logic ack_last;
  logic request_last;
  logic write_last;
  bit   write_acked;

  always @(posedge reg_clk) begin
    if (checking) begin
      if (csr_ack !== 1'b0 && csr_ack !== 1'b1) begin
        ack_errors++;
        if (ack_errors <= SHOWN)
          $display("FAIL %t: csr_ack is %b (%s)", $realtime, csr_ack, activity);
      end else if (csr_ack && ack_last !== 1'b1) begin
        if (request_last !== 1'b1) begin
          ack_errors++;
          if (ack_errors <= SHOWN)
            $display("FAIL %t: csr_ack rose with csr_req low (%s)", $realtime, activity);
        end else begin
          ack_count++;
          write_acked = write_last;
        end
      end

      if (write_acked && csr_rdata !== 32'd0) begin
        read_data_errors++;
        if (read_data_errors <= SHOWN)
          $display("FAIL %t: csr_rdata is %h after a write's acknowledge, csr_ack %b, ports_open %b (%s)",
                   $realtime, csr_rdata, csr_ack, ports_open, activity);
      end
    end

    ack_last     = csr_ack;
    request_last = csr_req;
    write_last   = csr_we;
  end

  // ----------------------------------------------------------------
  // Core access monitor
  // ----------------------------------------------------------------
  int core_access_count;
  int access_errors;

  always @(posedge clk) begin
    if (checking && core_req !== 1'b0) begin
      core_access_count++;
      if (core_req !== 1'b1 || core_we !== host_write || core_addr !== 16'(4 * host_index)
          || (host_write && core_wdata !== host_data)) begin
        access_errors++;
        if (access_errors <= SHOWN)
          $display("FAIL %t: core access req %b we %b addr %h data %h, host holds %s of %h data %h (%s)",
                   $realtime, core_req, core_we, core_addr, core_wdata, direction(host_write),
                   16'(4 * host_index), host_data, activity);
      end
    end
  end

  // ----------------------------------------------------------------
  // Host handshake
  // ----------------------------------------------------------------
  task automatic raise_request(bit write, int index, logic [31:0] data);
    @(negedge reg_clk);
    host_write = write;
    host_index = index;
    host_data  = data;
    csr_we     = write;
    csr_addr   = 16'(4 * index);
    csr_wdata  = write ? data : 32'($urandom());
    csr_req    = 1'b1;
  endtask

  task automatic wait_ack(output bit seen);
    seen = 1'b0;
    for (int cycle = 0; cycle < ACK_LIMIT && !seen; cycle++) begin
      @(negedge reg_clk);
      seen = (csr_ack === 1'b1);
    end
  endtask

  task automatic drop_request();
    bit low;
    @(negedge reg_clk);
    csr_req   = 1'b0;
    csr_we    = 1'($urandom());
    csr_addr  = 16'($urandom());
    csr_wdata = $urandom();
    low       = 1'b0;
    for (int cycle = 0; cycle < ACK_LIMIT && !low; cycle++) begin
      @(negedge reg_clk);
      low = (csr_ack === 1'b0);
    end
    check(low, "csr_ack stays high after csr_req fell");
    @(negedge reg_clk);
  endtask

  task automatic transfer(bit write, int index, logic [31:0] data);
    bit seen;
    int acks;
    int accesses;
    acks     = ack_count;
    accesses = core_access_count;
    raise_request(write, index, data);
    wait_ack(seen);
    check(seen, $sformatf("no csr_ack for the %s of register %0d", direction(write), index));
    if (!write)
      check(seen && csr_rdata === expected[index],
            $sformatf("register %0d reads %h, expected %h", index, csr_rdata, expected[index]));
    else
      expected[index] = data;

    repeat ($urandom_range(3)) @(negedge reg_clk);
    drop_request();
    check(ack_count - acks == 1,
          $sformatf("%0d acknowledges for the %s of register %0d", ack_count - acks, direction(write), index));
    check(core_access_count - accesses == 1,
          $sformatf("%0d core accesses for the %s of register %0d", core_access_count - accesses,
                    direction(write), index));
    repeat ($urandom_range(3)) @(negedge reg_clk);
  endtask

  task automatic read_back(int index);
    activity = "read after a held request";
    transfer(1'b0, index, '0);
    transfer(1'b0, $urandom_range(REGISTERS - 1), '0);
  endtask

  // ----------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------
  // Reset inputs change away from both clocks' edges.
  function automatic string reset_name(bit core);
    return core ? "core reset" : "register reset";
  endfunction

  task automatic fall_reset(bit core, output realtime fall);
    #($urandom_range(4800, 200) / 1000.0);
    if (core)
      rst_n = 1'b0;
    else
      reg_rst_n = 1'b0;
    fall = $realtime;
  endtask

  task automatic rise_reset(bit core, realtime fall);
    realtime low;
    low = 64.0 + $urandom_range(30000) / 1000.0;
    if ($realtime - fall < low)
      #(low - ($realtime - fall));
    if (core)
      rst_n = 1'b1;
    else
      reg_rst_n = 1'b1;
    if (core)
      for (int i = 0; i < REGISTERS; i++)
        expected[i] = reset_value(i);
  endtask

  // ----------------------------------------------------------------
  // Write acknowledged, then held across a reset
  // ----------------------------------------------------------------
  int acked_cases [2];

  task automatic held_acked(bit core);
    int          index;
    logic [31:0] data;
    bit          seen;
    int          acks;
    int          accesses;
    int          accesses_at_fall;
    realtime     fall;

    index    = $urandom_range(REGISTERS - 1);
    data     = $urandom();
    activity = $sformatf("write acknowledged, held across the %s", reset_name(core));
    acks     = ack_count;
    accesses = core_access_count;
    raise_request(1'b1, index, data);
    wait_ack(seen);
    check(seen, $sformatf("no csr_ack for the write of register %0d", index));
    expected[index] = data;

    repeat ($urandom_range(3)) @(negedge reg_clk);
    accesses_at_fall = core_access_count;
    fall_reset(core, fall);
    rise_reset(core, fall);
    repeat (HOLD_CYCLES) @(negedge reg_clk);
    drop_request();

    check(ack_count - acks == 1,
          $sformatf("%0d acknowledges for a write acknowledged before the %s, held across it",
                    ack_count - acks, reset_name(core)));
    check(core_access_count - accesses_at_fall == 0,
          $sformatf("%0d core accesses for a write acknowledged before the %s, held across it",
                    core_access_count - accesses_at_fall, reset_name(core)));
    check(accesses_at_fall - accesses == 1,
          $sformatf("%0d core accesses for a write before its acknowledge", accesses_at_fall - accesses));
    if (seen)
      acked_cases[core]++;
    read_back(index);
  endtask

  // ----------------------------------------------------------------
  // Request not yet acknowledged, held across a reset
  // ----------------------------------------------------------------
  // The reset falls before the request is raised, in the cycle after it
  // is raised, or while its acknowledge returns. The acknowledge reaches
  // the port at the fourth edge at the earliest, when the port has closed.
  // A write comes first, so csr_rdata must stay zero until the held
  // request's acknowledge.
  int unacked_cases [2][2];
  int unacked_variants [2][3];

  task automatic held_unacked(bit core, bit write, int variant);
    int          index;
    logic [31:0] data;
    bit          seen;
    int          acks;
    int          accesses_at_rise;
    realtime     fall;

    activity = "plain transfers";
    transfer(1'b1, $urandom_range(REGISTERS - 1), $urandom());

    index    = $urandom_range(REGISTERS - 1);
    data     = $urandom();
    activity = $sformatf("%s not acknowledged, held across the %s", direction(write), reset_name(core));
    acks     = ack_count;
    if (variant == 0) begin
      @(negedge reg_clk);
      fall_reset(core, fall);
      repeat ($urandom_range(3)) @(negedge reg_clk);
      raise_request(write, index, data);
    end else begin
      raise_request(write, index, data);
      if (variant == 1)
        #($urandom_range(9900) / 1000.0);
      else
        #(10.0 + $urandom_range(10000) / 1000.0);
      if (core)
        rst_n = 1'b0;
      else
        reg_rst_n = 1'b0;
      fall = $realtime;
    end

    rise_reset(core, fall);
    check(ack_count == acks,
          $sformatf("csr_ack before the %s for a %s raised just before it", reset_name(core), direction(write)));
    accesses_at_rise = core_access_count;

    wait_ack(seen);
    check(seen, $sformatf("no csr_ack after the %s for a %s held across it", reset_name(core), direction(write)));
    if (!write)
      check(seen && csr_rdata === expected[index],
            $sformatf("register %0d reads %h after the %s, expected %h", index, csr_rdata,
                      reset_name(core), expected[index]));
    else
      expected[index] = data;

    repeat ($urandom_range(3)) @(negedge reg_clk);
    drop_request();
    check(ack_count - acks == 1,
          $sformatf("%0d acknowledges for a %s held across the %s", ack_count - acks, direction(write),
                    reset_name(core)));
    check(core_access_count - accesses_at_rise == 1,
          $sformatf("%0d core accesses after the %s for a %s held across it",
                    core_access_count - accesses_at_rise, reset_name(core), direction(write)));
    if (seen) begin
      unacked_cases[core][write]++;
      unacked_variants[core][variant]++;
    end
    read_back(index);
  endtask

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------
  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($urandom(20251));
    passed = 0;
    failed = 0;
    for (int i = 0; i < REGISTERS; i++)
      expected[i] = reset_value(i);

    #100.7;
    rst_n = 1'b1;
    #3.1;
    reg_rst_n = 1'b1;
    wait (ports_open === 1'b1);
    repeat (2) @(negedge reg_clk);
    checking = 1'b1;

    // Reset values, then plain transfers
    activity = "plain transfers";
    for (int i = 0; i < REGISTERS; i++)
      transfer(1'b0, i, '0);
    for (int n = 0; n < 4 * ROUNDS; n++)
      transfer(1'($urandom()), $urandom_range(REGISTERS - 1), $urandom());

    // Held requests, in random order
    for (int round = 0; round < ROUNDS; round++) begin
      int order [$];
      order = '{0, 1, 2, 3};
      order.shuffle();
      foreach (order[i]) begin
        case (order[i])
          0: held_acked(1'b1);
          1: held_acked(1'b0);
          2: held_unacked(1'b1, 1'(round), round % 3);
          3: held_unacked(1'b0, 1'(round >> 1), round % 3);
        endcase
        activity = "plain transfers";
        repeat ($urandom_range(2)) transfer(1'($urandom()), $urandom_range(REGISTERS - 1), $urandom());
      end
    end

    // Monitors and cases reached
    check(ack_errors == 0, $sformatf("%0d acknowledges rose with csr_req low or were unknown", ack_errors));
    check(read_data_errors == 0, $sformatf("csr_rdata nonzero after a write in %0d cycles", read_data_errors));
    check(access_errors == 0, $sformatf("%0d core accesses differ from the held request", access_errors));
    for (int core = 0; core < 2; core++) begin
      check(acked_cases[core] > 0, $sformatf("no acknowledged write held across the %s", reset_name(1'(core))));
      for (int write = 0; write < 2; write++)
        check(unacked_cases[core][write] > 0,
              $sformatf("no unacknowledged %s held across the %s", direction(1'(write)), reset_name(1'(core))));
      for (int variant = 0; variant < 3; variant++)
        check(unacked_variants[core][variant] > 0,
              $sformatf("no unacknowledged request held across the %s in timing %0d", reset_name(1'(core)), variant));
    end

    for (int core = 1; core >= 0; core--)
      $display("csr_bridge_held: across the %s, %0d acknowledged writes, %0d reads and %0d writes not acknowledged",
               reset_name(1'(core)), acked_cases[core], unacked_cases[core][0], unacked_cases[core][1]);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "csr_bridge_held checks failed");
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #200us;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "csr_bridge_held watchdog");
  end

endmodule
