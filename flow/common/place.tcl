# =============================================================================
# place.tcl : electrical and timing repair, detailed placement
# =============================================================================
source flow/common/setup.tcl
load_stage global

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
