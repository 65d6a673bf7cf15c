# ============================================================================
# stitch.tcl : top scan chains 8 to 11 and scan enable tree
# ============================================================================

set scan_db    [ord::get_db]
set scan_block [ord::get_db_block]
set scan_dbu   [$scan_block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Chains of each clock domain
# ----------------------------------------------------------------------------

# Each chain holds the flops of one clock, so no chain needs a lockup latch.
# hclk clocks only the AHB registers and their synchronisers (54 flops at the
# first placement), so it takes one chain and clk_core the other three.
set domain_chains {
  clk_core {8 9 10}
  hclk     {11}
}

set flop_domain [dict create]
foreach clock [dict keys $domain_chains] {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SCD] eq "NULL"} continue
    set name [$inst getName]
    if {[dict exists $flop_domain $name]} {
      error "stitch: $name is clocked by both [dict get $flop_domain $name] and $clock"
    }
    dict set flop_domain $name $clock
  }
}

set scan_flops {}
foreach inst [$scan_block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set name [$inst getName]
  if {![dict exists $flop_domain $name]} {
    error "stitch: $name is clocked by neither clk_core nor hclk"
  }
  lappend scan_flops $inst
}
puts [format "%-28s %8d" "scan flops" [llength $scan_flops]]

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# Cells are ordered in columns from west to east, down one column and up the
# next. Columns of 25 um suit the corner's density of about one flop per
# 215 um2, where the run along a column and the zigzag across it cost about
# the same wire.
set scan_column_width [expr {round(25.0 * $scan_dbu)}]

