# ============================================================================
# cts.tcl : clock tree, timing repair and legalisation
# ============================================================================

source flow/bank/setup.tcl
open_stage_corners 3_place
read_constraints

set_dont_use $layout_dont_use
set_routing_layers -signal [join $signal_layers -]

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The clock port drives only the root clock gate, so the tree is built
# below it, through the stage gates, to the registers and SRAMs.
clock_tree_synthesis \
    -sink_clustering_size $cts_cluster_size \
    -max_skew             $cts_max_skew_ns \
    -max_slew             $cts_max_slew_ns

# ----------------------------------------------------------------------------
# Constraints on the tree
# ----------------------------------------------------------------------------

# The port budgets count from the registers' mean clock arrival, which
# exists only now, so the constraints are read again.
set ::clock_tree_built 1
read_constraints

estimate_parasitics -placement
report_corners cts_before_repair
report_to cts_skew {report_clock_skew -digits 3}

# ----------------------------------------------------------------------------
# Repair and legalisation
# ----------------------------------------------------------------------------

# The tree builder moves clock gates towards their registers, which can
# leave a gate's enable on a long wire from a small gate. One such enable
# reached a slew of 2.82 ns against the library's 2.51 at sign-off, so the
# slews are repaired again here.
repair_design
repair_timing -setup -setup_margin $setup_margin_ns
repair_timing -hold -hold_margin $hold_margin_ns
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners cts

save_stage 4_cts
