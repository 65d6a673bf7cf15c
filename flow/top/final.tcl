# ============================================================================
# final.tcl : final database, DEF, netlist and parasitics of the top
# ============================================================================

source flow/top/backend.tcl

# A change in metal ends with its spliced DEF (flow/top/metal.tcl), which
# keeps no dont_touch marks, so those of the base are put back.
if {[info exists ::env(METAL_DEF)]} {
  source flow/common/metal_eco.tcl
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $::env(BANK_LEF)
  read_def $::env(METAL_DEF)
  source $platform/setRC.tcl
  eco_read_dont_touch $build/reports/metal_dont_touch.txt
} else {
  open_stage 5_4_eco
}

# The database and DEF are written before any extraction, which drops the
# router's patches.
write_db      $build/6_final.odb
write_def     $build/6_final.def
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

# The extraction rules hold one model, so one SPEF serves both corners and
# the project's power and flat timing scripts.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef  $build/6_final.spef

# Timed in func with scan_en held low, as sign-off reads the constraints
foreach corner {slow fast} {
  report_to final_${corner}_setup [list report_check_types -max_delay -recovery -corner $corner -digits 3]
  report_to final_${corner}_hold  [list report_check_types -min_delay -removal -corner $corner -digits 3]
}
report_to final_skew   {report_clock_skew -include_internal_latency -digits 3}
report_to final_limits {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3}
