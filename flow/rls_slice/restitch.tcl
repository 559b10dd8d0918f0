# =============================================================================
# restitch.tcl : scan chains restitched in clock leaf order
# =============================================================================
# Chains stitched by location before the tree cross a leaf at almost every
# hop, and the skew between leaves then costs a hold buffer or a chain of
# them on most shift paths. Once the tree is built, each leaf's flops are
# taken as one group and the groups are chained in a snake, so that a chain
# crosses from one leaf to the next only once per group.

proc scan_flop_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nearest neighbour order through one leaf's flops, from the point given.
proc order_leaf_flops {flops x y} {
  set order {}
  while {[llength $flops]} {
    set best 0
    set best_distance -1
    set index 0
    foreach flop $flops {
      lassign $flop inst fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    lappend order $flop
    lassign $flop inst x y
    set flops [lreplace $flops $best $best]
  }
  return $order
}

proc restitch_scan_chains_by_leaf {} {
  global scan
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Leaves and their flops
  set leaves [dict create]
  set total 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
      continue
    }
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend leaves $leaf [list $inst {*}[scan_flop_center $inst]]
    incr total
  }
  set groups {}
  dict for {leaf flops} $leaves {
    set sum_x 0
    set sum_y 0
    foreach flop $flops {
      set sum_x [expr {$sum_x + [lindex $flop 1]}]
      set sum_y [expr {$sum_y + [lindex $flop 2]}]
    }
    set count [llength $flops]
    lappend groups [list $leaf [expr {$sum_x / $count}] [expr {$sum_y / $count}] $flops]
  }
  set groups [lsort -integer -decreasing -index 2 $groups]

  # Old scan inputs off
  set old_nets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
      continue
    }
    set pin [$inst findITerm SI]
    if {[$pin getNet] ne "NULL"} {
      lappend old_nets [$pin getNet]
      $pin disconnect
    }
  }
  for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    set buffer [$block findInst "scan_out_buffer_$chain"]
    if {$buffer eq "NULL"} {
      error "restitch: no scan_out_buffer_$chain"
    }
    set pin [$buffer findITerm A]
    lappend old_nets [$pin getNet]
    $pin disconnect
  }

  # Bands of whole leaves, one a chain, chain 0 to the north
  set placed 0
  set band {}
  set bands {}
  foreach group $groups {
    lappend band $group
    incr placed [llength [lindex $group 3]]
    if {$placed >= ([llength $bands] + 1) * $total / $scan(chains) && [llength $bands] < $scan(chains) - 1} {
      lappend bands $band
      set band {}
    }
  }
  lappend bands $band

  set core [$block getCoreArea]
  set chain 0
  set crossings 0
  foreach band $bands {
    # Strips of leaves crossed east and west in turn, so that every chain
    # starts and ends at the west edge.
    set top [lindex $band 0 2]
    set bottom [lindex $band end 2]
    set height [expr {max(1, $top - $bottom + 1)}]
    set strips [expr {2 * max(1, round($height / ($scan(leaf_strip_um) * $dbu) / 2.0))}]
    set order {}
    set x [$core xMin]
    set y $top
    for {set strip 0} {$strip < $strips} {incr strip} {
      set members {}
      foreach group $band {
        set index [expr {min($strips - 1, ($top - [lindex $group 2]) * $strips / $height)}]
        if {$index == $strip} {
          lappend members $group
        }
      }
      set direction [expr {$strip % 2 == 0 ? "-increasing" : "-decreasing"}]
      foreach group [lsort -integer $direction -index 1 $members] {
        set flops [order_leaf_flops [lindex $group 3] $x $y]
        lappend order {*}$flops
        lassign [lindex $flops end] inst x y
        incr crossings
      }
    }

    # A chain must not end on the first stage of a synchronizer.
    set end [expr {[llength $order] - 1}]
    while {$end > 0} {
      set excluded 0
      foreach pattern $scan(no_chain_end) {
        if {[string match $pattern [[lindex $order $end 0] getName]]} {
          set excluded 1
        }
      }
      if {!$excluded} {
        break
      }
      incr end -1
    }
    set order [concat [lrange $order 0 [expr {$end - 1}]] \
                      [lrange $order [expr {$end + 1}] end] \
                      [list [lindex $order $end]]]

    set net [port_net "scan_in\[$chain\]"]
    foreach flop $order {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $net
      set net [output_net $inst QN]
    }
    set buffer [$block findInst "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    lassign [[lindex $order end 0] getLocation] x y
    $buffer setLocation $x $y
    puts "restitch: chain $chain holds [llength $order] flops"
    incr chain
  }
  puts "restitch: $total flops on [dict size $leaves] clock leaves, $crossings leaf groups chained"

  # Buffers that served only the old scan inputs
  set unloaded {}
  foreach net [lsort -unique $old_nets] {
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$loads == 0 && $driver ne "NULL" && [regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      lappend unloaded [$driver getName]
    }
  }
  set before [llength [$block getInsts]]
  foreach name $unloaded {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      remove_if_unloaded $inst
    }
  }
  puts "restitch: [expr {$before - [llength [$block getInsts]]}] buffers of the old scan inputs removed"
}
