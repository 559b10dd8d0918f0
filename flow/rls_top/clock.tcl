# =============================================================================
# clock.tcl : rls_top clock trunks, zone taps and slice feeds
# =============================================================================
source flow/$block/zones.tcl
source flow/common/pins.tcl
source flow/$block/ports.tcl
source flow/$block/clock_groups.tcl

set block_db [ord::get_db_block]
set dbu [$block_db getDbUnitsPerMicron]
set slices [slice_boxes]
set core [$block_db getCoreArea]

proc master {name} {
  return [[ord::get_db] findMaster $name]
}

# A buffer at a place, driving a new clock net. The input is left open.
proc clock_buffer {name master_name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [master $master_name] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc output_of {buffer} {
  return [[$buffer findITerm Y] getNet]
}

# -----------------------------------------------------------------------------
# SRAM clock pins off
# -----------------------------------------------------------------------------
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers. Their pins are joined to register leaves once
# the taps are balanced.
set sram_clocks {}
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] getName] ni $design(macros)} {
    continue
  }
  set pin [$inst findITerm $cts(macro_clock_pin)]
  lappend sram_clocks [list $pin [[$pin getNet] getName] [zone_at {*}[centre $inst]]]
  $pin disconnect
}

# -----------------------------------------------------------------------------
# Trunks, taps and feeds
# -----------------------------------------------------------------------------
# Sinks on a port's net go to the tap of the zone that they stand in, a
# sink outside every zone to the zone nearest in y. The prediction port
# registers get a tap of their own, and each slice a feed.
proc zone_middle {name} {
  foreach zone [zone_boxes] {
    lassign $zone zone_name x0 y0 x1 y1
    if {$zone_name eq $name} {
      return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
  }
  error "clock: no zone $name"
}

# One trunk node a band between the slices, in the west channel and level
# with the middle of the band's zone nearest the port, so the trunk is
# mirrored north and south of the port. Each node feeds the taps of its
# band's zones and the clock pin of the slice below it.
proc build_trunk {port} {
  global cts slices core dbu clock_taps clock_feeds clock_feed_pins
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set root [$bterm getNet]
  set pin [$bterm getBBox]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set trunk_x [expr {[$core xMin] + round($cts(trunk_x_um) * $dbu)}]
  set home [band_of $pin_y $slices]

  # Sinks by group
  set port_registers [dict create]
  if {$port eq $cts(port_clock)} {
    set port_registers [prediction_port_registers]
  }
  set groups [dict create]
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] in $::design(blocks)} {
      dict lappend groups "feed [$inst getName]" $iterm
    } elseif {[dict exists $port_registers $inst]} {
      dict lappend groups ports $iterm
    } else {
      set zone [zone_at {*}[centre $inst]]
      if {$zone eq ""} {
        set zone [nearest_zone {*}[centre $inst]]
      }
      dict lappend groups $zone $iterm
    }
  }

  # Band of each group, and where its tap or feed stands
  set places [dict create]
  dict for {group iterms} $groups {
    if {[string match "feed *" $group]} {
      set box [[lindex $iterms 0] getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      dict set places $group [list [band_of $y $slices] $trunk_x $y]
      continue
    }
    set xs 0
    set ys 0
    foreach iterm $iterms {
      lassign [centre [$iterm getInst]] x y
      incr xs $x
      incr ys $y
    }
    set count [llength $iterms]
    set x [expr {$xs / $count}]
    set y [expr {$ys / $count}]
    if {$group ne "ports"} {
      set y [lindex [zone_middle $group] 1]
    }
    dict set places $group [list [band_of $y $slices] $x $y]
  }

  # Trunk nodes, from the port outwards
  set bands [lsort -integer -unique [lmap {group place} $places {lindex $place 0}]]
  set nodes [dict create]
  set root_buffer [clock_buffer "clock_trunk_${port}_root" $cts(root_buffer) $trunk_x $pin_y]
  [$root_buffer findITerm A] connect $root
  dict set nodes $home $root_buffer
  foreach step {-1 1} {
    set previous $root_buffer
    for {set band [expr {$home + $step}]} {$band >= [lindex $bands 0] && $band <= [lindex $bands end]} {incr band $step} {
      set node_y ""
      foreach zone [zone_boxes] {
        lassign $zone name x0 y0 x1 y1
        set middle [expr {($y0 + $y1) / 2}]
        if {[band_of $middle $slices] == $band
            && ($node_y eq "" || abs($middle - $pin_y) < abs($node_y - $pin_y))} {
          set node_y $middle
        }
      }
      set node [clock_buffer "clock_trunk_${port}_$band" $cts(root_buffer) $trunk_x $node_y]
      [$node findITerm A] connect [output_of $previous]
      dict set nodes $band $node
      set previous $node
    }
  }

  # Taps and feeds on their band's node
  dict for {group place} $places {
    lassign $place band x y
    set node [dict get $nodes $band]
    if {[string match "feed *" $group]} {
      set name "clock_feed_[lindex $group 1]"
      set buffer [clock_buffer $name $cts(feed_buffer) $x $y]
      dict set clock_feeds $port [lindex $group 1] $buffer
      set iterm [lindex [dict get $groups $group] 0]
      dict set clock_feed_pins $port [lindex $group 1] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    } else {
      set name "clock_tap_${port}_$group"
      set buffer [clock_buffer $name $cts(tap_buffer) $x $y]
      dict set clock_taps $port $group $buffer
    }
    [$buffer findITerm A] connect [output_of $node]
    foreach iterm [dict get $groups $group] {
      $iterm disconnect
      $iterm connect [output_of $buffer]
    }
    puts [format "clock: %s %-24s band %d, %5d sinks, at (%.1f, %.1f) um" $port $name $band \
      [llength [dict get $groups $group]] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}

# Nets under a tap that need a tree: the tap's own and each gate's output
proc gated_nets {net} {
  set nets [list [$net getName]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm GCLK] getNet]
      if {$output ne "NULL"} {
        lappend nets {*}[gated_nets $output]
      }
    }
  }
  return $nets
}

