# ============================================================================
# eco_check_netlist.tcl : final ECO netlist for the equivalence check
# ============================================================================

source flow/bank/setup.tcl
open_stage 6_final

# As for the placed bank: the RTL ties scan_out to 0 while the layout
# drives it from the chain ends, so the copy drops both ports.
set block [ord::get_db_block]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL"} {
        error "scan_out\[$chain\] is missing"
    }
    odb::dbBTerm_destroy $port
}

set check_out [environment CHECK_NETLIST $build/6_final_check.v]
file mkdir [file dirname $check_out]
write_verilog $check_out
puts "Netlist: $check_out without scan_out"
