# =============================================================================
# global.tcl : global placement and scan stitching
# =============================================================================
source flow/common/setup.tcl
load_stage floorplan

set options [list -density $place(density)]
if {$place(timing_driven)} {
  lappend options -timing_driven
}
global_placement {*}$options

# Port registers that must stand at their pins.
if {[file exists flow/$block/ports.tcl]} {
  source flow/$block/ports.tcl
  place_port_registers
}

# Chains are stitched by location, so only once the cells have a place.
if {[file exists flow/$block/scan.tcl]} {
  source flow/$block/scan.tcl
  stitch_scan_chains
}

report_stage global placement
save_stage global
