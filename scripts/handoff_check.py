#!/usr/bin/env python3
"""Read-back checks of the hand-off views: the top links on the partition's views, every SDC reads on its
netlist, and the partition's timing models give the slack of its own timing at every input."""

import argparse
import concurrent.futures
import math
import pathlib
import re
import shutil
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import handoff_views  # noqa: E402
from handoff_views import CORNERS, MODES, SCRIPTS, Failed  # noqa: E402

# largest difference in ps between a timing model's slack and the partition's own (Integration, Hand-off views)
AGREEMENT_PS = 1.0


def run(args, tool, script, environment, name):
    return handoff_views.session(tool, SCRIPTS / script, environment, args.work / f"{name}.log", args.timeout)


def between(text, begin, end):
    inside = text.split(f"check: {begin}", 1)[-1].split(f"check: {end}", 1)[0]
    return [line for line in inside.splitlines() if re.match(r"^(Warning|\[WARNING)", line)]


def need(*paths):
    missing = [str(path) for path in paths if not pathlib.Path(path).is_file()]
    if missing:
        raise Failed(f"{' '.join(missing)} missing")


def check_link(args, tool):
    """The top's netlist linked on the partition's LEF and Liberty and the macro set."""
    partition = args.handoff / "aoe_slice"
    netlist = args.handoff / "aoe_top/aoe_top.v"
    libraries = (handoff_views.cell_libraries("slow") + handoff_views.macro_views(args.macros, "lib")
                 + [partition / "aoe_slice_slow.lib"])
    lefs = handoff_views.cell_lefs() + handoff_views.macro_views(args.macros, "lef") + [partition / "aoe_slice.lef"]
    need(netlist, *libraries, *(lefs if tool == args.openroad else []))
    environment = {"HANDOFF_LIBS": " ".join(map(str, libraries)), "HANDOFF_LEFS": " ".join(map(str, lefs)),
                   "HANDOFF_NETLIST": str(netlist), "HANDOFF_TOP": "aoe_top"}
    label = pathlib.Path(tool).name
    text = run(args, tool, "handoff_link.tcl", environment, f"link_{label}")

    warnings = between(text, "link begin", "link end")
    missing = re.search(r"^check: without liberty (\d+) ?(.*)$", text, re.M)
    blocks = dict(re.findall(r"^check: block (\S+) (\d+)$", text, re.M))
    problems = []
    if warnings:
        problems.append(f"{len(warnings)} link warnings, such as {warnings[0]}")
    if not missing:
        raise Failed(f"{label}: no instance count in its log")
    if int(missing.group(1)):
        problems.append(f"{missing.group(1)} instances without a Liberty cell, such as {missing.group(2)}")
    if blocks.get("aoe_slice") != "4":
        problems.append(f"{blocks.get('aoe_slice', 'no')} copies of aoe_slice, not 4")
    instances = re.search(r"^check: instances (\d+)$", text, re.M).group(1)
    figure = (f"{instances} instances, " + ", ".join(f"{count} {cell}" for cell, count in sorted(blocks.items()))
              + f", {len(warnings)} link warnings")
    return figure, problems


def check_pins(args, level):
    """A level's abstract against each of its timing models."""
    folder = args.handoff / level
    lef = folder / f"{level}.lef"
    models = [folder / f"{level}_{corner}.lib" for corner in CORNERS]
    tech = handoff_views.cell_lefs()[0]
    need(lef, *models)
    environment = {"HANDOFF_TECH_LEF": str(tech), "HANDOFF_LEF": str(lef), "HANDOFF_BLOCK": level,
                   "HANDOFF_MODELS": " ".join(map(str, models))}
    text = run(args, args.openroad, "handoff_pins.tcl", environment, f"pins_{level}")
    if "check: no lef master" in text:
        return "no LEF master", [f"{lef.name} holds no macro {level}"]
    problems = []
    rows = re.findall(r"^check: pins (\S+) (\d+) (\d+) (\d+) (\d+) ?(.*)$", text, re.M)
    for model, _, _, lef_only, liberty_only, examples in rows:
        if int(lef_only) or int(liberty_only):
            problems.append(f"{model}: {lef_only} pins only in {lef.name}, {liberty_only} only in the model, "
                            f"such as {examples}")
    for model in re.findall(r"^check: pins (\S+) no cell$", text, re.M):
        problems.append(f"{model} has no cell {level}")
    if len(rows) != len(models) and not problems:
        problems.append(f"{len(rows)} of {len(models)} models compared")
    pins = rows[0][1] if rows else "no"
    return f"{pins} signal pins in {lef.name}, the same in each of {len(rows)} models", problems


