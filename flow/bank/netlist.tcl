# ============================================================================
# netlist.tcl : placed bank netlist for the equivalence check
# ============================================================================

source flow/bank/setup.tcl
open_stage 3_place

set netlist_out [environment PLACED_NETLIST $build/3_place.v]
set check_out   [environment CHECK_NETLIST $build/3_place_check.v]
file mkdir [file dirname $netlist_out] [file dirname $check_out]

write_verilog $netlist_out

# ----------------------------------------------------------------------------
# Copy for the equivalence check
# ----------------------------------------------------------------------------

# The RTL ties scan_out to 0 while the layout drives it from the chain
# ends, so the copy drops both ports. The nets stay as internal wires.
set block [ord::get_db_block]
foreach bit {0 1} {
    set port [$block findBTerm "scan_out\[$bit\]"]
    if {$port eq "NULL"} {
        error "scan_out\[$bit\] is missing"
    }
    odb::dbBTerm_destroy $port
}

write_verilog $check_out
puts "Netlist: $netlist_out, and $check_out without scan_out"
