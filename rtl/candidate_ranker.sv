// ============================================================================
// candidate_ranker.sv : round-robin rank of the replaceable lines
// ============================================================================
module candidate_ranker
  import fetch_pkg::*;
(
  input  logic [LINES-1:0]      replaceable,
  input  logic [LINES-1:0]      pointer,
  output logic [LINES-1:0]      ranked,
  output logic [LINES-1:0][1:0] rank,
  output logic [4:1]            available
);

  localparam int BLOCKS = 2 * LINES / 4;

  // --------------------------------------------------------------------------
  // Order from the pointer
  // --------------------------------------------------------------------------
  // Lines from the pointer up come first (order entries 0 to 31), then the
  // lines below the pointer (entries 32 to 63)
  logic [LINES-1:0]   at_or_after;
  logic [2*LINES-1:0] order;

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      at_or_after[line] = 1'b0;
      for (int earlier = 0; earlier <= line; earlier++) begin
        at_or_after[line] = at_or_after[line] | pointer[earlier];
      end
    end
  end

  assign order = {replaceable & ~at_or_after, replaceable & at_or_after};

  // --------------------------------------------------------------------------
  // Counts of four entries, as thermometer codes saturated at four
  // --------------------------------------------------------------------------
  function automatic logic [4:1] add_saturated(input logic [4:1] a, input logic [4:1] b);
    logic [4:1] sum;
    for (int total = 1; total <= 4; total++) begin
      sum[total] = a[total] | b[total];
      for (int part = 1; part < total; part++) begin
        sum[total] = sum[total] | (a[part] & b[total-part]);
      end
    end
    return sum;
  endfunction

  logic [BLOCKS-1:0][4:1] block_count;
  logic [BLOCKS-1:0][4:1] through;
  logic [BLOCKS-1:0][4:1] ahead;

  always_comb begin
    for (int block = 0; block < BLOCKS; block++) begin
      logic [3:0] bits;
      bits = order[4*block +: 4];
      block_count[block][1] = |bits;
      block_count[block][2] = (bits[0] & bits[1]) | (bits[0] & bits[2]) | (bits[0] & bits[3])
                            | (bits[1] & bits[2]) | (bits[1] & bits[3]) | (bits[2] & bits[3]);
      block_count[block][3] = (bits[0] & bits[1] & bits[2]) | (bits[0] & bits[1] & bits[3])
                            | (bits[0] & bits[2] & bits[3]) | (bits[1] & bits[2] & bits[3]);
      block_count[block][4] = &bits;
    end
  end

  // Prefix over the blocks, four levels of a Sklansky tree
  always_comb begin
    through = block_count;
    for (int level = 0; level < 4; level++) begin
      for (int block = 0; block < BLOCKS; block++) begin
        if (block[level]) begin
          through[block] = add_saturated(through[block],
                                         through[((block >> level) << level) - 1]);
        end
      end
    end
    available = through[BLOCKS-1];
    ahead[0]  = '0;
    for (int block = 1; block < BLOCKS; block++) begin
      ahead[block] = through[block-1];
    end
  end

  // --------------------------------------------------------------------------
  // Rank of each entry
  // --------------------------------------------------------------------------
  logic [2*LINES-1:0]      entry_ranked;
  logic [2*LINES-1:0][1:0] entry_rank;

  always_comb begin
    for (int entry = 0; entry < 2 * LINES; entry++) begin
      logic [4:1] earlier;
      logic [1:0] base;
      logic [1:0] local_count;
      earlier     = ahead[entry / 4];
      base[0]     = (earlier[1] & ~earlier[2]) | (earlier[3] & ~earlier[4]);
      base[1]     = earlier[2] & ~earlier[4];
      local_count = 2'd0;
      for (int inner = 0; inner < entry % 4; inner++) begin
        local_count = local_count + 2'(order[entry - entry % 4 + inner]);
      end
      entry_ranked[entry] = order[entry] & ~earlier[4 - 32'(local_count)];
      entry_rank[entry]   = base + local_count;
    end
  end

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      ranked[line] = entry_ranked[line] | entry_ranked[line + LINES];
      rank[line]   = entry_ranked[line] ? entry_rank[line] : entry_rank[line + LINES];
    end
  end

endmodule
