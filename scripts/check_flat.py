#!/usr/bin/env python3
"""Flat OpenSTA sessions of aoe_top with its aoe_slice copies: slack in both modes (--check timing), or
the arrival of clk at every flop and macro clock pin (--check clock)."""

import argparse
import concurrent.futures
import os
import pathlib
import re
import shutil
import statistics
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import check_cells  # noqa: E402

FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY = FLOW_HOME / "platforms/asap7/lib/NLDM"

# WC_NLDM_LIB_FILES and BC_NLDM_LIB_FILES of platforms/asap7/config.mk, for each flavour in ASAP7_USE_VT
CORNER_FILES = {
    "slow": ("AO_{vt}VT_SS_nldm_211120.lib.gz", "INVBUF_{vt}VT_SS_nldm_220122.lib.gz", "OA_{vt}VT_SS_nldm_211120.lib.gz",
             "SEQ_{vt}VT_SS_nldm_220123.lib", "SIMPLE_{vt}VT_SS_nldm_211120.lib.gz"),
    "fast": ("AO_{vt}VT_FF_nldm_211120.lib.gz", "INVBUF_{vt}VT_FF_nldm_220122.lib.gz", "OA_{vt}VT_FF_nldm_211120.lib.gz",
             "SIMPLE_{vt}VT_FF_nldm_211120.lib.gz", "SEQ_{vt}VT_FF_nldm_220123.lib"),
}
FLAVOURS = ("L", "R", "SL")
INSERTION_LIMIT_PS = 595.0
SKEW_LIMIT_PS = 100.0


class Failed(Exception):
    pass


def corner_libraries(corner, macro_libs, work):
    files = [LIBERTY / f"asap7sc7p5t_{name.format(vt=vt)}" for vt in FLAVOURS for name in CORNER_FILES[corner]]
    files += [pathlib.Path(path) for path in macro_libs]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise Failed(f"Liberty missing: {' '.join(missing)}")
    return [mend_clock_gates(path, work) for path in files]


def mend_clock_gates(path, work):
    """A copy of a sequential library in which a clock gate held open passes the rising edge.

    The kit's ICG has a falling-only arc whose condition is true whenever SE is 1, and OpenSTA then drops the
    unconditional arc, so with scan_en held high in shift no rising edge reaches the registers behind a gate.
    The condition is removed in the copy.
    """
    if path.suffix != ".lib" or not path.name.startswith("asap7sc7p5t_SEQ_"):
        return path
    copy = work / "liberty" / path.name
    if not copy.is_file():
        text, count = re.subn(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";', r"\1",
                              path.read_text(errors="replace"))
        if not count:
            return path
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(text)
    return copy


def clock_buffers(path):
    """Instances that clock tree synthesis inserted, by the names it gives them."""
    modules = check_cells.netlist_modules(path)
    return sum(1 for module in modules.values() for _, name in module["instances"] if name.startswith("clkbuf_"))


def session(args, corner, mode, sdc, tree, work):
    report = work / f"{corner}_{mode}"
    environment = dict(os.environ,
                       CHECK_TOP_NETLIST=args.top_netlist, CHECK_SLICE_NETLIST=args.slice_netlist,
                       CHECK_TOP_SPEF=args.top_spef or "", CHECK_SLICE_SPEF=args.slice_spef or "",
                       CHECK_SDC=sdc, CHECK_TREE=str(int(tree)), CHECK_PATHS=str(args.paths),
                       CHECK_REPORT=str(report),
                       CHECK_LIBS=" ".join(map(str, corner_libraries(corner, args.macro_libs, work))))
    command = [args.sta, "-no_init", "-no_splash", "-exit", str(pathlib.Path(__file__).with_suffix(".tcl"))]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=args.timeout,
                                cwd=args.root)
    except subprocess.TimeoutExpired:
        raise Failed(f"{corner} {mode}: sta timed out after {args.timeout} s")
    log = result.stdout + result.stderr
    (work / f"{corner}_{mode}.log").write_text(log)
    errors = [line for line in log.splitlines() if re.match(r"^(Error|\[ERROR)", line)]
    if result.returncode != 0 or errors or "check: done" not in log:
        detail = errors[0] if errors else log.strip().splitlines()[-1] if log.strip() else "no output"
        raise Failed(f"{corner} {mode}: sta stopped (exit {result.returncode}): {detail}")

    figures = {"corner": corner, "mode": mode, "report": report,
               "warnings": sum(1 for line in log.splitlines() if line.startswith("Warning"))}
    for line in log.splitlines():
        slack = re.match(r"^check: slack (max|min) (\S+) (\S+)$", line)
        if slack:
            figures[slack.group(1)] = (float(slack.group(2)) * 1e9, float(slack.group(3)) * 1e9)
        if line.startswith("check: copies"):
            figures["copies"] = line.split()[2:]
        if line.startswith("check: unclocked"):
            figures["unclocked"] = line.split(" ", 3)[2:]
        if line.startswith("check: parasitics"):
            figures["parasitics"] = line.split()[2] == "read"
    if "max" not in figures or "min" not in figures or "unclocked" not in figures:
        raise Failed(f"{corner} {mode}: no slack lines in the sta log")
    arrivals = []
    path = pathlib.Path(f"{report}.arrivals")
    if path.is_file():
        for line in path.read_text().splitlines():
            time, kind, pin = line.split(" ", 2)
            arrivals.append((float(time), kind, pin))
    figures["arrivals"] = arrivals
    return figures


