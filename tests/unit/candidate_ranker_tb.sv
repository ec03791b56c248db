// ============================================================================
// candidate_ranker_tb.sv : candidate ranker against a plain reference
// ============================================================================
`timescale 1ns/1ps

module candidate_ranker_tb;
  import fetch_pkg::*;

  localparam int RANDOM_CASES = 200000;
  localparam int SHOWN_ERRORS = 10;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic [LINES-1:0]                 replaceable;
  logic [LINES-1:0]                 at_or_after;
  logic [CANDIDATES-1:0][LINES-1:0] candidate;
  logic [4:1]                       available;
  logic [CANDIDATES-1:0][LINES-1:0] after;

  candidate_ranker dut (
    .replaceable (replaceable),
    .at_or_after (at_or_after),
    .candidate   (candidate),
    .available   (available),
    .after       (after)
  );

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------
  int unsigned random_state = 32'h6C8E9CF5;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // --------------------------------------------------------------------------
  // Reference
  // --------------------------------------------------------------------------
  // The candidates are the replaceable lines taken in order from the pointer
  // up to line 31 and then from line 0. The mask after a candidate holds the
  // lines above it. Pointer 32 stands for the empty mask, which ranks from
  // line 0.
  int errors;
  int cases;

  function automatic logic [LINES-1:0] pointer_mask(input int pointer);
    logic [LINES-1:0] mask;
    for (int line = 0; line < LINES; line++) begin
      mask[line] = (line >= pointer);
    end
    return mask;
  endfunction

  task automatic check_case(input logic [LINES-1:0] lines, input int pointer);
    int                               order[$];
    int                               start;
    logic [4:1]                       expected_available;
    logic [CANDIDATES-1:0][LINES-1:0] expected_candidate;
    logic [CANDIDATES-1:0][LINES-1:0] expected_after;
    logic [CANDIDATES-1:0]            exists;

    replaceable = lines;
    at_or_after = pointer_mask(pointer);
    #1;

    start = (pointer == LINES) ? 0 : pointer;
    for (int step = 0; step < LINES; step++) begin
      int line;
      line = (start + step) % LINES;
      if (lines[line]) begin
        order.push_back(line);
      end
    end

    for (int count = 1; count <= 4; count++) begin
      expected_available[count] = (order.size() >= count);
    end
    for (int index = 0; index < CANDIDATES; index++) begin
      exists[index]             = (order.size() > index);
      expected_candidate[index] = '0;
      expected_after[index]     = '0;
      if (exists[index]) begin
        expected_candidate[index][order[index]] = 1'b1;
        for (int line = order[index] + 1; line < LINES; line++) begin
          expected_after[index][line] = 1'b1;
        end
      end
    end

    // The mask after a candidate that does not exist is never used
    cases += 1;
    if (available !== expected_available || candidate !== expected_candidate) begin
      errors += 1;
      if (errors <= SHOWN_ERRORS) begin
        $display("ERROR: replaceable %h pointer %0d: available %b candidates %h, expected %b %h",
                 lines, pointer, available, candidate, expected_available, expected_candidate);
      end
    end
    for (int index = 0; index < CANDIDATES; index++) begin
      if (exists[index] && after[index] !== expected_after[index]) begin
        errors += 1;
        if (errors <= SHOWN_ERRORS) begin
          $display("ERROR: replaceable %h pointer %0d: mask after candidate %0d (line %0d) %h, expected %h",
                   lines, pointer, index, order[index], after[index], expected_after[index]);
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------
  function automatic logic [LINES-1:0] random_lines(input int density);
    logic [LINES-1:0] lines;
    for (int line = 0; line < LINES; line++) begin
      lines[line] = ((next_random() % 32) < density);
    end
    return lines;
  endfunction

  initial begin
    errors = 0;
    cases  = 0;

    // Every set of up to three replaceable lines at every pointer, and the
    // same sets as the only lines that cannot be replaced
    for (int pointer = 0; pointer <= LINES; pointer++) begin
      check_case('0, pointer);
      check_case('1, pointer);
      for (int first = 0; first < LINES; first++) begin
        logic [LINES-1:0] one;
        one = LINES'(1) << first;
        check_case(one, pointer);
        check_case(~one, pointer);
        for (int second = first + 1; second < LINES; second++) begin
          logic [LINES-1:0] two;
          two = one | (LINES'(1) << second);
          check_case(two, pointer);
          check_case(~two, pointer);
          for (int third = second + 1; third < LINES; third++) begin
            logic [LINES-1:0] three;
            three = two | (LINES'(1) << third);
            check_case(three, pointer);
            check_case(~three, pointer);
          end
        end
      end
    end

    // Random sets from sparse to dense
    for (int trial = 0; trial < RANDOM_CASES; trial++) begin
      check_case(random_lines(1 + int'(next_random() % 31)), int'(next_random() % (LINES + 1)));
    end

    $display("candidate_ranker_tb: %0d cases", cases);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
