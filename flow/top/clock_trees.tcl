# ============================================================================
# clock_trees.tcl : clock latency of the final top, sign-off parasitics
# ============================================================================

source flow/top/backend.tcl
source flow/common/parasitics.tcl
source flow/top/clock_latency.tcl
open_stage 6_final

set ::clock_tree_built 1
read_constraints
read_signoff_parasitics $build/extract/6_final

report_clock_trees final_signoff
