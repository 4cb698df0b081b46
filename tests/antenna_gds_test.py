#!/usr/bin/env python3
import json
import os
import subprocess
import sys

import klayout.db as kdb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "antenna_gds.py")
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import antenna_gds  # noqa: E402

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_DIR = os.path.join(PDK_ROOT, "sky130A", "libs.ref", "sky130_fd_sc_hd")
CELL_GDS = os.path.join(CELL_DIR, "gds", "sky130_fd_sc_hd.gds")
TECH_LEF = os.path.join(CELL_DIR, "techlef", "sky130_fd_sc_hd__nom.tlef")
WORK = os.environ.get("ANTENNA_TEST_DIR", os.path.join(ROOT, "build", "antenna_test"))

# HAND FIGURES
# From the kit's LEF: buf_1 pin A ANTENNAGATEAREA, buf_1 pin X and diode_2 pin DIODE ANTENNADIFFAREA, met3
# THICKNESS and the met3 ANTENNADIFFSIDEAREARATIO points.
GATE_A = 0.1965
DIFFUSION_X = 0.3406
DIFFUSION_DIODE = 0.4347
MET3_THICKNESS = 0.8
MET3_PWL = [(0.0, 400.0), (0.0125, 400.0), (0.0225, 2609.0), (22.5, 11600.0)]

# TEST LAYOUT
# One row: a buf_1 driver, a buf_1 load and, in some cases, a diode_2 beside the load. The wire from the driver's
# X to the load's A runs on met3, 0.3 um wide; the via stacks are squares at points inside the li1 pins.
ROW_Y = 10.88
LOAD_X = 120.0
DIODE_X = 125.0
PIN_Y = ROW_Y + 1.17
DRIVER_PIN_X = 1.205
LOAD_PIN_X = 0.275
DIODE_PIN_X = 0.46
WIRE = 0.3
BREAK = 5.0
SQUARES = {"mcon": 0.17, "met1": 0.4, "via": 0.15, "met2": 0.4, "via2": 0.2, "met3": 0.5, "via3": 0.2,
           "met4": 0.5}
DOWN_TO_LI1 = ["mcon", "met1", "via", "met2", "via2"]


def layer(layout, name):
    return layout.layer(*antenna_gds.DRAWING[name])


def square(layout, top, name, x, y):
    half = SQUARES[name] / 2
    top.shapes(layer(layout, name)).insert(kdb.DBox(x - half, y - half, x + half, y + half))


def wire(layout, top, name, x0, x1, y):
    top.shapes(layer(layout, name)).insert(kdb.DBox(x0 - WIRE / 2, y - WIRE / 2, x1 + WIRE / 2, y + WIRE / 2))
    return (x1 - x0 + WIRE, WIRE)


def build(name, distance=110.0, driver_above=False, diode=False, label=False, gates=True):
    """Writes NAME.gds and NAME.def; returns the met3 wire's length and width in um."""
    # cells
    layout = kdb.Layout()
    layout.read(CELL_GDS)
    top = layout.create_cell(name)
    buf = layout.cell("sky130_fd_sc_hd__buf_1")
    driver_x = LOAD_X - distance
    components = []
    nets = []
    if gates:
        top.insert(kdb.DCellInstArray(buf.cell_index(), kdb.DTrans(driver_x, ROW_Y)))
        top.insert(kdb.DCellInstArray(buf.cell_index(), kdb.DTrans(LOAD_X, ROW_Y)))
        components += [("driver", buf.name, driver_x), ("load", buf.name, LOAD_X)]
        nets += [("driver", "X"), ("load", "A")]

    # stacks and wires
    driver_pin = driver_x + DRIVER_PIN_X
    load_pin = LOAD_X + LOAD_PIN_X
    for step in DOWN_TO_LI1:
        square(layout, top, step, load_pin, PIN_Y)
    if driver_above:
        # The driver reaches the met3 wire only through met4 above it.
        for step in DOWN_TO_LI1 + ["met3", "via3", "met4"]:
            square(layout, top, step, driver_pin, PIN_Y)
        start = driver_x + BREAK
        size = wire(layout, top, "met3", start, load_pin, PIN_Y)
        square(layout, top, "via3", start, PIN_Y)
        wire(layout, top, "met4", driver_pin, start, PIN_Y)
    else:
        for step in DOWN_TO_LI1:
            square(layout, top, step, driver_pin, PIN_Y)
        size = wire(layout, top, "met3", driver_pin, load_pin, PIN_Y)

    # diode beside the load
    if diode:
        cell = layout.cell("sky130_fd_sc_hd__diode_2")
        top.insert(kdb.DCellInstArray(cell.cell_index(), kdb.DTrans(DIODE_X, ROW_Y)))
        components.append(("protect", cell.name, DIODE_X))
        nets.append(("protect", "DIODE"))
        diode_pin = DIODE_X + DIODE_PIN_X
        square(layout, top, "mcon", diode_pin, PIN_Y)
        square(layout, top, "met1", diode_pin, PIN_Y)
        wire(layout, top, "met1", load_pin, diode_pin, PIN_Y)

    # port label on the wire
    if label:
        number = antenna_gds.DRAWING["met3"][0]
        top.shapes(layout.layer(number, antenna_gds.LABEL_DATATYPE)).insert(
            kdb.DText("wire_port", kdb.DTrans((driver_pin + load_pin) / 2, PIN_Y)))
    if not gates:
        square(layout, top, "met1", 0.0, 0.0)

    # GDS and DEF
    for other in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
        other.prune_cell()
    path = os.path.join(WORK, name)
    layout.write(path + ".gds")

    with open(path + ".def", "w") as out:
        out.write(f"VERSION 5.8 ;\nDESIGN {name} ;\nUNITS DISTANCE MICRONS 1000 ;\n")
        out.write(f"COMPONENTS {len(components)} ;\n")
        for instance, master, x in components:
            out.write(f"    - {instance} {master} + PLACED ( {round(x * 1000)} {round(ROW_Y * 1000)} ) N ;\n")
        out.write("END COMPONENTS\nNETS 1 ;\n    - wire_net")
        out.write("".join(f" ( {instance} {pin} )" for instance, pin in nets))
        out.write(" + USE SIGNAL ;\nEND NETS\nEND DESIGN\n")
    return size


