# ============================================================================
# luma_inter_eco_frozen.toml : frozen base revision under the stepping B ECO
# ============================================================================
# The ECO starts from the routed base revision. Macros, the clock tree, the
# placement of every base cell, the pins and the outline stay as they are,
# except for the ranker gates that the patch replaces with wider ones. The
# except list is written by scripts/frozen_except.py from the ECO's run.
[frozen]
start  = "build/layout/final/luma_inter.def"
keep   = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["u_fetch_unit.u_lookup_loop.u_candidate_ranker._1719_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1720_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1731_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1732_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1734_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1735_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1742_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1743_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1747_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1748_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1750_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1751_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1759_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1760_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1764_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1765_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1767_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1768_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1778_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1779_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1781_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1782_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1785_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1786_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1788_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1789_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1794_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1795_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1797_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1798_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1811_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1816_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1824_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1825_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1826_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1827_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1829_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1830_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1832_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1833_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._2060_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._2605_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._2816_"]
reason = "the patch replaces each two-input ranker gate that reads a replaceable flag with a three-input gate that also reads the line's hit"

[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_moved"
max    = 300
