#!/usr/bin/env python3
"""Hand-off views of aoe_slice and aoe_top from the flow's final databases, with a manifest for each level."""

import argparse
import concurrent.futures
import datetime
import hashlib
import os
import pathlib
import re
import shutil
import subprocess
import sys

FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms/asap7"
RCX_RULES = PLATFORM / "rcx_patterns.rules"
SCRIPTS = pathlib.Path(__file__).resolve().parent

LEVELS = ("aoe_slice", "aoe_top")
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
MACROS = ("fakeregfile_32x46", "fakeregfile_128x64")

# WC, TC and BC_NLDM_LIB_FILES of platforms/asap7/config.mk, for each flavour in ASAP7_USE_VT
CORNER_TAGS = {"slow": "SS", "typical": "TT", "fast": "FF"}
CELL_LIBRARIES = ("AO_{vt}VT_{tag}_nldm_211120.lib.gz", "INVBUF_{vt}VT_{tag}_nldm_220122.lib.gz",
                  "OA_{vt}VT_{tag}_nldm_211120.lib.gz", "SEQ_{vt}VT_{tag}_nldm_220123.lib",
                  "SIMPLE_{vt}VT_{tag}_nldm_211120.lib.gz")
FLAVOURS = ("L", "R", "SL")

# the reference pins are chosen over the corners that sign-off times
SDC_CORNERS = ("slow", "fast")


class Failed(Exception):
    pass


def cell_libraries(corner):
    files = [PLATFORM / "lib/NLDM" / f"asap7sc7p5t_{name.format(vt=vt, tag=CORNER_TAGS[corner])}"
             for vt in FLAVOURS for name in CELL_LIBRARIES]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise Failed(f"Liberty missing: {' '.join(missing)}")
    return files


def cell_lefs():
    files = [PLATFORM / "lef/asap7_tech_1x_201209.lef"]
    files += [PLATFORM / f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in FLAVOURS]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise Failed(f"LEF missing: {' '.join(missing)}")
    return files


