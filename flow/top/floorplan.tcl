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
# Rows off the grid's straps
# ----------------------------------------------------------------------------

# A row piece that no TopMetal1 strap of VDD or of VSS crosses keeps
# Metal1 rails that the grid generator cannot strap (PDN-0178). Such pieces
# lie in the plain channels between banks and at their ends, where no cell
# is wanted, so they are removed.
proc crossed_by_strap {x0 x1 shift} {
  set first [expr {$::core_x0 + $::tm1_offset + $shift - $::tm1_width / 2.0}]
  set step  [expr {floor(($x0 - $first - $::tm1_width) / $::tm1_pitch) + 1}]
  set left  [expr {$first + max($step, 0) * $::tm1_pitch}]
  expr {$left < $x1}
}

set removed_rows  0
set removed_sites 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [ord::dbu_to_microns [$box xMin]]
  set x1 [ord::dbu_to_microns [$box xMax]]
  if {[crossed_by_strap $x0 $x1 0.0] && [crossed_by_strap $x0 $x1 [expr {$tm1_pitch / 2.0}]]} continue
  puts [format "row off the straps: %-12s x %8.2f to %8.2f, y %8.2f, %4d sites" [$row getName] \
    $x0 $x1 [ord::dbu_to_microns [$box yMin]] [$row getSiteCount]]
  incr removed_rows
  incr removed_sites [$row getSiteCount]
  odb::dbRow_destroy $row
}
puts "rows off the straps removed: $removed_rows, $removed_sites sites"

# ----------------------------------------------------------------------------
# Rows at bank 2's north-west corner
# ----------------------------------------------------------------------------

# The crossbar's wires from the corner turn into the band beside bank 2's
# north-west corner. The rows there are cut back, so that no rail's via
# stacks to the TopMetal1 straps close Metal2 to Metal5 tracks and no cell
# takes them for its pins.
lassign [lmap value $mouth_zone { ord::microns_to_dbu $value }] zone_x0 zone_y0 zone_x1 zone_y1
set mouth_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $zone_x0 || [$box xMin] >= $zone_x1 || [$box yMax] <= $zone_y0 || [$box yMin] >= $zone_y1} continue
  set site    [$row getSite]
  set pitch   [$site getWidth]
  set name    [$row getName]
  set orient  [$row getOrient]
  set y       [$box yMin]
  set x0      [$box xMin]
  set x1      [$box xMax]
  odb::dbRow_destroy $row
  set west_sites [expr {($zone_x0 - $x0) / $pitch}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_w $site $x0 $y $orient HORIZONTAL $west_sites $pitch
  }
  set east_x [expr {$x0 + int(ceil(double($zone_x1 - $x0) / $pitch)) * $pitch}]
  set east_sites [expr {($x1 - $east_x) / $pitch}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_e $site $east_x $y $orient HORIZONTAL $east_sites $pitch
  }
  incr mouth_rows
}
puts "rows cut back at bank 2's north-west corner: $mouth_rows"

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
