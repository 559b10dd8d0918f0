# =============================================================================
# place.tcl : electrical and timing repair, detailed placement
# =============================================================================
source flow/common/setup.tcl
load_stage global

# The flow's own fanout limit splits broadcast selects ahead of the slew
# repair, which otherwise drives them from one large buffer.
if {[info exists place(max_fanout)]} {
  set_max_fanout $place(max_fanout) [current_design]
}
estimate_parasitics -placement
repair_design -slew_margin $place(slew_margin_pct)

if {$place(repair_timing)} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $place(setup_margin) -skip_last_gasp
}

detailed_placement
optimize_mirroring
check_placement

report_stage place placement
save_stage place
