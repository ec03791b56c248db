// ============================================================================
// stepping_b_select.sv : stepping B victim select of the netlist patch
// ============================================================================
module stepping_b_select (
  input  logic [3:0]      missed,
  input  logic [4:1]      misses_at_least,
  input  logic [3:0]      hit_free,
  input  logic [4:1]      unavailable,
  output logic [2:0][1:0] target,
  output logic [2:0]      first_order_taken,
  output logic [3:0]      last_lookup_candidate,
  output logic [1:0]      second_order_candidate,
  output logic [1:0]      third_order_candidate,
  output logic            victims_short
);

  // --------------------------------------------------------------------------
  // Survivors and their ranks
  // --------------------------------------------------------------------------
  logic [3:0]      survivor;
  logic [3:0][1:0] survivor_rank;
  logic [2:0]      survivors;

  always_comb begin
    survivors = 3'd0;
    for (int index = 0; index < 4; index++) begin
      survivor[index]      = ~unavailable[index + 1] & hit_free[index];
      survivor_rank[index] = survivors[1:0];
      survivors            = survivors + 3'(survivor[index]);
    end
  end

  always_comb begin
    victims_short = 1'b0;
    for (int count = 1; count <= 4; count++) begin
      victims_short = victims_short | (misses_at_least[count] & (survivors < 3'(count)));
    end
  end

  // --------------------------------------------------------------------------
  // Candidate of each miss order
  // --------------------------------------------------------------------------
  logic [3:0][1:0] order_index;
  logic [3:0]      order_exists;

  always_comb begin
    for (int order = 0; order < 4; order++) begin
      order_index[order]  = 2'd3;
      order_exists[order] = 1'b0;
      for (int index = 3; index >= 0; index--) begin
        if (survivor[index] && survivor_rank[index] == 2'(order)) begin
          order_index[order]  = 2'(index);
          order_exists[order] = 1'b1;
        end
      end
    end
  end

  // A missing candidate selects 0, which the request multiplexers tie low
  assign second_order_candidate = order_exists[1] ? order_index[1] : 2'd0;
  assign third_order_candidate  = order_exists[2] ? order_index[2] : 2'd0;

  // --------------------------------------------------------------------------
  // Candidate of each lookup
  // --------------------------------------------------------------------------
  logic [3:0][1:0] miss_order;

  always_comb begin
    miss_order[0] = 2'd0;
    miss_order[1] = 2'(missed[0]);
    miss_order[2] = 2'(missed[0]) + 2'(missed[1]);
    miss_order[3] = 2'(missed[0]) + 2'(missed[1]) + 2'(missed[2]);
    for (int lookup = 0; lookup < 3; lookup++) begin
      target[lookup] = order_index[miss_order[lookup]];
    end
    for (int lookup = 0; lookup < 3; lookup++) begin
      first_order_taken[lookup] = missed[lookup] & (miss_order[lookup] == 2'd0) & order_exists[0];
    end
    for (int index = 0; index < 4; index++) begin
      last_lookup_candidate[index] = missed[3] & survivor[index]
                                   & (survivor_rank[index] == miss_order[3]);
    end
  end

endmodule
