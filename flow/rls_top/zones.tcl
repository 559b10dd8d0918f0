# =============================================================================
# zones.tcl : rls_top zones between the slices, repeaters, blockages
# =============================================================================
# The floorplan makes one region a zone. These procs read the zones back
# from the database.

proc zone_boxes {} {
  set zones {}
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      lappend zones [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $zones
}

# Slices north to south, as {inst xMin yMin xMax yMax}
proc slice_boxes {} {
  global design
  set slices {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $design(blocks)} {
      set box [$inst getBBox]
      lappend slices [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort -integer -decreasing -index 4 $slices]
}

proc zone_at {x y} {
  foreach zone [zone_boxes] {
    lassign $zone name x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $name
    }
  }
  return ""
}

# A zone's group is made with its first cell.
proc join_group {inst zone} {
  set block [ord::get_db_block]
  set group [$block findGroup $zone]
  if {$group eq "NULL"} {
    set group [odb::dbGroup_create [$block findRegion $zone] $zone]
  }
  $group addInst $inst
}

# Movable row cells: no macro, fill, tap or other fixed cell
proc is_row_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$master isFiller] && ![$inst isFixed]
                && [$master getType] ne "CORE_WELLTAP" && ![string match ENDCAP* [$master getType]]}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# -----------------------------------------------------------------------------
# Blockages and cells over the slices
# -----------------------------------------------------------------------------
# Hard placement blockages over each slice and its halo. The global placer
# counts a blockage and the macro under it twice, and with regions its free
# area then comes out negative (GPL-0302, GPL-0304), so they are added once
# the cells have a place.
proc add_slice_blockages {} {
  global floorplan
  set block [ord::get_db_block]
  set halo [expr {round($floorplan(halo_um) * [$block getDbUnitsPerMicron])}]
  foreach slice [slice_boxes] {
    lassign $slice inst x0 y0 x1 y1
    odb::dbBlockage_create $block [expr {$x0 - $halo}] [expr {$y0 - $halo}] \
      [expr {$x1 + $halo}] [expr {$y1 + $halo}]
  }
  puts "zones: [llength [slice_boxes]] slices under hard placement blockages"
}

proc cells_over_slices {} {
  set slices [slice_boxes]
  set over {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_row_cell $inst] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach slice $slices {
      lassign $slice slice_inst x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        lappend over $inst
        break
      }
    }
  }
  return $over
}

