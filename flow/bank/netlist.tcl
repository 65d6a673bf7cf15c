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

# The equivalence checker refuses a clock gate whose enable is a constant,
# so the copy leaves out the spare clock gates. Their outputs are open and
# the other spares stay in.
set spare_gates 0
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 0
            }
        }
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr spare_gates
    }
}

write_verilog $check_out
puts "Netlist: $netlist_out, and $check_out without scan_out and $spare_gates spare clock gates"
