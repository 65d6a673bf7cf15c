# ============================================================================
# spares.tcl : spare cells of a final layout, and their map
# ============================================================================

source checks/verdicts.tcl

set design_file [setting SPARES_DB]
set list_file   [setting SPARES_LIST]
set map_file    [setting SPARES_MAP]
set prefix      [setting SPARES_PREFIX]
set case        [expr {[info exists ::env(SPARES_CASE)] ? $::env(SPARES_CASE) : ""}]
set used_file   [expr {[info exists ::env(SPARES_USED)] ? $::env(SPARES_USED) : ""}]

set inputs [list $design_file $list_file]
if {$used_file ne ""} {
    lappend inputs $used_file
}
foreach file $inputs {
    if {![file exists $file]} {
        puts "FAIL: $file is missing"
        exit 1
    }
}
read_db $design_file
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set level [$block getName]

# A bad input for the check itself is an edit of the layout, made here.
if {$case ne ""} {
    puts "Applying $case"
    source $case
}

# ----------------------------------------------------------------------------
# Inserted list
# ----------------------------------------------------------------------------

set inserted [dict create]
set unread {}
set file [open $list_file]
foreach line [split [read $file] \n] {
    if {[string trim $line] eq "" || [string match "#*" $line]} continue
    if {[regexp {^(\d+)\s+(\S+)\s+(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\S+)$} [string trim $line] -> group name master x y orient]} {
        dict set inserted $name [list $group $master $x $y $orient]
    } else {
        lappend unread $line
    }
}
close $file
verdict inserted_list [expr {[llength $unread] > 0 || [dict size $inserted] == 0}] \
    "[dict size $inserted] spare cells listed in $list_file, [llength $unread] lines unread [lrange $unread 0 1]"

# Spares that a change in metal wired, from its record: each must be a
# listed spare, and its output must drive a net.
set used [dict create]
if {$used_file ne ""} {
    set file [open $used_file]
    foreach line [split [read $file] \n] {
        if {[string trim $line] eq "" || [string match "#*" $line]} continue
        dict set used [lindex $line 0] [lindex $line 2]
    }
    close $file
}
set strangers [lmap name [dict keys $used] { expr {[dict exists $inserted $name] ? [continue] : $name} }]
verdict used_listed [expr {[llength $strangers] > 0}] \
    "[dict size $used] spares used by the change in metal, [llength $strangers] of them not listed spares [lrange $strangers 0 4]"

# ----------------------------------------------------------------------------
# Cells, masters and places
# ----------------------------------------------------------------------------

set missing {}
set changed {}
set loose   {}
set touchable {}
set groups  [dict create]
dict for {name entry} $inserted {
    lassign $entry group master x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend missing $name
        continue
    }
    dict lappend groups $group $inst
    lassign [$inst getLocation] placed_x placed_y
    if {[[$inst getMaster] getName] ne $master || abs([um $placed_x] - $x) > 0.0005 ||
        abs([um $placed_y] - $y) > 0.0005 || [$inst getOrient] ne $orient} {
        lappend changed "$name [[$inst getMaster] getName] ([um $placed_x] [um $placed_y]) [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
        lappend loose "$name [$inst getPlacementStatus]"
    }
    if {[$inst findITerm SCD] eq "NULL" && ![$inst isDoNotTouch]} {
        lappend touchable $name
    }
}
set unlisted {}
foreach inst [$block getInsts] {
    if {[string match ${prefix}* [$inst getName]] && ![dict exists $inserted [$inst getName]]} {
        lappend unlisted [$inst getName]
    }
}
verdict present  [expr {[llength $missing] > 0 || [llength $unlisted] > 0}] \
    "[llength $missing] listed spares missing [lrange $missing 0 4], [llength $unlisted] unlisted [lrange $unlisted 0 4]"
verdict unchanged [expr {[llength $changed] > 0}] \
    "[llength $changed] spares with another master, place or orientation [lrange $changed 0 2]"
