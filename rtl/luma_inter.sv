// ============================================================================
// luma_inter.sv : luma inter-prediction block, top level
// ============================================================================
module luma_inter
  import luma_inter_pkg::*;
#(
  parameter int FILTER_COLUMNS = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [63:0]  cmd_data,

  output logic         fabric_req_valid,
  input  logic         fabric_req_ready,
  output logic [31:0]  fabric_req_addr,

  input  logic         fabric_rsp_valid,
  output logic         fabric_rsp_ready,
  input  logic [127:0] fabric_rsp_data,

  output logic         pred_valid,
  input  logic         pred_ready,
  output logic [63:0]  pred_data,
  output logic [7:0]   pred_x,
  output logic [7:0]   pred_y,
  output logic [2:0]   pred_row,
  output logic         pred_last,

  output logic         motion_valid,
  input  logic         motion_ready,
  output logic [77:0]  motion_data,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_ack,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int SEGMENT_BITS = (FILTER_COLUMNS + 7) * 8;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  logic core_rst_n;
  logic port_rst_n;

  reset_synchronizer u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  reset_synchronizer u_port_reset (
    .clk       (reg_clk),
    .rst_n     (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (port_rst_n)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Internal connections
  // --------------------------------------------------------------------------
  logic             cu_valid;
  logic             cu_ready;
  cu_t              cu;
  picture_t         picture;
  logic             picture_start;
  logic             pipeline_idle;

  logic             begin_valid;
  logic             begin_ready;
  logic [7:0]       begin_x8;
  logic [7:0]       begin_y8;
  logic [2:0]       begin_log2_width;
  logic [2:0]       begin_log2_height;
  logic             begin_gather;
  logic             begin_probe;
  logic             edge_valid;
  logic [7:0]       edge_index;
  motion_t          edge_entry;
  logic             edge_last;
  logic             wb_valid;
  logic             wb_ready;
  logic [8:0]       wb_x4;
  logic [8:0]       wb_y4;
  motion_t          wb_entry;
  logic [1:0]       wb_run;

  logic             job_valid;
  logic             job_ready;
  job_t             job;
  logic             sbm_valid;
  logic             sbm_ready;
  subblock_motion_t sbm;

  logic                    seg_valid;
  logic [SEGMENT_BITS-1:0] seg_samples;
  segment_info_t           seg_info;
  logic                    seg_ready;

  logic [5:0]       fabric_base;
  logic             event_cu;
  logic [2:0]       event_hits;
  logic [2:0]       event_misses;
  logic [2:0]       event_replay;
  logic             event_stall;
  logic [3:0]       error_flags;
  logic             decoder_idle;
  logic             builder_idle;
  logic             neighbor_idle;
  logic             fetch_idle;
  logic             filter_idle;
  logic             motion_idle;

  // ERROR bit 2 has no event
  assign error_flags[2] = 1'b0;

  assign pipeline_idle = decoder_idle & builder_idle & neighbor_idle & fetch_idle
                       & filter_idle & motion_idle;

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------
  command_decoder u_command_decoder (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .cu_valid       (cu_valid),
    .cu_ready       (cu_ready),
    .cu             (cu),
    .picture        (picture),
    .picture_start  (picture_start),
    .pipeline_idle  (pipeline_idle),
    .event_cu       (event_cu),
    .error_opcode   (error_flags[ERROR_OPCODE]),
    .error_motion   (error_flags[ERROR_MOTION_BEAT]),
    .idle           (decoder_idle)
  );

  field_builder u_field_builder (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .cu_valid          (cu_valid),
    .cu_ready          (cu_ready),
    .cu                (cu),
    .picture           (picture),
    .begin_valid       (begin_valid),
    .begin_ready       (begin_ready),
    .begin_x8          (begin_x8),
    .begin_y8          (begin_y8),
    .begin_log2_width  (begin_log2_width),
    .begin_log2_height (begin_log2_height),
    .begin_gather      (begin_gather),
    .begin_probe       (begin_probe),
    .edge_valid        (edge_valid),
    .edge_index        (edge_index),
    .edge_entry        (edge_entry),
    .edge_last         (edge_last),
    .wb_valid          (wb_valid),
    .wb_ready          (wb_ready),
    .wb_x4             (wb_x4),
    .wb_y4             (wb_y4),
    .wb_entry          (wb_entry),
    .wb_run            (wb_run),
    .job_valid         (job_valid),
    .job_ready         (job_ready),
    .job               (job),
    .sbm_valid         (sbm_valid),
    .sbm_ready         (sbm_ready),
    .sbm               (sbm),
    .idle              (builder_idle)
  );

  neighbor_unit u_neighbor_unit (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .begin_valid       (begin_valid),
    .begin_ready       (begin_ready),
    .begin_x8          (begin_x8),
    .begin_y8          (begin_y8),
    .begin_log2_width  (begin_log2_width),
    .begin_log2_height (begin_log2_height),
    .begin_gather      (begin_gather),
    .begin_probe       (begin_probe),
    .edge_valid        (edge_valid),
    .edge_index        (edge_index),
    .edge_entry        (edge_entry),
    .edge_last         (edge_last),
    .wb_valid          (wb_valid),
    .wb_ready          (wb_ready),
    .wb_x4             (wb_x4),
    .wb_y4             (wb_y4),
    .wb_entry          (wb_entry),
    .wb_run            (wb_run),
    .idle              (neighbor_idle)
  );

  fetch_unit #(
    .FILTER_COLUMNS (FILTER_COLUMNS)
  ) u_fetch_unit (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job              (job),
    .picture          (picture),
    .picture_start    (picture_start),
    .fabric_base      (fabric_base),
    .fabric_req_valid (fabric_req_valid),
    .fabric_req_ready (fabric_req_ready),
    .fabric_req_addr  (fabric_req_addr),
    .fabric_rsp_valid (fabric_rsp_valid),
    .fabric_rsp_ready (fabric_rsp_ready),
    .fabric_rsp_data  (fabric_rsp_data),
    .seg_valid        (seg_valid),
    .seg_samples      (seg_samples),
    .seg_info         (seg_info),
    .seg_ready        (seg_ready),
    .event_hits       (event_hits),
    .event_misses     (event_misses),
    .event_replay     (event_replay),
    .event_stall      (event_stall),
    .error_fill       (error_flags[ERROR_FILL]),
    .idle             (fetch_idle)
  );

  interpolator #(
    .FILTER_COLUMNS (FILTER_COLUMNS)
  ) u_interpolator (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .seg_valid   (seg_valid),
    .seg_samples (seg_samples),
    .seg_info    (seg_info),
    .seg_ready   (seg_ready),
    .pred_valid  (pred_valid),
    .pred_ready  (pred_ready),
    .pred_data   (pred_data),
    .pred_x      (pred_x),
    .pred_y      (pred_y),
    .pred_row    (pred_row),
    .pred_last   (pred_last),
    .idle        (filter_idle)
  );

  motion_output u_motion_output (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .sbm_valid    (sbm_valid),
    .sbm_ready    (sbm_ready),
    .sbm          (sbm),
    .motion_valid (motion_valid),
    .motion_ready (motion_ready),
    .motion_data  (motion_data),
    .idle         (motion_idle)
  );

  register_block u_register_block (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .reg_clk        (reg_clk),
    .port_rst_n     (port_rst_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_ack        (reg_ack),
    .event_cu       (event_cu),
    .event_subblock (pred_valid & pred_ready & pred_last),
    .event_hits     (event_hits),
    .event_misses   (event_misses),
    .event_replay   (event_replay),
    .event_stall    (event_stall),
    .error_flags    (error_flags),
    .pipeline_idle  (pipeline_idle),
    .fabric_base    (fabric_base)
  );

endmodule
