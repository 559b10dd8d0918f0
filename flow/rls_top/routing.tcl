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

# The wires of the supply nets on a layer, vias left out
proc supply_boxes {layer} {
  set boxes {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $layer} {
          lappend boxes $sbox
        }
      }
    }
  }
  return $boxes
}

# The west channel beside each slice is no way along the strip: in run t05
# the router ran wires that cross a slice near its west edge about 177 um
# down the channel on M3 (36 ohm/um in the kit's figures, against 12.5 on
# M7), and 7 of them ended over the slew limit (0.541 ns at worst). M3 and
# M5 are obstructed there, beside each slice, except within
# route(west_hole_um) of a cell or a port in the channel, whose pins need
# them, and M5 off the supply straps and their via stacks. A wire along the
# strip then takes M7. The pieces are made again after each placement
# change (the routed repair adds cells in the channel).
#
# The holes reach route(west_hole_um) on every side of a cell or port, not
# across the whole channel, and M3 is obstructed under the straps too. In
# run t07 the holes ran the channel's width, so the pin buffers, 3.24 um
# apart beside each slice, left about 40 um of M3 and M5 open there; M3
# between the via stacks under the straps was open along the whole strip.
# After the second round of routed repair, dispatch nets to slice_3 ran down
# both for up to 178 um of M3 (2.2 ns of slew, -377.7 ps of setup at slow).
# Each layer is cut into columns at the holes' and straps' sides; in each
# column the spans between the holes that reach it are obstructed where
# they are no shorter than route(west_piece_min_um).
proc west_channel_pieces {inst x0 y0 y1} {
  global route
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($route(west_hole_um) * $dbu)}]
  set shortest [expr {round($route(west_piece_min_um) * $dbu)}]
  set pad [expr {round($route(west_strap_pad_um) * $dbu)}]
  set halo [expr {round($route(west_halo_um) * $dbu)}]
  set west [[$block getDieArea] xMin]

  # Holes: cells with signal pins and ports in the channel (no tap or fill
  # cell), grown by the margin on every side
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
        lappend holes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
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
      lappend holes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }

  # The supply straps on M5 in the channel, with the via stacks under them
  set straps {}
  foreach sbox [supply_boxes M5] {
    if {[$sbox xMin] < $x0 && [$sbox yMax] > $y0 && [$sbox yMin] < $y1} {
      lappend straps [list [expr {[$sbox xMin] - $pad}] [expr {[$sbox xMax] + $pad}]]
    }
  }

  set pieces {}
  foreach {layer east keep_out} [list M3 $x0 {} M5 [expr {$x0 - $halo}] $straps] {
    # Column edges: the channel's sides and every hole's and strap's side
    set edges [list $west $east]
    foreach hole $holes {
      lappend edges [lindex $hole 0] [lindex $hole 2]
    }
    foreach strap $keep_out {
      lappend edges {*}$strap
    }
    set edges [lsort -integer -unique [lmap edge $edges {expr {min($east, max($west, $edge))}}]]
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
      if {$right <= $left} {
        continue
      }
      set open 0
      foreach strap $keep_out {
        if {[lindex $strap 0] < $right && [lindex $strap 1] > $left} {
          set open 1
        }
      }
      if {$open} {
        continue
      }
      set cuts {}
      foreach hole $holes {
        lassign $hole hole_left hole_low hole_right hole_high
        if {$hole_left < $right && $hole_right > $left} {
          lappend cuts [list $hole_low $hole_high]
        }
      }
      set low $y0
      foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut cut_low cut_high
        if {$cut_low - $low >= $shortest} {
          lappend pieces [list $layer $left $low $right $cut_low]
        }
        set low [expr {max($low, $cut_high)}]
      }
      if {$y1 - $low >= $shortest} {
        lappend pieces [list $layer $left $low $right $y1]
      }
    }
  }
  return $pieces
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
# one place), so the obstruction runs the slice's length. It ends on a gcell
# boundary over the slice: ended 0.6 um in (x = 4.632 um), it left M7 room
# in the gcell from 4.56 to 5.13 um, whose lower layers lie in the slice's
# obstruction, and in run t08 CUGR and FastRoute both ran wires along the
# slice on M7 there and dropped them through the obstruction to pin buffers
# in the channel (45 violations on 6 nets). Ended at 5.13 um, CUGR at the
# route stage gave no net a guide below M7 over a slice (2 before, the nets
# of run t08's route-stage violations), but in run t09 one net still ran M4
# across the edge to climb to M7 in the gcell from 5.13 to 5.70 um, so the
# reach over the slice is now route(west_m7_um), 1.8 um (setup.tcl).
proc block_west_edge_m7 {} {
  global route
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($route(west_m7_um) * $dbu)}]
  set pad [expr {round($route(west_strap_pad_um) * $dbu)}]
  set gcell [expr {round($route(gcell_um) * $dbu)}]
  set m7 [$tech findLayer M7]
  set count 0
  foreach slice [slice_boxes] {
    lassign $slice inst x0 y0 x1 y1
    set right [expr {(($x0 + $reach + $gcell - 1) / $gcell) * $gcell}]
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
    odb::dbObstruction_create $block $m7 $left $y0 $right $y1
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
    # M5's pieces end where block_slice_edges' strip begins, which stays.
    if {[$box xMax] <= $x0 && [$box yMin] >= $y0 && [$box yMax] <= $y1 &&
        ($layer eq "M3" || [$box xMin] < $x0 - $halo)} {
      return 1
    }
  }
  return 0
}

