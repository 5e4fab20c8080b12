#!/usr/bin/env python3
"""Share of SLVT cells in the flat design: the top's standard cells and those of every aoe_slice copy."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import check_cells  # noqa: E402

LIMIT = 28.0
STANDARD = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class Failed(Exception):
    pass


def count(path, level):
    """Standard cells and SLVT cells of one level, and its instances of aoe_slice."""
    if not pathlib.Path(path).is_file():
        raise Failed(f"{path} is missing")
    modules = check_cells.netlist_modules(path)
    if level not in modules:
        raise Failed(f"{path} has no module {level}")
    masters = [master for master, _ in modules[level]["instances"]]
    cells = [master for master in masters if STANDARD.search(master) and not PHYSICAL.match(master)]
    unknown = sorted({master for master in masters
                      if not STANDARD.search(master) and master != "aoe_slice" and not master.startswith("fakeregfile_")})
    if unknown:
        raise Failed(f"{level} has cells of no known kind, such as {unknown[0]}")
    if not cells:
        raise Failed(f"{level} has no standard cells")
    slvt = sum(1 for master in cells if master.endswith("_ASAP7_75t_SL"))
    copies = sum(1 for master in masters if master == "aoe_slice")
    return len(cells), slvt, copies


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--copies", type=int, default=4)
    args = parser.parse_args()
    try:
        top_cells, top_slvt, copies = count(args.top_netlist, "aoe_top")
        slice_cells, slice_slvt, _ = count(args.slice_netlist, "aoe_slice")
        if copies != args.copies:
            raise Failed(f"aoe_top holds {copies} copies of aoe_slice, not {args.copies}")
    except (Failed, OSError) as error:
        print(f"FAIL slvt: {error}")
        return 1

    cells = top_cells + copies * slice_cells
    slvt = top_slvt + copies * slice_slvt
    share = 100.0 * slvt / cells
    print(f"  aoe_top: {top_slvt} of {top_cells} cells SLVT, {100.0 * top_slvt / top_cells:.1f}%")
    print(f"  aoe_slice: {slice_slvt} of {slice_cells} cells SLVT, {100.0 * slice_slvt / slice_cells:.1f}%")
    print("  counted: standard cells of both netlists, tap, fill and decap cells left out, macros left out")
    figure = f"{slvt} of {cells} cells SLVT flat ({copies} copies of aoe_slice), {share:.1f}%, bound {LIMIT:.0f}%"
    if share > LIMIT:
        print(f"FAIL slvt: {figure}")
        return 1
    print(f"PASS slvt: {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
