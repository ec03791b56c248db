// ============================================================================
// lookup_loop.sv : one-cycle lookup of a group against the 32 lines
// ============================================================================
module lookup_loop
  import fetch_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                group_valid,
  input  lookup_group_t       group,
  output logic                lookup_free,
  input  logic                picture_start,

  input  logic                read_full,
  output logic                read_push,
  output read_job_t           read_job,
  input  logic [LINES-1:0]    release_lines,

  input  logic                fill_done,
  input  logic [4:0]          fill_slot,
  output logic [3:0]          miss_valid,
  output line_request_t [3:0] miss,
  output logic [LINES-1:0]    line_pending,

  output logic [2:0]          event_hits,
  output logic [2:0]          event_misses,
  output logic [2:0]          event_replay,
  output logic                event_stall,
  output logic                idle
);

  // --------------------------------------------------------------------------
  // Lines
  // --------------------------------------------------------------------------
  logic [LINES-1:0]      line_valid;
  logic [LINES-1:0][3:0] line_buffer;
  logic [LINES-1:0][6:0] line_x;
  logic [LINES-1:0][6:0] line_y;
  logic [LINES-1:0][3:0] pins;
  logic [LINES-1:0]      replaceable;
  logic [LINES-1:0]      at_or_after;
  logic [3:0]            pending_count;

  // --------------------------------------------------------------------------
  // Lookup stage
  // --------------------------------------------------------------------------
  // The stage holds the group being compared. After a replay it keeps the
  // job, with the slots of its resolved lookups, and the next job waits
  // behind it, so the replay is looked up ahead of that job.
  logic            stage_valid;
  lookup_group_t   stage;
  logic [3:0]      remaining;
  logic [3:0][4:0] resolved_slot;
  logic            replaying;
  logic            waiting_valid;
  lookup_group_t   waiting;
  logic [3:0]      active;
  logic [3:0][6:0] lookup_x;
  logic [3:0][6:0] lookup_y;

  assign active = stage_valid ? remaining : 4'b0000;

  always_comb begin
    for (int lookup = 0; lookup < 4; lookup++) begin
      lookup_x[lookup] = lookup[0] ? stage.right_line : stage.left_line;
      lookup_y[lookup] = lookup[1] ? stage.bottom_line : stage.top_line;
    end
  end

  // --------------------------------------------------------------------------
  // Tag compare
  // --------------------------------------------------------------------------
  logic [3:0][LINES-1:0] slot_hit;
  logic [LINES-1:0]      line_hit;
  logic [3:0]            hit;
  logic [3:0]            missed;

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      logic same_buffer;
      logic left_match;
      logic right_match;
      logic top_match;
      logic bottom_match;
      same_buffer  = line_valid[line] & (line_buffer[line] == stage.buffer);
      left_match   = (line_x[line] == stage.left_line);
      right_match  = (line_x[line] == stage.right_line);
      top_match    = (line_y[line] == stage.top_line);
      bottom_match = (line_y[line] == stage.bottom_line);
      slot_hit[0][line] = active[0] & same_buffer & left_match & top_match;
      slot_hit[1][line] = active[1] & same_buffer & right_match & top_match;
      slot_hit[2][line] = active[2] & same_buffer & left_match & bottom_match;
      slot_hit[3][line] = active[3] & same_buffer & right_match & bottom_match;
    end
  end

  always_comb begin
    for (int lookup = 0; lookup < 4; lookup++) begin
      hit[lookup]    = |slot_hit[lookup];
      missed[lookup] = active[lookup] & ~hit[lookup];
    end
  end

  // --------------------------------------------------------------------------
  // Miss order
  // --------------------------------------------------------------------------
  logic [3:0][1:0] miss_order;
  logic [2:0]      miss_total;
  logic [4:1]      misses_at_least;

  always_comb begin
    miss_order[0] = 2'd0;
    miss_order[1] = 2'(missed[0]);
    miss_order[2] = 2'(missed[0]) + 2'(missed[1]);
    miss_order[3] = 2'(missed[0]) + 2'(missed[1]) + 2'(missed[2]);
    miss_total    = 3'(missed[0]) + 3'(missed[1]) + 3'(missed[2]) + 3'(missed[3]);
    for (int count = 1; count <= 4; count++) begin
      misses_at_least[count] = (miss_total >= 3'(count));
    end
  end

  // --------------------------------------------------------------------------
  // Candidates, in parallel with the tag compare
  // --------------------------------------------------------------------------
  logic [4:1]                       available;
  logic [CANDIDATES-1:0][LINES-1:0] candidate;
  logic [CANDIDATES-1:0][LINES-1:0] after;
  logic [CANDIDATES-1:0][4:0]       candidate_slot;

  candidate_ranker u_candidate_ranker (
    .replaceable (replaceable),
    .at_or_after (at_or_after),
    .candidate   (candidate),
    .available   (available),
    .after       (after)
  );

  always_comb begin
    for (int index = 0; index < CANDIDATES; index++) begin
      candidate_slot[index] = 5'd0;
      for (int line = 0; line < LINES; line++) begin
        candidate_slot[index] = candidate_slot[index] | ({5{candidate[index][line]}} & 5'(line));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Victims: miss m takes candidate m
  // --------------------------------------------------------------------------
  logic [3:0][CANDIDATES-1:0] miss_candidate;
  logic [CANDIDATES-1:0]      taken;
  logic                       victims_short;

  always_comb begin
    for (int order = 0; order < 4; order++) begin
      miss_candidate[order] = CANDIDATES'(1) << order;
    end
    victims_short = 1'b0;
    for (int count = 1; count <= 4; count++) begin
      victims_short = victims_short | (misses_at_least[count] & ~available[count]);
    end
  end

  always_comb begin
    taken = '0;
    for (int order = 0; order < 4; order++) begin
      if (misses_at_least[order + 1]) begin
        taken = taken | miss_candidate[order];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Victims of the group and of each lookup
  // --------------------------------------------------------------------------
  // The group's victims are the candidates that its misses take
  logic [3:0][CANDIDATES-1:0] lookup_candidate;
  logic [3:0][LINES-1:0]      victim_of;
  logic [LINES-1:0]           victim;

  always_comb begin
    victim = '0;
    for (int index = 0; index < CANDIDATES; index++) begin
      victim = victim | ({LINES{taken[index]}} & candidate[index]);
    end
    for (int lookup = 0; lookup < 4; lookup++) begin
      lookup_candidate[lookup] = missed[lookup] ? miss_candidate[miss_order[lookup]] : '0;
      victim_of[lookup]        = '0;
      for (int index = 0; index < CANDIDATES; index++) begin
        victim_of[lookup] = victim_of[lookup] | ({LINES{lookup_candidate[lookup][index]}}
                                                 & candidate[index]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Replays: a hit on a line that a miss of the group takes
  // --------------------------------------------------------------------------
  logic [3:0] replayed;
  logic       replay_any;

  always_comb begin
    for (int lookup = 0; lookup < 4; lookup++) begin
      replayed[lookup] = |(slot_hit[lookup] & victim);
    end
  end

  assign replay_any = |replayed;

  // --------------------------------------------------------------------------
  // Waits
  // --------------------------------------------------------------------------
  logic pending_short;
  logic fire;

  always_comb begin
    pending_short = 1'b0;
    for (int count = 1; count <= 4; count++) begin
      pending_short = pending_short
                    | (misses_at_least[count] & (pending_count > 4'(PENDING_LIMIT - count)));
    end
  end

  assign fire = stage_valid & ~victims_short & ~pending_short & ~read_full;

  // --------------------------------------------------------------------------
  // Slots of this cycle's lookups
  // --------------------------------------------------------------------------
  logic [3:0][4:0] lookup_slot;
  logic [3:0]      resolved;

  always_comb begin
    for (int lookup = 0; lookup < 4; lookup++) begin
      lookup_slot[lookup] = 5'd0;
      for (int line = 0; line < LINES; line++) begin
        lookup_slot[lookup] = lookup_slot[lookup] | ({5{slot_hit[lookup][line]}} & 5'(line));
      end
      for (int index = 0; index < CANDIDATES; index++) begin
        lookup_slot[lookup] = lookup_slot[lookup]
                            | ({5{lookup_candidate[lookup][index]}} & candidate_slot[index]);
      end
      resolved[lookup] = active[lookup] & ~replayed[lookup];
    end
  end

  // --------------------------------------------------------------------------
  // Stage and waiting job
  // --------------------------------------------------------------------------
  logic advance;
  logic take;
  logic from_waiting;

  assign advance      = ~stage_valid | (fire & ~replay_any);
  assign from_waiting = replaying & waiting_valid;
  assign lookup_free  = replaying ? ~waiting_valid : (~stage_valid | fire);
  assign take         = lookup_free & group_valid;

  // The group that the stage takes when it advances
  lookup_group_t next_group;

  assign next_group = from_waiting ? waiting : group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid   <= 1'b0;
      remaining     <= 4'b0000;
      replaying     <= 1'b0;
      waiting_valid <= 1'b0;
    end else begin
      if (advance) begin
        stage_valid <= from_waiting | take;
        remaining   <= from_waiting ? waiting.needed : group.needed;
        replaying   <= 1'b0;
      end else if (fire) begin
        remaining <= replayed;
        replaying <= 1'b1;
      end
      waiting_valid <= (waiting_valid & ~(advance & from_waiting)) | (take & ~advance);
    end
  end

  // The stage loads only a group that it takes. An empty stage keeps its
  // last job, which nothing reads until the next group replaces it.
  logic stage_load;
  logic waiting_load;
  logic stage_clk;
  logic waiting_clk;

  assign stage_load   = advance & (from_waiting | take);
  assign waiting_load = take & ~advance;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_load),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  clock_gate u_waiting_gate (
    .clk         (clk),
    .enable      (waiting_load),
    .test_enable (scan_en),
    .gated_clk   (waiting_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage <= next_group;
  end

  always_ff @(posedge waiting_clk) begin
    waiting <= group;
  end

  // Resolved slots, one clock gate per lookup
  for (genvar lookup = 0; lookup < 4; lookup++) begin : g_resolved
    logic       gated_clk;
    logic [4:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (fire & resolved[lookup]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= lookup_slot[lookup];
    end

    assign resolved_slot[lookup] = value;
  end

  // --------------------------------------------------------------------------
  // Looked-up job to the read queue
  // --------------------------------------------------------------------------
  assign read_push = fire & ~replay_any;

  always_comb begin
    read_job.needed        = stage.needed;
    read_job.left_line     = stage.left_line;
    read_job.start_offset  = stage.start_offset;
    read_job.start_row     = stage.start_row;
    read_job.top_clip_rows = stage.top_clip_rows;
    read_job.info          = stage.info;
    for (int lookup = 0; lookup < 4; lookup++) begin
      read_job.slot[lookup] = active[lookup] ? lookup_slot[lookup] : resolved_slot[lookup];
    end
  end

  // --------------------------------------------------------------------------
  // Line requests in lookup order
  // --------------------------------------------------------------------------
  always_comb begin
    for (int order = 0; order < 4; order++) begin
      miss_valid[order] = fire & misses_at_least[order + 1];
      miss[order]       = '0;
      for (int index = 0; index < CANDIDATES; index++) begin
        if (miss_candidate[order][index]) begin
          miss[order].slot = miss[order].slot | candidate_slot[index];
        end
      end
      for (int lookup = 0; lookup < 4; lookup++) begin
        if (missed[lookup] && miss_order[lookup] == 2'(order)) begin
          miss[order].buffer = stage.buffer;
          miss[order].line_x = lookup_x[lookup];
          miss[order].line_y = lookup_y[lookup];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Line state
  // --------------------------------------------------------------------------
  logic [LINES-1:0] pin_add;
  logic [LINES-1:0] filled;
  logic [LINES-1:0] to_right;
  logic [LINES-1:0] to_bottom;

  // A line that a lookup hits is pinned unless a miss takes it, in which case
  // the miss pins it. Each lookup hits one line at most (the assertion
  // line_hit_unique below), so a resolved hit pins the line that it hits and
  // a line hit by a replayed lookup is a victim, and no term for the
  // resolved lookups is needed.
  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      pin_add[line]   = fire & (victim[line] | line_hit[line]);
      filled[line]    = fill_done & (fill_slot == 5'(line));
      to_right[line]  = victim_of[1][line] | victim_of[3][line];
      to_bottom[line] = victim_of[2][line] | victim_of[3][line];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid    <= '0;
      line_pending  <= '0;
      pins          <= '0;
      replaceable   <= '1;
      at_or_after   <= '1;
      pending_count <= 4'd0;
    end else begin
      for (int line = 0; line < LINES; line++) begin
        logic       pending_next;
        logic [3:0] pins_kept;
        logic [3:0] pins_added;
        logic [3:0] pins_next;
        logic       unpinned_next;
        // The pin count and its zero test are ready for either value of the
        // late pin_add, which only selects
        pending_next  = (line_pending[line] & ~filled[line]) | (fire & victim[line]);
        pins_kept     = pins[line] - 4'(release_lines[line]);
        pins_added    = pins[line] + 4'd1 - 4'(release_lines[line]);
        pins_next     = pin_add[line] ? pins_added : pins_kept;
        unpinned_next = pin_add[line] ? (pins_added == 4'd0) : (pins_kept == 4'd0);
        if (picture_start) begin
          line_valid[line] <= 1'b0;
        end else if (fire && victim[line]) begin
          line_valid[line] <= 1'b1;
        end
        line_pending[line] <= pending_next;
        pins[line]         <= pins_next;
        replaceable[line]  <= ~pending_next & unpinned_next;
      end
      // The pointer moves to the line after the last victim
      if (fire && miss_total != 3'd0) begin
        at_or_after <= after[2'(miss_total - 3'd1)];
      end
      pending_count <= pending_count + (fire ? 4'(miss_total) : 4'd0) - 4'(fill_done);
    end
  end

  // Line tags, one clock gate per line
  for (genvar line = 0; line < LINES; line++) begin : g_tag
    logic       gated_clk;
    logic [3:0] buffer;
    logic [6:0] column;
    logic [6:0] row;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (fire & victim[line]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      buffer <= stage.buffer;
      column <= to_right[line] ? stage.right_line : stage.left_line;
      row    <= to_bottom[line] ? stage.bottom_line : stage.top_line;
    end

    assign line_buffer[line] = buffer;
    assign line_x[line]      = column;
    assign line_y[line]      = row;
  end

  // --------------------------------------------------------------------------
  // Hits of the next cycle
  // --------------------------------------------------------------------------
  // line_hit holds, from a register, whether any active lookup hits each line
  // in this cycle. It is found a cycle ahead from the group that the stage
  // takes next and from the line tags after this cycle's victims. A stage
  // that holds its job keeps its hits. After a replay every lookup left
  // misses, because each replayed lookup's line goes to another tag and line
  // tags are unique.
  logic [LINES-1:0] next_hit;
  logic [LINES-1:0] line_hit_next;

  // Hits of a job on the lines, with the tags as they will stand. Columns
  // and rows are compared once per line, as in the tag compare.
  function automatic logic [LINES-1:0] hits_of(
    input lookup_group_t         job,
    input logic [LINES-1:0]      valid,
    input logic [LINES-1:0][3:0] buffers,
    input logic [LINES-1:0][6:0] columns,
    input logic [LINES-1:0][6:0] rows,
    input logic [3:0]            buffer,
    input logic [3:0][6:0]       new_x,
    input logic [3:0][6:0]       new_y,
    input logic [3:0][LINES-1:0] taken_by,
    input logic                  write
  );
    logic [LINES-1:0] hits;
    logic [3:0]       new_hit;
    for (int target = 0; target < 4; target++) begin
      new_hit[target] = (buffer == job.buffer)
                      & ((job.needed[0] & (new_x[target] == job.left_line)
                                        & (new_y[target] == job.top_line))
                       | (job.needed[1] & (new_x[target] == job.right_line)
                                        & (new_y[target] == job.top_line))
                       | (job.needed[2] & (new_x[target] == job.left_line)
                                        & (new_y[target] == job.bottom_line))
                       | (job.needed[3] & (new_x[target] == job.right_line)
                                        & (new_y[target] == job.bottom_line)));
    end
    for (int line = 0; line < LINES; line++) begin
      logic left_match;
      logic right_match;
      logic top_match;
      logic bottom_match;
      logic old_hit;
      left_match   = (columns[line] == job.left_line);
      right_match  = (columns[line] == job.right_line);
      top_match    = (rows[line] == job.top_line);
      bottom_match = (rows[line] == job.bottom_line);
      old_hit      = valid[line] & (buffers[line] == job.buffer)
                   & ((job.needed[0] & left_match & top_match)
                    | (job.needed[1] & right_match & top_match)
                    | (job.needed[2] & left_match & bottom_match)
                    | (job.needed[3] & right_match & bottom_match));
      if (write && (taken_by[0][line] | taken_by[1][line] | taken_by[2][line] | taken_by[3][line])) begin
        hits[line] = (taken_by[0][line] & new_hit[0]) | (taken_by[1][line] & new_hit[1])
                   | (taken_by[2][line] & new_hit[2]) | (taken_by[3][line] & new_hit[3]);
      end else begin
        hits[line] = old_hit;
      end
    end
    return hits;
  endfunction

  assign next_hit   = hits_of(next_group, line_valid, line_buffer, line_x, line_y, stage.buffer,
                              lookup_x, lookup_y, victim_of, fire);

  always_comb begin
    if (picture_start) begin
      line_hit_next = '0;
    end else if (advance) begin
      line_hit_next = (from_waiting | take) ? next_hit : '0;
    end else begin
      line_hit_next = fire ? '0 : line_hit;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_hit <= '0;
    end else begin
      line_hit <= line_hit_next;
    end
  end

  // --------------------------------------------------------------------------
  // Counter events
  // --------------------------------------------------------------------------
  logic [3:0] counted_hit;
  logic [2:0] replay_count;

  assign counted_hit  = hit & ~replayed;
  assign replay_count = 3'(replayed[0]) + 3'(replayed[1]) + 3'(replayed[2]) + 3'(replayed[3]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_hits   <= 3'd0;
      event_misses <= 3'd0;
      event_replay <= 3'd0;
      event_stall  <= 1'b0;
    end else begin
      event_hits   <= fire ? 3'(counted_hit[0]) + 3'(counted_hit[1]) + 3'(counted_hit[2])
                           + 3'(counted_hit[3]) : 3'd0;
      event_misses <= fire ? miss_total : 3'd0;
      event_replay <= fire ? replay_count : 3'd0;
      event_stall  <= stage_valid & (victims_short | pending_short);
    end
  end

  assign idle = ~stage_valid & ~waiting_valid & (pending_count == 4'd0);

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------
  logic [LINES-1:0] pinned;

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      pinned[line] = (pins[line] != 4'd0);
    end
  end

  always_comb begin
    if (rst_n) begin
      pending_within_limit : assert final (pending_count <= 4'(PENDING_LIMIT));
      victims_replaceable  : assert final (!fire || (victim & ~replaceable) == '0);
      pins_released        : assert final ((release_lines & ~pinned) == '0);
      replay_never_replays : assert final (!(fire && replaying && replay_any));
      two_replays_at_most  : assert final (replay_count <= 3'd2);
      line_hit_unique      : assert final ($onehot0(slot_hit[0]) && $onehot0(slot_hit[1])
                                           && $onehot0(slot_hit[2]) && $onehot0(slot_hit[3]));
      line_hit_ahead       : assert final (line_hit == (slot_hit[0] | slot_hit[1]
                                                        | slot_hit[2] | slot_hit[3]));
    end
  end

endmodule
