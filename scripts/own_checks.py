#!/usr/bin/env python3
"""The project's own checks of a layout, for what sign-off does not judge: the approved-list proof of the netlist
and the database, the scan shift simulation and the four-state reset check of the netlist, utilization by the
plan's definition, the hold-buffer share of the database, and the own clock report's port registers against those
that sign-off's port-skew items count, and the partial antenna ratios measured on the GDS.

Each check writes own_CHECK.txt in the report folder: the files it read, then one line for each figure with the
file it was measured on and PASS or MISS against its target. A check that cannot run (a missing file or tool, a
time-out, a crash or output that does not parse) fails, and any failure makes the exit status 1.
"""
import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys

# The specification's ceiling on hold buffers, as a share of the standard-cell area (fill and taps excluded).
HOLD_BUFFER_AREA_PCT = 8.0
# The floorplan check allows the outline's utilization this many points from the planned figure.
UTILIZATION_TOLERANCE = 1.0
# Sign-off's slow corner, where the own clock report is read.
SIGNOFF_SLOW = "ss_100C_1v60"
# Seconds for each tool run.
TIMEOUT = {"approved": 3600, "scan": 4 * 3600, "reset": 3600, "figures": 1800, "antenna": 3600}
# Worst antenna violations copied into the own report; the full list is in the work folder.
ANTENNA_LISTED = 20


class Failure(Exception):
    pass


def require(*paths):
    for path in paths:
        if not os.path.isfile(path):
            raise Failure(f"missing {path}")


def run(command, timeout):
    """Exit status and output of a command; a missing tool or a time-out is a failure."""
    if shutil.which(command[0]) is None:
        raise Failure(f"{command[0]} not found")
    # The command runs in a process group of its own, so that a time-out also stops the simulator or openroad
    # that it started.
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True,
                               start_new_session=True)
    try:
        stdout, stderr = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        raise Failure(f"{' '.join(command[:4])} did not finish in {timeout} s")
    return process.returncode, stdout + stderr


def crashed(command, status, output):
    tail = " / ".join(line.strip() for line in output.strip().splitlines()[-4:])
    return Failure(f"{command} gave no verdict (exit {status}): {tail}")


def figure(name, value, detail, target, source, met):
    verdict = "no target" if met is None else "PASS" if met else "MISS"
    target = f"; target {target}" if target else ""
    return f"{name} {value} ({detail}{target}) {source}: {verdict}"


# APPROVED CELLS
def approved(arguments):
    lines = []
    for design in (arguments.netlist, arguments.odb):
        require(arguments.approved, design)
        command = [sys.executable, "scripts/approved_list.py", "check", "--approved", arguments.approved, design]
        status, output = run(command, TIMEOUT["approved"])
        summary = re.search(r"^approved_list: .*: (\d+) instances of \d+ cells \((\d+) approved, (\d+) physical, "
                            r"(\d+) macros\)$", output, re.M)
        verdicts = re.findall(r"^approved_list: (PASS|FAIL)", output, re.M)
        if not summary or len(verdicts) != 1 or (verdicts[0] == "PASS") != (status == 0):
            raise crashed("approved_list.py check", status, output)
        total, listed, physical, macros = (int(value) for value in summary.groups())
        unlisted = re.findall(r"^NOT APPROVED (\S+): (\d+) instances, e\.g\. (.*)$", output, re.M)
        count = sum(int(number) for _, number, _ in unlisted)
        if count != total - listed - physical - macros:
            raise crashed("approved_list.py check", status, output)
        lines.append(figure("unapproved_instances", count,
                            f"{total} instances: {listed} approved, {physical} physical (fill and taps), {macros} macros",
                            "0", design, count == 0))
        lines += [f"  not approved: {cell}, {number} instances, e.g. {names}" for cell, number, names in unlisted]
    return [f"netlist {arguments.netlist}", f"database {arguments.odb}", f"approved list {arguments.approved}"], lines


