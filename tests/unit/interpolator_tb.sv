// ============================================================================
// interpolator_tb.sv : interpolator samples against the standard's rounding
// ============================================================================
`timescale 1ns/1ps

module interpolator_tb;
  import luma_inter_pkg::*;

  localparam int FILTER_COLUMNS   = 4;
  localparam int GROUPS           = 8 / FILTER_COLUMNS;
  localparam int SEGMENT_SAMPLES  = FILTER_COLUMNS + 7;
  localparam int READ_LATENCY     = 3;
  localparam int RANDOM_SUBBLOCKS = 512;
  localparam int SHOWN_ERRORS     = 10;
  localparam int CYCLE_LIMIT      = 200000;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic                           clk;
  logic                           rst_n;
  logic                           seg_valid;
  logic [SEGMENT_SAMPLES*8-1:0]   seg_samples;
  segment_info_t                  seg_info;
  logic                           seg_ready;
  logic                           pred_valid;
  logic                           pred_ready;
  logic [63:0]                    pred_data;
  logic [7:0]                     pred_x;
  logic [7:0]                     pred_y;
  logic [2:0]                     pred_row;
  logic                           pred_last;
  logic                           idle;

  interpolator #(
    .FILTER_COLUMNS (FILTER_COLUMNS)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .seg_valid   (seg_valid),
    .seg_samples (seg_samples),
    .seg_info    (seg_info),
    .seg_ready   (seg_ready),
    .pred_valid  (pred_valid),
    .pred_ready  (pred_ready),
    .pred_data   (pred_data),
    .pred_x      (pred_x),
    .pred_y      (pred_y),
    .pred_row    (pred_row),
    .pred_last   (pred_last),
    .idle        (idle)
  );

  initial begin
    clk = 1'b0;
    forever #6.25 clk = ~clk;
  end

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------
  int unsigned random_state = 32'h2E5A91C3;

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
  // Errors
  // --------------------------------------------------------------------------
  int errors;

  function automatic void report(input string text, input bit always_shown = 1'b0);
    errors += 1;
    if (errors <= SHOWN_ERRORS || always_shown) begin
      $display("ERROR: %s", text);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Reference
  // --------------------------------------------------------------------------
  localparam int TAPS [4][8] = '{
    '{ 0, 0,   0, 64,  0,   0, 0,  0},
    '{-1, 4, -10, 57, 19,  -7, 3, -1},
    '{-1, 4, -11, 40, 40, -11, 4, -1},
    '{-1, 3,  -7, 19, 57, -10, 4, -1}
  };

  class subblock_t;
    string name;
    int    lists;
    int    x8;
    int    y8;
    int    frac_x [2];
    int    frac_y [2];
    int    window [2][15][15];
  endclass

  function automatic int vertical_sum(input subblock_t block, input int list, input int row,
                                      input int column);
    int total;
    total = 0;
    for (int tap = 0; tap < 8; tap++) begin
      int horizontal;
      horizontal = 0;
      for (int step = 0; step < 8; step++) begin
        horizontal += TAPS[block.frac_x[list]][step] * block.window[list][row + tap][column + step];
      end
      total += TAPS[block.frac_y[list]][tap] * horizontal;
    end
    return total;
  endfunction

  function automatic int clip(input int value);
    return (value < 0) ? 0 : (value > 255) ? 255 : value;
  endfunction

  // Each list is rounded and clipped to a sample on its own
  function automatic int standard_sample(input subblock_t block, input int row, input int column);
    int list_sample [2];
    for (int list = 0; list < block.lists; list++) begin
      list_sample[list] = clip((vertical_sum(block, list, row, column) + 2048) >>> 12);
    end
    return (block.lists == 1) ? list_sample[0] : (list_sample[0] + list_sample[1] + 1) >> 1;
  endfunction

  // Rounding through an intermediate q = (v + 32) >> 6 for each list, used
  // only to show that a directed case tells it apart from the standard's
  function automatic int q_rounded_sample(input subblock_t block, input int row, input int column);
    int q [2];
    for (int list = 0; list < block.lists; list++) begin
      q[list] = (vertical_sum(block, list, row, column) + 32) >>> 6;
    end
    return (block.lists == 1) ? clip((q[0] + 32) >>> 6) : clip((q[0] + q[1] + 64) >>> 7);
  endfunction

  // --------------------------------------------------------------------------
  // Segments and expected rows
  // --------------------------------------------------------------------------
  typedef struct packed {
    segment_info_t                info;
    logic [SEGMENT_SAMPLES*8-1:0] samples;
  } segment_t;

  typedef struct {
    string       name;
    bit          directed;
    logic [7:0]  x8;
    logic [7:0]  y8;
    logic [2:0]  row;
    logic [63:0] data;
  } row_t;

  segment_t segments[$];
  row_t     expected[$];
  int       subblocks;
  int       bi_subblocks;

  // Lists in order 0 then 1, rows 0 to 14 of the window, column groups left
  // to right, as the read sequencer issues them
  function automatic void add_subblock(input subblock_t block, input int uni_list,
                                      input bit directed);
    for (int list = 0; list < block.lists; list++) begin
      for (int row = 0; row < 15; row++) begin
        for (int group = 0; group < GROUPS; group++) begin
          segment_t segment;
          segment.info        = '0;
          segment.info.frac_x = 2'(block.frac_x[list]);
          segment.info.frac_y = 2'(block.frac_y[list]);
          segment.info.row    = 4'(row);
          segment.info.group  = 1'(group);
          segment.info.list   = (block.lists == 2) ? 1'(list) : 1'(uni_list);
          segment.info.bi     = (block.lists == 2);
          segment.info.x8     = 8'(block.x8);
          segment.info.y8     = 8'(block.y8);
          for (int sample = 0; sample < SEGMENT_SAMPLES; sample++) begin
            segment.samples[sample*8 +: 8] =
              8'(block.window[list][row][group * FILTER_COLUMNS + sample]);
          end
          segments.push_back(segment);
        end
      end
    end

    for (int row = 0; row < 8; row++) begin
      row_t output_row;
      output_row.name     = block.name;
      output_row.directed = directed;
      output_row.x8       = 8'(block.x8);
      output_row.y8       = 8'(block.y8);
      output_row.row      = 3'(row);
      for (int column = 0; column < 8; column++) begin
        output_row.data[column*8 +: 8] = 8'(standard_sample(block, row, column));
      end
      expected.push_back(output_row);
    end

    subblocks += 1;
    bi_subblocks += (block.lists == 2);
  endfunction

  // --------------------------------------------------------------------------
  // Directed cases
  // --------------------------------------------------------------------------
  task automatic read_token(input int file, output string token, output bit found);
    string rest;
    found = 1'b0;
    while (!found) begin
      if ($fscanf(file, "%s", token) != 1) begin
        return;
      end
      if (token.substr(0, 0) == "#") begin
        void'($fgets(rest, file));
      end else begin
        found = 1'b1;
      end
    end
  endtask

  task automatic read_number(input int file, input bit hex, input string what, output int value);
    string token;
    bit    found;
    int    count;
    read_token(file, token, found);
    count = 0;
    if (found) begin
      count = hex ? $sscanf(token, "%h", value) : $sscanf(token, "%d", value);
    end
    if (count != 1) begin
      report($sformatf("case file: %s missing or not a number", what));
      value = 0;
    end
  endtask

  task automatic load_cases(input string path);
    int    file;
    int    cases;
    string token;
    bit    found;

    file = $fopen(path, "r");
    if (file == 0) begin
      report($sformatf("case file %s cannot be opened", path));
      return;
    end

    cases = 0;
    forever begin
      subblock_t block;
      int        standard;
      int        q_rounded;
      int        target [2];

      read_token(file, token, found);
      if (!found) break;
      if (token != "case") begin
        report($sformatf("case file: '%s' where a case begins", token));
        break;
      end

      block = new();
      read_token(file, block.name, found);
      read_number(file, 1'b0, "list count", block.lists);
      read_number(file, 1'b0, "standard sample", standard);
      read_number(file, 1'b0, "sample through q", q_rounded);
      if (block.lists < 1 || block.lists > 2) begin
        report($sformatf("case %s: %0d lists", block.name, block.lists));
        break;
      end

      for (int list = 0; list < block.lists; list++) begin
        read_token(file, token, found);
        if (token != "list") begin
          report($sformatf("case %s: '%s' where list %0d begins", block.name, token, list));
          break;
        end
        read_number(file, 1'b0, "phase", block.frac_x[list]);
        read_number(file, 1'b0, "phase", block.frac_y[list]);
        read_number(file, 1'b0, "vertical sum", target[list]);
        for (int row = 0; row < 15; row++) begin
          for (int column = 0; column < 15; column++) begin
            read_number(file, 1'b1, "sample", block.window[list][row][column]);
          end
        end
      end
      if (errors != 0) break;

      // The window must give what the case states, or it shows nothing
      for (int list = 0; list < block.lists; list++) begin
        if (vertical_sum(block, list, 0, 0) != target[list]) begin
          report($sformatf("case %s list %0d: window gives v = %0d, stated %0d", block.name, list,
                           vertical_sum(block, list, 0, 0), target[list]));
        end
      end
      if (standard_sample(block, 0, 0) != standard || q_rounded_sample(block, 0, 0) != q_rounded
          || standard == q_rounded) begin
        report($sformatf("case %s: window gives %0d, and %0d through q, stated %0d and %0d",
                         block.name, standard_sample(block, 0, 0), q_rounded_sample(block, 0, 0),
                         standard, q_rounded));
      end

      block.x8 = cases;
      block.y8 = 8'hD0;
      add_subblock(block, 0, 1'b1);
      cases += 1;
    end
    $fclose(file);

    $display("interpolator_tb: %0d directed cases from %s", cases, path);
    if (cases == 0) begin
      report("no directed case was read");
    end
  endtask

  // --------------------------------------------------------------------------
  // Random subblocks
  // --------------------------------------------------------------------------
  // Windows are uniform, only 0 and 255, a mix of both, or near one value,
  // so that lists overshoot and clip as well as round. The last two styles
  // give row 0, column 0 the largest and the smallest v of its phases, the
  // ends of the vertical sum's range.
  function automatic void fill_window(input subblock_t block, input int list);
    int style;
    int centre;
    int weight;
    style  = random_below(6);
    centre = random_below(256);
    for (int row = 0; row < 15; row++) begin
      for (int column = 0; column < 15; column++) begin
        weight = TAPS[block.frac_y[list]][row % 8] * TAPS[block.frac_x[list]][column % 8];
        case (style)
          0:       block.window[list][row][column] = random_below(256);
          1:       block.window[list][row][column] = random_below(2) * 255;
          2:       block.window[list][row][column] = random_below(3) == 0 ? random_below(2) * 255
                                                                          : random_below(256);
          3:       block.window[list][row][column] = clip(centre + random_below(17) - 8);
          4:       block.window[list][row][column] = (weight > 0) ? 255 : 0;
          default: block.window[list][row][column] = (weight < 0) ? 255 : 0;
        endcase
      end
    end
  endfunction

  // Every phase pair of list 0 comes in both uni and bi blocks, and list 1
  // steps through the pairs on its own
  function automatic void add_random_subblocks();
    for (int index = 0; index < RANDOM_SUBBLOCKS; index++) begin
      subblock_t block;
      int        uni_list;
      block           = new();
      block.name      = $sformatf("random %0d", index);
      block.lists     = 1 + (index / 16) % 2;
      block.x8        = index % 256;
      block.y8        = index / 256;
      block.frac_x[0] = index % 4;
      block.frac_y[0] = (index / 4) % 4;
      block.frac_x[1] = (index / 32) % 4;
      block.frac_y[1] = (index / 128) % 4;
      uni_list        = random_below(2);
      for (int list = 0; list < block.lists; list++) begin
        fill_window(block, list);
      end
      add_subblock(block, uni_list, 1'b0);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Segment issue
  // --------------------------------------------------------------------------
  // A segment is issued in a cycle with seg_ready high and reaches seg_valid
  // READ_LATENCY cycles later, as through the cache banks and the aligner
  segment_t issued [READ_LATENCY-1];
  bit       issued_valid [READ_LATENCY-1];
  int       issue_percent;
  int       ready_percent;
  int       rows_seen;

  always @(posedge clk) begin
    if (rst_n) begin
      bit issue;
      issue = seg_ready && segments.size() != 0 && random_below(100) < issue_percent;

      seg_valid <= issued_valid[READ_LATENCY-2];
      seg_info  <= issued[READ_LATENCY-2].info;
      if (issued_valid[READ_LATENCY-2]) begin
        seg_samples <= issued[READ_LATENCY-2].samples;
      end else begin
        seg_samples <= (SEGMENT_SAMPLES*8)'({next_random(), next_random(), next_random()});
      end
      for (int stage = READ_LATENCY - 2; stage > 0; stage--) begin
        issued[stage]       = issued[stage-1];
        issued_valid[stage] = issued_valid[stage-1];
      end
      issued_valid[0] = issue;
      if (issue) begin
        issued[0] = segments.pop_front();
      end

      pred_ready <= random_below(100) < ready_percent;
    end
  end

  // --------------------------------------------------------------------------
  // Prediction check
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (rst_n && pred_valid && pred_ready) begin
      if (expected.size() == 0) begin
        report($sformatf("row %0d of subblock (%0d, %0d) with no row expected", pred_row, pred_x,
                         pred_y));
      end else begin
        row_t want;
        want = expected.pop_front();
        if (pred_x !== want.x8 || pred_y !== want.y8 || pred_row !== want.row
            || pred_last !== (want.row == 3'd7)) begin
          report($sformatf("%s: row %0d of (%0d, %0d) last %b, expected row %0d of (%0d, %0d)",
                           want.name, pred_row, pred_x, pred_y, pred_last, want.row, want.x8,
                           want.y8));
        end
        for (int column = 0; column < 8; column++) begin
          if (pred_data[column*8 +: 8] !== want.data[column*8 +: 8]) begin
            report($sformatf("%s: row %0d column %0d gives %0d, expected %0d", want.name,
                             want.row, column, pred_data[column*8 +: 8],
                             want.data[column*8 +: 8]),
                   want.directed && want.row == 3'd0 && column == 0);
          end
        end
      end
      rows_seen += 1;
    end
  end

  // --------------------------------------------------------------------------
  // Test
  // --------------------------------------------------------------------------
  initial begin
    string path;
    int    cycles;
    int    rows_expected;

    errors        = 0;
    subblocks     = 0;
    bi_subblocks  = 0;
    rows_seen     = 0;
    issue_percent = 100;
    ready_percent = 100;
    seg_valid     = 1'b0;
    seg_samples   = '0;
    seg_info      = '0;
    pred_ready    = 1'b0;
    for (int stage = 0; stage < READ_LATENCY - 1; stage++) begin
      issued_valid[stage] = 1'b0;
    end

    path = "tests/cases/interpolator_rounding.txt";
    void'($value$plusargs("cases=%s", path));
    load_cases(path);
    add_random_subblocks();
    rows_expected = expected.size();

    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // Free flow first, then gaps on both sides so that the output queue
    // fills and the credit holds segments back
    cycles = 0;
    while ((segments.size() != 0 || expected.size() != 0) && cycles < CYCLE_LIMIT) begin
      @(posedge clk);
      cycles += 1;
      if (cycles % 2000 == 0) begin
        issue_percent = 40 + random_below(61);
        ready_percent = (random_below(3) == 0) ? 10 : 30 + random_below(71);
      end
    end
    repeat (10) @(posedge clk);

    if (segments.size() != 0 || expected.size() != 0) begin
      report($sformatf("%0d segments unsent and %0d rows missing after %0d cycles",
                       segments.size(), expected.size(), cycles));
    end
    if (!idle) begin
      report("idle is low after the last row");
    end

    $display("interpolator_tb: %0d subblocks (%0d bi), %0d of %0d rows in %0d cycles", subblocks,
             bi_subblocks, rows_seen, rows_expected, cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
