# ============================================================================
# verdicts.tcl : pass and fail lines of the layout checks
# ============================================================================

# A setting from make, which the check cannot run without
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 1
    }
    return $::env($name)
}

# One checked item, counted in ::failures when it fails
set failures 0
proc verdict {name failed detail} {
    if {$failed} {
        puts "FAIL  $name: $detail"
        incr ::failures
    } else {
        puts "pass  $name: $detail"
    }
}

# Database units to microns, with ::dbu set by the check
proc um {value} {
    expr {double($value) / $::dbu}
}
