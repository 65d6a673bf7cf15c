# ============================================================================
# eco_chains.tcl : scan chain order of the release's routed bank
# ============================================================================

source flow/bank/setup.tcl
source flow/bank/eco_common.tcl
open_stage 0_base

write_chains [ord::get_db_block] $scan_chains [environment ECO_BASE_CHAINS $build/reports/base_chains.txt]
