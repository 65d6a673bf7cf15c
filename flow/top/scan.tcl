# ============================================================================
# scan.tcl : swap every flop outside the TAP for its scan twin
# ============================================================================

source flow/top/libraries.tcl
load_stage 2_pins

set block [ord::get_db_block]
set db    [ord::get_db]

array set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: no scan_en net"
}

# The TAP's flops stay out of the chains
set tap_flops {}
foreach cell [all_registers -clock tck -cells] {
  lappend tap_flops [[sta::sta_to_db_inst $cell] getName]
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The instance is rebuilt under its own name, because the twin has two pins
# more. Until the chains are stitched after placement, SCD takes the flop's
# own Q, so the function is unchanged whatever scan_en does.
set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![info exists scan_twin($master_name)]} continue
  set name [$inst getName]
  if {$name in $tap_flops} {
    incr kept
    continue
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster $scan_twin($master_name)] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  [$twin findITerm SCD] connect [dict get $connections Q]
  incr swapped
}

puts [format "%-28s %8d" "flops swapped to scan" $swapped]
puts [format "%-28s %8d" "TAP flops kept" $kept]
if {$swapped == 0} {
  error "scan: no flop was swapped"
}

write_db  $build/3_scan.odb
write_def $build/3_scan.def
