# =============================================================================
# routing.tcl : rls_top global routing over the slices
# =============================================================================
# The slices' abstract blocks M1 to M6, and FastRoute still put the buses
# that cross a slice on M3 and M5 inside it, so those layers lose all their
# capacity over each slice and its halo. Only M7 crosses a slice.
proc block_slice_layers {} {
  global route floorplan
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo $floorplan(halo_um)
  set top [[[ord::get_db_tech] findLayer $route(max_layer)] getRoutingLevel]
  set die [$block getDieArea]
  foreach slice [slice_boxes] {
    lassign $slice inst x0 y0 x1 y1
    set region [list [expr {max([$die xMin], $x0 - $halo * $dbu) / double($dbu)}] \
                     [expr {max([$die yMin], $y0 - $halo * $dbu) / double($dbu)}] \
                     [expr {min([$die xMax], $x1 + $halo * $dbu) / double($dbu)}] \
                     [expr {min([$die yMax], $y1 + $halo * $dbu) / double($dbu)}]]
    foreach layer [[ord::get_db_tech] getLayers] {
      set level [$layer getRoutingLevel]
      if {$level >= 1 && $level < $top} {
        set_global_routing_region_adjustment $region -layer [$layer getName] -adjustment 1.0
      }
    }
  }
}

# The slice's abstract obstructs M1 to M6 only over the bounding box of its
# shapes, which ends 1.05 um short of its east edge. The router took that
# strip for the buses that cross a slice, on M2 and M3 (run t04: 6.3 kOhm on
# one 180 um hop of dispatch/disp_data[386], 580 ps of slew at slice_3's
# pin), so the rest of each slice's outline, and the die's edge beside it,
# are obstructed on those layers too. A strip just west of each slice keeps
# M5 and M6 off the edge beside its M4 pins. (V4 and V5 obstructions over
# that strip and the pins, in run t05, did not keep the router's vias off the
# pins and only added violations of their own: the pins now meet buffers in
# the channel, west_pin_buffers.)
proc block_slice_edges {} {
  global route
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set halo [expr {round($route(west_halo_um) * $dbu)}]
  set count 0
  foreach slice [slice_boxes] {
    lassign $slice inst x0 y0 x1 y1
    set covered {}
    foreach obs [[$inst getMaster] getObstructions] {
      set layer [$obs getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        continue
      }
      set name [$layer getName]
      set east [expr {$x0 + [$obs xMax]}]
      if {![dict exists $covered $name] || $east > [dict get $covered $name]} {
        dict set covered $name $east
      }
    }
    dict for {name east} $covered {
      set layer [$tech findLayer $name]
      if {$east < [$die xMax]} {
        odb::dbObstruction_create $block $layer $east $y0 [$die xMax] $y1
        incr count
      }
      if {$name in {M5 M6}} {
        odb::dbObstruction_create $block $layer [expr {$x0 - $halo}] $y0 $x0 $y1
        incr count
      }
    }
  }
  puts "routing: $count obstructions at the slices' east and west edges"
  return $count
}

# The west channel beside each slice is no way along the strip: in run t05
# the router ran wires that cross a slice near its west edge about 177 um
# down the channel on M3 (36 ohm/um in the kit's figures, against 12.5 on
# M7), and 7 of them ended over the slew limit (0.541 ns at worst). M3 and
# M5 are obstructed there, beside each slice, except within
# route(west_hole_um) of a cell or a port in the channel, whose pins need
# them, and off the supply straps on M5 and their via stacks. A wire along
# the strip then takes M7 over the slice. The pieces are made again after
# each placement change (the routed repair adds cells in the channel).
proc west_channel_pieces {inst x0 y0 y1} {
  global route
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($route(west_hole_um) * $dbu)}]
  set shortest [expr {round($route(west_piece_min_um) * $dbu)}]
  set pad [expr {round($route(west_strap_pad_um) * $dbu)}]
  set die [$block getDieArea]

  # Spans along y that stay open: cells with signal pins and ports in the
  # channel (no tap or fill cell)
  set holes {}
  foreach other [$block getInsts] {
    set master [$other getMaster]
    if {$other eq $inst || ![$other isPlaced] || [$master isBlock]} {
      continue
    }
    set box [$other getBBox]
    if {[$box xMin] >= $x0 || [$box yMax] <= $y0 - $margin || [$box yMin] >= $y1 + $margin} {
      continue
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        lappend holes [list [expr {[$box yMin] - $margin}] [expr {[$box yMax] + $margin}]]
        break
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$bterm getBBox]
    if {[$box xMin] < $x0 && [$box yMax] > $y0 - $margin && [$box yMin] < $y1 + $margin} {
      lappend holes [list [expr {[$box yMin] - $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  set spans {}
  set low $y0
  foreach hole [lsort -integer -index 0 $holes] {
    lassign $hole hole_low hole_high
    if {$hole_low - $low >= $shortest} {
      lappend spans [list $low $hole_low]
    }
    set low [expr {max($low, $hole_high)}]
  }
  if {$y1 - $low >= $shortest} {
    lappend spans [list $low $y1]
  }

  # Spans along x that stay open: the supply straps on M5 in the channel,
  # with the via stacks under them
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M5"} {
          continue
        }
        if {[$sbox xMin] < $x0 && [$sbox yMax] > $y0 && [$sbox yMin] < $y1} {
          lappend straps [list [expr {[$sbox xMin] - $pad}] [expr {[$sbox xMax] + $pad}]]
        }
      }
    }
  }
  set columns {}
  set left [$die xMin]
  foreach strap [lsort -integer -index 0 $straps] {
    lassign $strap strap_low strap_high
    if {$strap_low > $left} {
      lappend columns [list $left $strap_low]
    }
    set left [expr {max($left, $strap_high)}]
  }
  if {$left < $x0} {
    lappend columns [list $left $x0]
  }
  return [list $spans $columns]
}

