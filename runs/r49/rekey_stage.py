#!/usr/bin/env python3
"""Re-keys one stage's stamp of a build after a change to a comment of its inputs, as done for run R49
(runs/r49.rst, Build). It stands in for flow/stage.py under make, from the checkout's root:

    REKEY_STAGE=global-route REKEY_FILE=flow/sram_branches.tcl REKEY_REV=ca8eb3f \
        make flow-route STAGE="python3 runs/r49/rekey_stage.py --dir build/flow"

Every stage on the way reports its digest against its stamp and runs nothing; a changed stage other than
REKEY_STAGE stops make. For REKEY_STAGE it computes the digest with REKEY_FILE's content at REKEY_REV and writes
the new digest only if that equals the stamp, that is, if REKEY_FILE is the only input that changed. Whether the
change is a comment alone is for the one who runs it to read in git diff. Not part of the build or CI."""
import os, subprocess, sys
sys.path.insert(0, "flow")
import stage

split = sys.argv.index("--")
args = stage.argparse.ArgumentParser()
args.add_argument("name"); args.add_argument("--dir", required=True)
args.add_argument("--inputs", nargs="*", default=[]); args.add_argument("--outputs", nargs="*", default=[])
args.add_argument("--settings", nargs="*", default=[])
a = args.parse_args(sys.argv[1:split])
command = sys.argv[split + 1:]
stamp = os.path.join(a.dir, "stamps", a.name)
have = open(stamp).read().strip() if os.path.exists(stamp) else ""
wanted = stage.digest(command, a.inputs, a.settings)
if a.name != os.environ["REKEY_STAGE"]:
    print(f"rekey {a.name}: {'unchanged' if have == wanted else 'CHANGED'}")
    sys.exit(0 if have == wanted else 1)
path = os.environ["REKEY_FILE"]
old = subprocess.run(["git", "show", f"{os.environ['REKEY_REV']}:{path}"], capture_output=True, check=True).stdout
backup = open(path, "rb").read()
try:
    open(path, "wb").write(old)
    before = stage.digest(command, a.inputs, a.settings)
finally:
    open(path, "wb").write(backup)
print(f"rekey {a.name}: stamp {have[:12]}, digest with {path} at {os.environ['REKEY_REV']} {before[:12]}, now {wanted[:12]}")
if before != have:
    sys.exit(f"rekey {a.name}: the stamp differs in more than {path}; not re-keyed")
open(stamp, "w").write(wanted + "\n")
print(f"rekey {a.name}: stamp re-keyed")
