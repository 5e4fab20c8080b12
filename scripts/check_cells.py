#!/usr/bin/env python3
"""Simulation models of the ASAP7 standard cells, from the Liberty functions through Yosys."""

import argparse
import os
import pathlib
import re
import subprocess
import sys

FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY = FLOW_HOME / "platforms/asap7/lib/NLDM"
LEF = FLOW_HOME / "platforms/asap7/lef"
FLAVOURS = ("L", "R", "SL")

# the typical-corner files of platforms/asap7/config.mk; every corner has the same functions
GROUPS = (
    "AO_{vt}VT_TT_nldm_211120.lib.gz",
    "INVBUF_{vt}VT_TT_nldm_220122.lib.gz",
    "OA_{vt}VT_TT_nldm_211120.lib.gz",
    "SIMPLE_{vt}VT_TT_nldm_211120.lib.gz",
    "SEQ_{vt}VT_TT_nldm_220123.lib",
)

# Yosys skips the clock gates, whose Liberty is a statetable. The latch is open while CLK is low.
CLOCK_GATE = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @*
    if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def liberty_files():
    files = [LIBERTY / f"asap7sc7p5t_{group.format(vt=vt)}" for vt in FLAVOURS for group in GROUPS]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise FileNotFoundError(f"Liberty files missing: {' '.join(missing)}")
    return files


def lef_masters():
    names = set()
    for vt in FLAVOURS:
        path = LEF / f"asap7sc7p5t_28_{vt}_1x_220121a.lef"
        if not path.is_file():
            raise FileNotFoundError(f"{path} is missing")
        names |= set(re.findall(r"^MACRO\s+(\S+)", path.read_text(), re.M))
    return names


def build(out):
    out = pathlib.Path(out)
    out.parent.mkdir(parents=True, exist_ok=True)
    raw = out.with_suffix(".yosys.v")
    script = "".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {path}; " for path in liberty_files())
    result = subprocess.run(["yosys", "-q", "-p", script + f"write_verilog -noattr {raw}"],
                            capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not raw.is_file():
        raise RuntimeError(f"yosys read_liberty failed:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    text = raw.read_text()
    modelled = set(re.findall(r"^module\s+(\w+)", text, re.M))

    # clock gates by hand, physical-only cells empty
    extra = []
    for name in sorted(lef_masters() - modelled):
        if not re.search(r"_ASAP7_75t_(L|R|SL)$", name):
            continue
        if name.startswith("ICG"):
            extra.append(CLOCK_GATE.format(name=name))
        elif re.match(r"(TAPCELL|FILLER|DECAP)", name):
            extra.append(f"module {name} ();\nendmodule\n")
        else:
            raise RuntimeError(f"{name} has no function in the Liberty and no model here")
    out.write_text(text + "\n" + "\n".join(extra))
    raw.unlink()
    return len(modelled), len(extra)


INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")


def netlist_modules(path):
    """{module: {"ports": [(direction, width, name)], "instances": [(master, name)]}} of a flat gate netlist."""
    modules = {}
    current = None
    for line in pathlib.Path(path).read_text().splitlines():
        start = re.match(r"^\s*module\s+(\w+)", line)
        if start:
            current = modules.setdefault(start.group(1), {"ports": [], "instances": []})
            continue
        if current is None:
            continue
        if re.match(r"^\s*endmodule", line):
            current = None
            continue
        port = re.match(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([\w$\\\[\].]+)\s*;", line)
        if port:
            direction, high, low, name = port.groups()
            width = abs(int(high) - int(low)) + 1 if high is not None else 1
            current["ports"].append((direction, width, name))
            continue
        instance = INSTANCE.match(line)
        if instance and instance.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            current["instances"].append((instance.group(1), instance.group(2).lstrip("\\")))
    return modules


def ensure(out):
    """Build the models unless they are newer than this script."""
    out = pathlib.Path(out)
    if out.is_file() and out.stat().st_mtime > pathlib.Path(__file__).stat().st_mtime:
        return out
    build(out)
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        modelled, extra = build(args.out)
    except (OSError, RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"FAIL cells: {error}")
        return 1
    print(f"cells: {modelled} from the Liberty and {extra} by hand in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
