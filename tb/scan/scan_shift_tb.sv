// ============================================================================
// scan_shift_tb.sv : shift through every scan chain of the netlist
// ============================================================================
`timescale 1ns/1ps
module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int    CHAINS        = 16;
  localparam int    REG_CHAIN     = 15;
  localparam int    PATTERN_BITS  = 400;
  localparam int    MARGIN        = 32;
  localparam real   HALF_PERIOD   = 25.0;

  // ==========================================================================
  // Ports of the netlist
  // ==========================================================================
  logic         clk = 0;
  logic         rst_n = 0;
  logic         cmd_valid = 0;
  logic         cmd_ready;
  logic [63:0]  cmd_data = '0;
  logic         fabric_req_valid;
  logic         fabric_req_ready = 0;
  logic [31:0]  fabric_req_addr;
  logic         fabric_rsp_valid = 0;
  logic         fabric_rsp_ready;
  logic [127:0] fabric_rsp_data = '0;
  logic         pred_valid;
  logic         pred_ready = 0;
  logic [63:0]  pred_data;
  logic [7:0]   pred_x;
  logic [7:0]   pred_y;
  logic [2:0]   pred_row;
  logic         pred_last;
  logic         motion_valid;
  logic         motion_ready = 0;
  logic [77:0]  motion_data;
  logic         reg_clk = 0;
  logic         reg_rst_n = 0;
  logic         reg_req = 0;
  logic         reg_write = 0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;
  logic         reg_ack;
  logic         scan_en = 1;
  logic         scan_mode = 1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  luma_inter dut (.*);

  // ==========================================================================
  // Patterns
  // ==========================================================================
  // A 16-bit LFSR seeded per chain gives each chain its own sequence, whose
  // low autocorrelation leaves exactly one shift at which it matches
  bit pattern [CHAINS][PATTERN_BITS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic bit [15:0] state = 16'hACE1 ^ (16'(chain) * 16'h1F35);
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        pattern[chain][bit_index] = state[0];
        state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
      end
    end
  end

  // ==========================================================================
  // Shift cycles
  // ==========================================================================
  logic trace [CHAINS][$];

  // Inputs change after the falling edge, and scan_out is sampled just
  // before the rising edge
  task automatic shift_cycle(input bit clock_core, input bit clock_register, input int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic bit active = (chain == REG_CHAIN) ? clock_register : clock_core;
      scan_in[chain] = (active && cycle >= 0 && cycle < PATTERN_BITS) ? pattern[chain][cycle] : 1'b0;
    end
    #(HALF_PERIOD - 1.0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      trace[chain].push_back(scan_out[chain]);
    end
    #1.0;
    clk     = clock_core;
    reg_clk = clock_register;
    #(HALF_PERIOD);
    clk     = 0;
    reg_clk = 0;
  endtask

  function automatic int longest(input bit register_chain);
    int length = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ((chain == REG_CHAIN) == register_chain && CHAIN_LENGTH[chain] > length) begin
        length = CHAIN_LENGTH[chain];
      end
    end
    return length;
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================
  int failures = 0;

  // The first shift at which the whole pattern appears is the chain's length
  function automatic int measured_length(input int chain);
    for (int shift = 1; shift + PATTERN_BITS <= trace[chain].size(); shift++) begin
      bit matched = 1;
      for (int bit_index = 0; bit_index < PATTERN_BITS && matched; bit_index++) begin
        if (trace[chain][shift + bit_index] !== (pattern[chain][bit_index] ^ CHAIN_INVERTED[chain])) begin
          matched = 0;
        end
      end
      if (matched) begin
        return shift;
      end
    end
    return -1;
  endfunction

  // A chain of the stopped clock must hold its output
  task automatic check_still(input bit register_chain, input string phase);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ((chain == REG_CHAIN) != register_chain) continue;
      for (int cycle = 1; cycle < trace[chain].size(); cycle++) begin
        if (trace[chain][cycle] !== trace[chain][0]) begin
          $display("chain %0d moved at cycle %0d of the %s phase, while its clock was stopped", chain, cycle, phase);
          failures++;
          break;
        end
      end
    end
  endtask

  task automatic check_lengths(input bit register_chain);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      if ((chain == REG_CHAIN) != register_chain) continue;
      length = measured_length(chain);
      if (length < 0) begin
        $display("chain %2d  expected %5d  measured none, the pattern never appears", chain, CHAIN_LENGTH[chain]);
        failures++;
      end else if (length != CHAIN_LENGTH[chain]) begin
        $display("chain %2d  expected %5d  measured %5d  WRONG LENGTH", chain, CHAIN_LENGTH[chain], length);
        failures++;
      end else begin
        $display("chain %2d  expected %5d  measured %5d  ok", chain, CHAIN_LENGTH[chain], length);
      end
    end
  endtask

  task automatic clear_traces;
    for (int chain = 0; chain < CHAINS; chain++) begin
      trace[chain].delete();
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    int flush_cycles;

    // Resets reach the flops straight from the ports in scan mode
    rst_n     = 0;
    reg_rst_n = 0;
    repeat (4) shift_cycle(1, 1, -1);
    rst_n     = 1;
    reg_rst_n = 1;
    repeat (2) shift_cycle(1, 1, -1);

    // Zeros into every chain with both clocks
    flush_cycles = longest(0) + MARGIN;
    repeat (flush_cycles) shift_cycle(1, 1, -1);
    clear_traces();

    // Core chains with clk alone
    for (int cycle = 0; cycle < longest(0) + PATTERN_BITS + MARGIN; cycle++) begin
      shift_cycle(1, 0, cycle);
    end
    check_lengths(0);
    check_still(1, "clk");
    clear_traces();

    // Register chain with reg_clk alone
    for (int cycle = 0; cycle < longest(1) + PATTERN_BITS + MARGIN; cycle++) begin
      shift_cycle(0, 1, cycle);
    end
    check_lengths(1);
    check_still(0, "reg_clk");

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d scan failures", failures);
      $display("BENCH FAIL");
      $fatal(1);
    end
    $finish;
  end

endmodule
