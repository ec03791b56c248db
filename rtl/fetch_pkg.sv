// ============================================================================
// fetch_pkg.sv : records passed between the fetch sub-units
// ============================================================================
package fetch_pkg;

  localparam int LINES          = 32;

  // The replacement rule names eight candidates, but a group of four
  // lookups never takes one past the fourth, in either revision, and the
  // waits come out the same, so only the first four are ranked
  localparam int CANDIDATES     = 4;
  localparam int PENDING_LIMIT  = 8;
  localparam int READ_DEPTH     = 9;

  // --------------------------------------------------------------------------
  // Picture bounds, registered from the PICTURE fields
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [10:0]        width_last;
    logic [10:0]        height_last;
    logic signed [13:0] left_bound;
    logic signed [13:0] right_bound;
    logic signed [13:0] top_bound;
    logic signed [13:0] bottom_bound;
  } picture_bounds_t;

  // --------------------------------------------------------------------------
  // Job fields that ride along to the segments
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [1:0] frac_x;
    logic [1:0] frac_y;
    logic       list;
    logic       bi;
    logic [7:0] x8;
    logic [7:0] y8;
  } job_info_t;

  // --------------------------------------------------------------------------
  // Issue queue entry, with the window edges already summed
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [3:0]         buffer;
    logic signed [13:0] left;
    logic               left_beyond;
    logic [6:0]         right_line;
    logic               right_before;
    logic               right_beyond;
    logic signed [13:0] top;
    logic               top_beyond;
    logic [6:0]         bottom_line;
    logic               bottom_before;
    logic               bottom_beyond;
    job_info_t          info;
  } queued_job_t;

  // --------------------------------------------------------------------------
  // Lookup stage: one group of up to four lines
  // --------------------------------------------------------------------------
  // Lookup order is left-top, right-top, left-bottom, right-bottom
  typedef struct packed {
    logic [3:0]        buffer;
    logic [6:0]        left_line;
    logic [6:0]        right_line;
    logic [6:0]        top_line;
    logic [6:0]        bottom_line;
    logic [3:0]        needed;
    logic signed [5:0] start_offset;
    logic [10:0]       start_row;
    logic [3:0]        top_clip_rows;
    job_info_t         info;
  } lookup_group_t;

  // --------------------------------------------------------------------------
  // Read queue entry: a looked-up job and the slots of its lines
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [3:0][4:0]   slot;
    logic [3:0]        needed;
    logic [6:0]        left_line;
    logic signed [5:0] start_offset;
    logic [10:0]       start_row;
    logic [3:0]        top_clip_rows;
    job_info_t         info;
  } read_job_t;

  // --------------------------------------------------------------------------
  // Line request: tag and slot of one miss
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [3:0] buffer;
    logic [6:0] line_y;
    logic [6:0] line_x;
    logic [4:0] slot;
  } line_request_t;

endpackage