set clock_taps [dict create]
set clock_feeds [dict create]
set clock_feed_pins [dict create]
foreach port $cts(clock_ports) {
  build_trunk $port
}

# -----------------------------------------------------------------------------
# Local trees
# -----------------------------------------------------------------------------
# The tree builder builds only below the taps and the gates behind them.
set tree_nets {}
dict for {port taps} $clock_taps {
  dict for {group tap} $taps {
    lappend tree_nets {*}[gated_nets [output_of $tap]]
  }
}
# Joined by hand: as a Tcl list, a name with escaped brackets gains braces
# that the tree builder does not strip (CTS-0056).
clock_tree_synthesis -clk_nets [join $tree_nets " "] -buf_list $cts(buffers) -root_buf $cts(root_buffer) \
  -sink_clustering_enable -obstruction_aware -repair_clock_nets
puts "clock: [move_off_slices] tree cells moved off the slices, [join_zones] joined their zones"

# -----------------------------------------------------------------------------
# Arrivals by group
# -----------------------------------------------------------------------------
# Mean, least and greatest arrival of a group's registers, a slice's from
# its pin
proc group_arrivals {port group} {
  global clock_taps clock_feeds clock_feed_pins slice_delay
  if {[dict exists $clock_feeds $port $group]} {
    set at [expr {[pin_arrival [dict get $clock_feed_pins $port $group]] + $slice_delay}]
    return [list $at $at $at 1]
  }
  set times [lmap pin [register_pins [output_of [dict get $clock_taps $port $group]]] {pin_arrival $pin}]
  if {![llength $times]} {
    return {}
  }
  set times [lsort -real $times]
  return [list [expr {[::tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times 0] \
    [lindex $times end] [llength $times]]
}

proc port_groups {port} {
  global clock_taps clock_feeds
  set groups {}
  if {[dict exists $clock_taps $port]} {
    lappend groups {*}[dict keys [dict get $clock_taps $port]]
  }
  if {[dict exists $clock_feeds $port]} {
    lappend groups {*}[dict keys [dict get $clock_feeds $port]]
  }
  return $groups
}

# -----------------------------------------------------------------------------
# Tap delays
# -----------------------------------------------------------------------------
# The slices' registers lie a view's insertion delay behind their pins, so
# taps and feeds are delayed until every group arrives with the latest.
# Each round adds, ahead of every early tap or feed, as many delay buffers
# as its lag holds whole steps, the step being one buffer's delay as last
# measured.
set clock_delays 0
proc delay_input {buffer count} {
  global cts clock_delays
  set block [ord::get_db_block]
  set input [$buffer findITerm A]
  set net [$input getNet]
  lassign [$buffer getLocation] x y
  $input disconnect
  for {set index 0} {$index < $count} {incr index} {
    set delay [odb::dbInst_create $block [master $cts(balance_buffer)] "clock_delay_[incr clock_delays]"]
    set delayed [odb::dbNet_create $block "clock_delay_net_$clock_delays"]
    $delayed setSigType CLOCK
    [$delay findITerm A] connect $net
    [$delay findITerm Y] connect $delayed
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set net $delayed
  }
  $input connect $net
}

proc align_taps {port} {
  global cts clock_taps clock_feeds
  set step $cts(balance_step_ps)
  set added [dict create]
  set before [dict create]
  for {set round 0} {$round < $cts(align_rounds)} {incr round} {
    estimate_parasitics -placement
    set arrivals [dict create]
    foreach group [port_groups $port] {
      set measured [group_arrivals $port $group]
      if {[llength $measured]} {
        dict set arrivals $group [lindex $measured 0]
      }
    }

    # One buffer's delay, from the last round's additions
    set gained 0.0
    set buffers 0
    dict for {group count} $added {
      set gained [expr {$gained + [dict get $arrivals $group] - [dict get $before $group]}]
      incr buffers $count
    }
    if {$buffers} {
      set step [expr {$gained / $buffers}]
    }

    set target [tcl::mathfunc::max {*}[dict values $arrivals]]
    set added [dict create]
    set inserted 0
    dict for {group at} $arrivals {
      set count [expr {int(($target - $at) / $step + 0.25)}]
      if {$count < 1} {
        continue
      }
      if {[dict exists $clock_feeds $port $group]} {
        delay_input [dict get $clock_feeds $port $group] $count
      } else {
        delay_input [dict get $clock_taps $port $group] $count
      }
      dict set added $group $count
      incr inserted $count
    }
    set before $arrivals
    puts [format "clock: %s round %d, latest group at %.1f ps, spread %.1f ps, step %.1f ps, %d delay buffers" \
      $port $round $target [expr {$target - [tcl::mathfunc::min {*}[dict values $arrivals]]}] $step $inserted]
    if {$inserted == 0} {
      return
    }
  }
}

set_propagated_clock [all_clocks]
set slice_delay [slice_insertion]
puts [format "clock: slice insertion delay %.1f ps at the slow corner" $slice_delay]
foreach port $cts(clock_ports) {
  align_taps $port
}

# -----------------------------------------------------------------------------
# Subtree balance
# -----------------------------------------------------------------------------
# Inside a zone the tree builder's leaves still spread, and gated branches
# are not balanced against free ones. Each round delays, by one buffer,
# every subtree whose latest sink is at least a step early and whose
# parent's is not. Single registers are never delayed, since a buffer on one
# of them would set a new latest sink, and neither are the slices, whose
# feeds are set above: a buffer at a slice's pin added about 45 ps, not a step.
proc sink_arrival {iterm} {
  global slice_delay design
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin "[$inst getName]/[[$iterm getMTerm] getName]"
  if {[is_register $master]} {
    return [pin_arrival $pin]
  }
  if {[$master getName] in $design(blocks)} {
    return [expr {[pin_arrival $pin] + $slice_delay}]
  }
  return ""
}

proc latest_sinks {net latest_var} {
  upvar 1 $latest_var latest
  set found ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set output [tree_output [$iterm getInst]]
    if {$output ne "NULL"} {
      set time [latest_sinks $output latest]
    } else {
      set time [sink_arrival $iterm]
    }
    if {$time ne "" && ($found eq "" || $time > $found)} {
      set found $time
    }
  }
  set latest([$net getName]) $found
  return $found
}

proc delay_load {iterm} {
  global cts clock_delays
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block [master $cts(balance_buffer)] "clock_delay_[incr clock_delays]"]
  set delayed [odb::dbNet_create $block "clock_delay_net_$clock_delays"]
  $delayed setSigType CLOCK
  $iterm disconnect
  $iterm connect $delayed
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  set box [$iterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

proc delay_early_subtrees {net target latest_var} {
  global cts
  upvar 1 $latest_var latest
  set inserted 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set output [tree_output [$iterm getInst]]
    set time [expr {$output ne "NULL" ? $latest([$output getName]) : [sink_arrival $iterm]}]
    if {$time eq ""} {
      continue
    }
    if {$output ne "NULL" && $target - $time >= $cts(balance_step_ps)} {
      delay_load $iterm
      incr inserted
    } elseif {$output ne "NULL"} {
      incr inserted [delay_early_subtrees $output $target latest]
    }
  }
  return $inserted
}

proc balance_subtrees {port} {
  global cts
  set root [[[ord::get_db_block] findBTerm $port] getNet]
  set target ""
  for {set round 0} {$round < $cts(balance_rounds)} {incr round} {
    estimate_parasitics -placement
    array unset latest
    set latest_sink [latest_sinks $root latest]
    if {$target eq ""} {
      set target $latest_sink
    }
    set inserted [delay_early_subtrees $root $target latest]
    puts [format "clock: %s balance round %d, target %.1f ps, latest sink at %.1f ps, %d subtrees delayed" \
      $port $round $target $latest_sink $inserted]
    if {$inserted == 0} {
      return
    }
  }
  puts "clock: $port still has early subtrees after $cts(balance_rounds) rounds"
}

foreach port $cts(clock_ports) {
  balance_subtrees $port
}

# -----------------------------------------------------------------------------
# SRAM clock pins on register leaves
# -----------------------------------------------------------------------------
# A leaf qualifies when its path back to the zone's tap passes only tree
# buffers, no clock gate.
proc ungated_leaves {root} {
  set leaves {}
  set todo [list $root]
  while {$todo ne ""} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        # The tree builder's dummy loads drive nothing.
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend todo $output
        }
      } elseif {[is_register $master]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

source flow/common/sram_clock.tcl
set sram_leaves {}
foreach entry $sram_clocks {
  lassign $entry pin net_name zone
  set port [[lindex [[[ord::get_db_block] findNet $net_name] getBTerms] 0] getName]
  lappend sram_leaves [list $pin [output_of [dict get $clock_taps $port $zone]]]
}
hang_sram_clocks $sram_leaves
