// ============================================================================
// neighbor_unit.sv : diagonal motion store and above-row SRAMs
// ============================================================================
module neighbor_unit
  import luma_inter_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       begin_valid,
  output logic       begin_ready,
  input  logic [7:0] begin_x8,
  input  logic [7:0] begin_y8,
  input  logic [2:0] begin_log2_width,
  input  logic [2:0] begin_log2_height,
  input  logic       begin_gather,
  input  logic       begin_probe,

  output logic       edge_valid,
  output logic [7:0] edge_index,
  output motion_t    edge_entry,
  output logic       edge_last,

  input  logic       wb_valid,
  output logic       wb_ready,
  input  logic [8:0] wb_x4,
  input  logic [8:0] wb_y4,
  input  motion_t    wb_entry,
  input  logic [1:0] wb_run,

  output logic       idle
);

  // The store holds diagonals d = -32 to 31 in a ring of 64 entries and
  // d = 32 in an entry of its own. A new CTU moves the ring by half a turn,
  // which is the shift by 32, so only the new corner is copied.
  localparam int RING_ENTRIES = 64;
  localparam int TOP_SLOT     = RING_ENTRIES;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_SEED,
    STATE_SETTLE,
    STATE_STREAM
  } state_t;

  state_t state;
  state_t state_next;
  logic   accepting;

  // --------------------------------------------------------------------------
  // CU start and CTU change
  // --------------------------------------------------------------------------
  logic       ctu_known;
  logic [3:0] ctu_x;
  logic [3:0] ctu_y;
  logic       ring_half;
  logic       gather_pending;
  logic       begin_fire;
  logic       new_ctu;
  logic       begin_clk;

  assign begin_fire = begin_valid & accepting;
  assign new_ctu    = !ctu_known
                    | (begin_x8[7:4] != ctu_x)
                    | (begin_y8[7:4] != ctu_y);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctu_known <= 1'b0;
      ring_half <= 1'b0;
    end else if (begin_fire) begin
      ctu_known <= 1'b1;
      ring_half <= ring_half ^ new_ctu;
    end
  end

  clock_gate u_begin_gate (
    .clk         (clk),
    .enable      (begin_fire),
    .test_enable (scan_en),
    .gated_clk   (begin_clk)
  );

  always_ff @(posedge begin_clk) begin
    ctu_x          <= begin_x8[7:4];
    ctu_y          <= begin_y8[7:4];
    gather_pending <= begin_gather;
  end

  // --------------------------------------------------------------------------
  // Edge stream geometry
  // --------------------------------------------------------------------------
  // Entry 0 is the lowest below-left entry, W/4 + H/4 diagonals below the
  // CU's corner. A probe stream brings the nine probe entries alone.
  logic signed [7:0] begin_diagonal;
  logic        [5:0] begin_last_quarter;
  logic        [5:0] begin_width4;
  logic        [5:0] begin_height4;
  logic        [7:0] begin_index;

  always_comb begin
    begin_last_quarter = (6'd1 << begin_log2_height) + (6'd1 << begin_log2_width);
    begin_width4       = 6'd2 << begin_log2_width;
    begin_height4      = 6'd2 << begin_log2_height;
    begin_index        = begin_probe ? edge_probe_index(4'd0, begin_width4, begin_height4) : 8'd0;
    begin_diagonal     = $signed({3'd0, begin_x8[3:0], 1'b0})
                       - $signed({3'd0, begin_y8[3:0], 1'b0})
                       - $signed({1'b0, begin_last_quarter, 1'b0});
  end

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------
  logic              stream_active;
  logic signed [7:0] stream_diagonal;
  logic        [7:0] stream_index;
  logic        [7:0] stream_index_next;
  logic        [5:0] stream_last_quarter;
  logic              stream_at_last;
  logic              stream_probe;
  logic        [3:0] stream_probe_count;
  logic        [2:0] stream_log2_width;
  logic        [2:0] stream_log2_height;
  logic signed [7:0] stream_origin;
  logic        [4:0] seed_column;
  logic              seed_valid_1;
  logic              seed_valid_2;
  logic        [4:0] seed_column_1;
  logic        [4:0] seed_column_2;
  logic              diagonal_clk;
  logic              seed_clk_1;
  logic              seed_clk_2;

  assign stream_active  = (state == STATE_STREAM);
  assign stream_at_last = stream_probe ? (stream_probe_count == 4'd8)
                                       : (stream_index == {stream_last_quarter, 2'b00});

  always_comb begin
    stream_index_next = stream_index + 8'd1;
    if (stream_probe) begin
      stream_index_next = edge_probe_index(stream_probe_count + 4'd1,
                                           6'd2 << stream_log2_width,
                                           6'd2 << stream_log2_height);
    end
  end

  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE: begin
        if (begin_fire && new_ctu) begin
          state_next = STATE_SEED;
        end else if (begin_fire && begin_gather) begin
          state_next = STATE_STREAM;
        end
      end
      STATE_SEED: begin
        if (seed_column == 5'd31) begin
          state_next = STATE_SETTLE;
        end
      end
      STATE_SETTLE: begin
        // Wait for the last seed write, which uses the shared write bus
        if (!seed_valid_1) begin
          state_next = gather_pending ? STATE_STREAM : STATE_IDLE;
        end
      end
      STATE_STREAM: begin
        if (stream_at_last) begin
          state_next = STATE_IDLE;
        end
      end
      default: state_next = STATE_IDLE;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= STATE_IDLE;
      accepting    <= 1'b0;
      seed_column        <= '0;
      stream_index       <= '0;
      stream_probe_count <= '0;
    end else begin
      state     <= state_next;
      accepting <= (state_next == STATE_IDLE);

      if (state == STATE_SEED) begin
        seed_column <= seed_column + 5'd1;
      end

      if (begin_fire) begin
        stream_index       <= begin_index;
        stream_probe_count <= '0;
      end else if (stream_active) begin
        stream_index       <= stream_index_next;
        stream_probe_count <= stream_probe_count + 4'd1;
      end
    end
  end

  always_ff @(posedge begin_clk) begin
    stream_last_quarter <= begin_last_quarter;
    stream_probe        <= begin_probe;
    stream_log2_width   <= begin_log2_width;
    stream_log2_height  <= begin_log2_height;
    stream_origin       <= begin_diagonal;
  end

  clock_gate u_diagonal_gate (
    .clk         (clk),
    .enable      (begin_fire | stream_active),
    .test_enable (scan_en),
    .gated_clk   (diagonal_clk)
  );

  always_ff @(posedge diagonal_clk) begin
    if (begin_fire) begin
      stream_diagonal <= begin_diagonal + $signed(begin_index);
    end else begin
      stream_diagonal <= stream_origin + $signed(stream_index_next);
    end
  end

  // A write-back beat goes first, since both use the store's write bus
  assign begin_ready = accepting & !wb_valid;
  assign wb_ready    = accepting;

  // --------------------------------------------------------------------------
  // Above-row SRAMs
  // --------------------------------------------------------------------------
  logic        wb_fire;
  logic        row_write;
  logic        row_read;
  logic [8:0]  row_read_address;
  logic [31:0] row_read_data_l0;
  logic [31:0] row_read_data_l1;
  motion_t     row_motion;

  assign wb_fire   = wb_valid & accepting;
  assign row_write = wb_fire & (wb_y4[4:0] == 5'd31);

  always_comb begin
    row_read         = (state == STATE_SEED);
    row_read_address = {ctu_x, seed_column};
    if (stream_active) begin
      row_read         = (stream_diagonal > 8'sd32);
      row_read_address = {ctu_x, 5'd0} + 9'(stream_diagonal) - 9'd1;
    end
  end

  sram_512x32 u_above_l0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (row_write),
    .write_address (wb_x4),
    .write_data    ({1'b0, wb_entry.l0}),
    .read_enable   (row_read),
    .read_address  (row_read_address),
    .read_data     (row_read_data_l0)
  );

  sram_512x32 u_above_l1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (row_write),
    .write_address (wb_x4),
    .write_data    ({1'b0, wb_entry.l1}),
    .read_enable   (row_read),
    .read_address  (row_read_address),
    .read_data     (row_read_data_l1)
  );

  assign row_motion = {row_read_data_l1[30:0], row_read_data_l0[30:0]};

  // --------------------------------------------------------------------------
  // Seed pipeline
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_valid_1 <= 1'b0;
      seed_valid_2 <= 1'b0;
    end else begin
      seed_valid_1 <= (state == STATE_SEED);
      seed_valid_2 <= seed_valid_1;
    end
  end

  clock_gate u_seed_gate_1 (
    .clk         (clk),
    .enable      (state == STATE_SEED),
    .test_enable (scan_en),
    .gated_clk   (seed_clk_1)
  );

  clock_gate u_seed_gate_2 (
    .clk         (clk),
    .enable      (seed_valid_1),
    .test_enable (scan_en),
    .gated_clk   (seed_clk_2)
  );

  always_ff @(posedge seed_clk_1) begin
    seed_column_1 <= seed_column;
  end

  always_ff @(posedge seed_clk_2) begin
    seed_column_2 <= seed_column_1;
  end

  // --------------------------------------------------------------------------
  // Store write bus
  // --------------------------------------------------------------------------
  logic signed [5:0]        wb_diagonal;
  motion_t                  store_write_entry;
  logic        [6:0]        store_write_slot;
  logic                     store_write;
  logic        [TOP_SLOT:0] store_write_enable;
  logic        [6:0]        store_read_slot;
  motion_t                  store_read_entry;
  motion_t                  store_top_entry;

  assign wb_diagonal = $signed({1'b0, wb_x4[4:0]}) - $signed({1'b0, wb_y4[4:0]});

  always_comb begin
    store_write_entry = wb_entry;
    store_write_slot  = {1'b0, wb_diagonal[5] ^ ring_half, wb_diagonal[4:0]};
    store_write       = wb_fire;
    if (begin_fire && new_ctu) begin
      // New corner d = 0 takes the old d = 32, in the slot of the new offset
      store_write_entry = store_top_entry;
      store_write_slot  = {1'b0, ~ring_half, 5'd0};
      store_write       = 1'b1;
    end else if (seed_valid_2) begin
      store_write_entry = row_motion;
      store_write       = 1'b1;
      if (seed_column_2 == 5'd31) begin
        store_write_slot = 7'(TOP_SLOT);
      end else begin
        store_write_slot = {1'b0, ring_half, seed_column_2 + 5'd1};
      end
    end
  end

  // A write-back run also takes the next one or two diagonals
  logic [5:0] run_slot_1;
  logic [5:0] run_slot_2;

  assign run_slot_1 = store_write_slot[5:0] + 6'd1;
  assign run_slot_2 = store_write_slot[5:0] + 6'd2;

  always_comb begin
    store_write_enable = '0;
    store_write_enable[store_write_slot] = store_write;
    if (wb_fire && wb_run != 2'd0) begin
      store_write_enable[{1'b0, run_slot_1}] = 1'b1;
    end
    if (wb_fire && wb_run == 2'd2) begin
      store_write_enable[{1'b0, run_slot_2}] = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Store and edge stream
  // --------------------------------------------------------------------------
  logic              stream_valid_1;
  logic        [7:0] stream_index_1;
  logic              stream_last_1;
  logic signed [7:0] stream_diagonal_1;
  logic              stream_above_1;
  logic              stream_valid_2;
  logic        [7:0] stream_index_2;
  logic              stream_last_2;
  logic              stream_above_2;
  motion_t           stream_entry_2;
  logic              stream_clk_1;
  logic              stream_clk_2;

  always_comb begin
    store_read_slot = {1'b0, stream_diagonal_1[5] ^ ring_half, stream_diagonal_1[4:0]};
    if (stream_diagonal_1 == 8'sd32) begin
      store_read_slot = 7'(TOP_SLOT);
    end
  end

  // Port 1 reads d = 32 at a fixed index, which costs no logic
  motion_file #(
    .ENTRIES    (TOP_SLOT + 1),
    .READ_PORTS (2),
    .INDEX_BITS (7)
  ) u_store (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (store_write_enable),
    .write_entry  (store_write_entry),
    .read_index   ({7'(TOP_SLOT), store_read_slot}),
    .read_entry   ({store_top_entry, store_read_entry})
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_valid_1 <= 1'b0;
      stream_valid_2 <= 1'b0;
    end else begin
      stream_valid_1 <= stream_active;
      stream_valid_2 <= stream_valid_1;
    end
  end

  clock_gate u_stream_gate_1 (
    .clk         (clk),
    .enable      (stream_active),
    .test_enable (scan_en),
    .gated_clk   (stream_clk_1)
  );

  clock_gate u_stream_gate_2 (
    .clk         (clk),
    .enable      (stream_valid_1),
    .test_enable (scan_en),
    .gated_clk   (stream_clk_2)
  );

  always_ff @(posedge stream_clk_1) begin
    stream_index_1    <= stream_index;
    stream_last_1     <= stream_at_last;
    stream_diagonal_1 <= stream_diagonal;
    stream_above_1    <= (stream_diagonal > 8'sd32);
  end

  always_ff @(posedge stream_clk_2) begin
    stream_index_2 <= stream_index_1;
    stream_last_2  <= stream_last_1;
    stream_above_2 <= stream_above_1;
    stream_entry_2 <= store_read_entry;
  end

  assign edge_valid = stream_valid_2;
  assign edge_index = stream_index_2;
  assign edge_last  = stream_last_2;
  assign edge_entry = stream_above_2 ? row_motion : stream_entry_2;

  assign idle = (state == STATE_IDLE) & !stream_valid_1 & !stream_valid_2;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  always_comb begin
    if (rst_n && wb_fire && wb_run != 2'd0) begin
      run_inside_ring : assert final (!(begin_fire && new_ctu) && !seed_valid_2 && wb_run != 2'd3);
    end
  end

endmodule
