// ============================================================================
// command_decoder.sv : command port, PICTURE handling and CU records
// ============================================================================
module command_decoder
  import luma_inter_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [63:0] cmd_data,

  output logic        cu_valid,
  input  logic        cu_ready,
  output cu_t         cu,

  output picture_t    picture,
  output logic        picture_start,
  input  logic        pipeline_idle,

  output logic        event_cu,
  output logic        error_opcode,
  output logic        error_motion,
  output logic        idle
);

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  logic     picture_wait;
  picture_t picture_next;
  logic     motion_expected;
  logic     motion_list;
  logic     motion_second;

  logic       transfer;
  logic [1:0] opcode;
  logic       take_motion;
  logic       take_cu;
  logic       take_picture;
  logic       cu_complete;
  logic       picture_load;
  cu_t        cu_decoded;
  list_motion_t beat_motion;

  // The synchronized reset gates the ready, so a beat can transfer at the
  // first edge after the release
  assign cmd_ready = rst_n & ~picture_wait & ~cu_valid;
  assign transfer  = cmd_valid & cmd_ready;
  assign opcode    = cmd_data[63:62];

  assign take_motion  = transfer & motion_expected;
  assign take_cu      = transfer & ~motion_expected & (opcode == OPCODE_CU);
  assign take_picture = transfer & ~motion_expected & (opcode == OPCODE_PICTURE);
  assign picture_load = picture_wait & pipeline_idle;

  assign idle = ~cu_valid & ~motion_expected;

  // --------------------------------------------------------------------------
  // CU beat decode
  // --------------------------------------------------------------------------
  always_comb begin
    cu_decoded                   = '0;
    cu_decoded.x8                = cmd_data[7:0];
    cu_decoded.y8                = cmd_data[15:8];
    cu_decoded.log2_width        = cmd_data[18:16];
    cu_decoded.log2_height       = cmd_data[21:19];
    cu_decoded.kind              = cmd_data[23:22];
    cu_decoded.angular_index     = cmd_data[28:26];
    cu_decoded.left_avail        = cmd_data[29];
    cu_decoded.above_avail       = cmd_data[30];
    cu_decoded.corner_avail      = cmd_data[31];
    cu_decoded.below_left_count  = cmd_data[36:32];
    cu_decoded.above_right_count = cmd_data[41:37];

    if (cmd_data[23:22] == 2'd3) begin
      cu_decoded.kind = KIND_INTRA;
    end

    if (cmd_data[23:22] == KIND_EXPLICIT && cmd_data[25:24] == 2'b00) begin
      cu_decoded.kind = KIND_INTRA;
    end
  end

  // --------------------------------------------------------------------------
  // MOTION beat
  // --------------------------------------------------------------------------
  always_comb begin
    beat_motion        = '0;
    beat_motion.avail  = 1'b1;
    beat_motion.refidx = cmd_data[29:28];
    beat_motion.mvy    = cmd_data[27:14];
    beat_motion.mvx    = cmd_data[13:0];
  end

  // A beat completes a CU when it carries no motion or is its last motion
  assign cu_complete = (take_cu & ~(cu_decoded.kind == KIND_EXPLICIT))
                     | (take_motion & ~motion_second);

  // --------------------------------------------------------------------------
  // Sequencing
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      picture_wait    <= 1'b0;
      picture_start   <= 1'b0;
      motion_expected <= 1'b0;
      motion_list     <= 1'b0;
      motion_second   <= 1'b0;
      cu_valid        <= 1'b0;
    end else begin
      picture_start <= 1'b0;

      if (take_picture) begin
        picture_wait <= 1'b1;
      end else if (picture_load) begin
        picture_wait  <= 1'b0;
        picture_start <= 1'b1;
      end

      if (take_cu && cu_decoded.kind == KIND_EXPLICIT) begin
        motion_expected <= 1'b1;
        motion_list     <= ~cmd_data[24];
        motion_second   <= cmd_data[24] & cmd_data[25];
      end else if (take_motion) begin
        motion_expected <= motion_second;
        motion_list     <= 1'b1;
        motion_second   <= 1'b0;
      end

      if (cu_complete) begin
        cu_valid <= 1'b1;
      end else if (cu_ready) begin
        cu_valid <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Records
  // --------------------------------------------------------------------------
  // The CU record is held as its fields and its two lists, each on its own
  // clock gate, because a MOTION beat writes only one list
  localparam int HEADER_BITS = $bits(cu_t) - $bits(motion_t);

  logic                   picture_clk;
  logic                   picture_next_clk;
  logic                   header_clk;
  logic                   list0_load;
  logic                   list0_clk;
  logic                   list1_load;
  logic                   list1_clk;
  logic [HEADER_BITS-1:0] cu_header;
  list_motion_t           cu_list0;
  list_motion_t           cu_list1;

  assign list0_load = take_cu | (take_motion & ~motion_list);
  assign list1_load = take_cu | (take_motion & motion_list);
  assign cu         = {cu_header, cu_list1, cu_list0};

  clock_gate u_picture_gate (
    .clk         (clk),
    .enable      (picture_load),
    .test_enable (scan_en),
    .gated_clk   (picture_clk)
  );

  clock_gate u_picture_next_gate (
    .clk         (clk),
    .enable      (take_picture),
    .test_enable (scan_en),
    .gated_clk   (picture_next_clk)
  );

  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (take_cu),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  clock_gate u_list0_gate (
    .clk         (clk),
    .enable      (list0_load),
    .test_enable (scan_en),
    .gated_clk   (list0_clk)
  );

  clock_gate u_list1_gate (
    .clk         (clk),
    .enable      (list1_load),
    .test_enable (scan_en),
    .gated_clk   (list1_clk)
  );

  always_ff @(posedge picture_clk or negedge rst_n) begin
    if (!rst_n) begin
      picture <= '0;
    end else begin
      picture <= picture_next;
    end
  end

  always_ff @(posedge picture_next_clk) begin
    picture_next.width     <= cmd_data[10:0];
    picture_next.height    <= cmd_data[21:11];
    picture_next.l0_buffer <= cmd_data[37:22];
    picture_next.l1_buffer <= cmd_data[53:38];
  end

  always_ff @(posedge header_clk) begin
    cu_header <= cu_decoded[$bits(cu_t)-1 -: HEADER_BITS];
  end

  // A CU beat clears both lists
  always_ff @(posedge list0_clk) begin
    if (take_cu) begin
      cu_list0 <= '0;
    end else begin
      cu_list0 <= beat_motion;
    end
  end

  always_ff @(posedge list1_clk) begin
    if (take_cu) begin
      cu_list1 <= '0;
    end else begin
      cu_list1 <= beat_motion;
    end
  end

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_cu      <= 1'b0;
      error_opcode  <= 1'b0;
      error_motion  <= 1'b0;
    end else begin
      event_cu      <= take_cu;
      error_opcode  <= (transfer & ~motion_expected & (opcode == 2'd3))
                     | (take_cu & (cmd_data[23:22] == 2'd3));
      error_motion  <= (take_motion & (opcode != OPCODE_MOTION))
                     | (transfer & ~motion_expected & (opcode == OPCODE_MOTION));
    end
  end

endmodule
