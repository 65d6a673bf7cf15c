# ============================================================================
# top_estimate.tcl : netlist and estimated parasitics of the placed top
# ============================================================================

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 1
    }
    return $::env($name)
}

set database [setting ESTIMATE_DB]
if {![file isfile $database]} {
    puts "FAIL: $database is missing"
    exit 1
}

foreach library [setting ESTIMATE_LIBS] {
    read_liberty $library
}
read_db $database
source [setting ESTIMATE_RC]

# Wire parasitics from the placement, for trial timing before routing
estimate_parasitics -placement -spef_file [setting ESTIMATE_SPEF]
write_verilog [setting ESTIMATE_NETLIST]

puts "PASS: estimated parasitics of [[ord::get_db_block] getName] from $database"
exit 0
