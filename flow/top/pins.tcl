# ============================================================================
# pins.tcl : signal pins by interface on their edges
# ============================================================================

source flow/top/libraries.tcl
load_stage 1_floorplan
source flow/top/outline.tcl

set block [ord::get_db_block]

# Bits of one port name in index order, found among the design's ports
proc port_bits {name} {
  set found {}
  foreach bterm [$::block getBTerms] {
    if {[regexp "^[string map {[ \\\[ ] \\\]} $name](\\\[(\\d+)\\\])?\$" [$bterm getName] -> - index]} {
      lappend found [list [expr {$index eq "" ? 0 : $index}] [$bterm getName]]
    }
  }
  if {![llength $found]} {
    error "pins: no port $name"
  }
  lmap item [lsort -integer -index 0 $found] { lindex $item 1 }
}

proc group_bits {names} {
  set bits {}
  foreach name $names {
    lappend bits {*}[port_bits $name]
  }
  return $bits
}

# Spreads pins evenly from one point of an edge to another, on the track grid.
# edge is x or y: the coordinate that stays fixed. Layers are used in turn.
# Pins on the notch are placed exactly, because the placer's own move to the
# boundary goes to the die's bounding box, not to the inner edges.
proc place_along {bits edge fixed from to layers {exact 0}} {
  set count [llength $bits]
  set grid  [expr {$edge eq "x" ? 0.42 : 0.48}]
  set step  [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
  set index 0
  foreach bit $bits {
    set along [snap [expr {$from + $index * $step}] $grid]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    if {$edge eq "x"} {
      set location [list $fixed $along]
    } else {
      set location [list $along $fixed]
    }
    if {$exact} {
      place_pin -pin_name $bit -layer $layer -location $location
    } else {
      place_pin -pin_name $bit -layer $layer -location $location -force_to_die_boundary
    }
    incr index
  }
}

set engine_fields {
  req_valid req_ready req_op req_thread req_mask req_addr req_wdata
  rsp_valid rsp_ready rsp_status rsp_thread rsp_rdata
}

proc engine_bits {port} {
  group_bits [lmap field $::engine_fields { string cat eng${port}_ $field }]
}

# ----------------------------------------------------------------------------
# Engine ports 0 to 3: west edge of the band and the corner, north to south
# ----------------------------------------------------------------------------

# The ports span the band and the corner up to the notch's south edge less
# one core margin, where the north banks stood in release 1.0, so that
# the pins stay where they were released whatever the bank's height.
set gap     10.0
set top     [expr {$notch_core_y - $gap}]
set span    [expr {($notch_core_y - $south_y - $gap) / 4.0}]
for {set port 0} {$port < 4} {incr port} {
  set upper [expr {$top - $port * $span}]
  place_along [engine_bits $port] x 0.0 $upper [expr {$upper - $span + $gap}] Metal3
}

# ----------------------------------------------------------------------------
# Engine ports 4 to 7: south edge of the corner, west to east
# ----------------------------------------------------------------------------

# Port 4 begins 255 um east of the corner's west edge, so that the buffers
# of ports 3 and 4 do not both gather in the south-west corner.
set left    [expr {$core_x0 + 255.0}]
set span    [expr {([lindex $corner_box 2] - $left) / 4.0}]
for {set port 4} {$port < 8} {incr port} {
  set lower [expr {$left + ($port - 4) * $span}]
  place_along [engine_bits $port] y 0.0 $lower [expr {$lower + $span - $gap}] Metal2
}

# ----------------------------------------------------------------------------
# AHB-Lite, test and clocks: north edge of the west strip, west to east
# ----------------------------------------------------------------------------

# Two vertical layers in turn fit the 121 pins into the 60 um strip
set north_bits [group_bits {
  tck tms tdi tdo trst_n test_mode scan_en scan_in scan_out
  clk_core rst_core_n hclk hresetn
  hsel htrans hwrite hsize hready haddr hwdata hrdata hreadyout hresp
}]
set first [expr {$core_x0 + $site_width}]
place_along $north_bits y $die_top $first \
  [expr {$first + ([llength $north_bits] - 1) * $site_width}] {Metal2 Metal4}

# ----------------------------------------------------------------------------
# Memory interface: the notch's two inner edges
# ----------------------------------------------------------------------------

# Pin shapes are 0.72 um long and lie inside the die, 0.3 um off the
# notch's edges: the router takes the notch for an obstruction, and pins
# that touched its edge counted as shorts with it. Offsets and pitches are
# whole tracks from the notch's inner corner, so the memory controller sees
# the same order and spacing whatever the bank size.
set inset         0.66
set notch_offset  10.08
set request_pitch 2.10
set line_pitch    3.84

# Read requests on the notch's west edge, south to north
set request_bits [group_bits {mem_req_valid mem_req_ready mem_req_addr}]
set first [expr {$notch_y + $notch_offset}]
place_along $request_bits x [expr {$notch_x - $inset}] $first \
  [expr {$first + ([llength $request_bits] - 1) * $request_pitch}] Metal3 1

# Writebacks, then fills, on the notch's south edge, west to east
set line_bits [group_bits {
  mem_wb_valid mem_wb_ready mem_wb_last mem_wb_addr mem_wb_data
  mem_fill_valid mem_fill_ready mem_fill_last mem_fill_addr mem_fill_data
}]
set first [expr {$notch_x + $notch_offset}]
set last  [expr {$first + ([llength $line_bits] - 1) * $line_pitch}]
if {$last > $die_right - $notch_offset} {
  error "pins: the memory pins do not fit on the notch's south edge"
}
place_along $line_bits y [expr {$notch_y - $inset}] $first $last Metal2 1

# ----------------------------------------------------------------------------
# Checks and pin order
# ----------------------------------------------------------------------------

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins: [llength $unplaced] ports left unplaced, such as [lindex $unplaced 0]"
}

set order [open $build/pin_order.txt w]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  puts $order [format "%-24s %9.2f %9.2f %s" [$bterm getName] \
    [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]] \
    [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]]
}
close $order

write_db  $build/2_pins.odb
write_def $build/2_pins.def
