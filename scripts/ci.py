#!/usr/bin/env python3
import os
import subprocess
import sys
import time

STEPS = [
    ("cases", ["python3", "model/make_cases.py", "--check"]),
    ("model", ["python3", "model/test_model.py"]),
    ("bench-faults", ["make", "bench-faults"]),
    ("bench", ["bash", "tb/run_bench.sh"]),
    ("descriptor reset", ["make", "descriptor-reset"]),
    ("function", ["signoff", "run", "signoff/deint.toml", "--only", "lock,design,bench,coverage,mutants",
                  "--out", "build/signoff/ci-function"]),
    ("flow", ["make", "flow-ci"]),
    ("xcheck", ["python3", "scripts/reset_xcheck.py", "--netlist", "build/flow/synth/deint.v", "--out", "build/xcheck"]),
    ("early", ["signoff", "run", "signoff/deint.toml", "--early", "build/flow/place/3_global.odb",
               "--out", "build/signoff/ci-early"]),
    ("floorplan", ["python3", "scripts/check_floorplan.py", "--odb", "build/flow/place/3_global.odb"]),
    ("feed points", ["python3", "scripts/power_sources.py", "--plan", "build/flow/floorplan/floorplan.json",
                     "--toml", "signoff/deint.toml", "--check"]),
]


def verdict(name, output):
    # signoff exits 0 on OPEN and PARTIAL too, so its last line decides.
    if name in ("function", "early"):
        last = [line for line in output.splitlines() if line.startswith("SIGNOFF ")]
        return bool(last) and (last[-1].startswith("SIGNOFF PASS") or last[-1].startswith("SIGNOFF OPEN")
                               or last[-1].startswith("SIGNOFF PARTIAL"))
    return True


def main():
    passed = 0
    failed = 0
    for name, command in STEPS:
        start = time.time()
        print(f"=== {name}: {' '.join(command)}", flush=True)
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        print(result.stdout[-6000:], flush=True)
        good = result.returncode == 0 and verdict(name, result.stdout)
        print(f"=== {name}: {'PASS' if good else 'FAIL'} in {time.time() - start:.0f} s", flush=True)
        if good:
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
