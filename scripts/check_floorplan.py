#!/usr/bin/env python3
"""Hold a placed aoe_slice or aoe_top, and its flow settings, to the floorplan and scan targets."""

import argparse
import json
import pathlib
import re
import subprocess
import sys
import tempfile

LEVELS = {
    "aoe_slice": {"max_layer": "M6", "chains": 8},
    "aoe_top": {"max_layer": "M7", "chains": 32},
}
UTILIZATION_TOLERANCE = 3.0
CHAIN_SPREAD = 2
PIN_FRONT = 2.0
CHANNEL = 10.0
TOP_PIN_EDGES = {"link_": "north", "mem_": "south", "ring_": "west", "scan_": "west"}
TOP_CORNER_PINS = ("clk", "rst_n")

# side of a block's pins after each orientation, from the side in its LEF
FLIPS = {
    "N": {}, "FN": {"west": "east", "east": "west"}, "FS": {"north": "south", "south": "north"},
    "S": {"west": "east", "east": "west", "north": "south", "south": "north"},
}


class Failed(Exception):
    pass


def read_config(path, seen=None):
    """Make assignments of a config.mk and the files it includes, in order."""
    values = {} if seen is None else seen
    path = pathlib.Path(path)
    for line in path.read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        include = re.match(r"-?include\s+(.*)$", line)
        if include:
            name = include.group(1).replace("$(dir $(lastword $(MAKEFILE_LIST)))", f"{path.parent}/")
            if "$" not in name and pathlib.Path(name).is_file():
                read_config(name, values)
            continue
        assignment = re.match(r"(?:export\s+)?(\w+)\s*([?:+]?=)\s*(.*)$", line)
        if assignment:
            name, operator, value = assignment.groups()
            if operator == "?=" and name in values:
                continue
            values[name] = f"{values.get(name, '')} {value}".strip() if operator == "+=" else value
    return values


def read_lefs(paths):
    masters = {}
    files = []
    for path in map(pathlib.Path, paths):
        files += sorted(path.glob("*.lef")) if path.is_dir() else [path]
    for path in files:
        text = path.read_text(errors="replace")
        for name, body in re.findall(r"^\s*MACRO (\S+)(.*?)^\s*END \1\s", text, re.M | re.S):
            kind = re.search(r"^\s*CLASS ([\w ]+?)\s*;", body, re.M)
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
            if not (kind and size):
                continue
            pins = []
            for pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\s", body, re.M | re.S):
                if re.search(r"USE (POWER|GROUND)", pin_body[1]):
                    continue
                for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body[1]):
                    x0, y0, x1, y1 = map(float, rect)
                    pins.append(((x0 + x1) / 2, (y0 + y1) / 2))
            masters[name] = {"class": kind.group(1), "size": (float(size.group(1)), float(size.group(2))), "pins": pins}
    if not masters:
        raise Failed(f"no LEF macro found in {' '.join(map(str, paths))}")
    return masters


def pin_side(master):
    width, height = master["size"]
    pins = master["pins"]
    for side, near in (("west", lambda x, y: x <= 0.05 * width), ("east", lambda x, y: x >= 0.95 * width),
                       ("south", lambda x, y: y <= 0.05 * height), ("north", lambda x, y: y >= 0.95 * height)):
        if pins and all(near(x, y) for x, y in pins):
            return side
    return None


def odb_to_def(odb, folder):
    if not pathlib.Path(odb).is_file():
        raise Failed(f"{odb} is missing")
    target = pathlib.Path(folder) / "placed.def"
    script = pathlib.Path(folder) / "write_def.tcl"
    script.write_text(f"read_db {{{odb}}}\nwrite_def {{{target}}}\n")
    run = subprocess.run(["openroad", "-no_init", "-exit", str(script)], capture_output=True, text=True)
    if run.returncode or not target.is_file():
        raise Failed(f"openroad could not write a DEF from {odb}: {run.stdout[-400:]}{run.stderr[-400:]}")
    return target


