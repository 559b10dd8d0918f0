# =============================================================================
# route.tcl : rls_top global and detailed routing, fill
# =============================================================================
source flow/common/setup.tcl
set ::clock_tree_built 1
load_stage cts

# -----------------------------------------------------------------------------
# Global routing
# -----------------------------------------------------------------------------
# The top routes with CUGR. FastRoute assigned the buses that cross a slice
# to M3 and M5 inside the slice's obstruction, where no track is free, and
# left M7 above it almost unused (0.7%). After 50 rounds of rip-up its
# overflow was still 444,796. CUGR puts the same buses on M7.
# CUGR has no incremental mode, and repair on its parasitics lost the
# routes of changed nets (GRT-0304), so the top is routed as the clock tree
# stage repaired it, and its timing is judged on the extracted layout.
set_global_routing_layer_adjustment $route(min_layer)-$route(max_layer) $route(adjustment)
tee -variable grt_log {
  global_route -use_cugr -allow_congestion -verbose
}
set overflow 0
regexp {Total wire overflow:\s+(\d+)} $grt_log -> overflow
report_stage global_route global_routing
set figures [open $build/global_route/figures.txt a]
puts $figures [format "grt_overflow    %d" $overflow]
close $figures

# -----------------------------------------------------------------------------
# Detailed routing
# -----------------------------------------------------------------------------
detailed_route -output_drc $build/route/drc.rpt -droute_end_iter 64 -verbose 1

filler_placement $kit(fill_cells)
check_placement

set violations 0
if {[file exists $build/route/drc.rpt]} {
  set channel [open $build/route/drc.rpt]
  set violations [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
report_stage route global_routing
set figures [open $build/route/figures.txt a]
puts $figures [format "drc_count       %d" $violations]
close $figures
save_stage route
