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

  input  logic             edge_valid,
  input  logic [6:0]       edge_index,
  input  motion_t          edge_entry,
  input  logic             edge_last,

  output logic             wb_valid,
  input  logic             wb_ready,
  output logic [8:0]       wb_x4,
  output logic [8:0]       wb_y4,
  output motion_t          wb_entry,

  output logic             job_valid,
  input  logic             job_ready,
  output job_t             job,

  output logic             sbm_valid,
  input  logic             sbm_ready,
  output subblock_motion_t sbm,

  output logic             idle
);

  localparam int      EDGE_ENTRIES   = 65;
  localparam motion_t DEFAULT_MOTION = motion_t'({31'd0, 1'b1, 30'd0});

  localparam logic [2:0] DIRECTION_HORIZONTAL     = 3'd0;
  localparam logic [2:0] DIRECTION_VERTICAL       = 3'd1;
  localparam logic [2:0] DIRECTION_HORIZONTAL_UP  = 3'd2;
  localparam logic [2:0] DIRECTION_DIAGONAL       = 3'd3;
  localparam logic [2:0] DIRECTION_VERTICAL_RIGHT = 3'd4;
  localparam logic [2:0] DIRECTION_NONE           = 3'd5;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_GATHER,
    STATE_SELECT,
    STATE_EMIT,
    STATE_WRITE_BACK,
    STATE_DRAIN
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

  // Entry offset from the corner E[2H4], modulo 128 because the sum with
  // 2H4 always lands in 0 to 64
  function automatic logic [6:0] direction_term(
    logic [2:0] direction,
    logic [4:0] column,
    logic [4:0] row,
    logic [5:0] width4,
    logic [5:0] height4
  );
    logic [5:0] sum;
    sum = {1'b0, column} + {1'b0, row};
    case (direction)
      DIRECTION_HORIZONTAL:     return -7'd1 - {1'b0, row, 1'b0};
      DIRECTION_VERTICAL:       return 7'd1 + {1'b0, column, 1'b0};
      DIRECTION_HORIZONTAL_UP:  return (sum + 6'd1 >= height4) ? -{height4, 1'b0}
                                                              : -7'd2 - {sum, 1'b0};
      DIRECTION_DIAGONAL:       return {1'b0, column, 1'b0} - {1'b0, row, 1'b0};
      DIRECTION_VERTICAL_RIGHT: return (sum + 6'd1 >= width4) ? {width4, 1'b0}
                                                             : 7'd2 + {sum, 1'b0};
      default:                  return 7'd0;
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
  logic [6:0] corner_index;
  logic       angular;
  logic       explicit;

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

  assign width4       = 6'd2 << current.log2_width;
  assign height4      = 6'd2 << current.log2_height;
  assign corner_index = {height4, 1'b0};
  assign angular      = (current.kind == KIND_ANGULAR);
  assign explicit     = (current.kind == KIND_EXPLICIT);

  // --------------------------------------------------------------------------
  // Neighbour unit start
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      begin_valid <= 1'b0;
    end else if (cu_fire) begin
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

  // --------------------------------------------------------------------------
  // Availability and pruning bounds
  // --------------------------------------------------------------------------
  // A direction survives when an entry between its prune_low and prune_high,
  // of its parity, differs from the entry two places below
  logic [6:0] below_left_start;
  logic [6:0] above_right_start;
  logic [7:0] above_right_end;
  logic [6:0] prune_low  [5];
  logic [6:0] prune_high [5];

  always_comb begin
    logic [6:0] height;
    logic [6:0] width;
    logic [6:0] across;
    logic [6:0] reach_left;
    logic [6:0] reach_above;
    height      = {1'b0, height4};
    width       = {1'b0, width4};
    across      = width + height - 7'd3;
    reach_left  = (across < corner_index - 7'd1) ? across : corner_index - 7'd1;
    reach_above = (across < {width4, 1'b0} - 7'd1) ? across : {width4, 1'b0} - 7'd1;

    below_left_start  = (height > {2'd0, current.below_left_count})
                      ? height - {2'd0, current.below_left_count} : 7'd0;
    above_right_start = corner_index + 7'd1 + width;
    above_right_end   = {1'b0, above_right_start} + {3'd0, current.above_right_count};

    prune_low[0]  = height + 7'd3;
    prune_high[0] = corner_index - 7'd1;
    prune_low[1]  = corner_index + 7'd3;
    prune_high[1] = corner_index + width - 7'd1;
    prune_low[2]  = corner_index + 7'd1 - reach_left;
    prune_high[2] = corner_index - 7'd2;
    prune_low[3]  = height + 7'd4;
    prune_high[3] = corner_index + width - 7'd2;
    prune_low[4]  = corner_index + 7'd4;
    prune_high[4] = corner_index + 7'd1 + reach_above;
  end

  // --------------------------------------------------------------------------
  // Edge array load, gap fill and pruning
  // --------------------------------------------------------------------------
  // Entries arrive in index order. An available entry is stored as it is,
  // a later gap takes the entry below, and the leading gaps are written
  // together when the first available entry (or the last entry) arrives.
  // Pruning compares each entry with the one two places below, which covers
  // every direction because each takes entries of one parity in a range.
  logic                    mark;
  logic                    available;
  logic                    broadcast;
  logic                    seen;
  logic                    pair_equal;
  motion_t                 fill_entry;
  motion_t                 previous;
  motion_t                 before_previous;
  logic [4:0]              all_equal;
  logic [4:0]              member;
  logic [EDGE_ENTRIES-1:0] array_write_enable;
  logic                    compare_load;
  logic                    compare_clk;
  logic                    previous_clk;

  always_comb begin
    if (edge_index < {1'b0, height4}) begin
      mark = (edge_index >= below_left_start);
    end else if (edge_index < corner_index) begin
      mark = current.left_avail;
    end else if (edge_index == corner_index) begin
      mark = current.corner_avail;
    end else if (edge_index < above_right_start) begin
      mark = current.above_avail;
    end else begin
      mark = ({1'b0, edge_index} < above_right_end);
    end
  end

  assign available  = mark & (edge_entry.l0.avail | edge_entry.l1.avail);
  assign broadcast  = !seen & (available | edge_last);
  assign fill_entry = available ? edge_entry : (seen ? previous : DEFAULT_MOTION);
  assign pair_equal = !seen | (available ? (edge_entry == before_previous)
                                         : (previous == before_previous));

  always_comb begin
    for (int direction = 0; direction < 5; direction++) begin
      member[direction] = (edge_index >= prune_low[direction])
                        & (edge_index <= prune_high[direction])
                        & (edge_index[0] == (direction < 2));
    end
  end

  always_comb begin
    for (int slot = 0; slot < EDGE_ENTRIES; slot++) begin
      array_write_enable[slot] = edge_valid
                               & ((edge_index == 7'(slot)) | (broadcast & (7'(slot) < edge_index)));
    end
  end

  assign compare_load = cu_fire | edge_valid;

  clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (compare_load),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    if (cu_fire) begin
      seen      <= 1'b0;
      all_equal <= '1;
    end else begin
      seen      <= seen | available;
      all_equal <= all_equal & ~(member & {5{!pair_equal}});
    end
  end

  clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (edge_valid),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous        <= fill_entry;
    before_previous <= seen ? previous : edge_entry;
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
      if (!all_equal[candidate]) begin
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

  always_ff @(posedge clk) begin
    if (state == STATE_SELECT) begin
      direction <= direction_pick;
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

  assign issuing         = (state == STATE_EMIT) | ((state == STATE_WRITE_BACK) & !begin_valid);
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
          state_next = (cu.kind == KIND_ANGULAR) ? STATE_GATHER : STATE_EMIT;
        end
      end
      STATE_GATHER: begin
        if (edge_valid && edge_last) begin
          state_next = STATE_SELECT;
        end
      end
      STATE_SELECT: begin
        state_next = STATE_EMIT;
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
  logic [6:0]      stage_a_term_first;
  logic [6:0]      stage_a_term_second;
  logic [8:0]      stage_a_x4;
  logic [8:0]      stage_a_y4;
  logic            stage_b_write_back;
  logic            stage_b_pair;
  logic [1:0][6:0] stage_b_index;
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

  always_ff @(posedge stage_a_clk) begin
    stage_a_write_back  <= (state == STATE_WRITE_BACK);
    stage_a_pair        <= (state == STATE_EMIT) & pair;
    stage_a_term_first  <= direction_term(direction, sequence_x[5:1], sequence_y[5:1],
                                          width4, height4);
    stage_a_term_second <= direction_term(direction, sequence_x[5:1] + 5'd1, sequence_y[5:1],
                                          width4, height4);
    stage_a_x4          <= {current.x8, 1'b0} + {3'd0, sequence_x};
    stage_a_y4          <= {current.y8, 1'b0} + {3'd0, sequence_y};
  end

  always_ff @(posedge stage_b_clk) begin
    stage_b_write_back <= stage_a_write_back;
    stage_b_pair       <= stage_a_pair;
    stage_b_index[0]   <= corner_index + stage_a_term_first;
    stage_b_index[1]   <= corner_index + stage_a_term_second;
    stage_b_x4         <= stage_a_x4;
    stage_b_y4         <= stage_a_y4;
  end

  // --------------------------------------------------------------------------
  // Edge array
  // --------------------------------------------------------------------------
  motion_t [1:0] array_entry;

  motion_file #(
    .ENTRIES    (EDGE_ENTRIES),
    .READ_PORTS (2),
    .INDEX_BITS (7)
  ) u_edge_array (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (array_write_enable),
    .write_entry  (fill_entry),
    .read_index   (stage_b_index),
    .read_entry   (array_entry)
  );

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
    if (angular) begin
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

  assign first_entry  = '{x8: stage_b_x4[8:1],        y8: stage_b_y4[8:1], motion: first_motion};
  assign second_entry = '{x8: stage_b_x4[8:1] + 8'd1, y8: stage_b_y4[8:1], motion: second_motion};

  subblock_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .write_first       (write_first),
    .write_second      (write_second),
    .first_entry       (first_entry),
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
    end else if (write_back_load) begin
      wb_valid <= 1'b1;
    end else if (wb_ready) begin
      wb_valid <= 1'b0;
    end
  end

  clock_gate u_write_back_gate (
    .clk         (clk),
    .enable      (write_back_load),
    .test_enable (scan_en),
    .gated_clk   (write_back_clk)
  );

  always_ff @(posedge write_back_clk) begin
    wb_x4    <= stage_b_x4;
    wb_y4    <= stage_b_y4;
    wb_entry <= first_motion;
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
                     & !job_second_valid & !job_head_valid & !job_skip;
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
              & !job_head_valid & !motion_head_valid;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  always_comb begin
    if (rst_n && edge_valid) begin
      edge_only_when_gathering : assert final (state == STATE_GATHER);
    end
    if (rst_n && cu_fire && cu.kind == KIND_ANGULAR) begin
      angular_within_64 : assert final (cu.log2_width <= 3'd3 && cu.log2_height <= 3'd3);
    end
    if (rst_n && cu_fire && cu.kind == KIND_EXPLICIT) begin
      explicit_uses_a_list : assert final (cu.explicit_motion.l0.avail | cu.explicit_motion.l1.avail);
    end
  end

endmodule
