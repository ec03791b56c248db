// ============================================================================
// motion_output.sv : subblock motion to the motion store
// ============================================================================
module motion_output
  import luma_inter_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             sbm_valid,
  output logic             sbm_ready,
  input  subblock_motion_t sbm,

  output logic             motion_valid,
  input  logic             motion_ready,
  output logic [77:0]      motion_data,

  output logic             idle
);

  // Two-entry queue, so the port is driven from flops and the builder is
  // decoupled from motion_ready without a combinational path
  logic             entry_valid [2];
  subblock_motion_t entry [2];
  logic             read_pointer;
  logic             write_pointer;
  logic             push;
  logic             pop;

  assign sbm_ready    = ~(entry_valid[0] & entry_valid[1]);
  assign push         = sbm_valid & sbm_ready;
  assign pop          = motion_valid & motion_ready;
  assign motion_valid = entry_valid[read_pointer];
  assign motion_data  = entry[read_pointer];
  assign idle         = ~entry_valid[0] & ~entry_valid[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid[0] <= 1'b0;
      entry_valid[1] <= 1'b0;
      read_pointer   <= 1'b0;
      write_pointer  <= 1'b0;
    end else begin
      if (push) begin
        entry_valid[write_pointer] <= 1'b1;
        write_pointer              <= ~write_pointer;
      end

      if (pop) begin
        entry_valid[read_pointer] <= 1'b0;
        read_pointer              <= ~read_pointer;
      end
    end
  end

  // Entries, one clock gate each
  for (genvar slot = 0; slot < 2; slot++) begin : g_entry
    logic enable;
    logic gated_clk;

    assign enable = push & (write_pointer == 1'(slot));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    subblock_motion_t value;

    always_ff @(posedge gated_clk) begin
      value <= sbm;
    end

    assign entry[slot] = value;
  end

endmodule
