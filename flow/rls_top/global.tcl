# =============================================================================
# global.tcl : rls_top repeaters, global placement in zones, scan
# =============================================================================
source flow/common/setup.tcl
source flow/common/pins.tcl
source flow/$block/zones.tcl
source flow/$block/ports.tcl
source flow/$block/scan.tcl
load_stage floorplan

# -----------------------------------------------------------------------------
# Repeaters between the slices
# -----------------------------------------------------------------------------
insert_zone_repeaters $place(repeater) $cts(clock_ports)

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------
# The timing-driven placer's own buffers would join no zone and land in the
# one region left free, the north cap, so it keeps none of them.
set options [list -density $place(density)]
if {$place(timing_driven)} {
  lappend options -timing_driven -keep_resize_below_overflow 0
}
global_placement {*}$options

add_slice_blockages
puts "global: [move_off_slices] cells moved off the slices, [join_zones] joined their zones"

# -----------------------------------------------------------------------------
# Port registers and scan
# -----------------------------------------------------------------------------
place_port_registers

# Chains are stitched by location, so only once the cells have a place.
stitch_scan_chains
west_pin_buffers $place(pin_buffer)
align_launch_repeaters
join_zones
protect_crossings

report_zones global
report_stage global placement
save_stage global