proc scan_order {entries} {
  set keyed {}
  foreach entry $entries {
    lassign $entry x y
    set column [expr {$x / $::scan_column_width}]
    lappend keyed [list $column [expr {$column % 2 ? $y : -$y}] $entry]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# The first stage of every sync_2ff is followed on its chain by its own
# second stage. Its output then reaches only that flop, never another flop's
# scan data or a scan output, which the crossing check would take as a
# second fanout of the metastable stage.
set second_stages [dict create]
set first_stages  [dict create]
foreach inst $scan_flops {
  set name [$inst getName]
  if {![regexp {^(.*)\.stage1_q} $name -> wrapper]} continue
  set partner ""
  foreach load [[[$inst findITerm Q] getNet] getITerms] {
    set other [$load getInst]
    if {[[$load getMTerm] getName] eq "D" && [string match "$wrapper.stage2_q*" [$other getName]]} {
      set partner [$other getName]
    }
  }
  if {$partner eq ""} {
    error "stitch: no second stage drawn from $name"
  }
  dict set first_stages  $name $partner
  dict set second_stages $partner $name
}
puts [format "%-28s %8d" "synchroniser pairs" [dict size $first_stages]]

set domain_items [dict create]
foreach inst $scan_flops {
  set name [$inst getName]
  if {[dict exists $second_stages $name]} continue
  set members [list $name]
  if {[dict exists $first_stages $name]} {
    lappend members [dict get $first_stages $name]
  }
  lassign [$inst getLocation] x y
  dict lappend domain_items [dict get $flop_domain $name] [list $x $y $members]
}

# ----------------------------------------------------------------------------
# Split into balanced chains
# ----------------------------------------------------------------------------

# Each chain ends where the running count reaches its share of the domain.
# A synchroniser pair is never split, so lengths differ by two at most.
set chain_flops [dict create]
dict for {clock chains} $domain_chains {
  set items [scan_order [dict get $domain_items $clock]]
  set total 0
  foreach item $items { incr total [llength [lindex $item 2]] }

  set count 0
  set index 0
  set chain [lindex $chains 0]
  foreach item $items {
    foreach name [lindex $item 2] {
      dict lappend chain_flops $chain $name
      incr count
    }
    if {$index < [llength $chains] - 1 && $count >= round(($index + 1) * double($total) / [llength $chains])} {
      incr index
      set chain [lindex $chains $index]
    }
  }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# The RTL ties scan_out[11:8] low through a tie cell and buffers. Once the
# port takes its chain, a driver that no longer has a reader is removed.
proc remove_unread {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver  ""
    set readers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr readers
      }
    }
    if {$readers > 0 || $driver eq ""} return
    if {![regexp {^sg13g2_(buf|tielo|tiehi)} [[$driver getMaster] getName]]} return
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

proc pin_location {bterm} {
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

puts [format "%-6s %-9s %7s %12s  %s" "Chain" "Clock" "Flops" "Links (um)" "Last flop"]
set stitched 0
foreach chain [lsort -integer [dict keys $chain_flops]] {
  set names [dict get $chain_flops $chain]
  set last  [lindex $names end]
  if {[dict exists $first_stages $last]} {
    error "stitch: chain $chain would end on the synchroniser stage $last"
  }

  set scan_in [$scan_block findBTerm "scan_in\[$chain\]"]
  set source  [$scan_in getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $scan_block "scan_in\[$chain\]"]
    $scan_in connect $source
  }

  lassign [pin_location $scan_in] from_x from_y
  set wire 0
  foreach name $names {
    set inst [$scan_block findInst $name]
    lassign [$inst getLocation] x y
    incr wire [expr {abs($x - $from_x) + abs($y - $from_y)}]
    set from_x $x
    set from_y $y

    set data [$inst findITerm SCD]
    $data disconnect
    $data connect $source
    set output [$inst findITerm Q]
    set source [$output getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $scan_block "${name}_scan"]
      $output connect $source
    }
  }

  set scan_out [$scan_block findBTerm "scan_out\[$chain\]"]
  set tied     [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $source
  remove_unread $tied
  lassign [pin_location $scan_out] x y
  incr wire [expr {abs($x - $from_x) + abs($y - $from_y)}]

  incr stitched [llength $names]
  puts [format "%-6d %-9s %7d %12.0f  %s" $chain [dict get $flop_domain $last] [llength $names] \
    [expr {double($wire) / $scan_dbu}] $last]
}

if {$stitched != [llength $scan_flops]} {
  error "stitch: $stitched of [llength $scan_flops] scan flops are on a chain"
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# Timing-driven global placement has already buffered scan_en for fanout,
# with branches of very unequal depth. Its buffers are taken out here and
# the sinks collected.
proc enable_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend ::enable_removed $inst
      lappend sinks {*}[enable_sinks [[$inst findITerm X] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

set enable_net [[$scan_block findBTerm scan_en] getNet]
foreach iterm [$enable_net getITerms] {
  if {[$iterm isOutputSignal]} {
    error "stitch: scan_en is driven by [[$iterm getInst] getName]"
  }
}
set enable_removed {}
set sinks [enable_sinks $enable_net]
foreach iterm $sinks {
  $iterm disconnect
}
foreach inst $enable_removed {
  set net [[$inst findITerm X] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# The sinks are split in halves across the longer side of their box until
# each group holds eight, the library's fanout limit, and each group gets a
# buffer at its centre. The buffers are grouped the same way, level by
# level, and the last few hang on a root buffer beside the scan_en pin.
#
# Repair would mend only the tree's fanout, which is met here. scan_en is
# held by case analysis in every mode, so its nets carry no slew that repair
# could see, and buffer_ports skips the port for the same reason. The
# buffers are therefore sized here for the wire that each level spans, and a
# load further than 500 um from its buffer gets repeaters on the way, since
# one such wire alone gave a slew of 4 ns.
set enable_fanout 8
set leaf_buffer   sg13g2_buf_4
set upper_buffer  sg13g2_buf_8
set root_buffer   sg13g2_buf_16

proc enable_groups {nodes} {
  if {[llength $nodes] <= $::enable_fanout} {
    return [list $nodes]
  }
  set xs [lmap node $nodes { lindex $node 0 }]
  set ys [lmap node $nodes { lindex $node 1 }]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $nodes]
  set groups [expr {([llength $nodes] + $::enable_fanout - 1) / $::enable_fanout}]
  set split  [expr {$::enable_fanout * (($groups + 1) / 2)}]
  concat [enable_groups [lrange $sorted 0 [expr {$split - 1}]]] \
         [enable_groups [lrange $sorted $split end]]
}

# A buffer and the net it drives get distinct names, since a netlist
# reader refuses a cell and a wire of one name.
proc enable_buffer {master name x y loads} {
  set buffer [odb::dbInst_create $::scan_block [$::scan_db findMaster $master] ${name}_buffer]
  set net    [odb::dbNet_create $::scan_block $name]
  [$buffer findITerm X] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  set input [$buffer findITerm A]
  $input connect $::enable_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $input
}

set nodes {}
foreach iterm $sinks {
  $iterm connect $enable_net
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "stitch: scan_en pin of [[$iterm getInst] getName] has no location"
  }
  lappend nodes [list $x $y $iterm]
}

set level 0
set enable_buffers 0
set enable_tree {}
while {[llength $nodes] > $enable_fanout} {
  incr level
  set master [expr {$level == 1 ? $leaf_buffer : $upper_buffer}]
  set parents {}
  foreach group [enable_groups $nodes] {
    set x [expr {round([tcl::mathop::+ {*}[lmap node $group { lindex $node 0 }]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap node $group { lindex $node 1 }]] / double([llength $group]))}]
    set input [enable_buffer $master "scan_enable_${level}_[llength $parents]" $x $y \
      [lmap node $group { lindex $node 2 }]]
    lappend parents [list $x $y $input]
    lappend enable_tree [$input getInst]
  }
  incr enable_buffers [llength $parents]
  set nodes $parents
}

lassign [pin_location [$scan_block findBTerm scan_en]] x y
set input [enable_buffer $root_buffer scan_enable_root $x $y [lmap node $nodes { lindex $node 2 }]]
lappend enable_tree [$input getInst]
incr enable_buffers
incr level

# Repeaters run along the load's x and then its y, nearest the load first.
set enable_span [expr {round(500.0 * $scan_dbu)}]
set repeaters 0
foreach buffer $enable_tree {
  lassign [$buffer getLocation] x0 y0
  set net [[$buffer findITerm X] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x1 y1
    set dx [expr {$x1 - $x0}]
    set dy [expr {$y1 - $y0}]
    set distance [expr {abs($dx) + abs($dy)}]
    set count [expr {($distance - 1) / $enable_span}]
    set load $iterm
    for {set step $count} {$step >= 1} {incr step -1} {
      set along [expr {$distance * $step / ($count + 1)}]
      if {$along <= abs($dx)} {
        set x [expr {$x0 + ($dx < 0 ? -$along : $along)}]
        set y $y0
      } else {
        set x $x1
        set y [expr {$y0 + ($dy < 0 ? -1 : 1) * ($along - abs($dx))}]
      }
      set load [enable_buffer $upper_buffer "scan_enable_repeater_$repeaters" $x $y [list $load]]
      incr repeaters
    }
    if {$load ne $iterm} {
      $load disconnect
      $load connect $net
    }
  }
}

puts [format "%-28s %8d" "scan enable sinks" [llength $sinks]]
puts [format "%-28s %8d" "placement buffers removed" [llength $enable_removed]]
puts [format "%-28s %8d in %d levels" "scan enable buffers" $enable_buffers $level]
puts [format "%-28s %8d" "scan enable repeaters" $repeaters]
