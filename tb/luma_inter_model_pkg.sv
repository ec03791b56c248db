// ============================================================================
// luma_inter_model_pkg.sv : transaction-level reference model of luma_inter
// ============================================================================
package luma_inter_model_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int MAX_WIDTH       = 1920;
  localparam int MAX_HEIGHT      = 1088;
  localparam int FIELD_COLUMNS   = MAX_WIDTH / 4;
  localparam int FIELD_ROWS      = MAX_HEIGHT / 4;
  localparam int CTU_SIZE        = 128;
  localparam int BUFFERS         = 16;
  localparam int LINE_SIZE       = 16;
  localparam int LINE_BEATS      = 16;
  localparam int MAX_OUTSTANDING = 8;
  localparam int MAX_EDGE        = 129;

  // ==========================================================================
  // Commands
  // ==========================================================================
  localparam bit [1:0] OPCODE_PICTURE  = 2'd0;
  localparam bit [1:0] OPCODE_CU       = 2'd1;
  localparam bit [1:0] OPCODE_MOTION   = 2'd2;
  localparam bit [1:0] OPCODE_RESERVED = 2'd3;

  localparam bit [1:0] KIND_INTRA      = 2'd0;
  localparam bit [1:0] KIND_EXPLICIT   = 2'd1;
  localparam bit [1:0] KIND_ANGULAR    = 2'd2;
  localparam bit [1:0] KIND_RESERVED   = 2'd3;

  typedef struct {
    int x8;
    int y8;
    int log2_width;
    int log2_height;
    int kind;
    int lists;
    int angular_index;
    bit left_avail;
    bit above_avail;
    bit corner_avail;
    int below_left_count;
    int above_right_count;
  } cu_fields_t;

  function automatic bit [63:0] picture_beat(int width, int height, int l0_buffer [4], int l1_buffer [4],
                                             bit [7:0] reserved);
    bit [63:0] beat;
    beat        = '0;
    beat[10:0]  = 11'(width);
    beat[21:11] = 11'(height);
    for (int k = 0; k < 4; k++) begin
      beat[22 + 4 * k +: 4] = 4'(l0_buffer[k]);
      beat[38 + 4 * k +: 4] = 4'(l1_buffer[k]);
    end
    beat[61:54] = reserved;
    beat[63:62] = OPCODE_PICTURE;
    return beat;
  endfunction

  function automatic bit [63:0] cu_beat(cu_fields_t cu, bit [19:0] reserved);
    bit [63:0] beat;
    beat        = '0;
    beat[7:0]   = 8'(cu.x8);
    beat[15:8]  = 8'(cu.y8);
    beat[18:16] = 3'(cu.log2_width);
    beat[21:19] = 3'(cu.log2_height);
    beat[23:22] = 2'(cu.kind);
    beat[25:24] = 2'(cu.lists);
    beat[28:26] = 3'(cu.angular_index);
    beat[29]    = cu.left_avail;
    beat[30]    = cu.above_avail;
    beat[31]    = cu.corner_avail;
    beat[36:32] = 5'(cu.below_left_count);
    beat[41:37] = 5'(cu.above_right_count);
    beat[61:42] = reserved;
    beat[63:62] = OPCODE_CU;
    return beat;
  endfunction

  function automatic bit [63:0] motion_beat(int mvx, int mvy, int refidx, bit [31:0] reserved);
    bit [63:0] beat;
    beat        = '0;
    beat[13:0]  = 14'(mvx);
    beat[27:14] = 14'(mvy);
    beat[29:28] = 2'(refidx);
    beat[61:30] = reserved[31:0];
    beat[63:62] = OPCODE_MOTION;
    return beat;
  endfunction

  // ==========================================================================
  // Registers
  // ==========================================================================
  localparam bit [7:0]  ADDRESS_ID              = 8'h00;
  localparam bit [7:0]  ADDRESS_STATUS          = 8'h04;
  localparam bit [7:0]  ADDRESS_FABRIC_BASE     = 8'h08;
  localparam bit [7:0]  ADDRESS_ERROR           = 8'h0C;
  localparam bit [7:0]  ADDRESS_CU_COUNT        = 8'h10;
  localparam bit [7:0]  ADDRESS_SUBBLOCK_COUNT  = 8'h14;
  localparam bit [7:0]  ADDRESS_HIT_COUNT       = 8'h18;
  localparam bit [7:0]  ADDRESS_MISS_COUNT      = 8'h1C;
  localparam bit [7:0]  ADDRESS_REPLAY_COUNT    = 8'h20;
  localparam bit [7:0]  ADDRESS_STALL_COUNT     = 8'h24;
  localparam bit [7:0]  ADDRESS_COUNTER_CONTROL = 8'h28;

  localparam bit [31:0] ID_VALUE                = 32'h4C55_0001;
  localparam bit [31:0] STATUS_IDLE             = 32'h0000_0001;
  localparam bit [31:0] FABRIC_BASE_MASK        = 32'hFC00_0000;
  localparam bit [31:0] ERROR_MASK              = 32'h0000_000F;
  localparam bit [31:0] COUNTER_CLEAR           = 32'h0000_0001;

  localparam int ERROR_OPCODE      = 0;
  localparam int ERROR_MOTION_BEAT = 1;
  localparam int ERROR_FABRIC_BEAT = 3;

  function automatic bit register_listed(bit [7:0] address);
    return address <= ADDRESS_COUNTER_CONTROL && address[1:0] == 2'b00;
  endfunction

  function automatic bit [31:0] register_reset_value(bit [7:0] address);
    case (address)
      ADDRESS_ID:     return ID_VALUE;
      ADDRESS_STATUS: return STATUS_IDLE;
      default:        return 32'h0;
    endcase
  endfunction

  // ==========================================================================
  // Motion
  // ==========================================================================
  typedef struct packed {
    bit               avail;
    bit [1:0]         refidx;
    bit signed [13:0] mvy;
    bit signed [13:0] mvx;
  } model_list_t;

  typedef struct packed {
    model_list_t l1;
    model_list_t l0;
  } model_motion_t;

  localparam model_motion_t MOTION_NONE = '0;

  function automatic bit motion_used(model_motion_t motion);
    return motion.l0.avail || motion.l1.avail;
  endfunction

  function automatic bit [77:0] motion_port_beat(int x8, int y8, model_motion_t motion);
    bit [77:0] beat;
    beat[13:0]  = motion.l0.mvx;
    beat[27:14] = motion.l0.mvy;
    beat[29:28] = motion.l0.refidx;
    beat[30]    = motion.l0.avail;
    beat[44:31] = motion.l1.mvx;
    beat[58:45] = motion.l1.mvy;
    beat[60:59] = motion.l1.refidx;
    beat[61]    = motion.l1.avail;
    beat[69:62] = 8'(y8);
    beat[77:70] = 8'(x8);
    return beat;
  endfunction

  function automatic string motion_text(model_motion_t motion);
    string text;
    text = "";
    if (motion.l0.avail) text = $sformatf("L0(%0d,%0d r%0d)", motion.l0.mvx, motion.l0.mvy, motion.l0.refidx);
    if (motion.l1.avail) text = {text, $sformatf(" L1(%0d,%0d r%0d)", motion.l1.mvx, motion.l1.mvy, motion.l1.refidx)};
    if (text == "") text = "none";
    return text;
  endfunction

  // ==========================================================================
  // Reference samples
  // ==========================================================================
  // A generation with this bit set holds the period-8 pattern that drives the
  // phase-2 filter to its extreme intermediate values.
  localparam int  PATTERN_GENERATION = 32'h0001_0000;
  localparam bit [7:0] PATTERN_COLUMNS = 8'b0101_1010;
  localparam bit [7:0] PATTERN_ROWS    = 8'b1010_0101;

  function automatic bit [7:0] reference_sample(int buffer, int generation, int x, int y);
    bit [31:0] hash;
    if ((generation & PATTERN_GENERATION) != 0)
      return (PATTERN_COLUMNS[x & 7] ^ PATTERN_ROWS[y & 7]) ? 8'hFF : 8'h00;
    hash  = 32'(x) * 32'h9E37_79B1;
    hash ^= 32'(y) * 32'h85EB_CA77 + 32'(buffer) * 32'hC2B2_AE3D + 32'(generation) * 32'h27D4_EB2F;
    hash ^= hash >> 15;
    hash *= 32'h2C1B_3C6D;
    hash ^= hash >> 12;
    hash *= 32'h297A_2D39;
    hash ^= hash >> 15;
    // One sample in eight saturates, so the output clip is exercised
    if (hash[31:29] == 3'b000) return hash[28] ? 8'hFF : 8'h00;
    return hash[7:0];
  endfunction

  function automatic bit [127:0] line_beat(int buffer, int generation, int cx, int cy, int row);
    bit [127:0] beat;
    for (int u = 0; u < LINE_SIZE; u++)
      beat[8 * u +: 8] = reference_sample(buffer, generation, LINE_SIZE * cx + u, LINE_SIZE * cy + row);
    return beat;
  endfunction

  // ==========================================================================
  // Lines
  // ==========================================================================
  // A line key is the request address bits 25:8: buffer, cy, cx.
  function automatic int line_key(int buffer, int cx, int cy);
    return (buffer << 14) | (cy << 7) | cx;
  endfunction

  function automatic int key_buffer(int key);
    return (key >> 14) & 15;
  endfunction

  function automatic int key_cy(int key);
    return (key >> 7) & 127;
  endfunction

  function automatic int key_cx(int key);
    return key & 127;
  endfunction

  function automatic string key_text(int key);
    return $sformatf("(b%0d cx%0d cy%0d)", key_buffer(key), key_cx(key), key_cy(key));
  endfunction

  typedef struct {
    int count;
    int keys [8];
  } line_set_t;

  // ==========================================================================
  // Filter
  // ==========================================================================
  localparam int FILTER_TAPS [4][8] = '{
    '{ 0, 0,   0, 64,  0,   0, 0,  0},
    '{-1, 4, -10, 57, 19,  -7, 3, -1},
    '{-1, 4, -11, 40, 40, -11, 4, -1},
    '{-1, 3,  -7, 19, 57, -10, 4, -1}
  };

  function automatic int clip(int value, int low, int high);
    return value < low ? low : (value > high ? high : value);
  endfunction

  // ==========================================================================
  // Expected transfers
  // ==========================================================================
  typedef struct {
    bit [7:0]      x8;
    bit [7:0]      y8;
    bit [2:0]      row;
    bit            last;
    bit [63:0]     data;
    int            cu_index;
    model_motion_t motion;
  } prediction_row_t;

  typedef struct {
    bit [77:0] data;
    int        cu_index;
  } motion_transfer_t;

  // ==========================================================================
  // Model
  // ==========================================================================
  class luma_inter_model;

    // Picture
    int  width;
    int  height;
    int  l0_buffer [4];
    int  l1_buffer [4];
    int  generation [BUFFERS];
    bit  picture_seen;

    // Motion field at 4x4 grain
    model_motion_t field [FIELD_ROWS][FIELD_COLUMNS];

    // Command decoding
    bit [63:0]     pending_cu;
    bit [1:0]      pending_lists;
    int            pending_list;
    model_motion_t pending_motion;

    // Expected outputs
    prediction_row_t  prediction_queue [$];
    motion_transfer_t motion_queue [$];
    line_set_t        line_sets [$];
    int               needed [int];
    int               picture_lines [int];

    // Counters and errors
    bit [3:0] error_bits;
    longint   cu_beats;
    longint   cu_beats_as_motion;
    longint   lines_looked_up;
    longint   cus_processed;
    longint   subblocks_predicted;
    longint   lists_predicted;

    // Working storage
    model_motion_t edge_entry [MAX_EDGE];
    bit            edge_available [MAX_EDGE];
    model_motion_t subblock [16][16];
    int            list_sample [2][8][8];
    int            horizontal [15][8];

    function new();
      foreach (generation[b]) generation[b] = 0;
      reset();
    endfunction

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------
    function void reset();
      width         = 8;
      height        = 8;
      picture_seen  = 1'b0;
      pending_lists = 2'b00;
      pending_list  = 0;
      pending_cu    = '0;
      foreach (l0_buffer[k]) l0_buffer[k] = 0;
      foreach (l1_buffer[k]) l1_buffer[k] = 0;
      prediction_queue.delete();
      motion_queue.delete();
      line_sets.delete();
      needed.delete();
      picture_lines.delete();
      error_bits = '0;
      clear_counters();
      clear_field();
    endfunction

    function void clear_counters();
      cu_beats            = 0;
      cu_beats_as_motion  = 0;
      lines_looked_up     = 0;
      cus_processed       = 0;
      subblocks_predicted = 0;
      lists_predicted     = 0;
    endfunction

    function void clear_field();
      foreach (field[r, c]) field[r][c] = MOTION_NONE;
    endfunction

    function bit idle();
      return prediction_queue.size() == 0 && motion_queue.size() == 0 && pending_lists == 2'b00;
    endfunction

    // ------------------------------------------------------------------------
    // Command port
    // ------------------------------------------------------------------------
    function void command(bit [63:0] beat);
      bit [1:0] opcode;
      opcode = beat[63:62];

      // Motion slot of an explicit CU
      if (pending_lists != 2'b00) begin
        if (opcode != OPCODE_MOTION) error_bits[ERROR_MOTION_BEAT] = 1'b1;
        if (opcode == OPCODE_CU) cu_beats_as_motion++;
        while (!pending_lists[pending_list]) pending_list++;
        if (pending_list == 0) begin
          pending_motion.l0.avail  = 1'b1;
          pending_motion.l0.refidx = beat[29:28];
          pending_motion.l0.mvy    = beat[27:14];
          pending_motion.l0.mvx    = beat[13:0];
        end else begin
          pending_motion.l1.avail  = 1'b1;
          pending_motion.l1.refidx = beat[29:28];
          pending_motion.l1.mvy    = beat[27:14];
          pending_motion.l1.mvx    = beat[13:0];
        end
        pending_lists[pending_list] = 1'b0;
        if (pending_lists == 2'b00) process_cu(pending_cu, pending_motion);
        return;
      end

      case (opcode)
        OPCODE_PICTURE: start_picture(beat);
        OPCODE_CU: begin
          cu_beats++;
          if (beat[23:22] == KIND_EXPLICIT && beat[25:24] != 2'b00) begin
            pending_cu     = beat;
            pending_lists  = beat[25:24];
            pending_list   = 0;
            pending_motion = MOTION_NONE;
          end else begin
            process_cu(beat, MOTION_NONE);
          end
        end
        OPCODE_MOTION:   error_bits[ERROR_MOTION_BEAT] = 1'b1;
        OPCODE_RESERVED: error_bits[ERROR_OPCODE] = 1'b1;
      endcase
    endfunction

    function void start_picture(bit [63:0] beat);
      width  = int'(beat[10:0]);
      height = int'(beat[21:11]);
      for (int k = 0; k < 4; k++) begin
        l0_buffer[k] = int'(beat[22 + 4 * k +: 4]);
        l1_buffer[k] = int'(beat[38 + 4 * k +: 4]);
      end
      picture_seen = 1'b1;
      picture_lines.delete();
      clear_field();
    endfunction

    // ------------------------------------------------------------------------
    // CU processing
    // ------------------------------------------------------------------------
    function void process_cu(bit [63:0] beat, model_motion_t explicit_motion);
      int x8;
      int y8;
      int columns;
      int rows;
      bit [1:0] kind;
      int cu_index;

      x8       = int'(beat[7:0]);
      y8       = int'(beat[15:8]);
      columns  = 1 << int'(beat[18:16]);
      rows     = 1 << int'(beat[21:19]);
      kind     = beat[23:22];
      cu_index = int'(cus_processed);
      cus_processed++;

      // Kinds processed as intra
      if (kind == KIND_RESERVED) begin
        error_bits[ERROR_OPCODE] = 1'b1;
        kind = KIND_INTRA;
      end
      if (kind == KIND_EXPLICIT && beat[25:24] == 2'b00) kind = KIND_INTRA;

      // Subblock motion
      for (int j = 0; j < rows; j++)
        for (int i = 0; i < columns; i++)
          subblock[j][i] = kind == KIND_EXPLICIT ? explicit_motion : MOTION_NONE;
      if (kind == KIND_ANGULAR) derive_angular(beat);

      // Outputs in subblock order
      for (int j = 0; j < rows; j++)
        for (int i = 0; i < columns; i++) begin
          motion_transfer_t transfer;
          transfer.data     = motion_port_beat(x8 + i, y8 + j, subblock[j][i]);
          transfer.cu_index = cu_index;
          motion_queue.push_back(transfer);
          if (motion_used(subblock[j][i])) predict(x8 + i, y8 + j, subblock[j][i], cu_index);
        end

      // Motion field
      for (int j = 0; j < 2 * rows; j++)
        for (int i = 0; i < 2 * columns; i++)
          if (2 * y8 + j < FIELD_ROWS && 2 * x8 + i < FIELD_COLUMNS)
            field[2 * y8 + j][2 * x8 + i] = subblock[j / 2][i / 2];
    endfunction

    // ------------------------------------------------------------------------
    // Angular motion
    // ------------------------------------------------------------------------
    function model_motion_t field_at(int x, int y);
      if (x < 0 || y < 0 || x >= width || y >= height) return MOTION_NONE;
      return field[y / 4][x / 4];
    endfunction

    // Motion vector angular prediction of the AVS3 standard. Of the m = w4 + h4
    // left entries, entry m - 1 - k is the block at (x0 - 4, y0 + 4k), so the
    // bottom one comes first. The corner is entry m, and entry m + 1 + k is the
    // above block at (x0 + 4k, y0 - 4).
    function int direction_entry(int direction, int m, int i, int j);
      case (direction)
        0:       return m - 1 - 2 * j;
        1:       return m + 1 + 2 * i;
        2:       return m + 2 * i - 2 * j;
        3:       return m - 3 - 2 * i - 2 * j;
        default: return m + 3 + 2 * i + 2 * j;
      endcase
    endfunction

    function void take_entry(int index, int x, int y, bit marked);
      edge_entry[index]     = field_at(x, y);
      edge_available[index] = marked && motion_used(edge_entry[index]);
    endfunction

    function bit entries_differ(int a, int b);
      return edge_available[a] && edge_available[b] && edge_entry[a] != edge_entry[b];
    endfunction

    // An entry before the first available one takes list 0 with zero motion,
    // a later one the entry before it
    function bit fill_entry(int index, bit found);
      model_motion_t zero;
      if (edge_available[index]) return 1'b1;
      zero          = MOTION_NONE;
      zero.l0.avail = 1'b1;
      edge_entry[index] = found ? edge_entry[index - 1] : zero;
      return 1'b1;
    endfunction

    function void derive_angular(bit [63:0] beat);
      int x0;
      int y0;
      int w4;
      int h4;
      int m;
      int stride_x;
      int stride_y;
      bit kept [5];
      int survivors [$];
      int count;
      int select;
      int chosen;
      bit found;
      bit left_avail;
      bit above_avail;
      bit corner_avail;
      int below_left_count;
      int above_right_count;
      model_motion_t zero;

      x0                = 8 * int'(beat[7:0]);
      y0                = 8 * int'(beat[15:8]);
      w4                = 2 << int'(beat[18:16]);
      h4                = 2 << int'(beat[21:19]);
      left_avail        = beat[29];
      above_avail       = beat[30];
      corner_avail      = beat[31];
      below_left_count  = int'(beat[36:32]);
      above_right_count = int'(beat[41:37]);
      m                 = w4 + h4;
      stride_x          = w4 / 2;
      stride_y          = h4 / 2;

      // Neighbour array, with the left side only past the picture's left edge
      // and the top side only below its top edge
      for (int i = 0; i <= 2 * m; i++) begin
        edge_entry[i]     = MOTION_NONE;
        edge_available[i] = 1'b0;
      end
      if (x0 > 0)
        for (int k = 0; k < m; k++)
          take_entry(m - 1 - k, x0 - 4, y0 + 4 * k, k < h4 ? left_avail : (k - h4) < below_left_count);
      if (x0 > 0 && y0 > 0) take_entry(m, x0 - 4, y0 - 4, corner_avail);
      if (y0 > 0)
        for (int k = 0; k < m; k++)
          take_entry(m + 1 + k, x0 + 4 * k, y0 - 4, k < w4 ? above_avail : (k - w4) < above_right_count);

      // Directions kept, from pairs of unfilled entries
      kept[0] = x0 > 0 && entries_differ(m - 1, m - 1 - stride_y);
      kept[1] = y0 > 0 && entries_differ(m + 1, m + 1 + stride_x);
      kept[2] = x0 > 0 && y0 > 0 && (entries_differ(m - 1, m) || entries_differ(m + 1, m));
      kept[3] = x0 > 0 && (entries_differ(m - 1 - stride_y, m - 1 - h4)
                           || entries_differ(m - 1 - h4, m - 1 - h4 - stride_x));
      kept[4] = y0 > 0 && (entries_differ(m + 1 + stride_x, m + 1 + w4)
                           || entries_differ(m + 1 + w4, m + 1 + w4 + stride_y));

      // Gap fill, left side from the bottom up, corner, top side
      found = 1'b0;
      if (x0 > 0)
        for (int i = 0; i < m; i++) found = fill_entry(i, found);
      if (x0 > 0 && y0 > 0) found = fill_entry(m, found);
      if (y0 > 0)
        for (int i = m + 1; i <= 2 * m; i++) found = fill_entry(i, found);

      // Selection
      for (int direction = 0; direction < 5; direction++)
        if (kept[direction]) survivors.push_back(direction);
      if (survivors.size() == 0) begin
        zero          = MOTION_NONE;
        zero.l0.avail = 1'b1;
        for (int j = 0; j < h4 / 2; j++)
          for (int i = 0; i < w4 / 2; i++)
            subblock[j][i] = zero;
        return;
      end
      count  = survivors.size();
      select = int'(beat[28:26]) < count ? int'(beat[28:26]) : count - 1;
      chosen = survivors[select];
      for (int j = 0; j < h4 / 2; j++)
        for (int i = 0; i < w4 / 2; i++)
          subblock[j][i] = edge_entry[direction_entry(chosen, m, i, j)];
    endfunction

    // ------------------------------------------------------------------------
    // Prediction
    // ------------------------------------------------------------------------
    function int sample(int buffer, int x, int y);
      return int'(reference_sample(buffer, generation[buffer], clip(x, 0, width - 1), clip(y, 0, height - 1)));
    endfunction

    function void filter_list(int slot, int buffer, int x8, int y8, model_list_t motion);
      int xi;
      int yi;
      int px;
      int py;
      xi = 8 * x8 + (int'(motion.mvx) >>> 2);
      yi = 8 * y8 + (int'(motion.mvy) >>> 2);
      px = int'(motion.mvx) & 3;
      py = int'(motion.mvy) & 3;

      for (int r = 0; r < 15; r++)
        for (int c = 0; c < 8; c++) begin
          horizontal[r][c] = 0;
          for (int k = 0; k < 8; k++)
            horizontal[r][c] += FILTER_TAPS[px][k] * sample(buffer, xi + c + k - 3, yi + r - 3);
        end

      for (int n = 0; n < 8; n++)
        for (int c = 0; c < 8; c++) begin
          int vertical;
          vertical = 0;
          for (int k = 0; k < 8; k++) vertical += FILTER_TAPS[py][k] * horizontal[n + k][c];
          list_sample[slot][n][c] = clip((vertical + 2048) >>> 12, 0, 255);
        end
    endfunction

    function void window_lines(int buffer, int x8, int y8, model_list_t motion, ref line_set_t lines);
      int xi;
      int yi;
      int job_lines;
      xi        = 8 * x8 + (int'(motion.mvx) >>> 2);
      yi        = 8 * y8 + (int'(motion.mvy) >>> 2);
      job_lines = 0;
      for (int cy = clip(yi - 3, 0, height - 1) / LINE_SIZE; cy <= clip(yi + 11, 0, height - 1) / LINE_SIZE; cy++)
        for (int cx = clip(xi - 3, 0, width - 1) / LINE_SIZE; cx <= clip(xi + 11, 0, width - 1) / LINE_SIZE; cx++) begin
          lines.keys[lines.count] = line_key(buffer, cx, cy);
          lines.count++;
          job_lines++;
        end
      lines_looked_up += job_lines;
    endfunction

    function void predict(int x8, int y8, model_motion_t motion, int cu_index);
      line_set_t lines;
      bit        bi;
      int        slot;

      lines.count = 0;
      slot        = 0;
      bi          = motion.l0.avail && motion.l1.avail;
      if (motion.l0.avail) begin
        filter_list(slot, l0_buffer[motion.l0.refidx], x8, y8, motion.l0);
        window_lines(l0_buffer[motion.l0.refidx], x8, y8, motion.l0, lines);
        slot++;
      end
      if (motion.l1.avail) begin
        filter_list(slot, l1_buffer[motion.l1.refidx], x8, y8, motion.l1);
        window_lines(l1_buffer[motion.l1.refidx], x8, y8, motion.l1, lines);
        slot++;
      end
      lists_predicted += slot;
      subblocks_predicted++;

      for (int k = 0; k < lines.count; k++) begin
        if (needed.exists(lines.keys[k])) needed[lines.keys[k]]++;
        else needed[lines.keys[k]] = 1;
        picture_lines[lines.keys[k]] = 1;
      end
      line_sets.push_back(lines);

      for (int n = 0; n < 8; n++) begin
        prediction_row_t row;
        row.x8       = 8'(x8);
        row.y8       = 8'(y8);
        row.row      = 3'(n);
        row.last     = n == 7;
        row.cu_index = cu_index;
        row.motion   = motion;
        for (int c = 0; c < 8; c++) begin
          int value;
          value = bi ? (list_sample[0][n][c] + list_sample[1][n][c] + 1) >>> 1 : list_sample[0][n][c];
          row.data[8 * c +: 8] = 8'(value);
        end
        prediction_queue.push_back(row);
      end
    endfunction

    // The lines of a subblock stay needed until its last row has left
    function void release_subblock();
      line_set_t lines;
      if (line_sets.size() == 0) return;
      lines = line_sets.pop_front();
      for (int k = 0; k < lines.count; k++)
        if (needed.exists(lines.keys[k])) begin
          needed[lines.keys[k]]--;
          if (needed[lines.keys[k]] == 0) needed.delete(lines.keys[k]);
        end
    endfunction

    function bit line_needed(int key);
      return needed.exists(key);
    endfunction

  endclass

endpackage
