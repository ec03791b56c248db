#!/usr/bin/env python3
# ============================================================================
# tie_eco_input.py : ECO netlist with one hit inverter tied low
# ============================================================================
"""Writes a copy of the stepping B ECO netlist in which the first hit
inverter of the patch reads a constant 0 in place of its line's hit, so that
the ranker gates behind it rank the line as the base revision does. The
equivalence check must find it unequal to the stepping B RTL."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# First patch hit inverter
cell = re.compile(r"(sky130_fd_sc_hd__inv_\d+\s+eco_rank_hit_inverter_\d+\s*\((?:[^;]*?))"
                  r"\.A\(([^)]*)\)", re.S)
match = cell.search(text)
if match is None:
    sys.exit("tie_eco_input: no hit inverter of the patch in " + source)

text = text[:match.start()] + match.group(1) + ".A(eco_bad_low)" + text[match.end():]
# Tie net and tie cell
first_wire = re.search(r"^\s*wire\s", text, re.M).start()
text = text[:first_wire] + "  wire eco_bad_low;\n" + text[first_wire:]
end = text.rindex("endmodule")
text = text[:end] + "  sky130_fd_sc_hd__conb_1 eco_bad_tie (.HI(), .LO(eco_bad_low));\n" + text[end:]
open(target, "w").write(text)
print("tie_eco_input: tied the input %s of %s low" % (match.group(2).strip(), match.group(1).split()[1]))