# M7 is obstructed along each slice's west edge, from the supply straps in
# the channel to route(west_m7_um) over the slice. In the first attempt of
# run t06 the repeaters of the west pins' nets stood at the slice's edge,
# their wires came down M7 just inside it, and the router dropped them into
# the slice through its M5 and M6 and ran them on the pins' own M4 tracks to
# the buffers (43 violations at 8 pins): the gcell column at the edge lies
# mostly over the slice, yet the global router gave it M4 to M6. With M7
# obstructed beside the pins only, one wire still came up to M7 at the edge
# just south of them, through the M5 and M6 strip (run t06: 6 violations at
# one place), so the obstruction runs the slice's length.
proc block_west_edge_m7 {} {
  global route
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($route(west_m7_um) * $dbu)}]
  set pad [expr {round($route(west_strap_pad_um) * $dbu)}]
  set m7 [$tech findLayer M7]
  set count 0
  foreach slice [slice_boxes] {
    lassign $slice inst x0 y0 x1 y1
    set left [expr {$x0 - $reach}]
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {![$sbox isVia] && [$sbox getTechLayer] eq $m7 && [$sbox xMax] + $pad > $left
              && [$sbox xMin] < $x0 && [$sbox yMax] > $y0 && [$sbox yMin] < $y1} {
            set left [expr {[$sbox xMax] + $pad}]
          }
        }
      }
    }
    odb::dbObstruction_create $block $m7 $left $y0 [expr {$x0 + $reach}] $y1
    incr count
  }
  puts "routing: M7 obstructed along $count slices' west edges"
  return $count
}

proc is_west_channel_obstruction {obs slices} {
  global route
  set box [$obs getBBox]
  set layer [[$box getTechLayer] getName]
  if {$layer ni {M3 M5}} {
    return 0
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set halo [expr {round($route(west_halo_um) * $dbu)}]
  foreach slice $slices {
    lassign $slice inst x0 y0 x1 y1
    if {[$box xMax] <= $x0 && [$box xMin] < $x0 - $halo && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      return 1
    }
  }
  return 0
}

proc block_west_channel {} {
  global route
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($route(west_halo_um) * $dbu)}]
  set slices [slice_boxes]
  set removed 0
  foreach obs [$block getObstructions] {
    if {[is_west_channel_obstruction $obs $slices]} {
      odb::dbObstruction_destroy $obs
      incr removed
    }
  }
  set count 0
  set length 0
  foreach slice $slices {
    lassign $slice inst x0 y0 x1 y1
    lassign [west_channel_pieces $inst $x0 $y0 $y1] spans columns
    foreach span $spans {
      lassign $span low high
      foreach column $columns {
        lassign $column left right
        foreach name {M3 M5} {
          # M5 stops at the strip that block_slice_edges already holds.
          set east [expr {$name eq "M5" ? min($right, $x0 - $halo) : $right}]
          if {$east > $left} {
            odb::dbObstruction_create $block [$tech findLayer $name] $left $low $east $high
            incr count
          }
        }
      }
      incr length [expr {$high - $low}]
    }
  }
  puts [format "routing: west channel beside the slices obstructed on M3 and M5 over %.1f um (%d pieces, %d removed)" \
    [expr {$length / double($dbu)}] $count $removed]
  return $count
}

# Global routes by the router that route(global) names, with the overflow
# read from its log
proc route_globally {report} {
  global route
  set_global_routing_layer_adjustment $route(min_layer)-$route(max_layer) $route(adjustment)
  if {$route(global) eq "cugr"} {
    tee -variable log {global_route -use_cugr -allow_congestion -verbose}
  } else {
    block_slice_layers
    tee -variable log [list global_route -congestion_iterations 50 -congestion_report_file $report \
                         -allow_congestion -verbose]
  }
  set overflow ""
  regexp {Total wire overflow:\s+(\d+)} $log -> overflow
  regexp {\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> overflow
  if {$overflow eq ""} {
    error "route: no overflow figure in the global router's log"
  }
  return $overflow
}

