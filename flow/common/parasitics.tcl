# ============================================================================
# parasitics.tcl : sign-off parasitics in a repair session
# ============================================================================

# The platform's estimate script gives a cut of Via1 to Via4 2 ohms, a
# tenth of the technology LEF's figure, which the sign-off extraction
# takes. The nets that a repair changes are estimated with the LEF's.
proc estimate_cuts_from_lef {tech_lef} {
  set cuts  {}
  set layer ""
  set file [open $tech_lef]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
      set type ""
    } elseif {$layer ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne ""} {
      regexp {^\s*TYPE\s+(\S+)\s*;} $line -> type
      if {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
        dict set cuts $layer $ohms
      }
    }
  }
  close $file
  if {![dict size $cuts]} {
    error "parasitics: no cut resistance found in $tech_lef"
  }
  dict for {layer ohms} $cuts {
    if {$layer ne "Cont"} {
      set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
  }
  puts "Cut resistances of the technology LEF, ohms: $cuts"
}

# The SPEF of each corner that flow/common/extract.tcl wrote for a stage
proc read_signoff_parasitics {prefix} {
  foreach corner {slow fast} {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}
