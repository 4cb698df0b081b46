#!/usr/bin/env python3
import os
import re
import subprocess
import sys

odb, report = sys.argv[1], sys.argv[2]
sdcs = sys.argv[3:]
if not sdcs:
    sys.exit("ci_check: no constraint file given")

failures = []
lines = [f"database {odb}"]
for sdc in sdcs:
    try:
        environment = dict(os.environ, FLOW_INPUT=odb, FLOW_MODE_SDC=sdc)
        run = subprocess.run(["openroad", "-exit", "-no_splash", "flow/ci_check.tcl"], env=environment,
                             capture_output=True, text=True, timeout=3600)
    except (OSError, subprocess.TimeoutExpired) as error:
        failures.append(f"{sdc}: openroad did not finish: {error}")
        continue
    output = (run.stdout + run.stderr).splitlines()
    if run.returncode != 0 or "CHECK done" not in output:
        failures.append(f"{sdc}: openroad stopped (exit {run.returncode}): " + " / ".join(output[-5:]))
        continue

    # A constraint that matches nothing is only a warning in OpenSTA, so any warning while reading fails.
    section = None
    for line in output:
        if line in ("CHECK sdc begin", "CHECK setup begin"):
            section = line.split()[1]
            continue
        if line in ("CHECK sdc end", "CHECK setup end"):
            section = None
            continue
        if section == "sdc" and re.search(r"\b(WARNING|ERROR|Warning|Error)\b", line):
            failures.append(f"{sdc}: reading: {line.strip()}")
        elif section == "setup" and line.strip():
            failures.append(f"{sdc}: check_setup: {line.strip()}")
        elif line.startswith("CHECK ") and line not in ("CHECK done",):
            if re.match(r"CHECK (macros \d+|supply pins open 0)$", line):
                lines.append(f"{sdc}: {line[6:]}")
            else:
                failures.append(f"{sdc}: {line[6:]}")
    if not any(line.startswith("CHECK macros") for line in output):
        failures.append(f"{sdc}: the macro check did not report")

lines += [f"FAIL {failure}" for failure in failures]
lines.append(f"ci_check: {'FAIL' if failures else 'PASS'}, {len(failures)} problems in {len(sdcs)} modes")
open(report, "w").write("\n".join(lines) + "\n")
print("\n".join(lines[-40:]))
sys.exit(1 if failures else 0)
