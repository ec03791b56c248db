// ============================================================================
// luma_inter_pkg.sv : records shared by the luma_inter units
// ============================================================================
package luma_inter_pkg;

  // --------------------------------------------------------------------------
  // Motion
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic               avail;
    logic [1:0]         refidx;
    logic signed [13:0] mvy;
    logic signed [13:0] mvx;
  } list_motion_t;

  typedef struct packed {
    list_motion_t l1;
    list_motion_t l0;
  } motion_t;

  typedef struct packed {
    logic [7:0] x8;
    logic [7:0] y8;
    motion_t    motion;
  } subblock_motion_t;

  // --------------------------------------------------------------------------
  // Commands
  // --------------------------------------------------------------------------
  localparam logic [1:0] OPCODE_PICTURE = 2'd0;
  localparam logic [1:0] OPCODE_CU      = 2'd1;
  localparam logic [1:0] OPCODE_MOTION  = 2'd2;

  localparam logic [1:0] KIND_INTRA     = 2'd0;
  localparam logic [1:0] KIND_EXPLICIT  = 2'd1;
  localparam logic [1:0] KIND_ANGULAR   = 2'd2;

  typedef struct packed {
    logic [10:0]     width;
    logic [10:0]     height;
    logic [3:0][3:0] l0_buffer;
    logic [3:0][3:0] l1_buffer;
  } picture_t;

  typedef struct packed {
    logic [7:0] x8;
    logic [7:0] y8;
    logic [2:0] log2_width;
    logic [2:0] log2_height;
    logic [1:0] kind;
    logic [2:0] angular_index;
    logic       left_avail;
    logic       above_avail;
    logic       corner_avail;
    logic [4:0] below_left_count;
    logic [4:0] above_right_count;
    motion_t    explicit_motion;
  } cu_t;

  // --------------------------------------------------------------------------
  // Subblock jobs and filter segments
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [3:0]         buffer;
    logic signed [13:0] mvy;
    logic signed [13:0] mvx;
    logic [7:0]         x8;
    logic [7:0]         y8;
    logic               list;
    logic               bi;
  } job_t;

  typedef struct packed {
    logic [1:0] frac_x;
    logic [1:0] frac_y;
    logic [3:0] row;
    logic       group;
    logic       list;
    logic       bi;
    logic [7:0] x8;
    logic [7:0] y8;
  } segment_info_t;

  // --------------------------------------------------------------------------
  // Error flags (register ERROR bit positions)
  // --------------------------------------------------------------------------
  localparam int ERROR_OPCODE      = 0;
  localparam int ERROR_MOTION_BEAT = 1;
  localparam int ERROR_FILL        = 3;

  // --------------------------------------------------------------------------
  // Probe entries of an angular edge
  // --------------------------------------------------------------------------
  // Edge index of each of the nine entries that decide the kept directions
  function automatic logic [7:0] edge_probe_index(
    logic [3:0] probe,
    logic [5:0] width4,
    logic [5:0] height4
  );
    logic [7:0] sides;
    logic [7:0] above_right;
    sides       = {2'd0, width4} + {2'd0, height4};
    above_right = sides + {2'd0, width4} + 8'd1;
    case (probe)
      4'd0:    return {3'd0, width4[5:1]} - 8'd1;
      4'd1:    return {2'd0, width4} - 8'd1;
      4'd2:    return {2'd0, width4} + {3'd0, height4[5:1]} - 8'd1;
      4'd3:    return sides - 8'd1;
      4'd4:    return sides;
      4'd5:    return sides + 8'd1;
      4'd6:    return sides + {3'd0, width4[5:1]} + 8'd1;
      4'd7:    return above_right;
      default: return above_right + {3'd0, height4[5:1]};
    endcase
  endfunction

endpackage
