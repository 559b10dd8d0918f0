# =============================================================================
# clock.tcl : rls_top clock trees, slices balanced, SRAMs on leaves
# =============================================================================
# The slices are sinks of the core_clk tree, which the tree builder balances
# against the insertion delay in their Liberty view, so that a slice's
# registers and the top's registers around it see the clock together. The
# SRAMs would land on a macro tree of their own, clocked well ahead of the
# registers, so their clock pins are taken off before the tree is built and
# joined to the nearest ungated register leaf afterwards.

# -----------------------------------------------------------------------------
# SRAM clock pins off
# -----------------------------------------------------------------------------
set sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $design(macros)} {
    continue
  }
  set pin [$inst findITerm $cts(macro_clock_pin)]
  lappend sram_clocks [list $pin [$pin getNet]]
  $pin disconnect
}

# -----------------------------------------------------------------------------
# Register and slice trees
# -----------------------------------------------------------------------------
clock_tree_synthesis -buf_list $cts(buffers) -root_buf $cts(root_buffer) \
  -sink_clustering_enable -repair_clock_nets -obstruction_aware

# The tree builder leaves buffers over the slices, which legalization moved
# by up to 83 um after the subtrees had been balanced. Every balance round
# therefore starts from a legal placement.
detailed_placement

# -----------------------------------------------------------------------------
# Register leaves
# -----------------------------------------------------------------------------
# A leaf qualifies for an SRAM when it clocks registers and its path back to
# the SRAM's former clock net passes only tree buffers, no clock gate.
proc is_register {master} {
  global cts
  foreach pattern $cts(registers) {
    if {[string match $pattern [$master getName]]} {
      return 1
    }
  }
  return 0
}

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

# -----------------------------------------------------------------------------
# Subtree balance
# -----------------------------------------------------------------------------
# Along the strip the tree builder's leaves spread over 175 ps at the slow
# corner (583 to 758 ps), which broke hold on the scan paths between
# neighbouring flops. Each round delays, by one buffer, every subtree whose
# latest sink is at least a buffer early and whose parent's is not. Single
# registers are never delayed, since a buffer on one of them would set a
# new latest sink. A slice counts as a sink at its clock pin's arrival plus
# the mean of its view's insertion delays.
proc slice_insertion {} {
  global hardened
  set channel [open $hardened(rls_slice,lib,slow)]
  set text [read $channel]
  close $channel
  set times {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> value]} {
      error "clock: no $kind in $hardened(rls_slice,lib,slow)"
    }
    lappend times $value
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

proc sink_arrival {iterm} {
  global slice_delay
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
  if {[is_register $master]} {
    return [get_property $pin arrival_max_rise]
  }
  if {[$master getName] eq "rls_slice"} {
    return [expr {[get_property $pin arrival_max_rise] + $slice_delay}]
  }
  return ""
}

proc tree_output {inst} {
  set name [[$inst getMaster] getName]
  if {[string match BUF* $name]} {
    return [[$inst findITerm Y] getNet]
  }
  if {[string match ICG* $name]} {
    return [[$inst findITerm GCLK] getNet]
  }
  return NULL
}

# Latest sink arrival below each net, into the array named by latest_var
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
  set count [incr clock_delays]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts(balance_buffer)] \
    "clock_delay_$count"]
  set delayed [odb::dbNet_create $block "clock_delay_net_$count"]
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
    set subtree [expr {$output ne "NULL" || [[[$iterm getInst] getMaster] getName] eq "rls_slice"}]
    if {$subtree && $target - $time >= $cts(balance_step_ps)} {
      delay_load $iterm
      incr inserted
    } elseif {$output ne "NULL"} {
      incr inserted [delay_early_subtrees $output $target latest]
    }
  }
  return $inserted
}

# The target stays the latest sink of the tree builder's tree. Taken afresh
# each round, it crept up by a buffer a round.
proc balance_subtrees {port} {
  global cts
  set root [[[ord::get_db_block] findBTerm $port] getNet]
  set target ""
  for {set round 0} {$round < $cts(balance_rounds)} {incr round} {
    detailed_placement
    estimate_parasitics -placement
    array unset latest
    set latest_sink [latest_sinks $root latest]
    if {$target eq ""} {
      set target $latest_sink
    }
    set inserted [delay_early_subtrees $root $target latest]
    puts [format "clock: %s round %d, target %.1f ps, latest sink at %.1f ps, %d subtrees delayed" \
      $port $round $target $latest_sink $inserted]
    if {$inserted == 0} {
      return
    }
  }
  puts "clock: $port still has early subtrees after $cts(balance_rounds) rounds"
}

set clock_delays 0
set slice_delay [slice_insertion]
puts [format "clock: slice insertion delay %.1f ps at the slow corner" $slice_delay]
set_propagated_clock [all_clocks]
foreach port $cts(clock_ports) {
  balance_subtrees $port
}

# -----------------------------------------------------------------------------
# SRAM clock pins on register leaves
# -----------------------------------------------------------------------------
source flow/common/sram_clock.tcl
hang_sram_clocks $sram_clocks