def read_def(path):
    if not pathlib.Path(path).is_file():
        raise Failed(f"{path} is missing")
    text = pathlib.Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = [(int(x) / units, int(y) / units, int(count) * int(step) / units) for x, y, count, step in
            re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for statement in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components[name.replace("\\", "")] = {"master": master, "at": (int(x) / units, int(y) / units), "orient": orient}
        elif re.search(r"-\s+\S+\s+\S+", statement):
            name = re.search(r"-\s+(\S+)", statement).group(1)
            components[name.replace("\\", "")] = {"master": statement.split()[2], "at": None, "orient": None}
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for statement in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)", statement)
        if not name or re.search(r"USE (POWER|GROUND)", statement):
            continue
        layer = re.search(r"LAYER (\w+)", statement)
        place = re.search(r"(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        pins[name.group(1).replace("\\", "")] = {
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(1)) / units, int(place.group(2)) / units) if place else None}
    stripes = []
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    for layer, width, x1, y1, x2, y2 in re.findall(
            r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)",
            section.group(1) if section else ""):
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        stripes.append({"layer": layer, "width": int(width) / units,
                        "from": (int(x1) / units, int(y1) / units), "to": (int(x2) / units, int(y2) / units)})
    return {"die": die, "rows": rows, "components": components, "pins": pins, "stripes": stripes}


def on_stripe(pin, stripes):
    # a supply stripe of the pin's layer that runs within 0.5 um of the pin, across its track
    x, y = pin["at"]
    for stripe in stripes:
        if stripe["layer"] != pin["layer"]:
            continue
        (x1, y1), (x2, y2) = stripe["from"], stripe["to"]
        reach = stripe["width"] / 2 + 0.1
        if y1 == y2 and min(x1, x2) - 0.5 <= x <= max(x1, x2) + 0.5 and abs(y - y1) < reach:
            return True
        if x1 == x2 and min(y1, y2) - 0.5 <= y <= max(y1, y2) + 0.5 and abs(x - x1) < reach:
            return True
    return False


def box(component, masters):
    width, height = masters[component["master"]]["size"]
    x, y = component["at"]
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_layer_setting(level, config):
    wanted = LEVELS[level]["max_layer"]
    if config.get("MAX_ROUTING_LAYER") != wanted:
        raise Failed(f"MAX_ROUTING_LAYER is {config.get('MAX_ROUTING_LAYER')}, not {wanted}")
    return f"MAX_ROUTING_LAYER {wanted}"


def check_halo_setting(config):
    try:
        halo = float(config["MACRO_ROWS_HALO_X"]), float(config["MACRO_ROWS_HALO_Y"])
    except (KeyError, ValueError):
        raise Failed("the config sets no MACRO_ROWS_HALO_X and MACRO_ROWS_HALO_Y")
    if min(halo) <= 0:
        raise Failed(f"macro halo of {halo[0]:g} x {halo[1]:g} um")
    return f"macro halo of {halo[0]:g} x {halo[1]:g} um"


def check_layers(level, config, layout):
    check_layer_setting(level, config)
    wanted = LEVELS[level]["max_layer"]
    top = int(wanted[1:])
    high = [name for name, pin in layout["pins"].items() if not pin["layer"] or int(pin["layer"][1:]) > top]
    if high:
        raise Failed(f"{len(high)} pins above {wanted} or without a layer, such as {high[:3]}")
    return f"MAX_ROUTING_LAYER {wanted}, every pin on {wanted} or below"


