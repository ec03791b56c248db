// ============================================================================
// luma_inter_tb.sv : self-checking top-level testbench of luma_inter
// ============================================================================
`timescale 1ns/1ps
module luma_inter_tb;
  import luma_inter_model_pkg::*;
  import luma_inter_stimulus_pkg::*;

  // ==========================================================================
  // Run options
  // ==========================================================================
  string test_name = "workload";

  // Runs named *_stepping_b expect the victim choice of stepping B
  bit stepping_b_rule;
  int    seed      = 1;
  real   period_ns = 12.5;

  localparam real    REG_PERIOD_NS     = 50.0;
  localparam real    REG_PHASE_NS      = 3.1;
  localparam int     FRONT_END_EDGES   = 3;
  localparam int     HANG_CYCLES       = 20000;
  localparam longint RUN_CYCLES        = 400000;
  localparam int     TAG_LATENCY       = 1;
  localparam int     LIST_CYCLES_FOUR  = 30;
  localparam int     LIST_CYCLES_EIGHT = 15;
  localparam int     HIT_LATENCY_FOUR  = 23;
  localparam int     HIT_LATENCY_EIGHT = 24;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic clk     = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #(period_ns / 2.0);
    forever begin
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  // The register clock keeps an odd phase to the core clock
  initial begin
    #(REG_PHASE_NS);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD_NS / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD_NS / 2.0);
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic         rst_n            = 1'b1;
  logic         cmd_valid        = 1'b0;
  logic         cmd_ready;
  logic [63:0]  cmd_data         = '0;
  logic         fabric_req_valid;
  logic         fabric_req_ready = 1'b0;
  logic [31:0]  fabric_req_addr;
  logic         fabric_rsp_valid = 1'b0;
  logic         fabric_rsp_ready;
  logic [127:0] fabric_rsp_data  = '0;
  logic         pred_valid;
  logic         pred_ready       = 1'b0;
  logic [63:0]  pred_data;
  logic [7:0]   pred_x;
  logic [7:0]   pred_y;
  logic [2:0]   pred_row;
  logic         pred_last;
  logic         motion_valid;
  logic         motion_ready     = 1'b0;
  logic [77:0]  motion_data;
  logic         reg_rst_n        = 1'b1;
  logic         reg_req          = 1'b0;
  logic         reg_write        = 1'b0;
  logic [7:0]   reg_addr         = '0;
  logic [31:0]  reg_wdata        = '0;
  logic [31:0]  reg_rdata;
  logic         reg_ack;
  logic         scan_en          = 1'b0;
  logic         scan_mode        = 1'b0;
  logic [15:0]  scan_in          = '0;
  logic [15:0]  scan_out;

  luma_inter dut (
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

  // ==========================================================================
  // Bench state
  // ==========================================================================
  luma_inter_model model = new();

  // Core domain
  bit           next_cmd_valid      = 1'b0;
  bit [63:0]    next_cmd_data       = '0;
  bit           next_request_ready  = 1'b0;
  bit           next_response_valid = 1'b0;
  bit [127:0]   next_response_data  = '0;
  bit           next_pred_ready     = 1'b0;
  bit           next_motion_ready   = 1'b0;
  longint cycle            = 0;
  longint last_progress    = 0;
  int     core_edge        = 0;
  bit     core_reset_acted = 1'b0;

  // Command port
  command_generator stimulus             = new();
  int               cmd_gap_percent      = 0;
  bit               command_taken        = 1'b0;
  bit               picture_closing      = 1'b0;
  bit               expect_command_at_e3 = 1'b0;

  // Fabric
  typedef struct {
    int     key;
    longint due;
    int     beats;
  } line_t;

  line_t     outstanding [$];
  int        request_ready_percent = 100;
  int        response_gap_percent  = 0;
  int        latency_min           = 2;
  int        latency_max           = 16;
  bit [63:0] allowed_bases         = 64'h1;
  bit        expect_no_requests    = 1'b0;
  bit        stray_beat_wanted     = 1'b0;
  bit        stray_beat_driven     = 1'b0;
  bit        response_taken        = 1'b0;
  longint    requests_seen         = 0;
  int        requests_per_key [int];
  int        pinned_key            = -1;
  int        kept_key              = -1;
  int        picture_requested [int];
  int        closing_needed [int];
  int        max_outstanding_seen  = 0;
  longint    lines_completed       = 0;
  longint    ninth_request_base    = 0;
  longint    ninth_lines_base      = 0;
  int        ninth_completed       = 0;

  // Output ports
  int     pred_ready_percent    = 100;
  int     motion_ready_percent  = 100;
  int     pred_stall_permille   = 0;
  int     motion_stall_permille = 0;
  int     stall_length_max      = 120;
  int     pred_stall_left       = 0;
  int     motion_stall_left     = 0;
  longint subblocks_seen        = 0;
  longint motion_beats_seen     = 0;

  // Handshake holds
  bit           pred_held    = 1'b0;
  bit [83:0]    pred_snapshot;
  bit           motion_held  = 1'b0;
  bit [77:0]    motion_snapshot;
  bit           request_held = 1'b0;
  bit [31:0]    request_snapshot;

  // Figures
  bit     latency_armed      = 1'b0;
  bit     latency_seen       = 1'b0;
  longint latency_start      = -1;
  int     latency_result     = -1;
  int     hit_latency_worst  = -1000;
  bit     burst_active       = 1'b0;
  int     burst_expected     = 0;
  int     burst_count        = 0;
  longint burst_first        = 0;
  longint burst_last         = 0;
  real    list_cycles_worst  = -1.0;

  // Register port
  int        port_edge          = 0;
  bit        port_reset_acted   = 1'b0;
  bit        host_abandon       = 1'b0;
  bit        host_busy          = 1'b0;
  bit        host_done          = 1'b0;
  int        host_finished      = 0;
  bit        host_write         = 1'b0;
  bit [7:0]  host_address       = '0;
  bit [31:0] host_data          = '0;
  bit [31:0] host_read_data     = '0;
  int        host_hold_after_ack = 0;
  int        access_edges       = 0;
  int        access_edges_max   = 0;
  bit        ack_fall_free      = 1'b0;
  bit        rdata_tracked      = 1'b0;
  bit        previous_req       = 1'b0;
  bit        previous_ack       = 1'b0;
  bit        previous_write     = 1'b0;
  bit [31:0] previous_rdata     = '0;

  // ==========================================================================
  // Failure report
  // ==========================================================================
  function automatic void fail(string reason, string detail = "");
    /*verilator no_inline_task*/
    if (detail != "") $display("[%0t] error: %s", $time, detail);
    $display("BENCH FAIL %s", reason);
    $fatal(1, reason);
  endfunction

  function automatic string row_text(bit [7:0] x8, bit [7:0] y8, bit [2:0] row, bit last, bit [63:0] data);
    /*verilator no_inline_task*/
    return $sformatf("x8=%0d y8=%0d row=%0d last=%0d data=%016h", x8, y8, row, last, data);
  endfunction

  // ==========================================================================
  // Core clock edge: checks, transfers and drives
  // ==========================================================================
  function automatic void check_core_outputs();
    if ($isunknown({cmd_ready, fabric_req_valid, fabric_rsp_ready, pred_valid, motion_valid}))
      fail("unknown value on a control output",
           $sformatf("cmd_ready=%b fabric_req_valid=%b fabric_rsp_ready=%b pred_valid=%b motion_valid=%b",
                     cmd_ready, fabric_req_valid, fabric_rsp_ready, pred_valid, motion_valid));
    if (core_edge <= 2 && (cmd_ready || fabric_req_valid || fabric_rsp_ready || pred_valid || motion_valid))
      fail("a core port is active during reset",
           $sformatf("edge e%0d after rst_n: cmd_ready=%b fabric_req_valid=%b fabric_rsp_ready=%b pred_valid=%b motion_valid=%b",
                     core_edge, cmd_ready, fabric_req_valid, fabric_rsp_ready, pred_valid, motion_valid));
    if (core_edge >= 3 && !fabric_rsp_ready)
      fail("fabric_rsp_ready is low out of reset", $sformatf("cycle %0d", cycle));
  endfunction

  function automatic void check_holds();
    if (pred_held && core_edge >= 4 && {pred_valid, pred_data, pred_x, pred_y, pred_row, pred_last} !== {1'b1, pred_snapshot})
      fail("prediction beat changed before its transfer",
           $sformatf("held %s, now valid=%b %s", row_text(pred_snapshot[19:12], pred_snapshot[11:4], pred_snapshot[3:1],
                     pred_snapshot[0], pred_snapshot[83:20]), pred_valid, row_text(pred_x, pred_y, pred_row, pred_last, pred_data)));
    if (motion_held && core_edge >= 4 && {motion_valid, motion_data} !== {1'b1, motion_snapshot})
      fail("motion beat changed before its transfer", $sformatf("held %020h, now valid=%b %020h", motion_snapshot, motion_valid, motion_data));
    if (request_held && core_edge >= 4 && {fabric_req_valid, fabric_req_addr} !== {1'b1, request_snapshot})
      fail("fabric request changed before its transfer", $sformatf("held %08h, now valid=%b %08h", request_snapshot, fabric_req_valid, fabric_req_addr));
  endfunction

  function automatic void remember_holds();
    pred_held        = core_edge >= 3 && pred_valid && !pred_ready;
    pred_snapshot    = {pred_data, pred_x, pred_y, pred_row, pred_last};
    motion_held      = core_edge >= 3 && motion_valid && !motion_ready;
    motion_snapshot  = motion_data;
    request_held     = core_edge >= 3 && fabric_req_valid && !fabric_req_ready;
    request_snapshot = fabric_req_addr;
  endfunction

  // --------------------------------------------------------------------------
  // Fabric return beats
  // --------------------------------------------------------------------------
  function automatic void response_edge();
    response_taken = fabric_rsp_valid && fabric_rsp_ready;
    if (!response_taken) return;
    last_progress = cycle;
    if (stray_beat_driven) begin
      stray_beat_driven = 1'b0;
      model.error_bits[ERROR_FABRIC_BEAT] = 1'b1;
      return;
    end
    outstanding[0].beats++;
    if (outstanding[0].beats == LINE_BEATS) begin
      void'(outstanding.pop_front());
      lines_completed++;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Fabric requests
  // --------------------------------------------------------------------------
  function automatic void request_edge();
    bit [31:0] address;
    int        key;
    line_t     line;
    if (!(fabric_req_valid && fabric_req_ready)) return;
    last_progress = cycle;
    address       = fabric_req_addr;
    key           = int'(address[25:8]);

    if (address[7:0] != 8'h00)
      fail("fabric request address is not line aligned", $sformatf("address %08h", address));
    if (!allowed_bases[address[31:26]])
      fail("fabric request base bits differ from FABRIC_BASE", $sformatf("address %08h, allowed bases %016h", address, allowed_bases));
    if (expect_no_requests)
      fail("fabric request while every needed line is resident", $sformatf("line %s", key_text(key)));
    if (key == pinned_key)
      fail("fabric request for a line that is pinned and resident", $sformatf("line %s", key_text(key)));
    if (key == kept_key)
      fail("fabric request for the line that the replacement rule takes next", $sformatf("line %s", key_text(key)));
    if (!model.line_needed(key))
      fail("fabric request for a line that no accepted job needs", $sformatf("line %s address %08h", key_text(key), address));
    foreach (outstanding[k])
      if (outstanding[k].key == key)
        fail("fabric request for a line that is outstanding", $sformatf("line %s", key_text(key)));
    if (outstanding.size() >= MAX_OUTSTANDING)
      fail("more than eight lines outstanding", $sformatf("request for line %s", key_text(key)));

    line.key   = key;
    line.due   = cycle + $urandom_range(latency_max, latency_min);
    line.beats = 0;
    outstanding.push_back(line);
    if (outstanding.size() > max_outstanding_seen) max_outstanding_seen = outstanding.size();
    requests_seen++;
    if (ninth_completed < 0 && requests_seen - ninth_request_base == 9) ninth_completed = int'(lines_completed - ninth_lines_base);
    picture_requested[key] = 1;
    if (requests_per_key.exists(key)) requests_per_key[key]++;
    else requests_per_key[key] = 1;
  endfunction

  // --------------------------------------------------------------------------
  // Prediction rows
  // --------------------------------------------------------------------------
  function automatic void prediction_edge();
    prediction_row_t expected;
    if (latency_armed && latency_start >= 0 && cycle > latency_start && pred_valid) begin
      latency_result = int'(cycle - latency_start) - FRONT_END_EDGES;
      latency_seen   = 1'b1;
      latency_armed  = 1'b0;
    end
    if (!(pred_valid && pred_ready)) return;
    last_progress = cycle;
    if (model.prediction_queue.size() == 0)
      fail("prediction row with none expected", row_text(pred_x, pred_y, pred_row, pred_last, pred_data));
    expected = model.prediction_queue.pop_front();
    if ({pred_x, pred_y, pred_row, pred_last, pred_data} !== {expected.x8, expected.y8, expected.row, expected.last, expected.data})
      fail("prediction row mismatch",
           $sformatf("CU %0d motion %s: expected %s, got %s", expected.cu_index, motion_text(expected.motion),
                     row_text(expected.x8, expected.y8, expected.row, expected.last, expected.data),
                     row_text(pred_x, pred_y, pred_row, pred_last, pred_data)));
    if (!pred_last) return;
    subblocks_seen++;
    model.release_subblock();
    if (burst_active) begin
      if (burst_count == 0) burst_first = cycle;
      burst_count++;
      if (burst_count == burst_expected) begin
        burst_last   = cycle;
        burst_active = 1'b0;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Motion beats
  // --------------------------------------------------------------------------
  function automatic void motion_edge();
    motion_transfer_t expected;
    if (!(motion_valid && motion_ready)) return;
    last_progress = cycle;
    if (model.motion_queue.size() == 0)
      fail("motion beat with none expected", $sformatf("got %020h", motion_data));
    expected = model.motion_queue.pop_front();
    if (motion_data !== expected.data)
      fail("motion beat mismatch",
           $sformatf("CU %0d x8=%0d y8=%0d: expected %020h, got %020h", expected.cu_index, expected.data[77:70],
                     expected.data[69:62], expected.data, motion_data));
    motion_beats_seen++;
  endfunction

  // --------------------------------------------------------------------------
  // Command beats
  // --------------------------------------------------------------------------
  function automatic void check_closed_picture();
    foreach (closing_needed[key])
      if (!picture_requested.exists(key))
        fail("a line needed in a picture was never fetched in it", $sformatf("line %s", key_text(key)));
    closing_needed.delete();
    picture_requested.delete();
  endfunction

  function automatic void command_edge();
    command_t entry;
    bit       motion_slot;
    command_taken = cmd_valid && cmd_ready;
    if (expect_command_at_e3 && core_edge == 3) begin
      if (!command_taken) fail("command beat not taken at edge e3 after rst_n", $sformatf("cmd_valid=%b cmd_ready=%b", cmd_valid, cmd_ready));
      expect_command_at_e3 = 1'b0;
    end
    if (!command_taken) return;
    last_progress = cycle;
    entry         = stimulus.commands.pop_front();
    if (entry.beat !== cmd_data) fail("bench command queue out of step", $sformatf("%016h", cmd_data));

    if (picture_closing) begin
      if (model.prediction_queue.size() != 0 || model.motion_queue.size() != 0 || outstanding.size() != 0)
        fail("beat taken after a PICTURE before the earlier CUs finished",
             $sformatf("%0d rows, %0d motion beats, %0d lines still due", model.prediction_queue.size(),
                       model.motion_queue.size(), outstanding.size()));
      check_closed_picture();
      picture_closing = 1'b0;
    end

    motion_slot = model.pending_lists != 2'b00;
    if (!motion_slot && entry.beat[63:62] == OPCODE_PICTURE) begin
      foreach (model.picture_lines[key]) closing_needed[key] = 1;
      picture_closing = 1'b1;
    end
    model.command(entry.beat);
    if (entry.tag == TAG_LATENCY) latency_start = cycle;
  endfunction

  // --------------------------------------------------------------------------
  // Edge process
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) core_edge = 0;
    else if (core_edge < 1000) core_edge++;

    command_taken  = 1'b0;
    response_taken = 1'b0;
    if (core_reset_acted) begin
      check_core_outputs();
      check_holds();
      if (core_edge >= 3) begin
        response_edge();
        request_edge();
        prediction_edge();
        motion_edge();
      end
      command_edge();
    end
    remember_holds();

    // Command port
    if (!rst_n || !core_reset_acted) begin
      next_cmd_valid = 1'b0;
    end else if (cmd_valid && !command_taken) begin
      next_cmd_valid = 1'b1;
    end else if (stimulus.commands.size() > 0 && (core_edge < 3 || $urandom_range(99) >= cmd_gap_percent)) begin
      next_cmd_valid = 1'b1;
      next_cmd_data  = stimulus.commands[0].beat;
    end else begin
      next_cmd_valid = 1'b0;
      next_cmd_data  = {$urandom, $urandom};
    end

    // Fabric request port
    next_request_ready = $urandom_range(99) < request_ready_percent;

    // Fabric return port
    if (!rst_n || !core_reset_acted) begin
      next_response_valid = 1'b0;
    end else if (fabric_rsp_valid && !response_taken) begin
      next_response_valid = 1'b1;
    end else if (stray_beat_wanted && outstanding.size() == 0) begin
      stray_beat_wanted   = 1'b0;
      stray_beat_driven   = 1'b1;
      next_response_valid = 1'b1;
      next_response_data  = {$urandom, $urandom, $urandom, $urandom};
    end else if (outstanding.size() > 0 && outstanding[0].due <= cycle && $urandom_range(99) >= response_gap_percent) begin
      next_response_valid = 1'b1;
      next_response_data  = line_beat(key_buffer(outstanding[0].key), model.generation[key_buffer(outstanding[0].key)],
                                      key_cx(outstanding[0].key), key_cy(outstanding[0].key), outstanding[0].beats);
    end else begin
      next_response_valid = 1'b0;
      next_response_data  = {$urandom, $urandom, $urandom, $urandom};
    end

    // Prediction port
    if (pred_stall_left > 0) begin
      pred_stall_left--;
      next_pred_ready = 1'b0;
    end else if (pred_stall_permille > 0 && $urandom_range(999) < pred_stall_permille) begin
      pred_stall_left = $urandom_range(stall_length_max, 8);
      next_pred_ready = 1'b0;
    end else begin
      next_pred_ready = $urandom_range(99) < pred_ready_percent;
    end

    // Motion port
    if (motion_stall_left > 0) begin
      motion_stall_left--;
      next_motion_ready = 1'b0;
    end else if (motion_stall_permille > 0 && $urandom_range(999) < motion_stall_permille) begin
      motion_stall_left = $urandom_range(stall_length_max, 8);
      next_motion_ready = 1'b0;
    end else begin
      next_motion_ready = $urandom_range(99) < motion_ready_percent;
    end
  end

  // Inputs change half a period away from the sampling edge, so every
  // simulator and netlist sees them the same way.
  always @(negedge clk) begin
    cmd_valid        = next_cmd_valid;
    cmd_data         = next_cmd_data;
    fabric_req_ready = next_request_ready;
    fabric_rsp_valid = next_response_valid;
    fabric_rsp_data  = next_response_data;
    pred_ready       = next_pred_ready;
    motion_ready     = next_motion_ready;
  end

  // ==========================================================================
  // Register clock edge: checks
  // ==========================================================================
  always @(posedge reg_clk) begin
    if (!reg_rst_n) port_edge = 0;
    else if (port_edge < 1000) port_edge++;

    if (port_reset_acted) begin
      if ($isunknown(reg_ack)) fail("unknown value on reg_ack");
      if (port_edge <= 2 && reg_ack) fail("reg_ack high during register port reset", $sformatf("edge e%0d", port_edge));
    end

    if (port_reset_acted && port_edge >= 4) begin
      if (reg_ack && !previous_ack && !previous_req)
        fail("reg_ack rose without a request");
      if (!reg_ack && previous_ack && previous_req && !ack_fall_free)
        fail("reg_ack fell while reg_req was high");
      if (rdata_tracked && reg_rdata !== previous_rdata && !(reg_ack && !previous_ack && !previous_write))
        fail("reg_rdata changed outside a read acknowledge", $sformatf("%08h to %08h", previous_rdata, reg_rdata));
    end
    if (port_edge >= 3 && reg_ack && !previous_ack && !previous_write) rdata_tracked = 1'b1;
    if (port_edge < 3) rdata_tracked = 1'b0;

    previous_req   = reg_req;
    previous_ack   = reg_ack;
    previous_write = reg_write;
    previous_rdata = reg_rdata;
  end

  // ==========================================================================
  // Register host
  // ==========================================================================
  // The host samples reg_ack at the falling edge of reg_clk and changes its
  // outputs 1 ns later, so a reset placed 0.7 ns after that edge lands in a
  // known handshake phase. One process drives the port, which keeps every
  // call site of an access small.
  initial begin : register_host
    int waited;
    forever begin
      wait (host_busy);
      waited         = 0;

      forever begin
        @(negedge reg_clk);
        if (reg_rst_n && port_edge >= 2 && !reg_ack && !host_abandon) break;
      end
      host_done      = 1'b0;
      host_read_data = '0;
      #1.0;

      if (!host_abandon) begin
        reg_write = host_write;
        reg_addr  = host_address;
        reg_wdata = host_data;
        reg_req   = 1'b1;
        forever begin
          @(negedge reg_clk);
          if (host_abandon) break;
          waited++;
          if (reg_ack) break;
          if (waited > 4000) fail("register access not acknowledged", $sformatf("address %02h", host_address));
        end
      end

      if (!host_abandon) begin
        access_edges   = waited;
        host_read_data = reg_rdata;
        repeat (host_hold_after_ack) @(negedge reg_clk);
        #1.0;
      end

      if (!host_abandon) begin
        reg_req = 1'b0;
        forever begin
          @(negedge reg_clk);
          if (host_abandon || !reg_ack) break;
        end
        host_done = 1'b1;
      end
      host_finished++;
      host_busy = 1'b0;
    end
  end

  task automatic register_access(input bit write, input bit [7:0] address, input bit [31:0] data,
                                 output bit [31:0] read_data, output bit done);
    int ticket;
    wait (!host_busy);
    host_write   = write;
    host_address = address;
    host_data    = data;
    ticket       = host_finished;
    host_busy    = 1'b1;
    wait (host_finished != ticket);
    read_data = host_read_data;
    done      = host_done;
  endtask

  task automatic register_read(input bit [7:0] address, output bit [31:0] value);
    bit done;
    register_access(1'b0, address, '0, value, done);
    if (!done) fail("register read abandoned", $sformatf("address %02h", address));
    if (access_edges > access_edges_max) access_edges_max = access_edges;
  endtask

  task automatic register_write(input bit [7:0] address, input bit [31:0] value);
    bit [31:0] unused;
    bit        done;
    register_access(1'b1, address, value, unused, done);
    if (!done) fail("register write abandoned", $sformatf("address %02h", address));
  endtask

  task automatic expect_register(input bit [7:0] address, input bit [31:0] expected, input string what);
    bit [31:0] value;
    register_read(address, value);
    if (value !== expected)
      fail($sformatf("register %02h reads %08h", address, value), $sformatf("%s: expected %08h", what, expected));
  endtask

  // ==========================================================================
  // Sequencing
  // ==========================================================================
  function automatic bit work_pending();
    return stimulus.commands.size() != 0 || cmd_valid || !model.idle() || outstanding.size() != 0 || fabric_rsp_valid;
  endfunction

  task automatic wait_quiet(input int settle = 64);
    int calm;
    calm = 0;
    while (calm < settle) begin
      @(negedge clk);
      if (work_pending()) calm = 0;
      else calm++;
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic void set_ports_ready();
    pred_ready_percent    = 100;
    motion_ready_percent  = 100;
    pred_stall_permille   = 0;
    motion_stall_permille = 0;
    pred_stall_left       = 0;
    motion_stall_left     = 0;
  endfunction

  function automatic void set_fabric(int minimum, int maximum, int ready_percent, int gap_percent);
    latency_min           = minimum;
    latency_max           = maximum;
    request_ready_percent = ready_percent;
    response_gap_percent  = gap_percent;
  endfunction

  function automatic void flush_core();
    stimulus.commands.delete();
    outstanding.delete();
    model.reset();
    stray_beat_wanted    = 1'b0;
    stray_beat_driven    = 1'b0;
    subblocks_seen       = 0;
    requests_seen        = 0;
    picture_closing      = 1'b0;
    latency_armed        = 1'b0;
    burst_active         = 1'b0;
    expect_no_requests   = 1'b0;
    requests_per_key.delete();
    picture_requested.delete();
    closing_needed.delete();
  endfunction

  // Reset asserted and released between clock edges; the parser and the
  // fabric share rst_n, so their own state is dropped with the block's.
  task automatic core_reset(input int hold_cycles, input bit offer_picture, input bit at_once = 1'b0);
    int l0_buffer [4];
    int l1_buffer [4];
    if (!at_once) begin
      @(negedge clk);
      #1.1;
    end
    rst_n            = 1'b0;
    core_reset_acted = 1'b1;
    flush_core();
    repeat (hold_cycles) @(negedge clk);
    if (offer_picture) begin
      random_buffers(l0_buffer, l1_buffer);
      stimulus.new_picture(random_range(2, 24) * 8, random_range(2, 16) * 8, l0_buffer, l1_buffer);
      expect_command_at_e3 = 1'b1;
    end
    #1.7;
    rst_n = 1'b1;
    while (core_edge < 3) @(negedge clk);
  endtask

  task automatic port_reset(input int hold_cycles, input bit at_once = 1'b0);
    if (!at_once) begin
      @(negedge reg_clk);
      #0.9;
    end
    reg_rst_n        = 1'b0;
    port_reset_acted = 1'b1;
    host_abandon     = 1'b1;
    reg_req          = 1'b0;
    repeat (hold_cycles) @(negedge reg_clk);
    #1.3;
    reg_rst_n    = 1'b1;
    host_abandon = 1'b0;
  endtask

  task automatic initial_reset();
    #2.0;
    rst_n            = 1'b0;
    reg_rst_n        = 1'b0;
    core_reset_acted = 1'b1;
    port_reset_acted = 1'b1;
    flush_core();
    repeat (4) @(negedge reg_clk);
    #1.3;
    reg_rst_n = 1'b1;
    @(negedge clk);
    #1.7;
    rst_n = 1'b1;
    while (core_edge < 3 || port_edge < 3) @(negedge clk);
  endtask

  // ==========================================================================
  // Register checks
  // ==========================================================================
  task automatic check_counters(input string when);
    bit [31:0] cu_count;
    bit [31:0] subblock_count;
    bit [31:0] hit_count;
    bit [31:0] miss_count;
    bit [31:0] replay_count;
    bit [31:0] error;
    register_read(ADDRESS_CU_COUNT, cu_count);
    register_read(ADDRESS_SUBBLOCK_COUNT, subblock_count);
    register_read(ADDRESS_HIT_COUNT, hit_count);
    register_read(ADDRESS_MISS_COUNT, miss_count);
    register_read(ADDRESS_REPLAY_COUNT, replay_count);
    register_read(ADDRESS_ERROR, error);
    if (cu_count < 32'(model.cu_beats) || cu_count > 32'(model.cu_beats + model.cu_beats_as_motion))
      fail($sformatf("CU_COUNT reads %0d", cu_count),
           $sformatf("%s: expected %0d CU beats (%0d more taken as motion)", when, model.cu_beats, model.cu_beats_as_motion));
    if (subblock_count !== 32'(subblocks_seen))
      fail($sformatf("SUBBLOCK_COUNT reads %0d", subblock_count), $sformatf("%s: expected %0d", when, subblocks_seen));
    if (miss_count !== 32'(requests_seen))
      fail($sformatf("MISS_COUNT reads %0d", miss_count), $sformatf("%s: expected %0d requests", when, requests_seen));
    if (32'(hit_count + miss_count) !== 32'(model.lines_looked_up))
      fail($sformatf("HIT_COUNT %0d and MISS_COUNT %0d do not add up", hit_count, miss_count),
           $sformatf("%s: expected %0d lines looked up", when, model.lines_looked_up));
    if (replay_count > miss_count)
      fail($sformatf("REPLAY_COUNT %0d exceeds MISS_COUNT %0d", replay_count, miss_count), when);
    if (error !== 32'(model.error_bits))
      fail($sformatf("ERROR reads %08h", error), $sformatf("%s: expected %08h", when, model.error_bits));
  endtask

  task automatic expect_counters_clear(input string when);
    for (bit [7:0] address = ADDRESS_ERROR; address <= ADDRESS_STALL_COUNT; address += 4)
      expect_register(address, 32'h0, when);
  endtask

  task automatic read_stall_count(output bit [31:0] value);
    register_read(ADDRESS_STALL_COUNT, value);
  endtask

  task automatic clear_counters();
    register_write(ADDRESS_COUNTER_CONTROL, COUNTER_CLEAR);
    model.clear_counters();
    subblocks_seen = 0;
    requests_seen  = 0;
  endtask

  task automatic set_fabric_base(input bit [31:0] value);
    register_write(ADDRESS_FABRIC_BASE, value);
    allowed_bases = 64'h1 << value[31:26];
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  // --------------------------------------------------------------------------
  // Shared pieces
  // --------------------------------------------------------------------------
  function automatic void traffic_knobs();
    cmd_gap_percent       = 10;
    pred_ready_percent    = 95;
    motion_ready_percent  = 95;
    pred_stall_permille   = 1;
    motion_stall_permille = 1;
    stall_length_max      = 40;
    set_fabric(8, 40, 90, 10);
  endfunction

  // --------------------------------------------------------------------------
  // workload: sustained traffic and the timing figures
  // --------------------------------------------------------------------------
  task automatic measure_figures();
    int            l0_buffer [4];
    int            l1_buffer [4];
    int            x_origin;
    int            y_origin;
    real           cycles;
    int            latency_low;
    int            latency_high;
    region_t       burst [6];
    model_motion_t motion;

    set_ports_ready();
    cmd_gap_percent = 0;
    set_fabric(8, 24, 100, 0);
    random_buffers(l0_buffer, l1_buffer);
    stimulus.new_picture(128, 64, l0_buffer, l1_buffer);
    x_origin = random_range(3, 60);
    y_origin = random_range(3, 28);

    // Warm-up CU whose windows hold every line used below
    motion    = MOTION_NONE;
    motion.l0 = make_list(4 * x_origin + random_range(0, 3), 4 * y_origin + random_range(0, 3), 0);
    stimulus.send_explicit(region(0, 0, 32, 32), motion);
    wait_quiet();

    // Burst of hits
    burst[0] = region(32, 0, 32, 32);
    burst[1] = region(0, 32, 32, 32);
    burst[2] = region(32, 32, 32, 32);
    burst[3] = region(64, 0, 32, 32);
    burst[4] = region(96, 0, 32, 32);
    burst[5] = region(64, 32, 32, 32);
    burst_expected     = 96;
    burst_count        = 0;
    burst_active       = 1'b1;
    expect_no_requests = 1'b1;
    foreach (burst[k]) begin
      motion.l0 = make_list(4 * (x_origin - burst[k].x) + random_range(0, 3), 4 * (y_origin - burst[k].y) + random_range(0, 3), 0);
      stimulus.send_explicit(burst[k], motion);
    end
    wait_quiet();
    if (burst_active) fail("hit burst did not complete", $sformatf("%0d of %0d subblocks", burst_count, burst_expected));
    cycles = real'(burst_last - burst_first) / real'(burst_expected - 1);
    if (cycles > list_cycles_worst) list_cycles_worst = cycles;

    // Hit latency of single 8x8 CUs on an idle block
    latency_low  = 1000;
    latency_high = -1000;
    for (int k = 0; k < 16; k++) begin
      region_t r;
      int      column;
      int      row;
      r      = region(96 + 16 * ((k / 4) % 2) + 8 * (k % 2), 32 + 16 * (k / 8) + 8 * ((k / 2) % 2), 8, 8);
      column = random_range(0, 3);
      row    = random_range(0, 3);
      motion.l0 = make_list(4 * (x_origin + 8 * column - r.x) + random_range(0, 3),
                            4 * (y_origin + 8 * row - r.y) + random_range(0, 3), 0);
      wait_quiet(48);
      latency_start  = -1;
      latency_seen   = 1'b0;
      latency_armed  = 1'b1;
      stimulus.send_explicit(r, motion, TAG_LATENCY);
      wait_quiet();
      if (!latency_seen) fail("hit latency not measured", $sformatf("CU at x8=%0d y8=%0d", r.x / 8, r.y / 8));
      if (latency_result < latency_low) latency_low = latency_result;
      if (latency_result > latency_high) latency_high = latency_result;
    end
    expect_no_requests = 1'b0;
    if (latency_high > hit_latency_worst) hit_latency_worst = latency_high;

    // A list takes 30 cycles at four filter columns and 15 at eight
    if (cycles > LIST_CYCLES_FOUR)
      fail($sformatf("a list takes %0.2f cycles", cycles), $sformatf("at most %0d", LIST_CYCLES_FOUR));
    if (latency_high > (cycles > LIST_CYCLES_EIGHT ? HIT_LATENCY_FOUR : HIT_LATENCY_EIGHT))
      fail($sformatf("hit latency of %0d edges", latency_high),
           $sformatf("at most %0d at %0.2f cycles a list", cycles > LIST_CYCLES_EIGHT ? HIT_LATENCY_FOUR : HIT_LATENCY_EIGHT, cycles));
    $display("luma_inter_tb: list cycles %0.2f over %0d subblocks, hit latency %0d to %0d", cycles, burst_expected,
             latency_low, latency_high);
  endtask

  task automatic test_workload();
    int widths [3]  = '{384, 320, 256};
    int heights [3] = '{256, 192, 256};
    for (int round = 0; round < 3; round++) begin
      traffic_knobs();
      stimulus.policy = realistic_policy();
      stimulus.new_random_picture(widths[round], heights[round]);
      stimulus.code_picture();
      wait_quiet();
      measure_figures();
    end
    $display("FIGURE list_cycles %0.2f", list_cycles_worst);
    $display("FIGURE hit_latency_cycles %0d", hit_latency_worst);
  endtask

  // --------------------------------------------------------------------------
  // bipred: bi-prediction under output back-pressure, extreme intermediates
  // --------------------------------------------------------------------------
  task automatic extreme_intermediates();
    int            buffers [4];
    model_motion_t motion;
    wait_quiet();
    model.generation[15] = PATTERN_GENERATION;
    buffers = '{15, 15, 15, 15};
    stimulus.new_picture(64, 64, buffers, buffers);
    for (int k = 0; k < 4; k++) begin
      region_t r;
      int      low_x;
      int      low_y;
      r      = region(32 * (k % 2), 32 * (k / 2), 32, 32);
      low_x  = 3 - r.x;
      low_y  = 3 - r.y;
      motion = MOTION_NONE;
      if (k != 2) motion.l0 = make_list(4 * random_range(low_x, low_x + 25) + 2, 4 * random_range(low_y, low_y + 25) + 2, random_range(0, 3));
      if (k != 0) motion.l1 = make_list(4 * random_range(low_x, low_x + 25) + 2, 4 * random_range(low_y, low_y + 25) + 2, random_range(0, 3));
      stimulus.send_explicit(r, motion);
    end
    wait_quiet();
    model.generation[15] = 1;
  endtask

  task automatic test_bipred();
    stimulus.policy              = realistic_policy();
    stimulus.policy.intra        = 10;
    stimulus.policy.explicit_uni = 10;
    stimulus.policy.explicit_bi  = 50;
    stimulus.policy.angular      = 30;
    stimulus.policy.mv_local     = 60;
    stimulus.policy.mv_palette   = 40;
    stimulus.policy.mv_wide      = 0;
    cmd_gap_percent       = 20;
    pred_ready_percent    = 70;
    motion_ready_percent  = 60;
    pred_stall_permille   = 8;
    motion_stall_permille = 8;
    stall_length_max      = 150;
    set_fabric(4, 60, 80, 15);
    stimulus.new_random_picture(256, 128);
    stimulus.code_picture();
    stimulus.new_random_picture(200, 120);
    stimulus.code_picture();
    wait_quiet();
    extreme_intermediates();
  endtask

  // --------------------------------------------------------------------------
  // misses: scattered windows, slow and irregular fabric
  // --------------------------------------------------------------------------
  task automatic test_misses();
    stimulus.policy              = realistic_policy();
    stimulus.policy.intra        = 15;
    stimulus.policy.explicit_uni = 35;
    stimulus.policy.explicit_bi  = 25;
    stimulus.policy.angular      = 25;
    stimulus.policy.mv_local     = 30;
    stimulus.policy.mv_palette   = 10;
    stimulus.policy.mv_wide      = 45;
    stimulus.policy.mv_outside   = 15;
    stimulus.policy.local_range  = 64;
    cmd_gap_percent       = 30;
    pred_ready_percent    = 85;
    motion_ready_percent  = 85;
    pred_stall_permille   = 3;
    motion_stall_permille = 3;
    stall_length_max      = 80;
    set_fabric(0, 150, 40, 30);
    stimulus.new_random_picture(256, 192);
    stimulus.code_picture();
    set_fabric(0, 20, 70, 50);
    stimulus.new_random_picture(192, 128);
    stimulus.code_picture();
  endtask

  // --------------------------------------------------------------------------
  // outside: windows far outside the picture on every side
  // --------------------------------------------------------------------------
  task automatic test_outside();
    int            small_widths [6]  = '{8, 16, 8, 40, 24, 1920};
    int            small_heights [6] = '{8, 8, 24, 16, 40, 8};
    model_motion_t motion;
    traffic_knobs();

    // Full-size picture, inter CUs along its border
    stimulus.policy                      = realistic_policy();
    stimulus.policy.inter_on_border_only = 1'b1;
    stimulus.policy.leaf_percent         = '{100, 100, 100, 100, 100};
    stimulus.policy.border_leaf_percent  = '{100, 100, 100, 0, 0};
    stimulus.policy.intra                = 78;
    stimulus.policy.explicit_uni         = 10;
    stimulus.policy.explicit_bi          = 4;
    stimulus.policy.angular              = 8;
    stimulus.policy.mv_local             = 0;
    stimulus.policy.mv_palette           = 0;
    stimulus.policy.mv_wide              = 20;
    stimulus.policy.mv_outside           = 80;
    stimulus.new_random_picture(1920, 1080);
    stimulus.code_picture();

    // Small pictures, every CU predicted
    stimulus.policy                      = realistic_policy();
    stimulus.policy.intra                = 0;
    stimulus.policy.explicit_uni         = 50;
    stimulus.policy.explicit_bi          = 25;
    stimulus.policy.angular              = 25;
    stimulus.policy.mv_local             = 0;
    stimulus.policy.mv_palette           = 0;
    stimulus.policy.mv_wide              = 30;
    stimulus.policy.mv_outside           = 70;
    foreach (small_widths[k]) begin
      if (small_widths[k] > 64) stimulus.policy.intra = 60;
      stimulus.new_random_picture(small_widths[k], small_heights[k]);
      stimulus.code_picture();
    end

    // One 8x8 picture for each corner and side, at the motion limits
    for (int side = 0; side < 9; side++) begin
      if (side == 4) continue;
      stimulus.new_random_picture(8, 8);
      motion    = MOTION_NONE;
      motion.l0 = make_list((side % 3 - 1) * 8192, (side / 3 - 1) * 8192, random_range(0, 3));
      motion.l1 = make_list((1 - side % 3) * 8192, (side / 3 - 1) * 8192, random_range(0, 3));
      stimulus.send_explicit(region(0, 0, 8, 8), motion);
    end
  endtask

  // --------------------------------------------------------------------------
  // cache: cold cache, full cache, replay
  // --------------------------------------------------------------------------
  // Groups of four distinct misses straight after a PICTURE
  task automatic cold_cache_explicit();
    int        l0_buffer [4];
    int        l1_buffer [4];
    bit [31:0] stalls_before;
    bit [31:0] stalls_after;
    set_ports_ready();
    cmd_gap_percent = 0;
    set_fabric(150, 200, 100, 0);
    read_stall_count(stalls_before);
    fixed_buffers(1, 2, l0_buffer, l1_buffer);
    stimulus.new_picture(256, 128, l0_buffer, l1_buffer);
    stimulus.plan_small_leaves();
    foreach (stimulus.leaves[k]) begin
      if (k < 12) stimulus.send_explicit(stimulus.leaves[k], stimulus.window_motion_bi(stimulus.leaves[k], 32 * (k % 4) + 8, 32 * (k / 4) + 8));
      else stimulus.send_plain(stimulus.leaves[k], KIND_INTRA);
    end
    wait_quiet();
    read_stall_count(stalls_after);
    if (stalls_after == stalls_before) fail("no lookup waited on the pending limit from a cold cache");
  endtask

  // An angular CU whose subblocks each take the motion of a different CU
  // above, after the lines of those CUs have been evicted, so its jobs give
  // groups of four misses in consecutive cycles.
  task automatic cold_cache_angular();
    int            buffers [4];
    int            evictions;
    bit [31:0]     stalls_before;
    bit [31:0]     stalls_after;
    model_motion_t above [8];
    set_ports_ready();
    cmd_gap_percent = 0;
    set_fabric(150, 200, 100, 0);
    read_stall_count(stalls_before);
    buffers = '{3, 3, 3, 3};
    stimulus.new_picture(256, 256, buffers, buffers);

    // CTUs of the first row in 8x8 CUs
    stimulus.plan_small_leaves();
    evictions = 0;
    foreach (stimulus.leaves[k]) begin
      region_t r;
      r = stimulus.leaves[k];
      if (r.y >= CTU_SIZE) break;
      if (r.x < 64 && r.y == 120) begin
        above[r.x / 8] = stimulus.window_motion(r, 32 * ((r.x / 8) % 4) + 8, 32 * ((r.x / 8) / 4) + 16);
        stimulus.send_explicit(r, above[r.x / 8]);
      end else if (r.x >= CTU_SIZE && evictions < 32) begin
        stimulus.send_explicit(r, stimulus.window_motion(r, 32 * (evictions % 8) + 8, 32 * (evictions / 8) + 136));
        evictions++;
      end else begin
        stimulus.send_plain(r, KIND_INTRA);
      end
    end

    // Second CTU row by binary splits, the angular CU first
    begin
      cu_fields_t cu;
      cu                   = stimulus.cu_fields(region(0, 128, 64, 8), KIND_ANGULAR);
      cu.left_avail        = 1'b0;
      cu.above_avail       = 1'b1;
      cu.corner_avail      = 1'b0;
      cu.below_left_count  = 0;
      cu.above_right_count = 0;
      cu.angular_index     = 0;
      stimulus.send(cu_beat(cu, 20'(stimulus.noise32())));
      stimulus.mark_coded(region(0, 128, 64, 8));
    end
    while (stimulus.commands.size() != 0) @(negedge clk);
    for (int i = 0; i < 8; i++)
      if (model.subblock[0][i] !== above[i])
        fail("bench set-up: angular cold-cache CU does not take the motion above", $sformatf("subblock %0d", i));
    stimulus.send_plain(region(64, 128, 64, 8), KIND_INTRA);
    stimulus.send_plain(region(0, 136, 128, 8), KIND_INTRA);
    stimulus.send_plain(region(0, 144, 128, 16), KIND_INTRA);
    stimulus.send_plain(region(0, 160, 128, 32), KIND_INTRA);
    stimulus.send_plain(region(0, 192, 128, 64), KIND_INTRA);
    stimulus.send_plain(region(128, 128, 128, 128), KIND_INTRA);
    wait_quiet();
    read_stall_count(stalls_after);
    if (stalls_after == stalls_before) fail("the angular cold-cache groups never waited");
  endtask

  // Many distinct lines with the prediction port held off
  task automatic full_cache();
    int        l0_buffer [4];
    int        l1_buffer [4];
    bit [31:0] stalls_before;
    bit [31:0] stalls_after;
    set_ports_ready();
    cmd_gap_percent = 0;
    set_fabric(60, 120, 100, 0);
    read_stall_count(stalls_before);
    fixed_buffers(5, 9, l0_buffer, l1_buffer);
    stimulus.new_picture(256, 128, l0_buffer, l1_buffer);
    stimulus.plan_small_leaves();
    pred_ready_percent = 0;
    foreach (stimulus.leaves[k]) begin
      if (k < 24) stimulus.send_explicit(stimulus.leaves[k], stimulus.window_motion_bi(stimulus.leaves[k], 32 * (k % 8) + 8, 32 * (k / 8) + 8));
      else stimulus.send_plain(stimulus.leaves[k], KIND_INTRA);
    end
    wait_cycles(3000);
    expect_register(ADDRESS_STATUS, 32'h0, "busy while the prediction port is held off");
    read_stall_count(stalls_after);
    if (stalls_after == stalls_before) fail("no lookup waited with every line pinned or pending");
    pred_ready_percent = 100;
    wait_quiet();
  endtask

  // A group that hits the line its own miss takes as victim. Thirty-two
  // single-line jobs after a PICTURE bring the replacement pointer back to
  // the first line, which the last group hits while it misses its neighbour.
  task automatic replay_case(input bit miss_on_left);
    int l0_buffer [4];
    int l1_buffer [4];
    int hit_x;
    int hit_y;
    int hit_key;
    int filler;
    set_ports_ready();
    cmd_gap_percent = 0;
    set_fabric(4, 12, 100, 0);
    fixed_buffers(random_range(0, 15), 0, l0_buffer, l1_buffer);
    stimulus.new_picture(256, 128, l0_buffer, l1_buffer);
    requests_per_key.delete();
    stimulus.plan_small_leaves();
    hit_x   = random_range(1, 14);
    hit_y   = random_range(0, 7);
    hit_key = line_key(l0_buffer[0], hit_x, hit_y);
    filler  = 0;
    foreach (stimulus.leaves[k]) begin
      if (k == 0) begin
        stimulus.send_explicit(stimulus.leaves[k], stimulus.window_motion(stimulus.leaves[k], 16 * hit_x + random_range(0, 1), 16 * hit_y + random_range(0, 1)));
      end else if (k < 32) begin
        int line_x;
        int line_y;
        do begin
          line_x = filler % 16;
          line_y = filler / 16;
          filler++;
        end while (line_y == hit_y && line_x >= hit_x - 1 && line_x <= hit_x + 1);
        stimulus.send_explicit(stimulus.leaves[k], stimulus.window_motion(stimulus.leaves[k], 16 * line_x + random_range(0, 1), 16 * line_y + random_range(0, 1)));
      end else if (k == 32) begin
        wait_quiet();
        if (requests_per_key[hit_key] != 1) fail("replay set-up fetched the hit line more than once");
        stimulus.send_explicit(stimulus.leaves[k], stimulus.window_motion(stimulus.leaves[k], 16 * hit_x + (miss_on_left ? -8 : 8), 16 * hit_y + random_range(0, 1)));
        wait_quiet();
        $display("luma_inter_tb: replay case, hit line %s requested %0d times", key_text(hit_key), requests_per_key[hit_key]);
        if (requests_per_key[hit_key] != (stepping_b_rule ? 1 : 2))
          fail("replay case: the group's own hit line is not fetched as its revision's victim rule gives",
               $sformatf("requested %0d times, expected %0d", requests_per_key[hit_key], stepping_b_rule ? 1 : 2));
      end else begin
        stimulus.send_plain(stimulus.leaves[k], KIND_INTRA);
      end
    end
  endtask

  // The cache holds 32 lines: after a reset line k of the fill lands in
  // slot k, and a second pass over the same lines must not reach the fabric.
  // Then every line is pinned or pending while a later group waits for a
  // victim. The blocker misses four lines into slots 0 to 3 and holds the
  // read queue, seven jobs pin slots 4 to 31 through all four lookups, and
  // the last group must wait until the blocker has been read.
  task automatic pin_hold_case();
    int        l0_buffer [4];
    int        l1_buffer [4];
    int        fill_x [32];
    int        fill_y [32];
    int        leaf;
    bit [31:0] stalls_before;
    bit [31:0] stalls_after;
    set_ports_ready();
    cmd_gap_percent = 0;
    set_fabric(2, 6, 100, 0);
    read_stall_count(stalls_before);
    fixed_buffers(random_range(0, 15), 0, l0_buffer, l1_buffer);
    stimulus.new_picture(256, 128, l0_buffer, l1_buffer);
    stimulus.plan_small_leaves();

    // Fill order: four spare lines, then each 2x2 block as TL, TR, BL, BR
    for (int k = 0; k < 4; k++) begin
      fill_x[k] = k;
      fill_y[k] = 7;
    end
    for (int block = 0; block < 7; block++)
      for (int lookup = 0; lookup < 4; lookup++) begin
        fill_x[4 + 4 * block + lookup] = 2 * block + lookup % 2;
        fill_y[4 + 4 * block + lookup] = 2 + lookup / 2;
      end

    // Fill and second pass
    leaf = 0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int k = 0; k < 32; k++) begin
        region_t r;
        r = stimulus.leaves[leaf++];
        stimulus.send_explicit(r, stimulus.window_motion(r, 16 * fill_x[k] + random_range(0, 1), 16 * fill_y[k] + random_range(0, 1)));
      end
      wait_quiet();
      expect_no_requests = 1'b1;
    end
    expect_no_requests = 1'b0;

    // Blocker, seven pinning jobs and the waiting group
    set_fabric(500, 600, 100, 0);
    stimulus.send_explicit(stimulus.leaves[leaf], stimulus.window_motion(stimulus.leaves[leaf], 16 * 10 + 8, 16 * 5 + 2));
    leaf++;
    for (int block = 0; block < 7; block++) begin
      stimulus.send_explicit(stimulus.leaves[leaf], stimulus.window_motion(stimulus.leaves[leaf], 32 * block + 8, 16 * 2 + 2));
      leaf++;
    end
    stimulus.send_explicit(stimulus.leaves[leaf], stimulus.window_motion(stimulus.leaves[leaf], 16 * 14 + random_range(0, 1), 16 * 5 + random_range(0, 1)));
    leaf++;
    while (leaf < stimulus.leaves.size()) stimulus.send_plain(stimulus.leaves[leaf++], KIND_INTRA);
    wait_quiet();

    read_stall_count(stalls_after);
    if (stalls_after - stalls_before < 200)
      fail("the last group of the pin case did not wait for a victim", $sformatf("%0d stall cycles", stalls_after - stalls_before));
  endtask

  // --------------------------------------------------------------------------
  // cache: replacement order from a known pointer
  // --------------------------------------------------------------------------
  // After a PICTURE, 32 single-line jobs over line rows 0 and 1 of reference
  // 0 fill every line once and bring the replacement pointer back to where it
  // started. The cases below keep a small model of the replacement rule from
  // there: slot k is the line k places after that start, and a miss takes
  // the first slot from the pointer that holds no pinned line.
  int slot_key [32];
  int slot_pointer;
  int picture_buffer;

  function automatic bit model_holds(input int key);
    foreach (slot_key[k]) if (slot_key[k] == key) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void model_lookup(input int key);
    if (model_holds(key)) return;
    while (pinned_key >= 0 && slot_key[slot_pointer] == pinned_key) slot_pointer = (slot_pointer + 1) % 32;
    slot_key[slot_pointer] = key;
    slot_pointer = (slot_pointer + 1) % 32;
  endfunction

  function automatic int reference_of(input int key);
    return (key_buffer(key) - picture_buffer + BUFFERS) % BUFFERS;
  endfunction

  function automatic int slot_after_pointer(input int places);
    return slot_key[(slot_pointer + places) % 32];
  endfunction

  // One job on reference 'reference', looked up as TL, TR, BL, BR
  task automatic line_group(input int reference, input int first_x, input int last_x, input int y,
                            input bit block = 1'b0);
    send_line_job(first_x, last_x, y, block, reference);
    for (int lookup = 0; lookup < 4; lookup++) begin
      if ((!block && lookup >= 2) || (first_x == last_x && lookup % 2 == 1)) continue;
      model_lookup(line_key((picture_buffer + reference) % BUFFERS, first_x + lookup % 2, y + lookup / 2));
    end
  endtask

  task automatic hit_line(input int key);
    if (!model_holds(key)) fail("bench set-up: a pinning job names a line that the model does not hold", key_text(key));
    send_line_job(key_cx(key), key_cx(key), key_cy(key), 1'b0, reference_of(key));
  endtask

  task automatic model_picture(input int list1_offset = 4);
    scenario_picture(picture_buffer, list1_offset);
    for (int k = 0; k < 32; k++) begin
      send_line_job(k % 16, k % 16, k / 16);
      slot_key[k] = line_key(picture_buffer, k % 16, k / 16);
    end
    slot_pointer = 0;
    wait_quiet();
  endtask

  // The line that the model takes next must still hit. A pointer that has
  // skipped a line has already evicted it. The check is made after every
  // step, because a cache that takes its victims in turn holds the same last
  // 32 lines again after 32 misses, wherever its pointer stands.
  task automatic check_next_victim();
    wait_quiet();
    kept_key = slot_after_pointer(0);
    hit_line(kept_key);
    wait_quiet();
    kept_key = -1;
  endtask

  // A last miss on a line that no case uses moves the pointer once more, so
  // that the pointer left by the last step is checked too
  task automatic last_step_check();
    set_fabric(4, 12, 100, 0);
    line_group(3, 0, 0, 0);
    check_next_victim();
  endtask

  // Every line that the model holds must still hit, and no line of the
  // picture may be fetched twice
  task automatic check_model_picture(input string what);
    int again;
    pinned_key = -1;
    foreach (slot_key[k]) hit_line(slot_key[k]);
    finish_picture();
    again = 0;
    foreach (requests_per_key[key]) if (requests_per_key[key] != 1) again++;
    $display("luma_inter_tb: %s, %0d lines requested, %0d more than once", what, requests_per_key.size(), again);
    if (again != 0) fail($sformatf("%s: a line was requested again although the replacement rule kept it", what));
  endtask

  // Pointer order: groups of two and three new misses, or of four and one,
  // advance the pointer by five lines a pair, so in 32 pairs each group size
  // starts at every line. A group of three is a 2x2 block whose top left line
  // the group before has just fetched.
  task automatic pointer_case(input bit four_line_groups);
    int reference;
    int x;
    int y;
    model_picture();
    for (int pair = 0; pair < 32; pair++) begin
      if (!four_line_groups) begin
        reference = 1 + pair / 16;
        x         = 4 * (pair % 4);
        y         = 2 * ((pair / 4) % 4);
        line_group(reference, x, x + 1, y);
        line_group(reference, x + 1, x + 2, y, 1'b1);
      end else begin
        reference = 1 + pair / 20;
        x         = 3 * (pair % 5);
        y         = 2 * ((pair / 5) % 4);
        line_group(reference, x, x + 1, y, 1'b1);
        line_group(reference, x + 2, x + 2, y);
      end
      check_next_victim();
    end
    last_step_check();
    check_model_picture($sformatf("pointer case with groups of %s", four_line_groups ? "4 and 1" : "2 and 3"));
  endtask

  // Pinned lines. In each turn a blocker misses into the pointer's line and
  // holds the read queue behind its slow fetch, and the line after it is
  // pinned by later jobs that hit it. With four_pins, four jobs hit it and a
  // miss follows after idle cycles. Otherwise a bi-predicted CU hits it in
  // list 0 and misses in list 1, so the miss is looked up in the cycle after
  // the hit. A last job needs the pinned line again, and a request for it
  // fails at once. A turn moves the pointer three lines, so in 32 turns every
  // line is the pinned first candidate once. List 1 reference k reads the
  // buffer of list 0 reference k + 1, so that every line of the picture can
  // be pinned from list 0.
  task automatic pinned_line_case(input bit four_pins);
    region_t r;
    int      x;
    int      y;
    model_picture(1);
    for (int turn = 0; turn < 32; turn++) begin
      x = 2 * (turn % 8);
      y = turn / 8;
      set_fabric(300, 350, 100, 0);
      line_group(1, x, x, y);
      pinned_key = slot_after_pointer(0);
      if (four_pins) begin
        for (int k = 0; k < 4; k++) hit_line(pinned_key);
        while (stimulus.commands.size() != 0) @(negedge clk);
        wait_cycles(40);
        line_group(1, x + 1, x + 1, y);
      end else begin
        r = next_leaf();
        stimulus.send_explicit(r, stimulus.window_motion_pair(r, 16 * key_cx(pinned_key) + random_range(0, 1),
                                                              16 * key_cy(pinned_key) + random_range(0, 1), reference_of(pinned_key),
                                                              16 * (x + 1) + random_range(0, 1), 16 * y + random_range(0, 1), 0));
        model_lookup(line_key((picture_buffer + 1) % BUFFERS, x + 1, y));
      end
      hit_line(pinned_key);
      wait_quiet();
      pinned_key = -1;
      check_next_victim();
    end
    last_step_check();
    check_model_picture($sformatf("pinned line case %s", four_pins ? "with four pins" : "after a hit"));
  endtask

  // A pinned line just after the pointer. The blocker misses into the
  // pointer's line, one job pins the line after the next, and a group of
  // 'size' new misses must skip it. A group of three is a 2x2 block whose top
  // left line is the blocker's. A turn moves the pointer by an odd count,
  // with a single miss added where needed, so in 32 turns the pinned line
  // sits at every line once.
  task automatic pinned_gap_case(input int size);
    int reference;
    int x;
    int y;
    model_picture();
    for (int turn = 0; turn < 32; turn++) begin
      reference = 1 + turn / 16;
      x         = 2 * (turn % 8);
      y         = 4 * ((turn / 8) % 2);
      set_fabric(300, 350, 100, 0);
      line_group(reference, x, x, y);
      pinned_key = slot_after_pointer(1);
      hit_line(pinned_key);
      case (size)
        1: line_group(reference, x + 1, x + 1, y);
        2: line_group(reference, x, x + 1, y + 1);
        3: line_group(reference, x, x + 1, y, 1'b1);
        4: line_group(reference, x, x + 1, y + 2, 1'b1);
      endcase
      hit_line(pinned_key);
      if (size % 2 == 0) line_group(reference, x + 1, x + 1, y);
      wait_quiet();
      pinned_key = -1;
      check_next_victim();
    end
    last_step_check();
    check_model_picture($sformatf("pinned gap case with groups of %0d", size));
  endtask

  task automatic test_cache();
    pin_hold_case();
    cold_cache_explicit();
    cold_cache_angular();
    full_cache();
    replay_case(1'b0);
    replay_case(1'b1);
    pointer_case(1'b0);
    pointer_case(1'b1);
    pinned_line_case(1'b1);
    pinned_line_case(1'b0);
    for (int size = 1; size <= 4; size++) pinned_gap_case(size);
  endtask

  // --------------------------------------------------------------------------
  // trees: random coding trees, angular motion and the corner cases
  // --------------------------------------------------------------------------
  // Four 8x8 CUs of a quad split, the last angular: its corner is the first
  task automatic expect_model_motion(input model_motion_t expected, input string what);
    while (stimulus.commands.size() != 0) @(negedge clk);
    if (model.subblock[0][0] !== expected)
      fail("bench set-up: directed case does not take the intended motion",
           $sformatf("%s: model gives %s, intended %s", what, motion_text(model.subblock[0][0]), motion_text(expected)));
  endtask

  task automatic quad_corner_case();
    model_motion_t first;
    model_motion_t motion;
    stimulus.new_random_picture(16, 16);
    first    = MOTION_NONE;
    first.l0 = stimulus.local_list(0);
    first.l1 = stimulus.local_list(1);
    stimulus.send_explicit(region(0, 0, 8, 8), first);
    motion    = MOTION_NONE;
    motion.l0 = stimulus.local_list(0);
    stimulus.send_explicit(region(8, 0, 8, 8), motion);
    motion    = MOTION_NONE;
    motion.l1 = stimulus.local_list(1);
    stimulus.send_explicit(region(0, 8, 8, 8), motion);
    stimulus.policy.drop_percent = 0;
    stimulus.send_angular(region(8, 8, 8, 8));
    expect_model_motion(first, "quad split corner");
    wait_quiet();
  endtask

  // The first CU of a CTU whose corner lies in the CTU row above
  task automatic ctu_corner_case(input int size);
    model_motion_t corner;
    model_motion_t motion;
    stimulus.new_random_picture(128 + size, 128 + size);
    stimulus.send_plain(region(0, 0, 64, 64), KIND_INTRA);
    stimulus.send_plain(region(64, 0, 64, 64), KIND_INTRA);
    stimulus.send_plain(region(0, 64, 64, 64), KIND_INTRA);
    stimulus.send_plain(region(64, 64, 32, 32), KIND_INTRA);
    stimulus.send_plain(region(96, 64, 32, 32), KIND_INTRA);
    stimulus.send_plain(region(64, 96, 32, 32), KIND_INTRA);
    stimulus.send_plain(region(96, 96, 16, 16), KIND_INTRA);
    stimulus.send_plain(region(112, 96, 16, 16), KIND_INTRA);
    stimulus.send_plain(region(96, 112, 16, 16), KIND_INTRA);
    stimulus.send_plain(region(112, 112, 8, 8), KIND_INTRA);
    stimulus.send_plain(region(120, 112, 8, 8), KIND_INTRA);
    stimulus.send_plain(region(112, 120, 8, 8), KIND_INTRA);
    corner    = MOTION_NONE;
    corner.l0 = stimulus.local_list(0);
    corner.l1 = stimulus.local_list(1);
    stimulus.send_explicit(region(120, 120, 8, 8), corner);
    motion    = MOTION_NONE;
    motion.l0 = stimulus.local_list(0);
    stimulus.send_explicit(region(128, 0, size, 128), motion);
    motion    = MOTION_NONE;
    motion.l1 = stimulus.local_list(1);
    stimulus.send_explicit(region(0, 128, 128, size), motion);
    stimulus.policy.drop_percent = 0;
    stimulus.send_angular(region(128, 128, size, size));
    if (size == 8) expect_model_motion(corner, "CTU corner");
    wait_quiet();
  endtask

  // A 64x64 angular CU below two 64x64 areas of 8x8 CUs, so that every above
  // and above-right entry of its edge array holds its own motion
  task automatic large_angular_case(input int angular_index);
    model_motion_t motion;
    stimulus.new_random_picture(128, 128);
    for (int area = 0; area < 2; area++)
      for (int index = 0; index < 64; index++) begin
        int column;
        int row;
        column = {index[4], index[2], index[0]};
        row    = {index[5], index[3], index[1]};
        motion    = MOTION_NONE;
        motion.l0 = stimulus.local_list(0);
        if (index[0] ^ index[3]) motion.l1 = stimulus.local_list(1);
        stimulus.send_explicit(region(64 * area + 8 * column, 8 * row, 8, 8), motion);
      end
    stimulus.policy.drop_percent = 0;
    stimulus.send_angular(region(0, 64, 64, 64), angular_index);
    stimulus.send_plain(region(64, 64, 64, 64), KIND_INTRA);
    wait_quiet();
  endtask

  task automatic test_trees();
    int widths [3]  = '{256, 200, 136};
    int heights [3] = '{192, 136, 72};
    traffic_knobs();
    foreach (widths[k]) begin
      stimulus.policy              = realistic_policy();
      stimulus.policy.intra        = 15;
      stimulus.policy.explicit_uni = 25;
      stimulus.policy.explicit_bi  = 15;
      stimulus.policy.angular      = 45;
      stimulus.policy.mv_local     = 50;
      stimulus.policy.mv_palette   = 45;
      stimulus.policy.mv_wide      = 5;
      stimulus.policy.local_range  = 6;
      stimulus.policy.drop_percent = 10 * k;
      stimulus.new_random_picture(widths[k], heights[k]);
      stimulus.code_picture();
    end
    wait_quiet();
    stimulus.policy = realistic_policy();
    quad_corner_case();
    stimulus.policy = realistic_policy();
    ctu_corner_case(8);
    stimulus.policy = realistic_policy();
    ctu_corner_case(16);
    stimulus.policy = realistic_policy();
    large_angular_case(random_range(0, 4));
    stimulus.policy = realistic_policy();
    large_angular_case(7);
  endtask

  // --------------------------------------------------------------------------
  // rewrite: a new PICTURE after a buffer is rewritten under the same tag
  // --------------------------------------------------------------------------
  task automatic replay_captured();
    foreach (stimulus.captured[k]) stimulus.send(stimulus.captured[k].beat, stimulus.captured[k].tag);
  endtask

  task automatic test_rewrite();
    int l0_buffer [4];
    int l1_buffer [4];
    int swapped [4];
    traffic_knobs();
    stimulus.policy = realistic_policy();
    fixed_buffers(6, 10, l0_buffer, l1_buffer);
    stimulus.new_picture(128, 64, l0_buffer, l1_buffer);
    stimulus.captured.delete();
    stimulus.capturing = 1'b1;
    stimulus.code_picture();
    stimulus.capturing = 1'b0;
    wait_quiet();

    // Same buffers rewritten, same line addresses
    for (int b = 6; b < 14; b++) model.generation[b]++;
    stimulus.new_picture(128, 64, l0_buffer, l1_buffer);
    replay_captured();
    wait_quiet();

    // Same buffers unchanged: the cache must still start empty
    stimulus.new_picture(128, 64, l0_buffer, l1_buffer);
    replay_captured();
    wait_quiet();

    // Reference indices naming other buffers
    swapped = '{l0_buffer[1], l0_buffer[0], l0_buffer[3], l0_buffer[2]};
    stimulus.new_picture(128, 64, swapped, l0_buffer);
    replay_captured();
    wait_quiet();
  endtask

  // --------------------------------------------------------------------------
  // errors: ERROR events and the register map
  // --------------------------------------------------------------------------
  task automatic expect_error(input bit [3:0] bits, input string what);
    wait_quiet();
    if (model.error_bits !== bits) fail("bench set-up: error model out of step", what);
    expect_register(ADDRESS_ERROR, 32'(bits), what);
  endtask

  task automatic clear_errors(input bit [3:0] bits);
    register_write(ADDRESS_ERROR, 32'(bits) | (32'($urandom) & ~ERROR_MASK));
    model.error_bits &= ~bits;
  endtask

  task automatic check_register_map();
    bit [7:0]  unlisted [7] = '{8'h2C, 8'h30, 8'h3C, 8'h40, 8'h80, 8'hC4, 8'hFC};
    bit [31:0] value;
    for (bit [7:0] address = 0; address <= ADDRESS_COUNTER_CONTROL; address += 4)
      expect_register(address, register_reset_value(address), "reset value");
    register_write(ADDRESS_ID, ~ID_VALUE);
    expect_register(ADDRESS_ID, ID_VALUE, "ID ignores writes");
    register_write(ADDRESS_STATUS, 32'h0);
    expect_register(ADDRESS_STATUS, STATUS_IDLE, "STATUS ignores writes");
    for (bit [7:0] address = ADDRESS_CU_COUNT; address <= ADDRESS_STALL_COUNT; address += 4) begin
      register_write(address, $urandom | 1);
      expect_register(address, 32'h0, "counters ignore writes");
    end
    foreach (unlisted[k]) begin
      register_write(unlisted[k], $urandom | 1);
      expect_register(unlisted[k], 32'h0, "unlisted address");
    end
    register_write(ADDRESS_COUNTER_CONTROL, 32'hFFFF_FFFE);
    expect_register(ADDRESS_COUNTER_CONTROL, 32'h0, "COUNTER_CONTROL reads zero");
    set_fabric_base(32'hFFFF_FFFF);
    expect_register(ADDRESS_FABRIC_BASE, FABRIC_BASE_MASK, "FABRIC_BASE keeps bits 31:26");
    set_fabric_base(32'h03FF_FFFF);
    expect_register(ADDRESS_FABRIC_BASE, 32'h0, "FABRIC_BASE keeps bits 31:26");
    value = $urandom;
    set_fabric_base(value);
    expect_register(ADDRESS_FABRIC_BASE, value & FABRIC_BASE_MASK, "FABRIC_BASE keeps bits 31:26");
  endtask

  task automatic test_errors();
    bit [31:0]     value;
    model_motion_t motion;
    cu_fields_t    cu;
    traffic_knobs();
    stimulus.policy = realistic_policy();
    check_register_map();

    // Picture with one error event between CUs at a time
    stimulus.new_random_picture(128, 64);
    stimulus.plan_small_leaves();
    foreach (stimulus.leaves[k]) begin
      case (k)
        1: begin
          stimulus.send({OPCODE_RESERVED, 62'($urandom) << 30 | 62'($urandom)});
          expect_error(4'b0001, "reserved opcode");
          clear_errors(4'b0001);
          expect_error(4'b0000, "ERROR bit 0 cleared");
          stimulus.send_leaf(stimulus.leaves[k]);
        end
        2: begin
          stimulus.send(motion_beat(random_range(-8192, 8191), random_range(-8192, 8191), random_range(0, 3), stimulus.noise32()));
          expect_error(4'b0010, "MOTION beat that no CU expects");
          clear_errors(4'b0010);
          stimulus.send_leaf(stimulus.leaves[k]);
        end
        3: begin
          stimulus.send_plain(stimulus.leaves[k], KIND_RESERVED);
          expect_error(4'b0001, "CU of kind 3");
          clear_errors(4'b0001);
        end
        4: begin
          cu       = stimulus.cu_fields(stimulus.leaves[k], KIND_EXPLICIT);
          cu.lists = 2'b01;
          stimulus.send(cu_beat(cu, 20'(stimulus.noise32())));
          cu       = stimulus.cu_fields(stimulus.leaves[k], random_range(0, 3));
          stimulus.send(cu_beat(cu, 20'(stimulus.noise32())));
          stimulus.mark_coded(stimulus.leaves[k]);
          expect_error(4'b0010, "CU beat in the motion slot");
          clear_errors(4'b0010);
        end
        5: stimulus.send_plain(stimulus.leaves[k], KIND_EXPLICIT);
        default: stimulus.send_leaf(stimulus.leaves[k]);
      endcase
    end
    wait_quiet();

    // Angular CUs of 128 samples set no error
    stimulus.new_random_picture(256, 128);
    stimulus.send_angular(region(0, 0, 128, 128));
    expect_error(4'b0000, "angular CU of 128x128");
    stimulus.send_angular(region(128, 0, 64, 128));
    expect_error(4'b0000, "angular CU of 64x128");
    stimulus.send_angular(region(192, 0, 64, 64));
    stimulus.send_angular(region(192, 64, 64, 64));
    expect_error(4'b0000, "angular CU of 64x64");

    // Return beat with no line outstanding
    stray_beat_wanted = 1'b1;
    while (stray_beat_wanted || stray_beat_driven) @(negedge clk);
    expect_error(4'b1000, "return beat with no line outstanding");

    // Every event at once, then partial clears
    stimulus.new_random_picture(64, 64);
    stimulus.send({OPCODE_RESERVED, 62'($urandom)});
    stimulus.send(motion_beat(0, 0, 0, stimulus.noise32()));
    stimulus.send_angular(region(0, 0, 64, 64));
    expect_error(4'b1011, "three events");
    stimulus.new_random_picture(128, 128);
    stimulus.send_angular(region(0, 0, 128, 128));
    expect_error(4'b1011, "angular CU of 128x128 adds no event");
    clear_errors(4'b0101);
    expect_error(4'b1010, "bits 0 and 2 cleared");
    clear_errors(4'b1010);
    expect_error(4'b0000, "all bits cleared");

    // Counter clear after traffic
    stimulus.new_random_picture(128, 64);
    stimulus.code_picture();
    wait_quiet();
    check_counters("before the counter clear");
    clear_counters();
    for (bit [7:0] address = ADDRESS_CU_COUNT; address <= ADDRESS_STALL_COUNT; address += 4)
      expect_register(address, 32'h0, "counter cleared");
    stimulus.new_random_picture(64, 64);
    stimulus.code_picture();
  endtask

  // --------------------------------------------------------------------------
  // core_reset: rst_n alone in mid-traffic, at each handshake phase
  // --------------------------------------------------------------------------
  // Handshake phase from the port levels, read at a falling edge of reg_clk
  function automatic int handshake_phase();
    return reg_req ? (reg_ack ? 2 : 1) : (reg_ack ? 3 : 4);
  endfunction

  // Phase 3 is reached 1.5 ns after the edge at which the host sees reg_ack
  task automatic wait_phase(input int phase, input int delay);
    do @(negedge reg_clk); while (handshake_phase() != (phase == 3 ? 2 : phase));
    repeat (delay) begin
      @(negedge reg_clk);
      if (handshake_phase() != phase) fail("bench set-up: handshake left its phase early", $sformatf("phase %0d", phase));
    end
    if (phase == 3) #1.5;
    else #0.7;
    if (handshake_phase() != phase) fail("bench set-up: handshake not in its phase", $sformatf("phase %0d", phase));
  endtask

  function automatic bit [31:0] new_base(bit [31:0] old);
    bit [31:0] value;
    do value = $urandom & FABRIC_BASE_MASK; while (value == old);
    return value;
  endfunction

  task automatic core_reset_case(input int phase, input bit write, input bit late, input bit hold);
    bit [31:0] base_before;
    bit [31:0] base_after;
    bit [31:0] read_value;
    bit [31:0] value;
    bit        done;
    traffic_knobs();
    stimulus.policy = realistic_policy();
    base_before = new_base(32'h1);
    set_fabric_base(base_before);
    stimulus.new_random_picture(192, 128);
    stimulus.code_picture();
    wait_cycles(random_range(150, 600));

    base_after = new_base(base_before);
    if (write) allowed_bases |= 64'h1 << base_after[31:26];
    host_hold_after_ack = hold ? 8 : 0;
    ack_fall_free       = hold;
    done                = 1'b0;
    if (phase != 4) begin
      fork
        register_access(write, ADDRESS_FABRIC_BASE, base_after, read_value, done);
      join_none
      wait_phase(phase, late ? (access_edges_max > 3 ? access_edges_max - 3 : 0) : 0);
    end else begin
      wait_cycles(random_range(1, 40));
    end

    core_reset(random_range(4, 16), 1'b1, phase != 4);
    expect_counters_clear($sformatf("right after rst_n in phase %0d", phase));
    allowed_bases = 64'h1 | (write && (phase == 1 || hold) ? 64'h1 << base_after[31:26] : 64'h0);
    stimulus.code_picture();
    if (phase != 4) wait (done);
    host_hold_after_ack = 0;
    ack_fall_free       = 1'b0;

    register_read(ADDRESS_FABRIC_BASE, value);

    // A request cut before its acknowledge is done either before the reset
    // (undone, a read sees the old value) or after it
    if (write && phase == 1 && value !== 32'h0 && value !== base_after)
      fail("write pending at rst_n has a third outcome", $sformatf("FABRIC_BASE %08h, written %08h", value, base_after));
    if (write && phase != 1 && !hold && value !== 32'h0)
      fail("write acknowledged before rst_n survived the reset", $sformatf("FABRIC_BASE %08h", value));
    if (write && hold && value !== 32'h0 && value !== base_after)
      fail("write held over rst_n has a third outcome", $sformatf("FABRIC_BASE %08h", value));
    if (!write && phase == 1 && read_value !== 32'h0 && read_value !== base_before)
      fail("read pending at rst_n has a third outcome", $sformatf("read %08h, before %08h", read_value, base_before));
    if (!write && (phase == 2 || phase == 3) && read_value !== base_before)
      fail("read acknowledged before rst_n returned a wrong value", $sformatf("read %08h, expected %08h", read_value, base_before));
    allowed_bases = 64'h1 << value[31:26];
    wait_quiet();
    check_counters($sformatf("after rst_n in phase %0d", phase));
  endtask

  task automatic test_core_reset();
    bit [31:0] value;
    register_read(ADDRESS_ID, value);
    register_read(ADDRESS_ID, value);
    core_reset_case(1, 1'b1, 1'b0, 1'b0);
    core_reset_case(1, 1'b1, 1'b1, 1'b0);
    core_reset_case(2, 1'b1, 1'b0, 1'b0);
    core_reset_case(2, 1'b1, 1'b0, 1'b1);
    core_reset_case(3, 1'b1, 1'b0, 1'b0);
    core_reset_case(4, 1'b1, 1'b0, 1'b0);
    core_reset_case(1, 1'b0, 1'b1, 1'b0);
    core_reset_case(2, 1'b0, 1'b0, 1'b0);
    core_reset_case(3, 1'b0, 1'b0, 1'b0);
  endtask

  // --------------------------------------------------------------------------
  // port_reset: reg_rst_n alone while the core runs
  // --------------------------------------------------------------------------
  task automatic port_reset_case(input int phase, input bit late);
    bit [31:0] base_before;
    bit [31:0] base_after;
    bit [31:0] value;
    bit [31:0] unused;
    bit        done;
    register_read(ADDRESS_FABRIC_BASE, base_before);
    base_after = new_base(base_before);
    allowed_bases |= 64'h1 << base_after[31:26];
    done = 1'b0;
    fork
      register_access(1'b1, ADDRESS_FABRIC_BASE, base_after, unused, done);
    join_none
    if (phase == 4) wait (done);
    wait_phase(phase, late ? (access_edges_max > 3 ? access_edges_max - 3 : 0) : 0);
    port_reset(random_range(2, 5), 1'b1);
    register_read(ADDRESS_FABRIC_BASE, value);
    if (phase == 1 && value !== base_before && value !== base_after)
      fail("abandoned write left a third value", $sformatf("FABRIC_BASE %08h, before %08h, written %08h", value, base_before, base_after));
    if (phase != 1 && value !== base_after)
      fail("write acknowledged before reg_rst_n was lost", $sformatf("FABRIC_BASE %08h, written %08h", value, base_after));
    allowed_bases = 64'h1 << value[31:26];
  endtask

  // The host raises its request after edge e2, so the port samples it at e3
  task automatic port_reset_e3_access(input bit write);
    bit [31:0] value;
    bit [31:0] written;
    bit        done;
    written = $urandom & FABRIC_BASE_MASK;
    if (write) allowed_bases |= 64'h1 << written[31:26];
    port_reset(random_range(2, 5));
    register_access(write, write ? ADDRESS_FABRIC_BASE : ADDRESS_ID, written, value, done);
    if (!done) fail("access at e3 after reg_rst_n not completed");
    if (!write && value !== ID_VALUE) fail("read at e3 after reg_rst_n returned a wrong value", $sformatf("%08h", value));
    if (access_edges > access_edges_max)
      fail("access at e3 after reg_rst_n was not sampled at e3",
           $sformatf("%0d edges to reg_ack, at most %0d otherwise", access_edges, access_edges_max));
    if (write) begin
      expect_register(ADDRESS_FABRIC_BASE, written, "write at e3 after reg_rst_n");
      allowed_bases = 64'h1 << written[31:26];
    end
  endtask

  task automatic test_port_reset();
    bit [31:0] value;
    traffic_knobs();
    stimulus.policy = realistic_policy();
    for (int k = 0; k < 4; k++) register_read(ADDRESS_ID, value);
    stimulus.new_random_picture(256, 192);
    stimulus.code_picture();
    wait_cycles(300);
    port_reset_case(1, 1'b0);
    port_reset_case(1, 1'b1);
    port_reset_case(2, 1'b0);
    port_reset_case(3, 1'b0);
    port_reset_case(4, 1'b0);
    port_reset_e3_access(1'b0);
    port_reset_e3_access(1'b1);
    if (!work_pending()) fail("bench set-up: traffic ended before the register port resets");
  endtask

  // --------------------------------------------------------------------------
  // scenarios: cases found by the lookup-pipeline model
  // --------------------------------------------------------------------------
  int scenario_leaf = 0;

  function automatic region_t next_leaf();
    scenario_leaf++;
    return stimulus.leaves[scenario_leaf - 1];
  endfunction

  task automatic scenario_picture(output int buffer, input int list1_offset = 4);
    int l0_buffer [4];
    int l1_buffer [4];
    set_ports_ready();
    cmd_gap_percent = 0;
    set_fabric(4, 12, 100, 0);
    buffer = random_range(0, 15);
    fixed_buffers(buffer, buffer + list1_offset, l0_buffer, l1_buffer);
    stimulus.new_picture(256, 128, l0_buffer, l1_buffer);
    stimulus.plan_small_leaves();
    requests_per_key.delete();
    scenario_leaf = 0;
  endtask

  task automatic finish_picture();
    while (scenario_leaf < stimulus.leaves.size()) stimulus.send_plain(next_leaf(), KIND_INTRA);
    wait_quiet();
  endtask

  // One uni-predicted 8x8 CU whose window holds lines first_x to last_x of
  // line row y, or the 2x2 lines from (first_x, y) when block is set
  task automatic send_line_job(input int first_x, input int last_x, input int y, input bit block = 1'b0,
                               input int reference = 0);
    region_t r;
    int      window_x;
    int      window_y;
    r        = next_leaf();
    window_x = first_x == last_x ? 16 * first_x + random_range(0, 1) : 16 * first_x + 8;
    window_y = block ? 16 * y + 8 : 16 * y + random_range(0, 1);
    stimulus.send_explicit(r, stimulus.window_motion(r, window_x, window_y, reference));
  endtask

  // Mask-only deadlock: jobs A B, A, D, then C A with A at the pointer
  task automatic scenario_mask_only();
    int buffer;
    scenario_picture(buffer);
    send_line_job(5, 6, 2);
    send_line_job(5, 5, 2);
    send_line_job(9, 9, 2);
    wait_quiet();
    send_line_job(4, 5, 2);
    finish_picture();
    replay_case(random_range(0, 1));
  endtask

  // Pending limit: twelve new lines from an empty cache with the fabric
  // holding its returns, so the third group must wait for four lines
  task automatic scenario_pending_stall();
    int     buffer;
    longint requests_before;
    region_t r;
    scenario_picture(buffer);
    set_fabric(400, 400, 100, 0);
    send_line_job(3, 3, 1);
    send_line_job(6, 7, 1);
    finish_picture();

    scenario_picture(buffer);
    set_fabric(600, 600, 100, 40);
    requests_before    = requests_seen;
    ninth_request_base = requests_seen;
    ninth_lines_base   = lines_completed;
    ninth_completed    = -1;
    r = next_leaf();
    stimulus.send_explicit(r, stimulus.window_motion_bi(r, 8, 8));
    send_line_job(4, 5, 0, 1'b1);
    finish_picture();
    if (requests_seen - requests_before != 12)
      fail("pending-limit scenario did not request twelve lines", $sformatf("%0d requests", requests_seen - requests_before));
    if (ninth_completed < 4)
      fail("third group of four misses looked up before four lines returned",
           $sformatf("%0d lines complete at the ninth request", ninth_completed));
  endtask

  // Stepping B with no surviving candidate: 31 lines pinned or pending and
  // the only free line hit by the group that misses
  task automatic scenario_no_survivor();
    int buffer;
    int x_key;
    scenario_picture(buffer);
    set_fabric(200, 200, 100, 0);
    send_line_job(5, 6, 3);
    send_line_job(4, 5, 3);
    send_line_job(6, 7, 3);
    finish_picture();

    scenario_picture(buffer);
    for (int k = 9; k < 16; k++) send_line_job(k, k, 7);
    for (int block = 0; block < 6; block++)
      for (int k = 0; k < 4; k++) send_line_job(2 * block + k % 2, 2 * block + k % 2, k / 2);
    send_line_job(13, 13, 4);
    wait_quiet();
    set_fabric(1500, 1500, 100, 0);
    send_line_job(0, 1, 5, 1'b1);
    send_line_job(1, 2, 6, 1'b1);
    for (int block = 0; block < 6; block++) send_line_job(2 * block, 2 * block + 1, 0, 1'b1);
    send_line_job(13, 14, 4);
    finish_picture();
    x_key = line_key(buffer, 14, 4);
    $display("luma_inter_tb: no-survivor scenario, line %s requested %0d times", key_text(x_key), requests_per_key[x_key]);
  endtask

  task automatic test_scenarios();
    scenario_mask_only();
    scenario_pending_stall();
    scenario_no_survivor();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin : run
    void'($value$plusargs("test=%s", test_name));
    if (test_name.len() > 11 && test_name.substr(test_name.len() - 11, test_name.len() - 1) == "_stepping_b") begin
      stepping_b_rule = 1'b1;
      test_name       = test_name.substr(0, test_name.len() - 12);
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    stimulus.policy = realistic_policy();
    $display("luma_inter_tb: test %s, seed %0d, clk %0.3f ns", test_name, seed, period_ns);

    initial_reset();
    expect_counters_clear("after the first reset");
    case (test_name)
      "workload":   test_workload();
      "bipred":     test_bipred();
      "misses":     test_misses();
      "outside":    test_outside();
      "cache":      test_cache();
      "trees":      test_trees();
      "rewrite":    test_rewrite();
      "errors":     test_errors();
      "core_reset": test_core_reset();
      "port_reset": test_port_reset();
      "scenarios":  test_scenarios();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    wait_quiet(100);
    if (!picture_closing) foreach (model.picture_lines[key]) closing_needed[key] = 1;
    check_closed_picture();
    check_counters("end of run");
    expect_register(ADDRESS_STATUS, STATUS_IDLE, "idle at the end of the run");
    $display("luma_inter_tb: %0d cycles, %0d subblocks, %0d motion beats, %0d line requests, at most %0d outstanding",
             cycle, subblocks_seen, motion_beats_seen, requests_seen, max_outstanding_seen);
    $display("BENCH PASS");
    $finish;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  initial begin : watchdog
    forever begin
      @(negedge clk);
      if (work_pending() && cycle - last_progress > HANG_CYCLES)
        fail("watchdog: no transfer with work pending", $sformatf("%0d cycles since the last transfer", cycle - last_progress));
      if (cycle > RUN_CYCLES) fail("watchdog: run too long", $sformatf("%0d cycles", cycle));
    end
  end

endmodule
