#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of the top netlist, with the partition's netlist
in each copy, and hold each scan_out to its chain's length and inversion."""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import check_cells  # noqa: E402

SPARE_CYCLES = 256


class Failed(Exception):
    pass


def read_chains(top_path, slice_path):
    """Lengths of the top's chains, checked against the partition's segments."""
    for path in (top_path, slice_path):
        if not pathlib.Path(path).is_file():
            raise Failed(f"{path} is missing")
    try:
        chains = json.loads(pathlib.Path(top_path).read_text())
        segments = json.loads(pathlib.Path(slice_path).read_text())
    except json.JSONDecodeError as error:
        raise Failed(f"a chain list does not parse: {error}")
    if not chains or not segments or len(chains) % len(segments):
        raise Failed(f"{len(chains)} top chains do not divide into partitions of {len(segments)} segments")

    top_flops = []
    partitions = set()
    for index, chain in enumerate(chains):
        partition = f"u_slice{index // len(segments)}"
        partitions.add(partition)
        inner = [name for name in chain if "/" in name]
        outer = [name for name in chain if "/" not in name]
        expected = [f"{partition}/{name}" for name in segments[index % len(segments)]]
        if chain[:len(inner)] != expected or inner != expected:
            raise Failed(f"chain {index} does not begin with segment {index % len(segments)} of {partition} "
                         f"as the partition's chain list gives it")
        top_flops += outer
    return [len(chain) for chain in chains], top_flops, segments, sorted(partitions)


def check_netlists(top_netlist, slice_netlist, top_flops, segments, partitions):
    """Every listed flop is a scan flop of its level, and every scan flop is listed."""
    for path in (top_netlist, slice_netlist):
        if not pathlib.Path(path).is_file():
            raise Failed(f"{path} is missing")
    top_modules = check_cells.netlist_modules(top_netlist)
    slice_modules = check_cells.netlist_modules(slice_netlist)
    if "aoe_top" not in top_modules:
        raise Failed(f"{top_netlist} has no module aoe_top")
    if "aoe_slice" not in slice_modules:
        raise Failed(f"{slice_netlist} has no module aoe_slice")

    top = top_modules["aoe_top"]
    copies = sorted(name for master, name in top["instances"] if master == "aoe_slice")
    if copies != partitions:
        raise Failed(f"aoe_top holds {' '.join(copies) or 'no aoe_slice'}, the chains run through {' '.join(partitions)}")
    for level, modules, listed in (("aoe_top", top_modules, top_flops),
                                   ("aoe_slice", slice_modules, [name for segment in segments for name in segment])):
        flops = {name for master, name in modules[level]["instances"] if master.startswith(("SDFH", "SDFL", "DFF"))}
        scan = {name for master, name in modules[level]["instances"] if master.startswith("SDF")}
        missing = sorted(set(listed) - flops)
        unlisted = sorted(scan - set(listed))
        plain = sorted(flops - scan)
        if missing:
            raise Failed(f"{len(missing)} listed flops are not flops of {level}'s netlist, such as {missing[0]}")
        if unlisted:
            raise Failed(f"{len(unlisted)} scan flops of {level} are on no chain, such as {unlisted[0]}")
        if plain:
            raise Failed(f"{len(plain)} flops of {level} are not scan flops, such as {plain[0]}")
        if len(listed) != len(set(listed)):
            raise Failed(f"a flop of {level} stands twice in the chain list")
    return top["ports"]


def write_bench(work, ports, width, cycles):
    """A wrapper that holds the shift settings, and a C++ loop that clocks it."""
    connections = []
    for direction, port_width, name in ports:
        if name in ("clk", "ring_clk"):
            connections.append(f".{name}(clk)")
        elif name in ("rst_n", "ring_rst_n", "scan_en"):
            connections.append(f".{name}(1'b1)")
        elif name == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif name == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif direction == "input":
            connections.append(f".{name}({port_width}'d0)")
        else:
            connections.append(f".{name}()")
    missing = {"clk", "scan_en", "scan_in", "scan_out"} - {name for _, _, name in ports}
    if missing:
        raise Failed(f"aoe_top has no port {' '.join(sorted(missing))}")
    (work / "scan_shift_bench.sv").write_text(
        "module scan_shift_bench (\n"
        "  input clk,\n"
        f"  input [{width - 1}:0] scan_in,\n"
        f"  output [{width - 1}:0] scan_out\n"
        ");\n"
        "  aoe_top dut (\n    " + ",\n    ".join(connections) + "\n  );\n"
        "endmodule\n")

    word = "uint32_t" if width <= 32 else "uint64_t"
    (work / "scan_shift_main.cpp").write_text(f"""#include <cstdint>
#include <cstdio>
#include "Vscan_shift_bench.h"
#include "verilated.h"

int main(int argc, char **argv) {{
  Verilated::commandArgs(argc, argv);
  Verilated::randReset(2);
  Vscan_shift_bench bench;
  uint64_t state = 0x9e3779b97f4a7c15ULL;
  const {word} mask = {hex((1 << width) - 1)}ULL;
  bench.clk = 0;
  bench.scan_in = 0;
  bench.eval();
  for (int cycle = 0; cycle < {cycles}; ++cycle) {{
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    bench.scan_in = ({word})(state & mask);
    bench.eval();
    bench.clk = 1;
    bench.eval();
    std::printf("%d %llx %llx\\n", cycle, (unsigned long long)bench.scan_in, (unsigned long long)bench.scan_out);
    bench.clk = 0;
    bench.eval();
  }}
  bench.final();
  return 0;
}}
""")


