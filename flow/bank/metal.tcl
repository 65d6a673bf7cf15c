# ============================================================================
# metal.tcl : release 2.0's routed bank, changed and routed in metal
# ============================================================================

source flow/bank/setup.tcl
source flow/common/metal_eco.tcl

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(METAL_BASE)/6_final.odb
source $platform/setRC.tcl

eco_change flow/bank/metal_patch.tcl {*}$signal_layers $build/reports
write_def $build/6_0_metal_route.def
