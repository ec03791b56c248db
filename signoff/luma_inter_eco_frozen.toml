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
except = ["remap21066", "remap21069", "remap21074", "remap21075", "remap21076", "remap21090",
          "remap21096", "remap21097", "remap23805", "remap24901",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1580_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1581_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1586_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1587_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1590_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1591_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1594_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1595_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1600_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1601_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1603_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1604_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1607_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1608_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1610_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1611_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1616_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1617_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1619_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1620_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1623_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1624_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1626_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1627_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1631_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1632_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1633_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1636_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1638_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1639_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1641_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1642_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1650_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1651_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1703_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1704_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1706_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1707_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1710_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1711_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1713_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1715_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1724_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1726_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1727_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1728_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1729_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1732_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1733_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1735_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1736_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1739_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1740_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1743_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1902_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._2396_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._2541_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._2583_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._2707_"]
reason = "the patch replaces each two-input ranker gate that reads a replaceable flag with a three-input gate that also reads the line's hit"

[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_moved"
max    = 300