proc block_west_channel {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set slices [slice_boxes]
  set removed 0
  foreach obs [$block getObstructions] {
    if {[is_west_channel_obstruction $obs $slices]} {
      odb::dbObstruction_destroy $obs
      incr removed
    }
  }
  set count 0
  array set area {M3 0.0 M5 0.0}
  set channel 0.0
  foreach slice $slices {
    lassign $slice inst x0 y0 x1 y1
    set channel [expr {$channel + double($x0 - [[$block getDieArea] xMin]) * ($y1 - $y0)}]
    foreach piece [west_channel_pieces $inst $x0 $y0 $y1] {
      lassign $piece name left low right high
      odb::dbObstruction_create $block [$tech findLayer $name] $left $low $right $high
      set area($name) [expr {$area($name) + double($right - $left) * ($high - $low)}]
      incr count
    }
  }
  puts [format "routing: west channel beside the slices obstructed on M3 over %.1f%% and on M5 over %.1f%% of its area (%d pieces, %d removed)" \
    [expr {100.0 * $area(M3) / $channel}] [expr {100.0 * $area(M5) / $channel}] $count $removed]
  return $count
}

# Global routes by the router that route(global) names, or by the one given,
# with the overflow read from its log
proc route_globally {report {router ""}} {
  global route
  if {$router eq ""} {
    set router $route(global)
  }
  set_global_routing_layer_adjustment $route(min_layer)-$route(max_layer) $route(adjustment)
  if {$router eq "cugr"} {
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

# The guides of the nets given, as a dict of net name to {layer via_layer x0
# y0 x1 y1 congested}, and the step that gives them back to those nets
proc net_guides {nets} {
  set saved {}
  foreach net $nets {
    dict set saved [$net getName] [lmap guide [$net getGuides] {
      set box [$guide getBox]
      list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested]
    }]
  }
  return $saved
}

proc restore_guides {saved} {
  set block [ord::get_db_block]
  dict for {name guides} $saved {
    set net [$block findNet $name]
    $net clearGuides
    foreach guide $guides {
      lassign $guide layer via x0 y0 x1 y1 congested
      odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested
    }
  }
  return [dict size $saved]
}

# Signal nets with a guide below the top routing layer inside a slice,
# beyond the gcell row or column that holds each of its edges, where the
# slice's abstract obstructs every such layer. CUGR gave one such net in
# the route stage of the release run on commit cfc2575 (the wire of
# zone_repeater_497 came down from M7 through M6 to M4 2.8 um inside slice_2's
# west edge), and the detailed router left 7 shorts with slice_2 there in
# the route stage and in the routed repair's first round, since that round
# gives the wires across the slices the route stage's guides.
proc slice_guide_nets {} {
  global route
  set block [ord::get_db_block]
  set gcell [expr {round($route(gcell_um) * [$block getDbUnitsPerMicron])}]
  set top [[[ord::get_db_tech] findLayer $route(max_layer)] getRoutingLevel]
  set inner [lmap slice [slice_boxes] {
    lassign $slice inst x0 y0 x1 y1
    list [expr {($x0 / $gcell + 1) * $gcell}] [expr {($y0 / $gcell + 1) * $gcell}] \
         [expr {($x1 / $gcell) * $gcell}] [expr {($y1 / $gcell) * $gcell}]
  }]
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set inside 0
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getRoutingLevel] >= $top} {
        continue
      }
      set box [$guide getBox]
      foreach area $inner {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
          set inside 1
          break
        }
      }
      if {$inside} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

# After a global route by CUGR, the nets with a guide inside a slice take
# FastRoute's guides, routed with every layer under the top closed over the
# slices, and every other net keeps CUGR's. FastRoute routes the whole design
# for it, with few congestion iterations: with 50 it took over 25 minutes at
# the top, and an incremental route of those nets alone rerouted none (a
# pin's disconnection and connection again did not mark its net). The
# count of such nets; an error if any net still has a guide inside a slice.
proc mend_slice_guides {report} {
  global route
  set bad [slice_guide_nets]
  if {![llength $bad]} {
    return 0
  }
  set names [lmap net $bad {$net getName}]
  puts "route: [llength $bad] nets with a guide inside a slice after CUGR: [join $names {, }]"
  set kept [net_guides [lsearch -all -inline -not -exact [lmap net [[ord::get_db_block] getNets] {
    expr {[$net isSpecial] || [$net getName] in $names ? "" : $net}
  }] ""]]
  block_slice_layers
  global_route -congestion_iterations $route(mend_iterations) -congestion_report_file $report \
    -allow_congestion -verbose
  restore_guides $kept
  set still [slice_guide_nets]
  if {[llength $still]} {
    error "route: [llength $still] nets keep a guide inside a slice on FastRoute's guides: [join [lmap net $still {$net getName}] {, }]"
  }
  return [llength $bad]
}

