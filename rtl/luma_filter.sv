// ============================================================================
// luma_filter.sv : one 8-tap quarter-sample filter output
// ============================================================================
module luma_filter #(
  parameter int SAMPLE_WIDTH  = 8,
  parameter bit SAMPLE_SIGNED = 1'b0,
  parameter int SUM_WIDTH     = 16,
  parameter int ROUNDING      = 0,
  parameter int SHIFT         = 0,
  parameter int RESULT_WIDTH  = 16
) (
  input  logic [1:0]                   phase,
  input  logic [7:0][SAMPLE_WIDTH-1:0] samples,
  output logic [RESULT_WIDTH-1:0]      result
);

  localparam int TERMS = 15;

  // --------------------------------------------------------------------------
  // Coefficients as signed powers of two
  // --------------------------------------------------------------------------
  // Each term adds one sample, shifted and signed by the phase, so that every
  // phase needs at most 15 terms: 57 = 64 - 8 + 1, 19 = 16 + 2 + 1,
  // 40 = 32 + 8, -10 = -8 - 2, -11 = -8 - 2 - 1, -7 = -8 + 1, 3 = 4 - 1.
  // The tables hold one row for each phase.
  localparam int TERM_TAP [4][TERMS] = '{
    '{0, 7, 1, 6, 2, 5, 3, 4, 3, 4, 3, 4, 2, 5, 6},
    '{0, 7, 1, 6, 2, 5, 3, 4, 3, 4, 3, 4, 2, 5, 6},
    '{0, 7, 1, 6, 2, 5, 3, 4, 3, 4, 2, 5, 2, 5, 6},
    '{0, 7, 1, 6, 2, 5, 3, 4, 3, 4, 3, 4, 2, 5, 1}
  };

  localparam int TERM_SHIFT [4][TERMS] = '{
    '{0, 0, 0, 0, 0, 0, 6, 0, 0, 0, 0, 0, 0, 0, 0},
    '{0, 0, 2, 2, 3, 3, 6, 4, 3, 1, 0, 0, 1, 0, 0},
    '{0, 0, 2, 2, 3, 3, 5, 5, 3, 3, 0, 0, 1, 1, 0},
    '{0, 0, 2, 2, 3, 3, 4, 6, 1, 3, 0, 0, 0, 1, 0}
  };

  localparam int TERM_SIGN [4][TERMS] = '{
    '{ 0,  0,  0,  0,  0,  0, 1, 0,  0,  0,  0,  0,  0,  0,  0},
    '{-1, -1,  1,  1, -1, -1, 1, 1, -1,  1,  1,  1, -1,  1, -1},
    '{-1, -1,  1,  1, -1, -1, 1, 1,  1,  1, -1, -1, -1, -1,  0},
    '{-1, -1,  1,  1, -1, -1, 1, 1,  1, -1,  1,  1,  1, -1, -1}
  };

  // Every term is an unsigned window, so the sum tree carries no sign
  // extension. Signed samples enter with their sign bit flipped, negative
  // terms enter inverted, and the offsets that this leaves add up to one
  // constant for each phase, which joins the rounding constant.
  localparam longint OFFSET = SAMPLE_SIGNED ? (64'sd1 <<< (SAMPLE_WIDTH - 1)) : 64'sd0;

  function automatic logic [SUM_WIDTH-1:0] phase_constant(input int selected);
    longint total;
    total = longint'(ROUNDING);
    for (int term = 0; term < TERMS; term++) begin
      if (TERM_SIGN[selected][term] > 0) begin
        total = total - (OFFSET <<< TERM_SHIFT[selected][term]);
      end
      if (TERM_SIGN[selected][term] < 0) begin
        total = total + ((64'sd1 + OFFSET - (64'sd1 <<< SAMPLE_WIDTH))
                         <<< TERM_SHIFT[selected][term]);
      end
    end
    return total[SUM_WIDTH-1:0];
  endfunction

  localparam logic [3:0][SUM_WIDTH-1:0] CONSTANT = {
    phase_constant(3),
    phase_constant(2),
    phase_constant(1),
    phase_constant(0)
  };

  // --------------------------------------------------------------------------
  // Term selection
  // --------------------------------------------------------------------------
  logic [SAMPLE_WIDTH-1:0] offset_samples [8];
  logic [SAMPLE_WIDTH-1:0] inverted_samples [8];
  logic [SUM_WIDTH-1:0]    operands [TERMS];

  always_comb begin
    for (int tap = 0; tap < 8; tap++) begin
      offset_samples[tap]   = samples[tap] ^ SAMPLE_WIDTH'(OFFSET);
      inverted_samples[tap] = ~offset_samples[tap];
    end
  end

  always_comb begin
    for (int term = 0; term < TERMS; term++) begin
      operands[term] = '0;
      for (int selected = 0; selected < 4; selected++) begin
        if (phase == 2'(selected) && TERM_SIGN[selected][term] > 0) begin
          operands[term] = SUM_WIDTH'(offset_samples[TERM_TAP[selected][term]])
                           << TERM_SHIFT[selected][term];
        end
        if (phase == 2'(selected) && TERM_SIGN[selected][term] < 0) begin
          operands[term] = SUM_WIDTH'(inverted_samples[TERM_TAP[selected][term]])
                           << TERM_SHIFT[selected][term];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sum
  // --------------------------------------------------------------------------
  logic [SUM_WIDTH-1:0] total;

  always_comb begin
    total = CONSTANT[phase];
    for (int term = 0; term < TERMS; term++) begin
      total = total + operands[term];
    end
  end

  assign result = total[SHIFT +: RESULT_WIDTH];

endmodule
