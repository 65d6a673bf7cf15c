# ============================================================================
# outline.tcl : L-shaped outline, bank sites and logic regions
# ============================================================================

proc snap {value step} {
  expr {round($value / $step) * $step}
}

# A value already on the grid stays, whatever the rounding of the division
proc snap_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

# Bank size from its abstract
set bank_master [[ord::get_db] findMaster dcache_bank]
set bank_width  [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]

# ----------------------------------------------------------------------------
# Chosen sizes
# ----------------------------------------------------------------------------

set site_width   0.48
set row_height   3.78
set margin_x     [expr {10 * $site_width}]
set margin_y     $row_height
set corner_width 900.0
set west_strip   60.0
set channel      20.0
set memory_strip 40.0
set bank_halo    5.0

# Released outline: chip integration places the die and its notch
# unchanged, whatever the bank's height, so the band takes the height that
# the two bank rows leave.
set released_die_right 4233.12
set released_die_top   2298.24
set released_notch_x   3430.08
set released_notch_y   1383.48

# About 1,250 wires run along the band just east of the corner, its busiest
# cut. At 3.2 tracks per micron on Metal3 and Metal5 they alone fill
# 390 um, so a band under 104 rows cannot carry them.
set band_rows_least 104

# TopMetal1 straps of the core grid, VDD first and VSS half a pitch on,
# both counted from the core's west edge to the strap's centre. Rows that
# these straps do not cross are left out at the floorplan.
set tm1_width      4.0
set tm1_pitch      50.0
set tm1_offset     20.0

# ----------------------------------------------------------------------------
# Derived outline, core coordinates in microns
# ----------------------------------------------------------------------------

# Each bank row takes whole cell rows, so that the north row's banks and the
# band's rows stand on the row grid whatever the bank's height.
set bank_span    [snap_up $bank_height $row_height]

set core_x0      $margin_x
set core_y0      $margin_y
set south_y      $core_y0
set band_y       [expr {$south_y + $bank_span}]
set die_top      $released_die_top
set core_top     [expr {$die_top - $margin_y}]
set north_y      [expr {$core_top - $bank_span}]
set band_height  [expr {$north_y - $band_y}]
set band_rows    [expr {round($band_height / $row_height)}]
if {$band_rows < $band_rows_least} {
  error "outline: a bank of $bank_height um leaves the band $band_rows rows, under $band_rows_least"
}

# The banks' west edges lie on the global router's gcell lines (7.2 um,
# 15 sites, from the origin). An edge inside a gcell leaves it looking free
# while part of its tracks are blocked, and beside bank 2's north-west
# corner, where the crossbar's wires turn into the band, that left the
# route a few tracks short.
set gcell_width  7.2
set corner_edge  [snap_up [expr {$core_x0 + $corner_width}] $gcell_width]
set bank3_x      [snap_up [expr {$corner_edge + $bank_width + $channel}] $gcell_width]

# Bank 2 stands two gcells east of the corner's edge, and the channel
# between banks 2 and 3 is that much narrower. The crossbar's wires from
# the corner turn into the band beside bank 2's north-west corner, where
# the gcells along the bank's west edge were a track short of them at
# every global route, and one gcell more still left the ECO's route a
# track short after its hold repair.
set mouth_width  [expr {2 * $gcell_width}]
set bank2_x      [expr {$corner_edge + $mouth_width}]
set core_right   [snap [expr {$bank3_x + $bank_width + $site_width / 2}] $site_width]
set bank0_x      [snap_up [expr {$core_x0 + $west_strip}] $gcell_width]
set bank1_x      [snap_up [expr {$bank0_x + $bank_width + $channel}] $gcell_width]
set notch_core_x [snap [expr {$bank1_x + $bank_width + $memory_strip}] $site_width]

set die_right    [expr {$core_right + $margin_x}]
set notch_x      [expr {$notch_core_x + $margin_x}]
set notch_y      $released_notch_y
set notch_core_y [expr {$notch_y - $margin_y}]
foreach {name released} {die_right released_die_right notch_x released_notch_x} {
  if {abs([set $name] - [set $released]) > 1e-6} {
    error "outline: $name is [set $name] um, and the released outline has [set $released]"
  }
}
if {$north_y > $notch_core_y + 1e-6} {
  error "outline: the north banks start at $north_y um, above the notch's south edge"
}

