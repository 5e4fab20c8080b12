#!/usr/bin/env python3
"""Four-state reset run of aoe_top in Icarus: every control output is 0 or 1 late in reset and from the
first cycle after each reset synchronizer releases."""

import argparse
import pathlib
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import check_cells  # noqa: E402

CONTROL = ("link_req_ready", "link_wr_ready", "link_cpl_valid", "link_cpl_rec_valid", "mem_req_valid",
           "mem_req_hdr_valid", "mem_wr_valid", "mem_rd_credit", "ring_out_valid")
PHASES = ("clk_reset", "clk_run", "ring_reset", "ring_run")


class Failed(Exception):
    pass


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlists", nargs="+", required=True, help="aoe_top's netlist and its partition's")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--macro-models", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--cells", help="cell models; built from the Liberty when absent or older than check_cells.py")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        for path in [*args.netlists, args.bench, *args.macro_models]:
            if not pathlib.Path(path).is_file():
                raise Failed(f"{path} is missing")
        cells = check_cells.ensure(args.cells or work / "asap7_cells.v")

        # the bench names every control output; a port missing from the netlist stops the build
        bench = pathlib.Path(args.bench).read_text()
        judged = set(re.findall(r'judge\(phase, "(\w+)"', bench))
        if judged != set(CONTROL):
            raise Failed(f"the bench judges {sorted(judged)}, not the control outputs {sorted(CONTROL)}")

        image = work / "xreset.vvp"
        image.unlink(missing_ok=True)
        compile_run = subprocess.run(["iverilog", "-g2012", "-s", "xreset_tb", "-o", str(image), args.bench, str(cells),
                                      *args.macro_models, *args.netlists],
                                     capture_output=True, text=True, timeout=args.timeout)
        (work / "iverilog.log").write_text(compile_run.stdout + compile_run.stderr)
        messages = (compile_run.stdout + compile_run.stderr).strip().splitlines()
        if compile_run.returncode != 0 or not image.is_file():
            raise Failed("iverilog failed: " + " | ".join(messages[:3]))

        # a port of the wrong width is only a warning to Icarus
        warnings = [line for line in messages if "warning" in line.lower()]
        if warnings:
            raise Failed(f"iverilog gave {len(warnings)} warnings, such as {warnings[0]}")
        run = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=args.timeout)
        log = run.stdout + run.stderr
        (work / "xreset.log").write_text(log)
    except Failed as error:
        print(f"FAIL x-reset: {error}")
        return 1
    except (OSError, RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"FAIL x-reset: {type(error).__name__}: {error}")
        return 1

    unknown = []
    samples = {}
    ended = False
    unparsed = []
    for line in log.splitlines():
        fields = line.split()
        if line.startswith("UNKNOWN ") and len(fields) == 5:
            unknown.append(fields[1:])
        elif line.startswith("SAMPLES ") and len(fields) == 3 and fields[2].isdigit():
            samples[fields[1]] = int(fields[2])
        elif line.startswith(("UNKNOWN", "SAMPLES")):
            unparsed.append(line)
        elif line.startswith("END "):
            ended = True
        elif re.search(r"error|ERROR", line):
            unparsed.append(line)
    print(f"  control outputs: {' '.join(CONTROL)}")
    print("  samples: " + ", ".join(f"{phase} {samples.get(phase, 0)}" for phase in PHASES))
    if run.returncode != 0 or not ended or unparsed:
        print(f"FAIL x-reset: the run did not finish cleanly (exit {run.returncode}): "
              f"{unparsed[0] if unparsed else 'no END line'}")
        return 1
    empty = [phase for phase in PHASES if not samples.get(phase)]
    if empty:
        print(f"FAIL x-reset: nothing sampled in {' '.join(empty)}")
        return 1

    start = [fields for fields in unknown if fields[1] == "power_up"]
    unknown = [fields for fields in unknown if fields[1] != "power_up"]
    print(f"  at the first clk edge, before the reset reaches them, {len(start)} of {samples.get('power_up', 0)} "
          f"control outputs sampled unknown")
    by_signal = {}
    for time, phase, name, value in unknown:
        by_signal.setdefault((phase, name), []).append((int(time), value))
    for (phase, name), times in sorted(by_signal.items()):
        print(f"  {name} unknown in {phase}: {len(times)} samples, first at {times[0][0] / 1000:.3f} ns ({times[0][1]})")
    total = sum(samples.get(phase, 0) for phase in PHASES)
    figure = f"{len(unknown)} of {total} samples of {len(CONTROL)} control outputs unknown"
    if unknown:
        print(f"FAIL x-reset: {figure}")
        return 1
    print(f"PASS x-reset: {figure}, in reset from 80 ns and for 200 clk cycles after release")
    return 0


if __name__ == "__main__":
    sys.exit(main())
