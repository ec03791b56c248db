// ============================================================================
// read_sequencer_tb.sv : read sequencer with the eight cache banks
// ============================================================================
`timescale 1ns/1ps

module read_sequencer_tb;
  import luma_inter_pkg::*;
  import fetch_pkg::*;

  localparam int FILTER_COLUMNS = 4;
  localparam int GROUPS         = 8 / FILTER_COLUMNS;
  localparam int PHASES         = 12;
  localparam int PHASE_JOBS     = 400;
  localparam int SHOWN_ERRORS   = 10;

  // --------------------------------------------------------------------------
  // Design under test and banks
  // --------------------------------------------------------------------------
  logic                  clk;
  logic                  rst_n;
  logic                  push;
  read_job_t             pushed_job;
  logic                  full;
  logic [LINES-1:0]      line_pending;
  logic [LINES-1:0]      release_lines;
  picture_bounds_t       bounds;
  logic                  seg_ready;
  logic [7:0]            read_enable;
  logic [7:0][7:0]       read_address;
  logic                  issue;
  logic signed [6:0]     issue_offset;
  logic [6:0]            issue_left_line;
  logic                  issue_left_group;
  segment_info_t         issue_info;
  logic                  idle;
  logic                  write_enable;
  logic [7:0]            write_address;
  logic [7:0][31:0]      write_data;
  logic [7:0][31:0]      read_data;

  read_sequencer #(
    .FILTER_COLUMNS (FILTER_COLUMNS)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .push             (push),
    .pushed_job       (pushed_job),
    .full             (full),
    .line_pending     (line_pending),
    .release_lines    (release_lines),
    .bounds           (bounds),
    .seg_ready        (seg_ready),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .issue            (issue),
    .issue_offset     (issue_offset),
    .issue_left_line  (issue_left_line),
    .issue_left_group (issue_left_group),
    .issue_info       (issue_info),
    .idle             (idle)
  );

  for (genvar bank = 0; bank < 8; bank++) begin : gen_bank
    sram_256x32 u_bank (
      .clk           (clk),
      .scan_en       (1'b0),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data[bank]),
      .read_enable   (read_enable[bank]),
      .read_address  (read_address[bank]),
      .read_data     (read_data[bank])
    );
  end

  initial begin
    clk = 1'b0;
    forever #6.25 clk = ~clk;
  end

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------
  int unsigned random_state = 32'h3A9C1E57;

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
  // Bank words
  // --------------------------------------------------------------------------
  function automatic logic [31:0] bank_word(input int bank, input int address);
    return 32'(bank * 32'h9E3779B1 + address * 32'h85EBCA77 + (address << 24) + bank);
  endfunction

  // --------------------------------------------------------------------------
  // Jobs
  // --------------------------------------------------------------------------
  // The window's top row is kept as it was before clipping, and the rows
  // read are found from it alone
  typedef struct {
    read_job_t job;
    int        top;
  } job_record_t;

  int height;
  int errors;

  function automatic int clip_row(input int row);
    return (row < 0) ? 0 : (row > height - 1) ? height - 1 : row;
  endfunction

  function automatic job_record_t make_job();
    job_record_t made;
    int          kind;
    logic        two_columns;
    logic        two_rows;
    int          slots[$];

    kind = random_below(10);
    if (kind == 0) begin
      made.top = random_between(-40, -1);
    end else if (kind == 1) begin
      made.top = random_between(height - 14, height + 30);
    end else begin
      made.top = random_between(-3, height - 1);
    end

    // Start row and top clipping as the line computation gives them
    made.job = '0;
    if (made.top < 0) begin
      made.job.start_row     = 11'd0;
      made.job.top_clip_rows = (made.top >= -15) ? 4'(-made.top) : 4'd15;
    end else if (made.top > height - 1) begin
      made.job.start_row     = 11'(height - 1);
      made.job.top_clip_rows = 4'd0;
    end else begin
      made.job.start_row     = 11'(made.top);
      made.job.top_clip_rows = 4'd0;
    end

    two_columns = (random_below(3) != 0);
    two_rows    = (clip_row(made.top) / 16 != clip_row(made.top + 14) / 16);
    made.job.needed = {two_columns & two_rows, two_rows, two_columns, 1'b1};

    // Distinct slots for the lines, random words where a line is not needed
    while (slots.size() < 4) begin
      int slot;
      slot = random_below(LINES);
      if (!(slot inside {slots})) begin
        slots.push_back(slot);
      end
    end
    for (int lookup = 0; lookup < 4; lookup++) begin
      made.job.slot[lookup] = made.job.needed[lookup] ? 5'(slots[lookup]) : 5'(next_random());
    end

    made.job.left_line    = 7'(next_random());
    made.job.start_offset = 6'(random_between(-16, 31));
    made.job.info         = job_info_t'(next_random());
    return made;
  endfunction

  // --------------------------------------------------------------------------
  // Reference state
  // --------------------------------------------------------------------------
  job_record_t queued[$];
  int          row;
  int          group;
  int          cycle;
  int          resident_at[LINES];
  int          reads_expected[8];
  int          read_clock_edges[8];
  logic [31:0] word_expected[2][8];
  logic [7:0]  word_due[2];
  int          jobs_left;
  int          jobs_done;
  int          segments;
  int          seg_ready_percent;
  int          latency_high;
  int          push_percent;
  int          single_column_segments;
  int          pushed_top;

  function automatic void report(input string text);
    errors += 1;
    if (errors <= SHOWN_ERRORS) begin
      $display("ERROR: cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic bit slot_in_use(input int slot);
    foreach (queued[index]) begin
      for (int lookup = 0; lookup < 4; lookup++) begin
        if (queued[index].job.needed[lookup] && queued[index].job.slot[lookup] == 5'(slot)) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // Read gate edges of each bank, counted between falling edges
  for (genvar bank = 0; bank < 8; bank++) begin : gen_gate_count
    always @(posedge gen_bank[bank].u_bank.read_clk) begin
      read_clock_edges[bank] += 1;
    end
  end

  // --------------------------------------------------------------------------
  // Check at the edges
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (rst_n) begin
      job_record_t      head;
      logic             ready;
      logic             issue_expected;
      logic             finish;
      int               picture_row;
      logic             bottom;
      logic             left_group;
      logic [4:0]       left_slot;
      logic [4:0]       right_slot;
      logic [7:0]       enable_expected;
      logic [LINES-1:0] release_expected;
      segment_info_t    info_expected;
      logic [7:0][31:0] word_read;

      cycle += 1;

      if (full !== (queued.size() == READ_DEPTH) || idle !== (queued.size() == 0)) begin
        report($sformatf("full %b idle %b with %0d jobs queued", full, idle, queued.size()));
      end

      // The head job's read of this cycle
      issue_expected   = 1'b0;
      finish           = 1'b0;
      enable_expected  = '0;
      release_expected = '0;
      if (queued.size() != 0) begin
        head  = queued[0];
        ready = 1'b1;
        for (int lookup = 0; lookup < 4; lookup++) begin
          if (head.job.needed[lookup] && line_pending[head.job.slot[lookup]]) begin
            ready = 1'b0;
          end
        end
        issue_expected = ready & seg_ready;

        picture_row = clip_row(head.top + row);
        bottom      = (picture_row / 16 != clip_row(head.top) / 16);
        left_group  = picture_row[0] ^ head.job.left_line[0];
        left_slot   = bottom ? head.job.slot[2] : head.job.slot[0];
        right_slot  = bottom ? head.job.slot[3] : head.job.slot[1];
        finish      = issue_expected && row == 14 && group == GROUPS - 1;

        // A bank is read only for a line that the segment takes: the
        // left line's group always, the other group only for a right line
        for (int bank = 0; bank < 8; bank++) begin
          enable_expected[bank] = issue_expected
                                & (((bank >= 4) == left_group) | head.job.needed[1]);
        end
        if (finish) begin
          for (int lookup = 0; lookup < 4; lookup++) begin
            if (head.job.needed[lookup]) begin
              release_expected[head.job.slot[lookup]] = 1'b1;
            end
          end
        end
      end

      if (issue !== issue_expected) begin
        report($sformatf("issue %b, expected %b (%0d jobs queued, seg_ready %b)", issue,
                         issue_expected, queued.size(), seg_ready));
      end
      if (read_enable !== enable_expected) begin
        report($sformatf("bank read enables %b, expected %b", read_enable, enable_expected));
      end
      if (release_lines !== release_expected) begin
        report($sformatf("released lines %h, expected %h", release_lines, release_expected));
      end

      if (issue_expected) begin
        info_expected        = '0;
        info_expected.frac_x = head.job.info.frac_x;
        info_expected.frac_y = head.job.info.frac_y;
        info_expected.row    = 4'(row);
        info_expected.group  = 1'(group);
        info_expected.list   = head.job.info.list;
        info_expected.bi     = head.job.info.bi;
        info_expected.x8     = head.job.info.x8;
        info_expected.y8     = head.job.info.y8;
        if (issue_offset !== 7'(head.job.start_offset) + 7'(group * FILTER_COLUMNS)
            || issue_left_line !== head.job.left_line || issue_left_group !== left_group
            || issue_info !== info_expected) begin
          report($sformatf("segment %0d: offset %0d line %0d group %b info %h, expected %0d %0d %b %h",
                           segments, issue_offset, issue_left_line, issue_left_group, issue_info,
                           7'(head.job.start_offset) + 7'(group * FILTER_COLUMNS),
                           head.job.left_line, left_group, info_expected));
        end
        for (int bank = 0; bank < 8; bank++) begin
          logic [7:0] address;
          address = {((bank >= 4) == left_group) ? left_slot : right_slot, 3'(picture_row >> 1)};
          if (enable_expected[bank] && read_address[bank] !== address) begin
            report($sformatf("bank %0d read at %h, expected %h (row %0d of line slot %0d)",
                             bank, read_address[bank], address, picture_row,
                             ((bank >= 4) == left_group) ? left_slot : right_slot));
          end
          word_read[bank] = bank_word(bank, int'(address));
        end
        segments += 1;
        if (!head.job.needed[1]) begin
          single_column_segments += 1;
        end
      end

      // Read words, captured two edges after the issue
      for (int bank = 0; bank < 8; bank++) begin
        if (word_due[1][bank] && read_data[bank] !== word_expected[1][bank]) begin
          report($sformatf("bank %0d returned %h, expected %h", bank, read_data[bank],
                           word_expected[1][bank]));
        end
      end
      word_due[1]      = word_due[0];
      word_expected[1] = word_expected[0];
      word_due[0]      = enable_expected;
      for (int bank = 0; bank < 8; bank++) begin
        word_expected[0][bank] = word_read[bank];
      end
      reads_expected   = '{default: 0};
      for (int bank = 0; bank < 8; bank++) begin
        reads_expected[bank] = int'(enable_expected[bank]);
      end

      // Advance the reference
      if (issue_expected) begin
        if (group == GROUPS - 1) begin
          group = 0;
          row   = row + 1;
        end else begin
          group = group + 1;
        end
        if (finish) begin
          row = 0;
          void'(queued.pop_front());
          jobs_done += 1;
        end
      end
      if (push) begin
        job_record_t record;
        record.job = pushed_job;
        record.top = pushed_top;
        for (int lookup = 0; lookup < 4; lookup++) begin
          int slot;
          slot = int'(pushed_job.slot[lookup]);
          if (pushed_job.needed[lookup] && !slot_in_use(slot)) begin
            resident_at[slot] = (random_below(2) == 0) ? cycle : cycle + random_below(latency_high + 1);
          end
        end
        queued.push_back(record);
      end

      drive();
    end
  end

  // The gate of a bank's read port opens only at an edge where the bank is
  // read, so that the macro's clock pin is not toggled for nothing
  always @(negedge clk) begin
    if (rst_n) begin
      for (int bank = 0; bank < 8; bank++) begin
        if (read_clock_edges[bank] != reads_expected[bank]) begin
          report($sformatf("bank %0d read port clocked %0d times at an edge with %0d reads due",
                           bank, read_clock_edges[bank], reads_expected[bank]));
        end
      end
    end
    read_clock_edges = '{default: 0};
  end

  // --------------------------------------------------------------------------
  // Drive, with the flops' update
  // --------------------------------------------------------------------------
  task automatic drive();
    logic [LINES-1:0] pending;

    for (int slot = 0; slot < LINES; slot++) begin
      pending[slot] = slot_in_use(slot) ? (cycle < resident_at[slot]) : 1'(random_below(2));
    end
    line_pending <= pending;
    seg_ready    <= (random_below(100) < seg_ready_percent);

    if (jobs_left > 0 && queued.size() < READ_DEPTH && random_below(100) < push_percent) begin
      job_record_t record;
      record     = make_job();
      pushed_top = record.top;
      push       <= 1'b1;
      pushed_job <= record.job;
      jobs_left  -= 1;
    end else begin
      push       <= 1'b0;
      pushed_job <= read_job_t'({next_random(), next_random(), next_random(), next_random()});
    end
  endtask

  // --------------------------------------------------------------------------
  // Test
  // --------------------------------------------------------------------------
  task automatic run_phase(input int picture_height, input int jobs, input int ready_percent,
                           input int latency, input int push_share);
    int waited;
    @(negedge clk);
    height             = picture_height;
    bounds             = '0;
    bounds.height_last = 11'(picture_height - 1);
    seg_ready_percent  = ready_percent;
    latency_high       = latency;
    push_percent       = push_share;
    jobs_left          = jobs;
    waited             = 0;
    while ((jobs_left > 0 || queued.size() != 0) && waited < 100 * jobs + 1000) begin
      @(posedge clk);
      waited += 1;
    end
    if (jobs_left > 0 || queued.size() != 0) begin
      report($sformatf("%0d jobs left unread", jobs_left + queued.size()));
    end
    repeat (4) @(posedge clk);
  endtask

  initial begin
    errors                 = 0;
    cycle                  = 0;
    row                    = 0;
    group                  = 0;
    jobs_left              = 0;
    jobs_done              = 0;
    segments               = 0;
    single_column_segments = 0;
    height                 = 1080;
    seg_ready_percent      = 100;
    latency_high           = 0;
    push_percent           = 0;
    resident_at            = '{default: 0};
    word_due               = '{default: '0};
    push                   = 1'b0;
    pushed_job             = '0;
    line_pending           = '0;
    seg_ready              = 1'b0;
    bounds                 = '0;
    bounds.height_last     = 11'd1079;
    write_enable           = 1'b0;
    write_address          = '0;
    write_data             = '0;

    // Bank words, written through port 0 while the sequencer is in reset
    rst_n = 1'b0;
    for (int address = 0; address < 256; address++) begin
      @(negedge clk);
      write_enable  = 1'b1;
      write_address = 8'(address);
      for (int bank = 0; bank < 8; bank++) begin
        write_data[bank] = bank_word(bank, address);
      end
    end
    @(negedge clk);
    write_enable = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // Pictures from 8 rows to 1080, free and stalled segment credit, lines
    // that arrive late
    for (int phase = 0; phase < PHASES; phase++) begin
      int picture_height;
      picture_height = (phase % 4 == 0) ? 8 * random_between(1, 4)
                     : (phase % 4 == 1) ? 8 * random_between(5, 20) : 1080;
      run_phase(picture_height, PHASE_JOBS, (phase % 3 == 0) ? 100 : 40 + 20 * (phase % 3),
                (phase % 2 == 0) ? 0 : 60, (phase % 3 == 2) ? 10 : 70);
    end

    $display("read_sequencer_tb: %0d jobs, %0d segments, %0d of them from one line column",
             jobs_done, segments, single_column_segments);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
