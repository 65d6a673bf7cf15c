# ============================================================================
# floorplan_wire_at_edge.tcl : supply strap drawn 0.3 um inside the south edge
# ============================================================================

set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer Metal3]
set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
odb::dbSBox_create $swire $layer 100000 300 200000 500 STRIPE