# Bank sites: south row upright, north row mirrored about the x axis, so every
# pin edge faces the band
array set bank_site [list \
  u_bank0 [list $bank0_x $north_y MX] \
  u_bank1 [list $bank1_x $north_y MX] \
  u_bank2 [list $bank2_x $south_y R0] \
  u_bank3 [list $bank3_x $south_y R0]]

# Logic regions {x0 y0 x1 y1}
set corner_box     [list $core_x0 $south_y [expr {$corner_edge - $bank_halo}] $band_y]
set band_box       [list $core_x0 $band_y $core_right $north_y]
set band_east_box  [list [expr {$bank1_x + $bank_width}] $band_y $core_right $north_y]
set west_strip_box [list $core_x0 $north_y [expr {$bank0_x - $bank_halo}] $core_top]
set memory_box     [list [expr {$bank1_x + $bank_width + $bank_halo}] $north_y $notch_core_x $core_top]

# Crossbar boxes: the write multiplexers, allocator and response router
# sit across the corner's upper part and the band's west end, between the
# port buffers and the write pins of banks 0 and 2, below bank 0's write
# pins and west of bank 2's. The band's part reaches past the corner, over
# the start of bank 2's pin edge.
set crossbar_boxes [list \
  [list [expr {$core_x0 + 395.0}] [expr {$band_y - 296.0}] [lindex $corner_box 2] $band_y] \
  [list [expr {$core_x0 + 395.0}] $band_y [expr {$bank2_x + 195.0}] [expr {$band_y + 224.0}]]]

# Control units in the band's west end, under the west strip's wiring from
# the north edge and clear of the crossbar boxes
set control_box  [list [expr {$core_x0 + 95.0}] [expr {$band_y + 254.0}] \
                       [expr {$core_x0 + 385.0}] [expr {$north_y - 5.0}]]

# Each bank's queue box spans its memory-side pins (miss, writeback and
# fill) in the half of the band on that bank's side, and also takes that
# bank's event counters
set memory_pins {}
foreach mterm [$bank_master getMTerms] {
  if {[regexp {^(miss|wb|fill)_} [$mterm getName]]} {
    lappend memory_pins [ord::dbu_to_microns [[$mterm getBBox] xMin]]
  }
}
set memory_pin_x0 [tcl::mathfunc::min {*}$memory_pins]
set memory_pin_x1 [tcl::mathfunc::max {*}$memory_pins]
set band_middle   [expr {($band_y + $north_y) / 2.0}]
foreach name [array names bank_site] {
  lassign $bank_site($name) x y orient
  set x0 [expr {$x + $memory_pin_x0 - 15.0}]
  set x1 [expr {min($x + $memory_pin_x1 + 5.0, $core_right)}]
  if {$y > $band_y} {
    set queue_box($name) [list $x0 [expr {$band_middle + 2.0}] $x1 $north_y]
  } else {
    set queue_box($name) [list $x0 $band_y $x1 [expr {$band_middle - 2.0}]]
  }
}

# Memory side: the upper half of the band's east end, under the notch
set memory_side_box [list [lindex $band_east_box 0] [expr {$band_middle + 2.0}] $core_right $north_y]

# Bank 2's north-west corner, where the crossbar's wires turn from the
# corner into the band: no rows stand in the zone beside the bank's corner,
# and cells are held to a lower density around it. With the spare cells in,
# a zone reaching 60 um west and 40 um south of the corner's edge left the
# global route 6 to 11 tracks over its reserve there after hold repair, in
# the strap column just west of the zone, whose rail vias take its tracks.
set mouth_zone [list [expr {$corner_edge - 120.0}] [expr {$band_y - 80.0}] \
                     [expr {$bank2_x - $bank_halo}] [expr {$band_y + 40.0}]]
set corner_mouth_box [list [expr {$bank2_x - 100.0}] [expr {$band_y - 120.0}] \
                           [expr {$bank2_x + 60.0}] [expr {$band_y + 80.0}]]
