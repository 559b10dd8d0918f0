# =============================================================================
# cts.tcl : clock tree and timing repair at both corners
# =============================================================================
source flow/common/setup.tcl
load_stage place

source flow/$block/clock.tcl

# Port budgets follow the tree, so the constraints are read again with the
# clocks propagated before any repair.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
detailed_placement

puts "cts: [sta::endpoint_violation_count min] hold and [sta::endpoint_violation_count max] setup endpoints violated before repair"
# No buffer is removed. At 8 threads, with removal, the stage's database
# came out in three versions over six runs from one placed database (run
# v03): the same cells, places and nets, but six new repair buffers in the
# slots of removed ones in another order. The router follows that order,
# and the routed slice's setup slack moved by 5 ps. Without removal,
# three runs gave one database, with 21 more cells.
repair_timing -setup -setup_margin $place(setup_margin) -skip_last_gasp -skip_buffer_removal
# Delay cells are kept from synthesis and repair by the kit's dont-use list,
# and are freed here for hold where a block names them.
if {[info exists cts(hold_cells)]} {
  unset_dont_use [get_lib_cells $cts(hold_cells)]
}
repair_timing -hold -hold_margin $cts(hold_margin_ps) -allow_setup_violations
detailed_placement
optimize_mirroring
check_placement

report_stage cts placement
tee -file $build/cts/clock_skew.rpt -quiet {report_clock_skew -digits 1}
tee -file $build/cts/clock_latency.rpt -quiet {report_clock_latency -digits 1}
save_stage cts
