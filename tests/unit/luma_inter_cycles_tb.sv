// ============================================================================
// luma_inter_cycles_tb.sv : list cycles of angular CUs on hits
// ============================================================================
`timescale 1ns/1ps

module luma_inter_cycles_tb;

  localparam string DEFAULT_CASE   = "tests/cases/angular_cycles.txt";
  localparam int    UNITS          = 2;
  localparam int    COLUMN_COUNTS [UNITS] = '{4, 8};
  localparam int    PHASE_CYCLES   = 100000;
  localparam int    SHOWN_ERRORS   = 12;
  localparam int    LINE_SIZE      = 16;
  localparam int    LINE_BEATS     = 16;
  localparam int    CACHE_LINES    = 32;
  localparam int    FABRIC_LATENCY = 4;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic clk       = 1'b0;
  logic reg_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic reg_rst_n = 1'b0;
  bit   running   = 1'b0;

  initial begin
    forever #6.25 clk = ~clk;
  end

  initial begin
    #3.1;
    forever #25.0 reg_clk = ~reg_clk;
  end

  // --------------------------------------------------------------------------
  // Case
  // --------------------------------------------------------------------------
  typedef struct {
    int x;
    int y;
    int width;
    int height;
  } area_t;

  typedef struct {
    area_t area;
    int    mvx;
    int    mvy;
    int    motion_first;
  } explicit_cu_t;

  typedef struct {
    area_t area;
    bit    angular;
    int    motion_first;
  } plan_cu_t;

  typedef struct {
    bit [7:0] x8;
    bit [7:0] y8;
    bit       angular;
  } subblock_t;

  string        case_file;
  int           picture_width;
  int           picture_height;
  explicit_cu_t explicit_cus [$];
  area_t        regions [$];
  real          limits [int];
  area_t        sizes [$];
  bit           above_marks [$];
  plan_cu_t     plan [$];
  int           plan_first [$];
  int           plan_count [$];
  int           angular_subblocks [$];
  bit [61:0]    motions [$];
  bit           resident_lines [int];

  int           line_number;
  int           setup_errors;

  function automatic void setup_error(input string text);
    setup_errors += 1;
    if (line_number > 0) begin
      $display("ERROR: bench set-up, %s line %0d: %s", case_file, line_number, text);
    end else begin
      $display("ERROR: bench set-up, %s: %s", case_file, text);
    end
  endfunction

  function automatic int clip(input int value, input int low, input int high);
    return (value < low) ? low : (value > high) ? high : value;
  endfunction

  function automatic int log2_size(input int size);
    for (int value = 0; value <= 4; value++) begin
      if ((8 << value) == size) return value;
    end
    setup_error($sformatf("CU size %0d", size));
    return 0;
  endfunction

  // --------------------------------------------------------------------------
  // Coding order of one size
  // --------------------------------------------------------------------------
  // Regions are split by quad and binary splits in z-order until the CUs
  // have the size. A region smaller than the size in either direction is
  // sent as one intra CU.
  function automatic void tile(input int width, input int height);
    area_t stack [$];
    area_t region;
    area_t first;
    area_t second;
    int    count;

    plan_first.push_back(plan.size());
    count = 0;
    for (int index = regions.size() - 1; index >= 0; index--) begin
      stack.push_back(regions[index]);
    end

    while (stack.size() != 0) begin
      region = stack.pop_back();

      if (region.width == width && region.height == height) begin
        plan.push_back('{area: region, angular: 1'b1, motion_first: 0});
        count += (width / 8) * (height / 8);
      end else if (region.width < width || region.height < height) begin
        plan.push_back('{area: region, angular: 1'b0, motion_first: 0});
      end else if (region.width > width && region.height > height && region.width == region.height) begin
        for (int quad = 3; quad >= 0; quad--) begin
          stack.push_back('{x: region.x + (quad % 2) * region.width / 2,
                            y: region.y + (quad / 2) * region.height / 2,
                            width: region.width / 2, height: region.height / 2});
        end
      end else begin
        first  = region;
        second = region;
        if (region.width > width && (region.width > region.height || region.height == height)) begin
          first.width  = region.width / 2;
          second.width = region.width / 2;
          second.x     = region.x + region.width / 2;
        end else begin
          first.height  = region.height / 2;
          second.height = region.height / 2;
          second.y      = region.y + region.height / 2;
        end
        stack.push_back(second);
        stack.push_back(first);
      end
    end

    plan_count.push_back(plan.size() - plan_first[plan_first.size() - 1]);
    angular_subblocks.push_back(count);
    if (count < 2) setup_error($sformatf("%0dx%0d: fewer than two angular subblocks", width, height));
  endfunction

  // --------------------------------------------------------------------------
  // Lines and motion
  // --------------------------------------------------------------------------
  function automatic int field_key(input int x8, input int y8);
    return y8 * 256 + x8;
  endfunction

  // Lines holding the clipped 15x15 window of one subblock
  function automatic void add_window(input int x8, input int y8, input bit [61:0] motion, ref bit lines [int]);
    int xi;
    int yi;
    int left;
    int right;
    int top;
    int bottom;

    xi     = 8 * x8 + (int'($signed(motion[13:0])) >>> 2);
    yi     = 8 * y8 + (int'($signed(motion[27:14])) >>> 2);
    left   = clip(xi - 3, 0, picture_width - 1) / LINE_SIZE;
    right  = clip(xi + 11, 0, picture_width - 1) / LINE_SIZE;
    top    = clip(yi - 3, 0, picture_height - 1) / LINE_SIZE;
    bottom = clip(yi + 11, 0, picture_height - 1) / LINE_SIZE;
    for (int line_y = top; line_y <= bottom; line_y++) begin
      for (int line_x = left; line_x <= right; line_x++) lines[line_y * 128 + line_x] = 1'b1;
    end
  endfunction

  // Above entry at one subblock column, zero where it is unmarked, missing
  // or intra
  function automatic bit [61:0] above_entry(ref bit [61:0] field [int], input bit marked, input int x8,
                                            input int y8);
    if (!marked || y8 < 0 || !field.exists(field_key(x8, y8))) return '0;
    return field[field_key(x8, y8)];
  endfunction

  // --------------------------------------------------------------------------
  // Angular motion of one size
  // --------------------------------------------------------------------------
  // The only marks the case file can set are the above row's, so the vertical
  // direction is the only one that can be kept. A[2i] falls in subblock
  // column i of the row above, and the gap fill gives it the last available
  // entry from A[0] on, or zero motion of list 0 before the first.
  function automatic void derive(input int index);
    bit [61:0] field [int];
    bit [61:0] filled [$];
    bit [61:0] entry;
    bit [61:0] first;
    bit [61:0] middle;
    bit [61:0] motion;
    bit        kept;
    bit        lines [int];
    area_t     area;
    int        row;
    int        x8;
    int        y8;

    foreach (explicit_cus[cu]) begin
      area = explicit_cus[cu].area;
      for (int j = 0; j < area.height / 8; j++) begin
        for (int i = 0; i < area.width / 8; i++) begin
          field[field_key(area.x / 8 + i, area.y / 8 + j)] = list0_motion(explicit_cus[cu].mvx,
                                                                         explicit_cus[cu].mvy);
        end
      end
    end

    for (int cu = plan_first[index]; cu < plan_first[index] + plan_count[index]; cu++) begin
      area = plan[cu].area;
      row  = area.y / 8 - 1;
      plan[cu].motion_first = motions.size();

      // Above row after the gap fill
      filled.delete();
      motion = list0_motion(0, 0);
      for (int i = 0; i < area.width / 8; i++) begin
        entry = above_entry(field, above_marks[index], area.x / 8 + i, row);
        if (entry != '0) motion = entry;
        filled.push_back(motion);
      end

      // Pruning on A[0] and A[W/8]
      first  = above_entry(field, above_marks[index], area.x / 8, row);
      middle = above_entry(field, above_marks[index], area.x / 8 + area.width / 16, row);
      kept   = first != '0 && middle != '0 && first != middle;

      for (int j = 0; j < area.height / 8; j++) begin
        for (int i = 0; i < area.width / 8; i++) begin
          x8     = area.x / 8 + i;
          y8     = area.y / 8 + j;
          motion = !plan[cu].angular ? 62'd0 : kept ? filled[i] : list0_motion(0, 0);
          motions.push_back(motion);
          field[field_key(x8, y8)] = motion;
          if (plan[cu].angular) add_window(x8, y8, motion, lines);
        end
      end
    end

    foreach (lines[key]) begin
      if (!resident_lines.exists(key)) begin
        setup_error($sformatf("%0dx%0d: angular subblocks read line (%0d, %0d), which no explicit CU fetches",
                              sizes[index].width, sizes[index].height, key % 128, key / 128));
        break;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Case file
  // --------------------------------------------------------------------------
  function automatic void check_explicit(input explicit_cu_t cu);
    if (cu.area.x % 8 != 0 || cu.area.y % 8 != 0 || cu.area.x + cu.area.width > picture_width
        || cu.area.y + cu.area.height > picture_height) begin
      setup_error("explicit CU outside the picture or off the 8-sample grid");
    end
    if (cu.mvx % 4 != 0 || cu.mvy % 4 != 0) setup_error("motion is not whole-sample");

    for (int j = 0; j < cu.area.height / 8; j++) begin
      for (int i = 0; i < cu.area.width / 8; i++) begin
        motions.push_back(list0_motion(cu.mvx, cu.mvy));
        add_window(cu.area.x / 8 + i, cu.area.y / 8 + j, list0_motion(cu.mvx, cu.mvy), resident_lines);
      end
    end
  endfunction

  function automatic void load_case();
    int    file;
    string text;
    string word;
    string mark;
    int    values [6];
    int    count;
    int    columns;
    real   limit;
    int    covered;

    file = $fopen(case_file, "r");
    if (file == 0) begin
      setup_error("cannot open the case file");
      return;
    end

    line_number = 0;
    while (!$feof(file)) begin
      text = "";
      if ($fgets(text, file) == 0) break;
      line_number += 1;
      for (int index = 0; index < text.len(); index++) begin
        if (text.getc(index) == "#") begin
          text = text.substr(0, index - 1);
          break;
        end
      end
      word = "";
      if ($sscanf(text, "%s", word) != 1) continue;

      case (word)
        "picture": begin
          count = $sscanf(text, "%s %d %d", word, picture_width, picture_height);
          if (count != 3) setup_error("picture needs width and height");
        end
        "explicit": begin
          count = $sscanf(text, "%s %d %d %d %d %d %d", word, values[0], values[1], values[2], values[3],
                          values[4], values[5]);
          if (count != 7) setup_error("explicit needs x, y, width, height, mvx and mvy");
          void'(log2_size(values[2]));
          void'(log2_size(values[3]));
          explicit_cus.push_back('{area: '{x: values[0], y: values[1], width: values[2], height: values[3]},
                                   mvx: values[4], mvy: values[5], motion_first: motions.size()});
          check_explicit(explicit_cus[explicit_cus.size() - 1]);
        end
        "region": begin
          count = $sscanf(text, "%s %d %d %d %d", word, values[0], values[1], values[2], values[3]);
          if (count != 5) setup_error("region needs x, y, width and height");
          void'(log2_size(values[2]));
          void'(log2_size(values[3]));
          regions.push_back('{x: values[0], y: values[1], width: values[2], height: values[3]});
        end
        "limit": begin
          count = $sscanf(text, "%s %d %f", word, columns, limit);
          if (count != 3) setup_error("limit needs filter columns and cycles");
          limits[columns] = limit;
        end
        "angular": begin
          count = $sscanf(text, "%s %d %d", word, values[0], values[1]);
          if (count != 3) setup_error("angular needs width and height");

          // The simulator's scan gives -1, not 3, where the mark is left out
          if ($sscanf(text, "%s %d %d %s", word, values[0], values[1], mark) != 4) mark = "";
          if (mark != "" && mark != "above") setup_error($sformatf("unknown mark '%s'", mark));
          void'(log2_size(values[0]));
          void'(log2_size(values[1]));
          sizes.push_back('{x: 0, y: 0, width: values[0], height: values[1]});
          above_marks.push_back(mark == "above");
        end
        default: setup_error($sformatf("unknown line '%s'", word));
      endcase
    end
    $fclose(file);

    // Whole picture covered, and the explicit lines fit the cache
    line_number = 0;
    covered     = 0;
    foreach (explicit_cus[index]) covered += explicit_cus[index].area.width * explicit_cus[index].area.height;
    foreach (regions[index]) covered += regions[index].width * regions[index].height;
    if (covered != picture_width * picture_height) begin
      setup_error($sformatf("CUs and regions cover %0d of %0d samples", covered,
                            picture_width * picture_height));
    end
    if (resident_lines.size() > CACHE_LINES) begin
      setup_error($sformatf("explicit CUs fetch %0d lines, the cache holds %0d", resident_lines.size(),
                            CACHE_LINES));
    end
    foreach (COLUMN_COUNTS[index]) begin
      if (!limits.exists(COLUMN_COUNTS[index])) begin
        setup_error($sformatf("no limit for %0d filter columns", COLUMN_COUNTS[index]));
      end
    end
    if (sizes.size() == 0) setup_error("no angular size");

    foreach (sizes[index]) begin
      tile(sizes[index].width, sizes[index].height);
      derive(index);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Command beats
  // --------------------------------------------------------------------------
  // Every reference index of both lists names buffer 0
  function automatic bit [63:0] picture_beat();
    bit [63:0] beat;
    beat        = '0;
    beat[10:0]  = 11'(picture_width);
    beat[21:11] = 11'(picture_height);
    beat[63:62] = 2'd0;
    return beat;
  endfunction

  function automatic bit [63:0] cu_beat(input area_t area, input bit [1:0] kind, input bit [1:0] lists,
                                        input bit above);
    bit [63:0] beat;
    beat        = '0;
    beat[7:0]   = 8'(area.x / 8);
    beat[15:8]  = 8'(area.y / 8);
    beat[18:16] = 3'(log2_size(area.width));
    beat[21:19] = 3'(log2_size(area.height));
    beat[23:22] = kind;
    beat[25:24] = lists;
    beat[30]    = above;
    beat[63:62] = 2'd1;
    return beat;
  endfunction

  function automatic bit [63:0] motion_beat(input int mvx, input int mvy);
    bit [63:0] beat;
    beat        = '0;
    beat[13:0]  = 14'(mvx);
    beat[27:14] = 14'(mvy);
    beat[63:62] = 2'd2;
    return beat;
  endfunction

  // List 0 with reference index 0
  function automatic bit [61:0] list0_motion(input int mvx, input int mvy);
    bit [61:0] motion;
    motion        = '0;
    motion[13:0]  = 14'(mvx);
    motion[27:14] = 14'(mvy);
    motion[30]    = 1'b1;
    return motion;
  endfunction

  // --------------------------------------------------------------------------
  // Two blocks, one per filter column count
  // --------------------------------------------------------------------------
  for (genvar unit = 0; unit < UNITS; unit++) begin : units
    localparam int COLUMNS = COLUMN_COUNTS[unit];

    logic         cmd_valid        = 1'b0;
    logic         cmd_ready;
    logic [63:0]  cmd_data         = '0;
    logic         fabric_req_valid;
    logic         fabric_req_ready = 1'b0;
    logic [31:0]  fabric_req_addr;
    logic         fabric_rsp_valid = 1'b0;
    logic         fabric_rsp_ready;
    logic [127:0] fabric_rsp_data  = '0;
    logic         pred_valid;
    logic         pred_ready       = 1'b0;
    logic [63:0]  pred_data;
    logic [7:0]   pred_x;
    logic [7:0]   pred_y;
    logic [2:0]   pred_row;
    logic         pred_last;
    logic         motion_valid;
    logic         motion_ready     = 1'b0;
    logic [77:0]  motion_data;
    logic [31:0]  reg_rdata;
    logic         reg_ack;
    logic [15:0]  scan_out;

    luma_inter #(.FILTER_COLUMNS(COLUMNS)) dut (
      .clk              (clk),
      .rst_n            (rst_n),
      .cmd_valid        (cmd_valid),
      .cmd_ready        (cmd_ready),
      .cmd_data         (cmd_data),
      .fabric_req_valid (fabric_req_valid),
      .fabric_req_ready (fabric_req_ready),
      .fabric_req_addr  (fabric_req_addr),
      .fabric_rsp_valid (fabric_rsp_valid),
      .fabric_rsp_ready (fabric_rsp_ready),
      .fabric_rsp_data  (fabric_rsp_data),
      .pred_valid       (pred_valid),
      .pred_ready       (pred_ready),
      .pred_data        (pred_data),
      .pred_x           (pred_x),
      .pred_y           (pred_y),
      .pred_row         (pred_row),
      .pred_last        (pred_last),
      .motion_valid     (motion_valid),
      .motion_ready     (motion_ready),
      .motion_data      (motion_data),
      .reg_clk          (reg_clk),
      .reg_rst_n        (reg_rst_n),
      .reg_req          (1'b0),
      .reg_write        (1'b0),
      .reg_addr         (8'h00),
      .reg_wdata        (32'h0),
      .reg_rdata        (reg_rdata),
      .reg_ack          (reg_ack),
      .scan_en          (1'b0),
      .scan_mode        (1'b0),
      .scan_in          (16'h0000),
      .scan_out         (scan_out)
    );

    // ------------------------------------------------------------------------
    // Run state
    // ------------------------------------------------------------------------
    bit [63:0] commands [$];
    subblock_t expected_subblocks [$];
    bit [77:0] expected_motion [$];
    int        outstanding_keys [$];
    longint    outstanding_due [$];
    int        outstanding_beats;
    longint    first_rows [$];
    bit [15:0] first_places [$];
    int        next_row;
    bit        angular_phase;
    string     phase_name;

    longint    cycle;
    int        errors;
    bit        finished;
    real       averages [$];
    int        gaps [$];
    int        largest_gaps [$];
    bit [15:0] largest_places [$];

    function automatic void report(input string text);
      errors += 1;
      if (errors <= SHOWN_ERRORS) begin
        $display("ERROR: %0d columns, %s: cycle %0d: %s", COLUMNS, phase_name, cycle, text);
      end
    endfunction

    function automatic void add_cu(input area_t area, input bit [1:0] kind, input int motion_first);
      for (int j = 0; j < area.height / 8; j++) begin
        for (int i = 0; i < area.width / 8; i++) begin
          bit [7:0] x8;
          bit [7:0] y8;
          x8 = 8'(area.x / 8 + i);
          y8 = 8'(area.y / 8 + j);
          expected_motion.push_back({x8, y8, motions[motion_first + j * (area.width / 8) + i]});
          if (kind != 2'd0) expected_subblocks.push_back('{x8: x8, y8: y8, angular: kind == 2'd2});
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Port checks at the clock edge
    // ------------------------------------------------------------------------
    bit command_taken;
    bit response_taken;

    always @(posedge clk) begin
      cycle          += 1;
      command_taken   = 1'b0;
      response_taken  = 1'b0;

      if (running) begin
        if (cmd_valid && cmd_ready) begin
          command_taken = 1'b1;
          void'(commands.pop_front());
        end

        // Fabric
        if (fabric_req_valid && fabric_req_ready) begin
          if (angular_phase) begin
            report($sformatf("line request %08h with every line resident", fabric_req_addr));
          end
          outstanding_keys.push_back(int'(fabric_req_addr[25:8]));
          outstanding_due.push_back(cycle + FABRIC_LATENCY);
        end

        if (fabric_rsp_valid && fabric_rsp_ready) begin
          response_taken     = 1'b1;
          outstanding_beats += 1;
          if (outstanding_beats == LINE_BEATS) begin
            outstanding_beats = 0;
            void'(outstanding_keys.pop_front());
            void'(outstanding_due.pop_front());
          end
        end

        // Prediction rows
        if (pred_valid && pred_ready) begin
          if (expected_subblocks.size() == 0) begin
            report($sformatf("row %0d of subblock (%0d, %0d) with none expected", pred_row, pred_x, pred_y));
          end else begin
            subblock_t subblock;
            subblock = expected_subblocks[0];
            if ({pred_x, pred_y, pred_row, pred_last}
                !== {subblock.x8, subblock.y8, 3'(next_row), next_row == 7}) begin
              report($sformatf("row %0d of subblock (%0d, %0d) last %b, expected row %0d of (%0d, %0d)",
                               pred_row, pred_x, pred_y, pred_last, next_row, subblock.x8, subblock.y8));
            end
            if (next_row == 0 && subblock.angular) begin
              first_rows.push_back(cycle);
              first_places.push_back({subblock.x8, subblock.y8});
            end
            next_row += 1;
            if (next_row == 8) begin
              next_row = 0;
              void'(expected_subblocks.pop_front());
            end
          end
        end

        // Motion beats
        if (motion_valid && motion_ready) begin
          if (expected_motion.size() == 0) begin
            report($sformatf("motion beat %020h with none expected", motion_data));
          end else begin
            bit [77:0] beat;
            beat = expected_motion.pop_front();
            if (motion_data !== beat) begin
              report($sformatf("motion beat %020h, expected %020h", motion_data, beat));
            end
          end
        end
      end
    end

    // ------------------------------------------------------------------------
    // Port drive, half a period from the sampling edge
    // ------------------------------------------------------------------------
    always @(negedge clk) begin
      if (!running) begin
        cmd_valid        = 1'b0;
        fabric_req_ready = 1'b0;
        fabric_rsp_valid = 1'b0;
        pred_ready       = 1'b0;
        motion_ready     = 1'b0;
      end else begin
        if (!cmd_valid || command_taken) begin
          cmd_valid = commands.size() != 0;
          cmd_data  = cmd_valid ? commands[0] : '0;
        end

        if (!fabric_rsp_valid || response_taken) begin
          fabric_rsp_valid = outstanding_keys.size() != 0 && outstanding_due[0] <= cycle;
          fabric_rsp_data  = fabric_rsp_valid ? {16{8'(outstanding_keys[0] + outstanding_beats)}} : '0;
        end

        fabric_req_ready = 1'b1;
        pred_ready       = 1'b1;
        motion_ready     = 1'b1;
      end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    task automatic drain(output bit stopped);
      int waited;
      waited = 0;
      while ((commands.size() != 0 || cmd_valid || expected_subblocks.size() != 0
              || expected_motion.size() != 0 || outstanding_keys.size() != 0) && waited < PHASE_CYCLES) begin
        @(posedge clk);
        waited += 1;
      end
      stopped = waited >= PHASE_CYCLES;
      if (stopped) begin
        report($sformatf("no progress: %0d command beats, %0d subblocks, %0d motion beats, %0d lines left",
                         commands.size(), expected_subblocks.size(), expected_motion.size(),
                         outstanding_keys.size()));
      end
    endtask

    task automatic run_size(input int index, output bit stopped);
      area_t     size;
      int        largest;
      bit [15:0] place;
      size = sizes[index];

      // Explicit CUs filling the lines
      phase_name    = $sformatf("%0dx%0d explicit CUs", size.width, size.height);
      angular_phase = 1'b0;
      commands.push_back(picture_beat());
      foreach (explicit_cus[cu]) begin
        commands.push_back(cu_beat(explicit_cus[cu].area, 2'd1, 2'b01, 1'b0));
        commands.push_back(motion_beat(explicit_cus[cu].mvx, explicit_cus[cu].mvy));
        add_cu(explicit_cus[cu].area, 2'd1, explicit_cus[cu].motion_first);
      end
      drain(stopped);
      if (stopped) return;

      // Angular CUs
      phase_name    = $sformatf("%0dx%0d angular CUs", size.width, size.height);
      angular_phase = 1'b1;
      first_rows.delete();
      first_places.delete();
      for (int cu = plan_first[index]; cu < plan_first[index] + plan_count[index]; cu++) begin
        bit [1:0] kind;
        kind = plan[cu].angular ? 2'd2 : 2'd0;
        commands.push_back(cu_beat(plan[cu].area, kind, 2'b00, plan[cu].angular && above_marks[index]));
        add_cu(plan[cu].area, kind, plan[cu].motion_first);
      end
      drain(stopped);
      angular_phase = 1'b0;
      if (stopped) return;

      if (first_rows.size() != angular_subblocks[index]) begin
        report($sformatf("%0d angular subblocks measured, %0d sent", first_rows.size(),
                         angular_subblocks[index]));
      end
      largest = 0;
      place   = '0;
      for (int row = 1; row < first_rows.size(); row++) begin
        if (first_rows[row] - first_rows[row - 1] > largest) begin
          largest = int'(first_rows[row] - first_rows[row - 1]);
          place   = first_places[row];
        end
      end
      largest_gaps.push_back(largest);
      largest_places.push_back(place);
      if (first_rows.size() >= 2) begin
        gaps.push_back(first_rows.size() - 1);
        averages.push_back(real'(first_rows[first_rows.size() - 1] - first_rows[0])
                           / real'(first_rows.size() - 1));
      end else begin
        gaps.push_back(0);
        averages.push_back(0.0);
      end
    endtask

    initial begin
      bit stopped;
      cycle             = 0;
      errors            = 0;
      finished          = 1'b0;
      next_row          = 0;
      outstanding_beats = 0;
      angular_phase     = 1'b0;
      phase_name        = "set-up";

      wait (running);
      foreach (sizes[index]) begin
        run_size(index, stopped);
        if (stopped) break;
      end
      finished = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------
  // The largest gap between first rows is shown with the subblock that
  // ends it, and is not judged
  function automatic void show(input int index, input int columns, input bit measured, input real average,
                               input int gap_count, input int largest, input bit [15:0] place, input bit pass);
    string name;
    name = $sformatf("%0dx%0d", sizes[index].width, sizes[index].height);
    if (!measured) begin
      $display("angular %-7s %0d columns  not measured                                        limit %5.2f  FAIL",
               name, columns, limits[columns]);
    end else begin
      $display("angular %-7s %0d columns  %5.2f cycles over %4d gaps  largest %3d before (%0d, %0d)  limit %5.2f  %s",
               name, columns, average, gap_count, largest, place[15:8], place[7:0], limits[columns],
               pass ? "PASS" : "FAIL");
    end
  endfunction

  // Failures are collected in a queue. The simulator's optimizer folded a
  // plain counter incremented in the loop below to zero at the verdict.
  initial begin
    int        errors;
    string     failed [$];
    bit        measured [UNITS];
    real       average [UNITS];
    int        gap_count [UNITS];
    int        largest [UNITS];
    bit [15:0] place [UNITS];
    bit        pass;
    setup_errors = 0;
    if (!$value$plusargs("case=%s", case_file)) case_file = DEFAULT_CASE;
    $display("case %s", case_file);
    load_case();

    if (setup_errors == 0) begin
      // Both resets released between edges
      repeat (4) @(negedge reg_clk);
      #1.3;
      reg_rst_n = 1'b1;
      @(negedge clk);
      #1.7;
      rst_n = 1'b1;
      repeat (3) @(posedge clk);
      repeat (3) @(posedge reg_clk);
      @(negedge clk);
      running = 1'b1;

      wait (units[0].finished && units[1].finished);
      foreach (sizes[index]) begin
        measured[0]  = index < units[0].averages.size() && units[0].gaps[index] != 0;
        measured[1]  = index < units[1].averages.size() && units[1].gaps[index] != 0;
        average[0]   = measured[0] ? units[0].averages[index] : 0.0;
        average[1]   = measured[1] ? units[1].averages[index] : 0.0;
        gap_count[0] = measured[0] ? units[0].gaps[index] : 0;
        gap_count[1] = measured[1] ? units[1].gaps[index] : 0;
        largest[0]   = measured[0] ? units[0].largest_gaps[index] : 0;
        largest[1]   = measured[1] ? units[1].largest_gaps[index] : 0;
        place[0]     = measured[0] ? units[0].largest_places[index] : '0;
        place[1]     = measured[1] ? units[1].largest_places[index] : '0;
        for (int unit = 0; unit < UNITS; unit++) begin
          pass = measured[unit] && average[unit] <= limits[COLUMN_COUNTS[unit]];
          if (!pass) begin
            failed.push_back($sformatf("%0dx%0d at %0d columns", sizes[index].width, sizes[index].height,
                                       COLUMN_COUNTS[unit]));
          end
          show(index, COLUMN_COUNTS[unit], measured[unit], average[unit], gap_count[unit], largest[unit],
               place[unit], pass);
        end
      end
    end

    errors = setup_errors + units[0].errors + units[1].errors;
    if (errors == 0 && failed.size() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d of %0d measurements failed, %0d errors", failed.size(),
               UNITS * sizes.size(), errors);
      foreach (failed[index]) $display("  failed: %s", failed[index]);
      $fatal(1);
    end
    $finish;
  end

endmodule
