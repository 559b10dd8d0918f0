# =============================================================================
# place.tcl : rls_top port buffers, repair, detailed placement
# =============================================================================
source flow/common/setup.tcl
source flow/$block/zones.tcl
source flow/common/pins.tcl
source flow/$block/ports.tcl
load_stage global

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------
# Every port but the clocks meets a buffer of its own, placed at the pin.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $place(port_buffer)
set unbuffered [unbuffered_ports]
puts "place: [llength $unbuffered] ports without a buffer: [lrange $unbuffered 0 9]"

# -----------------------------------------------------------------------------
# Tie cells
# -----------------------------------------------------------------------------
# Synthesis maps each constant to one tie cell (hilomap -singleton), and
# the repair leaves tie nets alone: in run t06 one TIELO drove 170 pins
# across return_0's zone, 24 of them over the slew limit (0.340 ns). Each
# load gets a tie cell of its own beside it, in its zone.
foreach tie [list $kit(tie_lo) $kit(tie_hi)] {
  repair_tie_fanout [join $tie /]
}
puts "place: [move_off_slices] cells moved off the slices, [join_zones] joined their zones"

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# The resizer places its buffers along the nets, over the slices too, so
# each step is followed by the move into the zones.
repair_design -slew_margin $place(slew_margin_pct)
puts "place: [move_off_slices] cells moved off the slices, [join_zones] joined their zones"

if {$place(repair_timing)} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $place(setup_margin) -skip_last_gasp -skip_buffer_removal
  puts "place: [move_off_slices] cells moved off the slices, [join_zones] joined their zones"
}

detailed_placement
optimize_mirroring
check_placement

report_zones place
report_stage place placement
save_stage place