def build(work, sources, threads, timeout):
    objects = work / "obj"
    if objects.exists():
        shutil.rmtree(objects)
    command = ["verilator", "--cc", "--exe", "--build", "-j", str(threads), "--top-module", "scan_shift_bench",
               "--Mdir", str(objects), "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "--x-initial", "unique", "--x-assign", "unique", "-CFLAGS", "-O1",
               "-o", "scan_shift", *map(str, sources), str(work / "scan_shift_bench.sv"), str(work / "scan_shift_main.cpp")]
    with open(work / "verilator.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    if result.returncode != 0 or not (objects / "scan_shift").is_file():
        tail = (work / "verilator.log").read_text().splitlines()[-15:]
        raise Failed("Verilator build failed:\n    " + "\n    ".join(tail))
    return objects / "scan_shift"


def judge(samples, lengths):
    """Per chain: the shift that explains scan_out, its inversion, and whether both match the chain."""
    cycles = len(samples)
    results = []
    for index, length in enumerate(lengths):
        bits_in = [(value_in >> index) & 1 for value_in, _ in samples]
        bits_out = [(value_out >> index) & 1 for _, value_out in samples]
        expected_inversion = length % 2
        first = length - 1
        matches = all(bits_out[cycle] == bits_in[cycle - length + 1] ^ expected_inversion
                      for cycle in range(first, cycles))

        # what scan_out shows instead: the delay and inversion that fit every cycle after it
        seen = None
        for delay in range(1, cycles - 32):
            for inversion in (0, 1):
                if all(bits_out[cycle] == bits_in[cycle - delay + 1] ^ inversion for cycle in range(delay - 1, cycles)):
                    seen = (delay, inversion)
                    break
            if seen:
                break
        results.append((index, length, expected_inversion, matches, seen))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--slice-chains", required=True)
    parser.add_argument("--macro-models", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--cells", help="cell models; built from the Liberty when absent or older than check_cells.py")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()
    try:
        lengths, top_flops, segments, partitions = read_chains(args.top_chains, args.slice_chains)
        ports = check_netlists(args.top_netlist, args.slice_netlist, top_flops, segments, partitions)
        width = next((port_width for _, port_width, name in ports if name == "scan_in"), 0)
        if width != len(lengths) or width > 64:
            raise Failed(f"scan_in has {width} bits for {len(lengths)} chains")
        for path in args.macro_models:
            if not pathlib.Path(path).is_file():
                raise Failed(f"{path} is missing")
        cells = check_cells.ensure(args.cells or work / "asap7_cells.v")

        cycles = max(lengths) + SPARE_CYCLES
        write_bench(work, ports, width, cycles)
        binary = build(work, [cells, *args.macro_models, args.slice_netlist, args.top_netlist],
                       args.threads, args.timeout)
        built = time.time()
        run = subprocess.run([str(binary)], capture_output=True, text=True, timeout=args.timeout)
        (work / "shift.log").write_text(run.stdout + run.stderr)
        if run.returncode != 0:
            raise Failed(f"the simulation stopped with exit {run.returncode}")
        samples = []
        for line in run.stdout.splitlines():
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit():
                raise Failed(f"unparsed simulation line: {line}")
            samples.append((int(fields[1], 16), int(fields[2], 16)))
        if len(samples) != cycles:
            raise Failed(f"the simulation gave {len(samples)} of {cycles} cycles")
    except Failed as error:
        print(f"FAIL scan-shift: {error}")
        return 1
    except (OSError, RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"FAIL scan-shift: {type(error).__name__}: {error}")
        return 1

    results = judge(samples, lengths)
    wrong = [result for result in results if not result[3]]
    for index, length, inversion, matches, seen in wrong[:10] or results[:1]:
        shown = f"scan_out shows scan_in after {seen[0]} cycles{', inverted' if seen[1] else ''}" if seen else \
            "scan_out follows no shift of scan_in"
        print(f"  chain {index}: {length} flops, expected {'inverted' if inversion else 'upright'}; {shown}")
    print(f"  {cycles} shift cycles, built in {built - started:.0f} s, run in {time.time() - built:.0f} s")
    figure = f"{len(results) - len(wrong)} of {len(results)} chains shift after exactly their length " \
             f"({min(lengths)} to {max(lengths)} flops) with the expected inversion"
    if wrong:
        print(f"FAIL scan-shift: {figure}")
        return 1
    print(f"PASS scan-shift: {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
