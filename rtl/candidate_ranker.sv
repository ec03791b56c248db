// ============================================================================
// candidate_ranker.sv : round-robin rank of the replaceable lines
// ============================================================================
// Synthesis keeps this module's border, so that its replaceable inputs exist
// as nets of the netlist.
module candidate_ranker
  import fetch_pkg::*;
(
  input  logic [LINES-1:0]                 replaceable,
  input  logic [LINES-1:0]                 at_or_after,
  output logic [CANDIDATES-1:0][LINES-1:0] candidate,
  output logic [4:1]                       available,
  output logic [CANDIDATES-1:0][LINES-1:0] after
);

  localparam int BLOCKS = 2 * LINES / 4;

  // --------------------------------------------------------------------------
  // Order from the pointer
  // --------------------------------------------------------------------------
  // Lines from the pointer up come first (order entries 0 to 31), then the
  // lines below the pointer (entries 32 to 63). The pointer arrives as its
  // mask, one bit for each line at or after it.
  logic [2*LINES-1:0] order;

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
  // Rank of each entry, and the count of entries ahead of it
  // --------------------------------------------------------------------------
  logic [2*LINES-1:0]      entry_ranked;
  logic [2*LINES-1:0][1:0] entry_rank;
  logic [2*LINES-1:0][4:1] entry_behind;

  always_comb begin
    for (int entry = 0; entry < 2 * LINES; entry++) begin
      logic [4:1] earlier;
      logic [1:0] base;
      logic [1:0] local_count;
      logic [4:1] local_at_least;
      earlier     = ahead[entry / 4];
      base[0]     = (earlier[1] & ~earlier[2]) | (earlier[3] & ~earlier[4]);
      base[1]     = earlier[2] & ~earlier[4];
      local_count = 2'd0;
      for (int inner = 0; inner < entry % 4; inner++) begin
        local_count = local_count + 2'(order[entry - entry % 4 + inner]);
      end
      entry_ranked[entry] = order[entry] & ~earlier[4 - 32'(local_count)];
      entry_rank[entry]   = base + local_count;
      // entry_behind[count]: at least count entries come before this one
      for (int count = 1; count <= 4; count++) begin
        local_at_least[count] = (32'(local_count) >= count);
      end
      entry_behind[entry] = add_saturated(earlier, local_at_least);
    end
  end

  // --------------------------------------------------------------------------
  // Candidates, first to fourth
  // --------------------------------------------------------------------------
  always_comb begin
    for (int index = 0; index < CANDIDATES; index++) begin
      for (int line = 0; line < LINES; line++) begin
        candidate[index][line] = (entry_ranked[line] & (entry_rank[line] == 2'(index)))
                               | (entry_ranked[line + LINES]
                                  & (entry_rank[line + LINES] == 2'(index)));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pointer mask after each candidate
  // --------------------------------------------------------------------------
  // after[index] marks the lines above candidate index, the mask of the
  // pointer that follows it. Where the candidate lies in the first half of
  // the order (at or after the pointer), a line is above it when more than
  // index entries come before the line's first-half entry, else when more
  // than index entries come before its second-half entry. The line after
  // line 31 is line 0, whose mask is all ones; no line is above line 31, and
  // an empty mask ranks as the full one does.
  logic [4:1] first_half;

  assign first_half = through[BLOCKS/2 - 1];

  always_comb begin
    for (int index = 0; index < CANDIDATES; index++) begin
      for (int line = 0; line < LINES; line++) begin
        after[index][line] = first_half[index + 1] ? entry_behind[line][index + 1]
                                                   : entry_behind[line + LINES][index + 1];
      end
    end
  end

endmodule
