// ============================================================================
// motion_file.sv : clock-gated register file of motion entries
// ============================================================================
module motion_file
  import luma_inter_pkg::*;
#(
  parameter int ENTRIES    = 65,
  parameter int READ_PORTS = 2,
  parameter int INDEX_BITS = $clog2(ENTRIES)
) (
  input  logic                                  clk,
  input  logic                                  scan_en,
  input  logic [ENTRIES-1:0]                    write_enable,
  input  motion_t                               write_entry,
  input  logic [READ_PORTS-1:0][INDEX_BITS-1:0] read_index,
  output motion_t [READ_PORTS-1:0]              read_entry
);

  motion_t entries [ENTRIES];

  // --------------------------------------------------------------------------
  // Entries, one clock gate each
  // --------------------------------------------------------------------------
  for (genvar slot = 0; slot < ENTRIES; slot++) begin : g_entry
    logic    gated_clk;
    motion_t value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable[slot]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= write_entry;
    end

    assign entries[slot] = value;
  end

  // --------------------------------------------------------------------------
  // Read ports
  // --------------------------------------------------------------------------
  // Indices past the end read the last entry, which keeps the mux defined
  always_comb begin
    for (int port = 0; port < READ_PORTS; port++) begin
      if (read_index[port] >= INDEX_BITS'(ENTRIES - 1)) begin
        read_entry[port] = entries[ENTRIES-1];
      end else begin
        read_entry[port] = entries[read_index[port]];
      end
    end
  end

endmodule
