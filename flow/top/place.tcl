# ============================================================================
# place.tcl : regions, global and detailed placement, reports
# ============================================================================

source flow/top/libraries.tcl
load_stage 4_pdn
source flow/top/outline.tcl

set block [ord::get_db_block]

set_dont_use $layout_dont_use

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# Cells are held by their instance path. Registers carry their unit's
# name, and the crossbar's multiplexers, the allocator and the response
# router keep their own level from synthesis, so that their gates are
# found too. The port buffers are placed freely between their pins and the
# crossbar: boxes beside the pins walled the buses in and crowded the
# boxes' inner edges.
proc make_region {name boxes patterns} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box { ord::microns_to_dbu $value }]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
    set path [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[regexp $pattern $path]} {
        $group addInst $inst
        break
      }
    }
  }
  if {![llength [$group getInsts]]} {
    error "place: no cell matches the $name region's units"
  }
  puts [format "%-22s %8d cells" "$name region" [llength [$group getInsts]]]
}

# Write multiplexers and their output registers, allocator, landing
# buffers, response router and queue credits
make_region crossbar $crossbar_boxes {
  {^u_xbar\.g_out\[} {^u_xbar\.u_allocator} {^u_xbar\.g_landing\[} {^u_xbar\.u_router} {^u_xbar\.g_credit}
}

# BIST controller, TAP, AHB registers and the core register bridge
make_region control [list $control_box] {
  {^u_bist} {^u_ahb} {^u_tap} {^u_reg_bridge} {^u_reset_sync}
}

# Each bank's miss and writeback buffers and event counters in the band
# beside that bank's memory-side pins. Held together under the notch, the
# four banks' writeback lines crowded the band's east end and spilled into
# the notch. The counters sat under bank 0's write pins in the control box,
# and the write wires crowded over them.
foreach bank {0 1 2 3} {
  make_region queues$bank [list $queue_box(u_bank$bank)] [list \
    "^u_writeback_queue\\.gen_bank\\\[$bank\\\]\\." \
    "^u_miss_queue\\.gen_bank\\\[$bank\\\]\\." \
    "^u_counters\\.gen_bank\\\[$bank\\\]\\."]
}

# Queue outputs to memory and the fill distribution under the notch
make_region band_east [list $memory_side_box] {{^u_miss_queue} {^u_writeback_queue} {^u_fill_router}}

# The detailed router left some 560 shorts where the crossbar's wires turn
# round bank 2's north-west corner into the band, so cells there stand at
# no more than 30% density.
create_blockage -region $corner_mouth_box -max_density 30

# ----------------------------------------------------------------------------
# Revision cells
# ----------------------------------------------------------------------------

source flow/top/revision.tcl

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# The logic areas are mostly wiring room, so cells may gather at a local
# density well above the areas' average. Spreading them to 0.45 made the
# paths to the far banks longer and the global routes fuller.
global_placement -timing_driven -density 0.60

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source flow/top/stitch.tcl

# The boxes steer global placement alone. Legalization treats a box as
# closed to every other cell, so repair and hold buffers of the nets that
# cross a box were pushed out of it and the wires around the boxes
# crowded. The cells stay where global placement put them.
foreach group [$block getGroups] {
  set region [$group getRegion]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# About 2% of the placed cells, with groups of their own in the crossbar,
# beside each bank's queues and among the AHB registers and the TAP
set spare_prefix    spare_g
set spare_groups    80
set spare_hot_spots {
  {^u_xbar\.}                                                  8
  {^u_(miss_queue|writeback_queue|counters)\.gen_bank\[0\]\.}  2
  {^u_(miss_queue|writeback_queue|counters)\.gen_bank\[1\]\.}  2
  {^u_(miss_queue|writeback_queue|counters)\.gen_bank\[2\]\.}  2
  {^u_(miss_queue|writeback_queue|counters)\.gen_bank\[3\]\.}  2
  {^u_(ahb|tap|reg_bridge)}                                    2
}
set spare_list $build/5_place_spares.txt
source flow/common/spares.tcl

# ----------------------------------------------------------------------------
# Port buffers and electrical repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports

# The library allows slews that leave long crossbar wires on weak gates
# (a nand4_1 drove a bank pin with a 1.2 ns slew). A tighter limit here makes
# the repair buffer them.
set_max_transition 0.6 [current_design]
repair_design -slew_margin 10

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
puts "Setup at the slow corner before timing repair:"
report_worst_slack -max
report_tns

repair_timing -setup -repair_tns 100 -max_passes 2000
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

global_connect
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  error "place: $open_supplies supply pins are unconnected"
}

estimate_parasitics -placement
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints }
if {[string trim $unconstrained] ne ""} {
  puts $unconstrained
  error "place: unconstrained endpoints"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Cell counts, without the banks
set cells     0
set registers 0
set buffers   0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  incr cells
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match sg13g2_*df* [$master getName]]} { incr registers }
  if {[string match sg13g2_buf_* [$master getName]]} { incr buffers }
}
puts [format "%-28s %10d" "placed cells" $cells]
puts [format "%-28s %10d" "registers" $registers]
puts [format "%-28s %10d" "buffers" $buffers]
puts [format "%-28s %10.0f um2" "cell area" $cell_area]

