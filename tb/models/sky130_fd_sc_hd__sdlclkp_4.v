// ============================================================================
// sky130_fd_sc_hd__sdlclkp_4.v : simulation model of the clock gate cell
// ============================================================================
`timescale 1ns/1ps
module sky130_fd_sc_hd__sdlclkp_4 (
  output wire GCLK,
  input  wire SCE,
  input  wire GATE,
  input  wire CLK
);

  reg enable_latched;

  // Latch is open while the clock is low
  always @(*) begin
    if (!CLK) enable_latched = GATE | SCE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
