# GLOBAL ROUTING
# Signal routing stays on met1 to met5. Lower layers lose more of their tracks to pins and rails, which
# halved detailed routing time on similar blocks.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
# Met1 and met2 keep 0.35 and 0.25 of their tracks for pin access. At 0.45 and 0.35 run R21 left 443 overflow
# in single gcells over the lower bays, and at these 87 (run R21b).
set_global_routing_layer_adjustment met1 0.35
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3-met5 0.10
# Over an SRAM only met5 is free, between the supply straps, so a guide that jogs or turns there cannot be
# routed: net620 of run R22 ended in met5 shorts over LS1 after 64 passes. met5 over every macro, its edge row
# included, is closed to the global router, which in run R23 used it for two nets only
# (scripts/macro_guides.py counts such guides after this stage).
set units [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set_global_routing_region_adjustment [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
        { expr {double($value) / $units} }] -layer met5 -adjustment 1.0
}