# Utilisation of each logic area: cell area over row area inside it
proc area_use {box} {
  lassign [lmap value $box { ord::microns_to_dbu $value }] x0 y0 x1 y1
  set rows 0.0
  foreach row [$::block getRows] {
    set bounds [$row getBBox]
    set dx [expr {min($x1, [$bounds xMax]) - max($x0, [$bounds xMin])}]
    set dy [expr {min($y1, [$bounds yMax]) - max($y0, [$bounds yMin])}]
    if {$dx > 0 && $dy > 0} { set rows [expr {$rows + double($dx) * $dy}] }
  }
  set used 0.0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set bounds [$inst getBBox]
    set cx [expr {([$bounds xMin] + [$bounds xMax]) / 2}]
    set cy [expr {([$bounds yMin] + [$bounds yMax]) / 2}]
    if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
      set used [expr {$used + double([$bounds dx]) * [$bounds dy]}]
    }
  }
  list [expr {$rows / 1e6}] [expr {$rows > 0 ? 100.0 * $used / $rows : 0.0}]
}

puts [format "%-28s %12s %8s" "Logic area" "rows (um2)" "use (%)"]
set band_west_box   [list $core_x0 $band_y [lindex $corner_box 2] $north_y]
set band_middle_box [list [lindex $corner_box 2] $band_y [lindex $band_east_box 0] $north_y]
foreach {name box} [list corner $corner_box band_west $band_west_box band_middle $band_middle_box \
                         band_east $band_east_box west_strip $west_strip_box memory_strip $memory_box] {
  lassign [area_use $box] rows use
  puts [format "%-28s %12.0f %8.1f" $name $rows $use]
}

# Setup at the slow corner, ideal clocks, each clock its own path group
report_checks -path_delay max -group_path_count 1 -format end
with_output_to_variable ends {
  report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0 -format end
}
set group ""
array set tns {}
array set wns {}
foreach line [split $ends "\n"] {
  if {[regexp {group (\S+)} $line -> group]} continue
  if {$group ne "" && [regexp {\s(-?[0-9.]+)\s+\(VIOLATED\)} $line -> slack]} {
    set tns($group) [expr {[info exists tns($group)] ? $tns($group) + $slack : $slack}]
    if {![info exists wns($group)] || $slack < $wns($group)} { set wns($group) $slack }
  }
}
# Clocks first, then the recovery and path-delay groups that fail
puts [format "%-20s %10s %12s" "Path group" "WNS (ns)" "TNS (ns)"]
foreach group [lsort -unique [concat {clk_core hclk tck} [array names wns]]] {
  puts [format "%-20s %10.3f %12.3f" $group \
    [expr {[info exists wns($group)] ? $wns($group) : 0.0}] \
    [expr {[info exists tns($group)] ? $tns($group) : 0.0}]]
}
report_worst_slack -max
report_tns

write_db  $build/5_place.odb
write_def $build/5_place.def
write_verilog $build/5_place.v
