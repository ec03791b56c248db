// ============================================================================
// field_builder_tb.sv : field builder and its edge array
// ============================================================================
`timescale 1ns/1ps

module field_builder_tb;
  import luma_inter_pkg::*;

  localparam int EDGE_ENTRIES = 65;
  localparam int CUS          = 3000;
  localparam int SHOWN_ERRORS = 10;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic             clk;
  logic             rst_n;
  logic             cu_valid;
  logic             cu_ready;
  cu_t              cu;
  picture_t         picture;
  logic             begin_valid;
  logic             begin_ready;
  logic [7:0]       begin_x8;
  logic [7:0]       begin_y8;
  logic [2:0]       begin_log2_width;
  logic [2:0]       begin_log2_height;
  logic             begin_gather;
  logic             edge_valid;
  logic [6:0]       edge_index;
  motion_t          edge_entry;
  logic             edge_last;
  logic             wb_valid;
  logic             wb_ready;
  logic [8:0]       wb_x4;
  logic [8:0]       wb_y4;
  motion_t          wb_entry;
  logic             job_valid;
  logic             job_ready;
  job_t             job;
  logic             sbm_valid;
  logic             sbm_ready;
  subblock_motion_t sbm;
  logic             idle;

  field_builder dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .cu_valid          (cu_valid),
    .cu_ready          (cu_ready),
    .cu                (cu),
    .picture           (picture),
    .begin_valid       (begin_valid),
    .begin_ready       (begin_ready),
    .begin_x8          (begin_x8),
    .begin_y8          (begin_y8),
    .begin_log2_width  (begin_log2_width),
    .begin_log2_height (begin_log2_height),
    .begin_gather      (begin_gather),
    .edge_valid        (edge_valid),
    .edge_index        (edge_index),
    .edge_entry        (edge_entry),
    .edge_last         (edge_last),
    .wb_valid          (wb_valid),
    .wb_ready          (wb_ready),
    .wb_x4             (wb_x4),
    .wb_y4             (wb_y4),
    .wb_entry          (wb_entry),
    .job_valid         (job_valid),
    .job_ready         (job_ready),
    .job               (job),
    .sbm_valid         (sbm_valid),
    .sbm_ready         (sbm_ready),
    .sbm               (sbm),
    .idle              (idle)
  );

  initial begin
    clk = 1'b0;
    forever #6.25 clk = ~clk;
  end

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------
  int unsigned random_state = 32'h51ED27A3;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % limit);
  endfunction

  function automatic int minimum(input int a, input int b);
    return (a < b) ? a : b;
  endfunction

  // --------------------------------------------------------------------------
  // Motion
  // --------------------------------------------------------------------------
  localparam motion_t DEFAULT_MOTION = motion_t'({31'd0, 1'b1, 30'd0});

  motion_t palette[4];

  function automatic motion_t random_motion();
    motion_t value;
    int      lists;
    value = '0;
    lists = 1 + random_below(3);
    if (lists[0]) begin
      value.l0 = '{avail: 1'b1, refidx: 2'(next_random()), mvy: 14'(next_random()),
                   mvx: 14'(next_random())};
    end
    if (lists[1]) begin
      value.l1 = '{avail: 1'b1, refidx: 2'(next_random()), mvy: 14'(next_random()),
                   mvx: 14'(next_random())};
    end
    return value;
  endfunction

  // Raw store words repeat often, so that directions are pruned, and some
  // hold no list at all
  function automatic motion_t raw_motion(input int sameness);
    int pick;
    pick = random_below(100);
    if (pick < 15) begin
      return '0;
    end else if (pick < 15 + sameness) begin
      return palette[random_below(4)];
    end
    return random_motion();
  endfunction

  // --------------------------------------------------------------------------
  // Reference model
  // --------------------------------------------------------------------------
  typedef struct {
    int      x4;
    int      y4;
    motion_t entry;
  } write_back_t;

  cu_t              cu_list[$];
  write_back_t      write_back_list[$][$];
  cu_t              begin_list[$];
  motion_t          raw_list[$][$];
  motion_t          filled_list[$][$];
  bit               marked_list[$][$];
  job_t             expected_jobs[$];
  subblock_motion_t expected_motion[$];
  motion_t          expected_write_back[int];
  int               errors;
  int               cycle;
  int               selected_count[6];

  function automatic void report(input string text);
    errors += 1;
    if (errors <= SHOWN_ERRORS) begin
      $display("ERROR: cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic int entry_index(input int direction, input int x4, input int y4,
                                     input int width4, input int height4);
    case (direction)
      0:       return 2 * height4 - 1 - y4;
      1:       return 2 * height4 + 1 + x4;
      2:       return 2 * height4 - 1 - minimum(x4 + y4 + 1, 2 * height4 - 1);
      3:       return 2 * height4 + x4 - y4;
      4:       return 2 * height4 + 1 + minimum(x4 + y4 + 1, 2 * width4 - 1);
      default: return 2 * height4;
    endcase
  endfunction

  function automatic void push_jobs(input motion_t value, input int x8, input int y8);
    job_t record;
    record.x8 = 8'(x8);
    record.y8 = 8'(y8);
    record.bi = value.l0.avail & value.l1.avail;
    if (value.l0.avail) begin
      record.list   = 1'b0;
      record.buffer = picture.l0_buffer[value.l0.refidx];
      record.mvx    = value.l0.mvx;
      record.mvy    = value.l0.mvy;
      expected_jobs.push_back(record);
    end
    if (value.l1.avail) begin
      record.list   = 1'b1;
      record.buffer = picture.l1_buffer[value.l1.refidx];
      record.mvx    = value.l1.mvx;
      record.mvy    = value.l1.mvy;
      expected_jobs.push_back(record);
    end
  endfunction

  // A CU with its raw edge, the gap-filled edge and its expected outputs
  function automatic void add_cu();
    cu_t     record;
    int      kind;
    int      width4;
    int      height4;
    int      entries;
    int      first;
    int      selected;
    int      position;
    int      sameness;
    bit      dropped[5];
    motion_t raw[$];
    motion_t filled[$];
    bit      marked[$];
    motion_t     subblock_motion[16][16];
    write_back_t write_backs[$];

    record = '0;
    kind   = random_below(10);
    record.kind = (kind < 7) ? KIND_ANGULAR : (kind < 9) ? KIND_EXPLICIT : KIND_INTRA;
    if (record.kind == KIND_ANGULAR) begin
      record.log2_width  = 3'(random_below(4));
      record.log2_height = 3'(random_below(4));
    end else begin
      record.log2_width  = 3'(random_below(5));
      record.log2_height = 3'(random_below(5));
    end
    width4  = 2 << record.log2_width;
    height4 = 2 << record.log2_height;
    record.x8 = 8'(random_below(256 - width4 / 2));
    record.y8 = 8'(random_below(256 - height4 / 2));

    for (int row = 0; row < 16; row++) begin
      for (int column = 0; column < 16; column++) begin
        subblock_motion[column][row] = '0;
      end
    end

    if (record.kind == KIND_EXPLICIT) begin
      record.explicit_motion = random_motion();
      for (int row = 0; row < height4 / 2; row++) begin
        for (int column = 0; column < width4 / 2; column++) begin
          subblock_motion[column][row] = record.explicit_motion;
        end
      end
    end

    if (record.kind == KIND_ANGULAR) begin
      record.angular_index     = 3'(next_random());
      record.left_avail        = (random_below(10) < 7);
      record.above_avail       = (random_below(10) < 7);
      record.corner_avail      = (random_below(10) < 7);
      record.below_left_count  = 5'(random_below(height4 + 1));
      record.above_right_count = 5'(random_below(width4 + 1));
      sameness = (random_below(4) == 0) ? 85 : 40;
      for (int index = 0; index < 4; index++) begin
        palette[index] = random_motion();
      end

      // Raw entries and marks
      entries = 2 * height4 + 1 + 2 * width4;
      for (int index = 0; index < entries; index++) begin
        bit mark;
        if (index < 2 * height4) begin
          int k;
          k    = 2 * height4 - 1 - index;
          mark = (k < height4) ? record.left_avail : (k - height4 < int'(record.below_left_count));
        end else if (index == 2 * height4) begin
          mark = record.corner_avail;
        end else begin
          int k;
          k    = index - 2 * height4 - 1;
          mark = (k < width4) ? record.above_avail : (k - width4 < int'(record.above_right_count));
        end
        marked.push_back(mark);
        raw.push_back(raw_motion(sameness));
      end

      // Gap fill
      first = -1;
      for (int index = 0; index < entries; index++) begin
        if (marked[index] && (raw[index].l0.avail || raw[index].l1.avail)) begin
          first = index;
          break;
        end
      end
      for (int index = 0; index < entries; index++) begin
        if (first < 0) begin
          filled.push_back(DEFAULT_MOTION);
        end else if (marked[index] && (raw[index].l0.avail || raw[index].l1.avail)) begin
          filled.push_back(raw[index]);
        end else if (index < first) begin
          filled.push_back(raw[first]);
        end else begin
          filled.push_back(filled[index - 1]);
        end
      end

      // Pruning and selection
      for (int direction = 0; direction < 5; direction++) begin
        dropped[direction] = 1'b1;
        for (int row = 0; row < height4 / 2; row++) begin
          for (int column = 0; column < width4 / 2; column++) begin
            if (filled[entry_index(direction, 2 * column, 2 * row, width4, height4)]
                != filled[entry_index(direction, 0, 0, width4, height4)]) begin
              dropped[direction] = 1'b0;
            end
          end
        end
      end
      selected = 5;
      position = 0;
      for (int direction = 0; direction < 5; direction++) begin
        if (!dropped[direction]) begin
          if (position <= int'(record.angular_index)) begin
            selected = direction;
          end
          position += 1;
        end
      end
      selected_count[selected] += 1;
      for (int row = 0; row < height4 / 2; row++) begin
        for (int column = 0; column < width4 / 2; column++) begin
          subblock_motion[column][row] =
            filled[entry_index(selected, 2 * column, 2 * row, width4, height4)];
        end
      end
    end

    // Subblocks in raster order, and their jobs
    for (int row = 0; row < height4 / 2; row++) begin
      for (int column = 0; column < width4 / 2; column++) begin
        subblock_motion_t subblock;
        subblock.x8     = record.x8 + 8'(column);
        subblock.y8     = record.y8 + 8'(row);
        subblock.motion = subblock_motion[column][row];
        expected_motion.push_back(subblock);
        push_jobs(subblock.motion, int'(subblock.x8), int'(subblock.y8));
      end
    end

    // Bottom row and right column, in units of 4 samples
    for (int x = 0; x < width4; x++) begin
      for (int y = 0; y < height4; y++) begin
        if (x == width4 - 1 || y == height4 - 1) begin
          write_backs.push_back('{x4: 2 * int'(record.x8) + x, y4: 2 * int'(record.y8) + y,
                                  entry: subblock_motion[x / 2][y / 2]});
        end
      end
    end

    cu_list.push_back(record);
    begin_list.push_back(record);
    write_back_list.push_back(write_backs);
    raw_list.push_back(raw);
    filled_list.push_back(filled);
    marked_list.push_back(marked);
  endfunction

  // --------------------------------------------------------------------------
  // Neighbour side: begin, edge entries, write-backs
  // --------------------------------------------------------------------------
  // The edge array is checked after every entry. The entries up to the
  // current one hold their filled values once an available entry or the
  // last entry has arrived, and the default motion before that. Every entry
  // after the current one keeps what it held.
  motion_t gather_raw[$];
  motion_t gather_filled[$];
  bit      gather_marked[$];
  int      gather_next;
  int      gather_first;
  bit      gathering;
  motion_t array_before[EDGE_ENTRIES];
  int      edge_gap_percent;
  int      ready_percent;
  int      array_checks;

  task automatic check_array(input int index, input bit last);
    bit settled;
    settled = (gather_first >= 0 && gather_first <= index) || last;
    for (int slot = 0; slot < EDGE_ENTRIES; slot++) begin
      motion_t expected;
      expected = (slot > index) ? array_before[slot]
               : settled ? gather_filled[slot] : DEFAULT_MOTION;
      if (dut.u_edge_array.entries[slot] !== expected) begin
        report($sformatf("edge array entry %0d after entry %0d of %0d: %h, expected %h",
                         slot, index, gather_raw.size(), dut.u_edge_array.entries[slot], expected));
      end
    end
    array_checks += 1;
  endtask

  // --------------------------------------------------------------------------
  // Check and drive, at the edges
  // --------------------------------------------------------------------------
  int edge_checked;
  bit edge_last_checked;

  always @(posedge clk) begin
    if (rst_n) begin
      cycle += 1;

      // CU
      if (cu_valid && cu_ready) begin
        void'(cu_list.pop_front());
      end

      // Begin of each CU, with the edge array it requests
      if (begin_valid && begin_ready) begin
        cu_t record;
        if (begin_list.size() == 0) begin
          report("begin with no CU");
        end else begin
          record = begin_list.pop_front();
          if (expected_write_back.size() != 0) begin
            report($sformatf("begin with %0d write-backs of the CU before still due",
                             expected_write_back.size()));
            expected_write_back.delete();
          end
          if (begin_x8 !== record.x8 || begin_y8 !== record.y8
              || begin_log2_width !== record.log2_width
              || begin_log2_height !== record.log2_height
              || begin_gather !== (record.kind == KIND_ANGULAR)) begin
            report($sformatf("begin %0d,%0d %0d %0d gather %b for CU %0d,%0d", begin_x8, begin_y8,
                             begin_log2_width, begin_log2_height, begin_gather, record.x8,
                             record.y8));
          end
          gather_raw    = raw_list.pop_front();
          gather_filled = filled_list.pop_front();
          gather_marked = marked_list.pop_front();
          gather_next   = 0;
          gather_first  = -1;
          gathering     = (record.kind == KIND_ANGULAR);
          for (int slot = 0; slot < EDGE_ENTRIES; slot++) begin
            array_before[slot] = dut.u_edge_array.entries[slot];
          end
          foreach (write_back_list[0][index]) begin
            write_back_t write_back;
            write_back = write_back_list[0][index];
            expected_write_back[(write_back.x4 << 9) | write_back.y4] = write_back.entry;
          end
          void'(write_back_list.pop_front());
        end
      end

      // Edge entry taken at this edge, checked in the array after it
      edge_checked = -1;
      if (edge_valid) begin
        if (gather_marked[gather_next]
            && (gather_raw[gather_next].l0.avail || gather_raw[gather_next].l1.avail)
            && gather_first < 0) begin
          gather_first = gather_next;
        end
        edge_checked      = gather_next;
        edge_last_checked = edge_last;
        gather_next      += 1;
        if (edge_last) begin
          gathering = 1'b0;
        end
      end

      // Write-backs
      if (wb_valid && wb_ready) begin
        int key;
        key = (int'(wb_x4) << 9) | int'(wb_y4);
        if (!expected_write_back.exists(key)) begin
          report($sformatf("write-back at %0d,%0d not due", wb_x4, wb_y4));
        end else begin
          if (wb_entry !== expected_write_back[key]) begin
            report($sformatf("write-back at %0d,%0d: %h, expected %h", wb_x4, wb_y4, wb_entry,
                             expected_write_back[key]));
          end
          expected_write_back.delete(key);
        end
      end

      // Jobs
      if (job_valid && job_ready) begin
        if (expected_jobs.size() == 0) begin
          report("job with none due");
        end else if (job !== expected_jobs[0]) begin
          report($sformatf("job %h, expected %h", job, expected_jobs[0]));
          void'(expected_jobs.pop_front());
        end else begin
          void'(expected_jobs.pop_front());
        end
      end

      // Subblock motion
      if (sbm_valid && sbm_ready) begin
        if (expected_motion.size() == 0) begin
          report("subblock motion with none due");
        end else begin
          if (sbm !== expected_motion[0]) begin
            report($sformatf("subblock motion %h, expected %h", sbm, expected_motion[0]));
          end
          void'(expected_motion.pop_front());
        end
      end

      drive();
    end
  end

  always @(negedge clk) begin
    if (rst_n && edge_checked >= 0) begin
      check_array(edge_checked, edge_last_checked);
      edge_checked = -1;
    end
  end

  task automatic drive();
    if (!cu_valid || cu_ready) begin
      if (cu_list.size() != 0 && random_below(100) < ready_percent) begin
        cu_valid <= 1'b1;
        cu       <= cu_list[0];
      end else begin
        cu_valid <= 1'b0;
        cu       <= cu_t'({next_random(), next_random(), next_random(), next_random()});
      end
    end

    if (gathering && gather_next < gather_raw.size() && random_below(100) >= edge_gap_percent) begin
      edge_valid <= 1'b1;
      edge_index <= 7'(gather_next);
      edge_entry <= gather_raw[gather_next];
      edge_last  <= (gather_next == gather_raw.size() - 1);
    end else begin
      edge_valid <= 1'b0;
      edge_index <= 7'(next_random());
      edge_entry <= motion_t'({next_random(), next_random()});
      edge_last  <= 1'b0;
    end

    begin_ready <= (random_below(100) < ready_percent);
    wb_ready    <= (random_below(100) < ready_percent);
    job_ready   <= (random_below(100) < ready_percent);
    sbm_ready   <= (random_below(100) < ready_percent);
  endtask

  // --------------------------------------------------------------------------
  // Test
  // --------------------------------------------------------------------------
  initial begin
    int waited;

    errors           = 0;
    cycle            = 0;
    array_checks     = 0;
    edge_checked     = -1;
    gathering        = 1'b0;
    gather_next      = 0;
    edge_gap_percent = 20;
    ready_percent    = 80;
    selected_count   = '{default: 0};
    cu_valid         = 1'b0;
    cu               = '0;
    begin_ready      = 1'b0;
    edge_valid       = 1'b0;
    edge_index       = '0;
    edge_entry       = '0;
    edge_last        = 1'b0;
    wb_ready         = 1'b0;
    job_ready        = 1'b0;
    sbm_ready        = 1'b0;
    picture          = '0;
    picture.width    = 11'd1920;
    picture.height   = 11'd1080;
    for (int index = 0; index < 4; index++) begin
      picture.l0_buffer[index] = 4'(next_random());
      picture.l1_buffer[index] = 4'(next_random());
    end

    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // CUs in three traffic settings
    for (int part = 0; part < 3; part++) begin
      edge_gap_percent = (part == 0) ? 0 : (part == 1) ? 30 : 10;
      ready_percent    = (part == 0) ? 100 : (part == 1) ? 60 : 90;
      for (int count = 0; count < CUS / 3; count++) begin
        add_cu();
      end
      waited = 0;
      while ((cu_list.size() != 0 || expected_motion.size() != 0 || expected_jobs.size() != 0
              || write_back_list.size() != 0 || expected_write_back.size() != 0 || !idle)
             && waited < 400 * CUS) begin
        @(posedge clk);
        waited += 1;
      end
      if (waited >= 400 * CUS) begin
        report($sformatf("no progress: %0d CUs, %0d subblocks, %0d jobs, %0d write-backs left",
                         cu_list.size(), expected_motion.size(), expected_jobs.size(),
                         expected_write_back.size()));
      end
    end

    $display("field_builder_tb: %0d CUs, %0d array checks, directions taken %0d %0d %0d %0d %0d, none %0d",
             CUS, array_checks, selected_count[0], selected_count[1], selected_count[2],
             selected_count[3], selected_count[4], selected_count[5]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
