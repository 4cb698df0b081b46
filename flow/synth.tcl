yosys -import

set out $::env(SYNTH_DIR)
set reports $::env(REPORT_DIR)
set cell_lib $::env(SLOW_LIB)
set clock_ps $::env(CLOCK_PS)

set dont_use {}
set dont_use_file [open $::env(SYNTH_DONT_USE)]
foreach line [split [read $dont_use_file] "\n"] {
    if {[string trim $line] ne "" && ![string match "#*" $line]} { lappend dont_use -dont_use [lindex $line 0] }
}
close $dont_use_file

# LIBRARIES AS BLACK BOXES
read_liberty -lib $cell_lib
foreach lib $::env(MACRO_LIBS) { read_liberty -lib $lib }

# ELABORATION
read_slang --top deint {*}$::env(RTL_FILES)
hierarchy -check -top deint

# GENERIC SYNTHESIS
synth -top deint -noabc
opt_clean -purge

# Flops take the name of the register that they hold, so that the netlist's flops match the RTL's.
splitnets
rename -wire t:*DFF*

# MAPPING
dfflibmap -liberty $cell_lib {*}$dont_use
abc -liberty $cell_lib -D $clock_ps {*}$dont_use
opt_clean -purge

# CELLS BY UNIT
tee -q -o $reports/synth_stat.txt stat -liberty $cell_lib -top deint -hierarchy
tee -q -o $out/stat.json stat -liberty $cell_lib -top deint -hierarchy -json

# FLAT NETLIST
flatten
opt_clean -purge
setundef -zero
hilomap -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
splitnets -ports
insbuf -buf sky130_fd_sc_hd__buf_2 A X
opt_clean -purge
check -assert
tee -q -o $reports/synth_flat_stat.txt stat -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec $out/deint.v