def worst_ends(path, count):
    """The endpoints of a report_checks -format end with the least slack, over every path group."""
    rows = []
    for line in pathlib.Path(path).read_text().splitlines():
        row = re.match(r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)", line)
        if row:
            rows.append((float(row.group(5)), f"{row.group(1)} slack {row.group(5)} ps"))
    return [text for _, text in sorted(rows)[:count]]


def run_sessions(args, pairs, tree, work):
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(args.sessions, len(pairs)))) as pool:
        futures = {pool.submit(session, args, corner, mode, sdc, tree, work): (corner, mode) for corner, mode, sdc in pairs}
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]] = future.result()
    return results


def judge_timing(args, results, unjudged):
    failures = []
    for (corner, mode, side, label) in (("slow", "func", "max", "setup"), ("slow", "shift", "max", "setup"),
                                        ("fast", "func", "min", "hold"), ("fast", "shift", "min", "hold")):
        figures = results[(corner, mode)]
        worst, total = figures[side]
        unclocked = int(figures["unclocked"][0])
        print(f"  {label} {mode} {corner}: WNS {worst:.3f} ns, TNS {total:.3f} ns, {len(figures['copies'])} copies, "
              f"{unclocked} register clock pins without a clock, {figures['warnings']} warnings")
        if unclocked:
            failures.append(f"{unclocked} register clock pins unclocked in {mode} {corner}, such as {figures['unclocked'][1]}")
        for row in worst_ends(f"{figures['report']}.{label}_ends", args.paths):
            print(f"    {row}")
        if worst < 0:
            failures.append(f"{label} {mode} {corner} WNS {worst:.3f} ns")
    worst_setup = min(results[(corner, mode)]["max"][0] for corner, mode in (("slow", "func"), ("slow", "shift")))
    worst_hold = min(results[(corner, mode)]["min"][0] for corner, mode in (("fast", "func"), ("fast", "shift")))
    figure = f"setup WNS {worst_setup:.3f} ns (slow), hold WNS {worst_hold:.3f} ns (fast), func and shift"
    if unjudged:
        return f"FAIL flat-timing: not judged, {unjudged}; {figure}"
    if failures:
        return f"FAIL flat-timing: {figure}; {', '.join(failures)}"
    return f"PASS flat-timing: {figure}"