def check_utilization(config, layout, masters):
    if not layout["rows"]:
        raise Failed("the layout has no rows")
    target = float(config.get("AOE_UTILIZATION", "nan"))
    if target != target:
        raise Failed("the config sets no AOE_UTILIZATION")
    # the core is what the rows and the macros cover together
    heights = sorted({y for x, y, w in layout["rows"]})
    row = min((b - a for a, b in zip(heights, heights[1:])), default=0.27)
    boxes = [(x, y, x + w, y + row) for x, y, w in layout["rows"]]
    boxes += [box(c, masters) for c in layout["components"].values() if masters[c["master"]]["class"].startswith("BLOCK")]
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    cells = macros = 0.0
    for component in layout["components"].values():
        width, height = masters[component["master"]]["size"]
        if masters[component["master"]]["class"].startswith("BLOCK"):
            macros += width * height
        else:
            cells += width * height
    free = (core[2] - core[0]) * (core[3] - core[1]) - macros
    utilization = 100 * cells / free
    detail = f"{utilization:.1f}% of the {free:.0f} um2 that the macros leave, target {target:g} +- {UTILIZATION_TOLERANCE:g}"
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        raise Failed(detail)
    return detail


def check_keepouts(config, layout, masters):
    """Rows stop a halo short of every macro, so no legalized cell can stand in it."""
    check_halo_setting(config)
    halo = float(config["MACRO_ROWS_HALO_X"]), float(config["MACRO_ROWS_HALO_Y"])
    if not layout["rows"]:
        raise Failed("the layout has no rows")
    heights = sorted({y for x, y, w in layout["rows"]})
    row = min((b - a for a, b in zip(heights, heights[1:])), default=0.27)
    blocks = [(name, box(c, masters)) for name, c in layout["components"].items()
              if masters[c["master"]]["class"].startswith("BLOCK")]
    inside = []
    for x, y, width in layout["rows"]:
        for block, (x0, y0, x1, y1) in blocks:
            # 1 nm of slack, for rows that end on the halo's edge
            if overlap((x, y, x + width, y + row), (x0 - halo[0] + 1e-3, y0 - halo[1] + 1e-3, x1 + halo[0] - 1e-3, y1 + halo[1] - 1e-3)):
                inside.append(f"row at ({x:g}, {y:g}) by {block}")
    if inside:
        raise Failed(f"{len(inside)} rows inside a macro halo, such as {inside[:3]}")
    return f"{len(blocks)} macros with a halo of {halo[0]:g} x {halo[1]:g} um free of rows"


def edge_of(point, die):
    x, y = point
    distances = {"west": abs(x - die[0]), "east": abs(die[2] - x), "south": abs(y - die[1]), "north": abs(die[3] - y)}
    side = min(distances, key=distances.get)
    return side if distances[side] < 0.5 else None


def check_pins(level, layout):
    die, pins = layout["die"], layout["pins"]
    loose = [name for name, pin in pins.items() if pin["at"] is None]
    if loose:
        raise Failed(f"{len(loose)} pins not placed, such as {loose[:3]}")
    wrong = []
    if level == "aoe_slice":
        for name, pin in pins.items():
            if edge_of(pin["at"], die) != "east":
                wrong.append(f"{name} on {edge_of(pin['at'], die)}")
        middle = (die[1] + die[3]) / 2
        if "clk" not in pins or abs(pins["clk"]["at"][1] - middle) > 1.0:
            wrong.append("clk not at the middle of the east edge")
        scan = [pin["at"][1] for name, pin in pins.items() if name.startswith("scan_")]
        other = [pin["at"][1] for name, pin in pins.items() if not name.startswith("scan_")]
        if not scan or max(scan) >= min(other):
            wrong.append("scan pins not at the south end")
    else:
        for name, pin in pins.items():
            if name in TOP_CORNER_PINS:
                x, y = pin["at"]
                if edge_of(pin["at"], die) not in ("south", "west") or max(x - die[0], y - die[1]) > 10.0:
                    wrong.append(f"{name} away from the southwest corner")
                continue
            wanted = next((side for prefix, side in TOP_PIN_EDGES.items() if name.startswith(prefix)), None)
            if wanted is None:
                wrong.append(f"{name} has no edge")
            elif edge_of(pin["at"], die) != wanted:
                wrong.append(f"{name} on {edge_of(pin['at'], die)}, not {wanted}")
    for name, pin in pins.items():
        if on_stripe(pin, layout.get("stripes", [])):
            wrong.append(f"{name} on a supply stripe of {pin['layer']}")
    if wrong:
        raise Failed(f"{len(wrong)} pins out of place, such as {wrong[:4]}")
    return f"{len(pins)} pins on their edges, clear of the supply stripes"


