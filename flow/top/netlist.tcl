# ============================================================================
# netlist.tcl : routed top netlist for the equivalence check
# ============================================================================

set build $::env(BUILD_DIR)
read_db $build/6_final.odb

# ----------------------------------------------------------------------------
# Copy for the equivalence check
# ----------------------------------------------------------------------------

# The RTL ties scan_out low while the layout drives it from the chain ends,
# so the copy drops those ports and keeps their nets as internal wires.
# Fill cells and antenna diodes have no logic and are left out as well.
set block [ord::get_db_block]
set ports 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_out\[*\]} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr ports
  }
}
if {$ports != 12} {
  error "netlist: found $ports scan_out bits, not 12"
}

set physical 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill_* $master] || $master eq "sg13g2_antennanp"} {
    odb::dbInst_destroy $inst
    incr physical
  }
}

write_verilog $build/6_final_check.v
puts "Netlist: $build/6_final_check.v, without scan_out and $physical fill cells and diodes"