def judge_clock(args, results, unjudged):
    failures = []
    summaries = []
    for corner in ("slow", "fast"):
        arrivals = sorted(results[(corner, "func")]["arrivals"])
        unclocked = results[(corner, "func")]["unclocked"]
        if int(unclocked[0]):
            failures.append(f"{corner}: {unclocked[0]} register clock pins see no clock, such as {unclocked[1]}")
        if not arrivals:
            failures.append(f"{corner}: clk reaches no flop or macro clock pin")
            continue
        times = [time for time, _, _ in arrivals]
        kinds = {kind for _, kind, _ in arrivals}
        low, high, mean = times[0], times[-1], statistics.fmean(times)
        skew = high - low
        print(f"  {corner}: {len(times)} sinks, arrival min {low:.1f} ps, max {high:.1f} ps, mean {mean:.1f} ps, "
              f"skew {skew:.1f} ps ({'/'.join(sorted(kinds))} clock)")
        for time, _, pin in arrivals[-3:][::-1]:
            print(f"    latest {time:.1f} ps {pin}")
        for time, _, pin in arrivals[:3]:
            print(f"    earliest {time:.1f} ps {pin}")
        summaries.append(f"{corner} insertion {high:.0f} ps skew {skew:.0f} ps")
        if "ideal" in kinds or high <= 0.0:
            unjudged = unjudged or f"ideal clock at the {corner} corner"
        if high > INSERTION_LIMIT_PS:
            failures.append(f"{corner} insertion {high:.0f} ps over {INSERTION_LIMIT_PS:.0f}")
        if skew > SKEW_LIMIT_PS:
            failures.append(f"{corner} skew {skew:.0f} ps over {SKEW_LIMIT_PS:.0f}")
    figure = ", ".join(summaries) or "no arrivals"
    if unjudged:
        return f"FAIL clock-flat: not judged, {unjudged}; {figure}"
    if failures:
        return f"FAIL clock-flat: {', '.join(failures)}; bounds {INSERTION_LIMIT_PS:.0f} ps and {SKEW_LIMIT_PS:.0f} ps"
    return f"PASS clock-flat: {figure}; bounds {INSERTION_LIMIT_PS:.0f} ps insertion, {SKEW_LIMIT_PS:.0f} ps skew"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", choices=("timing", "clock"), required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-spef")
    parser.add_argument("--slice-spef")
    parser.add_argument("--sdc-func", required=True)
    parser.add_argument("--sdc-shift", required=True)
    parser.add_argument("--macro-libs", nargs="*", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--root", default=str(pathlib.Path(__file__).resolve().parent.parent))
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--paths", type=int, default=5)
    parser.add_argument("--sessions", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    name = "flat-timing" if args.check == "timing" else "clock-flat"

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        for path in (args.top_netlist, args.slice_netlist, args.sdc_func, args.sdc_shift):
            if not pathlib.Path(path).is_file():
                raise Failed(f"{path} is missing")
        if not shutil.which(args.sta):
            raise Failed(f"{args.sta} is not installed")

        # ideal clocks and missing parasitics are reported, never judged
        reasons = []
        buffers = {level: clock_buffers(path) for level, path in (("aoe_top", args.top_netlist),
                                                                   ("aoe_slice", args.slice_netlist))}
        tree = all(buffers.values())
        if not tree:
            reasons.append("no clock tree in " + " and ".join(level for level, count in buffers.items() if not count))
        spefs = [path for path in (args.top_spef, args.slice_spef) if path]
        if len(spefs) < 2:
            reasons.append("no parasitics given")
        missing = [path for path in spefs if not pathlib.Path(path).is_file()]
        if missing:
            raise Failed(f"{' '.join(missing)} missing")
        if len(spefs) < 2:
            args.top_spef = args.slice_spef = None

        if args.check == "timing":
            pairs = [(corner, mode, sdc) for corner in ("slow", "fast")
                     for mode, sdc in (("func", args.sdc_func), ("shift", args.sdc_shift))]
        else:
            pairs = [(corner, "func", args.sdc_func) for corner in ("slow", "fast")]
        results = run_sessions(args, pairs, tree, work)
        copies = {tuple(figures["copies"]) for figures in results.values()}
        if copies != {("u_slice0", "u_slice1", "u_slice2", "u_slice3")}:
            raise Failed(f"the flat design holds the partition copies {sorted(copies)}, not u_slice0 to u_slice3")
        print(f"  clock buffers: {buffers['aoe_top']} in aoe_top, {buffers['aoe_slice']} in aoe_slice; "
              f"parasitics {'read' if args.top_spef else 'none'}")
        unjudged = ", ".join(reasons)
        verdict = judge_timing(args, results, unjudged) if args.check == "timing" else judge_clock(args, results, unjudged)
    except (Failed, OSError, ValueError) as error:
        print(f"FAIL {name}: {error}")
        return 1
    print(verdict)
    return 0 if verdict.startswith("PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
