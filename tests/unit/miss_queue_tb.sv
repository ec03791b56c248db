// ============================================================================
// miss_queue_tb.sv : miss queue against a request list in loop order
// ============================================================================
`timescale 1ns/1ps

module miss_queue_tb;
  import fetch_pkg::*;

  localparam int CYCLES       = 200000;
  localparam int SHOWN_ERRORS = 10;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic                clk;
  logic                rst_n;
  logic [3:0]          miss_valid;
  line_request_t [3:0] miss;
  logic [5:0]          fabric_base;
  logic                fabric_req_valid;
  logic                fabric_req_ready;
  logic [31:0]         fabric_req_addr;
  logic                sent;
  logic [4:0]          sent_slot;
  logic                sent_parity;
  logic                idle;

  miss_queue dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .miss_valid       (miss_valid),
    .miss             (miss),
    .fabric_base      (fabric_base),
    .fabric_req_valid (fabric_req_valid),
    .fabric_req_ready (fabric_req_ready),
    .fabric_req_addr  (fabric_req_addr),
    .sent             (sent),
    .sent_slot        (sent_slot),
    .sent_parity      (sent_parity),
    .idle             (idle)
  );

  initial begin
    clk = 1'b0;
    forever #6.25 clk = ~clk;
  end

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------
  int unsigned random_state = 32'h1F3D5B79;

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
  // Reference list of requests
  // --------------------------------------------------------------------------
  // The loop keeps at most eight lines pending, so it never pushes more than
  // the queue has room for. Unused miss records carry random words.
  line_request_t expected[$];
  logic [5:0]    held_base;
  int            errors;
  int            pushed;
  int            requests;
  int            full_cycles;
  int            ready_percent;
  int            push_percent;

  function automatic void report(input string text);
    errors += 1;
    if (errors <= SHOWN_ERRORS) begin
      $display("ERROR: %s", text);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Check and drive, at the edges
  // --------------------------------------------------------------------------
  // New inputs go out with the flops' update, as the loop's would, so that the
  // queue's own invariant sees them together with the new count
  always @(posedge clk) begin
    if (rst_n) begin
      logic          valid_expected;
      line_request_t head;

      valid_expected = (expected.size() != 0);
      if (fabric_req_valid !== valid_expected || idle !== !valid_expected) begin
        report($sformatf("request valid %b idle %b with %0d requests queued",
                         fabric_req_valid, idle, expected.size()));
      end

      if (valid_expected) begin
        head = expected[0];
        if (fabric_req_addr !== {held_base, head.buffer, head.line_y, head.line_x, 8'd0}
            || sent_slot !== head.slot || sent_parity !== head.line_x[0]) begin
          report($sformatf("request %0d: address %h slot %0d, expected %h slot %0d", requests,
                           fabric_req_addr, sent_slot,
                           {held_base, head.buffer, head.line_y, head.line_x, 8'd0}, head.slot));
        end
      end
      if (sent !== (valid_expected && fabric_req_ready)) begin
        report($sformatf("sent %b with valid %b and ready %b", sent, valid_expected,
                         fabric_req_ready));
      end

      // The base is taken while no request waits, and again as one leaves
      if (!valid_expected || fabric_req_ready) begin
        held_base = fabric_base;
      end
      if (valid_expected && fabric_req_ready) begin
        void'(expected.pop_front());
        requests += 1;
      end

      for (int order = 0; order < 4; order++) begin
        if (miss_valid[order]) begin
          expected.push_back(miss[order]);
          pushed += 1;
        end
      end
      if (expected.size() == PENDING_LIMIT) begin
        full_cycles += 1;
      end

      drive();
    end
  end

  task automatic drive();
    int                  room;
    int                  count;
    line_request_t [3:0] records;

    for (int order = 0; order < 4; order++) begin
      records[order] = line_request_t'({next_random(), next_random()});
    end
    room  = PENDING_LIMIT - expected.size();
    count = (random_below(100) < push_percent) ? 1 + random_below(4) : 0;
    count = (count > room) ? room : count;

    miss             <= records;
    miss_valid       <= 4'((1 << count) - 1);
    fabric_req_ready <= (random_below(100) < ready_percent);
    if (random_below(50) == 0) begin
      fabric_base <= 6'(next_random());
    end
  endtask

  // --------------------------------------------------------------------------
  // Test
  // --------------------------------------------------------------------------
  initial begin
    errors           = 0;
    pushed           = 0;
    requests         = 0;
    full_cycles      = 0;
    miss_valid       = 4'd0;
    miss             = '0;
    fabric_base      = 6'h2D;
    held_base        = 6'h2D;
    fabric_req_ready = 1'b0;
    ready_percent    = 50;
    push_percent     = 40;

    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // Phases from a stalled fabric to a free one, so that the queue runs
    // full at every write pointer
    for (int phase = 0; phase < 20; phase++) begin
      ready_percent = (phase % 4 == 0) ? 5 : (phase % 4 == 1) ? 30 : (phase % 4 == 2) ? 60 : 95;
      push_percent  = (phase % 5 == 0) ? 15 : 50 + 10 * (phase % 5);
      repeat (CYCLES / 20) @(posedge clk);
    end

    // Drain
    push_percent  = 0;
    ready_percent = 100;
    repeat (20) @(posedge clk);
    if (expected.size() != 0 || !idle) begin
      report($sformatf("%0d requests left after the drain", expected.size()));
    end

    $display("miss_queue_tb: %0d lines pushed, %0d requests, %0d cycles full", pushed, requests,
             full_cycles);
    if (full_cycles == 0) begin
      report("the queue never ran full");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
