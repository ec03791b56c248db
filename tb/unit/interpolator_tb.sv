// ============================================================================
// interpolator_tb.sv : unit testbench of the interpolator
// ============================================================================
`timescale 1ns/1ps

module interpolator_tb;
  import luma_inter_pkg::*;

  parameter int FILTER_COLUMNS = 4;

  localparam int GROUPS       = 8 / FILTER_COLUMNS;
  localparam int SEGMENT_BITS = (FILTER_COLUMNS + 7) * 8;

  // Edges from the take of a job's first segment to the first edge at which
  // pred_valid is sampled high. Row 7 of the last group is taken 8 GROUPS - 1
  // edges later, and the vertical result, the output register and the port
  // add one edge each.
  localparam int TAKE_TO_ROW = 8 * GROUPS + 2;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic                    clk;
  logic                    rst_n;
  logic                    seg_valid;
  logic [SEGMENT_BITS-1:0] seg_samples;
  segment_info_t           seg_info;
  logic                    seg_ready;
  logic                    pred_valid;
  logic                    pred_ready;
  logic [63:0]             pred_data;
  logic [7:0]              pred_x;
  logic [7:0]              pred_y;
  logic [2:0]              pred_row;
  logic                    pred_last;
  logic                    idle;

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
  // Reference model
  // --------------------------------------------------------------------------
  // A fixed xorshift generator gives the same run in every simulator
  class reference_model;
    int unsigned state;
    int          window [15][15];
    int          q [2][8][8];
    int          wide_results;

    localparam int TAPS [4][8] = '{
      '{ 0, 0,   0, 64,  0,   0, 0,  0},
      '{-1, 4, -10, 57, 19,  -7, 3, -1},
      '{-1, 4, -11, 40, 40, -11, 4, -1},
      '{-1, 3,  -7, 19, 57, -10, 4, -1}
    };

    function new(input int seed);
      state        = 32'h9E37_79B9 ^ seed;
      wide_results = 0;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int below(input int limit);
      return int'(next() % limit);
    endfunction

    // Random samples, or the pattern that drives q of column 0, row 0 to its
    // largest or smallest value at half-sample phases
    function void fill_window(input int pattern);
      for (int row = 0; row < 15; row++) begin
        for (int column = 0; column < 15; column++) begin
          window[row][column] = below(256);
          if (pattern != 0 && row < 8 && column < 8) begin
            window[row][column] = (((TAPS[2][row] > 0) == (TAPS[2][column] > 0)) == (pattern > 0)) ? 255 : 0;
          end
        end
      end
    endfunction

    // q(n, c) of one list, exactly as the formulas state
    function void filter_window(input int list, input int frac_x, input int frac_y);
      int horizontal [15][8];
      int vertical;

      for (int row = 0; row < 15; row++) begin
        for (int column = 0; column < 8; column++) begin
          horizontal[row][column] = 0;
          for (int k = 0; k < 8; k++) begin
            horizontal[row][column] += TAPS[frac_x][k] * window[row][column + k];
          end
        end
      end

      for (int row = 0; row < 8; row++) begin
        for (int column = 0; column < 8; column++) begin
          vertical = 0;
          for (int k = 0; k < 8; k++) begin
            vertical += TAPS[frac_y][k] * horizontal[row + k][column];
          end
          q[list][row][column] = (vertical + 32) >>> 6;
          if (q[list][row][column] > 32767) begin
            wide_results++;
          end
        end
      end
    endfunction

    function int clip(input int value);
      if (value < 0) return 0;
      if (value > 255) return 255;
      return value;
    endfunction

    function logic [63:0] predicted_row(input int bi, input int list, input int row);
      logic [63:0] data;
      for (int column = 0; column < 8; column++) begin
        if (bi != 0) begin
          data[column*8 +: 8] = 8'(clip((q[0][row][column] + q[1][row][column] + 64) >>> 7));
        end else begin
          data[column*8 +: 8] = 8'(clip((q[list][row][column] + 32) >>> 6));
        end
      end
      return data;
    endfunction
  endclass

  reference_model model;
  int             jobs_queued;

  // --------------------------------------------------------------------------
  // Stimulus and expectations
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [SEGMENT_BITS-1:0] samples;
    segment_info_t           info;
    logic                    first;
  } segment_t;

  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  x8;
    logic [7:0]  y8;
    logic [2:0]  row;
    logic [1:0]  jobs;
  } row_t;

  segment_t segment_queue [$];
  row_t     expected_rows [$];
  int       extreme_jobs;
  int       bi_subblocks;
  int       uni_subblocks;

  task automatic queue_job(input int list, input int bi, input int x8, input int y8,
                           input int frac_x, input int frac_y);
    for (int row = 0; row < 15; row++) begin
      for (int group = 0; group < GROUPS; group++) begin
        segment_t segment;
        for (int index = 0; index < FILTER_COLUMNS + 7; index++) begin
          segment.samples[index*8 +: 8] = 8'(model.window[row][group * FILTER_COLUMNS + index]);
        end
        segment.info.frac_x = 2'(frac_x);
        segment.info.frac_y = 2'(frac_y);
        segment.info.row    = 4'(row);
        segment.info.group  = 1'(group);
        segment.info.list   = 1'(list);
        segment.info.bi     = 1'(bi);
        segment.info.x8     = 8'(x8);
        segment.info.y8     = 8'(y8);
        segment.first       = (row == 0) && (group == 0);
        segment_queue.push_back(segment);
      end
    end
    jobs_queued++;
  endtask

  // One subblock: a uni job on a random list, or a list-0 and a list-1 job.
  // A fixed phase pair from 0 to 15 gives a uni list-0 job with those phases.
  task automatic queue_subblock(input int bi_percent, input int extreme_percent, input int fixed_phases);
    bit bi;
    int x8;
    int y8;
    int first_list;
    int lists;
    int frac_x;
    int frac_y;
    int pattern;

    bi         = (fixed_phases < 0) && (model.below(100) < bi_percent);
    x8         = model.below(256);
    y8         = model.below(256);
    first_list = (bi || fixed_phases >= 0) ? 0 : model.below(2);
    lists      = bi ? 2 : 1;

    for (int list = first_list; list < first_list + lists; list++) begin
      frac_x  = (model.below(4) == 0) ? 0 : model.below(4);
      frac_y  = (model.below(4) == 0) ? 0 : model.below(4);
      pattern = 0;

      if (fixed_phases >= 0) begin
        frac_x = fixed_phases % 4;
        frac_y = fixed_phases / 4;
      end else if (model.below(100) < extreme_percent) begin
        frac_x  = 2;
        frac_y  = 2;
        pattern = (model.below(2) == 0) ? 1 : -1;
        extreme_jobs++;
      end

      model.fill_window(pattern);
      model.filter_window(list, frac_x, frac_y);
      queue_job(list, int'(bi), x8, y8, frac_x, frac_y);
    end

    for (int row = 0; row < 8; row++) begin
      row_t expected;
      expected.data = model.predicted_row(int'(bi), first_list, row);
      expected.x8   = 8'(x8);
      expected.y8   = 8'(y8);
      expected.row  = 3'(row);
      expected.jobs = 2'(lists);
      expected_rows.push_back(expected);
    end

    if (bi) begin
      bi_subblocks++;
    end else begin
      uni_subblocks++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Fetch side and port side, driven at the falling edge
  // --------------------------------------------------------------------------
  int       cycle;
  int       errors;
  int       rows_checked;
  int       active_jobs;
  int       issue_percent;
  int       ready_percent;
  logic     check_idle;
  logic     expect_ready;
  int       ready_low_cycles;
  segment_t read_pipe [3];
  logic     pipe_valid [3];
  logic     previous_offer;
  row_t     previous_beat;
  int       first_take_edge;
  int       last_take_edge;
  int       first_row_edge;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic clear_expectations();
    segment_queue.delete();
    expected_rows.delete();
    for (int stage = 0; stage < 3; stage++) begin
      pipe_valid[stage] = 1'b0;
    end
    active_jobs    = 0;
    previous_offer = 1'b0;
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("MISMATCH cycle %0d: %s", cycle, message);
    end
  endtask

  // One cycle of the bench: checks of this cycle's outputs, then the inputs
  // up to the next rising edge
  task automatic step();
    logic     transfer;
    segment_t presented;
    logic     present;

    @(negedge clk);

    // Reset
    if (!rst_n) begin
      if (seg_ready || pred_valid) begin
        fail("ready or valid high in reset");
      end
      seg_valid  = 1'b0;
      pred_ready = 1'(model.below(2));
      return;
    end

    // Idle follows the jobs whose first segment was taken and whose last row
    // has not left
    if (check_idle && (idle != (active_jobs == 0))) begin
      fail($sformatf("idle %0d with %0d jobs in progress", idle, active_jobs));
    end

    // Port protocol
    if (previous_offer && !(pred_valid && {pred_data, pred_x, pred_y, pred_row, 2'b00} == previous_beat)) begin
      fail("prediction beat dropped or changed before its transfer");
    end

    if (expect_ready && !seg_ready) begin
      ready_low_cycles++;
    end

    // Port side
    pred_ready = 1'(model.below(100) < ready_percent);
    transfer   = pred_valid & pred_ready;

    if (pred_valid && first_row_edge < 0) begin
      first_row_edge = cycle + 1;
    end

    if (transfer) begin
      row_t expected;
      if (expected_rows.size() == 0) begin
        fail("unexpected prediction row");
      end else begin
        expected = expected_rows.pop_front();
        if (pred_data != expected.data || pred_x != expected.x8 || pred_y != expected.y8
            || pred_row != expected.row || pred_last != (expected.row == 3'd7)) begin
          fail($sformatf("row %0d of (%0d, %0d): got %h, expected %h of row %0d of (%0d, %0d)",
                         pred_row, pred_x, pred_y, pred_data, expected.data, expected.row,
                         expected.x8, expected.y8));
        end
        if (expected.row == 3'd7) begin
          active_jobs -= int'(expected.jobs);
        end
        rows_checked++;
      end
    end

    previous_offer = pred_valid & ~pred_ready;
    previous_beat  = {pred_data, pred_x, pred_y, pred_row, 2'b00};

    // Fetch side: the read of this cycle is presented three cycles later
    present   = pipe_valid[2];
    presented = read_pipe[2];
    for (int stage = 2; stage > 0; stage--) begin
      pipe_valid[stage] = pipe_valid[stage-1];
      read_pipe[stage]  = read_pipe[stage-1];
    end
    pipe_valid[0] = 1'b0;

    if (seg_ready && segment_queue.size() != 0 && model.below(100) < issue_percent) begin
      pipe_valid[0] = 1'b1;
      read_pipe[0]  = segment_queue.pop_front();
    end

    seg_valid   = present;
    seg_samples = present ? presented.samples
                          : SEGMENT_BITS'({model.next(), model.next(), model.next(), model.next()});
    seg_info    = present ? presented.info : $bits(segment_info_t)'(model.next());

    if (present) begin
      last_take_edge = cycle + 1;
    end

    if (present && presented.first) begin
      active_jobs++;
      if (first_take_edge < 0) begin
        first_take_edge = cycle + 1;
      end
    end
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while ((segment_queue.size() != 0 || expected_rows.size() != 0) && waited < 100000) begin
      step();
      waited++;
    end
    repeat (4) step();
    if (expected_rows.size() != 0) begin
      fail($sformatf("%0d rows never arrived", expected_rows.size()));
    end
  endtask

  // --------------------------------------------------------------------------
  // Test sequence
  // --------------------------------------------------------------------------
  localparam int ISSUE_PERCENT [4] = '{90, 60, 100, 100};
  localparam int READY_PERCENT [4] = '{70, 40, 15, 95};

  initial begin
    int seed;
    int stream_start;
    int latencies_checked;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    model = new(seed);

    errors            = 0;
    rows_checked      = 0;
    extreme_jobs      = 0;
    bi_subblocks      = 0;
    uni_subblocks     = 0;
    ready_low_cycles  = 0;
    latencies_checked = 0;
    jobs_queued       = 0;
    check_idle        = 1'b0;
    expect_ready      = 1'b0;
    issue_percent     = 100;
    ready_percent     = 100;
    seg_valid         = 1'b0;
    seg_samples       = '0;
    seg_info          = '0;
    pred_ready        = 1'b0;
    rst_n             = 1'b0;
    first_take_edge   = -1;
    first_row_edge    = -1;
    clear_expectations();

    repeat (3) step();
    rst_n = 1'b1;
    step();
    if (!seg_ready) begin
      fail("seg_ready low in the first cycle after reset");
    end
    check_idle = 1'b1;

    // Latency of a lone uni job, at every phase pair, with the port ready
    for (int phases = 0; phases < 16; phases++) begin
      first_take_edge = -1;
      first_row_edge  = -1;
      queue_subblock(0, 0, phases);
      drain();
      if (first_row_edge - first_take_edge != TAKE_TO_ROW) begin
        fail($sformatf("segment-to-row latency %0d, expected %0d", first_row_edge - first_take_edge,
                       TAKE_TO_ROW));
      end
      latencies_checked++;
    end
    $display("segment to first row: %0d edges", first_row_edge - first_take_edge);

    // Sustained stream with the port ready: seg_ready must never fall
    stream_start = jobs_queued;
    for (int subblock = 0; subblock < 60; subblock++) begin
      queue_subblock(50, 5, -1);
    end
    first_take_edge = -1;
    expect_ready    = 1'b1;
    drain();
    expect_ready = 1'b0;
    $display("sustained stream: %0.2f cycles per list",
             real'(last_take_edge - first_take_edge + 1) / real'(jobs_queued - stream_start));
    if (ready_low_cycles != 0) begin
      fail($sformatf("seg_ready fell in %0d cycles of a stream with the port ready", ready_low_cycles));
    end

    // Random gaps and random pred_ready
    for (int phase = 0; phase < 4; phase++) begin
      issue_percent = ISSUE_PERCENT[phase];
      ready_percent = READY_PERCENT[phase];
      for (int subblock = 0; subblock < 50; subblock++) begin
        queue_subblock(50, 5, -1);
      end
      drain();
    end

    // Reset in mid-stream, then a stream from a clean state
    for (int subblock = 0; subblock < 10; subblock++) begin
      queue_subblock(50, 0, -1);
    end
    issue_percent = 100;
    ready_percent = 30;
    repeat (150) step();
    rst_n = 1'b0;
    repeat (3) step();
    clear_expectations();
    rst_n = 1'b1;
    step();
    if (!seg_ready) begin
      fail("seg_ready low in the first cycle after reset");
    end
    for (int subblock = 0; subblock < 20; subblock++) begin
      queue_subblock(50, 5, -1);
    end
    drain();

    if (!idle) begin
      fail("not idle after the last row");
    end

    $display("rows %0d, uni subblocks %0d, bi subblocks %0d, extreme jobs %0d, q above 32767 %0d",
             rows_checked, uni_subblocks, bi_subblocks, extreme_jobs, model.wide_results);
    $display("latency checks %0d", latencies_checked);

    if (errors == 0 && rows_checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
