// ============================================================================
// reset_xcheck_tb.sv : control outputs known after reset, from X inputs
// ============================================================================
`timescale 1ns/1ps
module reset_xcheck_tb;

  localparam real CLK_HALF      = 6.25;
  localparam real REG_CLK_HALF  = 25.0;
  localparam int  RESET_CYCLES  = 4;
  localparam int  CHECK_CYCLES  = 400;
  localparam int  FIRST_CHECKED = 3;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic         clk = 0;
  logic         rst_n = 1'bx;
  logic         cmd_valid;
  logic         cmd_ready;
  logic [63:0]  cmd_data;
  logic         fabric_req_valid;
  logic         fabric_req_ready;
  logic [31:0]  fabric_req_addr;
  logic         fabric_rsp_valid;
  logic         fabric_rsp_ready;
  logic [127:0] fabric_rsp_data;
  logic         pred_valid;
  logic         pred_ready;
  logic [63:0]  pred_data;
  logic [7:0]   pred_x;
  logic [7:0]   pred_y;
  logic [2:0]   pred_row;
  logic         pred_last;
  logic         motion_valid;
  logic         motion_ready;
  logic [77:0]  motion_data;
  logic         reg_clk = 0;
  logic         reg_rst_n = 1'bx;
  logic         reg_req;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         reg_ack;
  logic         scan_en = 0;
  logic         scan_mode = 0;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  luma_inter dut (.*);

  always #(CLK_HALF) clk = ~clk;
  always #(REG_CLK_HALF) reg_clk = ~reg_clk;

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  // Data inputs are X except while their valid is high. No fabric response
  // is sent, because a response needs a request that the fabric accepted.
  initial begin
    cmd_valid        = 1'bx;
    cmd_data         = 'x;
    fabric_req_ready = 1'bx;
    fabric_rsp_valid = 1'bx;
    fabric_rsp_data  = 'x;
    pred_ready       = 1'bx;
    motion_ready     = 1'bx;
    reg_req          = 1'bx;
    reg_write        = 1'bx;
    reg_addr         = 'x;
    reg_wdata        = 'x;
    scan_in          = 'x;
  end

  bit core_driven = 0;
  bit port_driven = 0;

  always @(negedge clk) begin
    if (core_driven) begin
      if (cmd_valid !== 1'b1 || cmd_ready === 1'b1) begin
        cmd_valid = $urandom_range(0, 3) == 0;
        cmd_data  = cmd_valid ? {$urandom, $urandom} : 'x;
      end
      fabric_req_ready = $urandom_range(0, 1);
      fabric_rsp_valid = 1'b0;
      pred_ready       = $urandom_range(0, 1);
      motion_ready     = $urandom_range(0, 1);
    end
  end

  // Four-phase requests with random address, data and direction
  always @(negedge reg_clk) begin
    if (port_driven) begin
      if (reg_req === 1'b0 && reg_ack === 1'b0 && $urandom_range(0, 1)) begin
        reg_req   = 1'b1;
        reg_write = $urandom_range(0, 1);
        reg_addr  = 8'($urandom_range(0, 15) * 4);
        reg_wdata = $urandom;
      end else if (reg_req === 1'b1 && reg_ack === 1'b1) begin
        reg_req   = 1'b0;
        reg_write = 1'bx;
        reg_addr  = 'x;
        reg_wdata = 'x;
      end else if (reg_req !== 1'b1) begin
        reg_req = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  int  failures = 0;
  int  commands = 0;
  int  requests = 0;
  int  accesses = 0;
  bit  acknowledged = 0;
  int  core_edges = -1;
  int  port_edges = -1;

  int  unknown_edges [string];
  int  first_unknown [string];

  task automatic check_known(input logic value, input string name, input int edge_count);
    if ($isunknown(value)) begin
      if (!unknown_edges.exists(name)) begin
        unknown_edges[name] = 0;
        first_unknown[name] = edge_count;
      end
      unknown_edges[name]++;
      failures++;
    end
  endtask

  // Outputs are sampled just before each rising edge of their clock
  always @(posedge clk) begin
    if (core_edges >= 0) core_edges++;
    if (cmd_valid === 1'b1 && cmd_ready === 1'b1) commands++;
    if (fabric_req_valid === 1'b1 && fabric_req_ready === 1'b1) requests++;
    if (core_edges >= FIRST_CHECKED) begin
      check_known(cmd_ready,        "cmd_ready",        core_edges);
      check_known(fabric_req_valid, "fabric_req_valid", core_edges);
      check_known(fabric_rsp_ready, "fabric_rsp_ready", core_edges);
      check_known(pred_valid,       "pred_valid",       core_edges);
      check_known(motion_valid,     "motion_valid",     core_edges);
      for (int chain = 0; chain < 16; chain++) begin
        check_known(scan_out[chain], $sformatf("scan_out[%0d]", chain), core_edges);
      end
    end
  end

  always @(posedge reg_clk) begin
    if (port_edges >= 0) port_edges++;
    if (reg_ack === 1'b1 && !acknowledged) accesses++;
    acknowledged = reg_ack === 1'b1;
    if (port_edges >= FIRST_CHECKED) begin
      check_known(reg_ack, "reg_ack", port_edges);
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // Resets fall from X at power-up, and inputs become random two edges
  // before each reset is released
  initial begin
    #1.0;
    rst_n     = 0;
    reg_rst_n = 0;
    repeat (RESET_CYCLES) @(posedge reg_clk);
    @(negedge clk);
    core_driven = 1;
    port_driven = 1;
    repeat (2) @(negedge reg_clk);
    @(negedge clk);
    rst_n      = 1;
    core_edges = 0;
    @(negedge reg_clk);
    reg_rst_n  = 1;
    port_edges = 0;

    repeat (CHECK_CYCLES) @(posedge clk);
    wait (port_edges >= CHECK_CYCLES / 4);

    $display("%0d commands, %0d fabric requests and %0d register accesses accepted", commands, requests, accesses);
    $display("%0d clk and %0d reg_clk edges checked from edge %0d after release, %0d unknown values",
             core_edges - FIRST_CHECKED + 1, port_edges - FIRST_CHECKED + 1, FIRST_CHECKED, failures);
    foreach (unknown_edges[name]) begin
      $display("%s unknown at %0d edges, first at edge %0d", name, unknown_edges[name], first_unknown[name]);
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $fatal(1);
    end
    $finish;
  end

endmodule
