# ============================================================================
# spares.tcl : spare cell groups for metal-only fixes
# ============================================================================

# The level's place stage sets spare_prefix, spare_groups, spare_hot_spots
# (instance path pattern and group count, in pairs) and spare_list before
# sourcing this, after global placement and scan stitching.

set spare_block [ord::get_db_block]
set spare_db    [ord::get_db]
set spare_dbu   [$spare_block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Group contents
# ----------------------------------------------------------------------------

set spare_contents {
    inv0    sg13g2_inv_2
    inv1    sg13g2_inv_2
    nand0   sg13g2_nand2_2
    nand1   sg13g2_nand2_2
    nor     sg13g2_nor2_2
    aoi21   sg13g2_a21oi_1
    oai21   sg13g2_o21ai_1
    aoi22   sg13g2_a22oi_1
    xor     sg13g2_xor2_1
    mux     sg13g2_mux2_2
    buf     sg13g2_buf_4
    flop0   sg13g2_sdfrbpq_1
    flop1   sg13g2_sdfrbpq_1
    gate    sg13g2_slgcp_1
}
set spare_tie       sg13g2_tielo
set spare_tie_loads 8

foreach master_name [concat [dict values $spare_contents] $spare_tie] {
    if {[$spare_db findMaster $master_name] eq "NULL"} {
        error "spares: the library has no $master_name"
    }
}
foreach inst [$spare_block getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]]} {
        error "spares: [$inst getName] exists before insertion"
    }
}

# ----------------------------------------------------------------------------
# Standard-cell area
# ----------------------------------------------------------------------------

# The placement blockages hold the cell density low where the wires
# crowd, so the rows are cut there and no group goes inside one. Groups
# placed at the bank's gap mouth overflowed the global route there.
set spare_keep_out {}
foreach blockage [$spare_block getBlockages] {
    set box [$blockage getBBox]
    lappend spare_keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set spare_rows {}
set spare_row_area 0.0
foreach row [$spare_block getRows] {
    set box [$row getBBox]
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach keep_out $spare_keep_out {
        lassign $keep_out k0 l0 k1 l1
        if {$l0 >= [$box yMax] || $l1 <= [$box yMin]} continue
        set cut {}
        foreach piece $pieces {
            lassign $piece p0 p1
            if {$k1 <= $p0 || $k0 >= $p1} {
                lappend cut $piece
                continue
            }
            if {$p0 < $k0} { lappend cut [list $p0 $k0] }
            if {$k1 < $p1} { lappend cut [list $k1 $p1] }
        }
        set pieces $cut
    }
    foreach piece $pieces {
        lassign $piece p0 p1
        lappend spare_rows [list $p0 [$box yMin] $p1 [$box yMax]]
        set spare_row_area [expr {$spare_row_area + double($p1 - $p0) * [$box dy]}]
    }
}
set spare_row_height [[[lindex [$spare_block getRows] 0] getSite] getHeight]

# Point of the rows nearest to (x, y), inside the box x0 y0 x1 y1 when one
# is given, with the row area that the box holds
proc spare_row_point {x y {window {}}} {
    set best {}
    set best_distance inf
    set area 0.0
    foreach row $::spare_rows {
        lassign $row r0 s0 r1 s1
        if {[llength $window]} {
            lassign $window w0 v0 w1 v1
            set r0 [expr {max($r0, $w0)}]
            set r1 [expr {min($r1, $w1)}]
            set s0 [expr {max($s0, $v0)}]
            set s1 [expr {min($s1, $v1)}]
            if {$r0 >= $r1 || $s0 >= $s1} continue
            set area [expr {$area + double($r1 - $r0) * ($s1 - $s0)}]
        }
        set px [expr {min(max($x, $r0), $r1)}]
        set py [expr {min(max($y, $s0), $s1 - 1)}]
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $px [lindex $row 1] [lindex $row 0] [lindex $row 2]]
        }
    }
    list $best $area
}

# ----------------------------------------------------------------------------
# Groups where a fix is likeliest
# ----------------------------------------------------------------------------

