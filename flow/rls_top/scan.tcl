# =============================================================================
# scan.tcl : rls_top scan flop swap and chains by clock
# =============================================================================
# The swap and the port and chain-end helpers are the slice's. Its stitching
# proc is replaced below, since the top's flops serve two clocks and no
# chain may mix them.
source flow/rls_slice/scan.tcl

# -----------------------------------------------------------------------------
# Flops by clock
# -----------------------------------------------------------------------------
# Scan flops reached from the clock port through buffers, inverters and
# clock gates, as {inst x y} with the cell's centre.
proc clock_port_flops {port} {
  set block [ord::get_db_block]
  set flops {}
  set todo [list [port_net $port]]
  set seen {}
  while {$todo ne ""} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if {[string match BUF* $name] || [string match INV* $name]} {
        set output [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $name]} {
        set output [[$inst findITerm GCLK] getNet]
      } elseif {[$master findMTerm SI] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
                                  [expr {([$box yMin] + [$box yMax]) / 2}]]
        continue
      } else {
        continue
      }
      if {$output ne "NULL"} {
        lappend todo $output
      }
    }
  }
  return $flops
}

# -----------------------------------------------------------------------------
# Cells over macros
# -----------------------------------------------------------------------------
# Global placement leaves some cells over the slices and SRAMs, a few of them
# deeper than the legalizer's reach (DPL-0036 on a return stage flop 27 um
# inside slice_1). They would also be stitched by a place they can't keep,
# so each moves first to the nearest edge of its macro that faces rows:
# north or south for a slice, any side inside the core for an SRAM.
proc move_cells_off_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [list [$inst getBBox] [string match rls_slice [[$inst getMaster] getName]]]
    }
  }
  set gap [expr {[$block getDbUnitsPerMicron] / 2}]
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach macro $macros {
      lassign $macro area is_slice
      if {$x <= [$area xMin] || $x >= [$area xMax] || $y <= [$area yMin] || $y >= [$area yMax]} {
        continue
      }
      set width [$master getWidth]
      set height [$master getHeight]
      set moves [list \
        [list [expr {[$area yMax] - $y}] [$box xMin] [expr {[$area yMax] + $gap}]] \
        [list [expr {$y - [$area yMin]}] [$box xMin] [expr {[$area yMin] - $gap - $height}]]]
      if {!$is_slice} {
        lappend moves \
          [list [expr {$x - [$area xMin]}] [expr {[$area xMin] - $gap - $width}] [$box yMin]] \
          [list [expr {[$area xMax] - $x}] [expr {[$area xMax] + $gap}] [$box yMin]]
      }
      set best {}
      foreach move [lsort -integer -index 0 $moves] {
        lassign $move distance new_x new_y
        if {$new_x >= [$core xMin] && $new_x + $width <= [$core xMax]
            && $new_y >= [$core yMin] && $new_y + $height <= [$core yMax]} {
          set best $move
          break
        }
      }
      if {$best ne ""} {
        $inst setLocation [lindex $best 1] [lindex $best 2]
        incr moved
      }
      break
    }
  }
  puts "scan: $moved cells moved off the macros"
}

# -----------------------------------------------------------------------------
# Chain order
# -----------------------------------------------------------------------------
# The flops of a clock are ordered along a loop from the north-west corner,
# south through the strip's west half and north again through its east half,
# so that every chain of the clock starts and ends beside its pins in the
# north cap. Each leg crosses the strip in strips of scan(strip_um).
proc strip_order {flops descending} {
  global scan
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr {$scan(strip_um) * $dbu}]
  set rows {}
  foreach flop $flops {
    dict lappend rows [expr {int(floor([lindex $flop 2] / $step))}] $flop
  }
  set order {}
  set keys [lsort -integer [expr {$descending ? "-decreasing" : "-increasing"}] [dict keys $rows]]
  set index 0
  foreach key $keys {
    set direction [expr {$index % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lsort -integer $direction -index 1 [dict get $rows $key]]
    incr index
  }
  return $order
}

