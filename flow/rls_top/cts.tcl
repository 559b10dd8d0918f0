# =============================================================================
# cts.tcl : rls_top clock trunks and timing repair at both corners
# =============================================================================
source flow/common/setup.tcl
load_stage place

source flow/$block/clock.tcl

# Port budgets follow the tree, so the constraints are read again with the
# clocks propagated before any repair.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
move_off_slices
join_zones
detailed_placement

puts "cts: [sta::endpoint_violation_count min] hold and [sta::endpoint_violation_count max] setup endpoints violated before repair"
repair_timing -setup -setup_margin $place(setup_margin) -skip_last_gasp -skip_buffer_removal
repair_timing -hold -hold_margin $cts(hold_margin_ps) -allow_setup_violations -skip_buffer_removal
puts "cts: [move_off_slices] repair cells moved off the slices, [join_zones] joined their zones"
detailed_placement
# No mirroring here: from one placed database, optimize_mirroring at this
# stage mirrored 13,706 to 13,708 cells, and four runs gave four databases
# (run v03); without it, five runs gave one. It had won 0.5% of HPWL.
check_placement

report_zones cts
report_stage cts placement
report_clock_groups $build/cts/clock_groups.rpt
report_clock_corners $build/cts
save_stage cts
