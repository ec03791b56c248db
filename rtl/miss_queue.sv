// ============================================================================
// miss_queue.sv : line requests in loop order to the fabric
// ============================================================================
module miss_queue
  import fetch_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [3:0]          miss_valid,
  input  line_request_t [3:0] miss,

  input  logic [5:0]          fabric_base,
  output logic                fabric_req_valid,
  input  logic                fabric_req_ready,
  output logic [31:0]         fabric_req_addr,

  output logic                sent,
  output logic [4:0]          sent_slot,
  output logic                sent_parity,

  output logic                idle
);

  localparam int DEPTH = PENDING_LIMIT;

  // --------------------------------------------------------------------------
  // Queue, up to four pushes a cycle
  // --------------------------------------------------------------------------
  line_request_t [DEPTH-1:0] entry;
  logic [2:0]                write_pointer;
  logic [2:0]                read_pointer;
  logic [3:0]                count;
  logic [2:0]                push_count;

  assign push_count = 3'(miss_valid[0]) + 3'(miss_valid[1]) + 3'(miss_valid[2])
                    + 3'(miss_valid[3]);

  // Entries, one clock gate each
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic [2:0]    offset;
    logic          write;
    logic          gated_clk;
    line_request_t value;

    assign offset = 3'(index) - write_pointer;
    assign write  = ~offset[2] & miss_valid[offset[1:0]];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= miss[offset[1:0]];
    end

    assign entry[index] = value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      count         <= 4'd0;
    end else begin
      write_pointer <= write_pointer + push_count;
      read_pointer  <= read_pointer + 3'(sent);
      count         <= count + 4'(push_count) - 4'(sent);
    end
  end

  // --------------------------------------------------------------------------
  // Request at the head
  // --------------------------------------------------------------------------
  // The base is held while a request waits, so that a register write cannot
  // change the address of a request that is offered
  line_request_t head;
  logic [5:0]    request_base;
  logic          base_clk;

  clock_gate u_base_gate (
    .clk         (clk),
    .enable      (~fabric_req_valid | sent),
    .test_enable (scan_en),
    .gated_clk   (base_clk)
  );

  always_ff @(posedge base_clk) begin
    request_base <= fabric_base;
  end

  assign head             = entry[read_pointer];
  assign fabric_req_valid = (count != 4'd0);
  assign fabric_req_addr  = {request_base, head.buffer, head.line_y, head.line_x, 8'd0};
  assign sent             = fabric_req_valid & fabric_req_ready;
  assign sent_slot        = head.slot;
  assign sent_parity      = head.line_x[0];

  assign idle = (count == 4'd0);

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------
  always_comb begin
    if (rst_n) begin
      queue_overflow : assert final (count + 4'(push_count) - 4'(sent) <= 4'(DEPTH));
    end
  end

endmodule
