#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

HERE = Path(__file__).resolve().parent
SECTORS = ["u_sector0", "u_sector1", "u_sector2", "u_sector3"]
CHECKS = ["setup", "hold"]
SECTIONS = ["LINK", "UNANNOTATED", "UNCONSTRAINED", "SLACK setup", "SLACK hold", "SESSION DONE"]

# Sign-off corner names, with the SRAMs' own corner where it differs
CORNERS = {
    "slow_1p08V_125C": ("slow", "slow_1p08V_125C"),
    "fast_1p32V_m40C": ("fast", "fast_1p32V_m55C"),
}


class Failure(Exception):
    pass


def corner_libraries(corner):
    root = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2" / "libs.ref"
    cells, srams = corner, CORNERS[corner][1]
    return [root / "sg13g2_stdcell" / "lib" / f"sg13g2_stdcell_{cells}.lib",
            root / "sg13g2_sram" / "lib" / f"RM_IHPSG13_2P_512x32_c2_bm_bist_{srams}.lib",
            root / "sg13g2_sram" / "lib" / f"RM_IHPSG13_1P_512x16_c2_bm_bist_{srams}.lib"]


def require(path, what):
    if not path.is_file() or path.stat().st_size == 0:
        raise Failure(f"missing {what}: {path}")
    return path


# INPUTS

def level_inputs(folder, name, placed, notes):
    inputs = {"netlist": require(folder / "layout" / "final.v", f"{name} netlist")}
    inputs["spef"] = {}
    for corner in CORNERS:
        spef = folder / "parasitics" / f"{corner}.spef"
        if spef.is_file() and spef.stat().st_size:
            inputs["spef"][corner] = spef
        elif placed:
            notes.append(f"{name} has no {spef.name}")
        else:
            require(spef, f"{name} parasitics")
    report = folder / "report.json"
    inputs["figures"] = None
    if report.is_file():
        try:
            data = json.loads(report.read_text())
        except (OSError, ValueError) as error:
            raise Failure(f"cannot read {report}: {error}")
        inputs["figures"] = data.get("figures", {})
        notes.append(f"{name} sign-off verdict: {data.get('verdict', 'none')}")
    elif placed:
        notes.append(f"{name} has no report.json, so there are no per-level figures")
    else:
        require(report, f"{name} sign-off report")
    return inputs


def modes_of(root):
    config = root / "signoff" / "pampero.toml"
    try:
        modes = tomllib.loads(config.read_text()).get("mode", [])
    except (OSError, ValueError) as error:
        raise Failure(f"cannot read {config}: {error}")
    if not modes:
        raise Failure(f"{config} has no [[mode]]")
    for mode in modes:
        for sdc in mode["sdc"]:
            require(root / sdc, f"SDC of mode {mode['name']}")
    return modes


# SESSIONS

def run_session(args, top, sector, mode, corner, parasitics):
    out = args.work / mode["name"] / corner
    out.mkdir(parents=True, exist_ok=True)
    log = out / "session.log"
    env = dict(os.environ, TMPDIR="/tmp")
    variables = {str(key): str(value) for key, value in mode.get("vars", {}).items()}
    env.update(variables)
    env.update({
        "FLAT_VARS": " ".join(variables),
        "FLAT_MODE": mode["name"],
        "FLAT_CORNER": corner,
        "FLAT_ROLE": CORNERS[corner][0],
        "FLAT_LIBS": " ".join(str(path) for path in corner_libraries(corner)),
        "FLAT_TOP_NETLIST": str(top["netlist"]),
        "FLAT_SECTOR_NETLIST": str(sector["netlist"]),
        "FLAT_TOP_SPEF": str(top["spef"][corner]) if parasitics else "",
        "FLAT_SECTOR_SPEF": str(sector["spef"][corner]) if parasitics else "",
        "FLAT_SECTORS": " ".join(SECTORS),
        "FLAT_SDC": " ".join(mode["sdc"]),
        "FLAT_ROOT": str(args.root),
        "FLAT_OUT": str(out),
        "FLAT_PROPAGATED": "0" if args.placed else "1",
    })
    command = ["sta", "-no_init", "-exit", str(HERE / "flat_session.tcl")]
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        return {"error": f"sta timed out after {args.timeout} s", "log": log}
    except OSError as error:
        return {"error": f"cannot start sta: {error}", "log": log}
    return parse_session(log, status, args.unannotated_max)


def parse_session(log, status, unannotated_max):
    text = log.read_text(errors="replace")
    failed = re.search(r"^FLAT SESSION FAIL: (.*)$", text, re.M)
    if failed:
        return {"error": failed.group(1), "log": log}
    if status != 0:
        return {"error": f"sta stopped with exit {status}", "log": log}
    missing = [name for name in SECTIONS if not re.search(rf"^FLAT {name}\b", text, re.M)]
    if missing:
        return {"error": f"the session report has no {', '.join(missing)} section", "log": log}
    result = {"log": log, "timed": True}
    result["unannotated"] = int(re.search(r"^FLAT UNANNOTATED (\d+)", text, re.M).group(1))
    result["unconstrained"] = int(re.search(r"^FLAT UNCONSTRAINED (\d+)", text, re.M).group(1))
    for check in CHECKS:
        worst, total = re.search(rf"^FLAT SLACK {check} (\S+) (\S+)", text, re.M).groups()
        result[check] = None if worst == "none" else float(worst)
        result[f"{check}_tns"] = float(total)
    result["paths"] = re.findall(r"^FLAT PATH (.*)$", text, re.M)
    result["boundary"] = re.findall(r"^FLAT BOUNDARY (.*)$", text, re.M)
    if result["unannotated"] > unannotated_max:
        result["error"] = f"{result['unannotated']} loaded nets have no parasitics, against at most {unannotated_max}"
    return result


