// ============================================================================
// luma_inter_cases_tb.sv : directed angular motion and bi-prediction cases
// ============================================================================
`timescale 1ns/1ps

module luma_inter_cases_tb;

  localparam string CASE_FOLDER     = "tests/cases";
  localparam int    CASES           = 7;
  localparam int    CASE_CYCLES     = 200000;
  localparam int    SHOWN_ERRORS    = 12;
  localparam int    SHOWN_SAMPLES   = 16;
  localparam int    MAX_OUTSTANDING = 8;
  localparam int    LINE_BEATS      = 16;
  localparam int    LINE_SIZE       = 16;

  localparam string CASE_NAMES [CASES] = '{
    "angular_vertical_right",
    "angular_horizontal_up",
    "angular_horizontal",
    "angular_vertical",
    "angular_below_left_gap",
    "angular_long_vertical_right",
    "bipred_rounding"
  };

  localparam bit [7:0] ADDRESS_STATUS = 8'h04;
  localparam bit [7:0] ADDRESS_ERROR  = 8'h0C;

  localparam int FILTER_TAPS [4][8] = '{
    '{ 0, 0,   0, 64,  0,   0, 0,  0},
    '{-1, 4, -10, 57, 19,  -7, 3, -1},
    '{-1, 4, -11, 40, 40, -11, 4, -1},
    '{-1, 3,  -7, 19, 57, -10, 4, -1}
  };

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  logic clk     = 1'b0;
  logic reg_clk = 1'b0;

  // Sign-off appends the clock period as +period_ns
  real period_ns = 12.5;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.1;
    forever #25.0 reg_clk = ~reg_clk;
  end

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic         rst_n            = 1'b0;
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
  logic         reg_rst_n        = 1'b0;
  logic         reg_req          = 1'b0;
  logic         reg_write        = 1'b0;
  logic [7:0]   reg_addr         = '0;
  logic [31:0]  reg_wdata        = '0;
  logic [31:0]  reg_rdata;
  logic         reg_ack;
  logic [15:0]  scan_out;

  luma_inter dut (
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
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .reg_ack          (reg_ack),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (16'h0000),
    .scan_out         (scan_out)
  );

  // --------------------------------------------------------------------------
  // Random numbers for port traffic
  // --------------------------------------------------------------------------
  int unsigned random_state = 32'h2545F491;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return int'(next_random() % 100) < percent;
  endfunction

  function automatic int clip(input int value, input int low, input int high);
    return (value < low) ? low : (value > high) ? high : value;
  endfunction

  // --------------------------------------------------------------------------
  // Motion
  // --------------------------------------------------------------------------
  typedef struct packed {
    bit               avail;
    bit [1:0]         refidx;
    bit signed [13:0] mvy;
    bit signed [13:0] mvx;
  } list_motion_t;

  typedef struct packed {
    list_motion_t l1;
    list_motion_t l0;
  } motion_t;

  typedef struct {
    int      x;
    int      y;
    int      width;
    int      height;
    motion_t motion;
  } explicit_cu_t;

  typedef struct {
    bit [77:0] data;
    string     what;
  } motion_beat_t;

  typedef struct {
    bit [7:0]  x8;
    bit [7:0]  y8;
    bit [2:0]  row;
    bit [63:0] data;
    string     what;
  } prediction_row_t;

  typedef struct {
    int     key;
    longint due;
    int     beats;
  } line_t;

  function automatic motion_t zero_motion();
    motion_t value;
    value          = '0;
    value.l0.avail = 1'b1;
    return value;
  endfunction

  function automatic string list_text(input string name, input list_motion_t list);
    return $sformatf("%s(%0d,%0d r%0d)", name, list.mvx, list.mvy, list.refidx);
  endfunction

  function automatic string motion_text(input motion_t value);
    string text;
    text = "";
    if (value.l0.avail) text = list_text("L0", value.l0);
    if (value.l1.avail) text = {text, (text == "") ? "" : " ", list_text("L1", value.l1)};
    return (text == "") ? "none" : text;
  endfunction

  // --------------------------------------------------------------------------
  // Case state
  // --------------------------------------------------------------------------
  bit [63:0]       commands [$];
  motion_beat_t    expected_motion [$];
  prediction_row_t expected_rows [$];
  explicit_cu_t    explicit_cus [$];
  bit              needed_lines [int];
  line_t           outstanding [$];

  string           case_name;
  int              line_number;
  int              picture_width;
  int              picture_height;
  int              l0_buffer [4];
  int              l1_buffer [4];
  bit [31:0]       sample_seed;
  bit              check_rounding;
  int              rounding_differs;
  int              angular_left;
  int              angular_next;
  int              angular_x8;
  int              angular_y8;
  int              angular_columns;
  int              cu_count;

  int              errors;
  int              case_errors;
  longint          cycle;
  bit              running;
  int              motion_beats_seen;
  int              rows_seen;
  int              lines_fetched;

  function automatic void report(input string text);
    errors      += 1;
    case_errors += 1;
    if (case_errors <= SHOWN_ERRORS) begin
      $display("ERROR: %s: cycle %0d: %s", case_name, cycle, text);
    end
  endfunction

  function automatic void setup_error(input string text);
    report($sformatf("bench set-up, line %0d: %s", line_number, text));
  endfunction

  // --------------------------------------------------------------------------
  // Reference samples
  // --------------------------------------------------------------------------
  function automatic bit [7:0] reference_sample(input int buffer, input int x, input int y);
    bit [31:0] hash;
    hash  = sample_seed ^ (32'(buffer) * 32'h9E37_79B9) ^ (32'(x) * 32'h85EB_CA6B)
          ^ (32'(y) * 32'hC2B2_AE35);
    hash ^= hash >> 16;
    hash *= 32'h7FEB_352D;
    hash ^= hash >> 15;
    hash *= 32'h846C_A68B;
    hash ^= hash >> 16;
    return hash[7:0];
  endfunction

  function automatic int padded_sample(input int buffer, input int x, input int y);
    return int'(reference_sample(buffer, clip(x, 0, picture_width - 1),
                                 clip(y, 0, picture_height - 1)));
  endfunction

  // Line key as in request address bits 25:8
  function automatic int line_key(input int buffer, input int cx, input int cy);
    return (buffer << 14) | (cy << 7) | cx;
  endfunction

  function automatic string key_text(input int key);
    return $sformatf("(b%0d cx%0d cy%0d)", (key >> 14) & 15, key & 127, (key >> 7) & 127);
  endfunction

  function automatic bit [127:0] line_beat(input int key, input int row);
    bit [127:0] beat;
    for (int u = 0; u < LINE_SIZE; u++) begin
      beat[8 * u +: 8] = reference_sample((key >> 14) & 15, LINE_SIZE * (key & 127) + u,
                                          LINE_SIZE * ((key >> 7) & 127) + row);
    end
    return beat;
  endfunction

  // --------------------------------------------------------------------------
  // Expected prediction
  // --------------------------------------------------------------------------
  // Exact vertical sums of each list, before any rounding
  int vertical_sum [2][8][8];

  function automatic void filter_list(input int slot, input int buffer, input int x8, input int y8,
                                      input list_motion_t list);
    int xi;
    int yi;
    int px;
    int py;
    int horizontal [15][8];
    xi = 8 * x8 + (int'(list.mvx) >>> 2);
    yi = 8 * y8 + (int'(list.mvy) >>> 2);
    px = int'(list.mvx) & 3;
    py = int'(list.mvy) & 3;

    for (int r = 0; r < 15; r++) begin
      for (int c = 0; c < 8; c++) begin
        horizontal[r][c] = 0;
        for (int k = 0; k < 8; k++) begin
          horizontal[r][c] += FILTER_TAPS[px][k] * padded_sample(buffer, xi + c + k - 3, yi + r - 3);
        end
      end
    end

    for (int n = 0; n < 8; n++) begin
      for (int c = 0; c < 8; c++) begin
        vertical_sum[slot][n][c] = 0;
        for (int k = 0; k < 8; k++) begin
          vertical_sum[slot][n][c] += FILTER_TAPS[py][k] * horizontal[n + k][c];
        end
      end
    end

    for (int cy = clip(yi - 3, 0, picture_height - 1) / LINE_SIZE;
         cy <= clip(yi + 11, 0, picture_height - 1) / LINE_SIZE; cy++) begin
      for (int cx = clip(xi - 3, 0, picture_width - 1) / LINE_SIZE;
           cx <= clip(xi + 11, 0, picture_width - 1) / LINE_SIZE; cx++) begin
        needed_lines[line_key(buffer, cx, cy)] = 1'b1;
      end
    end
  endfunction

  function automatic int list_sample(input int slot, input int n, input int c);
    return clip((vertical_sum[slot][n][c] + 2048) >>> 12, 0, 255);
  endfunction

  // Average of the unrounded list intermediates, printed for comparison only
  function automatic int averaged_intermediates(input int n, input int c);
    int q0;
    int q1;
    q0 = (vertical_sum[0][n][c] + 32) >>> 6;
    q1 = (vertical_sum[1][n][c] + 32) >>> 6;
    return clip((q0 + q1 + 64) >>> 7, 0, 255);
  endfunction

  function automatic void add_prediction(input int x8, input int y8, input motion_t value,
                                         input string what);
    int slots;
    bit bi;
    slots = 0;
    bi    = value.l0.avail && value.l1.avail;
    if (value.l0.avail) begin
      filter_list(slots, l0_buffer[value.l0.refidx], x8, y8, value.l0);
      slots += 1;
    end
    if (value.l1.avail) begin
      filter_list(slots, l1_buffer[value.l1.refidx], x8, y8, value.l1);
      slots += 1;
    end

    for (int n = 0; n < 8; n++) begin
      prediction_row_t row;
      row.x8   = 8'(x8);
      row.y8   = 8'(y8);
      row.row  = 3'(n);
      row.what = what;
      for (int c = 0; c < 8; c++) begin
        int p0;
        int p1;
        int result;
        p0     = list_sample(0, n, c);
        p1     = bi ? list_sample(1, n, c) : 0;
        result = bi ? (p0 + p1 + 1) >> 1 : p0;
        row.data[8 * c +: 8] = 8'(result);
        if (bi && averaged_intermediates(n, c) != result) begin
          rounding_differs += 1;
          if (check_rounding && rounding_differs <= SHOWN_SAMPLES) begin
            $display("%s: subblock (%0d, %0d) row %0d column %0d: v0 %0d v1 %0d, p0 %0d p1 %0d, expected %0d, averaged intermediates give %0d",
                     case_name, x8, y8, n, c, vertical_sum[0][n][c], vertical_sum[1][n][c], p0, p1,
                     result, averaged_intermediates(n, c));
          end
        end
      end
      expected_rows.push_back(row);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Expected subblocks
  // --------------------------------------------------------------------------
  function automatic void add_subblock(input int x8, input int y8, input motion_t value,
                                       input string what);
    motion_beat_t beat;
    beat.data = {8'(x8), 8'(y8), 62'(value)};
    beat.what = what;
    expected_motion.push_back(beat);
    if (value.l0.avail || value.l1.avail) begin
      add_prediction(x8, y8, value, what);
    end
  endfunction

  // The CU of the case whose area holds sample (x, y)
  function automatic int explicit_at(input int x, input int y);
    foreach (explicit_cus[index]) begin
      if (x >= explicit_cus[index].x && x < explicit_cus[index].x + explicit_cus[index].width
          && y >= explicit_cus[index].y && y < explicit_cus[index].y + explicit_cus[index].height) begin
        return index;
      end
    end
    return -1;
  endfunction

  function automatic string source_text(input motion_t value);
    foreach (explicit_cus[index]) begin
      if (explicit_cus[index].motion == value) begin
        return $sformatf("the CU at (%0d, %0d)", explicit_cus[index].x, explicit_cus[index].y);
      end
    end
    return (value == zero_motion()) ? "zero motion" : "no CU of the case";
  endfunction

  // --------------------------------------------------------------------------
  // Command beats
  // --------------------------------------------------------------------------
  function automatic bit [63:0] picture_beat();
    bit [63:0] beat;
    beat        = '0;
    beat[10:0]  = 11'(picture_width);
    beat[21:11] = 11'(picture_height);
    for (int k = 0; k < 4; k++) begin
      beat[22 + 4 * k +: 4] = 4'(l0_buffer[k]);
      beat[38 + 4 * k +: 4] = 4'(l1_buffer[k]);
    end
    beat[63:62] = 2'd0;
    return beat;
  endfunction

  function automatic bit [63:0] motion_command(input list_motion_t list);
    bit [63:0] beat;
    beat        = '0;
    beat[13:0]  = list.mvx;
    beat[27:14] = list.mvy;
    beat[29:28] = list.refidx;
    beat[63:62] = 2'd2;
    return beat;
  endfunction

  function automatic int log2_size(input int size);
    for (int value = 0; value <= 4; value++) begin
      if ((8 << value) == size) return value;
    end
    setup_error($sformatf("CU size %0d", size));
    return 0;
  endfunction

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------
  // CU lines give x, y, width and height in samples. Lists follow as mvx and
  // mvy in quarter samples and the reference index, and each expect line
  // names the CU whose motion an angular subblock takes.
  function automatic void split(input string text, ref string words [$]);
    int limit;
    int start;
    words.delete();
    limit = text.len();
    for (int index = text.len() - 1; index >= 0; index--) begin
      if (text.getc(index) == "#") limit = index;
    end

    start = -1;
    for (int index = 0; index < limit; index++) begin
      byte character;
      character = text.getc(index);
      if (character == " " || character == 8'h09 || character == 8'h0A || character == 8'h0D) begin
        if (start >= 0) words.push_back(text.substr(start, index - 1));
        start = -1;
      end else if (start < 0) begin
        start = index;
      end
    end
    if (start >= 0) words.push_back(text.substr(start, limit - 1));
  endfunction

  function automatic int number(input string words [$], input int index);
    int value;
    if (index >= words.size() || $sscanf(words[index], "%d", value) != 1) begin
      setup_error($sformatf("number expected in word %0d", index + 1));
      return 0;
    end
    return value;
  endfunction

  function automatic void expect_word(input string words [$], input int index, input string word);
    if (index >= words.size() || words[index] != word) begin
      setup_error($sformatf("'%s' expected in word %0d", word, index + 1));
    end
  endfunction

  function automatic void end_angular();
    if (angular_left != 0) begin
      setup_error($sformatf("%0d subblocks of the angular CU have no expected motion", angular_left));
      angular_left = 0;
    end
  endfunction

  function automatic void read_picture(input string words [$]);
    picture_width  = number(words, 1);
    picture_height = number(words, 2);
    expect_word(words, 3, "l0");
    expect_word(words, 8, "l1");
    expect_word(words, 13, "seed");
    for (int k = 0; k < 4; k++) begin
      l0_buffer[k] = number(words, 4 + k);
      l1_buffer[k] = number(words, 9 + k);
    end
    if (words.size() != 15 || $sscanf(words[14], "%h", sample_seed) != 1) begin
      setup_error("seed expected in word 15");
    end
    commands.push_back(picture_beat());
  endfunction

  function automatic void read_cu(input string words [$]);
    bit [63:0] beat;
    int        x;
    int        y;
    int        width;
    int        height;
    int        word;
    motion_t   value;

    x      = number(words, 1);
    y      = number(words, 2);
    width  = number(words, 3);
    height = number(words, 4);
    if (x % 8 != 0 || y % 8 != 0 || x + width > picture_width || y + height > picture_height) begin
      setup_error("CU outside the picture or off the 8-sample grid");
    end
    beat        = '0;
    beat[7:0]   = 8'(x / 8);
    beat[15:8]  = 8'(y / 8);
    beat[18:16] = 3'(log2_size(width));
    beat[21:19] = 3'(log2_size(height));
    beat[63:62] = 2'd1;
    cu_count   += 1;

    case (words[0])
      "intra": begin
        beat[23:22] = 2'd0;
        commands.push_back(beat);
        for (int j = 0; j < height / 8; j++) begin
          for (int i = 0; i < width / 8; i++) begin
            add_subblock(x / 8 + i, y / 8 + j, '0, $sformatf("intra CU (%0d, %0d)", x, y));
          end
        end
      end

      "explicit": begin
        value = '0;
        word  = 5;
        while (word < words.size()) begin
          list_motion_t list;
          list.avail  = 1'b1;
          list.mvx    = 14'(number(words, word + 1));
          list.mvy    = 14'(number(words, word + 2));
          list.refidx = 2'(number(words, word + 3));
          if (words[word] == "l0" && !value.l0.avail && !value.l1.avail) begin
            value.l0 = list;
          end else if (words[word] == "l1" && !value.l1.avail) begin
            value.l1 = list;
          end else begin
            setup_error($sformatf("list expected in word %0d", word + 1));
          end
          word += 4;
        end
        if (!value.l0.avail && !value.l1.avail) setup_error("explicit CU with no list");
        beat[23:22] = 2'd1;
        beat[25:24] = {value.l1.avail, value.l0.avail};
        commands.push_back(beat);
        if (value.l0.avail) commands.push_back(motion_command(value.l0));
        if (value.l1.avail) commands.push_back(motion_command(value.l1));
        explicit_cus.push_back('{x: x, y: y, width: width, height: height, motion: value});
        for (int j = 0; j < height / 8; j++) begin
          for (int i = 0; i < width / 8; i++) begin
            add_subblock(x / 8 + i, y / 8 + j, value, $sformatf("explicit CU (%0d, %0d)", x, y));
          end
        end
      end

      default: begin
        expect_word(words, 5, "index");
        expect_word(words, 7, "left");
        expect_word(words, 9, "above");
        expect_word(words, 11, "corner");
        expect_word(words, 13, "below_left");
        expect_word(words, 15, "above_right");
        beat[23:22] = 2'd2;
        beat[28:26] = 3'(number(words, 6));
        beat[29]    = 1'(number(words, 8));
        beat[30]    = 1'(number(words, 10));
        beat[31]    = 1'(number(words, 12));
        beat[36:32] = 5'(number(words, 14));
        beat[41:37] = 5'(number(words, 16));
        commands.push_back(beat);
        angular_x8      = x / 8;
        angular_y8      = y / 8;
        angular_columns = width / 8;
        angular_left    = (width / 8) * (height / 8);
        angular_next    = 0;
      end
    endcase
  endfunction

  // Expected motion of the next angular subblock, in raster order
  function automatic void read_expect(input string words [$]);
    int      i;
    int      j;
    int      source;
    motion_t value;
    string   what;

    i = number(words, 1);
    j = number(words, 2);
    if (angular_left == 0 || i != angular_next % angular_columns || j != angular_next / angular_columns) begin
      setup_error($sformatf("expected motion of subblock (%0d, %0d) out of order", i, j));
      return;
    end
    what = $sformatf("angular CU (%0d, %0d) subblock (%0d, %0d)", 8 * angular_x8, 8 * angular_y8, i, j);
    if (words.size() == 4 && words[3] == "zero") begin
      value = zero_motion();
      what  = {what, " of zero motion"};
    end else begin
      expect_word(words, 3, "cu");
      source = explicit_at(number(words, 4), number(words, 5));
      if (source < 0) begin
        setup_error("no explicit CU at the expected source");
        return;
      end
      value = explicit_cus[source].motion;
      what  = {what, $sformatf(" of the CU at (%0d, %0d)", explicit_cus[source].x, explicit_cus[source].y)};
    end
    add_subblock(angular_x8 + i, angular_y8 + j, value, what);
    angular_left -= 1;
    angular_next += 1;
  endfunction

  function automatic bit load_case(input string name);
    int    file;
    string text;
    string words [$];

    file = $fopen({CASE_FOLDER, "/", name, ".txt"}, "r");
    if (file == 0) begin
      report($sformatf("cannot open %s/%s.txt", CASE_FOLDER, name));
      return 1'b0;
    end

    line_number = 0;
    while (!$feof(file)) begin
      text = "";
      if ($fgets(text, file) == 0) break;
      line_number += 1;
      split(text, words);
      if (words.size() == 0) continue;
      if (words[0] != "expect") end_angular();
      case (words[0])
        "picture":                     read_picture(words);
        "intra", "explicit", "angular": read_cu(words);
        "expect":                      read_expect(words);
        "check": begin
          expect_word(words, 1, "rounding");
          check_rounding = 1'b1;
        end
        default:                       setup_error($sformatf("unknown line '%s'", words[0]));
      endcase
    end
    end_angular();
    $fclose(file);

    if (commands.size() == 0 || commands[0][63:62] != 2'd0) begin
      setup_error("a case must begin with a PICTURE beat");
    end
    if (check_rounding && rounding_differs == 0) begin
      setup_error("no bi-predicted sample where averaged intermediates give another value");
    end
    return case_errors == 0;
  endfunction

  // --------------------------------------------------------------------------
  // Port checks at the clock edge
  // --------------------------------------------------------------------------
  bit command_taken;
  bit response_taken;

  always @(posedge clk) begin
    cycle         += 1;
    command_taken  = 1'b0;
    response_taken = 1'b0;

    if (running) begin
      // Command port
      if (cmd_valid && cmd_ready) begin
        command_taken = 1'b1;
        void'(commands.pop_front());
      end

      // Fabric requests
      if (fabric_req_valid && fabric_req_ready) begin
        int    key;
        line_t line;
        key = int'(fabric_req_addr[25:8]);
        if (fabric_req_addr[7:0] != 8'h00 || fabric_req_addr[31:26] != 6'd0) begin
          report($sformatf("request address %08h is not a line of base 0", fabric_req_addr));
        end
        if (!needed_lines.exists(key)) begin
          report($sformatf("request for line %s, which no subblock of the case needs", key_text(key)));
        end
        foreach (outstanding[index]) begin
          if (outstanding[index].key == key) begin
            report($sformatf("request for line %s while it is outstanding", key_text(key)));
          end
        end
        if (outstanding.size() >= MAX_OUTSTANDING) begin
          report($sformatf("request for line %s with eight lines outstanding", key_text(key)));
        end
        line.key   = key;
        line.due   = cycle + 2 + longint'(next_random() % 14);
        line.beats = 0;
        outstanding.push_back(line);
        lines_fetched += 1;
      end

      // Fabric return beats
      if (fabric_rsp_valid && fabric_rsp_ready) begin
        response_taken = 1'b1;
        outstanding[0].beats += 1;
        if (outstanding[0].beats == LINE_BEATS) begin
          void'(outstanding.pop_front());
        end
      end

      // Prediction rows
      if (pred_valid && pred_ready) begin
        rows_seen += 1;
        if (expected_rows.size() == 0) begin
          report($sformatf("prediction row (%0d, %0d) row %0d with none expected", pred_x, pred_y, pred_row));
        end else begin
          prediction_row_t row;
          row = expected_rows.pop_front();
          if ({pred_x, pred_y, pred_row, pred_last, pred_data}
              !== {row.x8, row.y8, row.row, row.row == 3'd7, row.data}) begin
            report($sformatf("%s: prediction row %0d at (%0d, %0d) last %b is %016h, expected row %0d at (%0d, %0d) %016h",
                             row.what, pred_row, pred_x, pred_y, pred_last, pred_data, row.row,
                             row.x8, row.y8, row.data));
          end
        end
      end

      // Motion beats
      if (motion_valid && motion_ready) begin
        motion_beats_seen += 1;
        if (expected_motion.size() == 0) begin
          report($sformatf("motion beat %020h with none expected", motion_data));
        end else begin
          motion_beat_t beat;
          beat = expected_motion.pop_front();
          if (motion_data !== beat.data) begin
            report($sformatf("%s: motion beat at (%0d, %0d) carries %s (%s), expected at (%0d, %0d) %s",
                             beat.what, motion_data[77:70], motion_data[69:62],
                             motion_text(motion_t'(motion_data[61:0])),
                             source_text(motion_t'(motion_data[61:0])), beat.data[77:70],
                             beat.data[69:62], motion_text(motion_t'(beat.data[61:0]))));
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Port drive, half a period from the sampling edge
  // --------------------------------------------------------------------------
  always @(negedge clk) begin
    if (!running) begin
      cmd_valid        = 1'b0;
      fabric_req_ready = 1'b0;
      fabric_rsp_valid = 1'b0;
      pred_ready       = 1'b0;
      motion_ready     = 1'b0;
    end else begin
      if (!cmd_valid || command_taken) begin
        cmd_valid = commands.size() != 0 && chance(90);
        cmd_data  = cmd_valid ? commands[0] : {next_random(), next_random()};
      end

      if (!fabric_rsp_valid || response_taken) begin
        fabric_rsp_valid = outstanding.size() != 0 && outstanding[0].due <= cycle && chance(90);
        fabric_rsp_data  = fabric_rsp_valid ? line_beat(outstanding[0].key, outstanding[0].beats)
                                            : {next_random(), next_random(), next_random(), next_random()};
      end

      fabric_req_ready = chance(80);
      pred_ready       = chance(85);
      motion_ready     = chance(85);
    end
  end

  // --------------------------------------------------------------------------
  // Register host
  // --------------------------------------------------------------------------
  task automatic read_register(input bit [7:0] address, output bit [31:0] value, output bit done);
    int waited;
    @(negedge reg_clk);
    reg_write = 1'b0;
    reg_addr  = address;
    reg_req   = 1'b1;
    waited    = 0;
    while (!reg_ack && waited < 1000) begin
      @(negedge reg_clk);
      waited += 1;
    end
    done    = reg_ack;
    value   = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack && waited < 2000) begin
      @(negedge reg_clk);
      waited += 1;
    end
    done = done && !reg_ack;
    if (!done) report($sformatf("register %02h access not completed", address));
  endtask

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------
  task automatic run_case(input string name, output bit stopped);
    int        waited;
    bit [31:0] value;
    bit        done;

    case_name         = name;
    case_errors       = 0;
    cu_count          = 0;
    check_rounding    = 1'b0;
    rounding_differs  = 0;
    angular_left      = 0;
    motion_beats_seen = 0;
    rows_seen         = 0;
    lines_fetched     = 0;
    stopped           = 1'b1;
    commands.delete();
    explicit_cus.delete();
    needed_lines.delete();
    expected_motion.delete();
    expected_rows.delete();

    // A case that does not load is not sent, and no later case runs
    if (!load_case(name)) return;
    if (check_rounding) begin
      $display("%s: %0d samples where averaged intermediates differ from the list-rounded result",
               name, rounding_differs);
    end

    waited = 0;
    while ((commands.size() != 0 || cmd_valid || expected_motion.size() != 0 || expected_rows.size() != 0
            || outstanding.size() != 0) && waited < CASE_CYCLES) begin
      @(posedge clk);
      waited += 1;
    end
    if (waited >= CASE_CYCLES) begin
      report($sformatf("no progress: %0d command beats, %0d motion beats, %0d rows, %0d lines left",
                       commands.size(), expected_motion.size(), expected_rows.size(), outstanding.size()));
      return;
    end
    stopped = 1'b0;
    repeat (64) @(posedge clk);

    read_register(ADDRESS_ERROR, value, done);
    if (done && value != 32'h0) report($sformatf("ERROR register reads %08h, expected 0", value));
    read_register(ADDRESS_STATUS, value, done);
    if (done && value != 32'h1) report($sformatf("STATUS register reads %08h, expected idle", value));

    $display("%s: %0d CUs, %0d motion beats, %0d prediction rows, %0d lines fetched, %0d errors",
             name, cu_count, motion_beats_seen, rows_seen, lines_fetched, case_errors);
  endtask

  initial begin
    bit stopped;
    errors  = 0;
    cycle   = 0;
    running = 1'b0;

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

    foreach (CASE_NAMES[index]) begin
      run_case(CASE_NAMES[index], stopped);
      if (stopped) break;
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
