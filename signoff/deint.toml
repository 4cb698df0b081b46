include = "signoff/deint.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/deint.v"
odb = "build/flow/final/deint.odb"
gds = "build/flow/final/deint.gds"

# The chip feeds the block only at its supply ring (met5 along the top and bottom, met4 along the sides),
# since the block routes met5 inside and the top can reach the ring only from the edge. Feed points every
# 200 um on all four sides; without them sign-off would feed every met5 strap across the block.
[power]
sources.VPWR = [
    ["met5", 100.00, 21.14], ["met5", 100.00, 1904.62], ["met5", 300.00, 21.14], ["met5", 300.00, 1904.62],
    ["met5", 500.00, 21.14], ["met5", 500.00, 1904.62], ["met5", 700.00, 21.14], ["met5", 700.00, 1904.62],
    ["met5", 900.00, 21.14], ["met5", 900.00, 1904.62], ["met5", 1100.00, 21.14], ["met5", 1100.00, 1904.62],
    ["met5", 1300.00, 21.14], ["met5", 1300.00, 1904.62], ["met5", 1500.00, 21.14], ["met5", 1500.00, 1904.62],
    ["met5", 1700.00, 21.14], ["met5", 1700.00, 1904.62], ["met5", 1900.00, 21.14], ["met5", 1900.00, 1904.62],
    ["met5", 2100.00, 21.14], ["met5", 2100.00, 1904.62], ["met5", 2300.00, 21.14], ["met5", 2300.00, 1904.62],
    ["met4", 21.16, 100.00], ["met4", 2369.92, 100.00], ["met4", 21.16, 300.00], ["met4", 2369.92, 300.00],
    ["met4", 21.16, 500.00], ["met4", 2369.92, 500.00], ["met4", 21.16, 700.00], ["met4", 2369.92, 700.00],
    ["met4", 21.16, 900.00], ["met4", 2369.92, 900.00], ["met4", 21.16, 1100.00], ["met4", 2369.92, 1100.00],
    ["met4", 21.16, 1300.00], ["met4", 2369.92, 1300.00], ["met4", 21.16, 1500.00], ["met4", 2369.92, 1500.00],
    ["met4", 21.16, 1700.00], ["met4", 2369.92, 1700.00], ["met4", 21.16, 1900.00], ["met4", 2369.92, 1900.00],
]
sources.VGND = [
    ["met5", 100.00, 28.14], ["met5", 100.00, 1897.62], ["met5", 300.00, 28.14], ["met5", 300.00, 1897.62],
    ["met5", 500.00, 28.14], ["met5", 500.00, 1897.62], ["met5", 700.00, 28.14], ["met5", 700.00, 1897.62],
    ["met5", 900.00, 28.14], ["met5", 900.00, 1897.62], ["met5", 1100.00, 28.14], ["met5", 1100.00, 1897.62],
    ["met5", 1300.00, 28.14], ["met5", 1300.00, 1897.62], ["met5", 1500.00, 28.14], ["met5", 1500.00, 1897.62],
    ["met5", 1700.00, 28.14], ["met5", 1700.00, 1897.62], ["met5", 1900.00, 28.14], ["met5", 1900.00, 1897.62],
    ["met5", 2100.00, 28.14], ["met5", 2100.00, 1897.62], ["met5", 2300.00, 28.14], ["met5", 2300.00, 1897.62],
    ["met4", 28.16, 100.00], ["met4", 2362.92, 100.00], ["met4", 28.16, 300.00], ["met4", 2362.92, 300.00],
    ["met4", 28.16, 500.00], ["met4", 2362.92, 500.00], ["met4", 28.16, 700.00], ["met4", 2362.92, 700.00],
    ["met4", 28.16, 900.00], ["met4", 2362.92, 900.00], ["met4", 28.16, 1100.00], ["met4", 2362.92, 1100.00],
    ["met4", 28.16, 1300.00], ["met4", 2362.92, 1300.00], ["met4", 28.16, 1500.00], ["met4", 2362.92, 1500.00],
    ["met4", 28.16, 1700.00], ["met4", 2362.92, 1700.00], ["met4", 28.16, 1900.00], ["met4", 2362.92, 1900.00],
]

# The layout is made with run-time copies of the macro LEFs that give every
# input pin a gate area, so that antenna repair protects the macro pins.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/lib/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the SRAM Liberty limits the address and mask pins to 0.04 ns of slew, which no cell of the kit meets; the SDC holds them to its own limit instead"

# The review's runs beyond the main bench's twelve, on the same testbench.
[[extra_bench]]
top = "deint_tb"
files = ["tb/axi_memory.sv", "tb/side_driver.sv", "tb/stream_checker.sv", "tb/csr_driver.sv",
         "tb/sram_port_check.sv", "tb/deint_tb.sv"]
plusargs = ["+test=narrow", "+test=scattered +latency=135", "+test=pages_4096", "+test=idle", "+test=bottom_rows",
            "+test=alone", "+test=stray_beat"]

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
names = ["m_axi_arlen[2]", "m_axi_arlen[3]", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]",
         "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]"]
reason = "bursts are one to four beats at 16-byte alignment, so ARLEN never exceeds 3 and the address's four low bits are 0"

[[allow]]
what = "unread_input"
names = ["csr_addr[0]", "csr_addr[1]"]
reason = "registers are word-addressed and the interface ignores the byte offset"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.field_req"]
reason = "field request, a level of the four-phase handshake into the core"

[[crossing]]
scheme = "qualified"
from = ["u_csr.desc_*"]
reason = "descriptor, held while the request is pending and captured when the synchronized request is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_mb_sequencer.field_ack", "u_mb_sequencer.status_*"]
reason = "acknowledge, busy and sticky error levels back to the register clock, each bit on its own"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each through the reset synchronizer of its domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test mode holds both synchronized resets inactive, so the raw resets reach only the synchronizer flops"

# Ports that the specification's limits leave out: scan and test pins and the
# clock and reset inputs in mode func, and every port in mode shift, where a
# tester drives all pins in one 20 ns window of the 50 ns cycle.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10