def check_sdc(args, level, mode):
    """A hand-off SDC read on its netlist in a session without /opt/signoff."""
    folder = args.handoff / level
    sdc = folder / f"{level}_{mode}.sdc"
    netlist = folder / f"{level}.v"
    libraries = handoff_views.cell_libraries("slow") + handoff_views.macro_views(args.macros, "lib")
    if level == "aoe_top":
        libraries.append(args.handoff / "aoe_slice/aoe_slice_slow.lib")
    need(sdc, netlist, *libraries)
    problems = []
    text = sdc.read_text(errors="replace")
    for word in ("at_mean_arrival", "/opt/signoff"):
        if word in text:
            problems.append(f"names {word}")
    delays = [line for line in text.splitlines() if re.match(r"^set_(input|output)_delay ", line)]
    unreferenced = [line for line in delays if "-reference_pin" not in line]
    if not delays:
        problems.append("no port delay")
    if unreferenced:
        problems.append(f"{len(unreferenced)} of {len(delays)} port delays without a reference pin, such as "
                        f"'{unreferenced[0]}'")
    environment = {"HANDOFF_LIBS": " ".join(map(str, libraries)), "HANDOFF_NETLIST": str(netlist),
                   "HANDOFF_TOP": level, "HANDOFF_SDC": str(sdc)}
    try:
        log = run(args, args.sta, "handoff_sdc_check.tcl", environment, f"sdc_{level}_{mode}")
    except Failed as error:
        return "not read", problems + [str(error)]
    warnings = between(log, "sdc begin", "sdc end")
    if warnings:
        problems.append(f"{len(warnings)} warnings, such as {warnings[0]}")
    clocks = re.search(r"^check: clocks (\d+)$", log, re.M)
    if not clocks or not int(clocks.group(1)):
        problems.append("no clock")
    return f"{clocks.group(1) if clocks else 'no'} clocks, {len(delays)} port delays, {len(warnings)} warnings", problems


