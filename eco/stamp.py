import argparse
import fcntl
import hashlib
import os
import subprocess
import sys
from pathlib import Path

TOOLS = [["openroad", "-version"], ["klayout", "-v"]]


def digest(path):
    if not Path(path).is_file():
        return "missing"
    hasher = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def manifest(inputs, settings):
    lines = [f"file {path} {digest(path)}" for path in sorted(set(inputs))]
    lines += [f"setting {setting}" for setting in settings]
    for command in TOOLS:
        version = subprocess.run(command, capture_output=True, text=True).stdout.strip()
        lines.append(f"tool {command[0]} {version}")
    return "".join(line + "\n" for line in lines)


def results(outputs):
    return "".join(f"output {path} {digest(path)}\n" for path in outputs)


def dry_run():
    """Whether make runs with -n: the command then only prints, and no stamp may be written."""
    flags = os.environ.get("MAKEFLAGS", "").split()
    return bool(flags) and not flags[0].startswith("-") and "n" in flags[0]


def main():
    parser = argparse.ArgumentParser(description="Runs a stage of stepping B, after --, only when the content of its inputs has changed.")
    parser.add_argument("stamp", help="the stage's manifest, build/LEVEL/stamps/b-STAGE.inputs")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--settings", nargs="*", default=[], help="words that change the result, such as margins")
    parser.add_argument("--outputs", nargs="+", required=True)
    split = sys.argv.index("--")
    arguments = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]
    stamp = Path(arguments.stamp)
    stamp.parent.mkdir(parents=True, exist_ok=True)
    label = f"{stamp.parent.parent.name} {stamp.name.removesuffix('.inputs')}"

    # Another invocation may be running the same stage: wait for it, then judge.
    with open(stamp.parent / "lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        text = manifest(arguments.inputs, arguments.settings)
        missing = [path for path in arguments.outputs if not Path(path).is_file()]
        if stamp.is_file() and stamp.read_text() == text + results(arguments.outputs) and not missing:
            print(f"{label}: inputs unchanged, kept", flush=True)
            return 0

        if missing:
            print(f"{label}: missing {' '.join(missing)}", flush=True)
        elif stamp.is_file():
            before = set(stamp.read_text().splitlines())
            for line in sorted(set(text.splitlines()) - before):
                print(f"{label}: changed {line[:160]}", flush=True)
        else:
            print(f"{label}: no stamp", flush=True)
        stamp.unlink(missing_ok=True)
        result = subprocess.run(command)
        if result.returncode:
            return result.returncode
        if dry_run():
            print(f"{label}: make -n, not stamped", flush=True)
            return 0
        missing = [path for path in arguments.outputs if not Path(path).is_file()]
        if missing:
            print(f"{label}: the stage wrote no {' '.join(missing)}", flush=True)
            return 1
        stamp.write_text(text + results(arguments.outputs))
        print(f"{label}: stamped {hashlib.sha256(text.encode()).hexdigest()[:16]}", flush=True)
        return 0


if __name__ == "__main__":
    sys.exit(main())