# SCAN SHIFT
def scan_shift(arguments):
    require(arguments.netlist)
    work = os.path.join(arguments.work, "scan_shift")
    command = [sys.executable, "scripts/scan_shift.py", "--netlist", arguments.netlist, "--out", work,
               "--chains", str(arguments.chains)]
    status, output = run(command, TIMEOUT["scan"])
    chains = [int(length) for length in re.findall(r"^\s*\d+\s+(\d+)\s+\d+\s+\S+ / \S+$", output, re.M)]
    shifted = re.search(r"^SHIFT PASS (\d+) bits in (\d+) cycles$", output, re.M)
    done = re.search(r"^scan_chains (\d+), longest \d+, shortest \d+, shifted OK$", output, re.M)
    problems = re.findall(r"^(?:scan_shift: |SHIFT FAIL ).*$", output, re.M)
    if status == 0 and not (shifted and done and len(chains) == int(done.group(1))):
        raise crashed("scan_shift.py", status, output)
    stopped = re.search(r"^scan_shift: FAIL (.*)$", output, re.M)
    if status != 0 and not stopped:
        raise crashed("scan_shift.py", status, output)
    # With every chain traced and no bit compared, the simulator did not run: a tool failure, not a miss.
    if status != 0 and len(problems) == 1 and len(chains) == arguments.chains:
        log = os.path.join(work, "compile.log")
        raise Failure(f"scan_shift.py: {stopped.group(1)} (see {log} and {os.path.join(work, 'simulation.log')})")

    lengths = f"{min(chains)} to {max(chains)} flops" if chains else "no chain traced"
    lines = [figure("scan_chains", len(chains), f"traced from scan_in to scan_out, {lengths}",
                    str(arguments.chains), arguments.netlist, len(chains) == arguments.chains)]
    if shifted and status == 0:
        lines.append(figure("scan_shift_mismatches", 0, f"{shifted.group(1)} bits shifted through every chain in "
                            f"{shifted.group(2)} cycles of the shift clock", "0", arguments.netlist, True))
    else:
        mismatches = re.search(r"^SHIFT FAIL (\d+) mismatches$", output, re.M)
        value = mismatches.group(1) if mismatches else "not shifted"
        lines.append(figure("scan_shift_mismatches", value, "shift simulation through every chain", "0",
                            arguments.netlist, False))
        lines += [f"  {problem}" for problem in problems[:12]]
    return [f"netlist {arguments.netlist}", f"work folder {work}"], lines


# RESET
def reset_xcheck(arguments):
    require(arguments.netlist)
    work = os.path.join(arguments.work, "reset_xcheck")
    command = [sys.executable, "scripts/reset_xcheck.py", "--netlist", arguments.netlist, "--out", work]
    status, output = run(command, TIMEOUT["reset"])
    known = re.search(r"^XCHECK PASS: control outputs known for (\d+) cycles after reset$", output, re.M)
    unknown = re.findall(r"^XCHECK FAIL cycle (\d+): (.*)$", output, re.M)
    if status == 0 and not (known and re.search(r"^xcheck: PASS$", output, re.M) and not unknown):
        raise crashed("reset_xcheck.py", status, output)
    if status != 0 and not (unknown and re.search(r"^xcheck: FAIL$", output, re.M)):
        raise crashed("reset_xcheck.py", status, output)

    if status == 0:
        lines = [figure("reset_unknown_cycles", 0, f"control outputs known in all {known.group(1)} cycles after "
                        "reset, data inputs unknown", "0", arguments.netlist, True)]
    else:
        # The script prints at most 20 failing cycles.
        count = f"{len(unknown)}{' or more' if len(unknown) >= 20 else ''}"
        lines = [figure("reset_unknown_cycles", count, f"cycles after reset with an unknown control output, the "
                        f"first at cycle {unknown[0][0]}", "0", arguments.netlist, False)]
        lines += [f"  cycle {cycle}: {values}" for cycle, values in unknown[:3]]
    return [f"netlist {arguments.netlist}", f"work folder {work}"], lines


# AREA FIGURES
measured = {}


