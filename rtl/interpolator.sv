// ============================================================================
// interpolator.sv : luma filters, bi-prediction average and prediction port
// ============================================================================
module interpolator
  import luma_inter_pkg::*;
#(
  parameter int FILTER_COLUMNS = 4
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            seg_valid,
  input  logic [(FILTER_COLUMNS+7)*8-1:0] seg_samples,
  input  segment_info_t                   seg_info,
  output logic                            seg_ready,

  output logic                            pred_valid,
  input  logic                            pred_ready,
  output logic [63:0]                     pred_data,
  output logic [7:0]                      pred_x,
  output logic [7:0]                      pred_y,
  output logic [2:0]                      pred_row,
  output logic                            pred_last,

  output logic                            idle
);

  localparam int GROUPS        = 8 / FILTER_COLUMNS;
  localparam int LAST_GROUP    = GROUPS - 1;
  localparam int HISTORY_DEPTH = 7 * GROUPS + 1;
  localparam int HOLD_DEPTH    = 8 * GROUPS;

  // The queue has room for the three cycles of read latency, the horizontal,
  // vertical and output stages and the port, so that seg_ready never falls
  // while pred_ready is high. At four columns at most two of three segments
  // in a row complete an output row, so one entry less is enough.
  localparam int QUEUE_DEPTH    = (GROUPS == 1) ? 7 : 6;
  localparam int RESERVED_WIDTH = $clog2(QUEUE_DEPTH + 1);

  // The vertical rounding constant also subtracts 128 samples, because the
  // vertical sum reaches 2121600 and would overflow its 22-bit adder. The
  // rounded result is then a sample less 128, in 10 signed bits.
  localparam int SAMPLE_BIAS    = 128;
  localparam int VERTICAL_ROUND = 2048 - SAMPLE_BIAS * 4096;

  // --------------------------------------------------------------------------
  // Segment credit
  // --------------------------------------------------------------------------
  // seg_ready reserves a queue entry for every cycle in which it is high. The
  // reservation is given back when the segment of that cycle, three cycles
  // later, is absent or completes no output row, and otherwise when its row
  // leaves the port.
  logic [2:0]                ready_history;
  logic [RESERVED_WIDTH-1:0] reserved;
  logic [RESERVED_WIDTH-1:0] reserved_next;
  logic                      completes_row;
  logic                      release_unused;
  logic                      pop;

  assign completes_row  = (seg_info.row >= 4'd7) && (seg_info.group == 1'(LAST_GROUP))
                        && !(seg_info.bi && !seg_info.list);
  assign release_unused = ready_history[2] & ~(seg_valid & completes_row);
  assign pop            = pred_valid & pred_ready;
  assign reserved_next  = reserved + RESERVED_WIDTH'(seg_ready)
                        - RESERVED_WIDTH'(release_unused) - RESERVED_WIDTH'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_history <= '0;
      reserved      <= '0;
      seg_ready     <= 1'b0;
    end else begin
      ready_history <= {ready_history[1:0], seg_ready};
      reserved      <= reserved_next;
      seg_ready     <= reserved_next < RESERVED_WIDTH'(QUEUE_DEPTH);

      assert (!seg_valid || ready_history[2]);
    end
  end

  // --------------------------------------------------------------------------
  // Horizontal pass
  // --------------------------------------------------------------------------
  logic [FILTER_COLUMNS-1:0][15:0] horizontal;

  for (genvar column = 0; column < FILTER_COLUMNS; column++) begin : g_horizontal
    luma_filter #(
      .SAMPLE_WIDTH  (8),
      .SAMPLE_SIGNED (1'b0),
      .SUM_WIDTH     (16),
      .ROUNDING      (0),
      .SHIFT         (0),
      .RESULT_WIDTH  (16)
    ) u_filter (
      .phase   (seg_info.frac_x),
      .samples (seg_samples[column*8 +: 64]),
      .result  (horizontal[column])
    );
  end

  // --------------------------------------------------------------------------
  // Horizontal rows
  // --------------------------------------------------------------------------
  // Every taken segment shifts its result in, so the rows of one column group
  // sit GROUPS entries apart and entry 0 is the newest. The horizontal stage
  // registers load on the same gated clock.
  logic                            history_clk;
  logic [FILTER_COLUMNS-1:0][15:0] history [HISTORY_DEPTH];

  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (seg_valid),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history[0] <= horizontal;
    for (int index = 1; index < HISTORY_DEPTH; index++) begin
      history[index] <= history[index-1];
    end
  end

  logic       horizontal_valid;
  logic [3:0] horizontal_row;
  logic       horizontal_group;
  logic       horizontal_list;
  logic       horizontal_bi;
  logic [7:0] horizontal_x8;
  logic [7:0] horizontal_y8;
  logic [1:0] horizontal_frac_y;
  logic       window_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      horizontal_valid <= 1'b0;
      window_open      <= 1'b0;
    end else begin
      horizontal_valid <= seg_valid;
      if (seg_valid) begin
        window_open <= (seg_info.row != 4'd14) || (seg_info.group != 1'(LAST_GROUP));
      end
    end
  end

  always_ff @(posedge history_clk) begin
    horizontal_row    <= seg_info.row;
    horizontal_list   <= seg_info.list;
    horizontal_bi     <= seg_info.bi;
    horizontal_x8     <= seg_info.x8;
    horizontal_y8     <= seg_info.y8;
    horizontal_frac_y <= seg_info.frac_y;
  end

  // --------------------------------------------------------------------------
  // Vertical pass
  // --------------------------------------------------------------------------
  logic [FILTER_COLUMNS-1:0][9:0] vertical;
  logic [FILTER_COLUMNS-1:0][7:0] vertical_sample;

  for (genvar column = 0; column < FILTER_COLUMNS; column++) begin : g_vertical
    logic [7:0][15:0] column_rows;

    for (genvar tap = 0; tap < 8; tap++) begin : g_tap
      assign column_rows[tap] = history[(7 - tap) * GROUPS][column];
    end

    luma_filter #(
      .SAMPLE_WIDTH  (16),
      .SAMPLE_SIGNED (1'b1),
      .SUM_WIDTH     (22),
      .ROUNDING      (VERTICAL_ROUND),
      .SHIFT         (12),
      .RESULT_WIDTH  (10)
    ) u_filter (
      .phase   (horizontal_frac_y),
      .samples (column_rows),
      .result  (vertical[column])
    );

    // Sample clip, with the bias taken back by flipping bit 7
    always_comb begin
      if ($signed(vertical[column]) < -10'sd128) begin
        vertical_sample[column] = 8'd0;
      end else if ($signed(vertical[column]) > 10'sd127) begin
        vertical_sample[column] = 8'd255;
      end else begin
        vertical_sample[column] = {~vertical[column][7], vertical[column][6:0]};
      end
    end
  end

  logic                            vertical_load;
  logic                            vertical_clk;
  logic                            vertical_valid;
  logic [FILTER_COLUMNS-1:0][7:0]  list_sample;
  logic [2:0]                      vertical_row;
  logic                            vertical_group;
  logic                            vertical_list;
  logic                            vertical_bi;
  logic [7:0]                      vertical_x8;
  logic [7:0]                      vertical_y8;

  assign vertical_load = horizontal_valid & (horizontal_row >= 4'd7);

  clock_gate u_vertical_gate (
    .clk         (clk),
    .enable      (vertical_load),
    .test_enable (scan_en),
    .gated_clk   (vertical_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vertical_valid <= 1'b0;
    end else begin
      vertical_valid <= vertical_load;
    end
  end

  // Window row 7 + n gives output row n
  always_ff @(posedge vertical_clk) begin
    list_sample   <= vertical_sample;
    vertical_row  <= horizontal_row[2:0] + 3'd1;
    vertical_list <= horizontal_list;
    vertical_bi   <= horizontal_bi;
    vertical_x8   <= horizontal_x8;
    vertical_y8   <= horizontal_y8;
  end

  // The group bit is carried only where a row has two groups
  if (GROUPS > 1) begin : g_group_pipeline
    always_ff @(posedge history_clk) begin
      horizontal_group <= seg_info.group;
    end

    always_ff @(posedge vertical_clk) begin
      vertical_group <= horizontal_group;
    end
  end else begin : g_single_group
    assign horizontal_group = 1'b0;
    assign vertical_group   = 1'b0;
  end

  // --------------------------------------------------------------------------
  // List 0 hold
  // --------------------------------------------------------------------------
  // Both lists of a bi-predicted subblock shift their results in, in the same
  // order, so the last entry holds the list-0 partner of the list-1 value in
  // the vertical register
  logic                            hold_clk;
  logic                            hold_shift;
  logic [FILTER_COLUMNS-1:0][7:0]  hold [HOLD_DEPTH];
  logic                            hold_full;
  logic                            queue_write;

  assign hold_shift  = vertical_valid & vertical_bi;
  assign queue_write = vertical_valid & ~(vertical_bi & ~vertical_list);

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_shift),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold[0] <= list_sample;
    for (int index = 1; index < HOLD_DEPTH; index++) begin
      hold[index] <= hold[index-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_full <= 1'b0;
    end else begin
      if (hold_shift && vertical_row == 3'd7 && vertical_group == 1'(LAST_GROUP)) begin
        hold_full <= ~vertical_list;
      end

      assert (!(queue_write && vertical_bi) || hold_full);
    end
  end

  // --------------------------------------------------------------------------
  // Bi-prediction average
  // --------------------------------------------------------------------------
  // A uni-predicted row averages its samples with themselves
  logic [FILTER_COLUMNS*8-1:0] averaged;

  always_comb begin
    for (int column = 0; column < FILTER_COLUMNS; column++) begin
      logic [7:0] partner;
      logic [8:0] total;

      partner = vertical_bi ? hold[HOLD_DEPTH-1][column] : list_sample[column];
      total   = 9'(partner) + 9'(list_sample[column]) + 9'd1;

      averaged[column*8 +: 8] = total[8:1];
    end
  end

  // --------------------------------------------------------------------------
  // Output queue
  // --------------------------------------------------------------------------
  logic queue_empty;

  prediction_queue #(
    .FILTER_COLUMNS (FILTER_COLUMNS),
    .DEPTH          (QUEUE_DEPTH)
  ) u_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_valid   (queue_write),
    .write_group   (vertical_group),
    .write_samples (averaged),
    .write_x8      (vertical_x8),
    .write_y8      (vertical_y8),
    .write_row     (vertical_row),
    .pred_valid    (pred_valid),
    .pred_ready    (pred_ready),
    .pred_data     (pred_data),
    .pred_x        (pred_x),
    .pred_y        (pred_y),
    .pred_row      (pred_row),
    .pred_last     (pred_last),
    .empty         (queue_empty)
  );

  assign idle = ~window_open & ~horizontal_valid & ~vertical_valid & queue_empty & ~hold_full;

endmodule
