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
except = ["u_fetch_unit.u_lookup_loop.u_candidate_ranker._1708_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1713_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1716_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1717_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1719_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1720_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1725_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1731_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1732_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1734_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1735_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1738_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1739_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1741_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1742_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1749_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1776_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1782_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1783_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1785_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1786_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1803_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1805_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1806_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1810_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1811_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1826_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1857_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1858_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1860_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1861_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1906_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1915_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1916_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1917_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1918_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1997_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._2113_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._2191_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._2196_"]
reason = "the patch replaces each two-input ranker gate that reads a replaceable flag with a three-input gate that also reads the line's hit"

[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_moved"
max    = 300
