# ============================================================================
# probe.tcl : bank interface timing and global route probe
# ============================================================================

source flow/top/libraries.tcl
load_stage 5_place
source flow/top/outline.tcl

set block [ord::get_db_block]
estimate_parasitics -placement
file mkdir $build/reports

# ----------------------------------------------------------------------------
# Hold, ideal clocks
# ----------------------------------------------------------------------------

# Hold at the slow corner only, before the clock tree: a first look, not a
# figure to judge.
report_checks -path_delay min -group_path_count 1 -format end
report_worst_slack -min
report_tns -min

# ----------------------------------------------------------------------------
# Bank port budgets
# ----------------------------------------------------------------------------

# The budgets are read from the bank's sign-off configuration, func mode, so
# that the figures stand in one place only.
set budgets {}
set names {}
set modes {}
set config [open signoff/dcache_bank.toml r]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*\[\[timing\.port\]\]} $line]} {
    set names {}
    set modes {}
  } elseif {[regexp {^\s*name\s*=\s*\[(.*)\]} $line -> list]} {
    set names [regexp -all -inline {[^",\s]+} $list]
  } elseif {[regexp {^\s*modes\s*=\s*\[(.*)\]} $line -> list]} {
    set modes [regexp -all -inline {[^",\s]+} $list]
  } elseif {[regexp {^\s*(input|output)_ns\s*=\s*\[\s*[-0-9.]+\s*,\s*([-0-9.]+)\s*\]} $line -> side figure]} {
    if {"func" in $modes} {
      lappend budgets [list $side $figure $names]
    }
  } elseif {[regexp {^\s*(input|output)_pct\s*=} $line -> side] && "func" in $modes} {
    puts "Not judged here, an $side budget in percent of the period: [join $names]"
  }
}
close $config
if {![llength $budgets]} {
  error "probe: no func port budget found in signoff/dcache_bank.toml"
}

# ----------------------------------------------------------------------------
# Bank interface timing
# ----------------------------------------------------------------------------

# An input's budget is the latest arrival that the bank allows at its pin.
# An output's budget is the time the top may take after the pin, counted
# with the clock uncertainty, as the bank's own check counts it.
set core_period [get_property [get_clocks clk_core] period]
set uncertainty 0.26
set rows {}
set over 0
foreach entry $budgets {
  lassign $entry side budget patterns
  set direction [expr {$side eq "input" ? "input" : "output"}]
  set pins {}
  foreach pattern $patterns {
    lappend pins {*}[get_pins -quiet u_bank*/$pattern -filter "direction == $direction"]
  }
  if {![llength $pins]} {
    error "probe: bank pins [join $patterns] match nothing"
  }
  set worst_slack  ""
  set worst_use    ""
  set worst_pin    ""
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$side eq "input"} {
      set use [get_property $pin arrival_max]
    } else {
      set use [expr {$core_period - $uncertainty - [get_property $pin required_max]}]
    }
    if {$slack eq "" || $use eq "" || [string is alpha $slack]} continue
    if {$worst_slack eq "" || $slack < $worst_slack} { set worst_slack $slack }
    if {$worst_use eq "" || $use > $worst_use} {
      set worst_use $use
      set worst_pin [get_full_name $pin]
    }
  }
  if {$worst_use eq ""} {
    error "probe: no timed path through [join $patterns]"
  }
  if {$worst_use > $budget} { incr over }
  lappend rows [list [lindex $patterns 0] $side [llength $pins] $worst_slack $worst_use $budget $worst_pin]
}

set report [open $build/reports/bank_interfaces.rpt w]
set header [format "%-14s %-6s %5s %10s %10s %8s %8s  %s" \
  "Interface" "Side" "Pins" "Slack" "Top uses" "Budget" "Left" "Worst pin"]
puts $report $header
puts $header
foreach row $rows {
  lassign $row name side count slack use budget pin
  set line [format "%-14s %-6s %5d %10.3f %10.3f %8.2f %8.3f  %s" \
    $name $side $count $slack $use $budget [expr {$budget - $use}] $pin]
  puts $report $line
  puts $line
}
close $report
puts "bank interfaces over budget: $over"

set paths $build/reports/bank_paths.rpt
file delete $paths
foreach pattern {wr0_* wr1_* rsp_credit wake} {
  report_checks -to [get_pins u_bank*/$pattern -filter "direction == input"] \
    -path_delay max -fields {fanout cap slew} -digits 3 >> $paths
}
report_checks -through [get_pins u_bank*/issue] -path_delay max -fields {fanout cap slew} -digits 3 >> $paths

# ----------------------------------------------------------------------------
# Global route probe
# ----------------------------------------------------------------------------

# The global route stage's layers and reserve. The route only measures
# congestion and is not written out.
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_router_reserve

tee -variable ::route_log -quiet [list global_route -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $build/reports/congestion.rpt -verbose]
set summary [open $build/reports/global_route.rpt w]
puts $summary $::route_log
close $summary
foreach line [split $::route_log "\n"] {
  if {[regexp {^\s*(Metal\d|Total)\s} $line] || [regexp {GRT-0(096|101|102|103|11[0-9])} $line]} {
    puts $line
  }
}

# Overflowing gcells counted by logic area
proc area_of {x y} {
  foreach {name box} [list corner $::corner_box band_east $::band_east_box band $::band_box \
                           west_strip $::west_strip_box memory_strip $::memory_box] {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $name
    }
  }
  return other
}

array set hot {}
if {[file exists $build/reports/congestion.rpt]} {
  set markers [open $build/reports/congestion.rpt r]
  set layer ""
  foreach line [split [read $markers] "\n"] {
    if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*on Layer\s*(\S+)} $line -> x0 y0 x1 y1 layer]} {
      set key "[area_of [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] $layer"
      incr hot($key)
    }
  }
  close $markers
}
# The router writes at most 20,000 markers, so a full file gives a partial
# count by area.
set marked 0
foreach key [array names hot] {
  incr marked $hot($key)
}
if {$marked >= 20000} {
  puts "The congestion report holds only the router's first $marked markers: the counts below are partial."
}
puts [format "%-28s %8s" "Overflow markers by area" "gcells"]
foreach key [lsort [array names hot]] {
  puts [format "%-28s %8d" $key $hot($key)]
}
