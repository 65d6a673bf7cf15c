# ============================================================================
# levels_spef_truncated.tcl : bank parasitics cut off halfway
# ============================================================================

# Usage: tclsh levels_spef_truncated.tcl GOOD.spef BAD.spef
lassign $argv good bad

set file [open $good]
set text [read $file]
close $file

# Cut inside the nets section, in the middle of a net
set nets [string first "\n*D_NET" $text]
if {$nets < 0} {
    error "no nets in $good"
}
set cut [expr {($nets + [string length $text]) / 2}]
puts "cut at byte $cut of [string length $text]"

set file [open $bad w]
puts -nonewline $file [string range $text 0 $cut]
close $file