def area_figures(arguments):
    """The figures that scripts/flow_figures.py measures on the database, by name, measured once a run."""
    if arguments.odb in measured:
        return measured[arguments.odb]
    require(arguments.odb, arguments.plan)
    os.makedirs(arguments.work, exist_ok=True)
    report = os.path.join(arguments.work, "figures.txt")
    if os.path.exists(report):
        os.remove(report)
    command = ["openroad", "-python", "-exit", "-no_splash", "scripts/flow_figures.py", arguments.odb,
               arguments.plan, report]
    status, output = run(command, TIMEOUT["figures"])
    if status != 0 or not os.path.isfile(report):
        raise crashed("flow_figures.py", status, output)
    text = open(report).read()
    values = {}
    for name in ("database", "core_area_um2", "macro_area_um2", "cell_area_um2", "placed_cells", "utilization_pct",
                 "hold_buffers", "hold_buffer_area_um2", "hold_buffer_area_pct", "hold_buffer_count_pct"):
        found = re.search(rf"^{name} (\S+)", text, re.M)
        if not found:
            raise Failure(f"no {name} in the figures of flow_figures.py ({report})")
        values[name] = found.group(1) if name == "database" else float(found.group(1))
    if values["database"] != arguments.odb:
        raise Failure(f"flow_figures.py measured {values['database']}, not {arguments.odb}")
    measured[arguments.odb] = values
    return values


def utilization(arguments):
    values = area_figures(arguments)
    plan = json.load(open(arguments.plan))
    try:
        target = float(plan["settings"]["CORE_UTILIZATION"])
        synthesized = float(plan["cell_area_um2"])
    except (KeyError, TypeError, ValueError):
        raise Failure(f"{arguments.plan} gives no CORE_UTILIZATION setting or cell_area_um2")
    free = values["core_area_um2"] - values["macro_area_um2"]
    outline = 100 * synthesized / free
    lines = [
        figure("utilization_pct", f"{values['utilization_pct']:.2f}",
               f"{values['cell_area_um2']:,.0f} um2 of standard cells over {free:,.0f} um2 of core less macros, "
               f"fill and taps excluded; the plan sets its figure at synthesis, see the next line", None,
               arguments.odb, None),
    ]
    # Once the outline is frozen its utilization follows the RTL, so the check holds the core to the frozen size
    # and reports the utilization without a bar.
    frozen = (plan["settings"].get("CORE_SIZE") or "").split()
    if plan.get("origin") == "frozen" and len(frozen) == 2:
        width = plan["core"][2] - plan["core"][0]
        height = plan["core"][3] - plan["core"][1]
        lines.append(figure("outline_utilization_pct", f"{outline:.2f}",
                            f"{synthesized:,.0f} um2 of synthesized and scan-replaced cells, as the floorplan took "
                            f"them, over this core less macros; the outline is frozen", None, arguments.odb, None))
        lines.append(figure("core_size_um", f"{width:.2f} x {height:.2f}", "core of the floorplan",
                            f"{frozen[0]} x {frozen[1]} within one site", arguments.odb,
                            abs(width - float(frozen[0])) <= 0.46 and abs(height - float(frozen[1])) <= 2.72))
    else:
        lines.append(figure("outline_utilization_pct", f"{outline:.2f}",
                            f"{synthesized:,.0f} um2 of synthesized and scan-replaced cells, as the floorplan took "
                            f"them, over this core less macros", f"{target:g} +- {UTILIZATION_TOLERANCE:g}",
                            arguments.odb, abs(outline - target) <= UTILIZATION_TOLERANCE))
    return [f"database {arguments.odb}", f"floorplan {arguments.plan}"], lines


