// ============================================================================
// prediction_queue.sv : output rows in front of the prediction port
// ============================================================================
module prediction_queue #(
  parameter int FILTER_COLUMNS = 4,
  parameter int DEPTH          = 6
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        write_valid,
  input  logic                        write_group,
  input  logic [FILTER_COLUMNS*8-1:0] write_samples,
  input  logic [7:0]                  write_x8,
  input  logic [7:0]                  write_y8,
  input  logic [2:0]                  write_row,

  output logic                        pred_valid,
  input  logic                        pred_ready,
  output logic [63:0]                 pred_data,
  output logic [7:0]                  pred_x,
  output logic [7:0]                  pred_y,
  output logic [2:0]                  pred_row,
  output logic                        pred_last,

  output logic                        empty
);

  localparam int GROUPS        = 8 / FILTER_COLUMNS;
  localparam int LAST_GROUP    = GROUPS - 1;
  localparam int GROUP_BITS    = FILTER_COLUMNS * 8;
  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH   = $clog2(DEPTH + 1);

  // --------------------------------------------------------------------------
  // Pointers and count
  // --------------------------------------------------------------------------
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic                     row_open;
  logic                     push;
  logic                     pop;

  assign push       = write_valid & (write_group == 1'(LAST_GROUP));
  assign pop        = pred_valid & pred_ready;
  assign pred_valid = count != '0;
  assign empty      = (count == '0) & ~row_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end

      if (pop) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end

      count <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);

      assert (!push || pop || count < COUNT_WIDTH'(DEPTH));
    end
  end

  // Half-written row at four columns
  if (GROUPS > 1) begin : g_row_open
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        row_open <= 1'b0;
      end else if (write_valid) begin
        row_open <= ~push;
      end
    end
  end else begin : g_whole_rows
    assign row_open = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  // A row at four columns is written in two halves into the entry at the
  // write pointer, which becomes valid with its last half. The gate of the
  // last half also clocks the entry's position and row, which load with it.
  logic [GROUP_BITS-1:0] entry_data [DEPTH][GROUPS];
  logic [7:0]            entry_x8   [DEPTH];
  logic [7:0]            entry_y8   [DEPTH];
  logic [2:0]            entry_row  [DEPTH];

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic enable;
      logic gated_clk;

      assign enable = write_valid & (write_pointer == POINTER_WIDTH'(index))
                    & (write_group == 1'(group));

      clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      // Words held apart from the arrays, whose rows load on clocks of
      // their own
      logic [GROUP_BITS-1:0] data;

      always_ff @(posedge gated_clk) begin
        data <= write_samples;
      end

      assign entry_data[index][group] = data;

      if (group == LAST_GROUP) begin : g_tags
        logic [7:0] x8;
        logic [7:0] y8;
        logic [2:0] row;

        always_ff @(posedge gated_clk) begin
          x8  <= write_x8;
          y8  <= write_y8;
          row <= write_row;
        end

        assign entry_x8[index]  = x8;
        assign entry_y8[index]  = y8;
        assign entry_row[index] = row;
      end
    end
  end

  // Head entry
  always_comb begin
    pred_data = '0;
    pred_x    = '0;
    pred_y    = '0;
    pred_row  = '0;
    for (int index = 0; index < DEPTH; index++) begin
      if (read_pointer == POINTER_WIDTH'(index)) begin
        for (int group = 0; group < GROUPS; group++) begin
          pred_data[group*GROUP_BITS +: GROUP_BITS] = entry_data[index][group];
        end
        pred_x    = entry_x8[index];
        pred_y    = entry_y8[index];
        pred_row  = entry_row[index];
      end
    end
  end

  assign pred_last = pred_row == 3'd7;

endmodule
