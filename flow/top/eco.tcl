# ============================================================================
# eco.tcl : timing repair of the routed top on sign-off parasitics
# ============================================================================

source flow/top/backend.tcl
source flow/common/parasitics.tcl
source flow/top/clock_latency.tcl
source flow/top/trim.tcl
source flow/common/eco_nets.tcl

# The stage that this round repairs and the one that it writes
set from $::env(ECO_FROM)
set to   $::env(ECO_TO)

# A sizing round changes only the masters of cells on failing paths and
# routes only their nets again, so that every other wire of the routed
# stage stays as sign-off extracted it.
set size_only $::env(ECO_SIZE_ONLY)

open_stage $from
estimate_cuts_from_lef $platform/lef/sg13g2_tech.lef

# ----------------------------------------------------------------------------
# Sign-off parasitics
# ----------------------------------------------------------------------------

# The stage's wires as sign-off extracts them
read_signoff_parasitics $build/extract/$from

# scan_en and the BIST select stay free, as in the earlier stages, so that
# the shift and BIST paths get their hold repair in the same session.
set ::clock_tree_built 1
read_constraints

# The port budgets asked the timer for clock arrivals, after which the
# nets keep the reduced models of that moment. The wires are read again.
read_signoff_parasitics $build/extract/$from

set_dont_use $layout_dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

report_corners ${to}_before
report_to ${to}_before_ports [list report_checks -path_delay min -from [all_inputs] -group_path_count 5 -digits 4]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set setup_margin_ns 0.02

# Each full round routes every net again, which moved the worst setup
# path by up to 0.4 ns against its session (run top_signoff_2). A sizing
# round keeps the wires, so its session reads close to the extraction
# after it, and it aims 0.05 ns past zero.
set size_margin_ns  0.05

# Hold is repaired to this slack, input paths against the SDC's minimum
# input delay included. The repair's own cells and the nets that it
# touches are timed on estimates here, and the input budgets count from
# a clock arrival chosen for two corners at once. In timing_correlation_1
# the first read the input paths up to 9.7 ps kinder than the extraction
# after the reroute, and the second 2.7 ps, so 30 ps leaves sign-off
# positive with room.
set hold_margin_ns  0.03

# Cells that the repair sizes, adds or moves, and their nets, are routed
# again; every other wire stays. Cell places and masters are noted first.
set before [cell_states]

# The earlier stages' slew aim of 0.6 ns is not set here. Held to it on
# the sign-off wires, slew repair put buffers on crossbar nets into banks
# 2 and 3 whose rerouted wires then carried 0.3 to 0.4 pF, and seven of
# the eight worst paths ran through them. Liberty's limits hold instead.
# In the second round, the buffers that the earlier repairs strung on the
# paths that still fail go first. Strings of the smallest buffers there, on
# the crossbar's select nets between the allocator and the write
# multiplexers, took 2.7 to 3.4 ns of the cycle, and the repair builds each
# of those nets again after they go. Taken out in the first round, with
# every failing path of the routed top, 287 buffers left the repair at
# -0.846 ns where it reached -0.26 ns without.
set path_buffers {}
if {$::env(ECO_UNBUFFER)} {
  foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
    foreach point [get_property $end points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq ""} continue
      set name [get_full_name $cell]
      if {[string match sg13g2_buf_* [get_property $cell ref_name]] && ![string match clkbuf* $name]} {
        dict set path_buffers $name 1
      }
    }
  }
}
puts "ECO: [dict size $path_buffers] buffers on failing paths taken out"

remove_fillers
global_route -start_incremental

# The second round sizes the banks' clock delay cells on these wires first,
# so that its repair sees the clocks that the layout keeps.
if {$::env(ECO_TRIM)} {
  trim_bank_clocks $banks $bank_libs $build/reports/${to}_trim.rpt
}

if {[dict size $path_buffers]} {
  remove_buffers {*}[dict keys $path_buffers]
}
if {$size_only} {
  size_clock_drivers $build/reports/${to}_clock_slew.rpt
  repair_timing -setup -setup_margin $size_margin_ns -sequence size -skip_last_gasp
} else {
  repair_design -slew_margin 10
  repair_timing -setup -setup_margin $setup_margin_ns
}
repair_timing -hold -hold_margin $hold_margin_ns
detailed_placement

report_corners ${to}_repaired
report_to ${to}_repaired_ports [list report_checks -path_delay min -from [all_inputs] -group_path_count 5 -digits 4]

# Hold slack of each input path at the fast corner, as the repair leaves
# it, against which the extraction after the reroute is compared
set file [open $build/reports/${to}_repaired_input_hold.txt w]
foreach end [find_timing_paths -path_delay min -from [all_inputs] -corner fast -group_path_count 1000000] {
  puts $file [format "%.4f %s" [get_property $end slack] [get_full_name [get_property $end endpoint]]]
}
close $file

lassign [unroute_changed_nets $before] cell_count net_count
puts "ECO: $cell_count cells added, sized or moved, $net_count nets given new guides"

# ----------------------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------------------

global_route -end_incremental

# A round that routes every signal wire again does so as the route stage
# does: a new global route with the same reserve, which must end with no
# overflow, then a whole detailed route from its guides. Routed whole from
# the incremental update's guides, the top of release 2.0 kept 4,000 to
# 7,500 violations over the crossbar's area. Only the first round does so,
# after the repair of the routed top. The second once did too, because its
# touched nets alone left 20 to 30 shorts beside bank 2's north-west corner
# before that corner's mouth was widened. Routing every net again then
# moved the worst setup path from +0.001 to -0.146 ns, where the touched
# nets alone leave it at +0.032 ns with no violation (run top_route_3).
if {$::env(ECO_REROUTE_ALL)} {
  lassign [unroute_changed_nets {}] - rerouted
  puts "ECO: $rerouted signal nets routed again from a new global route"
  set_router_reserve
  route_without_overflow 0 ${to}_congestion
}

set violations [detailed_route_counted $build/reports/${to}_drc.rpt]
puts "ECO route: $violations violations left, see reports/${to}_drc.rpt"

filler_placement $fill_cells
global_connect
check_placement -verbose

# The result is timed afresh on the sign-off extraction of this DEF, in a
# session for each mode and corner. The database and DEF are written
# before any extraction, which drops the router's patches.
write_db  $build/$to.odb
write_def $build/$to.def