def macro_views(macros, kind):
    suffix = "lef" if kind == "lef" else "lib"
    files = [pathlib.Path(macros) / kind / f"{name}.{suffix}" for name in MACROS]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise Failed(f"macro views missing: {' '.join(missing)}")
    return files


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def session(tool, script, environment, log, timeout):
    """One OpenROAD or OpenSTA session; it counts only if it ends on the script's last line."""
    command = [tool, "-no_init", "-no_splash", "-exit", str(script)]
    try:
        result = subprocess.run(command, env=dict(os.environ, **environment), capture_output=True, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        log.write_text(f"timed out after {timeout} s\n")
        raise Failed(f"{pathlib.Path(tool).name} timed out after {timeout} s, log {log}")
    except OSError as error:
        raise Failed(f"{tool}: {error}")
    text = result.stdout + result.stderr
    log.write_text(text)
    errors = [line for line in text.splitlines() if re.match(r"^(Error|\[ERROR)", line)]
    if result.returncode != 0 or errors or "handoff: done" not in text:
        detail = errors[0] if errors else text.strip().splitlines()[-1] if text.strip() else "no output"
        raise Failed(f"{pathlib.Path(tool).name} stopped (exit {result.returncode}): {detail}; log {log}")
    return text


class Level:
    def __init__(self, name, source, run, out):
        self.name = name
        self.source = pathlib.Path(source)
        self.run = run or "run not named"
        self.folder = pathlib.Path(out) / name
        self.rows = {}
        self.inputs = []
        self.notes = []

    def path(self, suffix):
        return self.folder / f"{self.name}{suffix}"

    def stage(self, file):
        return f"{self.run}, {file} (finish) of {self.source}"

    def done(self, suffix, origin):
        self.rows[f"{self.name}{suffix}"] = (origin, None)

    def failed(self, suffix, reason):
        self.path(suffix).unlink(missing_ok=True)
        self.rows[f"{self.name}{suffix}"] = (None, reason)

    def ok(self, suffix):
        row = self.rows.get(f"{self.name}{suffix}")
        return row is not None and row[1] is None


def copy_database(level):
    for file, suffix in (("6_final.odb", ".odb"), ("6_final.gds", ".gds"), ("6_final.v", ".v")):
        source = level.source / file
        if not source.is_file():
            level.failed(suffix, f"{source} is missing")
            continue
        shutil.copy2(source, level.path(suffix))
        level.done(suffix, f"{level.stage(file)}, copied")


def copy_parasitics(level):
    """The flow's own extraction, after its log shows the kit's rules. ASAP7 has one rules file with one
    model, so every corner's file is the same extraction."""
    source = level.source / "6_final.spef"
    record = level.source / "logs/6_report.log"
    reason = None
    if not source.is_file():
        reason = f"{source} is missing"
    elif not record.is_file():
        reason = f"{record} is missing, so the extraction rules are unknown"
    elif not re.search(rf"RCX-0435\] Reading extraction model file {re.escape(str(RCX_RULES))}",
                       record.read_text(errors="replace")):
        reason = f"{record} does not show an extraction with {RCX_RULES}"
    for corner in CORNERS:
        suffix = f"_{corner}.spef"
        if reason:
            level.failed(suffix, reason)
            continue
        shutil.copy2(source, level.path(suffix))
        level.done(suffix, f"{level.stage('6_final.spef')}, OpenRCX with {RCX_RULES.name} (model 0), copied; "
                           "the same extraction at every corner")


def flow_views_stale(level):
    """Why the partition's views in its build folder do not come from its 6_final.odb, or None."""
    database = level.source / "6_final.odb"
    views = [level.source / f"{level.name}.lef"] + [level.source / f"{level.name}_{corner}.lib" for corner in CORNERS]
    missing = [str(path) for path in views if not path.is_file()]
    if missing:
        return f"{' '.join(missing)} missing"
    record = level.source / "clock_insertion.txt"
    if not record.is_file():
        return f"{record} is missing, so the views' source is unknown"
    source = re.search(r"^source (\S+)$", record.read_text(), re.M)
    if not source or source.group(1) != "6_final.odb":
        return f"the views step ran on {source.group(1) if source else 'an unnamed database'}, not 6_final.odb"
    newest = max(database.stat().st_mtime, (level.source / "6_final.spef").stat().st_mtime)
    older = [path.name for path in views + [record] if path.stat().st_mtime < newest]
    if older:
        return f"{' '.join(older)} older than 6_final.odb or 6_final.spef"
    return None


def model_job(level, corner, libraries, sdc, lef, signoff_mode, args):
    """Timing model of one corner, and the abstract in the slow corner's session."""
    suffix = f"_{corner}.lib"
    environment = {"HANDOFF_LIBS": " ".join(map(str, libraries)), "HANDOFF_ODB": str(level.path(".odb")),
                   "HANDOFF_SPEF": str(level.path(f"_{corner}.spef")), "HANDOFF_SDC": str(sdc),
                   "HANDOFF_LIBRARY": f"{level.name}_{corner}", "HANDOFF_LIBERTY": str(level.path(suffix)),
                   "HANDOFF_LEF": str(level.path(".lef")) if lef else "", "SDC_FOR_VIEWS": "1"}
    if signoff_mode:
        environment["SIGNOFF_MODE"] = "1"

    def run():
        session(args.openroad, SCRIPTS / "handoff_views.tcl", environment,
                args.logs / f"{level.name}_{corner}_views.log", args.timeout)
        mode = "SIGNOFF_MODE and SDC_FOR_VIEWS" if signoff_mode else "SDC_FOR_VIEWS"
        level.done(suffix, f"{level.run}, write_timing_model at {corner} on {level.name}.odb and "
                           f"{level.name}_{corner}.spef, {sdc.name} with {mode}")
        if lef:
            level.done(".lef", f"{level.run}, write_abstract_lef -bloat_occupied_layers on {level.name}.odb")
    return (level, [suffix, ".lef"] if lef else [suffix], run)


def sdc_job(level, mode, sdc, libraries, args):
    suffix = f"_{mode}.sdc"
    environment = {"HANDOFF_CORNERS": " ".join(SDC_CORNERS), "HANDOFF_ODB": str(level.path(".odb")),
                   "HANDOFF_SPEF": str(level.path("_slow.spef")), "HANDOFF_SDC": str(sdc),
                   "HANDOFF_SDC_OUT": str(level.path(suffix))}
    for corner in SDC_CORNERS:
        environment[f"HANDOFF_LIBS_{corner.upper()}"] = " ".join(map(str, libraries[corner]))

    def run():
        text = session(args.openroad, SCRIPTS / "handoff_sdc.tcl", environment,
                       args.logs / f"{level.name}_{mode}_sdc.log", args.timeout)
        references = [line.split(" ", 2)[2] for line in text.splitlines() if line.startswith("handoff: reference ")]
        level.done(suffix, f"{level.run}, {sdc.name} read on {level.name}.odb after {level.name}_slow.spef, slow and "
                           "fast corners, clocks propagated, SIGNOFF_MODE set, written by write_sdc")
        for reference in references:
            level.notes.append(f"{mode}: reference pin {reference} ps from the mean arrival")
    return (level, [suffix], run)


def run_jobs(jobs, sessions):
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, sessions)) as pool:
        futures = {pool.submit(run): (level, suffixes) for level, suffixes, run in jobs}
        for future in concurrent.futures.as_completed(futures):
            level, suffixes = futures[future]
            try:
                future.result()
            except Failed as error:
                for suffix in suffixes:
                    level.failed(suffix, str(error))