# Each cell over a slice moves, at the same x, into its own zone, or into
# the nearest zone north or south of it, whose group it then joins. The west channel is kept
# for the trunks: cells moved there met their nets only by M4 jogs over the
# slice, since the channel's M7 tracks carry the supply straps, and the
# global router overflowed by 8,250.
proc move_off_slices {} {
  set block [ord::get_db_block]
  set zones [zone_boxes]
  set moved 0
  foreach inst [cells_over_slices] {
    lassign [centre $inst] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set best ""
    set best_distance ""
    set group [$inst getGroup]
    foreach zone $zones {
      lassign $zone name x0 y0 x1 y1
      if {$group ne "NULL" && $name ne [$group getName]} {
        continue
      }
      set new_y [expr {max($y0, min($y - $height / 2, $y1 - $height))}]
      set distance [expr {abs($new_y + $height / 2 - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $name [expr {max($x0, min($x - $width / 2, $x1 - $width))}] $new_y]
        set best_distance $distance
      }
    }
    lassign $best zone new_x new_y
    $inst setLocation $new_x $new_y
    if {[$inst getGroup] eq "NULL"} {
      join_group $inst $zone
    }
    incr moved
  }
  return $moved
}

# Cells without a group join the zone that they stand in, or the nearest
# one if they stand at a pin outside the rows: repeaters, port, repair and
# hold buffers. The legalizer keeps a zone's rows for its group, so only
# cells in the west channel beside a slice stay without one.
proc join_zones {} {
  set block [ord::get_db_block]
  set slices [slice_boxes]
  set joined 0
  foreach inst [$block getInsts] {
    if {![is_row_cell $inst] || ![$inst isPlaced] || [$inst getGroup] ne "NULL"} {
      continue
    }
    lassign [centre $inst] x y
    set zone [zone_at $x $y]
    if {$zone eq ""} {
      set beside 0
      foreach slice $slices {
        lassign $slice slice_inst x0 y0 x1 y1
        if {$y >= $y0 && $y <= $y1} {
          set beside 1
        }
      }
      if {$beside} {
        continue
      }
      set zone [nearest_zone $x $y]
    }
    join_group $inst $zone
    incr joined
  }
  return $joined
}

proc nearest_zone {x y} {
  set best ""
  set best_distance ""
  foreach zone [zone_boxes] {
    lassign $zone name x0 y0 x1 y1
    set distance [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

proc cells_outside_zones {} {
  set outside {}
  foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach inst [$group getInsts] {
      if {![$inst isPlaced]} {
        continue
      }
      lassign [centre $inst] x y
      set inside 0
      foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          set inside 1
        }
      }
      if {!$inside} {
        lappend outside $inst
      }
    }
  }
  return $outside
}

# One line a zone and the two counts that must be zero, into the log and
# STAGE/zones.txt.
proc report_zones {stage} {
  global build
  set lines {}
  foreach group [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
                   [[ord::get_db_block] getGroups]] {
    lappend lines [format "zone %-10s %6d cells" [$group getName] [llength [$group getInsts]]]
  }
  set over [cells_over_slices]
  set outside [cells_outside_zones]
  lappend lines [format "cells_over_slices     %d" [llength $over]]
  lappend lines [format "cells_outside_zones   %d" [llength $outside]]
  foreach inst [lrange [concat $over $outside] 0 4] {
    lappend lines "  misplaced [$inst getName] at [centre $inst]"
  }
  file mkdir $build/$stage
  set channel [open $build/$stage/zones.txt w]
  puts $channel [join $lines \n]
  close $channel
  foreach line $lines {
    puts "zones: $line"
  }
}

# -----------------------------------------------------------------------------
# Repeaters across the slices
# -----------------------------------------------------------------------------
# A band is the rows between two slices, or north or south of all of them.
# A net whose pins lie beyond its driver's band gets a launch repeater at the
# edge of the driver's band that faces the slices, and one more repeater in
# each band between it and its farthest pins, so that every slice is crossed
# by one wire from one strong repeater, which also drives the slice pins of
# its own band, to the next repeater or the farthest slice pins. The other
# cells of a band hang on a tap at the edge where the wire arrives, whose
# net the repair may buffer. A pin within a slice's span belongs to the band
# of the slice edge that it is nearer.
#
# The wires that cross a slice are set dont_touch (protect_crossings): only
# M7 passes over a slice, so a repair buffer placed on one lands over the
# slice and is moved back to the band's edge, where it only adds delay (run
# t04: 1,780 such moves at placement, and BUFx2 slew buffers that left 580 ps
# of slew at a slice pin after the routed repair).
proc band_of {y slices} {
  set band 0
  foreach slice $slices {
    lassign $slice inst x0 y0 x1 y1
    if {$y >= ($y0 + $y1) / 2} {
      return $band
    }
    incr band
  }
  return $band
}

proc zone_band {zone slices} {
  foreach box [zone_boxes] {
    if {[lindex $box 0] eq $zone} {
      return [band_of [expr {([lindex $box 2] + [lindex $box 4]) / 2}] $slices]
    }
  }
  return ""
}

# The zone of a band that faces the slices in direction step (+1 is south),
# as {name x0 y0 x1 y1}
proc facing_zone {band_zones band step} {
  set best ""
  foreach zone [dict get $band_zones $band] {
    lassign $zone name x0 y0 x1 y1
    if {$best eq "" || ($step > 0 && $y0 < [lindex $best 2]) || ($step < 0 && $y1 > [lindex $best 4])} {
      set best $zone
    }
  }
  return $best
}

# The pin's band and x, or an empty band where the pin's cell has no place
# and no zone yet.
proc pin_place {object kind slices} {
  if {$kind eq "bterm"} {
    set box [$object getBBox]
    return [list [band_of [expr {([$box yMin] + [$box yMax]) / 2}] $slices] \
                 [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  set inst [$object getInst]
  if {[$inst getPlacementStatus] ne "NONE" && [$inst getPlacementStatus] ne "UNPLACED"} {
    set box [$object getBBox]
    return [list [band_of [expr {([$box yMin] + [$box yMax]) / 2}] $slices] \
                 [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    return [list [zone_band [$group getName] $slices] ""]
  }
  return [list "" ""]
}

# The net's driver and loads as {object kind band x}, or an empty driver
# where a pin has no band yet or the net is a clock
proc net_pins {net slices} {
  set driver ""
  set loads {}
  foreach bterm [$net getBTerms] {
    lassign [pin_place $bterm bterm $slices] band x
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [list $bterm bterm $band $x]
    } else {
      lappend loads [list $bterm bterm $band $x]
    }
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK GCLK}} {
      return [list "" {}]
    }
    lassign [pin_place $iterm iterm $slices] band x
    if {$band eq ""} {
      return [list "" {}]
    }
    if {[$iterm isOutputSignal]} {
      set driver [list $iterm iterm $band $x]
    } else {
      lappend loads [list $iterm iterm $band $x]
    }
  }
  return [list $driver $loads]
}

# A buffer of master at x in zone, on the row at y, driven by net input, as
# its output net
proc zone_buffer {name master input zone x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  join_group $buffer $zone
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  return $output
}

proc is_slice_pin {object kind} {
  return [expr {$kind eq "iterm" && [[[$object getInst] getMaster] isBlock]}]
}

# The row at a zone's edge toward direction step (+1 is south), or its middle
proc zone_row {zone master step edge} {
  lassign $zone name x0 y0 x1 y1
  if {!$edge} {
    return [expr {($y0 + $y1 - [$master getHeight]) / 2}]
  }
  return [expr {$step > 0 ? $y0 : $y1 - [$master getHeight]}]
}

proc insert_zone_repeaters {master_name skip_nets} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set slices [slice_boxes]
  set band_zones {}
  foreach zone [zone_boxes] {
    lassign $zone name x0 y0 x1 y1
    dict lappend band_zones [band_of [expr {($y0 + $y1) / 2}] $slices] $zone
  }

  set count 0
  set taps 0
  set nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getName] in $skip_nets} {
      continue
    }
    lassign [net_pins $net $slices] driver loads
    if {$driver eq "" || ![llength $loads]} {
      continue
    }

    set home [lindex $driver 2]
    set inserted 0
    foreach step {-1 1} {
      set side {}
      foreach load $loads {
        if {([lindex $load 2] - $home) * $step > 0} {
          lappend side $load
        }
      }
      if {![llength $side]} {
        continue
      }
      set far [lindex [lsort -integer -index 2 [expr {$step > 0 ? "-decreasing" : "-increasing"}] $side] 0 2]
      set input $net
      for {set band $home} {($far - $band) * $step >= 0} {incr band $step} {
        # This band's slice pins and other pins, and the x of the pins at
        # and beyond it, where the wire crosses
        set pins {}
        set cells {}
        set xs {}
        foreach load $side {
          lassign $load object kind load_band x
          if {$band != $home && $load_band == $band} {
            if {[is_slice_pin $object $kind]} {
              lappend pins $object
            } else {
              lappend cells $object
            }
          }
          if {($load_band - $band) * $step >= 0 && $x ne ""} {
            lappend xs $x
          }
        }
        set zone [facing_zone $band_zones $band $step]
        set x [expr {([lindex $zone 1] + [lindex $zone 3]) / 2}]
        if {[llength $xs]} {
          set x [expr {round([::tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        }

        # The band's cells hang on a tap at the edge where the wire arrives,
        # off the wire that crosses.
        if {[llength $cells]} {
          set arrival [facing_zone $band_zones $band [expr {-$step}]]
          set tap [zone_buffer "zone_tap_[incr taps]" $master $input [lindex $arrival 0] $x \
                     [zone_row $arrival $master [expr {-$step}] 1]]
          foreach object $cells {
            $object disconnect
            $object connect $tap
          }
        }
        if {$band == $far} {
          foreach object $pins {
            $object disconnect
            $object connect $input
          }
          break
        }

        # The repeater that drives the next wire across, and this band's
        # slice pins on its way; the launch repeater stands at the band's
        # edge toward the slices.
        set output [zone_buffer "zone_repeater_[incr count]" $master $input [lindex $zone 0] $x \
                      [zone_row $zone $master $step [expr {$band == $home}]]]
        foreach object $pins {
          $object disconnect
          $object connect $output
        }
        set input $output
        set inserted 1
      }
    }
    incr nets $inserted
  }
  puts "zones: $count repeaters on $nets nets across the slices, $taps taps for the cells beyond them"
  return $count
}

# A launch repeater stands where global placement put it, between its
# driver and the wire that it launches. Once the slices' west pins have
# their buffers, the launch repeater of a wire across the slices moves to
# the median x of that wire's loads, within its zone, where it was more than
# place(align_um) away: the long run in the channel then lies on its input,
# an ordinary net that the placement's repair buffers. In the release run on
# commit cfc2575 (run v04), zone_repeater_1783 stood at x = 82 um beside
# the reset driver of slice_2, and its wire ran 80 um of M4 along the
# channel and 162 um of M7 up the west channel to its only load, the pin
# buffer at x = 2.5 um (0.3356 ns of slew there against 0.32). A repeater
# fed by the wire of another stays in line with that wire.
proc align_launch_repeaters {} {
  global place
  set block [ord::get_db_block]
  set reach [expr {round($place(align_um) * [$block getDbUnitsPerMicron])}]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match zone_repeater_* [$inst getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {[string match zone_repeater_*_net [$input getName]] || [llength [$output getBTerms]]
        || [llength [$output getITerms]] > $place(crossing_max_loads) + 1} {
      continue
    }
    set xs {}
    foreach iterm [$output getITerms] {
      if {![$iterm isOutputSignal]} {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
    set xs [lsort -integer $xs]
    set middle [expr {[llength $xs] / 2}]
    set target [lindex $xs $middle]
    if {[llength $xs] % 2 == 0} {
      set target [expr {([lindex $xs $middle-1] + $target) / 2}]
    }
    set width [[$inst getMaster] getWidth]
    set group [$inst getGroup]
    if {$group ne "NULL"} {
      foreach box [[$group getRegion] getBoundaries] {
        lassign [centre $inst] x y
        if {$y >= [$box yMin] && $y <= [$box yMax]} {
          set target [expr {min(max($target, [$box xMin] + $width / 2), [$box xMax] - $width / 2)}]
        }
      }
    }
    lassign [centre $inst] x y
    if {abs($target - $x) > $reach} {
      lassign [$inst getLocation] x0 y0
      $inst setLocation [expr {$target - $width / 2}] $y0
      incr count
    }
  }
  puts "zones: $count launch repeaters moved to their wires' loads"
  return $count
}

# -----------------------------------------------------------------------------
# Buffers at the slices' west pins
# -----------------------------------------------------------------------------
# Each signal pin on a slice's west edge (its M4 pins: reset, scan enable,
# test mode and the chains' ends) meets a buffer of its own in the west
# channel beside it, so that the wire to the pin is a short M4 hop in the
# channel. In run t05 the wires that reached these pins from the bands came
# down M7 over the slice's edge and dropped onto the pin through the slice's
# M5 and M6 obstruction (10 shorts at 5 pins). Clock pins are the trunk's.
# Runs once the chains are stitched, which find the slice pins on the port
# nets.
proc west_pin_buffers {master_name} {
  global floorplan cts
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set halo [expr {round($floorplan(halo_um) * [$block getDbUnitsPerMicron])}]
  set rows [$block getRows]
  set count 0
  foreach slice [slice_boxes] {
    lassign $slice inst x0 y0 x1 y1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set mterm [$iterm getMTerm]
      if {$net eq "NULL" || [$mterm getSigType] ne "SIGNAL" || [$mterm getName] in $cts(clock_ports)} {
        continue
      }
      set box [$iterm getBBox]
      if {[$box xMin] != $x0} {
        continue
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set row_y ""
      foreach row $rows {
        set row_box [$row getBBox]
        if {$y >= [$row_box yMin] && $y < [$row_box yMax] && [$row_box xMin] < $x0 - $halo} {
          set row_y [$row_box yMin]
        }
      }
      if {$row_y eq ""} {
        error "zones: no row beside [$inst getName]/[$mterm getName] at y $y"
      }
      set name "pin_buffer_[incr count]"
      set buffer [odb::dbInst_create $block $master $name]
      set inner [odb::dbNet_create $block "${name}_net"]
      $iterm disconnect
      if {[$iterm isOutputSignal]} {
        $iterm connect $inner
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
      } else {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
        $iterm connect $inner
      }
      $buffer setLocation [expr {$x0 - $halo - [$master getWidth]}] $row_y
      $buffer setPlacementStatus PLACED
    }
  }
  puts "zones: $count buffers at the slices' west pins"
  return $count
}

# The repeaters' output nets become dont_touch once scan is stitched, since
# a dont_touch net takes no new pin. A net at a port is left free, so that
# the port gets its buffer, and so is one with more than
# place(crossing_max_loads) loads, a broadcast such as scan_en, whose band's
# loads need a tree of their own (2,778 loads on one repeater otherwise).
proc protect_crossings {} {
  global place
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[string match zone_repeater_*_net [$net getName]] && ![llength [$net getBTerms]]
        && [llength [$net getITerms]] <= $place(crossing_max_loads) + 1} {
      $net setDoNotTouch 1
      incr count
    }
  }
  # Other cells on those nets: the resizer would rewire them (ODB-0372).
  set others 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && ![[$inst getMaster] isBlock]
            && ![string match zone_repeater_* [$inst getName]] && ![string match zone_tap_* [$inst getName]]
            && ![string match pin_buffer_* [$inst getName]]} {
          incr others
        }
      }
    }
  }
  puts "zones: $count nets across the slices set dont_touch, $others other cell pins on them"
  return $count
}
