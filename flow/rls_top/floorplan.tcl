# =============================================================================
# floorplan.tcl : rls_top strip, slices, SRAMs, pins and taps
# =============================================================================
source flow/common/setup.tcl
source flow/common/pins.tcl
source flow/$block/scan.tcl
source flow/$block/zones.tcl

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
# SRAMs, the prediction pins west of output_fifo, clear of the rows in front
# of its pin edge. With the port registers under them up to that edge, M4
# in front of the SRAM's pins was the global router's worst spot. On the west edge, from north
# to south: the ingest, reset and first chain pins beside the north cap, the
# ends of chains 0 to 3 beside slice_1, the clock root, scan enable, test mode
# and the starts of chains 4 to 7 in the channel between slice_1 and slice_2,
# and the ends of chains 4 to 7 beside the south cap.
proc box_um {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
               [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
set srs_span [list [expr {[lindex [box_um $history_even] 2] + $floorplan(halo_um)}] \
                   [expr {[lindex [box_um $history_odd] 0] - $floorplan(halo_um)}]]
set pred_span [list [expr {$slice_x + 1.0}] \
                    [expr {[lindex [box_um $output_fifo] 0] - $floorplan(sram_pin_rows_um)}]]
place_edge_pins $floorplan(pins_north) north $floorplan(layer_north) {*}$srs_span
place_edge_pins $floorplan(pins_south) south $floorplan(layer_south) {*}$pred_span

proc slice_span {slice} {
  lassign [box_um $slice] x0 y0 x1 y1
  return [list [expr {$y1 - 1.0}] [expr {$y0 + 1.0}]]
}
set cap_bottom [expr {$die_height - $north_cap}]
place_edge_pins $floorplan(pins_west_cap) west $floorplan(layer_west) \
  [expr {$die_height - 1.0}] [expr {$cap_bottom + 1.0}]
place_edge_pins $floorplan(pins_west_out) west $floorplan(layer_west) \
  {*}[slice_span [lindex $slices 1]]
set root_channel_top [lindex [box_um [lindex $slices 1]] 1]
place_edge_pins $floorplan(pins_west_root) west $floorplan(layer_west) \
  [expr {$root_channel_top - 0.5}] [expr {$root_channel_top - $channel + 0.5}]
set south_cap_top [expr {[lindex [box_um [lindex $slices end]] 1] - $channel}]
place_edge_pins $floorplan(pins_west_south) west $floorplan(layer_west) \
  [expr {$south_cap_top - 1.0}] [expr {$edge_band + 1.0}]

# -----------------------------------------------------------------------------
# Zones
# -----------------------------------------------------------------------------
# The rows between the slices form zones across the strip, each a region of
# whole rows. The units of each zone are grouped in it, so that the placer
# keeps them there. The zones stop at the slices' halos, where the rows do.
set row_um $kit(row_um)
set core_bottom [expr {double([[ord::get_db_core] yMin]) / $dbu}]
set core_top    [expr {double([[ord::get_db_core] yMax]) / $dbu}]
proc row_above {y} {
  global row_um core_bottom
  return [expr {$core_bottom + $row_um * ceil(($y - $core_bottom) / $row_um - 1e-6)}]
}
proc row_below {y} {
  global row_um core_bottom
  return [expr {$core_bottom + $row_um * floor(($y - $core_bottom) / $row_um + 1e-6)}]
}

set halo $floorplan(halo_um)
set zone_spans [list north_cap [list [row_above $cap_bottom] $core_top] \
  gap [list [row_above [expr {[lindex [box_um [lindex $slices 0]] 3] + $halo}]] [row_above $cap_bottom]]]
for {set index 0} {$index < [llength $slices]} {incr index} {
  set bottom_edge [lindex [box_um [lindex $slices $index]] 1]
  if {$index + 1 < [llength $slices]} {
    set floor [lindex [box_um [lindex $slices [expr {$index + 1}]]] 3]
  } else {
    set floor [expr {$bottom_edge - $channel}]
  }
  set low [expr {$index + 1 < [llength $slices] ? [row_above [expr {$floor + $halo}]] : [row_above $floor]}]
  lappend zone_spans channel_$index [list $low [row_below [expr {$bottom_edge - $halo}]]]
}
lappend zone_spans south_cap [list $core_bottom [row_above $south_cap_top]]

set core_left  [[ord::get_db_core] xMin]
set core_right [[ord::get_db_core] xMax]
set block_db [ord::get_db_block]
foreach {zone span} $zone_spans {
  lassign $span low high
  set region [odb::dbRegion_create $block_db $zone]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $core_left [expr {round($low * $dbu)}] $core_right [expr {round($high * $dbu)}]
  puts [format "floorplan: zone %-10s y %.3f to %.3f um" $zone $low $high]
}

# Units by instance name, without the netlist's escapes. The placer keeps a
# group in its region, and a region without cells stops it (GPL-0304), so
# a zone gets its group with its first cell.
set grouped 0
foreach inst [$block_db getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  foreach {zone prefixes} $floorplan(zone_modules) {
    set found 0
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        set found 1
        break
      }
    }
    if {$found} {
      join_group $inst $zone
      incr grouped
      break
    }
  }
}

# The top level's own few gates join the zone of most of their neighbours.
set glue 0
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getGroup] ne "NULL" || [$inst isFixed]} {
    continue
  }
  set votes [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set group [[$other getInst] getGroup]
      if {$group ne "NULL"} {
        dict incr votes [$group getName]
      }
    }
  }
  if {[dict size $votes]} {
    set zone [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
    join_group $inst $zone
    incr glue
  }
}
puts "floorplan: $grouped cells of the units and $glue of the top level grouped in their zones"

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
source flow/$block/pdn.tcl

report_stage floorplan none
save_stage floorplan
