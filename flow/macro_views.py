#!/usr/bin/env python3
import argparse
import os
import re


# The SRAM address and mask pins carry a 0.04 ns max_transition that no cell meets, and that stops
# repair_design. The flow's copy drops those lines; the SDC's design limit then holds the pins.
def liberty_without_pin_slew(source, target):
    text = open(source).read()
    lines = text.splitlines(keepends=True)
    kept = [line for line in lines if not re.match(r"\s*max_transition\s*:", line)]
    if len(lines) - len(kept) == 0:
        raise SystemExit(f"macro_views: {source} has no pin max_transition to drop")
    open(target, "w").writelines(kept)
    return len(lines) - len(kept)


# The SRAM LEFs give no antenna values, so check_antennas can't see their gates. Each input pin gets a
# gate area so that antenna repair protects the nets into the macros.
def lef_with_gate_area(source, target, area):
    text = open(source).read()
    count = 0

    def add(match):
        nonlocal count
        body = match.group(2)
        if re.search(r"DIRECTION\s+INPUT", body) and not re.search(r"USE\s+(POWER|GROUND)", body) \
                and "ANTENNAGATEAREA" not in body:
            count += 1
            body = re.sub(r"(DIRECTION\s+INPUT\s*;)", rf"\1\n      ANTENNAGATEAREA {area} ;", body, count=1)
        return f"PIN {match.group(1)}{body}END {match.group(1)}"

    text = re.sub(r"PIN (\S+)(.*?)END \1\b", add, text, flags=re.S)
    if not count:
        raise SystemExit(f"macro_views: no input pin found in {source}")

    # The kit's LEF has no FOREIGN line, and KLayout then places a flipped macro's GDS one height too low.
    name = re.search(r"^MACRO (\S+)", text, flags=re.M).group(1)
    if "FOREIGN" not in text:
        text, placed = re.subn(r"(^\s*CLASS BLOCK ;\n)", rf"\1   FOREIGN {name} 0 0 ;\n   ORIGIN 0 0 ;\n", text,
                               count=1, flags=re.M)
        if not placed:
            raise SystemExit(f"macro_views: no CLASS BLOCK line in {source}")
    open(target, "w").write(text)
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                      "sky130A/libs.ref/sky130_sram_macros"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--gate-area", default="0.06")
    parser.add_argument("--corners", nargs="*", default=["typical", "fast"])
    parser.add_argument("macros", nargs="+")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for macro in arguments.macros:
        libs = [name for name in os.listdir(os.path.join(arguments.kit, "lib"))
                if name.startswith(macro + "_TT_")]
        if len(libs) != 1:
            raise SystemExit(f"macro_views: expected one typical Liberty for {macro}, found {libs}")
        dropped = liberty_without_pin_slew(os.path.join(arguments.kit, "lib", libs[0]),
                                           os.path.join(arguments.out, macro + ".lib"))

        # OpenSTA keeps one library of a name, so each further corner reads a copy under its own name.
        text = open(os.path.join(arguments.out, macro + ".lib")).read()
        for corner in arguments.corners:
            renamed, count = re.subn(r"^library\s*\(\s*(\w+)\s*\)", rf"library (\1_{corner})", text, count=1,
                                     flags=re.M)
            if not count:
                raise SystemExit(f"macro_views: no library name in {libs[0]}")
            open(os.path.join(arguments.out, f"{macro}_{corner}.lib"), "w").write(renamed)
        gates = lef_with_gate_area(os.path.join(arguments.kit, "lef", macro + ".lef"),
                                   os.path.join(arguments.out, macro + ".lef"), arguments.gate_area)
        print(f"macro_views: {macro}: {dropped} max_transition lines dropped, {gates} input pins given a gate area")


if __name__ == "__main__":
    main()
