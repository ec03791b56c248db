// ============================================================================
// fetch_unit_tb.sv : unit testbench of the fetch unit
// ============================================================================
`timescale 1ns/1ps

module fetch_unit_tb;
  import luma_inter_pkg::*;

  parameter int FILTER_COLUMNS = 4;
  parameter bit STEPPING_B     = 1'b0;

  localparam int GROUPS       = 8 / FILTER_COLUMNS;
  localparam int SEGMENTS     = 15 * GROUPS;
  localparam int SAMPLES      = FILTER_COLUMNS + 7;
  localparam int SEGMENT_BITS = SAMPLES * 8;

  // From the transfer of a job to the first edge at which its segment is
  // sampled: lookup stage, loop result, read issue, capture, segment register
  // and the edge that takes it
  localparam int HIT_EDGES = 6;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic                    clk;
  logic                    rst_n;
  logic                    job_valid;
  logic                    job_ready;
  job_t                    job;
  picture_t                picture;
  logic                    picture_start;
  logic [5:0]              fabric_base;
  logic                    fabric_req_valid;
  logic                    fabric_req_ready;
  logic [31:0]             fabric_req_addr;
  logic                    fabric_rsp_valid;
  logic                    fabric_rsp_ready;
  logic [127:0]            fabric_rsp_data;
  logic                    seg_valid;
  logic [SEGMENT_BITS-1:0] seg_samples;
  segment_info_t           seg_info;
  logic                    seg_ready;
  logic [2:0]              event_hits;
  logic [2:0]              event_misses;
  logic [2:0]              event_replay;
  logic                    event_stall;
  logic                    error_fill;
  logic                    idle;

  fetch_unit #(
    .FILTER_COLUMNS (FILTER_COLUMNS)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job              (job),
    .picture          (picture),
    .picture_start    (picture_start),
    .fabric_base      (fabric_base),
    .fabric_req_valid (fabric_req_valid),
    .fabric_req_ready (fabric_req_ready),
    .fabric_req_addr  (fabric_req_addr),
    .fabric_rsp_valid (fabric_rsp_valid),
    .fabric_rsp_ready (fabric_rsp_ready),
    .fabric_rsp_data  (fabric_rsp_data),
    .seg_valid        (seg_valid),
    .seg_samples      (seg_samples),
    .seg_info         (seg_info),
    .seg_ready        (seg_ready),
    .event_hits       (event_hits),
    .event_misses     (event_misses),
    .event_replay     (event_replay),
    .event_stall      (event_stall),
    .error_fill       (error_fill),
    .idle             (idle)
  );

  initial begin
    clk = 1'b0;
    forever #6.25 clk = ~clk;
  end

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------
  // A fixed xorshift generator gives the same run in every simulator
  int unsigned random_state = 32'h2545F491;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % limit);
  endfunction

  function automatic int random_between(input int low, input int high);
    return low + random_below(high - low + 1);
  endfunction

  // --------------------------------------------------------------------------
  // Reference pictures and the clipped window
  // --------------------------------------------------------------------------
  int width;
  int height;
  int errors;

  function automatic logic [7:0] reference_sample(input int buffer, input int x, input int y);
    int value;
    value = x * 7 + y * 13 + buffer * 59 + ((x * y) >> 2) + (x ^ (y << 3));
    return 8'(value);
  endfunction

  function automatic int clip(input int value, input int last);
    return (value < 0) ? 0 : (value > last) ? last : value;
  endfunction

  function automatic int line_tag(input int buffer, input int column, input int row);
    return (buffer << 14) | (row << 7) | column;
  endfunction

  // --------------------------------------------------------------------------
  // Expected segments and lines of the accepted jobs
  // --------------------------------------------------------------------------
  typedef struct {
    logic [SEGMENT_BITS-1:0] samples;
    segment_info_t           info;
  } segment_t;

  segment_t expected[$];
  bit       needed_line[int];
  int       lookups;
  int       accepted_jobs;

  function automatic bit tag_listed(input int tags[$], input int tag);
    foreach (tags[index]) begin
      if (tags[index] == tag) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic accept_job(input job_t accepted);
    int x_integer;
    int y_integer;
    int columns[2];
    int rows[2];
    int tags[$];

    x_integer = 8 * int'(accepted.x8) + (int'(accepted.mvx) >>> 2);
    y_integer = 8 * int'(accepted.y8) + (int'(accepted.mvy) >>> 2);

    for (int row = 0; row < 15; row++) begin
      for (int group = 0; group < GROUPS; group++) begin
        segment_t segment;
        segment.info        = '0;
        segment.info.frac_x = 2'(accepted.mvx);
        segment.info.frac_y = 2'(accepted.mvy);
        segment.info.row    = 4'(row);
        segment.info.group  = 1'(group);
        segment.info.list   = accepted.list;
        segment.info.bi     = accepted.bi;
        segment.info.x8     = accepted.x8;
        segment.info.y8     = accepted.y8;
        for (int sample = 0; sample < SAMPLES; sample++) begin
          segment.samples[sample*8 +: 8] = reference_sample(
            int'(accepted.buffer),
            clip(x_integer + group * FILTER_COLUMNS - 3 + sample, width - 1),
            clip(y_integer - 3 + row, height - 1));
        end
        expected.push_back(segment);
      end
    end

    columns[0] = clip(x_integer - 3, width - 1) / 16;
    columns[1] = clip(x_integer + 11, width - 1) / 16;
    rows[0]    = clip(y_integer - 3, height - 1) / 16;
    rows[1]    = clip(y_integer + 11, height - 1) / 16;
    for (int row = 0; row < 2; row++) begin
      for (int column = 0; column < 2; column++) begin
        int tag;
        tag = line_tag(int'(accepted.buffer), columns[column], rows[row]);
        if (!tag_listed(tags, tag)) begin
          tags.push_back(tag);
        end
      end
    end
    foreach (tags[index]) begin
      needed_line[tags[index]] = 1'b1;
    end
    lookups       += tags.size();
    accepted_jobs += 1;
  endtask

  // --------------------------------------------------------------------------
  // Job stimulus
  // --------------------------------------------------------------------------
  job_t job_queue[$];
  bit   job_sent;
  int   job_gap_percent;

  function automatic job_t make_job(input int buffer, input int x8, input int y8,
                                    input int mvx, input int mvy);
    job_t made;
    made.buffer = 4'(buffer);
    made.x8     = 8'(x8);
    made.y8     = 8'(y8);
    made.mvx    = 14'(mvx);
    made.mvy    = 14'(mvy);
    made.list   = 1'(random_below(2));
    made.bi     = 1'(random_below(2));
    return made;
  endfunction

  function automatic int random_motion();
    int kind;
    kind = random_below(10);
    if (kind < 6) begin
      return random_between(-24, 24);
    end else if (kind < 9) begin
      return random_between(-96, 96);
    end
    return random_between(-600, 600);
  endfunction

  // Subblocks of CUs in raster order, near each other, so that lines are
  // shared, with some motion far outside the picture
  task automatic queue_random_jobs(input int count);
    while (count > 0) begin
      int buffer;
      int cu_x8;
      int cu_y8;
      int cu_width;
      int cu_height;
      int mvx;
      int mvy;
      buffer    = random_below(4);
      cu_width  = 1 << random_below(2);
      cu_height = 1 << random_below(2);
      cu_x8     = random_below(width / 8 - cu_width + 1);
      cu_y8     = random_below(height / 8 - cu_height + 1);
      mvx       = random_motion();
      mvy       = random_motion();
      for (int y8 = cu_y8; y8 < cu_y8 + cu_height; y8++) begin
        for (int x8 = cu_x8; x8 < cu_x8 + cu_width; x8++) begin
          job_queue.push_back(make_job(buffer, x8, y8, mvx, mvy));
          count -= 1;
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Fabric model
  // --------------------------------------------------------------------------
  int           owed_tag[$];
  int           owed_start[$];
  bit           owed[int];
  int           beat_row;
  bit           beat_sent;
  int           cycle;
  int           requests;
  int           request_ready_percent;
  int           beat_gap_percent;
  int           latency_low;
  int           latency_high;
  bit           stray_beat;
  int           error_pulses;

  function automatic logic [127:0] line_row_data(input int tag, input int row);
    logic [127:0] data;
    int buffer;
    int column;
    int line_row;
    buffer   = tag >> 14;
    line_row = (tag >> 7) & 127;
    column   = tag & 127;
    for (int sample = 0; sample < 16; sample++) begin
      data[sample*8 +: 8] = reference_sample(buffer, 16 * column + sample, 16 * line_row + row);
    end
    return data;
  endfunction

  // --------------------------------------------------------------------------
  // Drive, between the edges
  // --------------------------------------------------------------------------
  int seg_ready_percent;

  always @(negedge clk) begin
    if (rst_n) begin
      if (!job_valid || job_sent) begin
        job_valid = 1'b0;
        if (job_queue.size() != 0 && random_below(100) >= job_gap_percent) begin
          job       = job_queue.pop_front();
          job_valid = 1'b1;
        end
      end

      fabric_req_ready = (random_below(100) < request_ready_percent);

      if (!fabric_rsp_valid || beat_sent) begin
        fabric_rsp_valid = 1'b0;
        if (stray_beat) begin
          fabric_rsp_valid = 1'b1;
          fabric_rsp_data  = 128'h5A;
          stray_beat       = 1'b0;
        end else if (owed_tag.size() != 0 && cycle >= owed_start[0]
                     && random_below(100) >= beat_gap_percent) begin
          fabric_rsp_valid = 1'b1;
          fabric_rsp_data  = line_row_data(owed_tag[0], beat_row);
        end
      end

      seg_ready = (random_below(100) < seg_ready_percent);
    end
  end

  // --------------------------------------------------------------------------
  // Monitor, at the edges
  // --------------------------------------------------------------------------
  int  reset_edges;
  int  segments_seen;
  int  hit_events;
  int  miss_events;
  int  replay_events;
  int  stall_events;
  int  job_edge;
  int  first_segment_edge;
  int  last_segment_edge;
  bit  segment_gap;

  always @(posedge clk) begin
    cycle = cycle + 1;
    job_sent  = 1'b0;
    beat_sent = 1'b0;

    if (!rst_n) begin
      // From the second edge in reset, after the first has cleared any start value
      reset_edges += 1;
      if (reset_edges > 1 && (job_ready || fabric_req_valid || fabric_rsp_ready || seg_valid)) begin
        $display("ERROR: a valid or ready is high in reset");
        errors += 1;
      end
    end else begin
      // Jobs
      if (job_valid && job_ready) begin
        accept_job(job);
        job_sent = 1'b1;
        job_edge = cycle;
      end

      // Requests
      if (fabric_req_valid && fabric_req_ready) begin
        int tag;
        tag = int'(fabric_req_addr[25:8]);
        requests += 1;
        if (fabric_req_addr[31:26] != fabric_base || fabric_req_addr[7:0] != 8'd0) begin
          $display("ERROR: request address %h", fabric_req_addr);
          errors += 1;
        end
        if (!needed_line.exists(tag)) begin
          $display("ERROR: request for line %h that no job needs", tag);
          errors += 1;
        end
        if (owed.exists(tag)) begin
          $display("ERROR: line %h requested while outstanding", tag);
          errors += 1;
        end
        if (owed_tag.size() >= 8) begin
          $display("ERROR: more than eight lines outstanding");
          errors += 1;
        end
        owed[tag] = 1'b1;
        owed_tag.push_back(tag);
        owed_start.push_back(cycle + random_between(latency_low, latency_high));
      end

      // Return beats
      if (fabric_rsp_valid && fabric_rsp_ready) begin
        beat_sent = 1'b1;
        if (owed_tag.size() != 0) begin
          beat_row += 1;
          if (beat_row == 16) begin
            beat_row = 0;
            owed.delete(owed_tag[0]);
            void'(owed_tag.pop_front());
            void'(owed_start.pop_front());
          end
        end
      end

      // Segments
      if (seg_valid) begin
        if (expected.size() == 0) begin
          $display("ERROR: segment without a job");
          errors += 1;
        end else begin
          segment_t segment;
          segment = expected.pop_front();
          if (seg_samples !== segment.samples || seg_info !== segment.info) begin
            $display("ERROR: segment %0d: samples %h info %h, expected %h %h", segments_seen,
                     seg_samples, seg_info, segment.samples, segment.info);
            errors += 1;
          end
        end
        if (first_segment_edge < 0) begin
          first_segment_edge = cycle;
        end else if (cycle != last_segment_edge + 1) begin
          segment_gap = 1'b1;
        end
        last_segment_edge = cycle;
        segments_seen += 1;
      end

      // Counter events
      hit_events    += int'(event_hits);
      miss_events   += int'(event_misses);
      replay_events += int'(event_replay);
      stall_events  += int'(event_stall);
      error_pulses  += int'(error_fill);
    end
  end

  // No bank address is read and written at the same edge
  for (genvar bank = 0; bank < 8; bank++) begin : gen_bank_check
    always @(posedge clk) begin
      if (dut.gen_bank[bank].u_bank.write_enable && dut.gen_bank[bank].u_bank.read_enable
          && dut.gen_bank[bank].u_bank.write_address == dut.gen_bank[bank].u_bank.read_address) begin
        $display("ERROR: bank %0d read and written at address %h", bank,
                 dut.gen_bank[bank].u_bank.read_address);
        errors += 1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequences
  // --------------------------------------------------------------------------
  task automatic wait_drained();
    int waited;
    waited = 0;
    while (!(job_queue.size() == 0 && !job_valid && expected.size() == 0 && idle
             && owed_tag.size() == 0)) begin
      @(posedge clk);
      waited += 1;
      if (waited > 200000) begin
        $display("ERROR: the unit did not drain: %0d jobs and %0d segments left",
                 job_queue.size(), expected.size());
        errors += 1;
        return;
      end
    end
    repeat (2) @(posedge clk);
  endtask

  task automatic start_picture(input int new_width, input int new_height);
    @(negedge clk);
    width          = new_width;
    height         = new_height;
    picture        = '0;
    picture.width  = 11'(new_width);
    picture.height = 11'(new_height);
    picture_start  = 1'b1;
    @(negedge clk);
    picture_start = 1'b0;
    repeat (2) @(negedge clk);
  endtask

  task automatic set_traffic(input int job_gap, input int ready, input int beat_gap,
                             input int seg_ready_share, input int low, input int high);
    job_gap_percent       = job_gap;
    request_ready_percent = ready;
    beat_gap_percent      = beat_gap;
    seg_ready_percent     = seg_ready_share;
    latency_low           = low;
    latency_high          = high;
  endtask

  function automatic void check(input bit condition, input string what);
    if (!condition) begin
      $display("ERROR: %s", what);
      errors += 1;
    end
  endfunction

  // A job whose window starts at line column cx and line row cy, spanning
  // two line columns and two line rows
  function automatic job_t quad_job(input int buffer, input int column, input int row);
    return make_job(buffer, 2 * column + 1, 2 * row + 1, 4 * 5, 4 * 5);
  endfunction

  // All 32 lines of a 64x48 picture in pointer order: buffer 0 at line rows
  // 1 and 2, buffers 1 to 3 at line rows 0 and 1
  task automatic queue_all_lines();
    for (int buffer = 0; buffer < 4; buffer++) begin
      job_queue.push_back(quad_job(buffer, 0, buffer == 0 ? 1 : 0));
      job_queue.push_back(quad_job(buffer, 2, buffer == 0 ? 1 : 0));
    end
  endtask

  // --------------------------------------------------------------------------
  // Test
  // --------------------------------------------------------------------------
  initial begin
    int hits_before;
    int misses_before;
    int replays_before;
    int stalls_before;
    job_t repeated;

    errors                = 0;
    reset_edges           = 0;
    cycle                 = 0;
    requests              = 0;
    lookups               = 0;
    accepted_jobs         = 0;
    segments_seen         = 0;
    hit_events            = 0;
    miss_events           = 0;
    replay_events         = 0;
    stall_events          = 0;
    error_pulses          = 0;
    beat_row              = 0;
    stray_beat            = 1'b0;
    first_segment_edge    = -1;
    last_segment_edge     = -1;
    segment_gap           = 1'b0;
    job_valid             = 1'b0;
    job                   = '0;
    picture_start         = 1'b0;
    fabric_base           = 6'h2D;
    fabric_req_ready      = 1'b0;
    fabric_rsp_valid      = 1'b0;
    fabric_rsp_data       = '0;
    seg_ready             = 1'b0;
    width                 = 72;
    height                = 40;
    picture               = '0;
    picture.width         = 11'(width);
    picture.height        = 11'(height);
    set_traffic(30, 70, 20, 80, 3, 30);

    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    // Random traffic with line sharing, clipping and back pressure
    queue_random_jobs(160);
    wait_drained();
    check(requests <= lookups, "more requests than lookups");

    // Hit latency and list cycles on lines that are resident
    set_traffic(0, 100, 0, 100, 3, 10);
    repeated = make_job(1, 3, 2, 6, -5);
    job_queue.push_back(repeated);
    wait_drained();
    first_segment_edge = -1;
    job_queue.push_back(repeated);
    wait_drained();
    check(first_segment_edge - job_edge == HIT_EDGES,
          $sformatf("hit latency of %0d edges", first_segment_edge - job_edge));

    first_segment_edge = -1;
    segment_gap        = 1'b0;
    repeat (4) job_queue.push_back(repeated);
    wait_drained();
    check(!segment_gap && last_segment_edge - first_segment_edge + 1 == 4 * SEGMENTS,
          $sformatf("four lists took %0d cycles", last_segment_edge - first_segment_edge + 1));

    // Replay: fill all 32 lines in pointer order, then a group that misses
    // twice while it hits the lines in candidates 0 and 1. Stepping B leaves
    // those two out and takes candidates 2 and 3.
    start_picture(64, 48);
    set_traffic(0, 100, 10, 100, 10, 20);
    stalls_before = stall_events;
    queue_all_lines();
    wait_drained();
    check(stall_events > stalls_before, "no stall at the pending limit");

    hits_before    = hit_events;
    misses_before  = miss_events;
    replays_before = replay_events;
    job_queue.push_back(quad_job(0, 0, 0));
    wait_drained();
    check(replay_events - replays_before == (STEPPING_B ? 0 : 2),
          $sformatf("%0d replays", replay_events - replays_before));
    check(miss_events - misses_before == (STEPPING_B ? 2 : 4),
          $sformatf("%0d misses", miss_events - misses_before));
    check(hit_events - hits_before == (STEPPING_B ? 2 : 0),
          $sformatf("%0d hits", hit_events - hits_before));

    // Pins leave two lines free, and a group hits both and misses twice.
    // The base revision takes them and replays both hits; stepping B has no
    // candidate left and waits until reads release pins.
    start_picture(64, 48);
    queue_all_lines();
    wait_drained();
    seg_ready_percent = 0;
    for (int buffer = 0; buffer < 4; buffer++) begin
      if (buffer != 1) begin
        job_queue.push_back(quad_job(buffer, 0, buffer == 0 ? 1 : 0));
      end
      job_queue.push_back(quad_job(buffer, 2, buffer == 0 ? 1 : 0));
    end
    job_queue.push_back(make_job(1, 1, 0, 4 * 5, 0));
    repeat (40) @(posedge clk);
    hits_before    = hit_events;
    misses_before  = miss_events;
    replays_before = replay_events;
    stalls_before  = stall_events;
    job_queue.push_back(quad_job(1, 0, 1));
    repeat (40) @(posedge clk);
    check(stall_events - stalls_before > 30, "no wait for a victim");
    set_traffic(0, 100, 10, 100, 10, 20);
    wait_drained();
    check(replay_events - replays_before == (STEPPING_B ? 0 : 2),
          $sformatf("%0d replays with two lines free", replay_events - replays_before));
    check(hit_events - hits_before == (STEPPING_B ? 2 : 0),
          $sformatf("%0d hits with two lines free", hit_events - hits_before));

    // A new picture empties the cache
    misses_before = miss_events;
    start_picture(64, 48);
    job_queue.push_back(quad_job(0, 0, 0));
    wait_drained();
    check(miss_events - misses_before == 4, "a line hit after the picture start");

    // A return beat with no line outstanding
    @(negedge clk);
    stray_beat = 1'b1;
    repeat (6) @(posedge clk);
    check(error_pulses == 1, $sformatf("%0d fill errors, expected 1", error_pulses));
    check(idle, "not idle after a stray beat");

    // More random traffic at eight columns of window samples per cycle
    set_traffic(10, 90, 10, 95, 2, 12);
    queue_random_jobs(120);
    wait_drained();

    // Totals
    check(miss_events == requests,
          $sformatf("%0d misses counted, %0d requests", miss_events, requests));
    check(hit_events + miss_events == lookups,
          $sformatf("%0d hits and %0d misses for %0d lookups", hit_events, miss_events, lookups));
    check(segments_seen == accepted_jobs * SEGMENTS, "segment count");

    $display("FIGURE jobs %0d lookups %0d hits %0d misses %0d replays %0d stalls %0d",
             accepted_jobs, lookups, hit_events, miss_events, replay_events, stall_events);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
