import fcntl
import hashlib
import os
import re
import subprocess
import sys
from pathlib import Path

import yaml

# Each stage: the ORFS stage whose variables it reads, the results it reads
# and the results it writes. {name} is the level.
STAGES = {
    "synth": ("synth", [], ["1_2_yosys.v", "1_synth.odb", "1_synth.sdc"]),
    "floorplan": ("floorplan", ["1_synth.odb", "1_synth.sdc"], ["2_floorplan.odb", "2_floorplan.sdc"]),
    "place": ("place", ["2_floorplan.odb", "2_floorplan.sdc"], ["3_place.odb", "3_place.sdc"]),
    "cts": ("cts", ["3_place.odb", "3_place.sdc"], ["4_cts.odb", "4_cts.sdc"]),
    "grt": ("grt", ["4_cts.odb", "4_cts.sdc"], ["5_1_grt.odb", "5_1_grt.sdc"]),
    "route": ("route", ["5_1_grt.odb", "5_1_grt.sdc"], ["5_route.odb", "5_route.sdc"]),
    "final": ("final", ["5_route.odb", "5_route.sdc"],
              ["6_final.odb", "6_final.sdc", "6_final.def", "6_final.v", "6_final.spef"]),
    "gds": ("final", ["6_final.def"], ["6_final.gds"]),
    "abstract": ("generate_abstract", ["6_final.odb", "6_final.spef"],
                 ["{name}.lef", "{name}_slow.lib", "{name}_typical.lib", "{name}_fast.lib"]),
    "abstract-placed": ("generate_abstract", ["3_place.odb", "3_place.sdc"],
                        ["placed/{name}.lef", "placed/{name}_slow.lib", "placed/{name}_typical.lib",
                         "placed/{name}_fast.lib"]),
}

# Names that carry no setting: file lists of the results folder, and the
# variables of one invocation.
IGNORED = {"FLOW_HOME", "DESIGN_CONFIG", "RESULTS_DEF", "RESULTS_GDS", "RESULTS_OAS", "RESULTS_V",
           "RUN_SCRIPT", "RUN_LOG_NAME_STEM", "NUM_CORES", "OPENROAD_ARGS", "TOP_VIEWS_FROM"}

# Our own make variables that choose threads, which make passes on to ORFS
# when they are given on its command line.
IGNORED_PREFIXES = ("FLOW_CORES", "SIGNOFF_")

TOOLS = [["openroad", "-version"], ["yosys", "-V"], ["klayout", "-v"]]


def read_vars(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r'^export (\w+)="(.*)"$', line)
        if match:
            values[match[1]] = match[2]
    return values


def stage_variables(values, orfs_stage, flow_home):
    with open(Path(flow_home) / "scripts" / "variables.yaml") as file:
        known = yaml.safe_load(file)
    chosen = {}
    for name, value in values.items():
        if name in IGNORED or name.startswith(IGNORED_PREFIXES):
            continue
        stages = known.get(name, {}).get("stages")
        if stages is None or "All stages" in stages or orfs_stage in stages:
            chosen[name] = value
    return chosen


def file_digest(path, cache={}):
    if path not in cache:
        cache[path] = fresh_digest(path)
    return cache[path]


def fresh_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def results_text(outputs):
    """The stage's results as they stand, so that a result rewritten by other means reruns the stage."""
    return "".join(f"output {path.name} {fresh_digest(path) if path.is_file() else 'missing'}\n"
                   for path in outputs)


def manifest(level, stage, extra_files):
    """Every input of a stage as (kind, name, digest), paths taken from the project's root."""
    project = Path.cwd()
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    base = project / "build" / level
    results = base / "results" / "asap7" / level / "base"
    values = read_vars(base / "objects" / "asap7" / level / "base" / "vars.sh")
    orfs_stage, inputs, _ = STAGES[stage]

    # Files in the level's own build folder are results, which count only
    # where a stage reads them; another level's views are inputs, the top's
    # copy of them in build/tru_top/views too.
    entries = []
    for name, value in sorted(stage_variables(values, orfs_stage, flow_home).items()):
        value = value.replace("${FLOW_HOME}", flow_home)
        entries.append(("setting", name, value.replace(str(project), ".")))
        for word in value.split():
            resolved = Path(word).resolve()
            own = resolved.is_relative_to(base.resolve()) and not resolved.is_relative_to((base / "views").resolve())
            if os.path.isfile(word) and not own:
                entries.append(("file", os.path.relpath(word, project), file_digest(word)))
    for name in inputs:
        path = results / name.format(name=level)
        digest = file_digest(str(path)) if path.is_file() else "missing"
        entries.append(("result", name.format(name=level), digest))
    for path in extra_files:
        entries.append(("file", path, file_digest(path)))
    for command in TOOLS:
        version = subprocess.run(command, capture_output=True, text=True).stdout.strip()
        entries.append(("tool", command[0], version))
    return sorted(set(entries))


def dry_run():
    """Whether make runs with -n: the command then only prints, and no stamp may be written."""
    flags = os.environ.get("MAKEFLAGS", "").split()
    return bool(flags) and not flags[0].startswith("-") and "n" in flags[0]


def main():
    level, stage = sys.argv[1], sys.argv[2]
    split = sys.argv.index("--")
    extra_files, command = sys.argv[3:split], sys.argv[split + 1:]
    stamps = Path("build") / level / "stamps"
    stamps.mkdir(parents=True, exist_ok=True)
    stamp = stamps / f"{stage}.inputs"
    results = Path("build") / level / "results" / "asap7" / level / "base"
    outputs = [results / name.format(name=level) for name in STAGES[stage][2]]

    # Another invocation may be running the same level: wait for it, then judge.
    with open(stamps / "lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        entries = manifest(level, stage, extra_files)
        text = "".join(f"{kind} {name} {value}\n" for kind, name, value in entries)
        missing = [str(path) for path in outputs if not path.is_file()]
        if stamp.is_file() and stamp.read_text() == text + results_text(outputs) and not missing:
            print(f"{level} {stage}: inputs unchanged, kept", flush=True)
            return 0

        if missing:
            print(f"{level} {stage}: missing {' '.join(missing)}", flush=True)
        elif stamp.is_file():
            before = set(stamp.read_text().splitlines())
            after = set(text.splitlines())
            for line in sorted(after - before):
                print(f"{level} {stage}: changed {line[:160]}", flush=True)
            for line in sorted(before - after):
                print(f"{level} {stage}: was {line[:160]}", flush=True)
        else:
            print(f"{level} {stage}: no stamp", flush=True)
        stamp.unlink(missing_ok=True)
        result = subprocess.run(command)
        if result.returncode:
            return result.returncode
        if dry_run():
            print(f"{level} {stage}: make -n, not stamped", flush=True)
            return 0
        stamp.write_text(text + results_text(outputs))
        print(f"{level} {stage}: stamped {hashlib.sha256(text.encode()).hexdigest()[:16]}", flush=True)
        return 0


if __name__ == "__main__":
    sys.exit(main())
