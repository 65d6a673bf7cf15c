# ============================================================================
# final.tcl : final database, DEF, netlist and parasitics of the top
# ============================================================================

source flow/top/backend.tcl
open_stage 5_4_eco

# The database and DEF are written before any extraction, which drops the
# router's patches.
write_db      $build/6_final.odb
write_def     $build/6_final.def
write_verilog $build/6_final.v

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_placement -verbose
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
