#!/usr/bin/env python3
"""A DEF of a chain of inverters beside a fakeregfile, placed, and routed if asked."""

import argparse

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--cells", type=int, required=True)
parser.add_argument("--routed", choices=("all", "half", "none"), default="all")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# 70 rows of 320 sites (17.28 x 18.9 um) in a die with a 0.54 um margin; the cells take the first 198
# sites of each row and the macro stands over the rest
site, row, rows, sites, margin = 54, 270, 70, 320, 540
width = 3 * site
lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN toy ;", "UNITS DISTANCE MICRONS 1000 ;",
         f"DIEAREA ( 0 0 ) ( {2 * margin + sites * site} {2 * margin + rows * row} ) ;"]
for index in range(rows):
    orient = "N" if index % 2 == 0 else "FS"
    lines.append(f"ROW ROW_{index} asap7sc7p5t {margin} {margin + index * row} {orient} DO {sites} BY 1 STEP {site} 0 ;")

per_row = 66
lines.append(f"COMPONENTS {args.cells + 1} ;")
lines.append(f"- macro fakeregfile_32x46 + FIXED ( {margin + 210 * site} {margin} ) N ;")
for index in range(args.cells):
    y = index // per_row
    orient = "N" if y % 2 == 0 else "FS"
    lines.append(f"- u{index} INVx1_ASAP7_75t_R + PLACED ( {margin + (index % per_row) * width} {margin + y * row} ) {orient} ;")
lines.append("END COMPONENTS")

nets = args.cells - 1
lines.append(f"NETS {nets} ;")
for index in range(nets):
    routed = args.routed == "all" or (args.routed == "half" and index % 2 == 0)
    wire = " + ROUTED M2 ( 1000 1000 ) ( 2000 * )" if routed else ""
    lines.append(f"- n{index} ( u{index} Y ) ( u{index + 1} A ){wire} ;")
lines.append("END NETS")
lines.append("END DESIGN")
open(args.out, "w").write("\n".join(lines) + "\n")
