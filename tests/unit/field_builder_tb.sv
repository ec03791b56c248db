// ============================================================================
// field_builder_tb.sv : field builder against a neighbour unit model
// ============================================================================
`timescale 1ns/1ps

module field_builder_tb;
  import luma_inter_pkg::*;

  localparam int CUS          = 3000;
  localparam int SHOWN_ERRORS = 10;
  localparam int SHOWN_CUS    = 2;
  localparam int FIELD_SIZE   = 512;
  localparam int EDGE_ENTRIES = 129;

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
  logic             begin_probe;
  logic             edge_valid;
  logic [7:0]       edge_index;
  motion_t          edge_entry;
  logic             edge_last;
  logic             wb_valid;
  logic             wb_ready;
  logic [8:0]       wb_x4;
  logic [8:0]       wb_y4;
  motion_t          wb_entry;
  logic [1:0]       wb_run;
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
    .begin_probe       (begin_probe),
    .edge_valid        (edge_valid),
    .edge_index        (edge_index),
    .edge_entry        (edge_entry),
    .edge_last         (edge_last),
    .wb_valid          (wb_valid),
    .wb_ready          (wb_ready),
    .wb_x4             (wb_x4),
    .wb_y4             (wb_y4),
    .wb_entry          (wb_entry),
    .wb_run            (wb_run),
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
  localparam motion_t ZERO_MOTION = motion_t'({31'd0, 1'b1, 30'd0});

  motion_t palette[4];

  function automatic list_motion_t random_list();
    return '{avail: 1'b1, refidx: 2'(next_random()), mvy: 14'(next_random()),
             mvx: 14'(next_random())};
  endfunction

  function automatic motion_t random_motion();
    motion_t value;
    int      lists;
    value = '0;
    lists = 1 + random_below(3);
    if (lists[0]) begin
      value.l0 = random_list();
    end
    if (lists[1]) begin
      value.l1 = random_list();
    end
    return value;
  endfunction

  // One field changed, or list 1 taken or dropped, so that pruning must
  // compare every field of both lists. An unused list keeps zero fields.
  function automatic motion_t near_motion(input motion_t value);
    motion_t result;
    int      field;
    result = value;
    field  = random_below(4);
    if (field == 3 || !(value.l0.avail || value.l1.avail)) begin
      result.l1 = value.l1.avail ? '0 : random_list();
      if (!(result.l0.avail || result.l1.avail)) begin
        result.l0 = random_list();
      end
      return result;
    end
    if (value.l0.avail && (!value.l1.avail || random_below(2) == 0)) begin
      case (field)
        0:       result.l0.refidx = value.l0.refidx + 2'd1;
        1:       result.l0.mvx    = value.l0.mvx ^ 14'(1 << random_below(14));
        default: result.l0.mvy    = value.l0.mvy ^ 14'(1 << random_below(14));
      endcase
    end else begin
      case (field)
        0:       result.l1.refidx = value.l1.refidx + 2'd1;
        1:       result.l1.mvx    = value.l1.mvx ^ 14'(1 << random_below(14));
        default: result.l1.mvy    = value.l1.mvy ^ 14'(1 << random_below(14));
      endcase
    end
    return result;
  endfunction

  function automatic string motion_text(input motion_t value);
    string text;
    text = "";
    if (value.l0.avail) begin
      text = $sformatf("L0(%0d,%0d r%0d)", value.l0.mvx, value.l0.mvy, value.l0.refidx);
    end
    if (value.l1.avail) begin
      text = {text, $sformatf("%sL1(%0d,%0d r%0d)", (text == "") ? "" : " ", value.l1.mvx,
                              value.l1.mvy, value.l1.refidx)};
    end
    return (text == "") ? "none" : text;
  endfunction

  function automatic void fill_palette();
    palette[0] = random_motion();
    palette[1] = near_motion(palette[0]);
    palette[2] = (random_below(4) == 0) ? motion_t'('0) : random_motion();
    palette[3] = near_motion(palette[2]);
  endfunction

  // Words repeat often, so that directions are pruned, and some hold no list
  function automatic motion_t palette_motion();
    int pick;
    pick = random_below(100);
    if (pick < 10) begin
      return '0;
    end else if (pick < 20) begin
      return random_motion();
    end
    return palette[random_below(4)];
  endfunction

  // --------------------------------------------------------------------------
  // Motion field
  // --------------------------------------------------------------------------
  // The neighbour unit's view of the picture in 4x4 blocks, changed by every
  // write-back taken and by the paint of each angular CU
  motion_t field[FIELD_SIZE][FIELD_SIZE];

  function automatic motion_t field_at(input int x4, input int y4);
    return field[y4 % FIELD_SIZE][x4 % FIELD_SIZE];
  endfunction

  function automatic void fill_field();
    fill_palette();
    for (int y4 = 0; y4 < FIELD_SIZE; y4++) begin
      motion_t value;
      value = palette_motion();
      for (int x4 = 0; x4 < FIELD_SIZE; x4++) begin
        if (random_below(100) < 30) begin
          value = palette_motion();
        end
        field[y4][x4] = value;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Edge geometry
  // --------------------------------------------------------------------------
  // Of the m = W/4 + H/4 left entries, entry m - 1 - k is L[k], the block at
  // (x0 - 4, y0 + 4k). The corner is entry m and entry m + 1 + k is A[k],
  // the block at (x0 + 4k, y0 - 4).
  function automatic int left_count(input cu_t record);
    return (2 << record.log2_width) + (2 << record.log2_height);
  endfunction

  function automatic bit entry_exists(input cu_t record, input int index);
    int m;
    m = left_count(record);
    if (index < m) begin
      return record.x8 != 0;
    end else if (index == m) begin
      return record.x8 != 0 && record.y8 != 0;
    end
    return record.y8 != 0;
  endfunction

  function automatic bit entry_marked(input cu_t record, input int index);
    int m;
    int width4;
    int height4;
    int k;
    m       = left_count(record);
    width4  = 2 << record.log2_width;
    height4 = 2 << record.log2_height;
    if (index < m) begin
      k = m - 1 - index;
      return (k < height4) ? record.left_avail : (k - height4 < int'(record.below_left_count));
    end else if (index == m) begin
      return record.corner_avail;
    end
    k = index - m - 1;
    return (k < width4) ? record.above_avail : (k - width4 < int'(record.above_right_count));
  endfunction

  function automatic void entry_position(input cu_t record, input int index,
                                         output int x4, output int y4);
    int m;
    m = left_count(record);
    if (index < m) begin
      x4 = 2 * int'(record.x8) - 1;
      y4 = 2 * int'(record.y8) + m - 1 - index;
    end else if (index == m) begin
      x4 = 2 * int'(record.x8) - 1;
      y4 = 2 * int'(record.y8) - 1;
    end else begin
      x4 = 2 * int'(record.x8) + index - m - 1;
      y4 = 2 * int'(record.y8) - 1;
    end
  endfunction

  // An angular CU whose edge does not fit the slots reads it twice
  function automatic bit two_pass(input cu_t record);
    return record.kind == KIND_ANGULAR && left_count(record) >= 16;
  endfunction

  // Probe entries in index order: L[H/4 + W/8], L[H/4], L[H/8], L[0], the
  // corner, A[0], A[W/8], A[W/4] and A[W/4 + H/8]
  function automatic void probe_entries(input cu_t record, output int indices[$]);
    int m;
    int width4;
    int height4;
    m       = left_count(record);
    width4  = 2 << record.log2_width;
    height4 = 2 << record.log2_height;
    indices = {left_entry(m, height4 + width4 / 2), left_entry(m, height4),
               left_entry(m, height4 / 2), left_entry(m, 0), m, above_entry(m, 0),
               above_entry(m, width4 / 2), above_entry(m, width4),
               above_entry(m, width4 + height4 / 2)};
  endfunction

  // --------------------------------------------------------------------------
  // Angular reference
  // --------------------------------------------------------------------------
  // Motion vector angular prediction of the AVS3 standard, on the edge as it
  // is streamed. Pairs are judged on the raw entries, then the gaps are
  // filled in entry order.
  localparam int FILL_NONE    = 0;
  localparam int FILL_LEADING = 1;
  localparam int FILL_GAP     = 2;

  motion_t edge_raw[EDGE_ENTRIES];
  motion_t edge_filled[EDGE_ENTRIES];
  bit      edge_available[EDGE_ENTRIES];
  int      edge_fill[EDGE_ENTRIES];
  bit      kept[5];
  int      chosen;
  motion_t reference_motion[16][16];

  function automatic bit entries_differ(input int a, input int b);
    return edge_available[a] && edge_available[b] && edge_raw[a] != edge_raw[b];
  endfunction

  function automatic int direction_entry(input int direction, input int m, input int i,
                                         input int j);
    case (direction)
      0:       return m - 1 - 2 * j;
      1:       return m + 1 + 2 * i;
      2:       return m + 2 * i - 2 * j;
      3:       return m - 3 - 2 * i - 2 * j;
      default: return m + 3 + 2 * i + 2 * j;
    endcase
  endfunction

  function automatic void derive_angular(input cu_t record);
    int  m;
    int  width4;
    int  height4;
    int  stride_x;
    int  stride_y;
    int  survivors[$];
    bit  left_exists;
    bit  above_exists;
    bit  found;

    m            = left_count(record);
    width4       = 2 << record.log2_width;
    height4      = 2 << record.log2_height;
    stride_x     = width4 / 2;
    stride_y     = height4 / 2;
    left_exists  = (record.x8 != 0);
    above_exists = (record.y8 != 0);

    for (int index = 0; index <= 2 * m; index++) begin
      edge_available[index] = entry_exists(record, index) && entry_marked(record, index)
                            && (edge_raw[index].l0.avail || edge_raw[index].l1.avail);
    end

    // Kept directions, from raw pairs
    kept[0] = left_exists && entries_differ(m - 1, m - 1 - stride_y);
    kept[1] = above_exists && entries_differ(m + 1, m + 1 + stride_x);
    kept[2] = left_exists && above_exists
              && (entries_differ(m - 1, m) || entries_differ(m + 1, m));
    kept[3] = left_exists && (entries_differ(m - 1 - stride_y, m - 1 - height4)
                              || entries_differ(m - 1 - height4, m - 1 - height4 - stride_x));
    kept[4] = above_exists && (entries_differ(m + 1 + stride_x, m + 1 + width4)
                               || entries_differ(m + 1 + width4, m + 1 + width4 + stride_y));

    // Gap fill over the entries that exist
    found = 1'b0;
    for (int index = 0; index <= 2 * m; index++) begin
      edge_filled[index] = ZERO_MOTION;
      edge_fill[index]   = FILL_NONE;
      if (!entry_exists(record, index)) begin
        continue;
      end
      if (edge_available[index]) begin
        edge_filled[index] = edge_raw[index];
        found              = 1'b1;
      end else if (found) begin
        edge_filled[index] = edge_filled[index - 1];
        edge_fill[index]   = FILL_GAP;
      end else begin
        edge_fill[index] = FILL_LEADING;
      end
    end

    // Selection
    for (int direction = 0; direction < 5; direction++) begin
      if (kept[direction]) begin
        survivors.push_back(direction);
      end
    end
    chosen = 5;
    if (survivors.size() != 0) begin
      chosen = survivors[minimum(int'(record.angular_index), survivors.size() - 1)];
    end

    for (int j = 0; j < height4 / 2; j++) begin
      for (int i = 0; i < width4 / 2; i++) begin
        reference_motion[i][j] = (chosen == 5) ? ZERO_MOTION
                                               : edge_filled[direction_entry(chosen, m, i, j)];
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  // Each angular CU carries a paint of its edge, which is laid on the field
  // at its first begin. Entries left unpainted keep what the field holds,
  // which includes the write-backs of the CUs before.
  cu_t     cu_list[$];
  cu_t     begin_list[$];
  motion_t paint_list[$][$];
  bit      paint_mask_list[$][$];
  cu_t     previous_cu;
  bit      previous_known;

  localparam int PAINT_KEEP      = 0;
  localparam int PAINT_FLAT      = 1;
  localparam int PAINT_RUNS      = 2;
  localparam int PAINT_SCATTERED = 3;
  localparam int PAINT_DISTINCT  = 4;

  function automatic void paint_range(inout motion_t paint[$], inout bit mask[$],
                                      input int first, input int last, input int style);
    motion_t value;
    value = palette_motion();
    for (int index = first; index <= last; index++) begin
      if (style == PAINT_RUNS && random_below(100) < 25) begin
        value = palette_motion();
      end
      paint[index] = (style == PAINT_SCATTERED) ? palette_motion()
                   : (style == PAINT_DISTINCT)  ? random_motion() : value;
      mask[index]  = (style != PAINT_KEEP);
    end
  endfunction

  function automatic void push_cu(input cu_t record, input motion_t paint[$], input bit mask[$]);
    cu_list.push_back(record);
    begin_list.push_back(record);
    paint_list.push_back(paint);
    paint_mask_list.push_back(mask);
    previous_cu    = record;
    previous_known = 1'b1;
  endfunction

  function automatic int random_count(input int length);
    int pick;
    pick = random_below(10);
    if (pick < 4) begin
      return random_below(32);
    end else if (pick < 8) begin
      return random_below(length + 1);
    end
    return 0;
  endfunction

  function automatic void add_cu();
    cu_t     record;
    int      kind;
    int      width8;
    int      height8;
    int      place;
    int      m;
    int      style;
    motion_t paint[$];
    bit      mask[$];

    record = '0;
    kind   = random_below(10);
    record.kind        = (kind < 7) ? KIND_ANGULAR : (kind < 9) ? KIND_EXPLICIT : KIND_INTRA;
    record.log2_width  = 3'(random_below(5));
    record.log2_height = 3'(random_below(5));
    width8  = 1 << record.log2_width;
    height8 = 1 << record.log2_height;

    // Position: next to the CU before, on the picture's first column or row,
    // or anywhere
    place      = random_below(100);
    record.x8  = 8'(random_below(257 - width8));
    record.y8  = 8'(random_below(257 - height8));
    if (place < 30 && previous_known) begin
      if (place < 15 && int'(previous_cu.x8) + (1 << previous_cu.log2_width) + width8 <= 256) begin
        record.x8 = previous_cu.x8 + 8'(1 << previous_cu.log2_width);
        record.y8 = (int'(previous_cu.y8) + height8 <= 256) ? previous_cu.y8 : record.y8;
      end else if (int'(previous_cu.y8) + (1 << previous_cu.log2_height) + height8 <= 256) begin
        record.x8 = (int'(previous_cu.x8) + width8 <= 256) ? previous_cu.x8 : record.x8;
        record.y8 = previous_cu.y8 + 8'(1 << previous_cu.log2_height);
      end
    end else if (place < 42) begin
      record.x8 = '0;
    end else if (place < 54) begin
      record.y8 = '0;
    end else if (place < 57) begin
      record.x8 = '0;
      record.y8 = '0;
    end

    // Some 8x8 CUs on the bottom row of a CTU, which takes a second beat
    if (record.log2_width == 0 && record.log2_height == 0 && random_below(4) == 0) begin
      record.y8 = record.y8 | 8'hF;
    end

    if (record.kind == KIND_EXPLICIT) begin
      record.explicit_motion = random_motion();
    end

    if (record.kind == KIND_ANGULAR) begin
      record.angular_index     = 3'(next_random());
      record.left_avail        = (random_below(4) != 0);
      record.above_avail       = (random_below(4) != 0);
      record.corner_avail      = (random_below(4) != 0);
      record.below_left_count  = 5'(random_count(2 * width8));
      record.above_right_count = 5'(random_count(2 * height8));

      // Edge paint: flat, all different, or a style for each side
      m = left_count(record);
      fill_palette();
      for (int index = 0; index <= 2 * m; index++) begin
        paint.push_back('0);
        mask.push_back(1'b0);
      end
      style = random_below(100);
      if (style < 10) begin
        paint_range(paint, mask, 0, 2 * m, PAINT_FLAT);
      end else if (style < 18) begin
        paint_range(paint, mask, 0, 2 * m, PAINT_DISTINCT);
      end else begin
        paint_range(paint, mask, 0, m - 1, random_below(PAINT_DISTINCT));
        paint_range(paint, mask, m, m, random_below(PAINT_DISTINCT));
        paint_range(paint, mask, m + 1, 2 * m, random_below(PAINT_DISTINCT));
      end
    end

    push_cu(record, paint, mask);
  endfunction

  // An angular CU whose whole edge is painted with the given entries
  function automatic void add_angular(input int x8, input int y8, input int log2_width,
                                      input int log2_height, input int angular_index,
                                      input bit left_avail, input bit corner_avail,
                                      input bit above_avail, input int below_left_count,
                                      input int above_right_count, input motion_t paint[$]);
    cu_t record;
    bit  mask[$];
    record                   = '0;
    record.kind              = KIND_ANGULAR;
    record.x8                = 8'(x8);
    record.y8                = 8'(y8);
    record.log2_width        = 3'(log2_width);
    record.log2_height       = 3'(log2_height);
    record.angular_index     = 3'(angular_index);
    record.left_avail        = left_avail;
    record.corner_avail      = corner_avail;
    record.above_avail       = above_avail;
    record.below_left_count  = 5'(below_left_count);
    record.above_right_count = 5'(above_right_count);
    if (paint.size() != 2 * left_count(record) + 1) begin
      $fatal(1, "directed CU at %0d,%0d painted with %0d entries", x8, y8, paint.size());
    end
    foreach (paint[index]) begin
      mask.push_back(1'b1);
    end
    push_cu(record, paint, mask);
  endfunction

  function automatic void distinct_edge(output motion_t paint[$], input int entries);
    paint = {};
    for (int index = 0; index < entries; index++) begin
      paint.push_back(random_motion());
    end
  endfunction

  // Entry of L[k] and A[k] for a CU with m left entries
  function automatic int left_entry(input int m, input int k);
    return m - 1 - k;
  endfunction

  function automatic int above_entry(input int m, input int k);
    return m + 1 + k;
  endfunction

  function automatic void add_directed();
    motion_t paint[$];
    motion_t value;

    // 16x16 at (16,16), every direction kept, each index
    for (int index = 0; index < 8; index++) begin
      distinct_edge(paint, 17);
      add_angular(2, 2, 1, 1, index, 1, 1, 1, 31, 31, paint);
    end

    // Nothing kept: one motion everywhere, then no marks
    value = random_motion();
    paint = {};
    for (int index = 0; index < 25; index++) begin
      paint.push_back(value);
    end
    add_angular(5, 3, 2, 1, 0, 1, 1, 1, 31, 31, paint);
    distinct_edge(paint, 25);
    add_angular(5, 3, 2, 1, 4, 0, 0, 0, 0, 0, paint);

    // Horizontal-down reads L[6], a leading gap that takes zero motion
    distinct_edge(paint, 17);
    add_angular(2, 2, 1, 1, 3, 1, 1, 1, 2, 4, paint);

    // Horizontal-down reads L[6], a gap after L[7] that takes its motion
    distinct_edge(paint, 17);
    paint[left_entry(8, 6)] = '0;
    add_angular(2, 2, 1, 1, 3, 1, 1, 1, 4, 4, paint);

    // Horizontal-up reads L[1] and A[1], gaps that take L[2] and A[0], and
    // the below-left column is unmarked
    distinct_edge(paint, 17);
    paint[left_entry(8, 1)]  = '0;
    paint[above_entry(8, 1)] = '0;
    add_angular(2, 2, 1, 1, 2, 1, 1, 1, 0, 4, paint);

    // Vertical-right reads A[2], a leading gap after the unmarked left
    // column and corner and the empty A[0] and A[1]
    distinct_edge(paint, 17);
    paint[above_entry(8, 0)] = '0;
    paint[above_entry(8, 1)] = '0;
    paint[above_entry(8, 2)] = '0;
    add_angular(2, 2, 1, 1, 7, 0, 0, 1, 0, 4, paint);

    // 128x128, 128x8 and 8x128
    for (int index = 0; index < 8; index += 3) begin
      distinct_edge(paint, 129);
      add_angular(16, 16, 4, 4, index, 1, 1, 1, 31, 31, paint);
      distinct_edge(paint, 69);
      add_angular(100, 40, 4, 0, index, 1, 1, 1, 31, 31, paint);
      distinct_edge(paint, 69);
      add_angular(40, 100, 0, 4, index, 1, 1, 1, 31, 31, paint);
    end
    distinct_edge(paint, 129);
    for (int index = 0; index < 129; index += 4) begin
      paint[index] = '0;
    end
    add_angular(240, 240, 4, 4, 1, 1, 1, 1, 17, 9, paint);

    // First column and first row with every mark set
    for (int index = 0; index < 3; index++) begin
      distinct_edge(paint, 17);
      add_angular(0, 2, 1, 1, index, 1, 1, 1, 31, 31, paint);
      distinct_edge(paint, 17);
      add_angular(2, 0, 1, 1, index, 1, 1, 1, 31, 31, paint);
    end
    distinct_edge(paint, 17);
    add_angular(0, 0, 1, 1, 0, 1, 1, 1, 31, 31, paint);
    distinct_edge(paint, 129);
    add_angular(0, 9, 4, 4, 1, 1, 1, 1, 31, 31, paint);
  endfunction

  // --------------------------------------------------------------------------
  // Expected outputs
  // --------------------------------------------------------------------------
  // The subblocks of a CU are known at its acceptance, or for an angular CU
  // at its first begin. They enter the expected queues in CU order.
  cu_t              pending_cu[$];
  bit               pending_known[$];
  motion_t          pending_motion[$][$];
  int               pending_number[$];
  job_t             expected_jobs[$];
  subblock_motion_t expected_motion[$];
  int               expected_number[$];
  motion_t          expected_write_back[int];
  motion_t          write_back_set[int];
  bit               second_beat_seen;
  int               errors;
  int               cycle;
  int               cus_accepted;
  int               cus_begun;
  int               shown_cus;

  // Record of every angular CU for the report of a mismatch
  cu_t     history_cu[int];
  motion_t history_edge[int][$];

  function automatic void report(input string text);
    errors += 1;
    if (errors <= SHOWN_ERRORS) begin
      $display("ERROR: cycle %0d: %s", cycle, text);
    end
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

  // Subblocks of a CU in raster order, from reference_motion for angular CUs
  function automatic void subblock_list(input cu_t record, output motion_t values[$]);
    values = {};
    for (int j = 0; j < (1 << record.log2_height); j++) begin
      for (int i = 0; i < (1 << record.log2_width); i++) begin
        values.push_back((record.kind == KIND_ANGULAR)  ? reference_motion[i][j]
                       : (record.kind == KIND_EXPLICIT) ? record.explicit_motion
                       : motion_t'('0));
      end
    end
  endfunction

  function automatic void release_pending();
    while (pending_cu.size() != 0 && pending_known[0]) begin
      cu_t record;
      int  position;
      record   = pending_cu[0];
      position = 0;
      for (int j = 0; j < (1 << record.log2_height); j++) begin
        for (int i = 0; i < (1 << record.log2_width); i++) begin
          subblock_motion_t subblock;
          subblock.x8     = record.x8 + 8'(i);
          subblock.y8     = record.y8 + 8'(j);
          subblock.motion = pending_motion[0][position];
          expected_motion.push_back(subblock);
          expected_number.push_back(pending_number[0]);
          push_jobs(subblock.motion, int'(subblock.x8), int'(subblock.y8));
          position += 1;
        end
      end
      void'(pending_cu.pop_front());
      void'(pending_known.pop_front());
      void'(pending_motion.pop_front());
      void'(pending_number.pop_front());
    end
  endfunction

  function automatic void accept_cu(input cu_t record);
    motion_t values[$];
    pending_cu.push_back(record);
    pending_number.push_back(cus_accepted);
    pending_known.push_back(record.kind != KIND_ANGULAR);
    if (record.kind != KIND_ANGULAR) begin
      subblock_list(record, values);
    end
    pending_motion.push_back(values);
    cus_accepted += 1;
    release_pending();
  endfunction

  // Bottom row and right column, in units of 4 samples
  function automatic void expect_write_backs(input cu_t record, input motion_t values[$]);
    int width4;
    int height4;
    width4  = 2 << record.log2_width;
    height4 = 2 << record.log2_height;
    write_back_set.delete();
    second_beat_seen = 1'b0;
    for (int x = 0; x < width4; x++) begin
      for (int y = 0; y < height4; y++) begin
        if (x == width4 - 1 || y == height4 - 1) begin
          int key;
          key = ((2 * int'(record.x8) + x) << 9) | (2 * int'(record.y8) + y);
          expected_write_back[key] = values[(y / 2) * (width4 / 2) + x / 2];
          write_back_set[key]      = expected_write_back[key];
        end
      end
    end
  endfunction

  function automatic bit resolved_cu(input cu_t record);
    return record.kind == KIND_ANGULAR && record.log2_width == 0 && record.log2_height == 0;
  endfunction

  function automatic bit ctu_bottom_row(input cu_t record);
    return (int'(record.y8) + (1 << record.log2_height)) % 16 == 0;
  endfunction

  // One block of a write-back beat, already known to be in the set
  function automatic void write_block(input int x4, input int y4);
    int key;
    key = (x4 << 9) | y4;
    if (expected_write_back.exists(key)) begin
      if (wb_entry !== expected_write_back[key]) begin
        report($sformatf("write-back at %0d,%0d: %h, expected %h", x4, y4, wb_entry,
                         expected_write_back[key]));
      end
      expected_write_back.delete(key);
    end else if (wb_entry !== write_back_set[key]) begin
      report($sformatf("repeated write-back at %0d,%0d: %h, expected %h", x4, y4, wb_entry,
                       write_back_set[key]));
    end
    field[y4][x4] = wb_entry;
  endfunction

  // A beat with run k also writes the next k blocks of the set, along the
  // bottom row to the right and then up the right column
  function automatic void take_write_back();
    int x4;
    int y4;
    int right;
    int bottom;

    x4     = int'(wb_x4);
    y4     = int'(wb_y4);
    right  = 2 * int'(current_cu.x8) + (2 << current_cu.log2_width) - 1;
    bottom = 2 * int'(current_cu.y8) + (2 << current_cu.log2_height) - 1;
    if (wb_run == 2'd3 || (wb_run != 2'd0 && !resolved_cu(current_cu))) begin
      report($sformatf("write-back at %0d,%0d with run %0d from CU %0d of %0dx%0d kind %0d", x4,
                       y4, wb_run, current_number, 8 << current_cu.log2_width,
                       8 << current_cu.log2_height, current_cu.kind));
    end
    if (!write_back_set.exists((x4 << 9) | y4)) begin
      report($sformatf("write-back at %0d,%0d not due", x4, y4));
      field[y4][x4] = wb_entry;
      return;
    end

    if (resolved_cu(current_cu) && wb_run == 2'd0 && x4 == right && y4 == bottom) begin
      second_beat_seen = 1'b1;
    end
    write_block(x4, y4);
    for (int step = 0; step < int'(wb_run); step++) begin
      if (y4 == bottom && x4 < right) begin
        x4 += 1;
      end else if (x4 == right && y4 > bottom + 1 - (2 << current_cu.log2_height)) begin
        y4 -= 1;
      end else begin
        report($sformatf("write-back run %0d from %0d,%0d leaves the set of CU %0d", wb_run,
                         wb_x4, wb_y4, current_number));
        break;
      end
      write_block(x4, y4);
    end
  endfunction

  // The above-row SRAMs take one block per beat, so an 8x8 CU on the bottom
  // row of a CTU must send its bottom-right block in a beat of its own
  // besides the run
  function automatic void close_write_backs();
    if (cus_begun == 0 || !resolved_cu(current_cu)) begin
      return;
    end
    if (!ctu_bottom_row(current_cu)) begin
      resolved_elsewhere += 1;
    end else if (second_beat_seen) begin
      resolved_bottom += 1;
    end else begin
      report($sformatf("8x8 CU %0d at %0d,%0d on a CTU bottom row: no beat of its own at %0d,%0d",
                       current_number, current_cu.x8, current_cu.y8, 2 * current_cu.x8 + 1,
                       2 * current_cu.y8 + 1));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Coverage
  // --------------------------------------------------------------------------
  int selected_count[6];
  int kept_count[6];
  int size_count[5][5];
  int leading_taken;
  int gap_taken;
  int first_column_marked;
  int first_row_marked;
  int resolved_bottom;
  int resolved_elsewhere;
  int probe_begins;

  function automatic void cover_angular(input cu_t record);
    int m;
    int total;
    m     = left_count(record);
    total = 0;
    for (int direction = 0; direction < 5; direction++) begin
      total += int'(kept[direction]);
    end
    kept_count[total]       += 1;
    selected_count[chosen]  += 1;
    size_count[record.log2_width][record.log2_height] += 1;
    if (chosen != 5) begin
      bit leading;
      bit gap;
      leading = 1'b0;
      gap     = 1'b0;
      for (int j = 0; j < (1 << record.log2_height); j++) begin
        for (int i = 0; i < (1 << record.log2_width); i++) begin
          leading |= (edge_fill[direction_entry(chosen, m, i, j)] == FILL_LEADING);
          gap     |= (edge_fill[direction_entry(chosen, m, i, j)] == FILL_GAP);
        end
      end
      leading_taken += int'(leading);
      gap_taken     += int'(gap);
    end
    if (record.x8 == 0 && record.left_avail && record.corner_avail && record.below_left_count != 0) begin
      first_column_marked += 1;
    end
    if (record.y8 == 0 && record.above_avail && record.corner_avail
        && record.above_right_count != 0) begin
      first_row_marked += 1;
    end
  endfunction

  function automatic void show_cu(input int number, input subblock_motion_t seen,
                                  input subblock_motion_t expected);
    cu_t record;
    int  m;
    if (shown_cus >= SHOWN_CUS || !history_cu.exists(number)) begin
      return;
    end
    shown_cus += 1;
    record = history_cu[number];
    m      = left_count(record);
    $display("  CU %0d at x8 %0d y8 %0d, %0dx%0d, angular_index %0d, left %b corner %b above %b,",
             number, record.x8, record.y8, 8 << record.log2_width, 8 << record.log2_height,
             record.angular_index, record.left_avail, record.corner_avail, record.above_avail);
    $display("  below_left_count %0d, above_right_count %0d, beat %h", record.below_left_count,
             record.above_right_count, record);
    for (int index = 0; index <= 2 * m; index++) begin
      edge_raw[index] = history_edge[number][index];
    end
    derive_angular(record);
    $display("  kept %b%b%b%b%b (direction 0 on the right), chosen %0d", kept[4], kept[3],
             kept[2], kept[1], kept[0], chosen);
    for (int index = 0; index <= 2 * m; index++) begin
      $display("  entry %3d %-6s exists %b marked %b available %b raw %s filled %s", index,
               (index < m) ? $sformatf("L[%0d]", m - 1 - index)
               : (index == m) ? "corner" : $sformatf("A[%0d]", index - m - 1),
               entry_exists(record, index), entry_marked(record, index), edge_available[index],
               entry_exists(record, index) ? motion_text(edge_raw[index]) : "-",
               entry_exists(record, index) ? motion_text(edge_filled[index]) : "-");
    end
    $display("  subblock %0d,%0d: seen %s, expected %s", int'(expected.x8) - int'(record.x8),
             int'(expected.y8) - int'(record.y8), motion_text(seen.motion),
             motion_text(expected.motion));
  endfunction

  // --------------------------------------------------------------------------
  // Neighbour unit model
  // --------------------------------------------------------------------------
  // A begin with gather set is answered from the field by its whole edge in
  // index order, or with begin_probe also set by the nine probe entries
  // alone, each at its index on the edge. Entries that do not exist carry a
  // different random word in each stream. Like the neighbour unit, the model
  // takes a new begin or a write-back only with no stream due beyond its last
  // two entries, and a valid write-back holds off the begin.
  motion_t stream_list[$][$];
  int      stream_index_list[$][$];
  int      stream_delay[$];
  int      stream_next;
  int      edge_gap_percent;
  int      start_delay_limit;
  int      ready_percent;
  bit      second_begin_due;
  bit      between_streams;
  cu_t     current_cu;
  int      current_number;
  logic    begin_accepting;

  assign begin_ready = begin_accepting & !wb_valid;

  function automatic void push_stream(input cu_t request, input bit probe);
    motion_t stream[$];
    int      indices[$];
    if (probe) begin
      probe_entries(request, indices);
    end else begin
      for (int index = 0; index <= 2 * left_count(request); index++) begin
        indices.push_back(index);
      end
    end

    foreach (indices[position]) begin
      int index;
      index = indices[position];
      if (entry_exists(request, index)) begin
        int x4;
        int y4;
        entry_position(request, index, x4, y4);
        stream.push_back(field_at(x4, y4));
      end else begin
        stream.push_back(motion_t'({next_random(), next_random()}));
      end
    end
    stream_list.push_back(stream);
    stream_index_list.push_back(indices);
    stream_delay.push_back(random_below(start_delay_limit + 1));
  endfunction

  function automatic void paint_edge(input cu_t record, input motion_t paint[$],
                                     input bit mask[$]);
    foreach (paint[index]) begin
      if (mask[index] && entry_exists(record, index)) begin
        int x4;
        int y4;
        entry_position(record, index, x4, y4);
        field[y4 % FIELD_SIZE][x4 % FIELD_SIZE] = paint[index];
      end
    end
  endfunction

  // First begin of a CU: its edge painted, its subblocks derived and its
  // write-backs expected
  function automatic void first_begin(input cu_t record);
    motion_t values[$];
    motion_t paint[$];
    bit      mask[$];
    int      position;

    paint = paint_list.pop_front();
    mask  = paint_mask_list.pop_front();
    if (record.kind == KIND_ANGULAR) begin
      paint_edge(record, paint, mask);
      history_cu[cus_begun] = record;
      for (int index = 0; index <= 2 * left_count(record); index++) begin
        int x4;
        int y4;
        entry_position(record, index, x4, y4);
        edge_raw[index] = entry_exists(record, index) ? field_at(x4, y4) : motion_t'('0);
        history_edge[cus_begun].push_back(edge_raw[index]);
      end
      derive_angular(record);
      cover_angular(record);
    end
    subblock_list(record, values);
    expect_write_backs(record, values);

    // An angular CU waits in the pending list for its subblocks
    position = -1;
    foreach (pending_number[index]) begin
      if (pending_number[index] == cus_begun) begin
        position = index;
      end
    end
    if (cus_begun >= cus_accepted) begin
      report($sformatf("begin for CU %0d before its acceptance", cus_begun));
    end else if (position >= 0 && !pending_known[position]) begin
      pending_motion[position] = values;
      pending_known[position]  = 1'b1;
      release_pending();
    end
    current_cu     = record;
    current_number = cus_begun;
    cus_begun     += 1;
  endfunction

  function automatic bit begin_matches(input cu_t record);
    return begin_x8 === record.x8 && begin_y8 === record.y8
        && begin_log2_width === record.log2_width && begin_log2_height === record.log2_height
        && begin_gather === (record.kind == KIND_ANGULAR);
  endfunction

  function automatic void check_probe(input bit expected, input string which, input int number);
    if (begin_probe !== expected) begin
      report($sformatf("begin_probe %b on the %s begin of CU %0d, expected %b", begin_probe,
                       which, number, expected));
    end
    probe_begins += int'(expected);
  endfunction

  function automatic void take_begin();
    cu_t request;

    if (second_begin_due) begin
      check_probe(1'b0, "second", current_number);
      if (!begin_matches(current_cu)) begin
        report($sformatf("second begin %0d,%0d %0d %0d gather %b for angular CU %0d at %0d,%0d",
                         begin_x8, begin_y8, begin_log2_width, begin_log2_height, begin_gather,
                         current_number, current_cu.x8, current_cu.y8));
      end
      second_begin_due = 1'b0;
    end else if (begin_list.size() == 0) begin
      report("begin with no CU");
    end else begin
      cu_t record;
      record = begin_list.pop_front();
      if (expected_write_back.size() != 0) begin
        int key;
        void'(expected_write_back.first(key));
        report($sformatf("begin with %0d write-backs of the CU before still due, first at %0d,%0d",
                         expected_write_back.size(), key >> 9, key & 511));
        expected_write_back.delete();
      end
      close_write_backs();
      if (!begin_matches(record)) begin
        report($sformatf("begin %0d,%0d %0d %0d gather %b for CU %0d at %0d,%0d %0d %0d kind %0d",
                         begin_x8, begin_y8, begin_log2_width, begin_log2_height, begin_gather,
                         cus_begun, record.x8, record.y8, record.log2_width, record.log2_height,
                         record.kind));
      end
      check_probe(two_pass(record), "first", cus_begun);
      first_begin(record);
      second_begin_due = two_pass(record);
      between_streams  = second_begin_due;
    end

    // The stream follows the begin as the design gave it
    if (begin_gather === 1'b1) begin
      request                = '0;
      request.x8             = begin_x8;
      request.y8             = begin_y8;
      request.log2_width     = (begin_log2_width <= 3'd4) ? begin_log2_width : 3'd4;
      request.log2_height    = (begin_log2_height <= 3'd4) ? begin_log2_height : 3'd4;
      push_stream(request, begin_probe === 1'b1);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Check and drive, at the edges
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (rst_n) begin
      cycle += 1;

      // CU
      if (cu_valid && cu_ready) begin
        accept_cu(cu_list.pop_front());
      end

      // Begin, never taken beside a write-back. An angular CU with two
      // streams has no write-back from its first begin to the first entry of
      // its second stream.
      if (begin_valid && begin_ready && wb_valid) begin
        report($sformatf("begin taken beside the write-back at %0d,%0d", wb_x4, wb_y4));
      end
      if (between_streams && wb_valid) begin
        report($sformatf("write-back at %0d,%0d between the streams of angular CU %0d", wb_x4,
                         wb_y4, current_number));
      end
      if (between_streams && !second_begin_due && edge_valid && edge_index == 8'd0) begin
        between_streams = 1'b0;
      end
      if (begin_valid && begin_ready) begin
        take_begin();
      end

      // Write-backs, which also change the field
      if (wb_valid && wb_ready) begin
        take_write_back();
      end

      // Jobs
      if (job_valid && job_ready) begin
        if (expected_jobs.size() == 0) begin
          report("job with none due");
        end else begin
          if (job !== expected_jobs[0]) begin
            report($sformatf("job %h, expected %h", job, expected_jobs[0]));
          end
          void'(expected_jobs.pop_front());
        end
      end

      // Subblock motion
      if (sbm_valid && sbm_ready) begin
        if (expected_motion.size() == 0) begin
          report("subblock motion with none due");
        end else begin
          if (sbm !== expected_motion[0]) begin
            report($sformatf("subblock motion %h, expected %h (CU %0d)", sbm, expected_motion[0],
                             expected_number[0]));
            show_cu(expected_number[0], sbm, expected_motion[0]);
          end
          void'(expected_motion.pop_front());
          void'(expected_number.pop_front());
        end
      end

      drive();
    end
  end

  task automatic drive();
    bit quiet;

    if (!cu_valid || cu_ready) begin
      if (cu_list.size() != 0 && random_below(100) < ready_percent) begin
        cu_valid <= 1'b1;
        cu       <= cu_list[0];
      end else begin
        cu_valid <= 1'b0;
        cu       <= cu_t'({next_random(), next_random(), next_random(), next_random()});
      end
    end

    // Edge entries
    if (stream_list.size() != 0 && stream_delay[0] > 0) begin
      stream_delay[0] -= 1;
    end
    if (stream_list.size() != 0 && stream_delay[0] == 0
        && random_below(100) >= edge_gap_percent) begin
      edge_valid  <= 1'b1;
      edge_index  <= 8'(stream_index_list[0][stream_next]);
      edge_entry  <= stream_list[0][stream_next];
      edge_last   <= (stream_next == stream_list[0].size() - 1);
      stream_next += 1;
      if (stream_next == stream_list[0].size()) begin
        void'(stream_list.pop_front());
        void'(stream_index_list.pop_front());
        void'(stream_delay.pop_front());
        stream_next = 0;
      end
    end else begin
      edge_valid <= 1'b0;
      edge_index <= 8'(next_random());
      edge_entry <= motion_t'({next_random(), next_random()});
      edge_last  <= (random_below(2) == 0);
    end

    quiet = (stream_list.size() == 0)
         || (stream_list.size() == 1 && stream_list[0].size() - stream_next <= 2);
    begin_accepting <= quiet && (random_below(100) < ready_percent);
    wb_ready    <= quiet && (random_below(100) < ready_percent);
    job_ready   <= (random_below(100) < ready_percent);
    sbm_ready   <= (random_below(100) < ready_percent);
  endtask

  // --------------------------------------------------------------------------
  // Test
  // --------------------------------------------------------------------------
  function automatic bit busy();
    return cu_list.size() != 0 || begin_list.size() != 0 || second_begin_due
        || stream_list.size() != 0 || pending_cu.size() != 0 || expected_motion.size() != 0
        || expected_jobs.size() != 0 || expected_write_back.size() != 0 || wb_valid || !idle;
  endfunction

  // The package's probe indices at every size, once
  function automatic void compare_probe_rule();
    for (int log2_width = 0; log2_width < 5; log2_width++) begin
      for (int log2_height = 0; log2_height < 5; log2_height++) begin
        cu_t record;
        int  indices[$];
        record             = '0;
        record.log2_width  = 3'(log2_width);
        record.log2_height = 3'(log2_height);
        probe_entries(record, indices);
        foreach (indices[probe]) begin
          int index;
          index = int'(edge_probe_index(4'(probe), 6'(2 << log2_width), 6'(2 << log2_height)));
          if (index != indices[probe]) begin
            report($sformatf("edge_probe_index gives %0d for probe %0d of %0dx%0d, expected %0d",
                             index, probe, 8 << log2_width, 8 << log2_height, indices[probe]));
          end
        end
      end
    end
  endfunction

  function automatic void check_coverage();
    int sizes;
    sizes = 0;
    for (int width = 0; width < 5; width++) begin
      for (int height = 0; height < 5; height++) begin
        sizes += int'(size_count[width][height] != 0);
      end
    end
    for (int direction = 0; direction < 6; direction++) begin
      if (selected_count[direction] < 20) begin
        report($sformatf("coverage: direction %0d taken by %0d CUs", direction,
                         selected_count[direction]));
      end
    end
    for (int total = 0; total < 6; total++) begin
      if (kept_count[total] < 20) begin
        report($sformatf("coverage: %0d directions kept in %0d CUs", total, kept_count[total]));
      end
    end
    if (sizes != 25 || leading_taken < 20 || gap_taken < 20 || first_column_marked < 5
        || first_row_marked < 5) begin
      report($sformatf("coverage: %0d sizes, %0d leading and %0d later gaps taken, %0d first column and %0d first row CUs marked",
                       sizes, leading_taken, gap_taken, first_column_marked, first_row_marked));
    end
    if (probe_begins < 20) begin
      report($sformatf("coverage: %0d probe streams", probe_begins));
    end
    if (resolved_bottom < 5 || resolved_elsewhere < 20) begin
      report($sformatf("coverage: 8x8 angular CUs, %0d with a second beat on a CTU bottom row, %0d elsewhere",
                       resolved_bottom, resolved_elsewhere));
    end
  endfunction

  initial begin
    int waited;
    int limit;

    errors              = 0;
    cycle               = 0;
    cus_accepted        = 0;
    cus_begun           = 0;
    shown_cus           = 0;
    stream_next         = 0;
    second_begin_due    = 1'b0;
    between_streams     = 1'b0;
    previous_known      = 1'b0;
    edge_gap_percent    = 0;
    start_delay_limit   = 0;
    ready_percent       = 100;
    selected_count      = '{default: 0};
    kept_count          = '{default: 0};
    size_count          = '{default: '{default: 0}};
    leading_taken       = 0;
    gap_taken           = 0;
    first_column_marked = 0;
    first_row_marked    = 0;
    resolved_bottom     = 0;
    resolved_elsewhere  = 0;
    probe_begins        = 0;
    second_beat_seen    = 1'b0;
    cu_valid            = 1'b0;
    cu                  = '0;
    begin_accepting     = 1'b0;
    edge_valid          = 1'b0;
    edge_index          = '0;
    edge_entry          = '0;
    edge_last           = 1'b0;
    wb_ready            = 1'b0;
    job_ready           = 1'b0;
    sbm_ready           = 1'b0;
    picture             = '0;
    picture.width       = 11'd1920;
    picture.height      = 11'd1080;
    if ($value$plusargs("seed=%d", random_state) && random_state == 0) begin
      random_state = 1;
    end
    for (int index = 0; index < 4; index++) begin
      picture.l0_buffer[index] = 4'(next_random());
      picture.l1_buffer[index] = 4'(next_random());
    end
    fill_field();
    compare_probe_rule();

    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // Directed CUs, then random CUs in three traffic settings
    for (int part = 0; part < 4; part++) begin
      edge_gap_percent  = (part == 2) ? 30 : (part == 3) ? 10 : 0;
      start_delay_limit = (part == 2) ? 4 : (part == 3) ? 1 : 0;
      ready_percent     = (part == 2) ? 60 : (part == 3) ? 90 : 100;
      if (part == 0) begin
        add_directed();
      end else begin
        for (int count = 0; count < CUS / 3; count++) begin
          add_cu();
        end
      end
      waited = 0;
      limit  = 2000 * cu_list.size();
      while (busy() && waited < limit) begin
        @(posedge clk);
        waited += 1;
      end
      if (busy()) begin
        report($sformatf("no progress: %0d CUs, %0d begins, %0d streams, %0d subblocks, %0d jobs, %0d write-backs left",
                         cu_list.size(), begin_list.size() + int'(second_begin_due),
                         stream_list.size(), expected_motion.size(), expected_jobs.size(),
                         expected_write_back.size()));
        break;
      end
    end
    close_write_backs();
    check_coverage();

    $display("field_builder_tb: %0d CUs in %0d cycles, directions taken %0d %0d %0d %0d %0d, none %0d",
             cus_accepted, cycle, selected_count[0], selected_count[1], selected_count[2],
             selected_count[3], selected_count[4], selected_count[5]);
    $display("field_builder_tb: CUs with 0 to 5 directions kept %0d %0d %0d %0d %0d %0d, leading gaps taken %0d, later gaps taken %0d",
             kept_count[0], kept_count[1], kept_count[2], kept_count[3], kept_count[4],
             kept_count[5], leading_taken, gap_taken);
    $display("field_builder_tb: 8x8 angular CUs %0d on a CTU bottom row, %0d elsewhere, probe streams %0d",
             resolved_bottom, resolved_elsewhere, probe_begins);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
