// ============================================================================
// field_builder.sv : subblock motion, jobs and neighbour write-back
// ============================================================================
module field_builder
  import luma_inter_pkg::*;
#(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             cu_valid,
  output logic             cu_ready,
  input  cu_t              cu,
  input  picture_t         picture,

  output logic             begin_valid,
  input  logic             begin_ready,
  output logic [7:0]       begin_x8,
  output logic [7:0]       begin_y8,
  output logic [2:0]       begin_log2_width,
  output logic [2:0]       begin_log2_height,
  output logic             begin_gather,
  output logic             begin_probe,

  input  logic             edge_valid,
  input  logic [7:0]       edge_index,
  input  motion_t          edge_entry,
  input  logic             edge_last,

  output logic             wb_valid,
  input  logic             wb_ready,
  output logic [8:0]       wb_x4,
  output logic [8:0]       wb_y4,
  output motion_t          wb_entry,
  output logic [1:0]       wb_run,

  output logic             job_valid,
  input  logic             job_ready,
  output job_t             job,

  output logic             sbm_valid,
  input  logic             sbm_ready,
  output subblock_motion_t sbm,

  output logic             idle
);

  localparam int      SLOTS          = 31;
  localparam motion_t DEFAULT_MOTION = motion_t'({31'd0, 1'b1, 30'd0});

  localparam logic [2:0] DIRECTION_HORIZONTAL      = 3'd0;
  localparam logic [2:0] DIRECTION_VERTICAL        = 3'd1;
  localparam logic [2:0] DIRECTION_HORIZONTAL_UP   = 3'd2;
  localparam logic [2:0] DIRECTION_HORIZONTAL_DOWN = 3'd3;
  localparam logic [2:0] DIRECTION_VERTICAL_RIGHT  = 3'd4;
  localparam logic [2:0] DIRECTION_NONE            = 3'd5;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DECIDE,
    STATE_SELECT,
    STATE_COLLECT,
    STATE_EMIT,
    STATE_WRITE_BACK,
    STATE_DRAIN,
    STATE_RESOLVE
  } state_t;

  // --------------------------------------------------------------------------
  // Job records
  // --------------------------------------------------------------------------
  function automatic job_t first_job(subblock_motion_t subblock, picture_t frame);
    logic         use_list1;
    list_motion_t list;
    job_t         result;
    use_list1     = !subblock.motion.l0.avail;
    list          = use_list1 ? subblock.motion.l1 : subblock.motion.l0;
    result.buffer = use_list1 ? frame.l1_buffer[list.refidx] : frame.l0_buffer[list.refidx];
    result.mvy    = list.mvy;
    result.mvx    = list.mvx;
    result.x8     = subblock.x8;
    result.y8     = subblock.y8;
    result.list   = use_list1;
    result.bi     = subblock.motion.l0.avail & subblock.motion.l1.avail;
    return result;
  endfunction

  // List 1 job of a bi-predicted subblock, waiting behind its list 0 job
  typedef struct packed {
    logic [3:0]         buffer;
    logic signed [13:0] mvy;
    logic signed [13:0] mvx;
    logic [7:0]         x8;
    logic [7:0]         y8;
  } second_job_t;

  function automatic second_job_t second_job(subblock_motion_t subblock, picture_t frame);
    second_job_t result;
    result.buffer = frame.l1_buffer[subblock.motion.l1.refidx];
    result.mvy    = subblock.motion.l1.mvy;
    result.mvx    = subblock.motion.l1.mvx;
    result.x8     = subblock.x8;
    result.y8     = subblock.y8;
    return result;
  endfunction

  // Slot of subblock (column, row) in the kept entries of a direction
  function automatic logic [4:0] direction_slot(
    logic [2:0] direction,
    logic [4:0] column,
    logic [4:0] row,
    logic [5:0] height4
  );
    case (direction)
      DIRECTION_HORIZONTAL:    return row;
      DIRECTION_VERTICAL:      return column;
      DIRECTION_HORIZONTAL_UP: return column - row + height4[5:1] - 5'd1;
      default:                 return column + row;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // CU record
  // --------------------------------------------------------------------------
  state_t     state;
  state_t     state_next;
  logic       accepting;
  logic       cu_fire;
  logic       current_clk;
  cu_t        current;
  logic [5:0] width4;
  logic [5:0] height4;
  logic [6:0] sides;
  logic       angular;
  logic       explicit;
  logic       single_pass;
  logic       resolve;
  logic       resolve_load;
  logic       resolve_final;
  logic       resolved_valid;

  assign cu_ready = accepting;
  assign cu_fire  = cu_valid & accepting;

  clock_gate u_current_gate (
    .clk         (clk),
    .enable      (cu_fire),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current <= cu;
  end

  assign width4   = 6'd2 << current.log2_width;
  assign height4  = 6'd2 << current.log2_height;
  assign sides    = {1'b0, width4} + {1'b0, height4};
  assign angular  = (current.kind == KIND_ANGULAR);
  assign explicit = (current.kind == KIND_EXPLICIT);

  // An edge of at most 31 entries fits the slot array, so it is kept whole
  // from one stream. An 8x8 CU has one subblock and resolves straight after
  // that stream.
  assign single_pass = (sides < 7'd16);
  assign resolve     = (current.log2_width == 3'd0) & (current.log2_height == 3'd0);

  // --------------------------------------------------------------------------
  // Neighbour unit start
  // --------------------------------------------------------------------------
  // An angular CU with a longer edge reads it twice. The first stream brings
  // only the nine probe entries that decide the kept directions, the second
  // the whole edge, which fills the gaps and keeps the chosen direction's
  // entries.
  logic decide_end;

  assign decide_end = (state == STATE_DECIDE) & edge_valid & edge_last & !single_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      begin_valid <= 1'b0;
    end else if (cu_fire || decide_end) begin
      begin_valid <= 1'b1;
    end else if (begin_ready) begin
      begin_valid <= 1'b0;
    end
  end

  assign begin_x8          = current.x8;
  assign begin_y8          = current.y8;
  assign begin_log2_width  = current.log2_width;
  assign begin_log2_height = current.log2_height;
  assign begin_gather      = angular;
  assign begin_probe       = angular & !single_pass & (state == STATE_DECIDE);

  // --------------------------------------------------------------------------
  // Edge entries
  // --------------------------------------------------------------------------
  // Entry sides - 1 - k is the left block k, entry sides the corner and
  // entry sides + 1 + k the above block k. A side exists only inside the
  // picture, and its entries count only where the CU beat marks them.
  logic [7:0] below_left_start;
  logic [7:0] above_right_start;
  logic [8:0] above_right_end;
  logic       left_exists;
  logic       above_exists;
  logic       mark;
  logic       available;

  assign below_left_start  = ({2'd0, width4} > {3'd0, current.below_left_count})
                           ? {2'd0, width4} - {3'd0, current.below_left_count} : 8'd0;
  assign above_right_start = {1'b0, sides} + {2'd0, width4} + 8'd1;
  assign above_right_end   = {1'b0, above_right_start} + {4'd0, current.above_right_count};
  assign left_exists       = (current.x8 != 8'd0);
  assign above_exists      = (current.y8 != 8'd0);

  always_comb begin
    if (edge_index < {2'd0, width4}) begin
      mark = left_exists & (edge_index >= below_left_start);
    end else if (edge_index < {1'b0, sides}) begin
      mark = left_exists & current.left_avail;
    end else if (edge_index == {1'b0, sides}) begin
      mark = left_exists & above_exists & current.corner_avail;
    end else if (edge_index < above_right_start) begin
      mark = above_exists & current.above_avail;
    end else begin
      mark = above_exists & ({1'b0, edge_index} < above_right_end);
    end
  end

  assign available = mark & (edge_entry.l0.avail | edge_entry.l1.avail);

  // --------------------------------------------------------------------------
  // Kept directions
  // --------------------------------------------------------------------------
  // The pairs of every direction form one chain of nine probe entries in
  // index order: left H/4 + W/8, left H/4, left H/8, left 0, corner, above 0,
  // above W/8, above W/4 and above W/4 + H/8. Each probe is compared with the
  // probe before it, before the gap fill.
  logic [3:0] probe;
  logic [7:0] probe_index;
  logic       probe_hit;
  logic       probe_differs;
  logic [2:0] probe_direction;
  motion_t    probe_entry;
  logic       probe_available;
  logic [4:0] kept;
  logic       probe_load;
  logic       probe_clk;

  assign probe_index = edge_probe_index(probe, width4, height4);

  always_comb begin
    case (probe)
      4'd1, 4'd2: probe_direction = DIRECTION_HORIZONTAL_DOWN;
      4'd3:       probe_direction = DIRECTION_HORIZONTAL;
      4'd4, 4'd5: probe_direction = DIRECTION_HORIZONTAL_UP;
      4'd6:       probe_direction = DIRECTION_VERTICAL;
      default:    probe_direction = DIRECTION_VERTICAL_RIGHT;
    endcase
  end

  assign probe_hit     = (state == STATE_DECIDE) & edge_valid & (edge_index == probe_index);
  assign probe_differs = available & probe_available & (edge_entry != probe_entry);
  assign probe_load    = cu_fire | probe_hit;

  clock_gate u_probe_gate (
    .clk         (clk),
    .enable      (probe_load),
    .test_enable (scan_en),
    .gated_clk   (probe_clk)
  );

  always_ff @(posedge probe_clk) begin
    if (cu_fire) begin
      probe           <= '0;
      probe_available <= 1'b0;
      kept            <= '0;
    end else begin
      probe           <= probe + 4'd1;
      probe_entry     <= edge_entry;
      probe_available <= available;
      if (probe != 4'd0 && probe_differs) begin
        kept[probe_direction] <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Direction selection
  // --------------------------------------------------------------------------
  logic [2:0] direction;
  logic [2:0] direction_pick;

  always_comb begin
    logic       found;
    logic [2:0] position;
    direction_pick = DIRECTION_NONE;
    found          = 1'b0;
    position       = 3'd0;
    for (int candidate = 0; candidate < 5; candidate++) begin
      if (kept[candidate]) begin
        if (!found) begin
          direction_pick = 3'(candidate);
        end
        if (position == current.angular_index) begin
          found = 1'b1;
        end
        position = position + 3'd1;
      end
    end
  end

  // Entries of the chosen direction, as a run of one parity from slot_base
  // upwards or downwards
  logic       slot_descending;
  logic [7:0] slot_base;
  logic [5:0] slot_count;

  always_ff @(posedge clk) begin
    if (state == STATE_SELECT) begin
      direction <= direction_pick;
      case (direction_pick)
        DIRECTION_HORIZONTAL: begin
          slot_descending <= 1'b1;
          slot_base       <= {1'b0, sides} - 8'd1;
          slot_count      <= {1'b0, height4[5:1]};
        end
        DIRECTION_VERTICAL: begin
          slot_descending <= 1'b0;
          slot_base       <= {1'b0, sides} + 8'd1;
          slot_count      <= {1'b0, width4[5:1]};
        end
        DIRECTION_HORIZONTAL_UP: begin
          slot_descending <= 1'b0;
          slot_base       <= {2'd0, width4} + 8'd2;
          slot_count      <= sides[6:1] - 6'd1;
        end
        DIRECTION_HORIZONTAL_DOWN: begin
          slot_descending <= 1'b1;
          slot_base       <= {1'b0, sides} - 8'd3;
          slot_count      <= sides[6:1] - 6'd1;
        end
        default: begin
          slot_descending <= 1'b0;
          slot_base       <= {1'b0, sides} + 8'd3;
          slot_count      <= (direction_pick == DIRECTION_VERTICAL_RIGHT) ? sides[6:1] - 6'd1 : 6'd0;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Gap fill and kept entries
  // --------------------------------------------------------------------------
  // An entry before the first available one takes list 0 with zero motion,
  // a later one the entry before it. Entries of a missing side are never
  // available and never read, so they run through the fill unchanged.
  logic             seen;
  motion_t          previous;
  motion_t          fill_entry;
  logic signed [8:0] slot_offset;
  logic             slot_member;
  logic [4:0]       slot;
  logic [SLOTS-1:0] array_write_enable;
  logic             collecting;
  logic             fill_load;
  logic             fill_clk;

  logic             filling;
  logic             whole_write;

  assign collecting  = (state == STATE_COLLECT) & edge_valid;
  assign whole_write = (state == STATE_DECIDE) & edge_valid & single_pass;
  assign filling     = collecting | whole_write;
  assign fill_entry  = available ? edge_entry : (seen ? previous : DEFAULT_MOTION);
  assign slot_offset = slot_descending ? $signed({1'b0, slot_base}) - $signed({1'b0, edge_index})
                                       : $signed({1'b0, edge_index}) - $signed({1'b0, slot_base});
  assign slot_member = (slot_offset >= 0) & !slot_offset[0] & (slot_offset[8:1] < {2'd0, slot_count});
  assign slot        = slot_offset[5:1];

  always_comb begin
    for (int index = 0; index < SLOTS; index++) begin
      array_write_enable[index] = (collecting & slot_member & (slot == 5'(index)))
                                | (whole_write & (edge_index[4:0] == 5'(index)));
    end
  end

  assign fill_load = cu_fire | (state == STATE_SELECT) | filling;

  clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_load),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    if (cu_fire || state == STATE_SELECT) begin
      seen <= 1'b0;
    end else begin
      seen     <= seen | available;
      previous <= fill_entry;
    end
  end

  // --------------------------------------------------------------------------
  // Subblock and write-back sequencer
  // --------------------------------------------------------------------------
  logic       issuing;
  logic       request;
  logic       pipe_advance;
  logic [5:0] sequence_x;
  logic [5:0] sequence_y;
  logic       sequence_column;
  logic       pair;
  logic [5:0] step;
  logic       emit_row_end;
  logic       emit_last;
  logic       write_back_last;

  assign issuing         = ((state == STATE_EMIT) & !resolved_valid)
                         | ((state == STATE_WRITE_BACK) & !begin_valid);
  assign request         = issuing & pipe_advance;
  assign pair            = (width4 != 6'd2);
  assign step            = pair ? 6'd4 : 6'd2;
  assign emit_row_end    = (sequence_x + step == width4);
  assign emit_last       = emit_row_end & (sequence_y + 6'd2 == height4);
  assign write_back_last = sequence_column & (sequence_y == height4 - 6'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_x      <= '0;
      sequence_y      <= '0;
      sequence_column <= 1'b0;
    end else if (cu_fire || state == STATE_SELECT) begin
      sequence_x      <= '0;
      sequence_y      <= '0;
      sequence_column <= 1'b0;
    end else if (request && state == STATE_EMIT) begin
      if (emit_last) begin
        sequence_x <= '0;
        sequence_y <= height4 - 6'd1;
      end else if (emit_row_end) begin
        sequence_x <= '0;
        sequence_y <= sequence_y + 6'd2;
      end else begin
        sequence_x <= sequence_x + step;
      end
    end else if (request) begin
      if (sequence_column) begin
        sequence_y <= sequence_y + 6'd1;
      end else if (sequence_x == width4 - 6'd1) begin
        sequence_column <= 1'b1;
        sequence_y      <= '0;
      end else begin
        sequence_x <= sequence_x + 6'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------
  logic stage_a_valid;
  logic stage_b_valid;

  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE: begin
        if (cu_fire) begin
          state_next = (cu.kind == KIND_ANGULAR) ? STATE_DECIDE : STATE_EMIT;
        end
      end
      STATE_DECIDE: begin
        if (edge_valid && edge_last) begin
          state_next = resolve ? STATE_RESOLVE : STATE_SELECT;
        end
      end
      STATE_SELECT: begin
        state_next = single_pass ? STATE_EMIT : STATE_COLLECT;
      end
      STATE_RESOLVE: begin
        if (resolve_load && resolve_final) begin
          state_next = STATE_IDLE;
        end
      end
      STATE_COLLECT: begin
        if (edge_valid && edge_last) begin
          state_next = STATE_EMIT;
        end
      end
      STATE_EMIT: begin
        if (request && emit_last) begin
          state_next = STATE_WRITE_BACK;
        end
      end
      STATE_WRITE_BACK: begin
        if (request && write_back_last) begin
          state_next = STATE_DRAIN;
        end
      end
      STATE_DRAIN: begin
        if (!stage_a_valid && !stage_b_valid && (!wb_valid || wb_ready)) begin
          state_next = STATE_IDLE;
        end
      end
      default: state_next = STATE_IDLE;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= STATE_IDLE;
      accepting <= 1'b0;
    end else begin
      state     <= state_next;
      accepting <= (state_next == STATE_IDLE);
    end
  end

  // --------------------------------------------------------------------------
  // Entry index pipeline
  // --------------------------------------------------------------------------
  logic            stage_a_write_back;
  logic            stage_a_pair;
  logic [1:0][4:0] stage_a_slot;
  logic [8:0]      stage_a_x4;
  logic [8:0]      stage_a_y4;
  logic            stage_b_write_back;
  logic            stage_b_pair;
  logic [1:0][4:0] stage_b_slot;
  logic [8:0]      stage_b_x4;
  logic [8:0]      stage_b_y4;
  logic            stage_a_clk;
  logic            stage_b_load;
  logic            stage_b_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_a_valid <= 1'b0;
      stage_b_valid <= 1'b0;
    end else if (pipe_advance) begin
      stage_a_valid <= request;
      stage_b_valid <= stage_a_valid;
    end
  end

  // Each stage loads only when a request enters it. The words of an empty
  // stage are never read, since every use is qualified by its valid bit.
  assign stage_b_load = pipe_advance & stage_a_valid;

  clock_gate u_stage_a_gate (
    .clk         (clk),
    .enable      (request),
    .test_enable (scan_en),
    .gated_clk   (stage_a_clk)
  );

  clock_gate u_stage_b_gate (
    .clk         (clk),
    .enable      (stage_b_load),
    .test_enable (scan_en),
    .gated_clk   (stage_b_clk)
  );

  // A whole edge is kept by entry index, a collected one by kept position
  function automatic logic [4:0] array_slot(
    logic [4:0] position,
    logic       whole,
    logic       descending,
    logic [4:0] base
  );
    if (!whole) begin
      return position;
    end else if (descending) begin
      return base - {position[3:0], 1'b0};
    end else begin
      return base + {position[3:0], 1'b0};
    end
  endfunction

  always_ff @(posedge stage_a_clk) begin
    stage_a_write_back  <= (state == STATE_WRITE_BACK);
    stage_a_pair        <= (state == STATE_EMIT) & pair;
    stage_a_slot[0]     <= array_slot(direction_slot(direction, sequence_x[5:1], sequence_y[5:1], height4),
                                      single_pass, slot_descending, slot_base[4:0]);
    stage_a_slot[1]     <= array_slot(direction_slot(direction, sequence_x[5:1] + 5'd1, sequence_y[5:1], height4),
                                      single_pass, slot_descending, slot_base[4:0]);
    stage_a_x4          <= {current.x8, 1'b0} + {3'd0, sequence_x};
    stage_a_y4          <= {current.y8, 1'b0} + {3'd0, sequence_y};
  end

  always_ff @(posedge stage_b_clk) begin
    stage_b_write_back <= stage_a_write_back;
    stage_b_pair       <= stage_a_pair;
    stage_b_slot       <= stage_a_slot;
    stage_b_x4         <= stage_a_x4;
    stage_b_y4         <= stage_a_y4;
  end

  // --------------------------------------------------------------------------
  // Kept entries of the chosen direction
  // --------------------------------------------------------------------------
  motion_t [1:0]   array_entry;
  logic [1:0][4:0] array_read;
  logic [4:0]      resolve_slot;

  // The kept entry of an 8x8 CU, by direction
  always_comb begin
    case (direction_pick)
      DIRECTION_HORIZONTAL:      resolve_slot = 5'd3;
      DIRECTION_VERTICAL:        resolve_slot = 5'd5;
      DIRECTION_HORIZONTAL_UP:   resolve_slot = 5'd4;
      DIRECTION_HORIZONTAL_DOWN: resolve_slot = 5'd1;
      default:                   resolve_slot = 5'd7;
    endcase
  end

  assign array_read[0] = (state == STATE_RESOLVE) ? resolve_slot : stage_b_slot[0];
  assign array_read[1] = stage_b_slot[1];

  motion_file #(
    .ENTRIES    (SLOTS),
    .READ_PORTS (2),
    .INDEX_BITS (5)
  ) u_edge_array (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (array_write_enable),
    .write_entry  (fill_entry),
    .read_index   (array_read),
    .read_entry   (array_entry)
  );

  // --------------------------------------------------------------------------
  // 8x8 angular CUs
  // --------------------------------------------------------------------------
  // The one subblock's motion is written back as one run over the CU's three
  // diagonals and waits for the queue in a register of its own, so the next
  // CU can start at once. On the bottom row of a CTU the second block takes
  // a beat of its own for the above-row SRAMs.
  subblock_motion_t resolved;
  motion_t          resolve_motion;
  logic             resolve_second;
  logic             resolve_entry_load;
  logic             resolve_clk;
  logic             write_resolved;

  assign resolve_motion     = (direction_pick == DIRECTION_NONE) ? DEFAULT_MOTION : array_entry[0];
  assign resolve_final      = resolve_second | (current.y8[3:0] != 4'hF);
  assign resolve_load       = (state == STATE_RESOLVE) & (!wb_valid | wb_ready)
                            & (resolve_second | !resolved_valid | write_resolved);
  assign resolve_entry_load = resolve_load & !resolve_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resolve_second <= 1'b0;
      resolved_valid <= 1'b0;
    end else begin
      if (resolve_load) begin
        resolve_second <= !resolve_final;
      end
      if (resolve_entry_load) begin
        resolved_valid <= 1'b1;
      end else if (write_resolved) begin
        resolved_valid <= 1'b0;
      end
    end
  end

  clock_gate u_resolve_gate (
    .clk         (clk),
    .enable      (resolve_entry_load),
    .test_enable (scan_en),
    .gated_clk   (resolve_clk)
  );

  always_ff @(posedge resolve_clk) begin
    resolved <= '{x8: current.x8, y8: current.y8, motion: resolve_motion};
  end

  // --------------------------------------------------------------------------
  // Subblock queue and write-back
  // --------------------------------------------------------------------------
  motion_t                      first_motion;
  motion_t                      second_motion;
  logic                         emission_fits;
  logic                         write_first;
  logic                         write_second;
  subblock_motion_t             first_entry;
  subblock_motion_t             second_entry;
  logic [$clog2(QUEUE_DEPTH):0] queue_space;
  logic                         job_head_valid;
  subblock_motion_t             job_head;
  logic                         job_pop;
  logic                         motion_head_valid;
  subblock_motion_t             motion_head;
  logic                         motion_pop;
  logic                         write_back_load;
  logic                         write_back_clk;

  always_comb begin
    first_motion  = '0;
    second_motion = '0;
    if (angular && direction == DIRECTION_NONE) begin
      first_motion  = DEFAULT_MOTION;
      second_motion = DEFAULT_MOTION;
    end else if (angular) begin
      first_motion  = array_entry[0];
      second_motion = array_entry[1];
    end else if (explicit) begin
      first_motion  = current.explicit_motion;
      second_motion = current.explicit_motion;
    end
  end

  assign emission_fits   = (queue_space >= (stage_b_pair ? 2 : 1));
  assign write_first     = stage_b_valid & !stage_b_write_back & emission_fits;
  assign write_second    = write_first & stage_b_pair;
  assign write_back_load = stage_b_valid & stage_b_write_back & (!wb_valid | wb_ready);
  assign pipe_advance    = !stage_b_valid | write_first | write_back_load;
  assign write_resolved  = resolved_valid & (queue_space != '0) & !write_first;

  assign first_entry  = '{x8: stage_b_x4[8:1],        y8: stage_b_y4[8:1], motion: first_motion};
  assign second_entry = '{x8: stage_b_x4[8:1] + 8'd1, y8: stage_b_y4[8:1], motion: second_motion};

  subblock_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .write_first       (write_first | write_resolved),
    .write_second      (write_second),
    .first_entry       (write_resolved ? resolved : first_entry),
    .second_entry      (second_entry),
    .space             (queue_space),
    .job_head_valid    (job_head_valid),
    .job_head          (job_head),
    .job_pop           (job_pop),
    .motion_head_valid (motion_head_valid),
    .motion_head       (motion_head),
    .motion_pop        (motion_pop)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
    end else if (write_back_load || resolve_load) begin
      wb_valid <= 1'b1;
    end else if (wb_ready) begin
      wb_valid <= 1'b0;
    end
  end

  clock_gate u_write_back_gate (
    .clk         (clk),
    .enable      (write_back_load | resolve_load),
    .test_enable (scan_en),
    .gated_clk   (write_back_clk)
  );

  // A resolved CU writes from its bottom-left block up to its top-right one
  always_ff @(posedge write_back_clk) begin
    if (state == STATE_RESOLVE) begin
      wb_x4    <= {current.x8, resolve_second};
      wb_y4    <= {current.y8, 1'b1};
      wb_entry <= resolve_motion;
      wb_run   <= resolve_second ? 2'd0 : 2'd2;
    end else begin
      wb_x4    <= stage_b_x4;
      wb_y4    <= stage_b_y4;
      wb_entry <= first_motion;
      wb_run   <= 2'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Job output
  // --------------------------------------------------------------------------
  // The first job of an explicit CU that finds the job side empty is loaded
  // straight from the CU record, and its subblock is dropped from the queue
  // when it arrives there.
  logic             job_load;
  logic             job_second_valid;
  logic             job_skip;
  logic             bypass;
  logic             job_update;
  logic             job_clk;
  logic             job_second_update;
  logic             job_second_clk;
  second_job_t      job_second;
  subblock_motion_t cu_subblock;

  assign cu_subblock = '{x8: cu.x8, y8: cu.y8, motion: cu.explicit_motion};
  assign job_load    = !job_valid | job_ready;
  assign bypass      = cu_fire & (cu.kind == KIND_EXPLICIT) & job_load
                     & !job_second_valid & !job_head_valid & !job_skip & !resolved_valid;
  assign job_pop     = job_load & !job_second_valid & job_head_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_valid        <= 1'b0;
      job_second_valid <= 1'b0;
      job_skip         <= 1'b0;
    end else if (job_load) begin
      if (job_second_valid) begin
        job_valid        <= 1'b1;
        job_second_valid <= 1'b0;
      end else if (bypass) begin
        job_valid        <= 1'b1;
        job_second_valid <= cu.explicit_motion.l0.avail & cu.explicit_motion.l1.avail;
        job_skip         <= 1'b1;
      end else if (job_head_valid && job_skip) begin
        job_valid <= 1'b0;
        job_skip  <= 1'b0;
      end else if (job_head_valid) begin
        job_valid        <= job_head.motion.l0.avail | job_head.motion.l1.avail;
        job_second_valid <= job_head.motion.l0.avail & job_head.motion.l1.avail;
      end else begin
        job_valid <= 1'b0;
      end
    end
  end

  // The job word also loads when a queue head is dropped after a bypass
  assign job_update        = job_load & (job_second_valid | bypass | job_head_valid);
  assign job_second_update = job_load & !job_second_valid & (bypass | job_head_valid);

  clock_gate u_job_gate (
    .clk         (clk),
    .enable      (job_update),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  clock_gate u_job_second_gate (
    .clk         (clk),
    .enable      (job_second_update),
    .test_enable (scan_en),
    .gated_clk   (job_second_clk)
  );

  always_ff @(posedge job_clk) begin
    if (job_second_valid) begin
      job <= '{buffer: job_second.buffer, mvy: job_second.mvy, mvx: job_second.mvx,
               x8: job_second.x8, y8: job_second.y8, list: 1'b1, bi: 1'b1};
    end else if (bypass) begin
      job <= first_job(cu_subblock, picture);
    end else begin
      job <= first_job(job_head, picture);
    end
  end

  always_ff @(posedge job_second_clk) begin
    if (bypass) begin
      job_second <= second_job(cu_subblock, picture);
    end else begin
      job_second <= second_job(job_head, picture);
    end
  end

  // --------------------------------------------------------------------------
  // Motion record output
  // --------------------------------------------------------------------------
  logic motion_load;
  logic motion_clk;

  assign motion_load = !sbm_valid | sbm_ready;
  assign motion_pop  = motion_load & motion_head_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sbm_valid <= 1'b0;
    end else if (motion_load) begin
      sbm_valid <= motion_head_valid;
    end
  end

  clock_gate u_motion_gate (
    .clk         (clk),
    .enable      (motion_pop),
    .test_enable (scan_en),
    .gated_clk   (motion_clk)
  );

  always_ff @(posedge motion_clk) begin
    sbm <= motion_head;
  end

  assign idle = (state == STATE_IDLE) & !job_valid & !job_second_valid & !sbm_valid
              & !job_head_valid & !motion_head_valid & !resolved_valid;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  always_comb begin
    if (rst_n && edge_valid) begin
      edge_only_when_gathering : assert final (state == STATE_DECIDE || state == STATE_COLLECT);
    end
    if (rst_n && cu_fire && cu.kind == KIND_EXPLICIT) begin
      explicit_uses_a_list : assert final (cu.explicit_motion.l0.avail | cu.explicit_motion.l1.avail);
    end
  end

endmodule