def hold_buffers(arguments):
    values = area_figures(arguments)
    share = values["hold_buffer_area_pct"]
    lines = [
        figure("hold_buffer_area_pct", f"{share:.2f}",
               f"{values['hold_buffer_area_um2']:,.0f} of {values['cell_area_um2']:,.0f} um2 of standard cells, fill "
               f"and taps excluded, in the instances named hold and a number", f"under {HOLD_BUFFER_AREA_PCT:g}",
               arguments.odb, share < HOLD_BUFFER_AREA_PCT),
        figure("hold_buffer_count_pct", f"{values['hold_buffer_count_pct']:.2f}",
               f"{values['hold_buffers']:,.0f} of {values['placed_cells']:,.0f} standard cells", None,
               arguments.odb, None),
    ]
    return [f"database {arguments.odb}"], lines


def port_registers(arguments):
    """The own clock report's port registers against those that sign-off's port-skew items count."""
    clock_report = os.path.join(arguments.reports, "own_clock.txt")
    require(clock_report, arguments.signoff)
    text = open(clock_report).read()
    own = {clock: (int(count), float(farthest)) for clock, count, farthest in re.findall(
        r"^(\S+)\s+port registers\s+(\d+) latency .*, farthest ([\d.]+) ns from the mean$", text, re.M)}
    listed = re.search(r"^port registers (\d+):\n((?:  .*\n?)*)", text, re.M)
    if not own or listed is None:
        raise Failure(f"{clock_report} gives no port-register counts or names")
    names = {line.split()[0].replace("\\", "") for line in listed.group(2).splitlines() if line.strip()}
    try:
        items = json.load(open(arguments.signoff))["checks"]["clocks"]["items"]
    except (KeyError, TypeError, ValueError):
        raise Failure(f"{arguments.signoff} has no clocks items")
    lines = []
    for item in items:
        name = item.get("name", "")
        if not name.startswith(f"port_skew/func/{SIGNOFF_SLOW}/"):
            continue
        clock = name.rsplit("/", 1)[1]
        found = re.match(r"([\d.]+) ns .*?, (\S+)/CLK at [\d.]+, mean [\d.]+; \d+ of (\d+) port registers over",
                         item.get("text", ""))
        if found is None:
            raise Failure(f"{arguments.signoff}: {name} does not parse: {item.get('text')}")
        skew, worst, count = float(found.group(1)), found.group(2), int(found.group(3))
        if clock not in own:
            raise Failure(f"{clock_report} has no port registers of {clock}, sign-off counts {count}")
        lines.append(figure(f"port_registers_{clock}", own[clock][0], f"sign-off counts {count} in {name}",
                            f"{count}", clock_report, own[clock][0] == count))
        lines.append(figure(f"worst_port_register_{clock}", worst, "sign-off's farthest port register, in the own set",
                            "listed", clock_report, worst in names))
        lines.append(figure(f"port_skew_{clock}_ns", f"{own[clock][1]:.3f}",
                            f"sign-off {skew:.3f} ns on its own extraction and the func SDC", None, clock_report, None))
    if not lines:
        raise Failure(f"{arguments.signoff} has no port_skew item of func at {SIGNOFF_SLOW}")
    return [f"clock report {clock_report}", f"sign-off report {arguments.signoff}"], lines


# ANTENNAS ON THE GDS
# check_antennas counts the kit's diode_2 as gate area and cannot see inside the SRAMs, so the ratios are measured
# again on the streamed GDS, with each layer's nets joined only through the layers below it.
def antenna(arguments):
    require(arguments.gds, arguments.tech_lef, arguments.odb)
    report = os.path.join(arguments.work, "antenna_gds.txt")
    data = os.path.join(arguments.work, "antenna_gds.json")
    for path in (report, data):
        if os.path.exists(path):
            os.remove(path)
    command = [sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "antenna_gds.py"),
               "--gds", arguments.gds, "--top", "deint", "--tech-lef", arguments.tech_lef, "--odb", arguments.odb,
               "--threads", "3", "--report", report, "--json", data]
    status, output = run(command, TIMEOUT["antenna"])
    if status not in (0, 1) or not os.path.isfile(data):
        raise crashed("antenna_gds.py", status, output)
    result = json.load(open(data))
    violations = result.get("violations")
    if violations is None or not result.get("layers"):
        raise Failure(f"{data} gives no layers or violations")
    if (status == 0) != (len(violations) == 0):
        raise Failure(f"antenna_gds.py exit {status} with {len(violations)} violations in {data}")
    layers = ", ".join(f"{stage} {count['violations']}" for stage, count in result["layers"].items()
                       if count["violations"])
    lines = [figure("antenna_violations", len(violations), f"partial ratio over the technology LEF's limit on "
                    f"the GDS, by layer: {layers or 'none'}", "0", arguments.gds, not violations)]
    lines += [f"  {line}" for line in open(report).read().splitlines()
              if re.match(r"(li1|mcon|met\d|via\d?)\s+ratio", line)][:ANTENNA_LISTED]
    return [f"GDS {arguments.gds}", f"database {arguments.odb}", f"technology LEF {arguments.tech_lef}",
            f"report {report}"], lines


