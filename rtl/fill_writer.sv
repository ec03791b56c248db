// ============================================================================
// fill_writer.sv : return beats into the banks, in request order
// ============================================================================
module fill_writer
  import fetch_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         sent,
  input  logic [4:0]   sent_slot,
  input  logic         sent_parity,

  input  logic         fabric_rsp_valid,
  output logic         fabric_rsp_ready,
  input  logic [127:0] fabric_rsp_data,

  output logic [7:0]   write_enable,
  output logic [7:0]   write_address,
  output logic [127:0] write_data,

  output logic         fill_done,
  output logic [4:0]   fill_slot,
  output logic         error_fill,
  output logic         idle
);

  localparam int DEPTH = PENDING_LIMIT;

  // --------------------------------------------------------------------------
  // Beat capture
  // --------------------------------------------------------------------------
  // Beats arrive late in the cycle, so they are registered at the port and
  // written to the banks one cycle later. Every beat is taken from the first
  // edge at which the core is out of reset. The data word loads only with a
  // beat, so the banks' write data pins stay still between beats.
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_clk;

  assign fabric_rsp_ready = rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= fabric_rsp_valid;
    end
  end

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (fabric_rsp_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= fabric_rsp_data;
  end

  // --------------------------------------------------------------------------
  // Outstanding lines in request order
  // --------------------------------------------------------------------------
  logic [DEPTH-1:0][5:0] record;
  logic [2:0]            write_pointer;
  logic [2:0]            read_pointer;
  logic [3:0]            count;
  logic [3:0]            row;
  logic                  outstanding;
  logic                  beat;
  logic [4:0]            head_slot;
  logic                  head_parity;

  assign outstanding = (count != 4'd0);
  assign beat        = beat_valid & outstanding;
  assign fill_done   = beat & (row == 4'd15);

  assign {head_slot, head_parity} = record[read_pointer];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_record
    logic record_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (sent && write_pointer == 3'(entry)),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      record[entry] <= {sent_slot, sent_parity};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      count         <= 4'd0;
      row           <= 4'd0;
    end else begin
      write_pointer <= write_pointer + 3'(sent);
      read_pointer  <= read_pointer + 3'(fill_done);
      count         <= count + 4'(sent) - 4'(fill_done);
      row           <= row + 4'(beat);
    end
  end

  // --------------------------------------------------------------------------
  // Bank writes
  // --------------------------------------------------------------------------
  logic group;

  assign group         = row[0] ^ head_parity;
  assign write_enable  = beat ? (group ? 8'hF0 : 8'h0F) : 8'h00;
  assign write_address = {head_slot, row[3:1]};
  assign write_data    = beat_data;
  assign fill_slot     = head_slot;

  // --------------------------------------------------------------------------
  // Stray beats
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_fill <= 1'b0;
    end else begin
      error_fill <= beat_valid & ~outstanding;
    end
  end

  assign idle = ~outstanding & ~beat_valid;

  always_comb begin
    if (rst_n && sent) begin
      record_overflow : assert final (count != 4'(DEPTH) || fill_done);
    end
  end

endmodule
