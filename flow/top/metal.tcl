# ============================================================================
# metal.tcl : release 2.0's routed top, changed and routed in metal
# ============================================================================

source flow/top/backend.tcl
source flow/common/metal_eco.tcl

read_db $::env(METAL_BASE)/6_final.odb
source $platform/setRC.tcl

eco_begin {*}$signal_layers
source flow/top/metal_patch.tcl
eco_route {*}$signal_layers $build/reports

eco_write_dont_touch $build/reports/metal_dont_touch.txt
eco_write_touched $build/reports/metal_touched.txt
eco_write_used    $build/reports/metal_spares_used.txt
write_def $build/6_0_metal_route.def