def check(name, *extra, naming=True, top=None):
    path = os.path.join(WORK, name)
    command = [sys.executable, SCRIPT, "--gds", path + ".gds", "--tech-lef", TECH_LEF,
               "--report", path + ".txt", "--json", path + ".json"] + list(extra)
    if naming:
        command += ["--def", path + ".def"]
    if top:
        command += ["--top", top]
    if os.path.exists(path + ".json"):
        os.remove(path + ".json")
    run = subprocess.run(command, capture_output=True, text=True, timeout=600)
    data = json.load(open(path + ".json")) if os.path.exists(path + ".json") else {}
    return run.returncode, data, run.stdout + run.stderr


# TESTS
RESULTS = []


def expect(what, condition, detail=""):
    RESULTS.append(bool(condition))
    print(f"{'PASS' if condition else 'FAIL'}: {what}" + (f" ({detail})" if detail and not condition else ""))


def near(value, wanted, tolerance=1e-3):
    return value is not None and abs(value - wanted) <= tolerance * max(abs(wanted), 1e-9)


def hand_allowed(diffusion):
    return antenna_gds.allowed_ratio(MET3_PWL, diffusion)


def test_rule_curves():
    expect("PWL below the first step", antenna_gds.allowed_ratio(MET3_PWL, 0.0) == 400.0)
    expect("PWL between points", near(antenna_gds.allowed_ratio(MET3_PWL, 0.0175), 1504.5))
    expect("PWL past the last point goes on with the last slope",
           near(antenna_gds.allowed_ratio(MET3_PWL, 45.0), 11600.0 + 8991.0 / 22.4775 * 22.5))
    for ratio in (400.0, 862.0, 2774.0, 20000.0):
        needed = antenna_gds.needed_diffusion(MET3_PWL, ratio)
        expect(f"needed diffusion meets ratio {ratio}", near(antenna_gds.allowed_ratio(MET3_PWL, needed), ratio))
    rules = antenna_gds.read_rules(TECH_LEF)
    expect("met3 rule read from the technology LEF",
           rules["met3"]["thickness"] == MET3_THICKNESS and rules["met3"]["pwl"] == MET3_PWL, rules["met3"])
    expect("via2 cut rule read", rules["via2"]["kind"] == "cut" and rules["via2"]["pwl"][-1] == (22.5, 816.0))


def test_joined_below():
    build("joined_below")
    status, data, output = check("joined_below")
    expect("driver joined through met1..met3 passes", status == 0 and not data.get("violations"), output[-800:])
    expect("every layer measured", all(data["layers"][stage]["nets"] >= 1 for stage in antenna_gds.STAGES[:7]),
           data.get("layers"))


