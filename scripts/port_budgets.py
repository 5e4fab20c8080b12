#!/usr/bin/env python3
"""Port budgets of aoe_slice from the flat design: the top's share of each path into and out of a partition,
read by OpenSTA on the routed netlists of both levels with their parasitics (scripts/port_budgets.tcl), at the
slow corner for setup and the fast corner for hold, in functional mode.

For each port group (a bus, or a single port) it prints, in ps and in the partition's own frame, the input and
output delays that make the partition's stand-alone timing at least as strict as the flat timing, before
margin (doc/constraints.rst, Port budgets, gives the derivation):

  input max   = max over copies and pins of (data arrival, late) - (clock arrival at the copy's clk pin, early)
                - (insertion of the reference register inside the partition, late)
  input min   = min over copies and pins of (data arrival, early) - (clock arrival at the copy's clk pin, late)
                - (insertion of the reference register, early)
  output max  = period - setup uncertainty + (reference insertion, early)
                - min over copies and pins of ((required, setup) - (clock arrival at the copy's clk pin, late))
  output min  = (reference insertion, late) + hold uncertainty
                - max over copies and pins of ((required, hold) - (clock arrival at the copy's clk pin, early))

The reference register is the one at the mean clock arrival (at_mean_arrival in the partition's SDC); its
insertion is read from the partition's clock_insertion files.
"""

import argparse
import os
import pathlib
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import check_flat  # noqa: E402

PERIOD = 941.0
SETUP_UNCERTAINTY = 28.0
HOLD_UNCERTAINTY = 8.0
DERATE_LATE = 1.05
DERATE_EARLY = 0.95


def insertion(path):
    """mean_ps and early_mean_ps of a clock_insertion file."""
    values = dict(line.split(None, 1) for line in pathlib.Path(path).read_text().splitlines() if line.strip())
    return float(values["mean_ps"]), float(values["early_mean_ps"])


def run(args, corner, work):
    environment = dict(os.environ, CHECK_TOP_NETLIST=args.top_netlist, CHECK_SLICE_NETLIST=args.slice_netlist,
                       CHECK_TOP_SPEF=args.top_spef, CHECK_SLICE_SPEF=args.slice_spef, CHECK_SDC=args.sdc,
                       CHECK_LIBS=" ".join(map(str, check_flat.corner_libraries(corner, args.macro_libs, work))))
    command = ["sta", "-no_init", "-no_splash", "-exit", str(pathlib.Path(__file__).with_suffix(".tcl"))]
    result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=args.timeout)
    (work / f"{corner}.log").write_text(result.stdout + result.stderr)
    lines = [line.split()[1:] for line in result.stdout.splitlines() if line.startswith("budget: ")]
    if result.returncode != 0 or not lines or lines[-1] != ["done"]:
        raise check_flat.Failed(f"{corner}: sta ended without its last line (exit {result.returncode}), see {work}/{corner}.log")
    errors = [" ".join(line) for line in lines if line[0] == "error"]
    if errors:
        raise check_flat.Failed(f"{corner}: {errors[0]}")
    clocks, ports, untimed = {}, {}, []
    for line in lines:
        if line[0] == "clock":
            clocks[line[1]] = (float(line[2]), float(line[3]))
        elif line[0] in ("in", "out"):
            ports[(line[1], line[2])] = (line[0], float(line[3]), float(line[4]))
        elif line[0] == "slack":
            pass
        elif line[0] == "untimed":
            untimed.append(f"{line[1]}/{line[2]}")
    return clocks, ports, untimed


def group(port):
    return re.sub(r"\[\d+\]$", "", port)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    for name in ("top-netlist", "slice-netlist", "top-spef", "slice-spef", "sdc", "insertion-slow", "insertion-fast", "work"):
        parser.add_argument(f"--{name}", required=True)
    parser.add_argument("--macro-libs", nargs="+", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        slow_clocks, slow_ports, slow_untimed = run(args, "slow", work)
        fast_clocks, fast_ports, fast_untimed = run(args, "fast", work)
    except (check_flat.Failed, subprocess.TimeoutExpired) as error:
        print(f"port budgets failed: {error}")
        return 1
    slow_mean, slow_early = insertion(args.insertion_slow)
    fast_mean, fast_early = insertion(args.insertion_fast)

    groups = {}
    for (copy, port), (direction, late, early) in slow_ports.items():
        clock_late, clock_early = slow_clocks[copy]
        entry = groups.setdefault(group(port), {"direction": direction, "max": None, "min": None, "pins": 0, "worst": ""})
        entry["pins"] += 1
        if direction == "in":
            value = late - clock_early - DERATE_LATE * slow_mean
        else:
            value = PERIOD - SETUP_UNCERTAINTY + DERATE_EARLY * slow_mean - (late - clock_late)
        if entry["max"] is None or value > entry["max"]:
            entry["max"] = value
            entry["worst"] = f"{copy}/{port}"
    for (copy, port), (direction, late, early) in fast_ports.items():
        clock_late, clock_early = fast_clocks[copy]
        entry = groups.setdefault(group(port), {"direction": direction, "max": None, "min": None, "pins": 0, "worst": ""})
        if direction == "in":
            value = early - clock_late - DERATE_EARLY * fast_mean
        else:
            value = DERATE_LATE * fast_mean + HOLD_UNCERTAINTY - (early - clock_early)
        if entry["min"] is None or value < entry["min"]:
            entry["min"] = value

    print(f"clock at the copies' clk pins, slow late/early: " +
          ", ".join(f"{copy} {late:.1f}/{early:.1f}" for copy, (late, early) in sorted(slow_clocks.items())))
    print(f"clock at the copies' clk pins, fast late/early: " +
          ", ".join(f"{copy} {late:.1f}/{early:.1f}" for copy, (late, early) in sorted(fast_clocks.items())))
    print(f"reference insertion inside the partition: slow {slow_mean} late, {slow_early} early; fast {fast_mean}, {fast_early}")
    print(f"{'group':22} {'dir':4} {'pins':>5} {'max':>8} {'min':>8}  worst pin (max)")
    for name, entry in sorted(groups.items(), key=lambda item: (item[1]["direction"], item[0])):
        low = "" if entry["min"] is None else f"{entry['min']:.1f}"
        print(f"{name:22} {entry['direction']:4} {entry['pins']:5} {entry['max']:8.1f} {low:>8}  {entry['worst']}")
    for name in sorted(set(slow_untimed) | set(fast_untimed))[:20]:
        print(f"untimed: {name}")
    print(f"port budgets: {len(groups)} groups from {len(slow_ports)} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