# The cells of each unit are cut into equal runs along the longer side of
# their spread, and a group goes to the cell nearest each run's mean.
set spare_sites {}
set hot_groups 0
foreach {pattern count} $spare_hot_spots {
    set members {}
    foreach inst [$spare_block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
            lassign [$inst getLocation] x y
            lappend members [list $x $y]
        }
    }
    if {[llength $members] < $count} {
        error "spares: [llength $members] cells match $pattern, too few for $count groups"
    }
    set xs [lmap member $members { lindex $member 0 }]
    set ys [lmap member $members { lindex $member 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set members [lsort -integer -index $axis $members]
    set run [expr {double([llength $members]) / $count}]
    for {set index 0} {$index < $count} {incr index} {
        set chunk [lrange $members [expr {int($index * $run)}] [expr {int(($index + 1) * $run) - 1}]]
        set mean_x [expr {[tcl::mathop::+ {*}[lmap member $chunk { lindex $member 0 }]] / double([llength $chunk])}]
        set mean_y [expr {[tcl::mathop::+ {*}[lmap member $chunk { lindex $member 1 }]] / double([llength $chunk])}]
        set nearest [lindex [lsort -real -index 0 [lmap member $chunk {
            list [expr {abs([lindex $member 0] - $mean_x) + abs([lindex $member 1] - $mean_y)}] {*}$member
        }]] 0]
        lappend spare_sites [lindex [spare_row_point {*}[lrange $nearest 1 2]] 0]
        incr hot_groups
    }
    puts [format "Spares: %d groups among %d cells of %s" $count [llength $members] $pattern]
}

# ----------------------------------------------------------------------------
# Regular grid
# ----------------------------------------------------------------------------

# Square tiles from the core's lower-left corner, one group in each tile
# that holds at least a twentieth of a tile of rows, at the row point
# nearest the tile's centre. The pitch is the largest that gives enough
# tiles, and the tiles with the least row area go first where it gives
# more. A fifth left the top's 35 um memory strip without a group, 1,100 um
# from the nearest one.
set grid_wanted [expr {$spare_groups - $hot_groups}]
if {$grid_wanted < 1} {
    error "spares: $hot_groups groups at hot spots leave none of $spare_groups for the grid"
}
set core [$spare_block getCoreArea]

proc spare_tiles {pitch} {
    set core $::core
    set tiles {}
    for {set x0 [$core xMin]} {$x0 < [$core xMax]} {set x0 [expr {$x0 + $pitch}]} {
        for {set y0 [$core yMin]} {$y0 < [$core yMax]} {set y0 [expr {$y0 + $pitch}]} {
            set window [list $x0 $y0 [expr {min($x0 + $pitch, [$core xMax])}] [expr {min($y0 + $pitch, [$core yMax])}]]
            lassign [spare_row_point [expr {$x0 + $pitch / 2}] [expr {$y0 + $pitch / 2}] $window] point area
            if {$area >= 0.05 * $pitch * $pitch} {
                lappend tiles [list $area $point]
            }
        }
    }
    return $tiles
}

set low  [expr {int(sqrt($spare_row_area / $grid_wanted) / 4)}]
set high [expr {int(sqrt(double([$core dx]) * [$core dy] / $grid_wanted) * 2)}]
while {$high - $low > $spare_dbu} {
    set middle [expr {($low + $high) / 2}]
    if {[llength [spare_tiles $middle]] >= $grid_wanted} {
        set low $middle
    } else {
        set high $middle
    }
}
set tiles [lrange [lsort -real -decreasing -index 0 [spare_tiles $low]] 0 [expr {$grid_wanted - 1}]]
if {[llength $tiles] < $grid_wanted} {
    error "spares: the grid found [llength $tiles] tiles for $grid_wanted groups"
}
foreach tile $tiles {
    lappend spare_sites [lindex $tile 1]
}
puts [format "Spares: %d groups on a grid of %.1f um tiles" [llength $tiles] [expr {double($low) / $spare_dbu}]]

# ----------------------------------------------------------------------------
# Cells and ties
# ----------------------------------------------------------------------------

# Every input is tied low, eight loads to a tie at most, the library's
# fanout limit. Flops are thereby held in reset with their clock low.
# Outputs stay open.
set spare_insts {}
set group 0
foreach site $spare_sites {
    set name ${spare_prefix}${group}
    set cells {}
    set inputs {}
    foreach {suffix master_name} $spare_contents {
        set inst [odb::dbInst_create $spare_block [$spare_db findMaster $master_name] ${name}_$suffix]
        lappend cells $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
    }
    set ties [expr {([llength $inputs] + $spare_tie_loads - 1) / $spare_tie_loads}]
    for {set tie 0} {$tie < $ties} {incr tie} {
        set inst [odb::dbInst_create $spare_block [$spare_db findMaster $spare_tie] ${name}_tie$tie]
        set net  [odb::dbNet_create $spare_block ${name}_low$tie]
        [$inst findITerm L_LO] connect $net
        foreach iterm [lrange $inputs [expr {$tie * $spare_tie_loads}] [expr {($tie + 1) * $spare_tie_loads - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        lappend cells $inst
    }

    # Two rows of cells at the site, the second above where a row is there
    lassign $site x y row_x0 row_x1
    set width 0
    foreach inst $cells {
        incr width [[$inst getMaster] getWidth]
    }
    set half [expr {$width / 2}]
    set left [expr {max($row_x0, min($x - $half / 2, $row_x1 - $half))}]
    set above [expr {$y + $spare_row_height}]
    set second $above
    if {![llength [lsearch -all -inline -index 1 -integer $spare_rows $above]]} {
        set second [expr {$y - $spare_row_height}]
    }
    set cursor $left
    set row_y  $y
    foreach inst $cells {
        if {$row_y == $y && $cursor - $left >= $half} {
            set cursor $left
            set row_y  $second
        }
        $inst setLocation $cursor $row_y
        $inst setPlacementStatus PLACED
        incr cursor [[$inst getMaster] getWidth]
    }
    foreach inst $cells {
        lappend spare_insts [list $group $inst]
    }
    incr group
}
global_connect

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# The whole design is legalized here, so that the spares take their sites
# now. They are then fixed (FIRM, FIXED in the DEF), so that no later
# legalization moves them. Spare flops are not dont_touch, because the
# clock tree builder stops on a dont_touch flop (ODB-0370).
set wanted [dict create]
foreach entry $spare_insts {
    set inst [lindex $entry 1]
    dict set wanted [$inst getName] [$inst getLocation]
}
detailed_placement

set moved_most 0
foreach entry $spare_insts {
    set inst [lindex $entry 1]
    lassign [dict get $wanted [$inst getName]] x y
    lassign [$inst getLocation] placed_x placed_y
    set moved_most [expr {max($moved_most, abs($placed_x - $x) + abs($placed_y - $y))}]
    $inst setPlacementStatus FIRM
    if {[$inst findITerm SCD] eq "NULL"} {
        $inst setDoNotTouch 1
    }
}

# ----------------------------------------------------------------------------
# Inserted list
# ----------------------------------------------------------------------------

set placed_cells 0
foreach inst [$spare_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match ${spare_prefix}* [$inst getName]]} continue
    if {[regexp {^sg13g2_(tie|antenna|fill|decap)} [$master getName]]} continue
    incr placed_cells
}
set spare_cells [expr {$group * [dict size $spare_contents]}]

file mkdir [file dirname $spare_list]
set list_file [open $spare_list w]
puts $list_file "# Spare cells as inserted, written by flow/common/spares.tcl"
puts $list_file [format "# %-6s %-28s %-18s %12s %12s %s" group instance master x_um y_um orient]
foreach entry $spare_insts {
    lassign $entry index inst
    lassign [$inst getLocation] x y
    puts $list_file [format "%-8d %-28s %-18s %12.3f %12.3f %s" $index [$inst getName] \
        [[$inst getMaster] getName] [expr {double($x) / $spare_dbu}] [expr {double($y) / $spare_dbu}] [$inst getOrient]]
}
close $list_file

puts [format "Spares: %d groups (%d on the grid, %d at hot spots), %d cells and %d ties, %.2f%% of %d placed cells, moved at most %.2f um by legalization" \
    $group [llength $tiles] $hot_groups $spare_cells [expr {[llength $spare_insts] - $spare_cells}] \
    [expr {100.0 * $spare_cells / ($placed_cells + $spare_cells)}] [expr {$placed_cells + $spare_cells}] \
    [expr {double($moved_most) / $spare_dbu}]]
