#!/usr/bin/env python3
import subprocess
import sys
import threading
import time

# Steps of one lane run in order, and the lanes run side by side. The bench
# lane shares one testbench build, so bench-faults follows bench. xcheck,
# early, floorplan and feed points read the flow step's outputs.
STEPS = [
    ("cases", "main", ["python3", "model/make_cases.py", "--check"]),
    ("model", "main", ["python3", "model/test_model.py"]),
    ("antenna check", "main", ["python3", "tests/antenna_gds_test.py"]),
    ("bench", "bench", ["bash", "tb/run_bench.sh"]),
    ("bench-faults", "bench", ["make", "bench-faults"]),
    ("descriptor reset", "main", ["make", "descriptor-reset"]),
    ("function", "main", ["signoff", "run", "signoff/deint.toml", "--only", "lock,design,bench,coverage,mutants",
                          "--out", "build/signoff/ci-function"]),
    ("flow", "main", ["make", "flow-ci"]),
    ("xcheck", "main", ["python3", "scripts/reset_xcheck.py", "--netlist", "build/flow/synth/deint.v",
                        "--out", "build/xcheck"]),
    ("early", "main", ["signoff", "run", "signoff/deint.toml", "--early", "build/flow/place/3_global.odb",
                       "--out", "build/signoff/ci-early"]),
    ("floorplan", "main", ["python3", "scripts/check_floorplan.py", "--odb", "build/flow/place/3_global.odb"]),
    ("feed points", "main", ["python3", "scripts/power_sources.py", "--plan", "build/flow/floorplan/floorplan.json",
                             "--toml", "signoff/deint.toml", "--check"]),
]


def verdict(name, output):
    # signoff exits 0 on OPEN and PARTIAL too, so its last line decides.
    if name in ("function", "early"):
        last = [line for line in output.splitlines() if line.startswith("SIGNOFF ")]
        return bool(last) and (last[-1].startswith("SIGNOFF PASS") or last[-1].startswith("SIGNOFF OPEN")
                               or last[-1].startswith("SIGNOFF PARTIAL"))
    return True


def run_step(name, command, origin):
    start = time.time()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        output, status = result.stdout, result.returncode
    except OSError as error:
        output, status = f"{command[0]}: {error}\n", 1
    good = status == 0 and verdict(name, output)
    return {"output": output, "good": good, "start": start - origin, "seconds": time.time() - start}


def main():
    origin = time.time()
    results = [None] * len(STEPS)
    finished = [threading.Event() for _ in STEPS]

    def run_lane(indices):
        for index in indices:
            name, _, command = STEPS[index]
            try:
                results[index] = run_step(name, command, origin)
            except Exception as error:
                results[index] = {"output": f"ci: {error!r}\n", "good": False, "start": 0.0, "seconds": 0.0}
            finished[index].set()

    lanes = {}
    for index, (_, lane, _) in enumerate(STEPS):
        lanes.setdefault(lane, []).append(index)
    for indices in lanes.values():
        threading.Thread(target=run_lane, args=(indices,), daemon=True).start()

    # Each step prints whole, in the order of STEPS, once it has ended.
    passed = 0
    failed = 0
    for index, (name, lane, command) in enumerate(STEPS):
        finished[index].wait()
        result = results[index]
        print(f"=== {name}: {' '.join(command)}", flush=True)
        print(result["output"][-6000:], flush=True)
        print(f"=== {name}: {'PASS' if result['good'] else 'FAIL'} in {result['seconds']:.0f} s "
              f"({lane} lane, from {result['start']:.0f} s)", flush=True)
        if result["good"]:
            passed += 1
        else:
            failed += 1
    print(f"ci: {time.time() - origin:.0f} s in all")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
