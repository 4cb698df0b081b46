include = "signoff/deint.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/deint.v"
odb = "build/flow/final/deint.odb"
gds = "build/flow/final/deint.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_en and test_mode low"

[[allow]]
what = "constant_output"
names = ["m_axi_arlen"]
reason = "every burst is one 32-byte tile row of two beats, so ARLEN is always 1"
