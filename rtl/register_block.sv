// ============================================================================
// register_block.sv : register port, crossing, registers and counters
// ============================================================================
module register_block
  import luma_inter_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reg_clk,
  input  logic        port_rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,

  input  logic        event_cu,
  input  logic        event_subblock,
  input  logic [2:0]  event_hits,
  input  logic [2:0]  event_misses,
  input  logic [2:0]  event_replay,
  input  logic        event_stall,
  input  logic [3:0]  error_flags,
  input  logic        pipeline_idle,
  output logic [5:0]  fabric_base
);

  localparam logic [31:0] BLOCK_ID = 32'h4C55_0001;

  localparam logic [7:0] ADDRESS_ID              = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS          = 8'h04;
  localparam logic [7:0] ADDRESS_FABRIC_BASE     = 8'h08;
  localparam logic [7:0] ADDRESS_ERROR           = 8'h0C;
  localparam logic [7:0] ADDRESS_CU_COUNT        = 8'h10;
  localparam logic [7:0] ADDRESS_SUBBLOCK_COUNT  = 8'h14;
  localparam logic [7:0] ADDRESS_HIT_COUNT       = 8'h18;
  localparam logic [7:0] ADDRESS_MISS_COUNT      = 8'h1C;
  localparam logic [7:0] ADDRESS_REPLAY_COUNT    = 8'h20;
  localparam logic [7:0] ADDRESS_STALL_COUNT     = 8'h24;
  localparam logic [7:0] ADDRESS_COUNTER_CONTROL = 8'h28;

  // ==========================================================================
  // Port side (reg_clk)
  // ==========================================================================
  logic        request_seen;
  logic        request_level;
  logic        held_write;
  logic [7:0]  held_address;
  logic [31:0] held_write_data;
  logic        acknowledge_seen;
  logic [31:0] held_read_data;
  logic        acknowledge_level;

  synchronizer u_acknowledge_sync (
    .clk   (reg_clk),
    .rst_n (port_rst_n),
    .d     (acknowledge_level),
    .q     (acknowledge_seen)
  );

  // port_idle stands for ~request_level & ~reg_ack and resets low, so that a
  // port reset can only lower the load of the held words, which the core may
  // still use for an abandoned access. acknowledge_seen is high only after the
  // core has performed its access.
  logic request_start;
  logic request_done;
  logic request_level_next;
  logic acknowledge_next;
  logic port_idle;

  assign request_start      = port_idle & request_seen & ~acknowledge_seen;
  assign request_done       = request_level & acknowledge_seen;
  assign request_level_next = request_start | (request_level & ~acknowledge_seen);
  assign acknowledge_next   = request_done | (reg_ack & request_seen);

  // A new request starts only once the core has dropped the acknowledge of
  // the one before, which may be an access abandoned by a port reset
  always_ff @(posedge reg_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      request_seen  <= 1'b0;
      request_level <= 1'b0;
      reg_ack       <= 1'b0;
      port_idle     <= 1'b0;
      reg_rdata     <= '0;
    end else begin
      request_seen  <= reg_req;
      request_level <= request_level_next;
      reg_ack       <= acknowledge_next;
      port_idle     <= ~request_level_next & ~acknowledge_next;

      if (request_done && !held_write) begin
        reg_rdata <= held_read_data;
      end
    end
  end

  // Held words carry no reset, so an abandoned access never uses cleared words
  always_ff @(posedge reg_clk) begin
    if (request_start) begin
      held_write      <= reg_write;
      held_address    <= reg_addr;
      held_write_data <= reg_wdata;
    end
  end

  // ==========================================================================
  // Core side (clk)
  // ==========================================================================
  logic        request_synced;
  logic        request_idle;
  logic        access;
  logic        write_access;
  logic [31:0] read_word;
  logic        read_clk;

  synchronizer u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_level),
    .q     (request_synced)
  );

  // request_idle stands for ~acknowledge_level and resets low, so that a core
  // reset can only lower the read gate enable and the write strobes. A reset
  // that cleared acknowledge_level before request_synced would otherwise clock
  // held_read_data while the counters clear.
  assign access       = request_synced & request_idle;
  assign write_access = access & held_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge_level <= 1'b0;
      request_idle      <= 1'b0;
    end else begin
      acknowledge_level <= request_synced;
      request_idle      <= ~request_synced;
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    held_read_data <= read_word;
  end

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------
  logic       cu_event;
  logic       subblock_event;
  logic [2:0] hit_event;
  logic [2:0] miss_event;
  logic [2:0] replay_event;
  logic       stall_event;
  logic [3:0] error_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cu_event       <= 1'b0;
      subblock_event <= 1'b0;
      hit_event      <= '0;
      miss_event     <= '0;
      replay_event   <= '0;
      stall_event    <= 1'b0;
      error_event    <= '0;
    end else begin
      cu_event       <= event_cu;
      subblock_event <= event_subblock;
      hit_event      <= event_hits;
      miss_event     <= event_misses;
      replay_event   <= event_replay;
      stall_event    <= event_stall;
      error_event    <= error_flags;
    end
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  logic [3:0]  error_bits;
  logic [31:0] cu_count;
  logic [31:0] subblock_count;
  logic [31:0] hit_count;
  logic [31:0] miss_count;
  logic [31:0] replay_count;
  logic [31:0] stall_count;
  logic        clear_counters;
  logic        base_write;
  logic        base_clk;

  assign clear_counters = write_access & (held_address == ADDRESS_COUNTER_CONTROL) & held_write_data[0];
  assign base_write     = write_access & (held_address == ADDRESS_FABRIC_BASE);

  clock_gate u_base_gate (
    .clk         (clk),
    .enable      (base_write),
    .test_enable (scan_en),
    .gated_clk   (base_clk)
  );

  always_ff @(posedge base_clk or negedge rst_n) begin
    if (!rst_n) begin
      fabric_base <= '0;
    end else begin
      fabric_base <= held_write_data[31:26];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_bits <= '0;
    end else begin
      if (write_access && held_address == ADDRESS_ERROR) begin
        error_bits <= (error_bits & ~held_write_data[3:0]) | error_event;
      end else begin
        error_bits <= error_bits | error_event;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cu_count       <= '0;
      subblock_count <= '0;
      hit_count      <= '0;
      miss_count     <= '0;
      replay_count   <= '0;
      stall_count    <= '0;
    end else if (clear_counters) begin
      cu_count       <= '0;
      subblock_count <= '0;
      hit_count      <= '0;
      miss_count     <= '0;
      replay_count   <= '0;
      stall_count    <= '0;
    end else begin
      cu_count       <= cu_count + 32'(cu_event);
      subblock_count <= subblock_count + 32'(subblock_event);
      hit_count      <= hit_count + 32'(hit_event);
      miss_count     <= miss_count + 32'(miss_event);
      replay_count   <= replay_count + 32'(replay_event);
      stall_count    <= stall_count + 32'(stall_event);
    end
  end

  // --------------------------------------------------------------------------
  // Read mux
  // --------------------------------------------------------------------------
  always_comb begin
    case (held_address)
      ADDRESS_ID:             read_word = BLOCK_ID;
      ADDRESS_STATUS:         read_word = {31'd0, pipeline_idle};
      ADDRESS_FABRIC_BASE:    read_word = {fabric_base, 26'd0};
      ADDRESS_ERROR:          read_word = {28'd0, error_bits};
      ADDRESS_CU_COUNT:       read_word = cu_count;
      ADDRESS_SUBBLOCK_COUNT: read_word = subblock_count;
      ADDRESS_HIT_COUNT:      read_word = hit_count;
      ADDRESS_MISS_COUNT:     read_word = miss_count;
      ADDRESS_REPLAY_COUNT:   read_word = replay_count;
      ADDRESS_STALL_COUNT:    read_word = stall_count;
      default:                read_word = '0;
    endcase
  end

endmodule
