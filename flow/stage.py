#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys
import time


def digest(command, inputs, settings):
    total = hashlib.sha256()
    total.update("\0".join(command).encode())
    for name in settings:
        total.update(f"\0{name}={os.environ.get(name, '')}".encode())
    for path in inputs:
        total.update(b"\0" + path.encode() + b"\0")
        if os.path.isdir(path):
            raise SystemExit(f"stage: input {path} is a folder; name its files")
        if not os.path.exists(path):
            raise SystemExit(f"stage: input {path} is missing")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                total.update(block)
    return total.hexdigest()


def record(folder, name, outcome, minutes):
    """Appends the stage's wall time to the build's stage_times.txt."""
    stamp = time.strftime("%Y-%m-%d %H:%M:%S", time.gmtime())
    with open(os.path.join(folder, "stage_times.txt"), "a") as handle:
        handle.write(f"{stamp}  {name:<20} {outcome:<7} {minutes:7.1f} min\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--dir", required=True, help="the flow's build folder")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--settings", nargs="*", default=[], help="environment variables that the stage reads")
    if "--" not in sys.argv:
        raise SystemExit("stage: no command after --")
    split = sys.argv.index("--")
    arguments = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]
    if not command:
        raise SystemExit("stage: no command")

    stamps = os.path.join(arguments.dir, "stamps")
    logs = os.path.join(arguments.dir, "logs")
    os.makedirs(stamps, exist_ok=True)
    os.makedirs(logs, exist_ok=True)
    stamp = os.path.join(stamps, arguments.name)
    log = os.path.join(logs, arguments.name + ".log")

    wanted = digest(command, arguments.inputs, arguments.settings)
    have = open(stamp).read().strip() if os.path.exists(stamp) else ""
    if have == wanted and all(os.path.exists(path) for path in arguments.outputs):
        print(f"stage {arguments.name}: inputs unchanged, kept")
        record(arguments.dir, arguments.name, "kept", 0.0)
        return 0

    if os.path.exists(stamp):
        os.remove(stamp)
    for path in arguments.outputs:
        if os.path.exists(path):
            os.remove(path)
    print(f"stage {arguments.name}: running, log {log}", flush=True)
    start = time.time()
    with open(log, "w") as handle:
        run = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    minutes = (time.time() - start) / 60
    missing = [path for path in arguments.outputs if not os.path.exists(path)]
    if run.returncode != 0 or missing:
        tail = open(log).read().splitlines()[-25:]
        print("\n".join(tail))
        why = f"exit {run.returncode}" if run.returncode else "missing " + " ".join(missing)
        print(f"stage {arguments.name}: FAILED ({why}) after {minutes:.1f} min, log {log}")
        record(arguments.dir, arguments.name, "failed", minutes)
        return 1
    with open(stamp, "w") as handle:
        handle.write(wanted + "\n")
    print(f"stage {arguments.name}: done in {minutes:.1f} min")
    record(arguments.dir, arguments.name, "ran", minutes)
    return 0


if __name__ == "__main__":
    sys.exit(main())
