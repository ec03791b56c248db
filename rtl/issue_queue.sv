// ============================================================================
// issue_queue.sv : job queue with skid entry ahead of the lookup stage
// ============================================================================
module issue_queue
  import luma_inter_pkg::*;
  import fetch_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            job_valid,
  output logic            job_ready,
  input  job_t            job,
  input  picture_bounds_t bounds,

  output logic            head_valid,
  output queued_job_t     head,
  input  logic            lookup_free,

  output logic            idle
);

  localparam int DEPTH = 2;

  // --------------------------------------------------------------------------
  // Window edges
  // --------------------------------------------------------------------------
  // The sums are formed as the job enters, so that the line computation
  // between the queue head and the lookup stage is only compares and selects.
  // A sum with a bound is not negative when the edge lies past the picture.
  logic signed [13:0] x_integer;
  logic signed [13:0] y_integer;
  logic signed [13:0] right;
  logic signed [13:0] bottom;
  logic signed [13:0] left_past;
  logic signed [13:0] right_past;
  logic signed [13:0] top_past;
  logic signed [13:0] bottom_past;
  queued_job_t        arriving;

  assign x_integer = signed'({3'b000, job.x8, 3'b000}) + 14'(job.mvx >>> 2);
  assign y_integer = signed'({3'b000, job.y8, 3'b000}) + 14'(job.mvy >>> 2);

  assign right       = x_integer + 14'sd11;
  assign bottom      = y_integer + 14'sd11;
  assign left_past   = x_integer + bounds.left_bound;
  assign right_past  = x_integer + bounds.right_bound;
  assign top_past    = y_integer + bounds.top_bound;
  assign bottom_past = y_integer + bounds.bottom_bound;

  always_comb begin
    arriving.buffer        = job.buffer;
    arriving.left          = x_integer - 14'sd3;
    arriving.left_beyond   = ~left_past[13];
    arriving.right_line    = right[10:4];
    arriving.right_before  = right[13];
    arriving.right_beyond  = ~right_past[13];
    arriving.top           = y_integer - 14'sd3;
    arriving.top_beyond    = ~top_past[13];
    arriving.bottom_line   = bottom[10:4];
    arriving.bottom_before = bottom[13];
    arriving.bottom_beyond = ~bottom_past[13];
    arriving.info.frac_x   = job.mvx[1:0];
    arriving.info.frac_y   = job.mvy[1:0];
    arriving.info.list     = job.list;
    arriving.info.bi       = job.bi;
    arriving.info.x8       = job.x8;
    arriving.info.y8       = job.y8;
  end

  // --------------------------------------------------------------------------
  // Queue, oldest entry first
  // --------------------------------------------------------------------------
  queued_job_t [DEPTH-1:0] entry;
  logic [1:0]              count;
  logic                    skid_valid;
  queued_job_t             skid;
  logic                    skid_clk;
  logic                    stalled;
  logic                    arrive;
  logic                    pop;
  logic [1:0]              write_index;

  logic [1:0]              next_count;

  assign arrive     = job_valid & job_ready;
  assign next_count = count - 2'(pop) + 2'(arrive);

  // The pop reads registered state only, so the loop's stall reaches no
  // wider than the skid valid bit
  assign pop         = ~stalled & ~skid_valid & (count != 2'd0);
  assign write_index = count - 2'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count     <= 2'd0;
      job_ready <= 1'b0;
    end else begin
      count     <= next_count;
      job_ready <= (next_count != 2'(DEPTH));
    end
  end

  // Entries, one clock gate each
  logic        oldest_write;
  logic        newest_write;
  logic        oldest_clk;
  logic        newest_clk;
  queued_job_t oldest;
  queued_job_t newest;

  assign oldest_write = arrive & ~write_index[0];
  assign newest_write = arrive & write_index[0];

  clock_gate u_oldest_gate (
    .clk         (clk),
    .enable      (pop | oldest_write),
    .test_enable (scan_en),
    .gated_clk   (oldest_clk)
  );

  clock_gate u_newest_gate (
    .clk         (clk),
    .enable      (newest_write),
    .test_enable (scan_en),
    .gated_clk   (newest_clk)
  );

  always_ff @(posedge oldest_clk) begin
    oldest <= oldest_write ? arriving : newest;
  end

  always_ff @(posedge newest_clk) begin
    newest <= arriving;
  end

  assign entry = {newest, oldest};

  // --------------------------------------------------------------------------
  // Skid entry and registered stall
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      stalled    <= 1'b0;
    end else begin
      skid_valid <= ~lookup_free & (skid_valid | pop);
      stalled    <= ~lookup_free;
    end
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid <= entry[0];
  end

  assign head_valid = skid_valid | pop;
  assign head       = skid_valid ? skid : entry[0];

  assign idle = (count == 2'd0) & ~skid_valid;

endmodule
