// ============================================================================
// line_mapper.sv : clipped window to line tags and read geometry
// ============================================================================
module line_mapper
  import fetch_pkg::*;
(
  input  queued_job_t     job,
  input  picture_bounds_t bounds,
  output lookup_group_t   group
);

  logic [6:0] last_column;
  logic [6:0] last_row;
  logic       two_columns;
  logic       two_rows;

  assign last_column = bounds.width_last[10:4];
  assign last_row    = bounds.height_last[10:4];

  // --------------------------------------------------------------------------
  // Line columns and rows of the clipped window
  // --------------------------------------------------------------------------
  always_comb begin
    group.buffer = job.buffer;

    if (job.left[13]) begin
      group.left_line = 7'd0;
    end else if (job.left_beyond) begin
      group.left_line = last_column;
    end else begin
      group.left_line = job.left[10:4];
    end

    if (job.right_before) begin
      group.right_line = 7'd0;
    end else if (job.right_beyond) begin
      group.right_line = last_column;
    end else begin
      group.right_line = job.right_line;
    end

    if (job.top[13]) begin
      group.top_line = 7'd0;
    end else if (job.top_beyond) begin
      group.top_line = last_row;
    end else begin
      group.top_line = job.top[10:4];
    end

    if (job.bottom_before) begin
      group.bottom_line = 7'd0;
    end else if (job.bottom_beyond) begin
      group.bottom_line = last_row;
    end else begin
      group.bottom_line = job.bottom_line;
    end
  end

  // --------------------------------------------------------------------------
  // Duplicate removal
  // --------------------------------------------------------------------------
  assign two_columns = (group.left_line != group.right_line);
  assign two_rows    = (group.top_line != group.bottom_line);

  assign group.needed = {two_columns & two_rows, two_rows, two_columns, 1'b1};

  // --------------------------------------------------------------------------
  // Read geometry
  // --------------------------------------------------------------------------
  // The offset is the first window column less the left line's first column.
  // Beyond the picture it is clamped, since every sample there is an edge
  // sample: -16 on the left, 31 on the right.
  always_comb begin
    if (job.left[13]) begin
      if (&job.left[13:4]) begin
        group.start_offset = job.left[5:0];
      end else begin
        group.start_offset = -6'sd16;
      end
    end else if (job.left_beyond) begin
      group.start_offset = 6'sd31;
    end else begin
      group.start_offset = {2'b00, job.left[3:0]};
    end

    if (job.top[13]) begin
      group.start_row = 11'd0;
    end else if (job.top_beyond) begin
      group.start_row = bounds.height_last;
    end else begin
      group.start_row = job.top[10:0];
    end

    if (!job.top[13]) begin
      group.top_clip_rows = 4'd0;
    end else if (&job.top[13:4]) begin
      group.top_clip_rows = (job.top[3:0] == 4'd0) ? 4'd15 : 4'(-job.top[4:0]);
    end else begin
      group.top_clip_rows = 4'd15;
    end
  end

  assign group.info = job.info;

endmodule