def check_orientation(level, layout, masters):
    die = layout["die"]
    centre = (die[0] + die[2]) / 2
    blocks = {name: c for name, c in layout["components"].items() if masters[c["master"]]["class"].startswith("BLOCK")}
    if not blocks:
        raise Failed("no macros placed")
    wrong = []
    for name, component in blocks.items():
        master = masters[component["master"]]
        side = pin_side(master)
        if side is None or component["orient"] not in FLIPS:
            wrong.append(f"{name} ({component['orient']}) has no single pin edge")
            continue
        faces = FLIPS[component["orient"]].get(side, side)
        x0, y0, x1, y1 = box(component, masters)
        if component["master"] == "aoe_slice":
            wanted = "east" if (x0 + x1) / 2 < centre else "west"
        elif level == "aoe_slice":
            wanted = "east"
        else:
            wanted = faces
        if faces != wanted:
            wrong.append(f"{name} ({component['orient']}) faces {faces}, not {wanted}")
            continue
        front = {"west": (x0 - PIN_FRONT, y0, x0, y1), "east": (x1, y0, x1 + PIN_FRONT, y1),
                 "south": (x0, y0 - PIN_FRONT, x1, y0), "north": (x0, y1, x1, y1 + PIN_FRONT)}[faces]
        blocked = [other for other, c in blocks.items() if other != name and overlap(front, box(c, masters))]
        if blocked or front[0] < die[0] or front[2] > die[2] or front[1] < die[1] or front[3] > die[3]:
            wrong.append(f"{name} faces {blocked[0] if blocked else 'the die edge'}")
    if wrong:
        raise Failed(f"{len(wrong)} macros, such as {wrong[:3]}")
    return f"{len(blocks)} macros with their pins toward the logic"


