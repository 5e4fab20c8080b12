#!/usr/bin/env python3
"""Cells and flops of aoe_top by unit: Yosys on the RTL of design.json with the units kept as modules,
aoe_slice as a black box, mapped to ASAP7 with the steps and libraries of the flow's synthesis."""

import argparse
import json
import os
import pathlib
import re
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LIBRARY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
LIBRARY_VTS = ["LVT", "RVT", "SLVT"]
DONT_USE = ["*x1p*_ASAP7*", "*xp*_ASAP7*", "SDF*", "ICG*", "DFFHQx4_ASAP7*"]
PERIOD_PS = 941

# units of rtl/aoe_top.sv, instance and module
UNITS = [
    ("u_reset_sync", "aoe_reset_sync"),
    ("u_ring_reset_sync", "aoe_reset_sync"),
    ("u_ingress", "aoe_ingress"),
    ("u_merge", "aoe_merge"),
    ("u_issue", "aoe_issue"),
    ("u_completion", "aoe_completion"),
    ("u_ring", "aoe_ring"),
    ("u_regs", "aoe_regs"),
]
TOP = "aoe_top"
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^BUF")
MACRO = re.compile(r"^fakeregfile_")
INDEX = re.compile(r"\[\d+\]")


class Failed(Exception):
    pass


def libraries():
    names = []
    for vt in LIBRARY_VTS:
        for group in LIBRARY_GROUPS:
            pattern = f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*"
            found = sorted(p for p in (PLATFORM / "lib" / "NLDM").glob(pattern) if "FAKE" not in p.name)
            if not found:
                raise Failed(f"no library {pattern} in {PLATFORM}/lib/NLDM")
            names.append(str(found[0]))
    for macro in ["fakeregfile_32x46", "fakeregfile_128x64"]:
        path = ROOT / "build" / "macros" / "lib" / f"{macro}.lib"
        if not path.is_file():
            raise Failed(f"{path} is missing (make macros)")
        names.append(str(path))
    return names


def sources(design):
    files = json.loads((ROOT / design).read_text())["files"]
    files.sort(key=lambda name: not name.endswith("rtl/aoe_pkg.sv"))
    # the flow reads the kit's clock gate in place of the behavioral one
    files = ["flow/cells/aoe_icg.v" if name.endswith("rtl/aoe_icg.sv") else name for name in files]
    paths = [str(ROOT / name) for name in files]
    missing = [path for path in paths if not pathlib.Path(path).is_file()]
    if missing:
        raise Failed(f"{missing[0]} is missing")
    return paths


def yosys_script(work, libs, files):
    lib_args = " ".join(f"-liberty {lib}" for lib in libs)
    dont_use = " ".join(f"-dont_use {cell}" for cell in DONT_USE)
    constraints = work / "abc.constr"
    constraints.write_text("set_driving_cell BUFx2_ASAP7_75t_L\nset_load 3.898\n")
    return "\n".join([
        f"read_liberty -overwrite -setattr liberty_cell -lib {' '.join(libs)}",
        "read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top aoe_top "
        "--blackboxed-module aoe_slice --blackboxed-module fakeregfile_32x46 --blackboxed-module fakeregfile_128x64 "
        + " ".join(files),
        "setattr -unset init",
        "hierarchy -check -top aoe_top",
        "setattr -mod -set keep_hierarchy 1 " + " ".join(f"{module}$aoe_top.{instance}" for instance, module in UNITS),
        "",
        "synth -flatten -run :fine -noabc",
        "synth -top aoe_top -run fine: -noabc",
        "chformal -remove",
        "delete t:$print",
        "rename -wire",
        "opt -purge",
        "",
        f"techmap -map {PLATFORM}/yoSys/cells_latch_L.v",
        f"dfflibmap {lib_args} {dont_use}",
        "opt",
        "setundef -zero",
        f"abc -script {PLATFORM.parent.parent}/scripts/abc_speed.script {lib_args} {dont_use} "
        f"-constr {constraints} -D {PERIOD_PS}",
        "splitnets",
        "opt_clean -purge",
        "hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L",
        "insbuf -buf BUFx2_ASAP7_75t_L A Y",
        "",
        f"tee -q -o {work / 'stat.json'} stat -json {lib_args}",
        f"write_verilog -noattr -noexpr -nohex -nodec {work / 'units.v'}",
    ]) + "\n"


