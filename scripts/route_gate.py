import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True, help="global routing log")
parser.add_argument("--timing", required=True, help="worst slacks written after global routing")
parser.add_argument("--period-ps", type=float, required=True, help="clock period in ps")
parser.add_argument("--share", type=float, default=0.05, help="setup miss allowed, as a share of the period")
parser.add_argument("--max-overflow", type=int, default=0, help="overflow allowed, for a run whose record says why")
parser.add_argument("--macro-guides", required=True, help="report of scripts/macro_guides.py")
parser.add_argument("--hold-floor", type=float, required=True, help="worst hold slack allowed on the estimate, in ns")
parser.add_argument("--congestion", nargs="*", default=[],
                    help="congestion reports of the stage's routes; those that are missing had no congestion")
args = parser.parse_args()

with open(args.log) as handle:
    log = handle.read()
totals = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$", log, re.M)
if not totals:
    sys.exit(f"route_gate: no final congestion table in {args.log}")
overflow = int(totals[-1])
congested = log.count("GRT-0115")

# The incremental routes after repair print no table, so their overflow is read from their congestion reports
# (run R24 left 11 gcells over by one track there with a clean first table).
reported = 0
for path in args.congestion:
    try:
        with open(path) as handle:
            text = handle.read()
    except FileNotFoundError:
        continue
    cells = re.findall(r"^violation type:", text, re.M)
    amounts = re.findall(r"overflow:(\d+)", text)
    if len(cells) != len(amounts):
        sys.exit(f"route_gate: {path} has {len(cells)} congested gcells but {len(amounts)} overflow figures")
    reported += sum(int(amount) for amount in amounts)
overflow = max(overflow, reported)

with open(args.timing) as handle:
    timing = handle.read()
match = re.search(r"worst slack max\s+(-?[\d.]+)", timing)
if not match:
    sys.exit(f"route_gate: no worst setup slack in {args.timing}")
setup = float(match.group(1))
floor = -args.share * args.period_ps / 1000
match = re.search(r"worst slack min\s+(-?[\d.]+)", timing)
if not match:
    sys.exit(f"route_gate: no worst hold slack in {args.timing}")
hold = float(match.group(1))

with open(args.macro_guides) as handle:
    counts = re.findall(r"^macro_guides: (\d+) nets", handle.read(), re.M)
if not counts:
    sys.exit(f"route_gate: no count in {args.macro_guides}")
macro_nets = int(counts[-1])

print(f"route_gate: overflow {overflow}, {macro_nets} nets with guides over a macro, congestion warnings {congested}, setup {setup:.3f} ns "
      f"(floor {floor:.3f} ns), hold {hold:.3f} ns (floor {args.hold_floor:.3f} ns)")
failures = []
if overflow > args.max_overflow:
    failures.append(f"global routing overflows ({overflow}, {congested} GRT-0115 warnings)")
if macro_nets:
    failures.append(f"{macro_nets} nets have guides over a macro that cannot be routed")
if setup < floor:
    failures.append(f"setup {setup:.3f} ns is below {floor:.3f} ns")
if hold < args.hold_floor:
    failures.append(f"hold {hold:.3f} ns is below {args.hold_floor:.3f} ns")
if failures:
    sys.exit("route_gate: detailed routing not started: " + "; ".join(failures))
