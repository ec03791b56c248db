#!/usr/bin/env python3
# ============================================================================
# angular_long_case.py : writes the long vertical-right angular case
# ============================================================================
"""Write tests/cases/angular_long_vertical_right.txt.

A 64x128 angular CU at (0, 128) takes the vertical-right direction, whose
23 kept entries A[2], A[4], ..., A[46] reach the last of the field builder's
slots that this direction fills. Each entry comes from its own 8x8 explicit
CU on the bottom row of the CTU row above.
"""
import sys

WIDTH = 192
HEIGHT = 256
ROW_Y = 120
COLUMNS = WIDTH // 8


def motion(column):
    """Motion of the explicit CU in the given 8-sample column."""
    if column == 4:
        column = 0
    mvx = 4 + 12 * column
    mvy = 8 - 4 * (column % 5)
    return f"l0 {mvx:4d} {mvy:4d} {column % 4}"


def main(path):
    lines = [
        "# " + "=" * 76,
        "# angular_long_vertical_right.txt : 64x128 angular CU up to A[46]",
        "# " + "=" * 76,
        "# Written by scripts/angular_long_case.py.",
        "",
        f"picture  {WIDTH} {HEIGHT}  l0 1 2 3 4  l1 5 6 7 8  seed 3C6EF372",
        "",
        "# CTU row 0 in horizontal strips, and 8x8 CUs on its bottom row. A[0] and",
        "# A[8] hold the same motion, so only vertical-right is kept.",
    ]
    for ctu_x, ctu_width in ((0, 128), (128, WIDTH - 128)):
        for y, height in ((0, 64), (64, 32), (96, 16), (112, 8)):
            lines.append(f"intra    {ctu_x:3d} {y:3d} {ctu_width:3d} {height:3d}")
        for x in range(ctu_x, ctu_x + ctu_width, 8):
            lines.append(f"explicit {x:3d} {ROW_Y:3d}   8   8  {motion(x // 8)}")
    lines += [
        "",
        "# Subblock (i, j) takes A[2i + 2j + 2], the CU in column i + j + 1",
        "angular    0 128  64 128  index 0  left 0  above 1  corner 0  below_left 0  above_right 31",
    ]
    for j in range(16):
        for i in range(8):
            lines.append(f"expect   {i} {j:2d}  cu {8 * (i + j + 1):3d} {ROW_Y}")
    lines += [
        "",
        "# Rest of the picture",
        "intra     64 128  64 128",
        "intra    128 128  64 128",
    ]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else "tests/cases/angular_long_vertical_right.txt")
