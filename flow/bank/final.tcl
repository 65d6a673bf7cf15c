# ============================================================================
# final.tcl : final database, DEF, netlist and parasitics
# ============================================================================

source flow/bank/setup.tcl
open_stage_corners 5_2_route

# The database and DEF are written before any extraction, which drops the
# router's patches.
save_stage 6_final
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

set ::clock_tree_built 1
read_constraints

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef

report_corners final
report_to final_skew {report_clock_skew -digits 3}
report_to final_limits {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3}
