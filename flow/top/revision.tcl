# ============================================================================
# revision.tcl : fixed place of the revision tie cells
# ============================================================================

# The revision wrapper's tie-high and tie-low cells stand side by side in
# one row at the middle of the control box, beside their only loads (the
# ID register and the IDCODE). A later revision then rewires only the short
# stubs between a pair and its bit's net. Both cells of each pair are
# fixed and kept from every repair, so that neither is removed, moved or
# replaced before such a change.

set revision_cells [lsort -dictionary [get_cells -hierarchical u_revision*]]
if {[llength $revision_cells] != 8} {
  error "revision: [llength $revision_cells] tie cells found, not 8"
}

lassign $control_box box_x0 box_y0 box_x1 box_y1
set target_x [ord::microns_to_dbu [expr {($box_x0 + $box_x1) / 2.0}]]
set target_y [ord::microns_to_dbu [expr {($box_y0 + $box_y1) / 2.0}]]

# Row that holds the target
set revision_row ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= $target_y && $target_y < [$box yMax] && [$box xMin] <= $target_x && $target_x < [$box xMax]} {
    set revision_row $row
    break
  }
}
if {$revision_row eq ""} {
  error "revision: no row at the control box's middle"
}

set site_width [[$revision_row getSite] getWidth]
set row_box    [$revision_row getBBox]
set first_x    [expr {[$row_box xMin] + (($target_x - [$row_box xMin]) / $site_width) * $site_width}]
set x          $first_x

# Pairs in bit order: high then low of bit 0, then bit 1 and so on
foreach bit {0 1 2 3} {
  foreach kind {u_high u_low} {
    set inst [$block findInst "u_revision.g_bit\\\[$bit\\\].$kind"]
    if {$inst eq "NULL"} {
      error "revision: no cell u_revision.g_bit\[$bit\].$kind"
    }
    $inst setOrient [$revision_row getOrient]
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
}

set_dont_touch $revision_cells
set_dont_touch [get_nets -of_objects [get_pins -of_objects $revision_cells]]
puts [format "Revision: 8 tie cells fixed from (%.2f, %.2f) to (%.2f, %.2f) um" \
  [ord::dbu_to_microns $first_x] [ord::dbu_to_microns [$row_box yMin]] \
  [ord::dbu_to_microns $x] [ord::dbu_to_microns [$row_box yMax]]]
