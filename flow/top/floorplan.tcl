# ============================================================================
# floorplan.tcl : L-shaped die, rows, tracks and bank placement
# ============================================================================

source flow/top/libraries.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(BANK_LEF)

read_verilog $::env(TOP_NETLIST)
link_design dcache
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl

source flow/top/outline.tcl

# ----------------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------------

# The die is drawn as a six-corner polygon, with the north-east notch left out
# for the memory controller. The core follows it one margin inside.
set die_polygon [list \
  0 0  $die_right 0  $die_right $notch_y  $notch_x $notch_y  $notch_x $die_top  0 $die_top]
set core_polygon [list \
  $core_x0 $core_y0  $core_right $core_y0  $core_right $notch_core_y \
  $notch_core_x $notch_core_y  $notch_core_x $core_top  $core_x0 $core_top]

initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site CoreSite

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

# Metal1 to Metal5 on the cells' own grid of 0.48 by 0.42, which the kit's
# default tracks miss
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# ----------------------------------------------------------------------------
# Notch
# ----------------------------------------------------------------------------

# The router plans over the die's bounding box, so the notch is closed on
# every layer, or wires to the memory pins cut through the memory
# controller's place. The blockage keeps 0.3 um off the notch's edges:
# abutting the memory pins, which end on those edges, it counted as a
# short with each of them, and the gap is too narrow for a wire.
set block [ord::get_db_block]
set notch_gap 0.3
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [ord::microns_to_dbu [expr {$notch_x + $notch_gap}]] [ord::microns_to_dbu [expr {$notch_y + $notch_gap}]] \
    [ord::microns_to_dbu $die_right] [ord::microns_to_dbu $die_top]
}

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

foreach name [lsort [array names bank_site]] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "dcache_bank"} {
    error "floorplan: no dcache_bank instance $name"
  }
  lassign $bank_site($name) x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Rows stay clear of each bank by its halo
cut_rows -halo_width_x $bank_halo -halo_width_y $bank_halo

# ----------------------------------------------------------------------------
# Checks and report
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock]} continue
    set second [$other getBBox]
    if {[$box xMax] > [$second xMin] && [$second xMax] > [$box xMin] &&
        [$box yMax] > [$second yMin] && [$second yMax] > [$box yMin]} {
      error "floorplan: [$inst getName] overlaps [$other getName]"
    }
  }
}

puts [format "%-22s %10s %10s" "Item" "x (um)" "y (um)"]
puts [format "%-22s %10.2f %10.2f" "die" $die_right $die_top]
puts [format "%-22s %10.2f %10.2f" "notch corner" $notch_x $notch_y]
puts [format "%-22s %10.2f %10.2f" "bank size" $bank_width $bank_height]
foreach name [lsort [array names bank_site]] {
  lassign $bank_site($name) x y orient
  puts [format "%-22s %10.2f %10.2f  %s" $name $x $y $orient]
}
puts [format "%-22s %10.2f" "band height" $band_height]
puts [format "%-22s %10.2f" "channel 0-1" [expr {$bank1_x - $bank0_x - $bank_width}]]
puts [format "%-22s %10.2f" "channel 2-3" [expr {$bank3_x - $bank2_x - $bank_width}]]

write_db  $build/1_floorplan.odb
write_def $build/1_floorplan.def