def check_chains(level, layout, chains_file, partition_file):
    if not chains_file or not pathlib.Path(chains_file).is_file():
        raise Failed(f"{chains_file} is missing")
    chains = json.loads(pathlib.Path(chains_file).read_text())
    if not isinstance(chains, list) or not all(isinstance(chain, list) for chain in chains):
        raise Failed(f"{chains_file} is not a list of chains")
    wanted = LEVELS[level]["chains"]
    if len(chains) != wanted:
        raise Failed(f"{len(chains)} chains, not {wanted}")
    lengths = [len(chain) for chain in chains]
    if max(lengths) - min(lengths) > CHAIN_SPREAD:
        raise Failed(f"chains of {min(lengths)} to {max(lengths)} flops")

    components = layout["components"]
    partitions = sorted(name for name, c in components.items() if c["master"] == "aoe_slice")
    if level == "aoe_top" and not (partition_file and pathlib.Path(partition_file).is_file()):
        raise Failed(f"the partition's chain list {partition_file} is missing")
    segments = json.loads(pathlib.Path(partition_file).read_text()) if level == "aoe_top" else None
    names = [name for chain in chains for name in chain]
    if len(set(names)) != len(names):
        raise Failed("a flop stands in two places")
    wrong = []
    for index, chain in enumerate(chains):
        inner = [name for name in chain if name.split("/", 1)[0] in partitions]
        for name in chain:
            if name in inner:
                continue
            if name not in components or not components[name]["master"].startswith("SDF"):
                wrong.append(f"{name} is no scan flop here")
        if level == "aoe_top":
            owner = partitions[index // 8] if index // 8 < len(partitions) else "?"
            if inner != [f"{owner}/{name}" for name in segments[index % 8]]:
                wrong.append(f"chain {index} does not pass {owner}'s segment {index % 8}")
    missing = [name for name, c in components.items() if c["master"].startswith("SDF") and name not in set(names)]
    if missing:
        wrong.append(f"{len(missing)} scan flops in no chain, such as {missing[:2]}")
    if wrong:
        raise Failed(f"{len(wrong)} faults, such as {wrong[:3]}")
    return f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops"


def check_outline(config, partition_config):
    """The top's core holds two partitions a side, channels of at most 10 um and the spine between."""
    die = [float(v) for v in partition_config.get("DIE_AREA", "").split()]
    core = [float(v) for v in config.get("CORE_AREA", "").split()]
    if len(die) != 4 or len(core) != 4:
        raise Failed("DIE_AREA of aoe_slice or CORE_AREA of aoe_top is not set")
    width, height = die[2] - die[0], die[3] - die[1]
    spine = (core[2] - core[0]) - 2 * width - 2 * CHANNEL
    channels = (core[3] - core[1]) - 2 * height
    detail = f"partitions {width:g} x {height:g} um, spine {spine:.2f} um, {channels:.2f} um for the south and middle channels"
    if spine < 95 or channels > 2 * CHANNEL or channels < 2 * (CHANNEL - 1):
        raise Failed(detail)
    return detail


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--partition-config", help="aoe_slice's config.mk, for the top's outline")
    placed = parser.add_mutually_exclusive_group()
    placed.add_argument("--def", dest="def_file")
    placed.add_argument("--odb")
    parser.add_argument("--settings-only", action="store_true", help="judge the top's settings without a layout")
    parser.add_argument("--lef", nargs="+", default=[], help="LEF files or folders")
    parser.add_argument("--chains")
    parser.add_argument("--partition-chains")
    args = parser.parse_args()
    if args.settings_only and args.level != "aoe_top":
        parser.error("--settings-only is for aoe_top, which CI does not place")
    if not args.settings_only and not (args.def_file or args.odb):
        parser.error("a layout is needed (--def or --odb)")

    results = []

    def attempt(name, check, *inputs):
        try:
            for item in inputs:
                if isinstance(item, Exception):
                    raise item
            results.append((name, True, check(*inputs)))
        except Failed as fault:
            results.append((name, False, str(fault)))
        except (OSError, ValueError, KeyError, AttributeError, TypeError, IndexError, ZeroDivisionError) as fault:
            results.append((name, False, f"cannot run: {type(fault).__name__} {fault}"))

    def load(reader, *parameters):
        try:
            return reader(*parameters)
        except Failed as fault:
            return fault
        except (OSError, ValueError, AttributeError, IndexError) as fault:
            return Failed(f"cannot read: {type(fault).__name__} {fault}")

    def config_file(path):
        if not path or not pathlib.Path(path).is_file():
            raise Failed(f"config {path} is missing")
        return read_config(path)

    config = load(config_file, args.config)
    if args.settings_only:
        attempt("layers", check_layer_setting, args.level, config)
        attempt("keepouts", check_halo_setting, config)
        attempt("outline", check_outline, config, load(config_file, args.partition_config))
    else:
        with tempfile.TemporaryDirectory() as folder:
            layout = load(lambda: read_def(args.def_file or odb_to_def(args.odb, folder)))
        masters = load(read_lefs, args.lef)
        attempt("layers", check_layers, args.level, config, layout)
        if args.level == "aoe_slice":
            attempt("utilization", check_utilization, config, layout, masters)
        attempt("keepouts", check_keepouts, config, layout, masters)
        attempt("pins", check_pins, args.level, layout)
        attempt("orientation", check_orientation, args.level, layout, masters)
        attempt("chains", check_chains, args.level, layout, args.chains, args.partition_chains)

    for name, passed, detail in results:
        print(f"{'PASS' if passed else 'FAIL'} {args.level} {name}: {detail}")
    return 0 if all(passed for _, passed, _ in results) else 1


if __name__ == "__main__":
    sys.exit(main())
