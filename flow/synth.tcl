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
read_slang --keep-hierarchy --top deint {*}$::env(RTL_FILES)
hierarchy -check -top deint

# Keep the SRAMs and their wrappers even where a stub leaves their outputs unread.
setattr -mod -set keep 1 =sky130_sram_*
setattr -mod -set keep 1 t:sky130_sram_* %m

# ARRAYS AS REGISTERS
# Arrays become flops word by word and case tables stay logic, as the rtl check reads the RTL. synth's memory
# passes widened the words (tile_tags row[0] held entries 0 to 31) and folded best_k into a ROM, so those
# flops lost the RTL's names.
yosys proc -norom
memory_collect
memory_map

# GENERIC SYNTHESIS
# synth's script is written out without FSM recoding and ABC, so that its opt passes can run with -keepdc in
# the fetch and the window cache. Their field copies (col_last[0], line_last[2:0], word_last[2:0]) load
# constant ones on field_start and hold otherwise. Plain opt_dff takes the undefined start for that constant
# and removes the flops, which the rtl check cannot pair.
# FSM recoding stays off. It made the search groups' right_a one-hot under the old bit names, which the rtl
# check cannot pair.
proc opt_units {args} {
    opt {*}$args -keepdc ref_fetch* window_cache*
    opt {*}$args * ref_fetch* %d window_cache* %d
}

hierarchy -check -top deint
yosys proc
opt_expr -keepdc ref_fetch* window_cache*
opt_expr * ref_fetch* %d window_cache* %d
opt_clean
check
opt_units -nodffe -nosdff
opt_units
wreduce
peepopt
opt_clean
alumacc
share
opt_units
memory -nomap
opt_clean
opt_units -fast -full
memory_map
opt_units -full
techmap
opt_units -fast
check
opt_clean -purge
design -save generic

# CELLS BY UNIT
# A copy is mapped with its hierarchy for the unit counts only. The netlist is mapped flat below, so that
# constants and unused logic are swept across unit boundaries.
dfflibmap -liberty $cell_lib {*}$dont_use
abc -liberty $cell_lib -D $clock_ps {*}$dont_use
opt_clean -purge
tee -q -o $reports/synth_stat.txt stat -liberty $cell_lib -top deint -hierarchy
tee -q -o $out/stat.json stat -liberty $cell_lib -top deint -hierarchy -json
design -load generic

# FLAT MAPPING
# Flops take the name of the register that they hold before flattening, so that the netlist's flops carry the
# RTL's hierarchical names rather than the names of the top-level wires that they drive.
splitnets
yosys rename -wire t:*DFF*
flatten

# opt_dff runs with -keepdc, so a flop without a reset stays where its D turns constant after flattening.
# Otherwise window_cache's pending_first and the tag bits behind it are removed, and the rtl check finds no
# partner for them.
opt -full -noff
opt_dff -keepdc
opt -full -noff
techmap
opt -fast -noff
opt_dff -keepdc
opt_clean -purge
dfflibmap -liberty $cell_lib {*}$dont_use
abc -liberty $cell_lib -D $clock_ps {*}$dont_use
opt_clean -purge

# NETLIST
setundef -zero
hilomap -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
splitnets
insbuf -buf sky130_fd_sc_hd__buf_2 A X
opt_clean -purge
check -assert
select -assert-none t:$*
tee -q -o $reports/synth_flat_stat.txt stat -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec $out/deint.v