CHECKS = [
    ("approved", approved),
    ("scan_shift", scan_shift),
    ("reset_xcheck", reset_xcheck),
    ("utilization", utilization),
    ("hold_buffers", hold_buffers),
    ("port_registers", port_registers),
    ("antenna", antenna),
]


def main():
    parser = argparse.ArgumentParser(description="the project's own checks of a layout")
    parser.add_argument("--odb", required=True, help="database of the layout")
    parser.add_argument("--netlist", required=True, help="its netlist without fill and taps")
    parser.add_argument("--approved", required=True, help="approved list")
    parser.add_argument("--plan", required=True, help="floorplan.json of the flow")
    parser.add_argument("--chains", type=int, required=True, help="number of scan chains")
    parser.add_argument("--reports", required=True, help="folder for the reports")
    parser.add_argument("--work", required=True, help="folder for the simulations and figures")
    parser.add_argument("--signoff", required=True, help="report.json of the sign-off run on the same layout")
    parser.add_argument("--gds", required=True, help="GDS streamed from the layout, with the macros' layout")
    parser.add_argument("--tech-lef", required=True, help="technology LEF with the antenna rules")
    parser.add_argument("--only", help="comma-separated names of checks to run; the verdict is then PARTIAL")
    arguments = parser.parse_args()

    names = [name for name, _ in CHECKS]
    chosen = arguments.only.split(",") if arguments.only else names
    if set(chosen) - set(names):
        sys.exit(f"own_checks: unknown check {', '.join(sorted(set(chosen) - set(names)))}; checks: {' '.join(names)}")
    os.makedirs(arguments.reports, exist_ok=True)
    os.makedirs(arguments.work, exist_ok=True)
    summary = []
    for name, check in CHECKS:
        if name not in chosen:
            continue
        path = os.path.join(arguments.reports, f"own_{name}.txt")
        if os.path.exists(path):
            os.remove(path)
        print(f"own_checks: {name}", flush=True)
        try:
            inputs, lines = check(arguments)
            passed = all(line.endswith(("PASS", "no target")) for line in lines if not line.startswith("  "))
            verdict = "PASS" if passed else "FAIL"
        except Failure as failure:
            inputs, lines = [f"database {arguments.odb}", f"netlist {arguments.netlist}"], [f"could not run: {failure}"]
            verdict = "FAIL"
        except Exception as error:
            inputs, lines = [f"database {arguments.odb}", f"netlist {arguments.netlist}"], \
                [f"crashed: {type(error).__name__}: {error}"]
            verdict = "FAIL"
        text = inputs + lines + [f"own_{name}: {verdict}"]
        open(path, "w").write("\n".join(text) + "\n")
        print("\n".join(text), flush=True)
        summary.append(f"own_{name}: {verdict}, {path}")
    print("\n".join(summary))
    failed = sum(not line.split(": ")[1].startswith("PASS") for line in summary)
    left_out = [name for name in names if name not in chosen]
    verdict = "FAIL" if failed else "PARTIAL" if left_out else "PASS"
    print(f"own_checks: {verdict}, {len(summary) - failed} of {len(summary)} checks passed"
          + (f", not run: {' '.join(left_out)}" if left_out else ""))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