def wrapper(netlist, work):
    """A module with the partition's ports around one instance of it, for its timing model."""
    text = pathlib.Path(netlist).read_text(errors="replace")
    module = re.search(r"^module aoe_slice\b(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise Failed(f"{netlist} has no module aoe_slice")
    ports = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", module.group(1), re.M)
    if not ports:
        raise Failed(f"{netlist}: no ports in module aoe_slice")
    lines = [f"module aoe_slice_model ({', '.join(name for _, _, name in ports)});"]
    lines += [f" {kind} {width + ' ' if width else ''}{name};" for kind, width, name in ports]
    lines += [f" aoe_slice u_model ({', '.join(f'.{name}({name})' for _, _, name in ports)});", "endmodule"]
    path = work / "aoe_slice_model.v"
    path.write_text("\n".join(lines) + "\n")
    return path


def port_slacks(text, label):
    slacks = {}
    for port, setup, hold in re.findall(rf"^check: {label} (\S+) (\S+) (\S+)$", text, re.M):
        slacks[port] = tuple(float(value) if re.match(r"^-?[\d.]+(e[-+]?\d+)?$", value) else math.inf
                             for value in (setup, hold))
    return slacks


def check_liberty(args, corner):
    """Slack at every input of the partition from its timing model against its netlist and SPEF."""
    folder = args.handoff / "aoe_slice"
    netlist = folder / "aoe_slice.v"
    model = folder / f"aoe_slice_{corner}.lib"
    spef = folder / f"aoe_slice_{corner}.spef"
    libraries = handoff_views.cell_libraries(corner) + handoff_views.macro_views(args.macros, "lib")
    need(netlist, model, spef, args.slice_sdc, *libraries)
    common = {"HANDOFF_SDC": str(args.slice_sdc), "SDC_FOR_VIEWS": "1"}
    partition = run(args, args.sta, "handoff_liberty.tcl",
                    dict(common, HANDOFF_LIBS=" ".join(map(str, libraries)), HANDOFF_NETLIST=str(netlist),
                         HANDOFF_TOP="aoe_slice", HANDOFF_SPEF=str(spef)), f"liberty_{corner}_partition")
    modelled = run(args, args.sta, "handoff_liberty.tcl",
                   dict(common, HANDOFF_LIBS=" ".join(map(str, libraries + [model])),
                        HANDOFF_NETLIST=str(wrapper(netlist, args.work / corner)), HANDOFF_TOP="aoe_slice_model",
                        HANDOFF_SPEF=""), f"liberty_{corner}_model")

    own, derated, views = (port_slacks(partition, "plain"), port_slacks(partition, "derated"),
                           port_slacks(modelled, "plain"))
    problems = []
    if not own or set(own) != set(views):
        problems.append(f"the model has {len(views)} inputs, the partition {len(own)}")
    rows = []
    for port in sorted(set(own) & set(views)):
        for index, check in enumerate(("setup", "hold")):
            mine, theirs = own[port][index], views[port][index]
            if math.isinf(mine) or math.isinf(theirs):
                if math.isinf(mine) != math.isinf(theirs):
                    problems.append(f"{port} {check}: no arc on one side (partition {mine}, model {theirs})")
                continue
            rows.append((abs(theirs - mine), port, check, mine, theirs, theirs - derated[port][index]))
    if not rows:
        problems.append("no input reaches a register")
        return "no arc compared", problems
    rows.sort(reverse=True)
    worst = rows[0]
    for difference, port, check, mine, theirs, optimism in rows[:3]:
        print(f"    {corner} {port} {check}: model {theirs:.2f} ps, partition {mine:.2f} ps, "
              f"difference {difference:.3f} ps; with the partition's derates {theirs - optimism:.2f} ps")
    least = sorted((row for row in rows if row[2] == "setup"), key=lambda row: row[3])
    for _, port, check, mine, theirs, _ in least[:2]:
        print(f"    {corner} {port} {check} (least slack): model {theirs:.2f} ps, partition {mine:.2f} ps")
    if worst[0] > AGREEMENT_PS:
        problems.append(f"{worst[1]} {worst[2]}: model {worst[4]:.2f} ps against {worst[3]:.2f} ps, "
                        f"{worst[0]:.2f} ps apart")
    hidden = {check: max(row[5] for row in rows if row[2] == check) for check in ("setup", "hold")}
    figure = (f"{len(rows)} port-to-register slacks, largest difference {worst[0]:.3f} ps "
              f"(bound {AGREEMENT_PS:.0f} ps); the partition's derates would take up to {hidden['setup']:.1f} ps "
              f"setup and {hidden['hold']:.1f} ps hold more")
    return figure, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--macros", required=True)
    parser.add_argument("--slice-sdc", required=True)
    parser.add_argument("--work")
    parser.add_argument("--summary")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--sessions", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--checks", nargs="+", choices=("link", "sdc", "liberty"), default=["link", "sdc", "liberty"])
    args = parser.parse_args()
    args.handoff = pathlib.Path(args.handoff)
    args.work = pathlib.Path(args.work or args.handoff / "check")
    for corner in CORNERS:
        (args.work / corner).mkdir(parents=True, exist_ok=True)

    # both sides of the Liberty check read one copy of the SDC, which may change while they run
    if pathlib.Path(args.slice_sdc).is_file():
        args.slice_sdc = shutil.copy2(args.slice_sdc, args.work / pathlib.Path(args.slice_sdc).name)

    tasks = {}
    if "link" in args.checks:
        tasks[("link", "sta")] = lambda: check_link(args, args.sta)
        tasks[("link", "openroad")] = lambda: check_link(args, args.openroad)
        for level in ("aoe_slice", "aoe_top"):
            tasks[("link", f"{level} views")] = lambda level=level: check_pins(args, level)
    if "sdc" in args.checks:
        for level in ("aoe_slice", "aoe_top"):
            for mode in MODES:
                tasks[("sdc", f"{level} {mode}")] = lambda level=level, mode=mode: check_sdc(args, level, mode)
    if "liberty" in args.checks:
        for corner in CORNERS:
            tasks[("liberty", corner)] = lambda corner=corner: check_liberty(args, corner)

    # a check that cannot run fails
    results = {}
    missing_tools = [tool for tool in (args.sta, args.openroad) if not shutil.which(tool)]
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.sessions)) as pool:
        futures = {pool.submit(task): key for key, task in tasks.items()}
        for future in concurrent.futures.as_completed(futures):
            try:
                results[futures[future]] = future.result()
            except Exception as error:
                results[futures[future]] = ("not run", [f"{type(error).__name__}: {error}" if not isinstance(error, Failed)
                                                        else str(error)])

    names = {"link": "handoff-link", "sdc": "handoff-sdc", "liberty": "handoff-liberty"}
    lines = []
    for check in args.checks:
        name = names[check]
        keys = [key for key in tasks if key[0] == check]
        problems = [f"{key[1]}: {problem}" for key in keys for problem in results[key][1]]
        problems += [f"{tool} is not installed" for tool in missing_tools]
        for key in keys:
            print(f"  {check} {key[1]}: {results[key][0]}")
        verdict = "FAIL" if problems else "PASS"
        detail = "; ".join(problems or [f"{key[1]} {results[key][0]}" for key in keys])
        lines.append(f"{verdict} {name}: {detail}")
    failed = sum(1 for line in lines if line.startswith("FAIL"))
    lines.append(f"{'FAIL' if failed else 'PASS'} handoff-check: {len(lines) - failed} of {len(lines)} checks passed")
    print("\n".join(lines))
    if args.summary:
        pathlib.Path(args.summary).write_text("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
