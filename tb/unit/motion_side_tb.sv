// ============================================================================
// motion_side_tb.sv : field builder and neighbour unit testbench
// ============================================================================
`timescale 1ns/1ps
module motion_side_tb;
  import luma_inter_pkg::*;

  localparam int MAXIMUM_COLUMNS4 = 96;
  localparam int MAXIMUM_ROWS4    = 64;
  localparam int RANDOM_PICTURES  = 8;
  localparam int PICTURE_CYCLES   = 200000;

  // --------------------------------------------------------------------------
  // Clock, reset and connections
  // --------------------------------------------------------------------------
  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever #6.25 clk = ~clk;
  end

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
  logic             builder_idle;
  logic             neighbor_idle;

  field_builder u_field_builder (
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
    .idle              (builder_idle)
  );

  neighbor_unit u_neighbor_unit (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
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
    .idle              (neighbor_idle)
  );

  // --------------------------------------------------------------------------
  // Model state
  // --------------------------------------------------------------------------
  typedef struct {
    int x;
    int y;
    int w;
    int h;
  } region_t;

  typedef struct {
    int      unit;
    int      x4;
    int      y4;
    motion_t entry;
  } write_back_t;

  motion_t     field     [MAXIMUM_COLUMNS4][MAXIMUM_ROWS4];
  bit          processed [MAXIMUM_COLUMNS4][MAXIMUM_ROWS4];
  int          picture_columns4;
  int          picture_rows4;
  motion_t     palette [6];
  int          kind_weights [3];
  int          weaken_percent;

  cu_t              cu_list [$];
  job_t             expected_jobs [$];
  subblock_motion_t expected_motion [$];
  cu_t              expected_begins [$];
  bit               expected_edge_marks [$];
  motion_t          expected_edges [$];
  write_back_t      expected_write_backs [$];
  motion_t          last_derived;
  int               selected_count [6];
  int               survivor_count [6];
  int               unavailable_count;
  int               unit_count;
  int               errors;
  int               cycle;

  // --------------------------------------------------------------------------
  // Reference model
  // --------------------------------------------------------------------------
  function automatic bit is_processed(int x4, int y4);
    if (x4 < 0 || y4 < 0 || x4 >= picture_columns4 || y4 >= picture_rows4) begin
      return 1'b0;
    end
    return processed[x4][y4];
  endfunction

  function automatic int minimum(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int entry_index(int direction, int x4, int y4, int width4, int height4);
    case (direction)
      0:       return 2 * height4 - 1 - y4;
      1:       return 2 * height4 + 1 + x4;
      2:       return 2 * height4 - 1 - minimum(x4 + y4 + 1, 2 * height4 - 1);
      3:       return 2 * height4 + x4 - y4;
      4:       return 2 * height4 + 1 + minimum(x4 + y4 + 1, 2 * width4 - 1);
      default: return 2 * height4;
    endcase
  endfunction

  function automatic motion_t random_motion();
    motion_t value;
    int      lists;
    value = '0;
    lists = $urandom_range(1, 3);
    if (lists[0]) begin
      value.l0.avail  = 1'b1;
      value.l0.refidx = 2'($urandom_range(0, 3));
      value.l0.mvx    = 14'($urandom);
      value.l0.mvy    = 14'($urandom);
    end
    if (lists[1]) begin
      value.l1.avail  = 1'b1;
      value.l1.refidx = 2'($urandom_range(0, 3));
      value.l1.mvx    = 14'($urandom);
      value.l1.mvy    = 14'($urandom);
    end
    return value;
  endfunction

  function automatic motion_t pick_motion();
    if ($urandom_range(0, 99) < 70) begin
      return palette[$urandom_range(0, 5)];
    end
    return random_motion();
  endfunction

  function automatic void start_picture(int width, int height);
    picture_columns4 = width / 4;
    picture_rows4    = height / 4;
    for (int column = 0; column < MAXIMUM_COLUMNS4; column++) begin
      for (int row = 0; row < MAXIMUM_ROWS4; row++) begin
        processed[column][row] = 1'b0;
      end
    end
    for (int index = 0; index < 6; index++) begin
      palette[index] = random_motion();
    end
    cu_list.delete();
    picture.width  = 11'(width);
    picture.height = 11'(height);
    for (int index = 0; index < 4; index++) begin
      picture.l0_buffer[index] = 4'($urandom);
      picture.l1_buffer[index] = 4'($urandom);
    end
  endfunction

  function automatic void push_jobs(motion_t value, int x8, int y8);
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

  // Marks are taken from the processed set, and some are randomly withheld
  // because the parser may mark fewer positions than it could
  function automatic void add_cu(int x, int y, int width, int height, logic [1:0] kind,
                                 motion_t given, bit weaken);
    cu_t     record;
    motion_t subblock_motion [8][8];
    motion_t raw    [65];
    motion_t filled [65];
    bit      marked [65];
    int      x4;
    int      y4;
    int      width4;
    int      height4;
    int      entries;
    int      first;
    int      selected;
    int      position;
    bit      left_all;
    bit      left_any;
    bit      above_all;
    bit      above_any;
    bit      dropped [5];
    write_back_t write_back;

    x4      = x / 4;
    y4      = y / 4;
    width4  = width / 4;
    height4 = height / 4;
    record  = '0;
    record.x8          = 8'(x / 8);
    record.y8          = 8'(y / 8);
    record.log2_width  = 3'($clog2(width) - 3);
    record.log2_height = 3'($clog2(height) - 3);
    record.kind        = kind;

    if (kind == KIND_ANGULAR) begin
      left_all  = 1'b1;
      left_any  = 1'b0;
      above_all = 1'b1;
      above_any = 1'b0;
      for (int k = 0; k < height4; k++) begin
        left_all = left_all & is_processed(x4 - 1, y4 + k);
        left_any = left_any | is_processed(x4 - 1, y4 + k);
      end
      for (int k = 0; k < width4; k++) begin
        above_all = above_all & is_processed(x4 + k, y4 - 1);
        above_any = above_any | is_processed(x4 + k, y4 - 1);
      end
      if (left_all != left_any || above_all != above_any) begin
        $display("MODEL ERROR: partly processed edge at CU (%0d, %0d)", x, y);
        errors++;
      end
      record.left_avail   = left_all;
      record.above_avail  = above_all;
      record.corner_avail = is_processed(x4 - 1, y4 - 1);
      for (int k = height4; k < 2 * height4; k++) begin
        if (!is_processed(x4 - 1, y4 + k)) break;
        record.below_left_count++;
      end
      for (int k = width4; k < 2 * width4; k++) begin
        if (!is_processed(x4 + k, y4 - 1)) break;
        record.above_right_count++;
      end
      if (weaken && $urandom_range(0, 99) < weaken_percent) begin
        record.left_avail        = record.left_avail & 1'($urandom);
        record.above_avail       = record.above_avail & 1'($urandom);
        record.corner_avail      = record.corner_avail & 1'($urandom);
        record.below_left_count  = 5'($urandom_range(0, record.below_left_count));
        record.above_right_count = 5'($urandom_range(0, record.above_right_count));
      end
      record.angular_index = 3'($urandom_range(0, 7));

      // Edge array
      entries = 2 * height4 + 1 + 2 * width4;
      for (int index = 0; index < entries; index++) begin
        int column;
        int row;
        if (index < 2 * height4) begin
          int k;
          k      = 2 * height4 - 1 - index;
          column = x4 - 1;
          row    = y4 + k;
          marked[index] = (k < height4) ? record.left_avail : (k - height4 < record.below_left_count);
        end else if (index == 2 * height4) begin
          column = x4 - 1;
          row    = y4 - 1;
          marked[index] = record.corner_avail;
        end else begin
          int k;
          k      = index - 2 * height4 - 1;
          column = x4 + k;
          row    = y4 - 1;
          marked[index] = (k < width4) ? record.above_avail : (k - width4 < record.above_right_count);
        end
        raw[index] = marked[index] ? field[column][row] : '0;
        expected_edge_marks.push_back(marked[index]);
        expected_edges.push_back(raw[index]);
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
          filled[index] = motion_t'({31'd0, 1'b1, 30'd0});
        end else if (marked[index] && (raw[index].l0.avail || raw[index].l1.avail)) begin
          filled[index] = raw[index];
        end else if (index < first) begin
          filled[index] = raw[first];
        end else begin
          filled[index] = filled[index - 1];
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
      if (first < 0) begin
        unavailable_count++;
      end
      selected = 5;
      position = 0;
      for (int direction = 0; direction < 5; direction++) begin
        if (!dropped[direction]) begin
          if (position <= record.angular_index) begin
            selected = direction;
          end
          position++;
        end
      end
      selected_count[selected]++;
      survivor_count[position]++;
      for (int row = 0; row < height4 / 2; row++) begin
        for (int column = 0; column < width4 / 2; column++) begin
          subblock_motion[column][row] =
            filled[entry_index(selected, 2 * column, 2 * row, width4, height4)];
        end
      end
      last_derived = subblock_motion[0][0];
    end

    if (kind == KIND_EXPLICIT) begin
      record.explicit_motion = given;
    end

    // Subblocks in raster order
    for (int row = 0; row < height / 8; row++) begin
      for (int column = 0; column < width / 8; column++) begin
        subblock_motion_t subblock;
        motion_t          value;
        value = '0;
        if (kind == KIND_ANGULAR) begin
          value = subblock_motion[column][row];
        end else if (kind == KIND_EXPLICIT) begin
          value = given;
        end
        subblock.x8     = 8'(x / 8 + column);
        subblock.y8     = 8'(y / 8 + row);
        subblock.motion = value;
        expected_motion.push_back(subblock);
        push_jobs(value, x / 8 + column, y / 8 + row);
        for (int dy = 0; dy < 2; dy++) begin
          for (int dx = 0; dx < 2; dx++) begin
            field[x4 + 2 * column + dx][y4 + 2 * row + dy]     = value;
            processed[x4 + 2 * column + dx][y4 + 2 * row + dy] = 1'b1;
          end
        end
      end
    end

    // Write-back of the bottom row and right column
    for (int k = 0; k < width4 + height4 - 1; k++) begin
      write_back.unit = unit_count;
      write_back.x4   = (k < width4) ? x4 + k : x4 + width4 - 1;
      write_back.y4   = (k < width4) ? y4 + height4 - 1 : y4 + k - width4;
      write_back.entry = field[write_back.x4][write_back.y4];
      expected_write_backs.push_back(write_back);
    end

    expected_begins.push_back(record);
    cu_list.push_back(record);
    unit_count++;
  endfunction

  // --------------------------------------------------------------------------
  // Coding trees
  // --------------------------------------------------------------------------
  function automatic logic [1:0] random_kind(int width, int height);
    int draw;
    draw = $urandom_range(0, kind_weights[0] + kind_weights[1] + kind_weights[2] - 1);
    if (draw < kind_weights[0]) begin
      return KIND_INTRA;
    end
    if (draw < kind_weights[0] + kind_weights[1] || width > 64 || height > 64) begin
      return KIND_EXPLICIT;
    end
    return KIND_ANGULAR;
  endfunction

  function automatic void add_random_cu(region_t region);
    logic [1:0] kind;
    kind = random_kind(region.w, region.h);
    add_cu(region.x, region.y, region.w, region.h, kind, pick_motion(), 1'b1);
  endfunction

  // Children are pushed in reverse decoding order, so the stack pops them
  // in z-order
  function automatic void build_random_picture(int width, int height);
    region_t stack [$];
    region_t region;
    int      options [5];
    int      option_count;
    int      leaf_percent;
    int      choice;
    int      half_w;
    int      half_h;
    int      quarter_w;
    int      quarter_h;

    start_picture(width, height);
    for (int ctu_y = 0; ctu_y < height; ctu_y += 128) begin
      for (int ctu_x = 0; ctu_x < width; ctu_x += 128) begin
        stack.push_back('{ctu_x, ctu_y, 128, 128});
        while (stack.size() > 0) begin
          region       = stack.pop_back();
          half_w       = region.w / 2;
          half_h       = region.h / 2;
          quarter_w    = region.w / 4;
          quarter_h    = region.h / 4;
          option_count = 0;
          if (region.w == region.h && region.w >= 16) begin
            options[option_count] = 0;
            option_count++;
          end
          if (region.h >= 16) begin
            options[option_count] = 1;
            option_count++;
          end
          if (region.w >= 16) begin
            options[option_count] = 2;
            option_count++;
          end
          if (region.h >= 32 && region.w >= 16) begin
            options[option_count] = 3;
            option_count++;
          end
          if (region.w >= 32 && region.h >= 16) begin
            options[option_count] = 4;
            option_count++;
          end
          leaf_percent = (region.w * region.h >= 8192) ? 10
                       : (region.w * region.h >= 2048) ? 35
                       : (region.w * region.h >= 512)  ? 50 : 60;
          if (option_count == 0 || $urandom_range(0, 99) < leaf_percent) begin
            add_random_cu(region);
            continue;
          end
          choice = options[$urandom_range(0, option_count - 1)];
          case (choice)
            0: begin
              stack.push_back('{region.x + half_w, region.y + half_h, half_w, half_h});
              stack.push_back('{region.x, region.y + half_h, half_w, half_h});
              stack.push_back('{region.x + half_w, region.y, half_w, half_h});
              stack.push_back('{region.x, region.y, half_w, half_h});
            end
            1: begin
              stack.push_back('{region.x, region.y + half_h, region.w, half_h});
              stack.push_back('{region.x, region.y, region.w, half_h});
            end
            2: begin
              stack.push_back('{region.x + half_w, region.y, half_w, region.h});
              stack.push_back('{region.x, region.y, half_w, region.h});
            end
            3: begin
              stack.push_back('{region.x, region.y + 3 * quarter_h, region.w, quarter_h});
              stack.push_back('{region.x + half_w, region.y + quarter_h, half_w, half_h});
              stack.push_back('{region.x, region.y + quarter_h, half_w, half_h});
              stack.push_back('{region.x, region.y, region.w, quarter_h});
            end
            default: begin
              stack.push_back('{region.x + 3 * quarter_w, region.y, quarter_w, region.h});
              stack.push_back('{region.x + quarter_w, region.y + half_h, half_w, half_h});
              stack.push_back('{region.x + quarter_w, region.y, half_w, half_h});
              stack.push_back('{region.x, region.y, quarter_w, region.h});
            end
          endcase
        end
      end
    end
  endfunction

  // Picture of 256x256 with the two corner cases. Quad splits lead to
  // 8x8 CUs at (0, 0) in CTU (0, 0) and at (128, 128) in CTU (1, 1), and
  // every other leaf is explicit with a motion of its own.
  motion_t directed_first_quad;
  motion_t directed_first_ctu_corner;
  motion_t directed_quad_result;
  motion_t directed_ctu_result;

  function automatic void build_directed_picture();
    region_t stack [$];
    region_t region;
    motion_t given;
    bit      split;
    int      half;

    start_picture(256, 256);
    for (int ctu_y = 0; ctu_y < 256; ctu_y += 128) begin
      for (int ctu_x = 0; ctu_x < 256; ctu_x += 128) begin
        stack.push_back('{ctu_x, ctu_y, 128, 128});
        while (stack.size() > 0) begin
          region = stack.pop_back();
          split  = region.w > 8
                 && ((region.x == 0 && region.y == 0)
                     || (region.x == 128 && region.y == 128)
                     || (region.x <= 8 && region.y <= 8 && region.x + region.w > 8
                         && region.y + region.h > 8));
          if (split) begin
            half = region.w / 2;
            stack.push_back('{region.x + half, region.y + half, half, half});
            stack.push_back('{region.x, region.y + half, half, half});
            stack.push_back('{region.x + half, region.y, half, half});
            stack.push_back('{region.x, region.y, half, half});
            continue;
          end
          given = random_motion();
          if (region.x == 0 && region.y == 0) begin
            directed_first_quad = given;
          end
          if (region.x <= 124 && region.y <= 124 && region.x + region.w > 124
              && region.y + region.h > 124) begin
            directed_first_ctu_corner = given;
          end
          if ((region.x == 8 && region.y == 8) || (region.x == 128 && region.y == 128)) begin
            add_cu(region.x, region.y, region.w, region.h, KIND_ANGULAR, '0, 1'b0);
            if (region.x == 8) begin
              directed_quad_result = last_derived;
            end else begin
              directed_ctu_result = last_derived;
            end
          end else begin
            add_cu(region.x, region.y, region.w, region.h, KIND_EXPLICIT, given, 1'b0);
          end
        end
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // CU driver and output readiness
  // --------------------------------------------------------------------------
  int cu_sent;
  bit driving;
  int gap_percent;
  int job_ready_percent;
  int sbm_ready_percent;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      cu_valid  <= 1'b0;
      job_ready <= 1'b0;
      sbm_ready <= 1'b0;
    end else begin
      if (cu_valid && cu_ready) begin
        cu_sent = cu_sent + 1;
      end
      if (cu_valid && !cu_ready) begin
        cu_valid <= 1'b1;
      end else if (driving && cu_sent < cu_list.size() && $urandom_range(0, 99) >= gap_percent) begin
        cu_valid <= 1'b1;
        cu       <= cu_list[cu_sent];
      end else begin
        cu_valid <= 1'b0;
      end
      job_ready <= ($urandom_range(0, 99) < job_ready_percent);
      sbm_ready <= ($urandom_range(0, 99) < sbm_ready_percent);
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  int begin_count;
  int edge_position;
  int front_end_checks;
  int front_end_cycle;
  int angular_start;
  bit angular_pending;
  bit angular_new_ctu;
  int angular_same_minimum;
  int angular_same_maximum;
  int angular_new_minimum;
  int angular_new_maximum;

  function automatic void report(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      if ({cu_ready, begin_valid, begin_ready, edge_valid, wb_valid, wb_ready, job_valid,
           sbm_valid} !== 8'd0) begin
        report($sformatf("valid or ready not low in reset: %b", {cu_ready, begin_valid,
                         begin_ready, edge_valid, wb_valid, wb_ready, job_valid, sbm_valid}));
      end
    end else begin
      if ($isunknown({cu_ready, begin_valid, begin_ready, edge_valid, wb_valid, wb_ready,
                      job_valid, sbm_valid, builder_idle, neighbor_idle})) begin
        report($sformatf("unknown valid, ready or idle after reset: %b", {cu_ready, begin_valid,
                         begin_ready, edge_valid, wb_valid, wb_ready, job_valid, sbm_valid,
                         builder_idle, neighbor_idle}));
      end

      // Subblock motion
      if (sbm_valid && sbm_ready) begin
        if (expected_motion.size() == 0) begin
          report("unexpected motion record");
        end else if (sbm !== expected_motion[0]) begin
          report($sformatf("motion record (%0d, %0d) %h, expected (%0d, %0d) %h",
                           sbm.x8, sbm.y8, sbm.motion, expected_motion[0].x8,
                           expected_motion[0].y8, expected_motion[0].motion));
          void'(expected_motion.pop_front());
        end else begin
          void'(expected_motion.pop_front());
        end
      end

      // Jobs
      if (job_valid && job_ready) begin
        if (expected_jobs.size() == 0) begin
          report("unexpected job");
        end else if (job !== expected_jobs[0]) begin
          report($sformatf("job %h, expected %h", job, expected_jobs[0]));
          void'(expected_jobs.pop_front());
        end else begin
          void'(expected_jobs.pop_front());
        end
      end

      // CU starts
      if (begin_valid && begin_ready) begin
        if (expected_begins.size() == 0) begin
          report("unexpected begin");
        end else begin
          if (begin_x8 !== expected_begins[0].x8 || begin_y8 !== expected_begins[0].y8
              || begin_log2_width !== expected_begins[0].log2_width
              || begin_log2_height !== expected_begins[0].log2_height
              || begin_gather !== (expected_begins[0].kind == KIND_ANGULAR)) begin
            report($sformatf("begin at (%0d, %0d) does not match its CU", begin_x8, begin_y8));
          end
          void'(expected_begins.pop_front());
        end
        if (expected_write_backs.size() > 0 && expected_write_backs[0].unit < begin_count) begin
          report($sformatf("begin of CU %0d before the write-back of CU %0d ended",
                           begin_count, expected_write_backs[0].unit));
        end
        begin_count++;
        edge_position = 0;
      end

      // Edge entries, compared where the position is marked
      if (edge_valid) begin
        if (expected_edges.size() == 0) begin
          report("unexpected edge entry");
        end else begin
          if (edge_index !== 7'(edge_position)) begin
            report($sformatf("edge index %0d, expected %0d", edge_index, edge_position));
          end
          if (expected_edge_marks[0] && edge_entry !== expected_edges[0]) begin
            report($sformatf("edge entry %0d of CU %0d is %h, expected %h", edge_position,
                             begin_count - 1, edge_entry, expected_edges[0]));
          end
          void'(expected_edges.pop_front());
          void'(expected_edge_marks.pop_front());
          edge_position++;
        end
      end

      // Write-back, in any order within its CU
      if (wb_valid && wb_ready) begin
        int found;
        found = -1;
        for (int index = 0; index < expected_write_backs.size(); index++) begin
          if (expected_write_backs[index].unit != begin_count - 1) break;
          if (expected_write_backs[index].x4 == int'(wb_x4)
              && expected_write_backs[index].y4 == int'(wb_y4)) begin
            found = index;
            break;
          end
        end
        if (found < 0) begin
          report($sformatf("unexpected write-back at (%0d, %0d)", wb_x4, wb_y4));
        end else begin
          if (wb_entry !== expected_write_backs[found].entry) begin
            report($sformatf("write-back at (%0d, %0d) is %h, expected %h", wb_x4, wb_y4,
                             wb_entry, expected_write_backs[found].entry));
          end
          expected_write_backs.delete(found);
        end
      end

      // Front end: an explicit CU on an idle pair offers its first job at once
      if (cycle == front_end_cycle && !job_valid) begin
        report("explicit CU on an idle pair did not offer its job at the next edge");
      end
      if (cu_valid && cu_ready && cu.kind == KIND_EXPLICIT && builder_idle && neighbor_idle) begin
        front_end_cycle = cycle + 1;
        front_end_checks++;
      end

      // Angular CU on an idle pair, from its transfer to its first job
      if (angular_pending && job_valid) begin
        int latency;
        latency = cycle - angular_start;
        if (angular_new_ctu) begin
          angular_new_minimum = minimum(angular_new_minimum, latency);
          angular_new_maximum = (latency > angular_new_maximum) ? latency : angular_new_maximum;
        end else begin
          angular_same_minimum = minimum(angular_same_minimum, latency);
          angular_same_maximum = (latency > angular_same_maximum) ? latency : angular_same_maximum;
        end
        angular_pending = 1'b0;
      end
      if (cu_valid && cu_ready && cu.kind == KIND_ANGULAR && builder_idle && neighbor_idle) begin
        angular_pending = 1'b1;
        angular_start   = cycle;
        angular_new_ctu = (cu.x8[3:0] == 4'd0) && (cu.y8[3:0] == 4'd0);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  task automatic run_picture(string name);
    int start;
    start   = cycle;
    cu_sent = 0;
    driving = 1'b1;
    while (cycle - start < PICTURE_CYCLES) begin
      @(posedge clk);
      if (cu_sent == cu_list.size() && expected_jobs.size() == 0
          && expected_motion.size() == 0 && builder_idle && neighbor_idle) break;
    end
    driving = 1'b0;
    if (cu_sent != cu_list.size() || expected_jobs.size() != 0 || expected_motion.size() != 0
        || expected_write_backs.size() != 0 || expected_edges.size() != 0) begin
      report($sformatf("%s did not finish: %0d of %0d CUs, %0d jobs and %0d records left",
                       name, cu_sent, cu_list.size(), expected_jobs.size(),
                       expected_motion.size()));
    end
    $display("%s: %0d CUs in %0d cycles", name, cu_list.size(), cycle - start);
  endtask

  task automatic set_readiness(int gaps, int job_percent, int motion_percent);
    gap_percent       = gaps;
    job_ready_percent = job_percent;
    sbm_ready_percent = motion_percent;
  endtask

  task automatic clear_expectations();
    expected_jobs.delete();
    expected_motion.delete();
    expected_begins.delete();
    expected_edges.delete();
    expected_edge_marks.delete();
    expected_write_backs.delete();
  endtask

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("seed %0d", seed);

    errors               = 0;
    cycle                = 0;
    unit_count           = 0;
    begin_count          = 0;
    front_end_checks     = 0;
    front_end_cycle      = -1;
    angular_pending      = 1'b0;
    angular_same_minimum = 1 << 30;
    angular_new_minimum  = 1 << 30;
    angular_same_maximum = 0;
    angular_new_maximum  = 0;
    driving              = 1'b0;
    unavailable_count    = 0;
    selected_count       = '{0, 0, 0, 0, 0, 0};
    survivor_count       = '{0, 0, 0, 0, 0, 0};
    weaken_percent       = 20;
    kind_weights         = '{20, 40, 40};
    rst_n                = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    // Directed corners
    set_readiness(0, 100, 100);
    build_directed_picture();
    if (directed_quad_result != directed_first_quad) begin
      report("model: the quad-split corner case does not take the first CU's motion");
    end
    if (directed_ctu_result != directed_first_ctu_corner) begin
      report("model: the CTU corner case does not take the motion of the CTU above-left");
    end
    run_picture("directed corners");

    // Random coding trees
    for (int picture_number = 0; picture_number < RANDOM_PICTURES; picture_number++) begin
      case (picture_number % 4)
        0: set_readiness(0, 100, 100);
        1: set_readiness(20, 50, 50);
        2: set_readiness(10, 10, 100);
        default: set_readiness(10, 100, 10);
      endcase
      weaken_percent = (picture_number % 2 == 0) ? 0 : 40;
      kind_weights   = (picture_number % 3 == 0) ? '{10, 20, 70} : '{20, 40, 40};
      build_random_picture(384, 256);
      run_picture($sformatf("random picture %0d", picture_number));
    end

    // Reset in mid-traffic, then one more picture
    set_readiness(0, 50, 50);
    build_random_picture(384, 256);
    cu_sent = 0;
    driving = 1'b1;
    repeat (300) @(posedge clk);
    driving = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    clear_expectations();
    unit_count  = 0;
    begin_count = 0;
    rst_n <= 1'b1;
    build_random_picture(384, 256);
    run_picture("picture after reset");

    $display("explicit CU to first job on an idle pair: 1 edge, checked %0d times", front_end_checks);
    $display("angular CU to first job offered, same CTU: %0d to %0d edges",
             angular_same_minimum, angular_same_maximum);
    $display("angular CU to first job offered, new CTU: %0d to %0d edges",
             angular_new_minimum, angular_new_maximum);
    $display("angular CUs by direction taken (0 to 4, none): %0d %0d %0d %0d %0d %0d",
             selected_count[0], selected_count[1], selected_count[2], selected_count[3],
             selected_count[4], selected_count[5]);
    $display("angular CUs by survivors (0 to 5): %0d %0d %0d %0d %0d %0d",
             survivor_count[0], survivor_count[1], survivor_count[2], survivor_count[3],
             survivor_count[4], survivor_count[5]);
    $display("angular CUs without an available entry: %0d", unavailable_count);
    if (front_end_checks == 0 || angular_same_maximum == 0 || angular_new_maximum == 0) begin
      report("a latency case was never reached");
    end
    if (errors != 0) begin
      $fatal(1, "BENCH FAIL: %0d errors", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
