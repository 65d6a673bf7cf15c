# ============================================================================
# eco_update.tcl : routed bank takes on the ECO netlist
# ============================================================================

# laypnr pairs registers, macros and ports by name, keeps every cell whose
# signal still serves, adds the gates of the new logic near the cells
# that they join and destroys the wires of the nets whose pins change.
set eco_update_count [update_netlist $eco_netlist]
