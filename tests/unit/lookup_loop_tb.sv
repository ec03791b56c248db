// ============================================================================
// lookup_loop_tb.sv : lookup loop against a shadow of the line tags
// ============================================================================
`timescale 1ns/1ps

module lookup_loop_tb;
  import fetch_pkg::*;

  localparam int PHASES       = 8;
  localparam int PHASE_GROUPS = 1500;
  localparam int SHOWN_ERRORS = 10;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic                clk;
  logic                rst_n;
  logic                group_valid;
  lookup_group_t       group;
  logic                lookup_free;
  logic                picture_start;
  logic                read_full;
  logic                read_push;
  read_job_t           read_job;
  logic [LINES-1:0]    release_lines;
  logic                fill_done;
  logic [4:0]          fill_slot;
  logic [3:0]          miss_valid;
  line_request_t [3:0] miss;
  logic [LINES-1:0]    line_pending;
  logic [2:0]          event_hits;
  logic [2:0]          event_misses;
  logic [2:0]          event_replay;
  logic                event_stall;
  logic                idle;

  lookup_loop dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .group_valid   (group_valid),
    .group         (group),
    .lookup_free   (lookup_free),
    .picture_start (picture_start),
    .read_full     (read_full),
    .read_push     (read_push),
    .read_job      (read_job),
    .release_lines (release_lines),
    .fill_done     (fill_done),
    .fill_slot     (fill_slot),
    .miss_valid    (miss_valid),
    .miss          (miss),
    .line_pending  (line_pending),
    .event_hits    (event_hits),
    .event_misses  (event_misses),
    .event_replay  (event_replay),
    .event_stall   (event_stall),
    .idle          (idle)
  );

  initial begin
    clk = 1'b0;
    forever #6.25 clk = ~clk;
  end

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------
  int unsigned random_state = 32'h7B21C4E9;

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
  // Groups
  // --------------------------------------------------------------------------
  // A few buffers, columns and rows, so that groups hit, miss and evict
  int columns;
  int rows;

  function automatic lookup_group_t make_group();
    lookup_group_t made;
    logic          two_columns;
    logic          two_rows;
    made             = lookup_group_t'({next_random(), next_random(), next_random()});
    two_columns      = (random_below(3) != 0);
    two_rows         = (random_below(3) != 0);
    made.buffer      = 4'(random_below(2));
    made.left_line   = 7'(random_below(columns - 1));
    made.right_line  = made.left_line + 7'(two_columns);
    made.top_line    = 7'(random_below(rows - 1));
    made.bottom_line = made.top_line + 7'(two_rows);
    made.needed      = {two_columns & two_rows, two_rows, two_columns, 1'b1};
    return made;
  endfunction

  function automatic logic [17:0] lookup_tag(input lookup_group_t job, input int lookup);
    return {job.buffer, lookup[1] ? job.bottom_line : job.top_line,
            lookup[0] ? job.right_line : job.left_line};
  endfunction

  // --------------------------------------------------------------------------
  // Shadow of the lines, fills and the read queue
  // --------------------------------------------------------------------------
  typedef struct {
    int slot;
    int due;
  } fill_t;

  logic [17:0]     tag[LINES];
  bit              tag_valid[LINES];
  bit              pending[LINES];
  fill_t           fills[$];
  lookup_group_t   taken[$];
  read_job_t       reads[$];
  bit              releasing;
  lookup_group_t   offered;
  bit              offering;
  int              groups_left;
  int              cycle;
  int              errors;
  int              misses_seen;
  int              miss_events;
  int              hit_events;
  int              replay_events;
  int              pushes;
  int              lookups_pushed;
  int              latency_high;
  int              read_percent;
  int              offer_percent;
  bit              stepping_b;

  function automatic void report(input string text);
    errors += 1;
    if (errors <= SHOWN_ERRORS) begin
      $display("ERROR: cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic bit pinned(input int slot);
    foreach (reads[index]) begin
      for (int lookup = 0; lookup < 4; lookup++) begin
        if (reads[index].needed[lookup] && reads[index].slot[lookup] == 5'(slot)) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // --------------------------------------------------------------------------
  // Resolved slots
  // --------------------------------------------------------------------------
  // The slot of each lookup is kept from the cycle in which the loop fires
  // with that lookup resolved, for a job that is replayed, and its clock gate
  // opens in that cycle alone
  int          resolved_edges[4];
  bit          resolved_due[4];
  logic [4:0]  resolved_expected[4];
  bit          resolved_known[4];
  int          resolved_loads;

  for (genvar lookup = 0; lookup < 4; lookup++) begin : gen_resolved_count
    always @(posedge dut.g_resolved[lookup].gated_clk) begin
      resolved_edges[lookup] += 1;
    end
  end

  always @(posedge clk) begin
    for (int lookup = 0; lookup < 4; lookup++) begin
      resolved_due[lookup] = rst_n && dut.fire && dut.resolved[lookup];
      if (resolved_due[lookup]) begin
        resolved_expected[lookup] = dut.lookup_slot[lookup];
        resolved_known[lookup]    = 1'b1;
        resolved_loads           += 1;
      end
    end
  end

  always @(negedge clk) begin
    if (rst_n) begin
      for (int lookup = 0; lookup < 4; lookup++) begin
        if (resolved_edges[lookup] != int'(resolved_due[lookup])) begin
          report($sformatf("resolved slot %0d clocked %0d times, %0d loads due", lookup,
                           resolved_edges[lookup], int'(resolved_due[lookup])));
        end
        if (resolved_known[lookup] && dut.resolved_slot[lookup] !== resolved_expected[lookup]) begin
          report($sformatf("resolved slot %0d holds %0d, expected %0d", lookup,
                           dut.resolved_slot[lookup], resolved_expected[lookup]));
        end
      end
    end
    resolved_edges = '{default: 0};
  end

  // --------------------------------------------------------------------------
  // Check and drive, at the edges
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (rst_n) begin
      cycle += 1;

      // Pending lines
      for (int slot = 0; slot < LINES; slot++) begin
        if (line_pending[slot] !== pending[slot]) begin
          report($sformatf("line %0d pending %b, expected %b", slot, line_pending[slot],
                           pending[slot]));
        end
      end

      // Group taken
      if (group_valid && lookup_free) begin
        taken.push_back(group);
        offering = 1'b0;
      end

      // Misses: a victim is neither pending nor pinned, and the line it
      // takes is held by no other slot
      for (int order = 0; order < 4; order++) begin
        if (miss_valid[order]) begin
          int slot;
          slot = int'(miss[order].slot);
          if (order > 0 && !miss_valid[order - 1]) begin
            report($sformatf("miss %0d valid without the one before", order));
          end
          if (pending[slot] || pinned(slot)) begin
            report($sformatf("miss takes line %0d, which is %s", slot,
                             pending[slot] ? "pending" : "pinned"));
          end
          for (int line = 0; line < LINES; line++) begin
            if (tag_valid[line] && tag[line] == {miss[order].buffer, miss[order].line_y,
                                                 miss[order].line_x}) begin
              report($sformatf("miss for tag %h, which line %0d holds", tag[line], line));
            end
          end
          tag[slot]       = {miss[order].buffer, miss[order].line_y, miss[order].line_x};
          tag_valid[slot] = 1'b1;
          pending[slot]   = 1'b1;
          fills.push_back('{slot: slot, due: cycle + 1 + random_below(latency_high)});
          misses_seen += 1;
        end
      end

      // Fill of the oldest pending line
      if (fill_done) begin
        pending[fills[0].slot] = 1'b0;
        void'(fills.pop_front());
      end

      // Pins released after the last read of a job
      if (releasing) begin
        void'(reads.pop_front());
      end

      // Job to the read queue, each slot holding the job's line
      if (read_push) begin
        if (taken.size() == 0) begin
          report("read job with no group taken");
        end else begin
          lookup_group_t source;
          source = taken.pop_front();
          if (read_job.needed !== source.needed || read_job.left_line !== source.left_line
              || read_job.start_offset !== source.start_offset
              || read_job.start_row !== source.start_row
              || read_job.top_clip_rows !== source.top_clip_rows
              || read_job.info !== source.info) begin
            report($sformatf("read job %0d fields %h, expected from group %h", pushes, read_job,
                             source));
          end
          for (int lookup = 0; lookup < 4; lookup++) begin
            int slot;
            slot = int'(read_job.slot[lookup]);
            if (source.needed[lookup]
                && (!tag_valid[slot] || tag[slot] !== lookup_tag(source, lookup))) begin
              report($sformatf("read job %0d lookup %0d in line %0d, which holds %h, expected %h",
                               pushes, lookup, slot, tag[slot], lookup_tag(source, lookup)));
            end
            lookups_pushed += int'(source.needed[lookup]);
          end
          reads.push_back(read_job);
          pushes += 1;
        end
      end

      // Events, a cycle after the lookup
      miss_events   += int'(event_misses);
      hit_events    += int'(event_hits);
      replay_events += int'(event_replay);
      if (stepping_b && event_replay != 3'd0) begin
        report("replay in stepping B");
      end

      drive();
    end
  end

  task automatic drive();
    logic [LINES-1:0] released;
    bit               ready;

    // Groups
    if (!offering && groups_left > 0 && random_below(100) < offer_percent) begin
      offered      = make_group();
      offering     = 1'b1;
      groups_left -= 1;
    end
    group_valid <= offering;
    group       <= offering ? offered : lookup_group_t'({next_random(), next_random(), next_random()});

    // Fills in request order
    if (fills.size() != 0 && fills[0].due <= cycle) begin
      fill_done <= 1'b1;
      fill_slot <= 5'(fills[0].slot);
    end else begin
      fill_done <= 1'b0;
      fill_slot <= 5'(next_random());
    end

    // Read queue: the head job leaves once its lines are resident
    released  = '0;
    releasing = 1'b0;
    if (reads.size() != 0 && random_below(100) < read_percent) begin
      ready = 1'b1;
      for (int lookup = 0; lookup < 4; lookup++) begin
        if (reads[0].needed[lookup] && pending[reads[0].slot[lookup]]) begin
          ready = 1'b0;
        end
      end
      if (ready) begin
        for (int lookup = 0; lookup < 4; lookup++) begin
          if (reads[0].needed[lookup]) begin
            released[reads[0].slot[lookup]] = 1'b1;
          end
        end
        releasing = 1'b1;
      end
    end
    release_lines <= released;
    read_full     <= (reads.size() >= READ_DEPTH) || (random_below(100) < 5);
  endtask

  // --------------------------------------------------------------------------
  // Test
  // --------------------------------------------------------------------------
  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while ((groups_left > 0 || offering || taken.size() != 0 || reads.size() != 0
            || fills.size() != 0 || !idle) && waited < limit) begin
      @(posedge clk);
      waited += 1;
    end
    if (waited >= limit) begin
      report($sformatf("no progress: %0d groups, %0d taken, %0d reads, %0d fills left",
                       groups_left, taken.size(), reads.size(), fills.size()));
    end
  endtask

  initial begin
    stepping_b     = $test$plusargs("stepping_b");
    errors         = 0;
    cycle          = 0;
    misses_seen    = 0;
    miss_events    = 0;
    hit_events     = 0;
    replay_events  = 0;
    pushes         = 0;
    lookups_pushed = 0;
    resolved_loads = 0;
    groups_left    = 0;
    offering       = 1'b0;
    releasing      = 1'b0;
    columns        = 6;
    rows           = 4;
    latency_high   = 20;
    read_percent   = 50;
    offer_percent  = 70;
    tag_valid      = '{default: 1'b0};
    pending        = '{default: 1'b0};
    resolved_known = '{default: 1'b0};
    resolved_edges = '{default: 0};
    resolved_due   = '{default: 1'b0};
    group_valid    = 1'b0;
    group          = '0;
    picture_start  = 1'b0;
    read_full      = 1'b0;
    release_lines  = '0;
    fill_done      = 1'b0;
    fill_slot      = '0;

    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // Phases from a small set of lines, which mostly hits, to one larger
    // than the cache, with slow and fast fills and reads
    for (int phase = 0; phase < PHASES; phase++) begin
      columns       = (phase % 4 == 0) ? 3 : (phase % 4 == 1) ? 6 : (phase % 4 == 2) ? 9 : 17;
      rows          = (phase % 2 == 0) ? 3 : 5;
      latency_high  = (phase % 3 == 0) ? 4 : (phase % 3 == 1) ? 30 : 120;
      read_percent  = (phase % 2 == 0) ? 80 : 20;
      offer_percent = (phase % 3 == 2) ? 30 : 90;
      groups_left   = PHASE_GROUPS;
      wait_idle(400 * PHASE_GROUPS);

      // A new picture empties the cache while the loop is idle
      if (phase % 4 == 3) begin
        @(negedge clk);
        picture_start = 1'b1;
        @(negedge clk);
        picture_start = 1'b0;
        tag_valid     = '{default: 1'b0};
      end
      repeat (4) @(posedge clk);
    end

    if (miss_events != misses_seen) begin
      report($sformatf("%0d misses counted, %0d seen", miss_events, misses_seen));
    end
    if (hit_events + miss_events != lookups_pushed) begin
      report($sformatf("%0d hits and %0d misses for %0d lookups", hit_events, miss_events,
                       lookups_pushed));
    end

    $display("lookup_loop_tb: %0d jobs, %0d misses, %0d hits, %0d replays, %0d resolved slot loads",
             pushes, misses_seen, hit_events, replay_events, resolved_loads);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
