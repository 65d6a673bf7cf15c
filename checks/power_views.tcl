# ============================================================================
# power_views.tcl : top netlist and parasitics for the power check
# ============================================================================

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "POWER FAIL: $name is not set"
        exit 1
    }
    return $::env($name)
}

proc input {name} {
    set path [setting $name]
    if {![file exists $path]} {
        puts "POWER FAIL: $name $path is missing"
        exit 1
    }
    return $path
}

set database [input POWER_TOP_DB]
set netlist  [setting POWER_TOP_VIEW_NETLIST]
set estimate [setting POWER_TOP_VIEW_SPEF]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach lib [setting POWER_TOP_VIEW_LIBS] {
    if {![file exists $lib]} {
        puts "POWER FAIL: $lib is missing"
        exit 1
    }
    read_liberty $lib
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne [setting POWER_TOP]} {
    puts "POWER FAIL: $database holds no design [setting POWER_TOP]"
    exit 1
}

# Modules that the layout kept as a level give names with a slash, which
# the activity reader takes for a level of hierarchy, so their pins would
# get no activity. The slash becomes a double underscore here, and in the
# copy of the parasitics that the power session reads.
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {[string first / $name] >= 0} {
        $object rename [string map {/ __} $name]
        incr renamed
    }
}
puts "POWER: $renamed names with a slash renamed"

# The simulation and the power session read this netlist, so its names
# match the database and the parasitics.
write_verilog $netlist

# ----------------------------------------------------------------------------
# Estimated parasitics
# ----------------------------------------------------------------------------

# Only a placed top that has no extracted parasitics gets an estimate. The
# shares are then printed but not passed.
if {$estimate ne "none"} {
    source [input POWER_RC_SCRIPT]
    estimate_parasitics -placement -spef_file $estimate
    if {![file exists $estimate] || [file size $estimate] == 0} {
        puts "POWER FAIL: no parasitics were estimated for $database"
        exit 1
    }
    puts "POWER top parasitics estimated from the placement of $database"
}
puts "POWER top netlist written from $database"
exit 0
