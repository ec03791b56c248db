// ============================================================================
// register_block_tb.sv : register read across a core reset
// ============================================================================
`timescale 1ns/1ps

module register_block_tb;

  localparam logic [7:0] ADDRESS_HIT_COUNT = 8'h18;

  localparam realtime CLOCK_HALF     = 6.25;
  localparam realtime LEAD           = 1.0;
  localparam realtime LEAF_STEP      = 0.2;
  localparam int      TIMEOUT_CYCLES = 200;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic        clk;
  logic        rst_n;
  logic        reg_clk;
  logic        port_rst_n;
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_ack;
  logic        event_cu;
  logic        event_subblock;
  logic [2:0]  event_hits;
  logic [2:0]  event_misses;
  logic [2:0]  event_replay;
  logic        event_stall;
  logic [3:0]  error_flags;
  logic [5:0]  fabric_base;

  register_block dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .reg_clk        (reg_clk),
    .port_rst_n     (port_rst_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_ack        (reg_ack),
    .event_cu       (event_cu),
    .event_subblock (event_subblock),
    .event_hits     (event_hits),
    .event_misses   (event_misses),
    .event_replay   (event_replay),
    .event_stall    (event_stall),
    .error_flags    (error_flags),
    .pipeline_idle  (1'b1),
    .fabric_base    (fabric_base)
  );

  // reg_clk rises 3.75 ns after a rising edge of clk
  initial begin
    clk = 1'b0;
    forever #(CLOCK_HALF) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #10;
    forever begin
      reg_clk = 1'b1;
      #25;
      reg_clk = 1'b0;
      #25;
    end
  end

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------
  int unsigned random_state = 32'h5D3A7E21;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % limit);
  endfunction

  // --------------------------------------------------------------------------
  // Traffic
  // --------------------------------------------------------------------------
  // At least one hit in every cycle, so that HIT_COUNT moves on every clk edge
  always @(posedge clk) begin
    event_cu       <= random_below(4) == 0;
    event_subblock <= random_below(4) == 0;
    event_hits     <= 3'(1 + random_below(7));
    event_misses   <= 3'(random_below(8));
    event_replay   <= 3'(random_below(8));
    event_stall    <= random_below(2) == 0;
    error_flags    <= '0;
  end

  // --------------------------------------------------------------------------
  // Read performed by the core
  // --------------------------------------------------------------------------
  // The read gate's first pulse of an access is the read. HIT_COUNT is taken
  // at the falling edge before it, which is the word the read multiplexer
  // gives at that rising edge.
  logic [31:0] count_before_edge;
  logic [31:0] performed_count;
  bit          performed;
  int          read_pulses;

  always @(negedge clk) begin
    count_before_edge = dut.hit_count;
  end

  always @(posedge dut.read_clk) begin
    if (!performed) begin
      performed_count = count_before_edge;
      performed       = 1'b1;
    end
    read_pulses += 1;
  end

  // --------------------------------------------------------------------------
  // Errors
  // --------------------------------------------------------------------------
  int errors;

  function automatic void report(input string text);
    errors += 1;
    $display("ERROR: %s", text);
  endfunction

  // --------------------------------------------------------------------------
  // Register host
  // --------------------------------------------------------------------------
  task automatic host_read(input logic [7:0] address, output logic [31:0] data, output bit done);
    int ticks;

    performed   = 1'b0;
    read_pulses = 0;
    done        = 1'b0;
    @(posedge reg_clk);
    reg_write <= 1'b0;
    reg_addr  <= address;
    reg_wdata <= next_random();
    reg_req   <= 1'b1;

    ticks = 0;
    do begin
      @(posedge reg_clk);
      ticks += 1;
    end while (!reg_ack && ticks < TIMEOUT_CYCLES);
    if (!reg_ack) begin
      report($sformatf("no reg_ack after %0d reg_clk cycles", ticks));
      return;
    end
    data = reg_rdata;
    reg_req <= 1'b0;

    ticks = 0;
    do begin
      @(posedge reg_clk);
      ticks += 1;
    end while (reg_ack && ticks < TIMEOUT_CYCLES);
    if (reg_ack) begin
      report("reg_ack stays high after reg_req fell");
      return;
    end
    done = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Reset leaves
  // --------------------------------------------------------------------------
  // Flops that rst_n clears around the read gate's enable, each forced to its
  // reset value as its leaf of the reset net arrives. request_idle, the
  // gate's other input, is not forced because it already holds its reset
  // value (low) through the window, as the gate is found closed with
  // request_synced high when the window opens.
  localparam int ACKNOWLEDGE_LEVEL = 0;
  localparam int REQUEST_SYNCED    = 1;
  localparam int LEAVES            = 2;

  function automatic string leaf_name(input int leaf);
    return (leaf == ACKNOWLEDGE_LEVEL) ? "acknowledge_level" : "request_synced";
  endfunction

  task automatic clear_leaf(input int leaf);
    case (leaf)
      ACKNOWLEDGE_LEVEL: force dut.acknowledge_level = 1'b0;
      REQUEST_SYNCED:    force dut.u_request_sync.q = 1'b0;
      default:           report($sformatf("no reset leaf %0d", leaf));
    endcase
  endtask

  task automatic release_leaves();
    release dut.acknowledge_level;
    release dut.u_request_sync.q;
  endtask

  // The first EARLY leaves in ORDER clear before the rising edge that
  // follows the acknowledge reaching the port's first synchronizer stage,
  // and the others after it. rst_n itself then clears every other flop.
  // The caller holds rst_n low until the port has finished the access.
  task automatic reset_during_read(input int order[LEAVES], input int early);
    wait (performed);
    wait (dut.u_acknowledge_sync.first_stage === 1'b1);
    @(negedge clk);
    #(CLOCK_HALF - LEAD);

    // The request must still be synchronized and the gate closed, or the
    // case tests nothing
    if (dut.u_request_sync.q !== 1'b1 || dut.u_read_gate.enable !== 1'b0) begin
      report($sformatf("request_synced %b and read gate enable %b as the reset begins",
                       dut.u_request_sync.q, dut.u_read_gate.enable));
    end

    for (int leaf = 0; leaf < early; leaf++) begin
      clear_leaf(order[leaf]);
      #(LEAF_STEP);
    end
    @(posedge clk);
    for (int leaf = early; leaf < LEAVES; leaf++) begin
      #(LEAF_STEP);
      clear_leaf(order[leaf]);
    end
    #(LEAF_STEP);
    rst_n = 1'b0;
    #(LEAF_STEP);
    release_leaves();
  endtask

  // A read that never reaches the port stops the run here
  initial begin
    #(1ms);
    $display("ERROR: the test did not finish within 1 ms");
    $fatal(1);
  end

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------
  int cases;

  task automatic check_read(input string name, input logic [31:0] data, input bit done);
    cases += 1;
    if (!done) begin
      report($sformatf("%s: the read did not finish", name));
    end else if (!performed) begin
      report($sformatf("%s: the core never performed the read", name));
    end else if (data !== performed_count || read_pulses != 1) begin
      report($sformatf("%s: HIT_COUNT read 0x%08h, the core read 0x%08h, %0d read gate pulses",
                       name, data, performed_count, read_pulses));
    end else begin
      $display("register_block_tb: %s: HIT_COUNT 0x%08h", name, data);
    end
  endtask

  task automatic read_across_reset(input string name, input int first, input int second,
                                   input int early);
    logic [31:0] data;
    bit          done;
    int          order[LEAVES];

    order = '{first, second};
    fork
      host_read(ADDRESS_HIT_COUNT, data, done);
      reset_during_read(order, early);
    join
    @(negedge clk);
    rst_n = 1'b1;
    check_read($sformatf("%s (%s, then %s, %0d before the edge)", name, leaf_name(first),
                         leaf_name(second), early), data, done);

    // Let the counter move away from zero before the next read
    repeat (20 + random_below(20)) @(posedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Test
  // --------------------------------------------------------------------------
  initial begin
    logic [31:0] data;
    bit          done;

    errors         = 0;
    cases          = 0;
    performed      = 1'b0;
    read_pulses    = 0;
    reg_req        = 1'b0;
    reg_write      = 1'b0;
    reg_addr       = '0;
    reg_wdata      = '0;
    event_cu       = 1'b0;
    event_subblock = 1'b0;
    event_hits     = '0;
    event_misses   = '0;
    event_replay   = '0;
    event_stall    = 1'b0;
    error_flags    = '0;

    rst_n      = 1'b0;
    port_rst_n = 1'b0;
    repeat (3) @(posedge reg_clk);
    @(negedge reg_clk);
    port_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (30) @(posedge clk);

    // Read without a reset
    host_read(ADDRESS_HIT_COUNT, data, done);
    check_read("plain read", data, done);
    repeat (20) @(posedge clk);

    // acknowledge_level clears before the edge and request_synced after it,
    // which opens the read gate at the edge
    read_across_reset("acknowledge first", ACKNOWLEDGE_LEVEL, REQUEST_SYNCED, 1);

    // Reverse order, request_synced before the edge
    read_across_reset("request first", REQUEST_SYNCED, ACKNOWLEDGE_LEVEL, 1);

    // Both before the edge, in either order
    read_across_reset("both early", ACKNOWLEDGE_LEVEL, REQUEST_SYNCED, 2);
    read_across_reset("both early", REQUEST_SYNCED, ACKNOWLEDGE_LEVEL, 2);

    // Both after the edge, in either order
    read_across_reset("both late", ACKNOWLEDGE_LEVEL, REQUEST_SYNCED, 0);
    read_across_reset("both late", REQUEST_SYNCED, ACKNOWLEDGE_LEVEL, 0);

    // Read after the resets
    host_read(ADDRESS_HIT_COUNT, data, done);
    check_read("plain read after the resets", data, done);

    $display("register_block_tb: %0d reads", cases);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