def test_joined_above():
    length, width = build("joined_above", driver_above=True)
    status, data, output = check("joined_above")
    violations = data.get("violations", [])
    expect("driver joined only through met4 fails", status == 1, output[-800:])
    expect("one violation, on met3", [entry["layer"] for entry in violations] == ["met3"],
           [(entry["layer"], entry["ratio"]) for entry in violations])
    if not violations:
        return
    violation = violations[0]
    side = 2 * (length + width) * MET3_THICKNESS
    ratio = side / GATE_A
    expect(f"met3 side area {side:.3f} um2", near(violation["antenna_area"], side), violation["antenna_area"])
    expect(f"gate area {GATE_A} um2", near(violation["gate_area"], GATE_A, 1e-2), violation["gate_area"])
    expect(f"ratio {ratio:.1f}", near(violation["ratio"], ratio, 1e-2), violation["ratio"])
    expect("no diffusion, allowed 400", violation["diffusion_area"] == 0 and violation["allowed"] == 400.0,
           (violation["diffusion_area"], violation["allowed"]))
    needed = 0.0125 + (violation["ratio"] - 400.0) / (2609.0 - 400.0) * 0.01
    expect(f"needed diffusion {needed:.5f} um2", near(violation["needed_diffusion"], needed),
           violation["needed_diffusion"])
    expect("named from the DEF", violation["net"] == "wire_net" and
           any(entry["instance"] == "load" and entry["pin"] == "A" and entry["gate"] for entry in violation["pins"]),
           (violation["net"], violation["pins"]))
    expect("not flagged as a top pin", violation["top_pin"] is False)
    report = open(os.path.join(WORK, "joined_above.txt")).read()
    expect("report line names pin and net", "net wire_net" in report and "load/A" in report and "met3" in report,
           report[-600:])


def test_diode():
    build("diode", driver_above=True, diode=True)
    status, data, output = check("diode")
    expect("diode_2 joined at met1 passes", status == 0 and not data.get("violations"), output[-800:])


def test_diode_counts():
    length, width = build("diode_long", distance=400.0, driver_above=True, diode=True, label=True)
    status, data, output = check("diode_long")
    violations = [entry for entry in data.get("violations", []) if entry["layer"] == "met3"]
    expect("long wire with a diode fails", status == 1 and len(violations) == 1, output[-800:])
    if not violations:
        return
    violation = violations[0]
    ratio = 2 * (length + width) * MET3_THICKNESS / GATE_A
    expect(f"ratio {ratio:.1f}", near(violation["ratio"], ratio, 1e-2), violation["ratio"])
    expect(f"diode diffusion {DIFFUSION_DIODE} um2", near(violation["diffusion_area"], DIFFUSION_DIODE, 1e-3),
           violation["diffusion_area"])
    expect(f"allowed {hand_allowed(DIFFUSION_DIODE):.1f}", near(violation["allowed"], hand_allowed(DIFFUSION_DIODE)),
           violation["allowed"])
    expect("flagged as a top pin", violation["top_pin"] is True)


def test_driver_counts():
    length, width = build("driver_long", distance=400.0)
    status, data, output = check("driver_long", "--threads", "1")
    violations = [entry for entry in data.get("violations", []) if entry["layer"] == "met3"]
    expect("long wire joined to its driver fails", status == 1 and len(violations) == 1, output[-800:])
    if not violations:
        return
    violation = violations[0]
    expect(f"driver diffusion {DIFFUSION_X} um2", near(violation["diffusion_area"], DIFFUSION_X, 2e-2),
           violation["diffusion_area"])
    expect("allowed from the driver's diffusion",
           near(violation["allowed"], hand_allowed(violation["diffusion_area"])), violation["allowed"])


def test_cannot_run():
    # missing file
    status, data, _ = check("missing", naming=False)
    expect("missing GDS exits 2", status == 2)

    # no gate
    build("no_gate", gates=False)
    status, data, _ = check("no_gate", naming=False)
    expect("layout without gates exits 2", status == 2 and "gate" in data.get("error", ""), data.get("error"))

    # unknown top cell
    build("no_top")
    status, data, _ = check("no_top", naming=False, top="other")
    expect("unknown top cell exits 2", status == 2)

    # A run-time copy of the technology LEF without the met3 side-area rule.
    broken = os.path.join(WORK, "no_met3_rule.tlef")
    text = open(TECH_LEF).read()
    start = text.index("LAYER met3")
    cut = text.index("ANTENNADIFFSIDEAREARATIO", start)
    with open(broken, "w") as out:
        out.write(text[:cut] + text[text.index(";", cut) + 1:])
    path = os.path.join(WORK, "no_top")
    run = subprocess.run([sys.executable, SCRIPT, "--gds", path + ".gds", "--tech-lef", broken],
                         capture_output=True, text=True, timeout=600)
    expect("technology LEF without the met3 rule exits 2", run.returncode == 2, run.stderr[-400:])


def main():
    os.makedirs(WORK, exist_ok=True)
    for test in (test_rule_curves, test_joined_below, test_joined_above, test_diode, test_diode_counts,
                 test_driver_counts, test_cannot_run):
        try:
            test()
        except Exception as error:
            expect(f"{test.__name__} ran", False, f"{type(error).__name__}: {error}")
    failed = RESULTS.count(False)
    print(f"{len(RESULTS) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