verdict fixed [expr {[llength $loose] > 0}] "[llength $loose] spares not fixed [lrange $loose 0 4]"
verdict dont_touch [expr {[llength $touchable] > 0}] \
    "[llength $touchable] combinational spares or ties without dont_touch [lrange $touchable 0 4]"

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

# Every input of a spare is on a net that a tie of its own group drives and
# that only spare inputs of that group read, eight at most. Every output is
# open.
set untied {}
set connected {}
set unwired {}
set crowded {}
dict for {group members} $groups {
    set ties {}
    foreach inst $members {
        if {[[$inst getMaster] getName] eq "sg13g2_tielo"} {
            lappend ties $inst
        }
    }
    foreach tie $ties {
        set net [[$tie findITerm L_LO] getNet]
        if {$net eq "NULL"} continue
        set loads 0
        foreach iterm [$net getITerms] {
            set reader [$iterm getInst]
            if {$reader eq $tie} continue
            incr loads
            if {[lsearch -exact $members $reader] < 0 || ![$iterm isInputSignal]} {
                lappend crowded "[$tie getName] drives [$reader getName]"
            }
        }
        if {$loads > 8} {
            lappend crowded "[$tie getName] drives $loads loads"
        }
        if {[llength [$net getBTerms]]} {
            lappend crowded "[$tie getName] drives a port"
        }
    }
    foreach inst $members {
        if {[lsearch -exact $ties $inst] >= 0} continue
        if {[dict exists $used [$inst getName]]} {
            set output ""
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    set output [$iterm getNet]
                }
            }
            if {$output eq "NULL" || $output eq "" || [$output getName] ne [dict get $used [$inst getName]]} {
                lappend unwired [$inst getName]
            }
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[$iterm isInputSignal]} {
                set driver ""
                if {$net ne "NULL"} {
                    foreach other [$net getITerms] {
                        if {[$other isOutputSignal]} {
                            set driver [$other getInst]
                        }
                    }
                }
                if {$driver eq "" || [lsearch -exact $ties $driver] < 0} {
                    lappend untied $pin
                }
            } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                lappend connected "$pin on [$net getName]"
            }
        }
    }
}
verdict inputs_tied [expr {[llength $untied] > 0}] \
    "[llength $untied] spare inputs not on a tie of their group [lrange $untied 0 4]"
verdict tie_loads [expr {[llength $crowded] > 0}] \
    "[llength $crowded] ties with more than 8 loads or a load outside their group [lrange $crowded 0 2]"
verdict outputs_open [expr {[llength $connected] > 0}] \
    "[llength $connected] spare outputs connected [lrange $connected 0 2]"
verdict used_wired [expr {[llength $unwired] > 0}] \
    "[llength $unwired] used spares whose output is not on the recorded net [lrange $unwired 0 4]"

# ----------------------------------------------------------------------------
# Counts and share
# ----------------------------------------------------------------------------

# The share counts spare cells against every placed standard cell but
# fill, taps, antenna diodes and ties, the spares included.
set masters [dict create]
set spare_cells 0
set spare_ties 0
dict for {name entry} $inserted {
    set master [lindex $entry 1]
    dict incr masters $master
    if {$master eq "sg13g2_tielo"} {
        incr spare_ties
    } else {
        incr spare_cells
    }
}
set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    if {[regexp {^sg13g2_(tie|antenna|fill|decap)} [$master getName]] || [string match *tap* [$master getName]]} continue
    incr placed
}
puts [format "Spares of %s: %d groups, %d cells and %d ties, %.2f%% of %d placed standard cells" \
    $level [dict size $groups] $spare_cells $spare_ties [expr {$placed ? 100.0 * $spare_cells / $placed : 0}] $placed]
puts [format "Spares used by the change in metal: %d cells, %d left" [dict size $used] [expr {$spare_cells - [dict size $used]}]]
foreach master [lsort [dict keys $masters]] {
    puts [format "  %-22s %6d" $master [dict get $masters $master]]
}

