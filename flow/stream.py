import os

import pya

# Run as klayout -b -r flow/stream.py with -rd def_file, lefs, gds, layer_map and out.
# KLayout takes relative LEF paths from the DEF's folder, and without the macros' LEF it placed every turned or
# mirrored SRAM beside its place (runs R07 and R15b), so every path is made absolute.
lefs = [os.path.abspath(path) for path in lefs.split()]
sources = [os.path.abspath(path) for path in gds.split()]

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.map_file = layer_map
config.macro_resolution_mode = 2
config.macro_layout_files = sources
config.produce_lef_pins = True

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cells()
if len(top) != 1:
    raise RuntimeError(f"stream: {len(top)} top cells after reading {def_file}")

# Every cell and macro must come from a GDS; an empty one stops the run.
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != top[0].name
         and not cell.name.startswith("VIA")]
if empty:
    raise RuntimeError(f"stream: no layout for {len(empty)} cells, e.g. {' '.join(empty[:5])}")
layout.write(out)
print(f"stream: {out} with {layout.cells()} cells, top {top[0].name}")
