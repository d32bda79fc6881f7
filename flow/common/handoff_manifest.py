import argparse
import csv
import hashlib
import json
import subprocess
import sys
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
ECO_SCRIPTS = ["eco.tcl", "procs.tcl", "stepping_b.sdc"]
FINISH_SCRIPTS = ["finish.tcl", "vt_slew.tcl", "vt_swap.tcl"]
LEVEL_ECO_SCRIPTS = {
    "tru_tx": FINISH_SCRIPTS,
    "tru_top": ["full_route.tcl", "held_route.tcl", "clock_keepout.tcl", "route_check.tcl", "keepout_route.tcl", "router_retry.tcl"] + FINISH_SCRIPTS,
}


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# File name to kind, corner and mode, for one level and stepping.
def expected(level, stepping):
    files = {
        f"{level}.gds": ("gds", "", ""),
        f"{level}.lef": ("lef", "", ""),
        f"{level}.v": ("netlist", "", ""),
    }
    for corner in CORNERS:
        files[f"{level}_{corner}.lib"] = ("liberty", corner, "")
        files[f"{level}_{corner}.spef"] = ("spef", corner, "")
        for mode in MODES:
            files[f"{level}_{mode}_{corner}.sdc"] = ("sdc", corner, mode)
    if stepping == "B":
        for name in ECO_SCRIPTS + LEVEL_ECO_SCRIPTS.get(level, []):
            files[name] = ("eco_script", "", "")
        files["touched.txt"] = ("eco_touched", "", "")
    return files


# SIGN-OFF RUN
# The hand-off's SPEF and SDC come from the parasitics that sign-off
# extracted, which hold only for the layout that run read.
def signoff_run(folder, database, gds):
    report_path = Path(folder) / "report.json"
    try:
        report = json.loads(report_path.read_text())
        recorded = {path: report["inputs"][path] for path in (database, gds)}
        verdict = report["verdict"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"{report_path} gives no verdict or no digest of {database} and {gds} ({error!r}): "
                 f"run sign-off on this layout first")
    for path, recorded_digest in recorded.items():
        if digest(path) != recorded_digest:
            sys.exit(f"{path} has changed since the sign-off run in {folder}: run sign-off again")
    return verdict, recorded[gds]


def check(arguments):
    verdict, _ = signoff_run(arguments.signoff, arguments.database, arguments.gds)
    print(f"{arguments.database} and {arguments.gds} are the layout that {arguments.signoff} judged ({verdict})")


# MANIFEST
def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout.strip()


def write(arguments):
    commit = git("rev-parse", "HEAD")
    describe = git("describe", "--always", "--dirty")
    rows = []
    problems = []
    for entry in arguments.entries:
        try:
            level, stepping, folder, signoff, database, gds = entry.split(",")
        except ValueError:
            sys.exit(f"{entry}: expected LEVEL,STEPPING,FOLDER,SIGNOFF,DATABASE,GDS")
        if stepping not in ("A", "B"):
            sys.exit(f"{entry}: the stepping is A or B")
        verdict, signed_gds = signoff_run(signoff, database, gds)
        files = expected(level, stepping)
        present = {path.name for path in Path(folder).iterdir()} if Path(folder).is_dir() else set()
        problems += [f"{folder}/{name} is missing" for name in sorted(set(files) - present)]
        problems += [f"{folder}/{name} is not a hand-off view" for name in sorted(present - set(files))]
        for name in sorted(set(files) & present):
            path = Path(folder) / name
            kind, corner, mode = files[name]
            size = path.stat().st_size
            file_digest = digest(path)
            if size == 0:
                problems.append(f"{path} is empty")
            if kind == "gds" and file_digest != signed_gds:
                problems.append(f"{path} is not the GDS that {signoff} judged")
            rows.append({
                "level": level, "stepping": stepping, "kind": kind, "corner": corner, "mode": mode,
                "path": str(path), "size": size, "sha256": file_digest,
                "commit": commit, "describe": describe,
                "signoff_run": signoff, "signoff_verdict": verdict,
            })
    if problems:
        for problem in problems:
            print(problem, file=sys.stderr)
        sys.exit(f"hand-off incomplete: {len(problems)} problems; no manifest written")

    with open(arguments.out, "w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    print(f"{arguments.out}: {len(rows)} files of {len(arguments.entries)} levels and steppings, at {describe}")


def main():
    parser = argparse.ArgumentParser(description="Checks the sign-off run behind a hand-off, and writes its manifest.")
    commands = parser.add_subparsers(dest="command", required=True)
    check_parser = commands.add_parser("check", help="fails unless the sign-off run judged this database and GDS")
    check_parser.add_argument("signoff", help="the sign-off run's folder, build/signoff/NAME")
    check_parser.add_argument("database")
    check_parser.add_argument("gds")
    write_parser = commands.add_parser("write", help="lists every hand-off file, and fails on a missing one")
    write_parser.add_argument("out")
    write_parser.add_argument("entries", nargs="+", metavar="LEVEL,STEPPING,FOLDER,SIGNOFF,DATABASE,GDS")
    arguments = parser.parse_args()
    {"check": check, "write": write}[arguments.command](arguments)


if __name__ == "__main__":
    main()