# REPORT

def number(value):
    return "none" if value is None else f"{value:.3f}"


def level_figure(level, check, mode, corner):
    if level["figures"] is None:
        return None
    return level["figures"].get(f"{check}_slack_{mode}_{corner}_ns")


def main():
    parser = argparse.ArgumentParser(description="Flat timing of pampero with its sector netlists.")
    parser.add_argument("--sector", type=Path, default=Path("build/signoff/sector"))
    parser.add_argument("--top", type=Path, default=Path("build/signoff/pampero"))
    parser.add_argument("--work", type=Path, default=Path("build/flat_timing"))
    parser.add_argument("--root", type=Path, default=Path.cwd())
    parser.add_argument("--placed", action="store_true",
                        help="placed inputs: ideal clocks, and SPEF and report.json may be missing")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each sta session")
    parser.add_argument("--unannotated-max", type=int, default=5)
    args = parser.parse_args()
    args.root = args.root.resolve()
    args.work = args.work.absolute()
    args.work.mkdir(parents=True, exist_ok=True)
    summary = open(args.work / "summary.txt", "w")

    def emit(line=""):
        print(line)
        summary.write(line + "\n")

    # INPUTS
    notes = []
    try:
        top = level_inputs(args.top.absolute(), "pampero", args.placed, notes)
        sector = level_inputs(args.sector.absolute(), "sector", args.placed, notes)
        modes = modes_of(args.root)
        for corner in CORNERS:
            for library in corner_libraries(corner):
                require(library, f"{corner} Liberty")
    except Failure as error:
        emit(f"FLAT TIMING FAIL: {error}")
        return 1

    parasitics = all(corner in level["spef"] for level in (top, sector) for corner in CORNERS)
    if not parasitics:
        notes.append("timing is without parasitics")
    if args.placed:
        notes.append("clocks are ideal, as a placed database has no tree")
    emit(f"flat timing of pampero ({args.top}) with {', '.join(SECTORS)} ({args.sector})")
    for note in notes:
        emit(f"note: {note}")

    # SESSIONS
    # One sta session holds one mode at one corner.
    sessions = [(mode, corner) for corner in CORNERS for mode in modes]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_session, args, top, sector, mode, corner, parasitics): (mode["name"], corner)
                   for mode, corner in sessions}
        results = {futures[future]: future.result() for future in concurrent.futures.as_completed(futures)}

    failures = {}
    rows = []
    for mode, corner in sessions:
        name = mode["name"]
        result = results[(name, corner)]
        emit()
        emit(f"{name} at {corner}")
        if "error" in result:
            failures.setdefault(result["error"], []).append(result["log"])
            emit(f"  {result['error']}")
        if "timed" not in result:
            continue
        emit(f"  setup {number(result['setup'])} ns (TNS {result['setup_tns']:.3f}), "
             f"hold {number(result['hold'])} ns (TNS {result['hold_tns']:.3f})")
        emit(f"  unannotated nets {result['unannotated']}, unconstrained endpoints {result['unconstrained']}")
        emit("  worst paths (check, slack, crosses or inside, levels, start > end):")
        for line in result["paths"]:
            emit(f"    {line}")
        emit("  worst paths through the sector ports:")
        for line in result["boundary"]:
            emit(f"    {line}")
        for check in CHECKS:
            rows.append((name, corner, check, result[check], level_figure(top, check, name, corner),
                         level_figure(sector, check, name, corner)))

    # COMPARISON
    if not args.placed:
        for name, corner, check, _, top_slack, sector_slack in rows:
            for level, value in (("pampero", top_slack), ("sector", sector_slack)):
                if value is None:
                    failures.setdefault(f"{level} report.json has no {check}_slack_{name}_{corner}_ns", [])
    if rows:
        emit()
        emit("worst slack (ns): flat against each level's sign-off")
        emit(f"{'mode':<6} {'corner':<16} {'check':<6} {'flat':>9} {'top':>9} {'sector':>9} {'flat-min':>9}")
        for name, corner, check, flat, top_slack, sector_slack in rows:
            levels = [value for value in (top_slack, sector_slack) if value is not None]
            change = flat - min(levels) if flat is not None and levels else None
            emit(f"{name:<6} {corner:<16} {check:<6} {number(flat):>9} {number(top_slack):>9} "
                 f"{number(sector_slack):>9} {number(change):>9}")

    emit()
    for error, logs in failures.items():
        count = f"{len(logs)} session" + ("s" if len(logs) > 1 else "")
        where = f" (in {count}; see {logs[0]})" if logs else ""
        emit(f"FLAT TIMING FAIL: {error}{where}")
    if failures:
        return 1
    emit("FLAT TIMING DONE")
    return 0


if __name__ == "__main__":
    sys.exit(main())
