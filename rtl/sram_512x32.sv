// ============================================================================
// sram_512x32.sv : motion row store, write port and captured read port
// ============================================================================
module sram_512x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  logic [31:0] macro_read_data;
  logic        write_clk;
  logic        read_clk;

  // --------------------------------------------------------------------------
  // Port clocks
  // --------------------------------------------------------------------------
  // The macro draws its clock-pin energy on every edge, selected or not, so
  // each port is clocked only in the cycles that use it
  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (write_clk),
    .csb0   (~write_enable),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (),
    .clk1   (read_clk),
    .csb1   (~read_enable),
    .addr1  (read_address),
    .dout1  (macro_read_data)
  );

  // Read data settles after the falling edge, so it is captured here at the
  // port-1 pins and only then sent on
  always_ff @(posedge clk) begin
    read_data <= macro_read_data;
  end

endmodule
