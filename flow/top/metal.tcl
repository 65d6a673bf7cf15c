# ============================================================================
# metal.tcl : release 2.0's routed top, changed and routed in metal
# ============================================================================

source flow/top/backend.tcl
source flow/common/metal_eco.tcl

read_db $::env(METAL_BASE)/6_final.odb
source $platform/setRC.tcl

eco_change flow/top/metal_patch.tcl {*}$signal_layers $build/reports
write_def $build/6_0_metal_route.def