def instances(netlist):
    """Cell type and name of every instance, by module."""
    modules = {}
    current = None
    head = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
    for line in pathlib.Path(netlist).read_text().splitlines():
        if line.startswith("module "):
            current = line.split()[1].split("(")[0].lstrip("\\")
            modules[current] = []
        elif line.startswith("endmodule"):
            current = None
        elif current:
            match = head.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                modules[current].append((match.group(1).lstrip("\\"), match.group(2).lstrip("\\")))
    return modules


def register(name):
    base = re.sub(r"\$_.*$", "", name)
    base = INDEX.sub("", base)
    return base


def summary(cells):
    standard = [(kind, name) for kind, name in cells if kind.endswith(("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL"))]
    flops = [(kind, name) for kind, name in standard if FLOP.match(kind)]
    gates = sum(1 for kind, _ in standard if GATE.match(kind))
    buffers = sum(1 for kind, _ in standard if BUFFER.match(kind))
    groups = {}
    for _, name in flops:
        base = register(name)
        groups[base] = groups.get(base, 0) + 1
    largest = sorted(groups.items(), key=lambda item: -item[1])
    return len(standard), len(flops), gates, buffers, largest


def flow_counts(stat_path, netlist_path):
    """Standard cells and flops of the flow's flat synthesis, and its flops by unit prefix."""
    text = pathlib.Path(stat_path).read_text()
    block = text.split("=== aoe_top ===", 1)[1]
    counts = {}
    for match in re.finditer(r"^\s+(\d+)\s+\S+\s+(\S+)$", block, re.M):
        counts[match.group(2)] = int(match.group(1))
    total = re.search(r"^\s+(\d+)\s+\S+\s+cells$", block, re.M)
    if not total:
        raise Failed(f"{stat_path} has no cell count")
    standard = sum(n for kind, n in counts.items() if "_ASAP7_75t_" in kind)
    flops = sum(n for kind, n in counts.items() if "_ASAP7_75t_" in kind and FLOP.match(kind))
    buffers = sum(n for kind, n in counts.items() if "_ASAP7_75t_" in kind and BUFFER.match(kind))
    by_unit = {}
    if netlist_path:
        cells = instances(netlist_path).get(TOP)
        if cells is None:
            raise Failed(f"{netlist_path} has no module {TOP}")
        for kind, name in cells:
            if FLOP.match(kind):
                unit = name.split(".", 1)[0] if "." in name else TOP
                by_unit[unit] = by_unit.get(unit, 0) + 1
    return int(total.group(1)), standard, flops, buffers, by_unit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--flow-stat", help="the flow's synth_stat.txt, for the comparison")
    parser.add_argument("--flow-netlist", help="the flow's 1_2_yosys.v, for its flops by unit")
    parser.add_argument("--keep", help="folder for the Yosys script, log and netlist")
    parser.add_argument("--registers", type=int, default=4, help="largest registers listed for each unit")
    args = parser.parse_args()

    try:
        libs = libraries()
        files = sources(args.design)
        work = pathlib.Path(args.keep or tempfile.mkdtemp(prefix="unit_cells."))
        work.mkdir(parents=True, exist_ok=True)
        script = work / "units.ys"
        script.write_text(yosys_script(work, libs, files))
        log = work / "yosys.log"
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)],
                                stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
        if result.returncode != 0:
            raise Failed(f"yosys ended with {result.returncode}: {result.stderr.strip()[-400:]} (log {log})")
        modules = instances(work / "units.v")
        # the library reader's messages come ahead of the statistics
        text = (work / "stat.json").read_text()
        stat = json.loads(text[text.index("{"):])["modules"]
        flow = flow_counts(args.flow_stat, args.flow_netlist) if args.flow_stat else None
    except (Failed, OSError, KeyError, IndexError, json.JSONDecodeError) as error:
        print(f"FAIL unit-cells: {error}")
        return 1

    # standard-cell area: the module's area less that of its macros
    macro_area = {}
    for lib in libs:
        if MACRO.match(pathlib.Path(lib).stem):
            found = re.search(r"\barea\s*:\s*([\d.]+)", pathlib.Path(lib).read_text())
            macro_area[pathlib.Path(lib).stem] = float(found.group(1)) if found else 0.0

    def area(module):
        entry = stat.get("\\" + module, {})
        kinds = entry.get("num_cells_by_type", {})
        macros = sum(int(n) * macro_area.get(kind.lstrip("\\"), 0.0) for kind, n in kinds.items())
        return float(entry.get("area", 0.0)) - macros

    # the top's figure from stat includes its units and their macros
    def own_area():
        units = sum(float(stat.get("\\" + f"{base}$aoe_top.{instance}", {}).get("area", 0.0)) for instance, base in UNITS)
        return float(stat.get("\\" + TOP, {}).get("area", 0.0)) - units

    rows = []
    for instance, base in UNITS:
        # read_slang names each instance's module after its path
        module = f"{base}$aoe_top.{instance}"
        if module not in modules:
            print(f"FAIL unit-cells: module {module} of {instance} is not in the mapped netlist")
            return 1
        rows.append((instance, base, *summary(modules[module]), area(module)))

    # aoe_top's own cells: the slices' reset stages, glue, ties and port buffers
    top = [(kind, name) for kind, name in modules[TOP]
           if kind.split("$")[0] not in {module for _, module in UNITS} and kind != "aoe_slice" and not MACRO.match(kind)]
    rows.append(("aoe_top", TOP, *summary(top), own_area()))
    slices = sum(1 for kind, _ in modules[TOP] if kind == "aoe_slice")
    macros = sum(1 for module in modules.values() for kind, _ in module if MACRO.match(kind))

    print("aoe_top by unit (scripts/unit_cells.py, units kept as modules, slow-corner ASAP7 libraries)")
    print()
    print(f"{'unit':<18} {'module':<15} {'cells':>7} {'flops':>7} {'gates':>6} {'buffers':>7} {'area um2':>9}"
          "  largest registers (flops)")
    for instance, module, cells, flops, gates, buffers, largest, unit_area in rows:
        shown = ", ".join(f"{name} {count}" for name, count in largest[:args.registers])
        print(f"{instance:<18} {module:<15} {cells:7d} {flops:7d} {gates:6d} {buffers:7d} {unit_area:9.1f}  {shown}")
    total_cells, total_flops, total_gates, total_buffers = (sum(row[k] for row in rows) for k in (2, 3, 4, 5))
    total_area = sum(row[7] for row in rows)
    print(f"{'total':<34} {total_cells:7d} {total_flops:7d} {total_gates:6d} {total_buffers:7d} {total_area:9.1f}")
    print(f"plus {slices} aoe_slice and {macros} fakeregfile_128x64 instances, not counted above")

    if flow:
        flow_total, flow_standard, flow_flops, flow_buffers, by_unit = flow
        print()
        print(f"flow, flat: {flow_total} cells in its statistics, {flow_standard} of them standard cells "
              f"({flow_flops} flops, {flow_buffers} buffers); {flow_total - flow_standard} are the aoe_slice and macro instances")
        print(f"difference, units kept minus flat: {total_cells - flow_standard:+d} cells, "
              f"{total_flops - flow_flops:+d} flops, {total_buffers - flow_buffers:+d} buffers")
        if by_unit:
            print()
            print(f"{'unit':<18} {'flops kept':>10} {'flops flat':>10}")
            for instance, _, _, flops, *_ in rows:
                print(f"{instance:<18} {flops:10d} {by_unit.get(instance, 0):10d}")
            others = {unit: n for unit, n in by_unit.items() if unit not in {row[0] for row in rows}}
            for unit, n in sorted(others.items()):
                print(f"{unit:<18} {0:10d} {n:10d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
