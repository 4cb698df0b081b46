source flow/load.tcl
set input $::env(FLOW_INPUT)
set output $::env(FLOW_OUTPUT)
read_db $input

# TAPS
# Rows are cut around the macros and their halos; rows under SLIVER um are dropped, since they can't hold a tap.
set halo $::env(MACRO_HALO)
tapcell -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -distance 14 \
    -halo_width_x $halo -halo_width_y $halo -row_min_width $::env(SLIVER)

# SUPPLY NETS
add_global_connection -net VPWR -inst_pattern {.*} -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VGND -inst_pattern {.*} -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# CORE GRID
# The ring's met4 and met5 shapes are the block's supply pins, reached from every side.
define_pdn_grid -name core -voltage_domains CORE -pins {met4 met5}
add_pdn_ring -grid core -layers {met4 met5} -widths 5.0 -spacings 2.0 -core_offsets 2.0
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
# Straps at twice the kit flow's pitch: the plan's section Power derives about 2% of static drop for them, and
# the stock pitch took a sixth of met4 and of met2 under the via stacks, the layers that overflowed.
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 54.28 -offset 27.14 -extend_to_core_ring
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 54.4 -offset 27.2 -extend_to_core_ring
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM GRID
# The core's met5 straps cross each memory and land on the met4 verticals of its own supply rings. A strap of
# a grid of its own over the memory was left unconnected.
define_pdn_grid -name sram -voltage_domains CORE -macro -halo {2 2 2 2} -grid_over_boundary \
    -cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# SUPPLY CHECK
foreach net {VPWR VGND} {
    check_power_grid -net $net
}
write_db $output