# -----------------------------------------------------------------------------
# Wires across the slices and the M7 straps
# -----------------------------------------------------------------------------
# The protected wires across the slices (protect_crossings) and the repeaters
# and taps at their ends, as {net inst iterm} for each such pin of a row cell
proc crossing_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isDoNotTouch] || ![string match zone_repeater_*_net [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match zone_repeater_* [$inst getName]] || [string match zone_tap_* [$inst getName]]} {
        lappend pins [list $net $inst $iterm]
      }
    }
  }
  return $pins
}

# The x spans, in database units, that a wire's climb to M7 must keep clear
# of: each pair of M7 supply straps along the strip, widened by
# route(strap_clear_um) on each side.
proc strap_spans {} {
  global route floorplan
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set clear [expr {round($route(strap_clear_um) * $units)}]
  set spans {}
  foreach shape [supply_boxes $floorplan(supply_layer)] {
    if {[$shape yMax] - [$shape yMin] >= ([$die yMax] - [$die yMin]) / 2} {
      lappend spans [list [expr {[$shape xMin] - $clear}] [expr {[$shape xMax] + $clear}]]
    }
  }
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    if {[llength $merged] && $x0 <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
    } else {
      lappend merged $span
    }
  }
  if {![llength $merged]} {
    error "routing: no $floorplan(supply_layer) strap along the strip"
  }
  return $merged
}

proc iterm_x {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# The shift that takes x out of the span that holds it, to the nearer side,
# or 0. Legalization puts the cell on a site, which leaves some pins a few nm
# inside their span (429 of 1,448 moves in run g02's route stage, 6 to 26
# nm). A further step of one site left 55 of 710 moves in a span in the
# release run on commit 33bad63 (run v05), but the global route that followed
# ran zone_repeater_497_net 208 um over its 207 um half perimeter, across
# slice_2 and back along two channels on M4 (9 um over in g02), and run
# g02's moves are the ones that went through the routed repair.
proc strap_shift {x spans} {
  foreach span $spans {
    lassign $span x0 x1
    if {$x > $x0 && $x < $x1} {
      return [expr {$x - $x0 <= $x1 - $x ? $x0 - $x : $x1 - $x}]
    }
  }
  return 0
}

# A wire across a slice whose end stands under an M7 strap pair cannot climb
# to M7 in its own gcell column, and CUGR ran such wires far along the
# channels on M4 to an open column: in run v04, the release run on cfc2575,
# zone_repeater_304_net (pins at x = 122.0 and 122.3 um, under the pair at
# 121.07 to 122.25 um) took 141 um of M4 and 179 um of M7 for a 177 um hop,
# and read 0.3206 ns of slew at its tap against 0.32; zone_repeater_416_net
# (pins under the pair at 77.87 to 79.05 um) ran 260 um for 177. Each such
# repeater and tap moves sideways out of the span, and the cells are
# legalized again; the count of pins that still stand under a strap after
# route(strap_passes) passes is the route stage's figure strap_pins.
proc clear_crossing_pins {} {
  global route
  set spans [strap_spans]
  set moved 0
  for {set pass 0} {$pass < $route(strap_passes)} {incr pass} {
    set shifted 0
    foreach pin [crossing_pins] {
      lassign $pin net inst iterm
      set shift [strap_shift [iterm_x $iterm] $spans]
      if {$shift != 0 && ![$inst isFixed]} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $shift}] $y
        incr shifted
      }
    }
    if {!$shifted} {
      break
    }
    incr moved $shifted
    detailed_placement
  }
  set left 0
  foreach pin [crossing_pins] {
    if {[strap_shift [iterm_x [lindex $pin 2]] $spans] != 0} {
      incr left
    }
  }
  check_placement
  puts "routing: $moved moves of repeaters and taps off the $route(max_layer) straps, $left crossing pins still under a strap"
  return $left
}

# The wires across the slices whose guides run longer than their pins' half
# perimeter by more than route(detour_um): the count, and the worst as
# {net excess_um}
proc crossing_detours {} {
  global route
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set gcell [expr {round($route(gcell_um) * $units)}]
  set count 0
  set worst [list "" 0.0]
  foreach net [$block getNets] {
    if {![$net isDoNotTouch] || ![string match zone_repeater_*_net [$net getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set length 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      incr length [expr {max([$box dx], [$box dy]) - $gcell}]
    }
    set excess [expr {($length - $hpwl) / double($units)}]
    if {$excess > $route(detour_um)} {
      incr count
    }
    if {$excess > [lindex $worst 1]} {
      set worst [list [$net getName] $excess]
    }
  }
  return [list $count $worst]
}
