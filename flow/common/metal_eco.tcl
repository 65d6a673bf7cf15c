# ============================================================================
# metal_eco.tcl : spare wiring and routing of a change in metal
# ============================================================================

# A patch file names its edits with these procedures. Every net that an
# edit touches is routed again and every other wire is held, and each
# spare that an edit uses is recorded for the spare map.
set ::eco_touched [dict create]
set ::eco_used    [list]

proc eco_touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::eco_touched [$net getName] $net
  }
}

proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Name of the net on an instance's pin
proc eco_pin_net {inst_name pin_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: no net on $inst_name/$pin_name"
  }
  [$iterm getNet] getName
}

# Moves a net's driver onto a new net, so that a new gate can drive the
# old net's loads and read the old value. Returns the new net's name.
proc eco_split {net_name new_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    error "eco: no net $net_name"
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1} {
    error "eco: net $net_name has [llength $drivers] drivers, not 1"
  }
  if {[[ord::get_db_block] findNet $new_name] ne "NULL"} {
    error "eco: net $new_name exists already"
  }
  set driver [lindex $drivers 0]
  set new [eco_net $new_name]
  $driver disconnect
  $driver connect $new
  eco_touch $net
  eco_touch $new
  return $new_name
}

# Moves one input of a placed cell from its net to another.
proc eco_connect {inst_name pin_name net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
    error "eco: $inst_name/$pin_name is not a wired input"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco: no net $net_name"
  }
  eco_touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  eco_touch $net
}

# Wires a spare: each input named in pins leaves its tie and takes the
# given net, and the output drives out. Every input of a used spare must
# be named, so that none stays on a tie.
proc eco_gate {inst_name pins out} {
  set pins [uplevel 1 [list subst $pins]]
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL" || ![string match spare_g* $inst_name]} {
    error "eco: $inst_name is not a spare"
  }
  if {$inst_name in [lmap use $::eco_used {lindex $use 0}]} {
    error "eco: spare $inst_name used twice"
  }
  set inputs {}
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set name [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      set output $iterm
    } else {
      lappend inputs $name
    }
  }
  $inst setDoNotTouch 0
  if {[lsort $inputs] ne [lsort [dict keys $pins]]} {
    error "eco: $inst_name has inputs [lsort $inputs], the patch names [lsort [dict keys $pins]]"
  }
  dict for {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    if {$tie ne "NULL" && [$tie getName] eq $net_name} continue
    if {$tie eq "NULL" || ![string match spare_g*_low* [$tie getName]]} {
      error "eco: $inst_name/$pin is not on a spare tie"
    }
    eco_touch $tie
    $tie setDoNotTouch 0
    $iterm disconnect
    set net [eco_net $net_name]
    $iterm connect $net
    eco_touch $net
  }
  if {[$output getNet] ne "NULL"} {
    error "eco: output of $inst_name is wired already"
  }
  set net [eco_net $out]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      error "eco: net $out has a driver already"
    }
  }
  $output connect $net
  eco_touch $net
  $inst setDoNotTouch 1
  lappend ::eco_used [list $inst_name [[$inst getMaster] getName] $pins $out]
}

# The DEF keeps no dont_touch marks, so the base's are written out here
# and put back on the spliced layout.
proc eco_write_dont_touch {file_name} {
  set file [open $file_name w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      puts $file [list inst [$inst getName]]
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      puts $file [list net [$net getName]]
    }
  }
  close $file
}

proc eco_read_dont_touch {file_name} {
  set block [ord::get_db_block]
  set file [open $file_name]
  set count 0
  foreach line [split [read $file] \n] {
    if {$line eq ""} continue
    lassign $line kind name
    set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
    if {$object eq "NULL"} {
      error "eco: $kind $name of the dont_touch list is not in the layout"
    }
    $object setDoNotTouch 1
    incr count
  }
  close $file
  puts "ECO: dont_touch put back on $count cells and nets"
}

# Swaps the nets of two cells' outputs, such as the two ties of a
# revision bit.
proc eco_swap_outputs {first second} {
  set block [ord::get_db_block]
  set iterms {}
  foreach name [list $first $second] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: no instance $name"
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$output eq "" || [$output getNet] eq "NULL"} {
      error "eco: $name has no wired output"
    }
    $inst setDoNotTouch 0
    lappend iterms $output
  }
  lassign [lmap iterm $iterms {$iterm getNet}] first_net second_net
  foreach net [list $first_net $second_net] {
    $net setDoNotTouch 0
    eco_touch $net
  }
  foreach iterm $iterms {
    $iterm disconnect
  }
  [lindex $iterms 0] connect $second_net
  [lindex $iterms 1] connect $first_net
  foreach iterm $iterms {
    [$iterm getInst] setDoNotTouch 1
    [$iterm getNet] setDoNotTouch 1
  }
}

# Opens the session of edits on the loaded layout. The patch follows.
proc eco_begin {bottom top} {
  set_routing_layers -signal $bottom-$top
  global_route -start_incremental
}

# Holds every net that the patch did not touch: its wire becomes special
# wiring of the same shapes, which the router neither moves nor routes.
# This session's DEF is then good only for the touched nets' routes.
proc eco_hold_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] \
        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  return 1
}

# Takes the wires of the touched nets off, holds all others and routes
# the touched ones on the signal layers.
proc eco_route {bottom top reports} {
  foreach net [dict values $::eco_touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[dict exists $::eco_touched [$net getName]]} continue
    if {[eco_hold_wire $net]} {
      lappend held $net
    }
  }
  puts [format "ECO: %d nets touched, %d wires held, %d spares used" \
    [dict size $::eco_touched] [llength $held] [llength $::eco_used]]

  detailed_route -output_drc $reports/metal_route_drc.rpt \
    -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

  # The held wires leave the session again, so that its DEF holds only the
  # touched nets' routes.
  foreach net $held {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
  }
}

# Names of the touched nets, one a line, for the splice into the base DEF
proc eco_write_touched {file_name} {
  set file [open $file_name w]
  foreach name [lsort [dict keys $::eco_touched]] {
    puts $file $name
  }
  close $file
}

# One change on the loaded base: the patch, the route with every other wire
# held, and the files that the splice and the final stage read. The patch
# is sourced at the global level, where its names are the edits' names.
proc eco_change {patch bottom top reports} {
  eco_begin $bottom $top
  uplevel #0 [list source $patch]
  eco_route $bottom $top $reports
  eco_write_dont_touch $reports/metal_dont_touch.txt
  eco_write_touched    $reports/metal_touched.txt
  eco_write_used       $reports/metal_spares_used.txt
}

# Record of the used spares: spare, cell, output net, then each input.
proc eco_write_used {file_name} {
  set file [open $file_name w]
  puts $file "# Spares used by the change in metal, written by flow/common/metal_eco.tcl"
  puts $file "# spare                cell                 output                inputs"
  foreach use $::eco_used {
    lassign $use inst cell pins out
    puts $file [format "%-22s %-20s %-21s %s" $inst $cell $out $pins]
  }
  close $file
}
