# ============================================================================
# final.tcl : final database, DEF, netlist and parasitics
# ============================================================================

source flow/bank/setup.tcl

# A change in metal ends with its spliced DEF (flow/bank/metal.tcl), which
# keeps no dont_touch marks, so those of the base are put back.
if {[info exists ::env(METAL_DEF)]} {
  source flow/common/metal_eco.tcl
  define_corners slow fast
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner fast $lib
  }
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_def $::env(METAL_DEF)
  source $platform/setRC.tcl
  eco_read_dont_touch $build/reports/metal_dont_touch.txt
} else {
  open_stage_corners 5_2_route
}

# The database and DEF are written before any extraction, which drops the
# router's patches.
save_stage 6_final
write_verilog $build/6_final.v

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_placement -verbose
if {[info exists ::env(METAL_DEF)]} {
  report_to final_wiring {check_wiring -verbose}
}
report_to final_antennas    {check_antennas}
report_to final_area        {report_design_area}
report_to final_cells       {report_cell_usage}
report_to final_wire_length {report_wire_length -detailed_route -summary}

# ----------------------------------------------------------------------------
# Parasitics and timing
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef

report_corners final
report_to final_skew {report_clock_skew -digits 3}
report_to final_limits {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3}
