#!/usr/bin/env python3
# ============================================================================
# tie_eco_input.py : ECO netlist with one patch gate's hit input tied low
# ============================================================================
"""Writes a copy of the stepping B ECO netlist in which the first widened
ranker gate reads a constant 0 in place of its line's hit, so that the line
is ranked as in the base revision. The equivalence check must find it
unequal to the stepping B RTL."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# A widened gate reads the hit on its inverted input A_N
cell = re.compile(r"(sky130_fd_sc_hd__(?:nand3b|and3b)_\d+\s+\\?\S*_eco\s*\((?:[^;]*?))"
                  r"\.A_N\(([^)]*line_hit[^)]*)\)", re.S)
match = cell.search(text)
if match is None:
    sys.exit("tie_eco_input: no widened ranker gate reads a hit in " + source)

text = text[:match.start()] + match.group(1) + ".A_N(eco_bad_low)" + text[match.end():]
end = text.rindex("endmodule")
text = (text[:end] + "  wire eco_bad_low;\n"
        "  sky130_fd_sc_hd__conb_1 eco_bad_tie (.HI(), .LO(eco_bad_low));\n" + text[end:])
open(target, "w").write(text)
print("tie_eco_input: tied the hit input %s of %s low" % (match.group(2).strip(), match.group(1).split()[1]))