proc loop_order {flops} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set west {}
  set east {}
  foreach flop $flops {
    if {[lindex $flop 1] < $middle} {
      lappend west $flop
    } else {
      lappend east $flop
    }
  }
  return [concat [strip_order $west 1] [strip_order $east 0]]
}

# The last flop that is not a synchronizer's first stage moves to the end.
proc move_chain_end {order} {
  global scan
  set end [expr {[llength $order] - 1}]
  while {$end > 0} {
    set name [[lindex $order $end 0] getName]
    set excluded 0
    foreach pattern $scan(no_chain_end) {
      if {[string match $pattern $name]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      break
    }
    incr end -1
  }
  return [concat [lrange $order 0 [expr {$end - 1}]] \
                 [lrange $order [expr {$end + 1}] end] \
                 [list [lindex $order $end]]]
}

# -----------------------------------------------------------------------------
# Hop buffers
# -----------------------------------------------------------------------------
# Every flop-to-flop hop gets a buffer beside its scan input. At the fast
# corner a bare hop between neighbours held by 8.5 ps (median of 4,737),
# under the 10 ps hold margin, and repairing them all stopped at the
# resizer's buffer limit (RSZ-0060 after 6,190 buffers).
proc hop_buffer {net inst name} {
  global kit
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $kit(buffer)] $name]
  set output [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set location [$inst getLocation]
  $buffer setLocation [lindex $location 0] [lindex $location 1]
  $buffer setPlacementStatus PLACED
  return $output
}

# -----------------------------------------------------------------------------
# Stitch after global placement
# -----------------------------------------------------------------------------
# The chains of one clock take turns along its loop, so that neighbours on a
# chain stay a few flops apart. Every scan flop must fall to exactly one
# clock.
proc stitch_scan_chains {} {
  global scan
  set block [ord::get_db_block]
  move_cells_off_macros

  set chains_of {}
  foreach {chain clock} $scan(chains) {
    dict lappend chains_of $clock $chain
  }

  set stitched 0
  set owner {}
  dict for {clock chains} $chains_of {
    set flops [loop_order [clock_port_flops $clock]]
    foreach flop $flops {
      set name [[lindex $flop 0] getName]
      if {[dict exists $owner $name]} {
        error "scan: $name is clocked by both [dict get $owner $name] and $clock"
      }
      dict set owner $name $clock
    }
    set total [llength $flops]
    set count [llength $chains]
    if {$total < $count} {
      error "scan: $total flops on $clock for $count chains"
    }

    for {set index 0} {$index < $count} {incr index} {
      set chain [lindex $chains $index]
      set members {}
      for {set position $index} {$position < $total} {incr position $count} {
        lappend members [lindex $flops $position]
      }
      set order [move_chain_end $members]

      set net [port_net "scan_in\[$chain\]"]
      set hop 0
      foreach flop $order {
        set inst [lindex $flop 0]
        if {$hop > 0} {
          set net [hop_buffer $net $inst "scan_hop_${chain}_$hop"]
        }
        [$inst findITerm SI] connect $net
        set net [output_net $inst QN]
        incr hop
      }
      connect_scan_out $chain $net [lindex $order end]
      incr stitched [llength $order]
      puts "scan: chain $chain holds [llength $order] $clock flops"
    }
  }

  set loose {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL" && ![dict exists $owner [$inst getName]]} {
      lappend loose [$inst getName]
    }
  }
  if {[llength $loose]} {
    error "scan: [llength $loose] scan flops on neither clock, first [lindex $loose 0]"
  }
  puts "scan: $stitched flops stitched"
}

# -----------------------------------------------------------------------------
# Flops left out
# -----------------------------------------------------------------------------
# The kit has no scan flop with an asynchronous reset, so the reset
# synchronizers' flops stay plain and out of every chain.
proc report_unscanned_flops {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match DFFASR* [[$inst getMaster] getName]]} {
      lappend names [$inst getName]
    }
  }
  puts "scan: [llength $names] flops with an asynchronous reset left out of scan"
  foreach name [lsort $names] {
    puts "scan:   $name"
  }
}
