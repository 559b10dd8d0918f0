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
set strap_pins [clear_crossing_pins]
block_slice_edges
block_west_channel
block_west_edge_m7
set overflow [route_globally $build/route/congestion.rpt]
puts "route: global routing by $route(global), overflow $overflow"
report_stage global_route global_routing

# Figures of the global route are those of CUGR's routes, read ahead of the
# mend, which leaves FastRoute's routes in the router.
if {$route(global) eq "cugr"} {
  set mended [mend_slice_guides $build/route/congestion_mend.rpt]
} else {
  set mended [llength [slice_guide_nets]]
  if {$mended} {
    error "route: $mended nets with a guide inside a slice on FastRoute's guides"
  }
}
puts "route: $mended nets with a guide inside a slice given FastRoute's guides"
set figures [open $build/global_route/figures.txt a]
puts $figures [format "grt_overflow    %d" $overflow]
puts $figures [format "slice_guides    %d" $mended]
lassign [crossing_detours] detours worst
puts "route: [format {%d wires across the slices run over their half perimeter by more than %.0f um, the worst %s by %.1f um} $detours $route(detour_um) [lindex $worst 0] [lindex $worst 1]]"
puts $figures [format "strap_pins      %d" $strap_pins]
puts $figures [format "detours         %d" $detours]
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
# After a mend, the router's routes, which these estimates read, are
# FastRoute's for every net, while the database's guides are CUGR's for all
# but the mended nets.
report_stage route global_routing
set figures [open $build/route/figures.txt a]
puts $figures [format "grt_overflow    %d" $overflow]
puts $figures [format "drc_count       %d" $violations]
close $figures
save_stage route
