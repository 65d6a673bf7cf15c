# ============================================================================
# extract.tcl : sign-off extraction of a routed layout
# ============================================================================

set_thread_count $::env(NUM_THREADS)

foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# ----------------------------------------------------------------------------
# Cut resistances
# ----------------------------------------------------------------------------

# A database that a stage wrote holds the via values of the platform's
# estimate script (2 ohms a cut on Via1 to Via4), a tenth of the
# technology LEF's. The layout is therefore read afresh from its DEF, and
# the cuts keep the LEF's figures, as at sign-off.
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "CUT"} continue
  if {[$layer getResistance] <= 0} {
    error "extract: cut layer [$layer getName] has no resistance in the technology LEF"
  }
  puts [format "cut %-8s %6.2f ohm" [$layer getName] [$layer getResistance]]
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)

set prefix $::env(EXTRACT_SPEF)
write_spef $prefix.spef

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# The rules hold the nominal model only. Sign-off scales its capacitance
# by 1.12 at the slow corner (maximum RC) and 0.88 at the fast one
# (minimum RC), through the SPEF's capacitance unit, and resistance stays.
set capacitance_scale {
  slow  1.12
  typ   1.00
  fast  0.88
}

# Names of a kept module's cells hold a slash, which the SPEF must not
# read as a level of hierarchy, so the divider becomes a bar then.
set divider /
foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
  if {[string first / [$object getName]] >= 0} {
    set divider |
    break
  }
}

foreach {corner scale} $capacitance_scale {
  set source [open $prefix.spef]
  set target [open ${prefix}_$corner.spef w]
  set scaled 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\*DIVIDER\s} $line]} {
      set line "*DIVIDER $divider"
    } elseif {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      puts $target "*C_UNIT [expr {$value * $scale}] $unit"
      set scaled 1
      break
    }
    puts $target $line
  }
  fcopy $source $target
  close $source
  close $target
  if {!$scaled} {
    error "extract: $prefix.spef has no capacitance unit line"
  }
  puts "extract: ${prefix}_$corner.spef, capacitance x$scale, divider $divider"
}
