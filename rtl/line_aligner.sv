// ============================================================================
// line_aligner.sv : clipped segment samples from the two line rows
// ============================================================================
module line_aligner
  import luma_inter_pkg::*;
  import fetch_pkg::*;
#(
  parameter int FILTER_COLUMNS = 4,
  parameter int SEGMENT_BITS   = (FILTER_COLUMNS + 7) * 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    issue,
  input  logic signed [6:0]       issue_offset,
  input  logic [6:0]              issue_left_line,
  input  logic                    issue_left_group,
  input  segment_info_t           issue_info,
  input  picture_bounds_t         bounds,

  input  logic [7:0][31:0]        read_data,

  output logic                    seg_valid,
  output logic [SEGMENT_BITS-1:0] seg_samples,
  output segment_info_t           seg_info,

  output logic                    idle
);

  localparam int SAMPLES = FILTER_COLUMNS + 7;
  localparam int WORDS   = (SAMPLES + 6) / 4;

  // --------------------------------------------------------------------------
  // Read stage, while the banks are read
  // --------------------------------------------------------------------------
  logic                 read_valid;
  logic signed [6:0]    read_offset;
  logic [6:0]           read_left_line;
  logic                 read_left_group;
  segment_info_t        read_info;
  logic                 read_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_offset     <= issue_offset;
    read_left_line  <= issue_left_line;
    read_left_group <= issue_left_group;
    read_info       <= issue_info;
  end

  // --------------------------------------------------------------------------
  // Words of the pair of line rows
  // --------------------------------------------------------------------------
  // Word w holds samples 4w to 4w + 3 counted from the left line's column 0,
  // so words 4 to 7 are in the right line. The picture's last column ends a
  // word (7, 15, 23 or 31), because the width is a multiple of 8, so a word
  // is either inside the picture or wholly left or right of it. The words
  // outside repeat the edge sample.
  logic [6:0]                last_column;
  logic [2:0]                edge_word;
  logic signed [4:0]         first_word;
  logic [WORDS-1:0][2:0]     word;
  logic [WORDS-1:0]          left_of_picture;
  logic [WORDS-1:0]          right_of_picture;

  assign last_column = bounds.width_last[10:4];
  assign first_word  = 5'(read_offset >>> 2);

  always_comb begin
    if (read_left_line == last_column) begin
      edge_word = {1'b0, bounds.width_last[3:2]};
    end else if (read_left_line + 7'd1 == last_column) begin
      edge_word = {1'b1, bounds.width_last[3:2]};
    end else begin
      edge_word = 3'd7;
    end

    for (int index = 0; index < WORDS; index++) begin
      logic signed [4:0] position;
      position                = first_word + 5'(index);
      left_of_picture[index]  = (position < 0);
      right_of_picture[index] = (position > signed'({2'b00, edge_word}));
      word[index]             = position[2:0];
    end
  end

  // --------------------------------------------------------------------------
  // Select stage, while the read data are captured at the banks
  // --------------------------------------------------------------------------
  // Bank group 1 holds words 4 to 7 of the bank order, so the left line in
  // group 1 swaps the halves
  logic                  select_valid;
  logic [WORDS-1:0][2:0] select_word;
  logic [WORDS-1:0]      select_left;
  logic [WORDS-1:0]      select_right;
  logic [1:0]            select_shift;
  logic                  select_left_group;
  logic [2:0]            select_edge_word;
  segment_info_t         select_info;
  logic                  select_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= read_valid;
    end
  end

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    for (int index = 0; index < WORDS; index++) begin
      select_word[index] <= word[index] ^ {read_left_group, 2'b00};
    end
    select_left       <= left_of_picture;
    select_right      <= right_of_picture;
    select_shift      <= read_offset[1:0];
    select_left_group <= read_left_group;
    select_edge_word  <= edge_word ^ {read_left_group, 2'b00};
    select_info       <= read_info;
  end

  // --------------------------------------------------------------------------
  // Segment register
  // --------------------------------------------------------------------------
  logic [7:0]                  left_edge;
  logic [7:0]                  right_edge;
  logic [WORDS-1:0][3:0][7:0]  chosen;
  logic [4*WORDS-1:0][7:0]     window;
  logic                        segment_clk;

  assign left_edge  = read_data[{select_left_group, 2'b00}][7:0];
  assign right_edge = read_data[select_edge_word][31:24];

  always_comb begin
    for (int index = 0; index < WORDS; index++) begin
      if (select_left[index]) begin
        chosen[index] = {4{left_edge}};
      end else if (select_right[index]) begin
        chosen[index] = {4{right_edge}};
      end else begin
        chosen[index] = read_data[select_word[index]];
      end
    end
  end

  assign window = chosen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_valid <= 1'b0;
    end else begin
      seg_valid <= select_valid;
    end
  end

  clock_gate u_segment_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gated_clk   (segment_clk)
  );

  always_ff @(posedge segment_clk) begin
    for (int sample = 0; sample < SAMPLES; sample++) begin
      seg_samples[sample*8 +: 8] <= window[32'(select_shift) + sample];
    end
    seg_info <= select_info;
  end

  assign idle = ~read_valid & ~select_valid & ~seg_valid;

endmodule
