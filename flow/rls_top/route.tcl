# =============================================================================
# route.tcl : rls_top global and detailed routing, fill
# =============================================================================
source flow/common/setup.tcl
source flow/$block/zones.tcl
source flow/$block/routing.tcl
set ::clock_tree_built 1
load_stage cts

# -----------------------------------------------------------------------------
# Global routing
# -----------------------------------------------------------------------------
block_slice_edges
block_west_channel
block_west_edge_m7
set overflow [route_globally $build/route/congestion.rpt]
puts "route: global routing by $route(global), overflow $overflow"
report_stage global_route global_routing
set figures [open $build/global_route/figures.txt a]
puts $figures [format "grt_overflow    %d" $overflow]
close $figures

# -----------------------------------------------------------------------------
# Detailed routing
# -----------------------------------------------------------------------------
# A few violations that survive many iterations are a cause to find, so the
# iterations are capped.
detailed_route -output_drc $build/route/drc.rpt -droute_end_iter $route(drt_iterations) -verbose 1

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
puts $figures [format "grt_overflow    %d" $overflow]
puts $figures [format "drc_count       %d" $violations]
close $figures
save_stage route
