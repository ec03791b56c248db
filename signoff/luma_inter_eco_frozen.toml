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
except = ["u_fetch_unit.u_lookup_loop.u_candidate_ranker._1769_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1770_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1773_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1778_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1779_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1781_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1782_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1785_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1786_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1788_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1789_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1819_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1838_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1852_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1869_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1873_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1876_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1877_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1884_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1886_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1888_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1889_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1891_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1892_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1897_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1898_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1900_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1901_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1905_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1908_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1924_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1925_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1927_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1928_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1946_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1947_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1949_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1950_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1974_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1975_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1976_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._2086_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._2089_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._2091_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._2092_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._2109_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._2111_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._2114_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._2140_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._2218_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._2219_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._2229_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._2230_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._2232_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._2233_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._2331_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._2818_"]
reason = "the patch replaces each two-input ranker gate that reads a replaceable flag with a three-input gate that also reads the line's hit"

[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_moved"
max    = 300
