// ============================================================================
// read_sequencer.sv : in-order read queue and one bank read per segment
// ============================================================================
module read_sequencer
  import luma_inter_pkg::*;
  import fetch_pkg::*;
#(
  parameter int FILTER_COLUMNS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  push,
  input  read_job_t             pushed_job,
  output logic                  full,

  input  logic [LINES-1:0]      line_pending,
  output logic [LINES-1:0]      release_lines,
  input  picture_bounds_t       bounds,

  input  logic                  seg_ready,
  output logic [7:0]            read_enable,
  output logic [7:0][7:0]       read_address,

  output logic                  issue,
  output logic signed [6:0]     issue_offset,
  output logic [6:0]            issue_left_line,
  output logic                  issue_left_group,
  output segment_info_t         issue_info,

  output logic                  idle
);

  localparam int GROUPS      = (FILTER_COLUMNS == 4) ? 2 : 1;
  localparam int QUEUE_DEPTH = READ_DEPTH - 1;

  // --------------------------------------------------------------------------
  // Queue behind the head job
  // --------------------------------------------------------------------------
  read_job_t [QUEUE_DEPTH-1:0] entry;
  logic [2:0]                  write_pointer;
  logic [2:0]                  read_pointer;
  logic [3:0]                  count;
  logic                        head_valid;
  read_job_t                   head;
  logic                        finish;
  logic                        head_free;
  logic                        bypass;
  logic                        enqueue;
  logic                        dequeue;
  read_job_t                   next_head;

  assign head_free = ~head_valid | finish;
  assign dequeue   = head_free & (count != 4'd0);
  assign bypass    = head_free & (count == 4'd0) & push;
  assign enqueue   = push & ~bypass;
  assign next_head = (count != 4'd0) ? entry[read_pointer] : pushed_job;

  // Entries, one clock gate each
  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_entry
    logic      gated_clk;
    read_job_t value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enqueue && write_pointer == 3'(index)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= pushed_job;
    end

    assign entry[index] = value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      count         <= 4'd0;
      head_valid    <= 1'b0;
      full          <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 3'(enqueue);
      read_pointer  <= read_pointer + 3'(dequeue);
      count         <= count + 4'(enqueue) - 4'(dequeue);
      if (head_free) begin
        head_valid <= dequeue | bypass;
      end
      full <= (count + 4'(enqueue) - 4'(dequeue)
               + 4'(~head_free || dequeue || bypass)) == 4'(READ_DEPTH);
    end
  end

  // --------------------------------------------------------------------------
  // Head job and its read position
  // --------------------------------------------------------------------------
  logic [3:0]  row;
  logic        group;
  logic [10:0] line_row;
  logic        bottom;
  logic        last_group;
  logic        row_step;

  assign last_group = (GROUPS == 1) | group;
  assign finish     = issue & last_group & (row == 4'd14);

  // A clipped row repeats the picture's top or bottom row
  assign row_step = (row >= head.top_clip_rows) & (line_row != bounds.height_last);

  // The head loads only a job that it takes. An empty head keeps its last
  // job, which no read or release is issued from while head_valid is low.
  logic head_load;
  logic line_row_load;
  logic head_clk;
  logic line_row_clk;

  assign head_load     = head_free & (dequeue | bypass);
  assign line_row_load = head_load | (issue & last_group & row_step);

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_line_row_gate (
    .clk         (clk),
    .enable      (line_row_load),
    .test_enable (scan_en),
    .gated_clk   (line_row_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= next_head;
  end

  always_ff @(posedge line_row_clk) begin
    if (head_free) begin
      line_row <= next_head.start_row;
    end else begin
      line_row <= line_row + 11'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row    <= 4'd0;
      group  <= 1'b0;
      bottom <= 1'b0;
    end else if (finish) begin
      row    <= 4'd0;
      group  <= 1'b0;
      bottom <= 1'b0;
    end else if (issue) begin
      if (last_group) begin
        row    <= row + 4'd1;
        group  <= 1'b0;
        bottom <= bottom | (row_step & (line_row[3:0] == 4'd15));
      end else begin
        group <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Residency and issue
  // --------------------------------------------------------------------------
  logic ready;

  assign ready = ~(line_pending[head.slot[0]]
                 | (head.needed[1] & line_pending[head.slot[1]])
                 | (head.needed[2] & line_pending[head.slot[2]])
                 | (head.needed[3] & line_pending[head.slot[3]]));

  assign issue = head_valid & ready & seg_ready;

  // --------------------------------------------------------------------------
  // Bank reads: the left line's row in one bank group, the right line's in
  // the other
  // --------------------------------------------------------------------------
  logic [4:0] left_slot;
  logic [4:0] right_slot;
  logic       left_group;
  logic       two_columns;

  assign left_slot   = bottom ? head.slot[2] : head.slot[0];
  assign right_slot  = bottom ? head.slot[3] : head.slot[1];
  assign left_group  = line_row[0] ^ head.left_line[0];
  assign two_columns = head.needed[1];

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      if ((bank >= 4) == left_group) begin
        read_enable[bank]  = issue;
        read_address[bank] = {left_slot, line_row[3:1]};
      end else begin
        read_enable[bank]  = issue & two_columns;
        read_address[bank] = {right_slot, line_row[3:1]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Segment of this read
  // --------------------------------------------------------------------------
  assign issue_offset     = 7'(head.start_offset) + (group ? 7'(FILTER_COLUMNS) : 7'd0);
  assign issue_left_line  = head.left_line;
  assign issue_left_group = left_group;

  always_comb begin
    issue_info        = '0;
    issue_info.frac_x = head.info.frac_x;
    issue_info.frac_y = head.info.frac_y;
    issue_info.row    = row;
    issue_info.group  = group;
    issue_info.list   = head.info.list;
    issue_info.bi     = head.info.bi;
    issue_info.x8     = head.info.x8;
    issue_info.y8     = head.info.y8;
  end

  // --------------------------------------------------------------------------
  // Pin release after the last read
  // --------------------------------------------------------------------------
  always_comb begin
    release_lines = '0;
    for (int lookup = 0; lookup < 4; lookup++) begin
      if (finish && head.needed[lookup]) begin
        release_lines[head.slot[lookup]] = 1'b1;
      end
    end
  end

  assign idle = ~head_valid & (count == 4'd0);

  always_comb begin
    if (rst_n && issue) begin
      no_pending_read : assert final (!line_pending[left_slot]
                                      && !(two_columns && line_pending[right_slot]));
    end
  end

endmodule
