// ============================================================================
// luma_inter_lockstep.sv : current RTL beside the cycle reference
// ============================================================================
// The module takes the top's name so that the unchanged testbench drives it.
// The current RTL's top is renamed luma_inter_current and every module of the
// reference RTL carries the prefix reference_ when this file is compiled.
module luma_inter #(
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

  // --------------------------------------------------------------------------
  // Current revision
  // --------------------------------------------------------------------------
  luma_inter_current #(
    .FILTER_COLUMNS (FILTER_COLUMNS)
  ) u_current (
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
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // --------------------------------------------------------------------------
  // Cycle reference
  // --------------------------------------------------------------------------
  logic         reference_cmd_ready;
  logic         reference_fabric_req_valid;
  logic [31:0]  reference_fabric_req_addr;
  logic         reference_fabric_rsp_ready;
  logic         reference_pred_valid;
  logic [63:0]  reference_pred_data;
  logic [7:0]   reference_pred_x;
  logic [7:0]   reference_pred_y;
  logic [2:0]   reference_pred_row;
  logic         reference_pred_last;
  logic         reference_motion_valid;
  logic [77:0]  reference_motion_data;
  logic [31:0]  reference_reg_rdata;
  logic         reference_reg_ack;
  logic [15:0]  reference_scan_out;

  reference_luma_inter #(
    .FILTER_COLUMNS (FILTER_COLUMNS)
  ) u_reference (
    .clk              (clk),
    .rst_n            (rst_n),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (reference_cmd_ready),
    .cmd_data         (cmd_data),
    .fabric_req_valid (reference_fabric_req_valid),
    .fabric_req_ready (fabric_req_ready),
    .fabric_req_addr  (reference_fabric_req_addr),
    .fabric_rsp_valid (fabric_rsp_valid),
    .fabric_rsp_ready (reference_fabric_rsp_ready),
    .fabric_rsp_data  (fabric_rsp_data),
    .pred_valid       (reference_pred_valid),
    .pred_ready       (pred_ready),
    .pred_data        (reference_pred_data),
    .pred_x           (reference_pred_x),
    .pred_y           (reference_pred_y),
    .pred_row         (reference_pred_row),
    .pred_last        (reference_pred_last),
    .motion_valid     (reference_motion_valid),
    .motion_ready     (motion_ready),
    .motion_data      (reference_motion_data),
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reference_reg_rdata),
    .reg_ack          (reference_reg_ack),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (reference_scan_out)
  );

  // --------------------------------------------------------------------------
  // Port comparison
  // --------------------------------------------------------------------------
  // Outputs are compared at the falling edge, between the edges that change
  // them, so that no comparison races a clock edge
  logic [214:0] core_outputs;
  logic [214:0] reference_core_outputs;

  assign core_outputs = {cmd_ready, fabric_req_valid, fabric_req_addr, fabric_rsp_ready,
                         pred_valid, pred_data, pred_x, pred_y, pred_row, pred_last,
                         motion_valid, motion_data, scan_out};

  assign reference_core_outputs = {reference_cmd_ready, reference_fabric_req_valid,
                                   reference_fabric_req_addr, reference_fabric_rsp_ready,
                                   reference_pred_valid, reference_pred_data, reference_pred_x,
                                   reference_pred_y, reference_pred_row, reference_pred_last,
                                   reference_motion_valid, reference_motion_data,
                                   reference_scan_out};

  always @(negedge clk) begin
    if (core_outputs !== reference_core_outputs) begin
      $error("LOCKSTEP MISMATCH clk ports at %0t: current %h reference %h",
             $time, core_outputs, reference_core_outputs);
    end
  end

  always @(negedge reg_clk) begin
    if ({reg_ack, reg_rdata} !== {reference_reg_ack, reference_reg_rdata}) begin
      $error("LOCKSTEP MISMATCH reg_clk ports at %0t: current %b %h reference %b %h",
             $time, reg_ack, reg_rdata, reference_reg_ack, reference_reg_rdata);
    end
  end

endmodule
