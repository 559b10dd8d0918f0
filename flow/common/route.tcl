# =============================================================================
# route.tcl : global and detailed routing, fill
# =============================================================================
source flow/common/setup.tcl
set ::clock_tree_built 1
load_stage cts

# -----------------------------------------------------------------------------
# Global routing
# -----------------------------------------------------------------------------
set_global_routing_layer_adjustment $route(min_layer)-$route(max_layer) $route(adjustment)
global_route -congestion_iterations 50 \
  -congestion_report_file $build/route/congestion.rpt -verbose

# Repairs on global-route parasitics. The incremental update of the routes
# stopped with an edge usage of 65535 (GRT-0228) after the repairs had
# removed buffers, so the signal nets are routed globally again instead.
estimate_parasitics -global_routing
repair_design -slew_margin $place(slew_margin_pct)
repair_timing -setup -setup_margin $place(setup_margin) -skip_last_gasp
repair_timing -hold -hold_margin $cts(hold_margin_ps) -allow_setup_violations
detailed_placement
check_placement
global_route -congestion_iterations 50 \
  -congestion_report_file $build/route/congestion_repair.rpt -verbose
report_stage global_route global_routing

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
