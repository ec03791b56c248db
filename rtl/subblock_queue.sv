// ============================================================================
// subblock_queue.sv : subblock motion queue with job and motion readers
// ============================================================================
module subblock_queue
  import luma_inter_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     write_first,
  input  logic                     write_second,
  input  subblock_motion_t         first_entry,
  input  subblock_motion_t         second_entry,
  output logic [$clog2(DEPTH):0]   space,

  output logic                     job_head_valid,
  output subblock_motion_t         job_head,
  input  logic                     job_pop,

  output logic                     motion_head_valid,
  output subblock_motion_t         motion_head,
  input  logic                     motion_pop
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------
  // Each reader frees a slot only when both have passed it
  logic [POINTER_BITS:0] write_pointer;
  logic [POINTER_BITS:0] job_pointer;
  logic [POINTER_BITS:0] motion_pointer;
  logic [POINTER_BITS:0] job_count;
  logic [POINTER_BITS:0] motion_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer  <= '0;
      job_pointer    <= '0;
      motion_pointer <= '0;
    end else begin
      write_pointer  <= write_pointer + {{POINTER_BITS{1'b0}}, write_first}
                                      + {{POINTER_BITS{1'b0}}, write_second};
      job_pointer    <= job_pointer + {{POINTER_BITS{1'b0}}, job_pop};
      motion_pointer <= motion_pointer + {{POINTER_BITS{1'b0}}, motion_pop};
    end
  end

  assign job_count         = write_pointer - job_pointer;
  assign motion_count      = write_pointer - motion_pointer;
  assign space             = (POINTER_BITS + 1)'(DEPTH)
                           - ((job_count > motion_count) ? job_count : motion_count);
  assign job_head_valid    = (job_count != '0);
  assign motion_head_valid = (motion_count != '0);

  // --------------------------------------------------------------------------
  // Slots
  // --------------------------------------------------------------------------
  // The first entry of a write goes to the slot at the pointer, so even and
  // odd slots each take one of the two entries, chosen by the pointer parity
  subblock_motion_t        slots [DEPTH];
  subblock_motion_t        even_entry;
  subblock_motion_t        odd_entry;
  logic [POINTER_BITS-1:0] first_slot;
  logic [POINTER_BITS-1:0] second_slot;

  assign first_slot  = write_pointer[POINTER_BITS-1:0];
  assign second_slot = first_slot + 1'b1;
  assign even_entry  = write_pointer[0] ? second_entry : first_entry;
  assign odd_entry   = write_pointer[0] ? first_entry : second_entry;

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic             enable;
    logic             gated_clk;
    subblock_motion_t value;

    assign enable = (write_first && first_slot == slot)
                  | (write_second && second_slot == slot);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= (slot % 2 == 0) ? even_entry : odd_entry;
    end

    assign slots[slot] = value;
  end

  // --------------------------------------------------------------------------
  // Readers
  // --------------------------------------------------------------------------
  assign job_head    = slots[job_pointer[POINTER_BITS-1:0]];
  assign motion_head = slots[motion_pointer[POINTER_BITS-1:0]];

  always_comb begin
    if (rst_n && write_first) begin
      write_within_space : assert final (space >= ((POINTER_BITS + 1)'(write_first) + (POINTER_BITS + 1)'(write_second)));
    end
    if (rst_n && write_second) begin
      second_after_first : assert final (write_first);
    end
    if (rst_n && job_pop) begin
      job_pop_when_held : assert final (job_head_valid);
    end
    if (rst_n && motion_pop) begin
      motion_pop_when_held : assert final (motion_head_valid);
    end
  end

endmodule
