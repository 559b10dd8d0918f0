# =============================================================================
# scan.tcl : rls_top scan flop swap and chains by clock
# =============================================================================
# The swap and the port and chain-end helpers are the slice's. Its stitching
# proc is replaced below, since the top's chains run through the slices and
# change clock at a lockup latch.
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
# Chain order
# -----------------------------------------------------------------------------
# A segment of a chain crosses the strip in strips of scan(strip_um), from
# north to south, turning at each strip's end.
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
# Slice ends of a chain
# -----------------------------------------------------------------------------
# The RTL runs each chain from its scan_in port through two slices to its
# scan_out port. These find the slice pins on the port nets.
proc chain_entry {chain} {
  foreach iterm [[port_net "scan_in\[$chain\]"] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "scan: scan_in\[$chain\] reaches no slice"
}

# Synthesis may leave a buffer between the last slice and the port.
proc chain_exit {chain} {
  set net [port_net "scan_out\[$chain\]"]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        return $iterm
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      break
    }
    set net $next
  }
  error "scan: scan_out\[$chain\] is driven by no slice"
}

# A latch open while its clock is low, clocked by the chain's last clock,
# passes the chain on at that clock's falling edge. It stands on the flop
# that feeds it.
proc lockup_latch {net clock flop name} {
  global scan kit
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $scan(lockup)_ASAP7_75t_$kit(primary_tag)]
  if {$master eq "NULL"} {
    error "scan: no lockup latch $scan(lockup) in the kit"
  }
  set latch [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect [port_net $clock]
  [$latch findITerm Q] connect $output
  set location [[lindex $flop 0] getLocation]
  $latch setLocation [lindex $location 0] [lindex $location 1]
  $latch setPlacementStatus PLACED
  return $output
}

# Each flop's SI from the net given, with a hop buffer on every hop after
# the first. Returns the last flop's output net.
proc stitch_segment {net order chain hop_var} {
  upvar 1 $hop_var hop
  foreach flop $order {
    set inst [lindex $flop 0]
    if {$hop > 0} {
      set net [hop_buffer $net $inst "scan_hop_${chain}_$hop"]
    }
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
    incr hop
  }
  return $net
}

# -----------------------------------------------------------------------------
# Stitch after global placement
# -----------------------------------------------------------------------------
# Each clock's flops are dealt out from north to south in equal runs, one
# run a chain. A chain's flops north of its first slice go ahead of the
# slices, the rest after them. Every scan flop must fall to exactly one
# clock.
proc stitch_scan_chains {} {
  global scan
  set block [ord::get_db_block]

  set chains_of {}
  foreach {chain clock} $scan(chains) {
    dict lappend chains_of $clock $chain
  }

  set owner {}
  set members {}
  dict for {clock chains} $chains_of {
    set flops [lsort -integer -decreasing -index 2 [clock_port_flops $clock]]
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
      set first [expr {$index * $total / $count}]
      set last [expr {($index + 1) * $total / $count - 1}]
      dict set members [lindex $chains $index] [list $clock [lrange $flops $first $last]]
    }
  }

  set stitched 0
  foreach {chain clock} $scan(chains) {
    lassign [dict get $members $chain] clock flops
    set entry [chain_entry $chain]
    set exit [chain_exit $chain]
    set top_edge [[[$entry getInst] getBBox] yMax]
    set ahead {}
    set behind {}
    foreach flop $flops {
      if {[lindex $flop 2] > $top_edge} {
        lappend ahead $flop
      } else {
        lappend behind $flop
      }
    }
    set hop 0

    # Ahead of the slices, from the scan_in port
    if {[llength $ahead]} {
      set order [strip_order $ahead 1]
      $entry disconnect
      set net [stitch_segment [port_net "scan_in\[$chain\]"] $order $chain hop]
      if {$clock ne "core_clk"} {
        set net [lockup_latch $net $clock [lindex $order end] "scan_lockup_$chain"]
        puts "scan: chain $chain changes from $clock to core_clk at scan_lockup_$chain"
      }
      $entry connect $net
    }

    # Behind the slices, to the scan_out port
    if {[llength $behind]} {
      if {$clock ne "core_clk"} {
        error "scan: chain $chain has $clock flops south of its slices"
      }
      set order [move_chain_end [strip_order $behind 1]]
      $exit disconnect
      set net [odb::dbNet_create $block "scan_exit_$chain"]
      $exit connect $net
      set net [stitch_segment $net $order $chain hop]
      connect_scan_out $chain $net [lindex $order end]
    }

    incr stitched [llength $flops]
    puts "scan: chain $chain holds [llength $ahead] $clock flops ahead of [[$entry getInst] getName],\
      [llength $behind] behind [[$exit getInst] getName]"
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
