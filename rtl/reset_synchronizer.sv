// ============================================================================
// reset_synchronizer.sv : asynchronous assert, synchronous release
// ============================================================================
module reset_synchronizer (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Scan mode hands the reset to the port so that test patterns control it
  assign rst_n_out = scan_mode ? rst_n : second_stage;

endmodule
