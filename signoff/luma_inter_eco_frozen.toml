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
except = ["u_fetch_unit.u_lookup_loop.u_candidate_ranker._1910_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1911_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1913_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1914_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1918_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1921_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1935_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1936_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1943_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1944_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1946_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1947_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1951_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1952_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1953_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1954_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1961_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1964_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1978_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1981_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1988_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1989_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1991_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1992_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._2018_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._2019_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._2021_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._2022_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._2025_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._2026_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._2028_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._2029_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._2046_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._2047_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._2049_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._2050_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._2065_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._2066_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._2067_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._2068_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._2142_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._2216_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._2222_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._2285_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._2290_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._2305_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._2368_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._2740_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._2748_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._2973_"]
reason = "the patch replaces each two-input ranker gate that reads a replaceable flag with a three-input gate that also reads the line's hit"

[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_moved"
max    = 300
