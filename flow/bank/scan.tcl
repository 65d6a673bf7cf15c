# ============================================================================
# scan.tcl : swap every flop for its scan twin
# ============================================================================

source flow/bank/setup.tcl
open_stage 2_3_pins

set db    [ord::get_db]
set block [ord::get_db_block]

# The twin has two more pins, so the flop is rebuilt under its own name
# with every connection carried over. SCE joins scan_en here. SCD is left
# open until the chains are stitched after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_en drives nothing"
}

set swapped 0
foreach inst [$block getInsts] {
    set from [[$inst getMaster] getName]
    if {![dict exists $scan_twins $from]} continue
    set twin [$db findMaster [dict get $scan_twins $from]]

    set name        [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }

    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
}

puts "Scan: $swapped flops swapped for their scan twins"
if {$swapped == 0} {
    error "no flop was swapped"
}

save_stage 2_4_scan