# ----------------------------------------------------------------------------
# Distance to the nearest group
# ----------------------------------------------------------------------------

# Each row is sampled every ten sites and at its ends. The distance is
# Manhattan, from the sample to the mean centre of a group's cells. A group
# enters the two samples on either side of it, and two sweeps along the
# row carry its distance to the rest. Only groups of which the change in
# metal used no cell count.
set centres {}
dict for {group members} $groups {
    if {[llength [lmap inst $members { expr {[dict exists $used [$inst getName]] ? 1 : [continue]} }]]} continue
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    lappend centres [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

set farthest 0.0
set farthest_at {}
set samples 0
foreach row [$block getRows] {
    if {![llength $centres]} break
    set box  [$row getBBox]
    set step [expr {10 * [[$row getSite] getWidth]}]
    set y    [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set xs {}
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $step} {
        lappend xs $x
    }
    lappend xs [$box xMax]
    set count [llength $xs]
    set distances [lrepeat $count inf]
    foreach centre $centres {
        lassign $centre centre_x centre_y
        set dy [expr {abs($centre_y - $y)}]
        set index [expr {min($count - 1, max(0, int(($centre_x - [$box xMin]) / $step)))}]
        foreach at [list $index [expr {min($count - 1, $index + 1)}]] {
            set distance [expr {$dy + abs([lindex $xs $at] - $centre_x)}]
            if {$distance < [lindex $distances $at]} {
                lset distances $at $distance
            }
        }
    }
    for {set at 1} {$at < $count} {incr at} {
        set carried [expr {[lindex $distances [expr {$at - 1}]] + [lindex $xs $at] - [lindex $xs [expr {$at - 1}]]}]
        if {$carried < [lindex $distances $at]} {
            lset distances $at $carried
        }
    }
    for {set at [expr {$count - 2}]} {$at >= 0} {incr at -1} {
        set carried [expr {[lindex $distances [expr {$at + 1}]] + [lindex $xs [expr {$at + 1}]] - [lindex $xs $at]}]
        if {$carried < [lindex $distances $at]} {
            lset distances $at $carried
        }
    }
    for {set at 0} {$at < $count} {incr at} {
        if {[lindex $distances $at] > $farthest} {
            set farthest [lindex $distances $at]
            set farthest_at [list [lindex $xs $at] $y]
        }
    }
    incr samples $count
}
verdict distance [expr {$samples == 0 || ![llength $centres]}] \
    [format "largest distance from a row sample to the nearest unused group %.1f um, at (%.1f %.1f) um, over %d samples" \
        [um $farthest] {*}[lmap value $farthest_at { um $value }] $samples]

# ----------------------------------------------------------------------------
# Spare map
# ----------------------------------------------------------------------------

if {$failures} {
    error "$failures spare checks failed"
}

set entries {}
dict for {group members} $groups {
    foreach inst $members {
        lassign [$inst getLocation] x y
        set state [expr {[dict exists $used [$inst getName]] ? "used" : "free"}]
        lappend entries [list $group [$inst getName] [[$inst getMaster] getName] [um $x] [um $y] [$inst getOrient] $state]
    }
}
file mkdir [file dirname $map_file]
set file [open $map_file.new w]
puts $file "# Spare cells of $level in its final layout, written by checks/spares.tcl"
puts $file "# x and y are the lower-left corner of the placed cell, as in the DEF, in microns."
puts $file "# state is used for a spare that a change in metal wired, else free."
puts $file [format "# %-6s %-28s %-18s %12s %12s %-6s %s" group instance master x_um y_um orient state]
foreach entry [lsort -integer -index 0 [lsort -index 1 $entries]] {
    puts $file [format "%-8d %-28s %-18s %12.3f %12.3f %-6s %s" {*}$entry]
}
close $file
file rename -force $map_file.new $map_file
puts "All spare checks passed, map in $map_file"
