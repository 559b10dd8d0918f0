# =============================================================================
# floorplan.tcl : rls_top strip, slices, SRAMs, pins and taps
# =============================================================================
source flow/common/setup.tcl
source flow/common/pins.tcl
source flow/$block/scan.tcl

read_views
read_verilog $build/synth/$design(top).v
link_design $design(top)

# -----------------------------------------------------------------------------
# Macros by query
# -----------------------------------------------------------------------------
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

proc find_macro {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] eq $master_name
        && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master_name match $pattern"
  }
  return [lindex $found 0]
}

proc size_um {inst} {
  global dbu
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $dbu}] \
               [expr {double([$master getHeight]) / $dbu}]]
}

proc on_grid {value} {
  global floorplan
  set grid $floorplan(macro_grid_um)
  return [expr {$grid * floor($value / $grid + 1e-6)}]
}

proc on_grid_above {value} {
  global floorplan
  set grid $floorplan(macro_grid_um)
  return [expr {$grid * ceil($value / $grid - 1e-6)}]
}

set slices {}
foreach name $floorplan(slices) {
  lappend slices [find_macro rls_slice *$name]
}
set history_even [find_macro fakeram7_64x256 *history_even*]
set history_odd  [find_macro fakeram7_64x256 *history_odd*]
set output_fifo  [find_macro fakeram7_64x256 *output_fifo*]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# The strip is one slice plus the west channel wide and six times as tall.
# The slices and their channels fill the middle. The north cap keeps its
# minimum, SRAM height plus the edge and dispatcher bands, and the south cap
# takes the rest, which must hold output_fifo and the edge band.
lassign [size_um [lindex $slices 0]] slice_width slice_height
lassign [size_um $history_even] sram_width sram_height
set channel $floorplan(channel_um)
set edge_band $floorplan(edge_band_um)

# One site and one track more keep the west channel whole once the core's
# east edge and the slices' origins are rounded down to their grids.
set die_width  [expr {$floorplan(west_channel_um) + $slice_width + $kit(site_um) + $floorplan(macro_grid_um)}]
set die_height [expr {$floorplan(aspect) * $die_width}]
set north_cap  [expr {$edge_band + $sram_height + $floorplan(dispatch_band_um)}]
set stack      [llength $slices]
set south_cap  [expr {$die_height - $north_cap - $stack * $slice_height - ($stack + 1) * $channel}]
set south_min  [expr {$edge_band + $sram_height}]
if {$channel > $floorplan(channel_max_um) || $south_cap < $south_min - 1e-6} {
  error [format "floorplan: %.1f x %.1f um slices leave a %.1f um south cap, %.1f um needed" \
    $slice_width $slice_height $south_cap $south_min]
}
puts [format "floorplan: die %.3f x %.3f um, slices %.3f x %.3f um, caps %.3f (north) and %.3f (south) um" \
  $die_width $die_height $slice_width $slice_height $north_cap $south_cap]

# The core keeps two rows from the die edge, except on the east, where the
# slices reach the edge.
set margin $floorplan(core_margin_um)
initialize_floorplan -site $kit(site) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin $die_width [expr {$die_height - $margin}]]
source $kit(tracks)
set_analysis

swap_scan_flops
report_unscanned_flops

# -----------------------------------------------------------------------------
# Slices
# -----------------------------------------------------------------------------
# slice_0 in the north, each above its return stage in the channel below.
# The west channel carries the clock, reset and scan trunks to their pins.
proc orientation {inst} {
  global floorplan
  foreach {pattern orient} $floorplan(orient) {
    if {[string match *${pattern}* [$inst getName]]} {
      return $orient
    }
  }
  error "floorplan: no orientation for [$inst getName]"
}

proc place_fixed {inst x y} {
  place_macro -macro_name [$inst getName] -location [list [on_grid $x] [on_grid $y]] \
    -orientation [orientation $inst]
  $inst setPlacementStatus FIRM
}

# The die is not a whole number of sites wide, so the slices go to the last
# track origin that keeps them inside the core.
set core_right [expr {double([[ord::get_db_core] xMax]) / $dbu}]
set slice_x [on_grid [expr {$core_right - $slice_width}]]
# Each slice's origin is rounded up from the one below it, so that no
# channel comes out narrower than its setting.
set y [on_grid_above [expr {$south_cap + $channel}]]
foreach slice [lreverse $slices] {
  place_fixed $slice $slice_x $y
  set y [on_grid_above [expr {$y + $slice_height + $channel}]]
}

# -----------------------------------------------------------------------------
# North cap
# -----------------------------------------------------------------------------
# history_even on the west and history_odd on the east, against the north
# edge, pin edges facing the ingest under the SRS pins and the history logic
# below it. The dispatcher band lies below them, facing slice_0.
set history_y [expr {$die_height - $edge_band - $sram_height}]
place_fixed $history_even $slice_x $history_y
place_fixed $history_odd [expr {$core_right - $sram_width}] $history_y

# -----------------------------------------------------------------------------
# South cap
# -----------------------------------------------------------------------------
# output_fifo on the east, pins west towards the output unit beside it,
# which lies above the prediction pins.
place_fixed $output_fifo [expr {$core_right - $sram_width}] $edge_band

# -----------------------------------------------------------------------------
# Rows and taps
# -----------------------------------------------------------------------------
tapcell -distance $floorplan(tap_distance) \
  -tapcell_master $kit(tap_cell) -endcap_master $kit(tap_cell) \
  -halo_width_x $floorplan(halo_um) -halo_width_y $floorplan(halo_um)

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# Streams in bit order from west to east: the SRS pins between the history
# SRAMs, the prediction pins west of output_fifo. On the west edge, from north
# to south: the ingest and reset pins beside the north cap, the chains into
# slice_0 beside it, the clock root, scan enable and test mode in the channel
# between slice_1 and slice_2, the chains out of slice_3.
proc box_um {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
               [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
set srs_span [list [expr {[lindex [box_um $history_even] 2] + $floorplan(halo_um)}] \
                   [expr {[lindex [box_um $history_odd] 0] - $floorplan(halo_um)}]]
set pred_span [list [expr {$slice_x + 1.0}] \
                    [expr {[lindex [box_um $output_fifo] 0] - $floorplan(halo_um)}]]
place_edge_pins $floorplan(pins_north) north $floorplan(layer_north) {*}$srs_span
place_edge_pins $floorplan(pins_south) south $floorplan(layer_south) {*}$pred_span

proc slice_span {slice} {
  lassign [box_um $slice] x0 y0 x1 y1
  return [list [expr {$y1 - 1.0}] [expr {$y0 + 1.0}]]
}
set cap_bottom [expr {$die_height - $north_cap}]
place_edge_pins $floorplan(pins_west_cap) west $floorplan(layer_west) \
  [expr {$die_height - 1.0}] [expr {$cap_bottom + 1.0}]
place_edge_pins $floorplan(pins_west_in) west $floorplan(layer_west) \
  {*}[slice_span [lindex $slices 0]]
set root_channel_top [lindex [box_um [lindex $slices 1]] 1]
place_edge_pins $floorplan(pins_west_root) west $floorplan(layer_west) \
  [expr {$root_channel_top - 0.5}] [expr {$root_channel_top - $channel + 0.5}]
place_edge_pins $floorplan(pins_west_out) west $floorplan(layer_west) \
  {*}[slice_span [lindex $slices end]]

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
source flow/$block/pdn.tcl

report_stage floorplan none
save_stage floorplan
