// ============================================================================
// fetch_unit.sv : line cache, lookup loop and segment reads
// ============================================================================
module fetch_unit
  import luma_inter_pkg::*;
  import fetch_pkg::*;
#(
  parameter int FILTER_COLUMNS = 4,
  parameter int SEGMENT_BITS   = (FILTER_COLUMNS + 7) * 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    job_valid,
  output logic                    job_ready,
  input  job_t                    job,
  input  picture_t                picture,
  input  logic                    picture_start,

  input  logic [5:0]              fabric_base,
  output logic                    fabric_req_valid,
  input  logic                    fabric_req_ready,
  output logic [31:0]             fabric_req_addr,
  input  logic                    fabric_rsp_valid,
  output logic                    fabric_rsp_ready,
  input  logic [127:0]            fabric_rsp_data,

  output logic                    seg_valid,
  output logic [SEGMENT_BITS-1:0] seg_samples,
  output segment_info_t           seg_info,
  input  logic                    seg_ready,

  output logic [2:0]              event_hits,
  output logic [2:0]              event_misses,
  output logic [2:0]              event_replay,
  output logic                    event_stall,
  output logic                    error_fill,
  output logic                    idle
);

  // --------------------------------------------------------------------------
  // Picture bounds
  // --------------------------------------------------------------------------
  // PICTURE fields change only while the block is idle, and the next job
  // comes several cycles later, so a registered copy is always current.
  // The copy loads with picture_start, and also in reset so that it holds
  // the bounds of the cleared fields before the first picture.
  picture_bounds_t bounds;
  logic            bounds_clk;

  clock_gate u_bounds_gate (
    .clk         (clk),
    .enable      (picture_start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (bounds_clk)
  );

  always_ff @(posedge bounds_clk) begin
    bounds.width_last   <= picture.width - 11'd1;
    bounds.height_last  <= picture.height - 11'd1;
    bounds.left_bound   <= -14'(picture.width) - 14'sd3;
    bounds.right_bound  <= 14'sd11 - 14'(picture.width);
    bounds.top_bound    <= -14'(picture.height) - 14'sd3;
    bounds.bottom_bound <= 14'sd11 - 14'(picture.height);
  end

  // --------------------------------------------------------------------------
  // Issue queue and line computation
  // --------------------------------------------------------------------------
  logic          head_valid;
  queued_job_t   head;
  logic          lookup_free;
  lookup_group_t mapped_group;
  logic          issue_idle;

  issue_queue u_issue_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .job_valid   (job_valid),
    .job_ready   (job_ready),
    .job         (job),
    .bounds      (bounds),
    .head_valid  (head_valid),
    .head        (head),
    .lookup_free (lookup_free),
    .idle        (issue_idle)
  );

  line_mapper u_line_mapper (
    .job    (head),
    .bounds (bounds),
    .group  (mapped_group)
  );

  // --------------------------------------------------------------------------
  // Lookup loop
  // --------------------------------------------------------------------------
  logic                read_full;
  logic                read_push;
  read_job_t           read_job;
  logic [LINES-1:0]    release_lines;
  logic [LINES-1:0]    line_pending;
  logic                fill_done;
  logic [4:0]          fill_slot;
  logic [3:0]          miss_valid;
  line_request_t [3:0] miss;
  logic                loop_idle;

  lookup_loop u_lookup_loop (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .group_valid   (head_valid),
    .group         (mapped_group),
    .lookup_free   (lookup_free),
    .picture_start (picture_start),
    .read_full     (read_full),
    .read_push     (read_push),
    .read_job      (read_job),
    .release_lines (release_lines),
    .fill_done     (fill_done),
    .fill_slot     (fill_slot),
    .miss_valid    (miss_valid),
    .miss          (miss),
    .line_pending  (line_pending),
    .event_hits    (event_hits),
    .event_misses  (event_misses),
    .event_replay  (event_replay),
    .event_stall   (event_stall),
    .idle          (loop_idle)
  );

  // --------------------------------------------------------------------------
  // Line requests and fills
  // --------------------------------------------------------------------------
  logic         sent;
  logic [4:0]   sent_slot;
  logic         sent_parity;
  logic         miss_idle;
  logic [7:0]   write_enable;
  logic [7:0]   write_address;
  logic [127:0] write_data;
  logic         fill_idle;

  miss_queue u_miss_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .miss_valid       (miss_valid),
    .miss             (miss),
    .fabric_base      (fabric_base),
    .fabric_req_valid (fabric_req_valid),
    .fabric_req_ready (fabric_req_ready),
    .fabric_req_addr  (fabric_req_addr),
    .sent             (sent),
    .sent_slot        (sent_slot),
    .sent_parity      (sent_parity),
    .idle             (miss_idle)
  );

  fill_writer u_fill_writer (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .sent             (sent),
    .sent_slot        (sent_slot),
    .sent_parity      (sent_parity),
    .fabric_rsp_valid (fabric_rsp_valid),
    .fabric_rsp_ready (fabric_rsp_ready),
    .fabric_rsp_data  (fabric_rsp_data),
    .write_enable     (write_enable),
    .write_address    (write_address),
    .write_data       (write_data),
    .fill_done        (fill_done),
    .fill_slot        (fill_slot),
    .error_fill       (error_fill),
    .idle             (fill_idle)
  );

  // --------------------------------------------------------------------------
  // Segment reads
  // --------------------------------------------------------------------------
  logic [7:0]        read_enable;
  logic [7:0][7:0]   read_address;
  logic [7:0][31:0]  read_data;
  logic              issue;
  logic signed [6:0] issue_offset;
  logic [6:0]        issue_left_line;
  logic              issue_left_group;
  segment_info_t     issue_info;
  logic              sequencer_idle;
  logic              aligner_idle;

  read_sequencer #(
    .FILTER_COLUMNS (FILTER_COLUMNS)
  ) u_read_sequencer (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .push             (read_push),
    .pushed_job       (read_job),
    .full             (read_full),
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
    .idle             (sequencer_idle)
  );

  line_aligner #(
    .FILTER_COLUMNS (FILTER_COLUMNS)
  ) u_line_aligner (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .issue            (issue),
    .issue_offset     (issue_offset),
    .issue_left_line  (issue_left_line),
    .issue_left_group (issue_left_group),
    .issue_info       (issue_info),
    .bounds           (bounds),
    .read_data        (read_data),
    .seg_valid        (seg_valid),
    .seg_samples      (seg_samples),
    .seg_info         (seg_info),
    .idle             (aligner_idle)
  );

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------
  // Bank 4g + k holds samples 4k to 4k + 3 of a row in bank group g
  for (genvar bank = 0; bank < 8; bank++) begin : gen_bank
    sram_256x32 u_bank (
      .clk           (clk),
      .scan_en       (scan_en),
      .write_enable  (write_enable[bank]),
      .write_address (write_address),
      .write_data    (write_data[(bank % 4) * 32 +: 32]),
      .read_enable   (read_enable[bank]),
      .read_address  (read_address[bank]),
      .read_data     (read_data[bank])
    );
  end

  assign idle = issue_idle & loop_idle & miss_idle & fill_idle & sequencer_idle & aligner_idle;

endmodule
