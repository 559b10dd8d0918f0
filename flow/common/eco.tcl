# =============================================================================
# eco.tcl : timing repair on the routed database
# =============================================================================
source flow/common/setup.tcl
set ::clock_tree_built 1
load_stage route

set out $build/eco
file mkdir $out

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit(rcx_rules)
write_spef $out/route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/route.spef
}

set setup_misses [sta::endpoint_violation_count max]
set hold_misses [sta::endpoint_violation_count min]
puts "eco: $setup_misses setup and $hold_misses hold endpoints violated after routing"
set report [open $out/before.rpt w]
puts $report [format "setup WNS %.1f ps, TNS %.1f ps, %d endpoints" \
  [worst_slack -max] [total_negative_slack -max] $setup_misses]
puts $report [format "hold WNS %.1f ps, TNS %.1f ps, %d endpoints" \
  [worst_slack -min] [total_negative_slack -min] $hold_misses]
close $report

# -----------------------------------------------------------------------------
# Repair and reroute
# -----------------------------------------------------------------------------
# Each cell's master and place before the repair, to count the nets of
# moved, resized and new cells. The detailed router, given new guides, routed
# every net again on top of the old wires (over a million violations), so
# every signal net loses its wires and is routed again from its guides.
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# Input ports whose loads include anything but a buffer. The port
# registers under the dispatch pins take their pins' nets directly once the
# hold buffers are gone.
proc unbuffered_inputs {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend ports [$bterm getName]
        break
      }
    }
  }
  return $ports
}

# Register clock pins left by the tree builder on a branch net, far from its
# buffer, see a slow edge once routed. Each such pin moves to the nearest leaf
# buffer below that branch, which adds one stage of insertion that the repair
# below then sees.
proc clock_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc clock_loads {net} {
  set buffers {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[clock_buffer [$iterm getInst]]} {
      lappend buffers [$iterm getInst]
    } else {
      lappend sinks $iterm
    }
  }
  return [list $buffers $sinks]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc distance_um {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / 1000.0}]
}

proc leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set buffers [lindex [clock_loads $current] 0]
    if {![llength $buffers]} {
      lappend leaves $current
    }
    foreach buffer $buffers {
      set next [output_net $buffer]
      if {$next ne "NULL"} {
        lappend pending $next
      }
    }
  }
  return $leaves
}

proc move_far_clock_sinks {reach_um} {
  set moved {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![clock_buffer [$driver getInst]]} {
      continue
    }
    lassign [clock_loads $net] buffers sinks
    if {[llength $buffers] < 2} {
      continue
    }
    foreach sink $sinks {
      if {[distance_um [$sink getInst] [$driver getInst]] <= $reach_um} {
        continue
      }
      set best NULL
      set best_um 1e9
      foreach leaf [leaf_nets $net] {
        set distance [distance_um [$sink getInst] [[$leaf getFirstOutput] getInst]]
        if {$distance < $best_um} {
          set best $leaf
          set best_um $distance
        }
      }
      if {$best eq "NULL"} {
        continue
      }
      puts [format "eco: %s/%s from %s to %s (%.1f um)" [[$sink getInst] getName] \
        [[$sink getMTerm] getName] [$net getName] [$best getName] $best_um]
      $sink disconnect
      $sink connect $best
      lappend moved [[$sink getInst] getName]
    }
  }
  return $moved
}

set moved_sinks [move_far_clock_sinks $eco(sink_reach_um)]
set unbuffered [unbuffered_inputs]
set slew_misses [sta::max_slew_violation_count]
puts "eco: [llength $unbuffered] inputs without a port buffer, $slew_misses slew misses"

if {$setup_misses || $hold_misses || [llength $unbuffered] || $slew_misses || [llength $moved_sinks]} {
  remove_fillers
  set before [cell_states]
  global_route -start_incremental
  if {[llength $unbuffered]} {
    buffer_ports -inputs -buffer_cell $eco(port_buffer)
  }
  repair_design -slew_margin $place(slew_margin_pct)
  repair_timing -setup -setup_margin $eco(setup_margin_ps) -skip_last_gasp
  repair_timing -hold -hold_margin $eco(hold_margin_ps) -allow_setup_violations
  detailed_placement
  check_placement

  set touched [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets touched, every signal net rerouted"
  global_route -end_incremental -congestion_report_file $out/congestion.rpt
  detailed_route -output_drc $out/drc.rpt -droute_end_iter 64 -verbose 1
  filler_placement $kit(fill_cells)
  check_placement
}

set violations 0
if {[file exists $out/drc.rpt]} {
  set channel [open $out/drc.rpt]
  set violations [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
report_stage eco global_routing
set figures [open $out/figures.txt a]
puts $figures [format "drc_count       %d" $violations]
puts $figures [format "eco_setup_in    %d" $setup_misses]
puts $figures [format "eco_hold_in     %d" $hold_misses]
puts $figures [format "eco_ports_in    %d" [llength $unbuffered]]
puts $figures [format "eco_slew_in     %d" $slew_misses]
puts $figures [format "eco_sinks_moved %d" [llength $moved_sinks]]
close $figures
save_stage eco