def checkout(root):
    try:
        commit = subprocess.run(["git", "-C", str(root), "rev-parse", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        changes = subprocess.run(["git", "-C", str(root), "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        return f"unknown ({error})"
    return f"{commit}{' with uncommitted changes' if changes else ''}"


def write_manifest(level, commit, root):
    expected = [f"{level.name}{suffix}" for suffix in
                [".odb", ".gds", ".v", ".lef"] + [f"_{corner}.lib" for corner in CORNERS]
                + [f"_{corner}.spef" for corner in CORNERS] + [f"_{mode}.sdc" for mode in MODES]]
    rows = []
    for name in expected:
        origin, reason = level.rows.get(name, (None, "not written"))
        path = level.folder / name
        if reason is None and not path.is_file():
            reason = "listed as written, but the file is missing"
        if reason is None:
            rows.append((name, str(path.stat().st_size), sha256(path), origin))
        else:
            rows.append((name, "FAILED", "-", reason))
    width = max(len(row[0]) for row in rows)
    size = max(len(row[1]) for row in rows)
    lines = [f"{level.name} hand-off views", f"source      {level.source} ({level.run})",
             f"checkout    {commit} ({root})",
             f"written     {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC by scripts/handoff_views.py",
             "",
             f"{'file':<{width}}  {'bytes':>{size}}  {'sha256':<64}  from"]
    lines += [f"{name:<{width}}  {bytes_:>{size}}  {digest:<64}  {origin}" for name, bytes_, digest, origin in rows]
    if level.inputs:
        lines += ["", "rests on"]
        lines += [f"{name}  {path.stat().st_size}  {sha256(path)}" if path.is_file() else f"{name}  missing"
                  for name, path in level.inputs]
    if level.notes:
        lines += ["", "notes"] + sorted(level.notes)
    failed = sum(1 for row in rows if row[1] == "FAILED")
    lines += ["", f"{len(rows) - failed} of {len(rows)} views written, {failed} failed"]
    (level.folder / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--slice-dir", required=True)
    parser.add_argument("--top-dir", required=True)
    parser.add_argument("--slice-run", default="")
    parser.add_argument("--top-run", default="")
    parser.add_argument("--macros", required=True)
    parser.add_argument("--sdc-dir", default=str(SCRIPTS.parent / "flow/sdc"))
    parser.add_argument("--levels", nargs="+", choices=LEVELS, default=list(LEVELS))
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--sessions", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--root", default=str(SCRIPTS.parent))
    args = parser.parse_args()

    commit = checkout(args.root)
    out = pathlib.Path(args.out)
    args.logs = out / "logs"
    args.logs.mkdir(parents=True, exist_ok=True)
    sources = {"aoe_slice": (args.slice_dir, args.slice_run), "aoe_top": (args.top_dir, args.top_run)}
    levels = {}
    for name in args.levels:
        level = Level(name, *sources[name], out)
        shutil.rmtree(level.folder, ignore_errors=True)
        level.folder.mkdir(parents=True)
        levels[name] = level

    # libraries and mode SDCs; a missing one fails every view that needs it. Every session reads a copy of
    # each SDC taken here, since the committed file may change while the sessions run.
    sdcs = {(name, mode): pathlib.Path(args.sdc_dir) / f"{name}{'_shift' if mode == 'shift' else ''}.sdc"
            for name in levels for mode in MODES}
    setup_error = None
    try:
        libraries = {corner: cell_libraries(corner) + macro_views(args.macros, "lib") for corner in CORNERS}
        missing = [str(path) for path in sdcs.values() if not path.is_file()]
        if missing:
            raise Failed(f"SDC missing: {' '.join(missing)}")
        (args.logs / "sdc").mkdir(exist_ok=True)
        for key, path in sdcs.items():
            sdcs[key] = pathlib.Path(shutil.copy2(path, args.logs / "sdc" / path.name))
    except Failed as error:
        setup_error = str(error)

    # the flow keeps the SDC that a run started from as 1_2_yosys.sdc
    for level in levels.values():
        started = level.source / "1_2_yosys.sdc"
        committed = pathlib.Path(args.sdc_dir) / f"{level.name}.sdc"
        if not started.is_file() or not committed.is_file():
            level.notes.append(f"func SDC: {started} or {committed} missing, so the run's own SDC is unknown")
        elif started.read_bytes() != committed.read_bytes():
            level.notes.append(f"func SDC: {committed} is not the SDC that this run started from "
                               f"({started}); the hand-off SDC follows the checkout")

    # copies first: every later view is derived from them, never from a build folder that a run may rewrite
    for level in levels.values():
        copy_database(level)
        copy_parasitics(level)

    # partition: the flow's views when they come from this database, or its own
    jobs = []
    partition = levels.get("aoe_slice")
    if partition:
        stale = flow_views_stale(partition)
        if stale is None:
            for suffix in [".lef"] + [f"_{corner}.lib" for corner in CORNERS]:
                shutil.copy2(partition.source / f"aoe_slice{suffix}", partition.path(suffix))
                partition.done(suffix, f"{partition.run}, views step (flow/aoe_slice/views.tcl) on 6_final.odb and "
                                       f"6_final.spef of {partition.source}, copied")
        else:
            partition.notes.append(f"views written here, since the flow's are not current: {stale}")
        if partition.ok(".odb") and partition.ok("_slow.spef") and not setup_error:
            if stale is not None:
                jobs += [model_job(partition, corner, libraries[corner], sdcs[("aoe_slice", "func")],
                                   corner == "slow", False, args) for corner in CORNERS]
            jobs += [sdc_job(partition, mode, sdcs[("aoe_slice", mode)], libraries, args) for mode in MODES]
    run_jobs(jobs, args.sessions)

    # top, on the partition's hand-off views
    jobs = []
    top = levels.get("aoe_top")
    if top:
        partition_views = {corner: out / "aoe_slice" / f"aoe_slice_{corner}.lib" for corner in CORNERS}
        unready = [str(path) for path in partition_views.values() if not path.is_file()]
        if unready:
            top.notes.append(f"partition views missing: {' '.join(unready)}")
        if top.ok(".odb") and top.ok("_slow.spef") and not setup_error and not unready:
            top_libraries = {corner: libraries[corner] + [partition_views[corner]] for corner in CORNERS}
            top.inputs = [(str(path), path) for path in partition_views.values()]
            jobs += [model_job(top, corner, top_libraries[corner], sdcs[("aoe_top", "func")],
                               corner == "slow", True, args) for corner in CORNERS]
            jobs += [sdc_job(top, mode, sdcs[("aoe_top", mode)], top_libraries, args) for mode in MODES]
    run_jobs(jobs, args.sessions)

    # whatever was not written is listed with the reason
    status = 0
    for level in levels.values():
        for suffix in [".lef"] + [f"_{corner}.lib" for corner in CORNERS] + [f"_{mode}.sdc" for mode in MODES]:
            if f"{level.name}{suffix}" not in level.rows:
                level.failed(suffix, setup_error or "not derived, since the database, its SPEF or the partition's "
                                                    "views failed")
        level.inputs += [(str(pathlib.Path(args.sdc_dir) / sdcs[(level.name, mode)].name), sdcs[(level.name, mode)])
                         for mode in MODES]
        level.inputs += [(str(path), path) for name in MACROS for path in
                         (pathlib.Path(args.macros) / "lef" / f"{name}.lef", pathlib.Path(args.macros) / "lib" / f"{name}.lib")]
        level.inputs.append((str(RCX_RULES), RCX_RULES))
        failed = write_manifest(level, commit, args.root)
        print(f"{level.folder / 'MANIFEST.txt'}: {f'{failed} views failed' if failed else 'every view written'}")
        status = status or failed
    return 1 if status else 0


if __name__ == "__main__":
    sys.exit(main())
